.. ===========================================================================
.. frd_lane_cts.rst : lane clock tree and SRAM clock balance
.. ===========================================================================

=============================================
frd_lane clock tree: trunk spacing and SRAMs
=============================================

1 Result
========

The lane's tree was built on the placed lane of frd_lane_place.rst (SHARE 8,
flow SDC, both corners loaded) by ``make lane-cts``. It has 1,313
registers, the arctangent's clock gate and five SRAM clock pins as sinks.
The figures below are from the flow's report after the tree's own timing
repair (4_cts_clock.rpt, placement parasitics).

==============================================  ==============================
Item                                            Value
==============================================  ==============================
Clock buffers                                   357 (2 at the root, 312 on the
                                                register tree, 43 behind the
                                                arctangent's clock gate)
Buffers from clock port to register             5 or 6
Register clock arrival, slow corner             1.314 to 1.554 ns (mean 1.462)
Register clock arrival, fast corner             0.605 to 0.827 ns
SRAM clock pins against the register mean       -0.007 to +0.025 ns
Setup WNS, slow corner                          +0.015 ns
Hold WNS, slow / fast corner                    +0.271 / +0.089 ns
Hold buffers added by the tree's repair         26
==============================================  ==============================

Arrivals include the spine repeater that the flow SDC puts on the clock
port (about 0.2 ns at the slow corner). The lane's views are written
without it.

2 Trunk spacing
===============

With the stock spacing of 100 um between trunk buffers the tree was nine or
ten buffers deep and the registers were clocked at 1.67 to 1.90 ns. At
200 um it is five or six deep, 0.33 ns earlier, with the same spread. The
tool's dummy loads (184 cells) changed no arrival by more than 3 ps and are
not placed.

================================  ============  ============  ============
Setting                           Depth         Arrival (ns)  Spread (ns)
================================  ============  ============  ============
100 um, dummy loads               9 to 10       1.67 to 1.90  0.24
200 um, dummy loads               5 to 6        1.31 to 1.56  0.25
200 um, no dummy loads            5 to 6        1.31 to 1.56  0.25
================================  ============  ============  ============

The early tail of the spread is 20 registers on the shorter branches, near
1.31 ns. The other 1,293 lie between 1.40 and 1.56 ns.

3 SRAM clock pins
=================

The tree builder gives macro clock pins a tree of their own and balanced it
to the registers only roughly::

    [INFO CTS-0011]  Clock net "clk" for macros has 6 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 1114 sinks.
           1.97 network latency u_sram_coef.u_macro/A_CLK

The SRAMs were clocked up to 0.44 ns after the registers around them, which
eats into the 0.85 to 1.05 ns hold window of their inputs. The five SRAM
clock pins are now taken off the clock net before the tree is built
(cts_prepare.tcl) and then joined to the nearest ungated leaf of the
register tree that stays within the fanout limit of 8 (cts_repair.tcl).
They now arrive within 25 ps of the register mean.

4 Hold at the SRAM inputs
=========================

Hold was repaired at both corners with a margin of 0.1 ns. The tree's
repair added 26 delay cells, far fewer than the two for each used SRAM
input that the plan budgeted, because most inputs are driven through a mux
or gate in the band that already holds them. The worst SRAM input hold is
at the fast corner::

    Worst SRAM input hold: 0.089 ns at u_sram_track.u_macro/B_DIN[24]

The finished lane (frd_lane_signoff.rst) holds 328 delay cells, 70 of them
in the band, and the band's density after routing is 33.0% against its
ceiling of 50%.

5 Not checked
=============

The tree was judged with placement parasitics. Its routed figures are in
frd_lane_route.rst.
