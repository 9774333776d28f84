.. ===========================================================================
.. tamarin_frd_clock.rst : chip top clock tree, TX window and test holds
.. ===========================================================================

==================================================
tamarin_frd clock tree: trunk, balance, TX window
==================================================

1 Design
========

The core clock leaves the OR of ``u_clkmux`` at the spine's centre. A
root buffer beside it drives seven loads: one buffer for each pair of lane
clock pins, which face each other across the channel, and five taps for
the spine's own registers (west, centre, east, the clock gates, and the
TX divider's two registers). The tree builder grows a tree under each tap
and under every other clock net, with at most 8 sinks a cluster and 50 um
between buffers. Each clock pad drives a buffer on the nearest core row,
and a second buffer at the middle of the clock's loads starts its tree.

After the tree is built, the SDC is read again with propagated clocks and
every branch is measured at the slow corner. A lane pair is measured by
the arrival at its lane pins plus the mean of the lane view's earliest
and latest clock tree paths, a clock gate by the registers below it, and
a tap by the latest of its own registers and its gates. Delay cells go
ahead of every branch until it is within 0.1 ns of the latest. The TX
launch test mux is balanced the same way on its clk_a input, so that in
shift mode the TX registers arrive with the other pin registers.

2 Result
========

The figures below come from the final run of tamarin_frd_route.rst, one
corner per session with the flow's extracted parasitics
(``make top-clock-report``). Insertion is counted from the clock pad, and
skew is the spread of the late arrivals over the spine's registers and
the lanes' registers. A lane's registers span the lane view's earliest
and latest clock tree paths after the arrival at its pin.

=========  ======  ============  ============  ==========  ==========
Mode       Corner  Spine (ns)    Lanes (ns)    Core skew   Insertion
=========  ======  ============  ============  ==========  ==========
func_a     slow    3.52 - 3.60   3.48 - 3.77   0.288 ns    3.77 ns
func_a     fast    1.53 - 1.60   1.56 - 1.72   0.185 ns    1.72 ns
func_b     slow    3.25 - 3.33   3.21 - 3.50   0.288 ns    3.50 ns
func_b     fast    1.44 - 1.50   1.46 - 1.63   0.185 ns    1.63 ns
=========  ======  ============  ============  ==========  ==========

The limits are 6.0 ns of insertion and 0.6 ns of skew. The spread left
is mostly the lane's own, 0.25 ns at slow between its earliest and latest
registers. The tree holds 28 delay cells of balance.

3 Skew after routing
====================

The first run from an empty build balanced the taps on their mean
arrival with the platform's clock wire figure, and after routing the core
skew was 0.61 ns at slow in both modes. The earliest register was
``u_framer.next_word_q[0]`` at 3.17 ns and the latest the dealer's sample
bus at 3.78 ns::

    3.170 u_framer.next_word_q\[0\]$_DFFE_PN0P_   clkbuf_3_5_0_clk_core_east_net
    3.280 u_framer.delay_q\[1\]$_DFFE_PN0P_       clkbuf_leaf_12_clk_core_east_net
    3.780 u_dealer.smp_data\[23\]$_DFF_PN0_       clkbuf_3_7_1_u_dealer.bus_clk

There were two causes. The estimate gave every clock wire the platform's
clock resistance, about four times that of Metal4, where the router took
the long clock wires. The branches came out 0.3 to 0.45 ns later than
extracted, by amounts that grew with their length, so the east tap was
balanced 0.12 ns short of the centre. The clock gates' tap was measured by
its mean, while the dealer's bus clock below it arrived 0.4 ns after the
host register gates beside it.

The balance now estimates clock wires with Metal4's figure, which kept the
branches within 20 ps of their extracted differences on the same
database, and measures each clock gate as a branch of its own. A gate is
moved only in a round in which no tap moved, so that no delay is added
twice.

================================  ==============  ==============
Figure at slow, func_a            Before          After
================================  ==============  ==============
Spine registers                   3.17 - 3.78 ns  3.52 - 3.60 ns
Core skew                         0.610 ns        0.288 ns
Core insertion                    3.78 ns         3.77 ns
Balance delay cells               8               28
================================  ==============  ==============

4 Lane views
============

The first tree was built on the placed lane's views, whose clock runs
unbuffered through the lane (clock tree paths 3.42 to 6.66 ns at slow,
3.1 pF on the pin). The balance then put 85 delay cells ahead of the taps
and clocked the spine at 8.9 ns, and the flow's hold repair stopped with
RSZ-0060 (buffer limit). With the routed lane's views (0.87 to 1.12 ns,
0.13 pF) every branch lies at 3.9 ns at slow before routing.

5 TX window
===========

tx_clk leaves ``txclk_q`` straight for its pad, while the TX data leave
their registers on the launch clock, which reaches them through the
launch register, its test mux and a small tree. Both divider registers
share one tap. Three delay cells and a buffer ahead of the tx_clk pad put
its edge near the middle of the data window. The worst TX pins of the
final run are listed below.

=========  ======  ==================  ==================
Mode       Corner  Setup slack         Hold slack
=========  ======  ==================  ==================
func_a     slow    1.955 ns (tone 18)  1.398 ns (tone 5)
func_a     fast    2.199 ns (tone 18)  2.094 ns (tone 5)
func_b     slow    3.691 ns (tone 18)  3.184 ns (tone 5)
func_b     fast    3.935 ns (tone 18)  3.880 ns (tone 5)
=========  ======  ==================  ==================

The window is measured one corner at a time, because in a session with
both corners the generated TX clocks take a mix of the corners' latencies
(-4.10 ns of setup at slow where one corner alone gave +0.38 ns). The
flow's repair runs in such a session, so it reports TX setup misses of
about 5 ns that do not exist, and it left the TX registers' data inputs
alone while up to nine of them missed hold by 0.52 ns at slow. The tree
script adds delay cells ahead of every TX data input whose slow figure is
short of 0.25 ns (54 cells in the final run).

6 Shift mode
============

The shift constraints give every pin 0 ns of minimum delay against clk_a,
while the shift clock reaches the first registers some 3 ns later at
slow. The flow's constraints time the RX pins on rx_clk alone, so the
flow never saw the scan inputs' hold, which missed by up to 2.60 ns at
slow. Every lane scan input and each top chain's first register now has
a delay line of five or six delay cells, sized from the shift clock's
arrival (117 cells).

7 Not checked
=============

The skew figures rest on the lane view's clock tree paths, not on flat
timing across the hierarchy.
