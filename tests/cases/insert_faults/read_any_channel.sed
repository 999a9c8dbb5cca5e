s/insert_value | ((address_index == i\[7:0\]) \&\& insert_pending\[i\]);/insert_value | insert_pending[i];/
