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
every branch is measured at the slow corner: a tap by the mean arrival at
its registers, a lane pair by the arrival at the lane pins plus the mean
of the lane view's earliest and latest clock tree paths. Delay cells go
ahead of every branch until it is within 0.1 ns of the latest. The TX
launch test mux is balanced the same way on its clk_a input, so that in
shift mode the TX registers arrive with the other pin registers.

2 Result
========

The figures below come from the final run of tamarin_frd_route.rst, one
corner per session with the flow's extracted parasitics
(``make top-clock-report``). Insertion is counted from the clock pin, and
skew is the spread of the late arrivals over the spine's registers and
the lanes' registers, the latter from the lane pin and the lane view.

The sign-off run r4 of the routed top (signoff run on the flow's final
database, before the last flow changes) gave the clock arrivals below,
counted from the clock pad to the top's own registers.

=====================================  ==========  ==========  ==========
Mean clock arrival, ns                 slow        typical     fast
=====================================  ==========  ==========  ==========
clk_a, func_a (core through the mux)   3.36        2.13        1.44
clk_b, func_b (core through the mux)   2.95        1.91        1.30
tx_clk_launch, func_a                  4.82        3.04        2.03
rx_clk, func_a                         2.51        1.60        1.08
=====================================  ==========  ==========  ==========

The core insertion from either pad through the mux is within the 6.0 ns
limit at the top's registers. Sign-off's clock_skew_ns figure of 2.56 ns
spans every clock of the top, the TX launch clock included, and is not
the core skew of the specification, which needs the lanes' registers and
a script of the project's own (not yet written).

3 Lane views
============

The first tree was built on the placed lane's views, whose clock runs
unbuffered through the lane (clock tree paths 3.42 to 6.66 ns at slow,
3.1 pF on the pin). The balance then put 85 delay cells ahead of the taps
and clocked the spine at 8.9 ns, and the flow's hold repair stopped with
RSZ-0060 (buffer limit). With the routed lane's views (0.86 to 1.12 ns,
0.13 pF) the balance needs 8 to 13 cells, and every branch lies at 3.7 to
3.9 ns at slow.

=======================================  ==============  ==============
Figure at slow, clk_a                    Placed views    Routed views
=======================================  ==============  ==============
Lane insertion taken (mean)              5.04 ns         0.99 ns
Balance delay cells                      85              8
Balance target                           8.85 ns         3.80 ns
=======================================  ==============  ==============

4 TX window
===========

tx_clk leaves ``txclk_q`` straight for its pad, while the TX data leave
their registers on the launch clock, which reaches them through the
launch register, its test mux and a small tree. Both divider registers
share one tap. The window was measured one corner at a time, because in
a session with both corners the generated TX clocks take a mix of the
corners' latencies (the two-corner session showed -4.10 ns of setup at
slow where one corner alone gave +0.38 ns). With two delay cells ahead of
the tx_clk pad the worst pins had 0.84 ns of setup and 2.41 ns of hold at
slow. Three put the edge nearer the middle.

In r4 the TX outputs met setup and hold at every corner in both
functional modes; one TX register input, fed by the merge, missed hold by
0.029 ns at the fast corner.

The same mixing made the flow's repair leave the TX registers' data
inputs alone, and up to nine missed hold by 0.52 ns at slow. The tree
script now adds delay cells where the slow figure is short of 0.25 ns.

5 Shift mode
============

The shift constraints give every pin 0 ns of minimum delay against clk_a,
while the shift clock reaches the first registers some 3 ns later at
slow. The flow's constraints time the RX pins on rx_clk alone, so the
flow never saw the scan inputs' hold, which missed by up to 2.60 ns at
slow. Every lane scan input and each top chain's first register now has
a delay line of five or six delay cells, sized from the shift clock's
arrival.

6 Not checked
=============

Core skew over the lanes' registers, flat timing across the hierarchy,
DRC and LVS of the top were not run with these clock trees.
