s/(insert_request\[c\] || (insert_flag/(1'b0 || (insert_flag/
