s/wire insert_read = (address_page == 4.h4) \&\& insert_value;/wire insert_read = (address_page == 4'h3) \&\& insert_value;/
