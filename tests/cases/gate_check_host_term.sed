# Lane host gate without its read data term (host_read[0])
s/gate_host <= host_read\[0\] || /gate_host <= /
