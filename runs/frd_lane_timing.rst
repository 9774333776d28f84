.. ===========================================================================
.. frd_lane_timing.rst : lane RTL timing fix at placement
.. ===========================================================================

=========================================
frd_lane timing: CORDIC and host paths
=========================================

1 Cause
=======

The first lane RTL placed at -3.42 ns slow-corner WNS (SHARE 8, flow SDC,
global placement), with 231 failing endpoints. Both CORDIC units chained
two iterations per cycle at SHARE 8 and three at SHARE 4. On the slow
corner one 26-bit add-subtract alone takes 3.3 ns and a 17-bit one 2.5 ns
(unit synthesis of one iteration). Flat ABC then relaxes every other cone
to the depth of the deepest, so the projection multiplier and the
tracking-filter adds followed, and the relaxed ripple adders lost another
1.5 to 2 ns in placement. The host inputs drove the SRAM controls straight
from the lane pins and missed by up to 2.76 ns at synthesis.

The worst path before the fix::

    u_tone.u_rotate.x[15]$_DFF_P_/D (sg13g2_sdfrbpq_1)    6.59   10.03   -3.44 (VIOLATED)

2 Fix
=====

The vectoring CORDIC runs one iteration per cycle in two halves
(iterations 0 to 5 and 6 to 10), each busy for less than one sample
interval, with the half turn merged into iteration 0 and iteration 11 and
the unwrap formed for both signs in the last cycle. The rotation CORDIC
resolves iterations 0 to 3 in its start cycle from the top angle bits, a
32-entry table and threshold compares, then runs one iteration per cycle
in two halves. The host request is registered at the lane pins and the
SRAM strobes are decoded a cycle ahead. The tracking filter copies SRAM
words before adding them, and the projection registers its multiplier
operands a cycle ahead. The results stay bit-exact: the rotation unit was
compared with the model on all 65,536 angles and the vectoring unit on
2,000 cases, and the lane-level test and the top testbench pass. Lane
latency rose from 14 to 18 cycles, within the 20-cycle budget.

3 Figures
=========

The figures before and after the fix are given below (flow synthesis and
global placement, slow corner, sdc/frd_lane_flow.sdc).

=========================  ==============  ==============
Figure                     Before          After
=========================  ==============  ==============
Synthesis slack, SHARE 8   -2.17 ns        +1.19 ns
Synthesis slack, SHARE 4   -5.45 ns        +1.36 ns
Placed WNS, SHARE 8        -3.42 ns        -0.11 ns
Placed TNS, SHARE 8        -332.2 ns       -0.21 ns
Failing endpoints, SHARE 8 231             4
Placed WNS, SHARE 4        not run         -0.12 ns
Cells, SHARE 8             14,694          17,519
Cells, SHARE 4             16,329          17,872
=========================  ==============  ==============

Clock tree, hold at the SRAM inputs, routing and the func_b and shift
modes were not run at this step.
