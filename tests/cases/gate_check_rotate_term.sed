# Lane x/y gate without its iteration 7 term (front_step[3])
s/gate_back  <= front_step_next\[3\] || |back_step_next;/gate_back  <= |back_step_next;/
