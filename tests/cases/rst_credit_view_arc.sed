# Lane view whose rst_n setup arc is taken to zero
/pin("rst_n")/,/^    pin(/{
  /timing_type : setup_rising;/,/^      }$/s/values("[-0-9.]*")/values("0.0")/
}
