# rtl/top/tamarin_frd.sv: u_tx_out takes the merge and framer outputs
# straight, so its inputs change on its own clock edges.
s/\.slot_valid (tx_valid_q)/.slot_valid (slot_valid)/
s/\.slot_first (tx_first_q)/.slot_first (slot_first)/
s/\.slot_data  (tx_data_q)/.slot_data  (slot_data)/
s/\.flux_bits  (tx_flux_q)/.flux_bits  (flux_bits)/
