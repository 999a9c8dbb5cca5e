s/beat_insert_4 <= (select_start || select_continue) \&\& selected_insert;/beat_insert_4 <= selected_insert;/
