s/insert_flag <= 1.b0;/insert_flag <= 1'b1;/
