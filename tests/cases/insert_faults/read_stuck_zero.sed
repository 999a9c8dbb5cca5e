s/wire insert_read = (address_page == 4.h4) \&\& insert_value;/wire insert_read = 1'b0;/
