s/is_tx_insert \&\& command_write_data\[0\] \&\&/is_tx_insert \&\&/
