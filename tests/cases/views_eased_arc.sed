/^    pin("tx_req") {$/,/^    }$/{
  /timing_type : setup_rising;/,/^      }$/s/values("[-0-9.]*")/values("-5.00000")/
}
