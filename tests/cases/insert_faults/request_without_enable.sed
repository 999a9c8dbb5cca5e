s/command_write_data\[0\] \&\& tx_enable;/command_write_data[0];/
