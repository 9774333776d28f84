# rtl/lane/frd_slot_sched.sv, lane mutant 91: port A of the track SRAM reads
# in every cycle but the word read, so it also reads the word that port B
# writes back 11 cycles after a sample.
380s/= age\[READ_WORD\] ||/= !age[READ_WORD] ||/
