.. ===========================================================================
.. frd_lane_place.rst : lane floorplan and placement run
.. ===========================================================================

=====================================================
frd_lane placement: SRAM column channels and band
=====================================================

1 Result
========

The lane (SHARE 8, commit 9f2b892 of the RTL and flow) ran from
synthesis through detailed placement with the flow SDC (make lane). The
figures below are from that run; the run before the timing fix of the RTL
is recorded in frd_lane_timing.rst. The placed lane is shown in
frd_lane_place.png and its floorplan in frd_lane_floorplan.png.

==============================================  ==============================
Item                                            Value
==============================================  ==============================
Standard cells without ABC buffers (synthesis)  17,519 (1,313 flip-flops)
Cells at the start of placement                 19,402 and 3 macros
Lane                                            953.28 x 956.34 um
Utilization at the start of placement           55.79%
Slow-corner WNS / TNS after global placement    -0.016 / -0.016 ns
WNS / TNS after detailed placement              -0.115 / -0.211 ns
Global route of the placed lane (scratch)       0 overflow, 28.1% usage
Band density after placement                    26.8% (ceiling 50%)
==============================================  ==============================

2 Congestion at the SRAM column
===============================

Metal1 to Metal4 are closed over the macros and Metal5 runs east-west, so
no wire can cross the column upright. The placer does not know this. In
the first runs it put the logic that feeds the 2P inputs and reads their
outputs straight under the column, and the global router, which does not
detour far, laid those nets across the macros::

    [INFO GRT-0096] Final congestion report:
    Metal4           100125         13221           13.20%             0 /  1 / 1071
    Total            443811        113492           25.57%             0 /  2 / 1388
    comment: capacity:0 usage:1 overflow:1   (843 of the 983 entries of the second run)

The fix has three parts. The column stands 60 um in from the west edge,
and 60 um halos keep a cell-free channel on both sides, so the band opens
at both ends. The band's capture and input cells and the ties of held 2P
inputs are set at their pins and held while the global placer runs, and a
soft blockage keeps other logic out of the band.

The following table lists the runs that decided it (global route of the
placed lane with the flow's layer adjustment of 0.3).

============================================  ===========  ==========
Floorplan                                     GRT overflow  Nets
============================================  ===========  ==========
Column flush west, nothing held               1,388        n/a
Band cells held at pins, 40 um west inset     983          126
Held at pins, 40 um cell-free channels        501          59
Held at the band's ends, 40 um channels       1,325        117
Held at the band's ends, 60 um channels       733          n/a
Held at pins, 60 um cell-free channels        0            0
============================================  ===========  ==========

3 Timing
========

Slack after global placement moved with the RTL more than with the
floorplan: -3.03 ns on the first RTL (two CORDIC iterations a cycle with
ripple adders), -0.86, -0.65 and then -0.016 ns as the CORDIC and
tracking-filter adders were rebuilt. ABC_AREA = 0 was 0.3 ns worse and
added 2,000 cells. ABC_CLOCK_PERIOD_IN_PS has no effect with the area
script, which has no delay target.

The worst path after global placement runs from the 1P capture register
coef_word[4] through a sg13g2_buf_1 that drives 0.15 pF (0.9 ns) into the
tracking filter's sine product (u_track.sin_high[23]). Sizing at the
clock-tree stage is expected to recover it.

4 Not checked
=============

Clock tree, hold repair, detailed routing, antennas and IR drop were not
run. The global route figures come from a scratch session on the placed
database and are not part of the flow.
