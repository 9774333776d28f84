# tx_out's frame register loses its reset value, so tx_frame stays unknown
# through reset until the first launch edge after it.
/frame_q <= 1'b0;/d
