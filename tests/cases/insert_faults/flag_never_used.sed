s/(insert_flag \&\& !(select_hit \&\& (select_start || select_continue)))/insert_flag/
