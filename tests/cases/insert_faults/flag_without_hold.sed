s/|| (insert_flag \&\& !(select_hit/|| (1'b0 \&\& !(select_hit/
