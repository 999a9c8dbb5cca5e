s/{191.d0, out_insert_5 \&\& out_start_5,/{191'd0, out_start_5,/
