# Every hex digit of one preloaded word moves up by one: the base frequency
# of chip channel 301 (lane 1, word 203 of u_sram_tone), whose tones must
# then differ from the model's from the first frame on.
974y/0123456789ABCDEF/123456789ABCDEF0/
