# Each side of the clock mux asks for its clock without waiting for the
# other side's enable to fall, so both gates can be open together.
s/assign request_a = ~select & ~enable_b;/assign request_a = ~select;/
s/assign request_b = select & ~enable_a & ~test_mode;/assign request_b = select \& ~test_mode;/
