.. ===========================================================================
.. tamarin_frd_signoff.rst : whole sign-off runs of both levels
.. ===========================================================================

==============================================
tamarin_frd sign-off: both levels from scratch
==============================================

1 Runs
======

Both levels were rebuilt from an empty build folder and judged whole by
``signoff``, each with its own output folder. The lane's flow scripts are
those of 9fa24a8 and the top's those of 1af7311, whose shift constraints
took 10 ns as the earliest change of a scan input. The results of the two
runs are given below.

===================  ======================  =================================
Item                 frd_lane                tamarin_frd
===================  ======================  =================================
Verdict              SIGNOFF PASS, 29 checks FAIL, 23 checks passed
Setup, func_a slow   +0.048 ns               +0.113 ns
Setup, func_b slow   +1.269 ns               +1.849 ns
Setup, shift slow    +13.748 ns              +0.628 ns
Hold, fast           +0.077 ns               +0.049 ns
Static IR drop       0.054%                  0.27%
DRC                  0                       559 in 8 rules
LVS                  pass                    pass (stale pending row)
Gate simulation      16 of 16                8 of 16 (final netlist fails)
Mutants, coverage    pass (98.8%, 97.7%)     pass (99.1% lines, 97.2% branches)
===================  ======================  =================================

The top's failures were these:

- ``sdc``: the shift-mode minimum input delay of 10 ns breaks the limit
  of at most 0 ns on the scan inputs. The change was withdrawn in
  6dfde4b.
- ``electrical``: two pins over the slow slew limit, 2.592 ns against
  2.507 ns, where an o21ai_1 drives 1.1 mm to the TX hold line
  ``tx_hold_4_0``. Repair cannot buffer a net whose only load is kept.
- ``gatesim``: every final-netlist run from seeds 1 and 2 stops at the
  port-conflict assertion of ``u_lane2.u_sram_tone`` (section 2).
- ``drc``: Metal1 to Metal5 coverage under 25% in 39 windows of 800 um,
  all over the lanes, whose GDS carries no metal fill, and 520 shapes of
  TopMetal1, TopVia2 and TopMetal2 off the 5 nm grid at the north and
  west pads.
- ``lvs``, ``slack`` and ``levels`` passed their own items and failed
  only on pending rows that nothing failed under any more. Shift-mode
  hold, which had missed by 2.82 ns, was met because of the 10 ns budget
  above.

2 Gate simulation
=================

The lanes are simulated as RTL at the top, and the port-conflict
assertion of ``frd_sram_2p`` judges every clock edge, reset or not. When
the top's core reset synchronizer starts at 0, the lanes' reset is low
from time 0 and has no falling edge, so the lane registers take their
reset only at the first core clock edge. At that edge the assertion sees
their power-up values. Verilator draws each signal's start from its
name, so the lane gets the same start in both netlists, while the top's
reset register has another name in each. This is why the synthesized
netlist passed and the final one failed. The same failure was seen in
RTL alone from seeds 1 and 6 of 12, and in the synthesized netlist from 7
of 40 seeds. The bench also judged TX before ``rst_n`` had been applied.

The assertion now waits for the lane's reset, and the bench judges TX
only after the first falling edge of ``rst_n``. With both changes, gatesim
passed 16 of 16 on the final, clock-tree and placed netlists of this run
from seeds 1 to 3 and all ones. The lane must be rebuilt for its RTL to
match, so the sign-off of that fix is still to come.

3 Own checks
============

The project's own checks ran on the final databases and on sign-off's
netlists and parasitics of these runs. Every one passed.

===========================  ================================================
Check                        Result
===========================  ================================================
Flat timing, 6 cases         func_a slow +0.048 ns, worst hold +0.049 ns
Core insertion and skew      3.73 ns and 0.350 ns (func_a slow, flat)
Floorplan                    55.79%, die 2,737 x 2,931 um, aspect 1.071,
                             channels 29.28 um
Scan shift                   20 chains, 5,819 bits compared, none failed
Four-state netlist           0 control outputs unknown after reset
Plan switch, 20 switches     shortest core phase 3.571 ns, none lost
===========================  ================================================

4 Run B: RX pad lines and buffered TX hold lines
================================================

The flow changes made after the rebuild were tried on its placed top in a
scratch folder, from the tree stage to the final database, at commit
d191b17 with 8 threads (the flow's own runs use 4). Sign-off was run on
that database for slack, electrical and sdc only. Its results are given
below against the rebuild.

===============================  =====================  =====================
Item                             Rebuild (1af7311)      Run B (d191b17)
===============================  =====================  =====================
Shift input budget (min)         10 ns                  0 ns
sdc                              fail                   pass
Slew misses at slow              2                      0
Shift-mode hold, slow            met (10 ns budget)     -2.468 ns, 71 ends
Setup, func_a slow               +0.113 ns              -0.292 ns, 51 ends
Detailed route violations        0                      0
===============================  =====================  =====================

The TX hold lines' far drivers now have buffers, and the slew misses are
gone. The shift-mode hold misses left are the paths from rx_frame and
rx_ramp, which have no line, into the RX FIFO entries (worst
``rx_ramp`` to ``u_rx_fifo.g_entry[11].word_q[51]``). The setup misses
are new: run B gave rx_data[0] to [15] lines of six cells to cover the
lanes' scan inputs too, and rx_data[8] then reached
``u_rx_fifo.g_entry[12].word_q[35]`` 0.29 ns late, since an RX pair is
captured half an rx_clk period after it is launched. The flow now keeps
the RX lines at five cells and gives the lanes lines of their own from
the pads, with each RX pad net kept from repair, since repair stopped
with RSZ-3006 on a pad net whose two loads were both kept lines. That
version ran through the tree stage and global routing on the same placed
top (24 RX lines of 144 cells, four lane lines of six cells per lane,
overflow 0, no antenna violation), and not further.

5 Not checked
=============

The flow at the last commit has not been through detailed routing or
sign-off. The rx_frame and rx_ramp shift-mode holds need the flow's hold
repair to see the shift clock's 0 ns input delay on the RX pins, within
the functional setup of the RX capture logic.
