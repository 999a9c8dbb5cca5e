s/!(select_hit \&\& (select_start || select_continue))/!(select_hit \&\& select_start)/
