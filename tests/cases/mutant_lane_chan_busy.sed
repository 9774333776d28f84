# rtl/lane/frd_slot_sched.sv, lane mutant 93: a host access is no longer held
# in the cycle in which a sample of its channel arrives.
246s/smp_valid && smp_chan == host_addr_held\[6:0\]/smp_valid \&\& smp_chan != host_addr_held[6:0]/
