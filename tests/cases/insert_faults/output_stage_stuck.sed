s/out_insert_5 <= beat_insert_4;/out_insert_5 <= 1'b0;/
