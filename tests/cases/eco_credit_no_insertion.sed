# Lane view without its clock insertion arcs
s/timing_type : max_clock_tree_path;/timing_type : combinational;/
s/timing_type : min_clock_tree_path;/timing_type : combinational;/
