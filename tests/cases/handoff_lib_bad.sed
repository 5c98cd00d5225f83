# The engine's slow view with the setup arc of in_valid made a second hold arc
/^    pin("in_valid") {$/,/^    }$/s/timing_type : setup_rising;/timing_type : hold_rising;/
