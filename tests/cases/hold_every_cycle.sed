# Counter holding register loaded in every cycle, not only on a counter's low-word read
s/assign hold_load = read & hit_counter & ~high_word;/assign hold_load = 1'b1;/
