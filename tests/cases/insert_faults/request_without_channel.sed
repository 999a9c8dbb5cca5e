s/write_now \&\& selected \&\& is_tx_insert/write_now \&\& is_tx_insert/
