s/selected \&\& is_tx_insert \&\& command_write_data/selected \&\& command_write_data/
