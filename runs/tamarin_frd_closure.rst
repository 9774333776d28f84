.. ===========================================================================
.. tamarin_frd_closure.rst : closure runs of both levels
.. ===========================================================================

====================================
tamarin_frd closure: runs s9 to s11
====================================

1 Runs
======

Three runs were made in clones of main, each with its own build folder,
at four threads.

=====  ========  ==============================================================
Run    Commit    Content
=====  ========  ==============================================================
s9     7f97c86   ``make signoff`` from an empty build folder: flow holding the
                 test inputs, the shift-hold pass with RX lines on every RX
                 pin and the rx_clk line. The lane's sign-off was stopped in
                 favour of s10's (same lane database), and the top's ran on
                 its own.
s10    4769a92   s9's lane build copied in (every lane stage up to date by
                 content), new ring and pad straps on the grid, full-width
                 testbench; top from synthesis, then again from the tree stage
                 at 2badcad after global routing stopped with RSZ-3006;
                 lane sign-off with ``--record``.
s11    a17f44b   s10's placed top copied in; top from the tree stage with the
                 rx_clk delay cells' supplies tied.
=====  ========  ==============================================================

The lane of s9 came out identical to the rebuild of 9fa24a8 in every
layout figure (cell area 283,268 um2, wire length 1,075,190 um, setup
+0.048 ns, hold +0.077 ns), as a run at a fixed thread count should.

2 Lane
======

s10's lane sign-off (the lane of s9, testbench of 4769a92) gave::

    SIGNOFF PASS frd_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The run was made with ``--record``, because the full-width workload moved
two figures of runs/signoff.csv: bench_cycles from 448,817 to 302,472 and
power_mw from 12.54 to 13.12 (every channel now tracks). The lock was not
applicable in the clone, which has no locked folder beside it; the locked
copies were compared in the checkout (LOCK PASS).

3 Top flow
==========

The flow's constraints now hold ``test_mode`` and ``scan_en`` as func_a
does, and shift-mode holds are repaired after the tree by shift_hold.tcl
on the shift constraints alone (specification, section 6.1). The tree
stage's repair went from 88 s to 12 s, and the stage from 2:32 to 1:16.
The shift pass itself reported, in s9:

::

    shift hold before: -3.146 ns at slow, -1.557 ns at fast
    RX pins: 208 line cells
    rx_clk: 7 delay cells ahead of the test mux
    shift hold after the RX lines: -1.406 ns at slow, -0.680 ns at fast
    shift hold after repair: 0.593 ns at slow, 0.211 ns at fast
    [INFO RSZ-0032] Inserted 1480 hold buffers.

Global routing took 21 min against 6 min in the rebuild, 14 of them in
antenna repair (antennas.tcl, 832 s against 17 s), which is not yet
explained.

Two faults of the new scripts showed in these runs and are fixed:

- s10's global routing stopped with RSZ-3006 on ``tx_hold_5_drive_net``,
  whose only load is a kept line cell. With the new ring a different TX
  pin has a far driver. The net is now kept too (2badcad).
- global_connect passes over kept cells, so the seven ``clk_rx_delay``
  cells of s9 and s10 have their supply pins on no net, which sign-off's
  grid check reports (14 pins). shift_hold.tcl now ties them while they
  are released and stops if one is still open (a17f44b); s11's shift
  pass ran with that check.

4 RX interface
==============

The RX window and the shift holds at the RX pins, from sign-off's netlist
and parasitics of s9 at the fast corner (rx_window probe, one corner per
session), against the runs before:

==========================  =====================  ==================
Figure                      Run B (d191b17)        s9 (7f97c86)
==========================  =====================  ==================
Shift hold, RX pins, slow   -2.468 ns (71 ends)    see section 5
Shift hold, RX pins, fast   -1.091 ns              -0.055 ns (2 ends)
func_a setup, RX, slow      -0.292 ns (51 ends)    see section 5
func_a setup, RX, fast      not reported           +3.137 ns
func_a hold, RX, fast       +0.107 ns              +2.441 ns
==========================  =====================  ==================

The two ends short at fast are FIFO entries behind ``rx_data[0]``, whose
line of five cells was sized from -0.733 ns at placement with a margin of
0.3 ns. One more cell on that pin, or a larger margin at the fast corner,
closes it.

5 Top sign-off of s9
====================

.. image:: tamarin_frd_s9_route.png
   :width: 420

The routed top of s9, drawn from its final database with
flow/common/picture_boxes.tcl and picture_draw.py.

s9's top sign-off (7f97c86) had reported these items when this record
was written; drc, lvs, gatesim, mutants, clocks and sdc were still
running, and s10's and s11's top sign-offs had not finished.

::

    FAIL  grid         10 of 11 items passed
    FAIL  slack        58 of 63 items passed
    FAIL  electrical   16 of 28 items passed
    PASS  bench, coverage, power, crossings, equiv, placement, antenna, macros, parasitics, corners

==============================  ===============================================
Item                            s9
==============================  ===============================================
setup func_a slow               -0.695 ns, 6 ends, u_dealer.running_q to the
                                bus clock gate
setup func_b slow               -0.149 ns, 3 ends, u_spi.reg_addr to
                                u_regs.rx_hold
recovery shift slow             -1.864 ns, 189 ends, rst_n through the reset
                                bypass
setup shift slow                -1.298 ns, 5 ends, rst_n to the lanes' rst_n
hold shift fast                 -0.055 ns, 2 ends, rx_data[0] to the FIFO
slew, all modes                 1,524 pins, worst 48.45 ns on FIFO scan enables
capacitance                     2 pad outputs, 878 fF against 512 fF
grid                            14 supply pins of the rx_clk delay cells
==============================  ===============================================

Three of these come from holding the test inputs in the flow's
constraints, which the rebuild's flow did not do:

- A net held constant gets no buffering from repair_design, so the
  scan_en and test_mode nets reached the FIFO's scan enables with a
  48 ns slew.
- With test_mode at 0 the flow never sees rst_n through the test-mode
  reset bypass, which shift mode times, so the recovery and rst_n setup
  paths of shift mode went unrepaired.
- The shift pass repairs holds that only shift mode has, on paths that the
  functional constraints also time, and its 1,480 buffers cost the dealer's
  clock gate enable 0.695 ns of func_a setup.

The next run therefore needs the test inputs held only where they select
clocks (the test clock muxes' selects), so that both nets stay timed and
buffered and the reset bypass is repaired as before, and a shift pass
whose repair leaves functionally timed paths alone or is checked against
them. The two pad outputs over their capacitance limit drive a lane scan
line and the RX line at opposite ends of a kept net, and want the lines'
first cells placed at the pad.
