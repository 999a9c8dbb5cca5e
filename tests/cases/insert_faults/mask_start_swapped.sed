s/out_insert_5 \&\& out_start_5, 63.d0, out_insert_5 \&\& !out_start_5/out_insert_5 \&\& !out_start_5, 63'd0, out_insert_5 \&\& out_start_5/
