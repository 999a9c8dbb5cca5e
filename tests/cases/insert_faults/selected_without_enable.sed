s/|(request_onehot_3 \& insert_pending) \&\& selected_enable;/|(request_onehot_3 \& insert_pending);/
