.. ===========================================================================
.. tamarin_frd_place.rst : chip top floorplan and placement run
.. ===========================================================================

=============================================
tamarin_frd placement: pad ring and lane array
=============================================

1 Result
========

The top (commit 9f2b892, make top) was synthesized with frd_lane as a
macro, floorplanned from the placed lane's LEF and placed with the flow
SDC. The lane views come from the placed lane of frd_lane_place.rst,
written one corner per session with ideal clocks. The placed top is shown
in tamarin_frd_place.png.

=============================================  ==============================
Item                                           Value
=============================================  ==============================
Top's own cells at synthesis (no ABC buffers)  4,729
Die                                            2,737 x 2,931 um, aspect 1.071
Channels between lanes                         29.28 um
Spine                                          211.68 um
IO cells inside the core                       0 of 275
Slow-corner WNS / TNS, global placement        -0.207 / -3.694 ns
WNS / TNS after detailed placement             -0.562 / -4.879 ns
Design area, lanes included                    3,786,419 um2
=============================================  ==============================

2 Pad ring
==========

The first floorplan with the planned 1,040 um stand-in lane had 30 slots
on the east and west edges and 28 on the north and south. The placed lane
is 953 x 956 um, so the die shrank and the east edge holds 28 slots and
the south 25. The first run of the real lane stopped::

    Error: floorplan.tcl, 117 27 pads for 25 slots: tx_frame {tx_flux[0]} ...

The TX run (27 pads) fills the east edge downwards and continues along the
south edge from its east end. The fix moved one core VDD pad and one IO
supply pair from the south and east edges to the north edge, which carries
only the end of the RX run. The east and south edges then hold 17 and 10
TX pads, all east of the clock group, with four IO supply pairs among
them. That is about one IO supply pair for seven drivers on those edges,
against one for four in the first plan, which is a cost of the smaller
die that ground-bounce analysis has not yet judged.

3 Timing
========

Register paths in the core meet the target of about -0.36 ns at global
placement. The worst endpoints are the lanes' rst_n pins, whose budget at
the lane leaves the top 1.02 ns after the clock, and test-mode paths that
the flow SDC times on clk_a at the functional period::

    u_lane0/rst_n (frd_lane)                1.02    1.23   -0.21 (VIOLATED)
    u_rx_cap.channel_q[0]$_DFF_PN0_/D       6.59    6.79   -0.20 (VIOLATED)
    tx_tone[23] (output)                    6.44    6.12    0.33 (MET)

Detailed placement worsens the reset fan-out to the four lanes to -0.56
ns, which buffering at the clock-tree stage is expected to recover. The TX
outputs meet against the forwarded clock before the tree, with the 30 mA
pad's 4.35 ns into 10 pF on both the data and the clock pad.

4 Not checked
=============

Clock tree, hold, routing, antennas, IR drop, DRC and LVS were not run.
The scan chains of the top's own registers are not stitched. The lane
views carry ideal clocks.
