s/insert_flag <= channel_enable\[c\] \&\& (insert_request/insert_flag <= (insert_request/
