s/tx_data <= (assembled \& byte_keep) ^ insert_mask;/tx_data <= (assembled \& byte_keep) | insert_mask;/
