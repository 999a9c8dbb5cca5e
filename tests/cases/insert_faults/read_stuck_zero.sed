s/channel_value = {31.d0, insert_pending\[i\]};/channel_value = 32'd0;/
