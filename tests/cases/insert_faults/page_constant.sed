s/(address_page == 4.h4) \&\& channel_hit/(address_page == 4'h5) \&\& channel_hit/
