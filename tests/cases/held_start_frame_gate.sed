# Lane frame gate enabled by u_ramp.gate_frame alone (no ~rst_n term)
s/\.GATE(\\u_ramp\.frame_enable )/.GATE(\\u_ramp.gate_frame )/
