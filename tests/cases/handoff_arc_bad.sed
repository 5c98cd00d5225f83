# The engine's functional view at the slow corner with the setup arc of in_valid made a second hold arc
/^    pin("in_valid") {$/,/^    }$/s/timing_type : setup_rising;/timing_type : hold_rising;/
