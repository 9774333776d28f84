# Lane frame gate closed in reset (no ~rst_n term)
s/assign frame_enable = gate_frame | ~rst_n;/assign frame_enable = gate_frame;/
