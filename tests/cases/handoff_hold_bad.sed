# The engine's functional view with every hold constraint of out_ready set to 0
/^    pin("out_ready") {$/,/^    }$/{
  /timing_type : hold_rising;/,/timing_type : setup_rising;/{
    /^ \(values(\)\{0,1\}"/s/-\{0,1\}[0-9][0-9.]*/0/g
  }
}
