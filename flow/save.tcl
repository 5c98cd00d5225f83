# Checkpoint of one stage: DEF for the open tools, then the database
proc save_stage {name} {
  write_def $::env(RESULTS_DIR)/$name.def
  write_db $::env(RESULTS_DIR)/$name.odb
}
