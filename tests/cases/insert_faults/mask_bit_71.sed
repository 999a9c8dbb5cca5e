s/{191.d0, out_insert_5 \&\& out_start_5, 63.d0, out_insert_5 \&\& !out_start_5}/{184'd0, out_insert_5 \&\& out_start_5, 70'd0, out_insert_5 \&\& !out_start_5}/
