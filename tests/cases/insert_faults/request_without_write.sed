s/insert_request\[c\] = write_now \&\& selected/insert_request[c] = selected/
