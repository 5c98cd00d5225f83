# The layout tool's own commands for the ECO steps, under plain names

# Global routes for the nets that an ECO changed on a routed database,
# which opens an incremental session that global_route -end_incremental
# closes. Returns the overflow and timing as a dict.
proc route_changed_nets {} {
  return [follow_edits]
}
