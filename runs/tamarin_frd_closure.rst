.. ===========================================================================
.. tamarin_frd_closure.rst : closure runs of both levels
.. ===========================================================================

====================================
tamarin_frd closure: runs s9 to s23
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
                 rx_clk delay cells' supplies tied (stopped at the end of the
                 session, no result).
s13    3d589c4   s9's lane build copied in; top from synthesis with scan_en
                 free in the flow, then the ECO stage of 59c69b3 run by hand
                 on its routed database, finish, GDS and the top's sign-off.
s14    e780e89   ``make signoff`` from an empty build folder (flow of s13
                 with the ECO stage, test_mode still held at its port).
s15    f9a0794   s13's lane build copied in; top from synthesis with test_mode
                 held only at the test clock muxes. ECO rounds 1 to 3 ran with
                 f9a0794's eco.tcl; round 4 stopped with GRT-0703 in
                 remove_buffers (c0b7692), and rounds 4 and 5 were run again by
                 hand with 75997ac's eco.tcl on round 3's database.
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

6 Top sign-off of s10
=====================

s10's top sign-off (new ring, grid straps, scan_en and test_mode held in
the flow) passed lvs, routing, antenna, sdc, clocks, crossings, bench,
coverage, power and corners, and was stopped in its grid check at the end
of the session, before drc, gatesim and mutants. It failed::

    fail setup/func_a/slow_1p08V_125C: -0.10377 ns, u_dealer.running_q to u_dealer.u_gate_bus.u_cell/GATE
    fail hold/shift/fast_1p32V_m40C: -0.17396 ns, rx_data[0] to u_rx_fifo.g_entry[8].word_q[27]; 24 of 3427 endpoints
    fail slew/func_a/slow_1p08V_125C: 1540 pins over; worst u_tx_div.tx_clk/SCE 61.81 ns (at most 2.507)
    fail fanout/func_a/slow_1p08V_125C: 2 pins over; worst split4386/X 11 (at most 8)
    error ir: the current of clk_rx_delay_0 ... cannot be counted, since their supply pins are on no supply net

The shift recovery and rst_n setup misses of s9 did not recur. Three
probes on s10's databases found the causes of the rest:

- The dealer's bus gate enable runs through ``hold4183``, a delay cell that
  the shift-hold pass at the tree stage put on ``running_q`` (absent from
  4_1_cts.odb, present in 4_cts.odb). The flow's own view of that path at
  global routing was +0.21 ns, so its repair never took it up.
- The shift-hold pass sized ``rx_data[0]``'s line from placement
  parasitics, which gave the path from the pad to the FIFO entry 2.17 ns
  at the fast corner against 1.65 ns on the routed wires (pad net 0.37 pF
  estimated against 0.20 pF extracted).
- scan_en held at 0 in the flow left its 1,540 loads unbuffered.

7 ECO stage and run s13
=======================

A stage of its own, top_eco (flow/tamarin_frd/eco.tcl, make top-eco),
now follows detailed routing. Each round extracts the routed wires (the
kit's rules, capacitance 1.12 times at slow and 0.88 times at fast, as the
lane's ECO does), reads one sign-off mode's constraints alone, mends what
misses and routes only the changed cells' nets. On s10's routed chip the
extracted figures equalled sign-off's (shift hold -0.009 ns at slow and
-0.174 ns at fast, func_a -0.107 ns against -0.104 ns).

Two faults of the first version showed in that trial. repair_timing -hold
estimates every net's parasitics again once global routing is open, and
called a -0.013 ns miss +0.056 ns without changing a cell; shift hold is
now mended by delay lines sized from the extracted slack of each endpoint.
Setup repair has the same blind spot, so the rounds take turns (shift,
func_a, shift, func_a, shift) and each checks the one before it.

s13 (scan_en free in the flow) gave, in its ECO rounds::

    ECO shift before: hold slow 0.140 ns, fast -0.113 ns      (31 hold lines)
    ECO func_a before: setup slow -0.405 ns                   (3 sizes, 4 swaps)
    ECO shift before: hold slow 0.425 ns, fast 0.073 ns

and its top sign-off, drc still running at the time of writing::

    PASS  grid, power, ir, antenna, routing, crossings, bench, coverage, corners, clocks, sdc
    ERROR lvs: inside/frd_lane: nothing shows that this macro is clean (no lane sign-off in that build)
    FAIL  electrical: fanout split4894/X 11 (at most 8); slew u_io.u_pad_rx_data_15/p2c 1.238 ns (at most 1.2)
    FAIL  slack: setup/func_a -0.069 ns, u_rx_fifo.rd_bin_q[1] to the dealer's bus gate
                 recovery/shift -0.725 ns, rst_n to u_framer.delay_q[1], 82 of 608 endpoints
                 setup/shift -0.117 ns, rst_n to u_host.u_gate_rdata

The table below compares the top's sign-off classes across the runs.

=====================  ==================  ================  ==================
Class                  s9 (7f97c86)        s10 (4769a92)     s13 (3d589c4)
=====================  ==================  ================  ==================
setup func_a slow      -0.695 ns           -0.104 ns         -0.069 ns
setup func_b slow      -0.149 ns           pass              pass
recovery shift slow    -1.864 ns           pass              -0.725 ns
setup shift slow       -1.298 ns           pass              -0.117 ns
hold shift fast        -0.055 ns           -0.174 ns         pass
slew                   1,524 pins          1,540 pins        2 pad outputs
fanout                 pass                6 pins            1 pin
capacitance            2 pad outputs       pass              pass
grid                   14 supply pins      14 supply pins    pass
ir                     pass                error             pass
=====================  ==================  ================  ==================

The rst_n misses are paths that only shift mode has: rst_n through the
test-mode reset bypasses, bounded at 7.142 ns. With test_mode held at its
port the flow never timed them, and whether they met depended on the
placement (s10 met, s9 and s13 did not). The flow's constraints now hold
test_mode only at the four test clock mux selects and the lanes' pins
(f9a0794), so the flow times and repairs these paths from placement on.
The split buffer and the two pad outputs are repaired by repair_design in
the ECO's func_a round.

8 Runs s14 and s15
==================

s14 is ``make signoff`` from an empty build folder at e780e89, where the
lane's sign-off runs beside the top's flow. Its lane signed off::

    SIGNOFF PASS frd_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    figures: bench_throughput_msps=70.01 bench_loop_latency_cycles=26.39 bench_cycles=3.0247e+05

and its routed lane (6_final.odb) is byte-identical to s9's. The GDS files
differ only because KLayout stamps the time into them. Its top uses s13's
flow scripts, and its ECO rounds gave the same figures as s13's. Its top
sign-off reproduced s13's items to the picosecond, and passed lvs (24 of
24, the lane now signed off in the same build) and gatesim (16 of 16 on
the synthesized and final top netlists)::

    PASS  size, design, structure, equiv, placement, antenna, routing, lvs, crossings, coverage
    PASS  power, macros, parasitics, corners, rtl, bench, ir, constrained, clocks, exceptions, sdc, gatesim
    FAIL  electrical  16 of 29: fanout split4894/X 11; slew u_io.u_pad_rx_data_15/p2c 1.238 ns
    FAIL  slack       60 of 65: setup/func_a -0.06881 ns; recovery/shift -0.72549 ns; setup/shift -0.11732 ns
    FAIL  grid        11 of 12: the stale pending row of the rx_clk delay cells

The failing pending items of that run are rows of e780e89's pending list
that no longer had a miss (grid, func_b, shift hold, capacitance); they are
removed at 3dd6786. drc and mutants were still running at the time of
writing. The lane's sign-off of s15, on
the testbench with the SRAM collision count and the RTL latency check
(doc/verification.rst, section 2), also gave SIGNOFF PASS with 29 checks.

s15 took the top from synthesis with test_mode held only at the test
clock muxes. Its shift pass and shift holds were unchanged (1,463 hold
buffers; +0.199 ns at fast before any ECO line), and the first ECO round
found the shift rst_n paths at -0.210 ns and mended them with one size::

    ECO shift before: hold slow 0.569 ns, fast 0.199 ns, setup slow -0.210 ns, fast 4.517 ns
    ECO func_a before: setup slow -0.898 ns                   (11 sizes, 2 swaps: -0.756 ns left)
    ECO shift before: hold slow 0.570 ns, fast 0.199 ns, setup slow 0.462 ns, fast 4.734 ns
    ECO func_a before: setup slow -0.924 ns

The func_a miss is u_lane2 ``tone_data[5]`` into ``u_merge.held_data_q[5]``
through 30 rebuffer cells in a row (3.4 ns) that the flow's repair after
global routing strung on the path while it reported -0.984 ns there.
remove_buffers on the routed chip stopped with GRT-0703, and repair_timing's
unbuffer move removed none of them. The fourth round's detailed routing
(760 violations in its first pass, 45 after three more) had not ended after
40 minutes and was stopped, so s15 has no sign-off.

The chains are now not built. s15's tree-stage database was taken through
global routing again in a scratch folder with the rebuffer move left out of
the setup repair (SETUP_MOVE_SEQUENCE set in route_setup.tcl), and both
results were read at the slow corner alone on their global routes:

================================  ================  ======================
Figure at global routing          s15               without rebuffer move
================================  ================  ======================
Buffers inserted by setup repair  75 (70 rebuffer)  8 (split loads)
u_merge.held_data_q[5] setup      -1.06 ns          +2.51 ns
u_dealer.u_gate_bus GATE setup    +0.54 ns          +0.45 ns
================================  ================  ======================

This change has not been through detailed routing or sign-off.

9 ECO of the RX pads and the dealer's bus gate
==============================================

s14's top sign-off ended after this section's predecessor was written.
Its drc passed, the kit's decks giving no marker on the filled chip
(the only failing item was the stale pending row), and its mutants passed
with five survivors that sign-off notes (doc/verification.rst lists them)::

    FAIL  drc          3 of 4 items passed, 2300 s   (fail pending/*: nothing fails under the pending row)
    PASS  mutants      2 of 2 items passed, 2656 s
    SIGNOFF FAIL tamarin_frd (not signed off): 25 passed; failed: grid, drc, slack, electrical; open: record

s16 (a564dd7: the flow's repair after global routing without the rebuffer
move, on s15's lane) reached its ECO stage. Before any ECO round its
routed chip read, at extracted parasitics::

    ECO shift before: hold slow 0.251 ns, fast -0.059 ns, setup slow 0.301 ns, fast 4.684 ns
    ECO func_a before: setup slow -0.405 ns   (u_dealer.u_gate_bus GATE)

so holding test_mode only at the test clock muxes (f9a0794) closed the
shift rst_n paths in the flow (-0.725 ns in s14), while the dealer's bus
gate came out 0.405 ns short, against +0.45 ns in the estimate at global
routing. In its func_a round repair_design, run with no parasitic
estimate, took new wires as free and inserted 21 buffers. s16 was stopped
there, since the trials below had shown what those buffers do.

Trial rounds on s14's routed chip (5_route.odb, in a scratch folder, with
its own extraction) then led to the func_a round of 740a525:

=========================================  ===============  =====================================
Round                                      Gate, extracted  RX pad slew and other slew, extracted
=========================================  ===============  =====================================
s14 as signed off                          -0.069 ns        1.238 ns (rx_data[15]); none other
pad buffers, repair_design without any     -0.145 ns        0.858 ns; buf_1 at a lane pin
estimate, setup to 0.15 ns                                  driving 1.75 mm, 2.74 ns at wire4852
pad buffers, repair_design at placement    -0.029 ns        0.775 ns; none
estimates, extraction read again, setup
to 0.5 ns by sizes and swaps
a second such round on that result         +0.025 ns        0.775 ns; none
the second round instead with a buffer     +0.50 ns         0.775 ns; none
beside each weak gate of slew over
0.75 ns on a path under 0.5 ns
=========================================  ===============  =====================================

The resizer's estimate called the gate +0.212, +0.301 and +0.496 ns after
those rounds: the nets of the cells that it resizes are estimated, and the
gate's path runs through an o21ai_1 (the kit's only size) that drives
0.07 pF of wire with a 1.09 ns slew. At the 0.5 ns margin the unbuffer
move stopped the round with GRT-0703, as remove_buffers had on s15's chip,
so the round now sizes and swaps only. The second trial round also allowed
the resizer's buffer move, which inserted nothing (RSZ-0075 at every try).
The ECO stage runs two func_a rounds, so these trials stand for s16c and
s18 below. A buffer beside the o21ai_1, which takes over its 0.07 pF of wire, moved
the whole func_a setup of that chip to +0.50 ns, the gate no longer the
worst endpoint; the func_a round now places such buffers
(slow_stage_buffers in eco.tcl) ahead of repair_design. The cause, the
dealer's enable logic placed away from the RX FIFO's read pointer, is
left in the flow.

10 Run s16c: the top's sign-off with the new func_a round
=========================================================

s16c took the top from synthesis with the flow of df147ea (the same as
f0181f7 up to detailed routing) on the lane of s9, copied with its
sign-off from s16's build folder, and then ran the ECO stage's rounds:
rounds 1 and 2 at 2d95dbe, and rounds 3 to 5 at f0181f7 on the database
after round 2, since round 3 had stopped at 2d95dbe on a hold line whose
name the first round had taken (fixed at f0181f7; the two commits'
rounds 1 and 2 do the same). Each round's first figures, at extracted
parasitics::

    round 1 shift   before: hold slow 0.251 ns, fast -0.059 ns, setup slow 0.301 ns   5 hold lines
    round 2 func_a  before: setup slow -0.405 ns        6 pad buffers, 4 stage buffers, 158 cells
    round 3 shift   before: hold slow 0.145 ns, fast 0.032 ns, setup slow 0.275 ns    12 hold lines
    round 4 func_a  before: setup slow 0.292 ns         1 stage buffer, 5 cells
    round 5 shift   before: hold slow 0.296 ns, fast 0.036 ns, setup slow 0.276 ns    5 hold lines

After round 2 no pin broke a slew limit at extracted parasitics, and the
worst RX pad output slewed 0.814 ns (a session of the probe's on the
database after round 2).

The top's sign-off of the finished chip (``make signoff-top``)::

    PASS  size, structure, equiv, design, crossings, routing, antenna, placement, parasitics
    PASS  electrical   28 of 28 items passed
    PASS  slack        63 of 63 items passed
    PASS  corners, grid, macros, constrained, clocks, sdc, exceptions, power, bench, ir, coverage
    ERROR lvs          24 of 25 items passed
          error inside/frd_lane: nothing shows that this macro is clean: give its SPICE as netlist,
          or give its gds and sign that off first

and a run of ``--only gatesim,rtl,mutants`` on the same build::

    PASS  rtl          6 of 6 items passed
    PASS  gatesim      16 of 16 items passed

The LVS error comes from the copied lane: the lane's fill stage ran again
in s16c's build, and the GDS that the copied lane sign-off had read
(sha256 6d784a6...) is not the build's (d4615a4...). drc and mutants had
not ended when this was written. The worst slack of each mode, from sta
sessions of flow/reports/timing.tcl on sign-off's netlist and
parasitics:

======  ======  ==================  ==================  ================  ==============
Mode    Corner  Setup (ns)          Hold (ns)           s14 setup (ns)    s14 hold (ns)
======  ======  ==================  ==================  ================  ==============
func_a  slow    +0.353 (clk_a)      +0.321 (rx_clk)     -0.069            +0.260
func_a  fast    +1.807 (tx_clk)     +0.042 (asynch.)    +1.926            +0.197
func_b  slow    +0.831 (path del.)  +0.439 (asynch.)    +0.277            +0.561
func_b  fast    +3.071 (clk_a)      +0.042 (asynch.)    +3.058            +0.197
shift   slow    +0.276 (path del.)  +0.297 (clk_a)      -0.725            +0.425
shift   fast    +4.676 (path del.)  +0.058 (clk_a)      +4.321            +0.073
======  ======  ==================  ==================  ================  ==============

By class, against s14's top sign-off: setup func_a from -0.069 to +0.353
ns, shift rst_n recovery from -0.725 ns (82 endpoints) to passing, shift
setup from -0.117 to +0.276 ns, fanout from one pin over to none, RX pad
slew from 1.238 ns to within the limit; hold at fast fell from +0.197 to
+0.042 ns in the functional modes (asynchronous removal checks) and from
+0.073 to +0.058 ns in shift, still above 0. The func_a rounds do not
check hold, and the shift rounds check shift hold only, so a functional
hold figure is first seen at sign-off.

11 Run s20: make signoff from an empty build folder
===================================================

s20 is ``make signoff`` on a clean clone of a707073 with an empty build
folder, at four threads per flow (started 13:10 UTC, top sign-off ended
18:19, own checks 18:29). a707073 differs from f0181f7, whose flow s16c
ran, in records only and in the top's sign-off running with ``--record``
and an empty pending list. The lane came out as in s9 and s14 (setup
+0.048 ns, hold +0.077 ns, cell area 283,268 um2), and the top's ECO rounds
began from the same figures as s16c's, to the picosecond::

    round 1 shift   before: hold slow 0.251 ns, fast -0.059 ns, setup slow 0.301 ns
    round 2 func_a  before: setup slow -0.405 ns        stage buffers after _4234_ (1.176 ns slew) and 3 more
    round 3 shift   before: hold slow 0.145 ns, fast 0.032 ns, setup slow 0.275 ns
    round 4 func_a  before: setup slow 0.292 ns
    round 5 shift   before: hold slow 0.296 ns, fast 0.036 ns, setup slow 0.276 ns

Both sign-offs, from make signoff's output::

    SIGNOFF PASS frd_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    figures: ... power_mw=74.573 period_ns=7.142 setup_slack_ns=0.27611 hold_slack_ns=0.04225
             timed_endpoints=12179 exceptions=47 excepted_endpoints=2358 max_delays_ns=7.142
    SIGNOFF PASS tamarin_frd: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The top's items: size 2, design 14, structure 7, equiv 6, placement 3,
antenna 1, routing 6, crossings 23, power 6, macros 7, bench 14, lvs 24,
coverage 3, grid 11, ir 2, parasitics 3, corners 15, electrical 28, slack
63, constrained 26, clocks 27, sdc 35, exceptions 3, rtl 6, gatesim 16,
drc 3 (2,405 s), mutants, levels 1 and goals 3, all passed. The record was
not applicable because the run wrote the top's 16 figures into
runs/signoff.csv (committed from the run's clone). The lock was not
applicable in the clone, which has no locked folder beside it; the
checkout's copies pass ``signoff lock``. Mutants passed at both levels;
the survivors were 15, 24, 99 and 107 at the top and 0, 10, 93 and 111 at
the lane, each answered in doc/verification.rst, section 2.

The worst slack of each mode from ``make reports`` on the same sign-off
outputs (runs/tamarin_frd_reports.rst), against s14's top sign-off, the
last whole run before the ECO changes:

======  ======  ==================  ==================  ================  ==============
Mode    Corner  Setup (ns)          Hold (ns)           s14 setup (ns)    s14 hold (ns)
======  ======  ==================  ==================  ================  ==============
func_a  slow    +0.353 (clk_a)      +0.321 (rx_clk)     -0.069            +0.260
func_a  fast    +1.807 (tx_clk)     +0.042 (asynch.)    +1.926            +0.197
func_b  slow    +0.831 (path del.)  +0.439 (asynch.)    +0.277            +0.561
func_b  fast    +3.071 (clk_a)      +0.042 (asynch.)    +3.058            +0.197
shift   slow    +0.276 (path del.)  +0.297 (clk_a)      -0.725            +0.425
shift   fast    +4.676 (path del.)  +0.058 (clk_a)      +4.321            +0.073
======  ======  ==================  ==================  ================  ==============

By class against s14's top sign-off: func_a setup -0.069 to +0.353 ns;
shift rst_n recovery -0.725 ns (82 endpoints) to +0.276 ns; fanout one pin
to none; RX pad slew 1.238 ns to within the limit; DRC 0 faults in both;
LVS passes, with the lane's sign-off of the same build (s16c's error is
gone); hold at fast +0.197 to +0.042 ns in the functional modes
(asynchronous removal) and +0.073 to +0.058 ns in shift.

The own checks on s20's databases:

===========================  =================================================
Check                        Result
===========================  =================================================
make flat-timing             FAIL: shift at slow -0.299 ns on 100 endpoints;
                             the other five cases pass (table below)
make top-clock-report        PASS in func_a and func_b at both corners:
                             core insertion at most 4.416 ns, skew 0.278 ns
                             (func_a slow)
make check-floorplan         PASS (lane and top)
make sim-scan-chip           PASS: 20 chains, longest 373, 5,839 bits compared
make sim-fourstate-netlist   PASS: no unknown after reset, tx_clk after 4
                             cycles
make sim-switch              PASS: 3 seeds of 20 switches, shortest core
                             phase 3.571 ns, no sample lost
make handoff, handoff-check  PASS: 37 of 37 read-back sessions
                             (runs/tamarin_frd_handoff.rst)
make reports                 every report read (runs/tamarin_frd_reports.rst)
make pinlist                 PASS: 96 pads, 0 disagreements; doc/pinlist.rst
                             now names s20
===========================  =================================================

After the records, ``signoff run --release`` on s20's build, each level
in an output folder of its own, gave::

    SIGNOFF PASS frd_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS tamarin_frd: 30 passed; not applicable: lock, frozen, rebuilt, faults

the top's record item now passing against the row that s20 wrote.

So ``make signoff`` gave SIGNOFF PASS at both levels and still ended with
an error, from the flat check. Flat timing, the top's and the lanes'
netlists linked with their own parasitics::

    Mode    Corner  Setup     Hold      Insertion  Skew     Verdict
    func_a  slow    +0.048    +0.278    4.360      0.350    PASS
    func_a  fast    +1.807    +0.042    1.940      0.200    PASS
    func_b  slow    +0.831    +0.278    3.400      0.360    PASS
    func_b  fast    +3.071    +0.042    1.530      0.210    PASS
    shift   slow    -0.299    +0.279    -          -        FAIL
    shift   fast    +4.393    +0.058    -          -        PASS

The failing endpoints are reset pins of the lane schedulers
(``u_lane0/u_sched.*`` and ``u_lane1/u_sched.*``, RESET_B) under the shift
mode's ``set_max_delay 7.142 -ignore_clock_latency -from rst_n``, the
locked bound on asynchronous inputs. The worst path, in a probe session of
flat_timing.tcl on s20's sign-off outputs::

    rst_n pad p2c                          0.446
    pad_repeater_2 (buf_4, 8 loads)        0.880
    _3510_ nand2_1  (slew 0.698)           1.826   test-mode reset bypass
    _3511_ inv_1                           2.384
    _3512_ a21oi_2                         2.785
    _5676_ a21oi_2  (slew 1.020, 6 loads)  3.773
    place2204 buf_8, fanout4679 buf_1      4.820
    u_lane1/hold9180 dlygate4sd3_1         5.603   the lane's own hold line on rst_n
    u_lane1 input and tree buffers         7.082   arrival
    required 7.142 - recovery 0.359        6.783   slack -0.299

The top's sign-off times the same bound with the lane's Liberty view,
whose rst_n recovery arc is taken against the lane's clock pin: the lane's
own clock insertion is subtracted inside the arc, while the bound ignores
clock latency. In a session of the ECO's set-up on s20's last ECO
database (round 5's slow extraction, shift constraints), the path above
ends at ``u_lane1/rst_n`` with 4.827 ns of arrival against a view setup
arc of 1.296 ns, slack +1.019 ns; flat, the same path has 2.255 ns more
inside the lane and 0.359 ns of recovery, 2.614 ns in all, so the view
credits 1.318 ns, about the lane's clock insertion at slow (0.87 to
1.12 ns in the view, with the derates). Sign-off's worst shift figure
(+0.276 ns) is a different endpoint, in the top. The sign-off note says
as much ("timed by the project's Liberty views as given, not flat:
frd_lane").
The top's part of the path carries 2.9 ns through four small gates of the
reset bypass with slews up to 1.02 ns; sizing them, or a shift round of
the ECO stage that judges rst_n at the lane pins with the lane's clock
insertion added, are the fixes for the next run.

A trial in a probe session of flat_timing.tcl on s20's sign-off netlists
and slow parasitics, with cells swapped in sta (replace_cell) and the
wires left as extracted, so an estimate: the worst shift rst_n slack went
from -0.299 ns to +0.091 ns with ``_3510_`` as nand2_2, to +0.406 ns with
``_3511_`` also as inv_4, and to +0.705 ns with ``fanout4679`` also as
buf_4. No hold-checked path runs through ``_3510_`` or ``_3511_`` in
func_a or shift at the fast corner (rst_n's hold is false in shift, and
test_mode holds the bypass off in the functional modes), and the worst
func_a hold stayed +0.041 ns after the two swaps. Neither swap has been
made in the flow: it needs an ECO round, detailed routing and a new
sign-off, which did not fit in this session.

A second trial, in that ECO set-up session, tightened the bound from
rst_n to the four lane rst_n pins by 0.9 ns (to 6.242 ns, slack then
+0.119 ns) and ran the shift round's repair_timing with a 0.15 ns margin;
it found two violating endpoints and then stopped with signal 11 (make
error 139). With the 1.318 ns credit measured above, the tightening must
be about 1.4 ns for the view to show the flat miss. Neither the crash nor
a larger tightening was followed further in this session.

12 Runs s21t to s23: the lane reset bound in the ECO's shift rounds
===================================================================

The fix of section 11's flat miss was tried in two places: in the flow's
constraints from synthesis on (973c8b4), and in the ECO stage's shift
rounds alone (1461693). Runs, each in a clone of main with its own build
folder, at four threads:

=====  ========  ==============================================================
Run    Commit    Content
=====  ========  ==============================================================
s21    973c8b4   ``make signoff`` from an empty build folder; stopped in the
                 lane's detailed routing once s21t had shown the top's global
                 routing failing (no result).
s21t   973c8b4   s20's build folder copied in (every lane stage up to date by
                 content); top from synthesis with the tighter bound in the
                 flow SDC. Global routing stopped with GRT-0116; then, on the
                 same placement, 203d865's 100 overflow passes by hand,
                 detailed routing and ECO round 1, stopped in round 2 when
                 the flow change was withdrawn.
s22    203d865   ``make signoff`` from an empty build folder; stopped in the
                 lane's routing when the flow change was withdrawn.
s23t   1461693   s20's build folder copied in: every stage up to the top's
                 routing up to date by content, since the flow is a707073's;
                 the top again from its ECO stage, then finish, GDS, both
                 sign-offs (the top's with ``--record``), the own checks,
                 hand-off, reports, pin list and switching record.
s23    1461693   ``make signoff`` from an empty build folder on a clean clone
                 (section 13).
=====  ========  ==============================================================

The bound
---------

In test mode rst_n reaches every reset pin through the reset bypass, the
lanes' pins included. The lane's Liberty view relates its rst_n arc to
its clock pin, so the arc holds the lane's reset path less the lane's own
clock insertion, and the shift mode's ``set_max_delay 7.142
-ignore_clock_latency -from rst_n`` cannot take that back at a lane pin
(section 11: +1.019 ns in the view, -0.299 ns flat, a credit of
1.318 ns). Both trials bound rst_n at ``u_lane*/rst_n`` to 7.142 - 1.45 =
5.692 ns, the credit and 0.13 ns for the difference between the two
extractions. On s20's routed chip with round 5's slow extraction, the flow
SDC of 973c8b4 read the path at -0.431 ns (-0.299 ns less 0.13 ns, as
intended).

The trial at section 11's end, which stopped with signal 11, had opened
no incremental global routing before repair_timing: the stack ended in
``grt::GlobalRouter::addDirtyNet``. The ECO stage opens it before every
repair, and its rounds below ran without a crash.

s21t: the bound in the flow
---------------------------

.. image:: tamarin_frd_s21t_grt.png
   :width: 420

The top of s21t after global routing stopped (5_1_grt-failed.odb), drawn
with flow/common/picture_boxes.tcl and picture_draw.py. The overflowing
cells were just above lane 3's top edge, at x 1,425 to 1,469 um and y
1,353.6 to 1,360.8 um, right of the vertical channel.

With the bound in the flow SDC, placement and the tree stage's repair
came out differently, and global routing stopped with GRT-0116 after its
30 overflow passes: 10 overflows (Metal2 3, Metal3 5, Metal5 2) in the
cells above lane 3's top-edge pins ``smp_chan[1..6]`` and their diodes,
where the lane's obstruction leaves a horizontal capacity of 0. s20 had
cleared the same kind of overflow at its 28th pass. With 100 passes
(203d865) the overflow was gone at the 51st pass, but the global routes
then gave the clock nets to the lanes far more wire. At the global-route
estimate, slow corner, against s20's database at the same stage:

==============================  ================  ================
Stage on the clk_a path         s20 (ns, pF)      s21t (ns, pF)
==============================  ================  ================
``clk_core_root`` load          0.216 pF          0.762 pF
``clk_lanes_south`` delay       0.269 ns          1.899 ns
worst flow setup before repair  -1.459 ns         -5.124 ns
worst flow setup after repair   -0.987 ns         -2.039 ns
==============================  ================  ================

After detailed routing, the first ECO shift round began at hold -0.329 ns
(slow) and -0.568 ns (fast), setup -1.310 ns at
``u_regs.wdata2_q[4]`` (a reset pin), and its sizing stopped at -0.286 ns
on ``spi_miso`` after more than 30 passes (s20: hold -0.059 ns at fast,
setup +0.301 ns). The flow change was withdrawn: 1461693 takes the
flow SDC and the global-routing passes back to a707073's, so synthesis to
routing repeat s20, and only the ECO's shift rounds add the bound.

s23t: the bound in the ECO's shift rounds
-----------------------------------------

Each round's first figures, at extracted parasitics, and what it did::

    round 1 shift   before: hold slow 0.251 ns, fast -0.059 ns, setup slow -0.415 ns
                    2 endpoints at u_lane1/rst_n; 3 cells sized up (+0.196 ns estimated), 5 hold lines, 13 cells
    round 2 func_a  before: setup slow -0.403 ns   6 pad buffers, 4 stage buffers, 15 slew and fanout
                    buffers, 17 sized up, 5 pin swaps; 171 cells
    round 3 shift   before: hold slow 0.200 ns, fast 0.029 ns, setup slow -1.066 ns
                    78 endpoints behind u_lane1/rst_n; 5 cells sized up (+0.153 ns estimated), 9 hold lines, 21 cells
    round 4 func_a  before: setup slow 0.225 ns    2 stage buffers, 3 sized up; 9 cells
    round 5 shift   before: hold slow 0.196 ns, fast 0.036 ns, setup slow 0.230 ns
                    4 hold lines, 8 cells

Rounds 1 and 2 began as s20's did, but for the new bound. Round 3 found
the lane pins at -1.066 ns again after rounds 1 and 2; the databases
between those rounds are not kept, so which change of round 2 (its
repair_design added 15 buffers in 10 nets) or which reroute of round 1
cost that is not known. A probe session on the database after round 3
with round 4's slow extraction read the path at +0.230 ns against the
tighter bound::

    rst_n pad p2c                              0.446
    pad_repeater_2 buf_4                       0.853
    _3510_ nand2_2   (was nand2_1)             1.566   test-mode reset bypass
    _3511_ inv_4     (was inv_1)               1.780
    _3512_ a21oi_2                             2.056
    _5676_ a21oi_2   (slew 1.000, 6 loads)     3.038
    place2204 buf_16 (was buf_8)               3.449
    fanout4828 buf_4, fanout4679 buf_4         4.153
    u_lane1/rst_n                              4.166   required 5.692 - 1.296 = 4.396

Both sign-offs, from s23t's output::

    SIGNOFF PASS frd_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS tamarin_frd: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    figures: ... cell_area_um2=2.0773e+05 wire_length_um=1.1153e+06 power_mw=74.576 period_ns=7.142
             setup_slack_ns=0.36993 hold_slack_ns=0.051671 timed_endpoints=12187 exceptions=47
             excepted_endpoints=2374 max_delays_ns=7.142

The top's items passed as in s20 (drc 3 of 3 in 2,131 s, lvs 24 of 24,
gatesim 16 of 16, mutants with the same four survivors at each level).
The top's 16 figures went into runs/signoff.csv from s23t's ``--record``.
The worst slack of each mode from ``make reports`` on s23t's sign-off
outputs (runs/tamarin_frd_reports.rst), against s20:

======  ======  ==================  ==================  ==============  ==============
Mode    Corner  Setup (ns)          Hold (ns)           s20 setup (ns)  s20 hold (ns)
======  ======  ==================  ==================  ==============  ==============
func_a  slow    +0.387 (clk_a)      +0.315 (rx_clk)     +0.353          +0.321
func_a  fast    +1.804 (tx_clk)     +0.190 (asynch.)    +1.807          +0.042
func_b  slow    +0.872 (path del.)  +0.497 (tx launch)  +0.831          +0.439
func_b  fast    +3.072 (clk_a)      +0.190 (asynch.)    +3.071          +0.042
shift   slow    +0.370 (clk_a)      +0.196 (clk_a)      +0.276          +0.297
shift   fast    +4.934 (path del.)  +0.052 (clk_a)      +4.676          +0.058
======  ======  ==================  ==================  ==============  ==============

Flat timing, the top's and the lanes' netlists linked with their own
parasitics (make flat-timing in s23t's make signoff)::

    Mode    Corner  Setup     Hold      Insertion  Skew     Verdict
    func_a  slow    +0.048    +0.278    4.360      0.350    PASS
    func_a  fast    +1.804    +0.077    1.940      0.200    PASS
    func_b  slow    +0.872    +0.278    3.400      0.360    PASS
    func_b  fast    +3.072    +0.077    1.530      0.210    PASS
    shift   slow    +0.370    +0.196    -          -        PASS
    shift   fast    +4.651    +0.052    -          -        PASS

By class against s20: the flat shift rst_n bound from -0.299 ns (100
endpoints) to a worst shift setup of +0.370 ns, on another path; the
functional hold at fast (asynchronous removal) from +0.042 to +0.190 ns
in the top's sign-off and from +0.042 to +0.077 ns flat (which change
of the ECO rounds moved it was not traced); func_a setup +0.353 to
+0.387 ns; shift hold at slow +0.297 to +0.196 ns. DRC and LVS stay clean.

The own checks on s23t's databases:

===========================  =================================================
Check                        Result
===========================  =================================================
make flat-timing             PASS in all six cases (table above)
make top-clock-report        PASS in func_a and func_b at both corners:
                             core insertion at most 4.416 ns, skew 0.278 ns
                             (func_a slow)
make check-floorplan         PASS (lane and top)
make sim-scan-chip           PASS: 20 chains, 327 to 330 and 364 to 373
                             long, 5,839 bits compared
make sim-fourstate-netlist   PASS: no unknown after reset, tx_clk after 4
                             cycles
make sim-switch              PASS: 3 seeds of 20 switches, shortest core
                             phase 3.571 ns, no sample lost
make handoff, handoff-check  PASS: 37 of 37 read-back sessions
                             (runs/tamarin_frd_handoff.rst)
make reports                 every report read (runs/tamarin_frd_reports.rst)
make pinlist                 PASS: 96 pads, 0 disagreements; doc/pinlist.rst
                             now names s23t
===========================  =================================================

After the records, ``signoff run --release`` on s23t's build, each level
in an output folder of its own, gave::

    SIGNOFF PASS frd_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS tamarin_frd: 30 passed; not applicable: lock, frozen, rebuilt, faults

the top's record item passing against the row that s23t wrote.

``make signoff`` in s23t ended without an error. s23t did not start from
an empty build folder, since its folder held s20's stages; s23 does, at
the same commit.

13 Run s23: make signoff from an empty build folder
===================================================

.. image:: tamarin_frd_s23_route.png
   :width: 420

The routed chip of s23, drawn from its final database with
flow/common/picture_boxes.tcl and picture_draw.py (the same picture as
s23t's: the shape dumps of the two databases are equal).

s23 is ``make signoff`` on a clean clone of 1461693 with an empty build
folder, at four threads per flow (started 20:49 UTC, lane sign-off ended
23:18, top sign-off 01:11, own checks 01:21 UTC). The lane's final DEF is
equal to s20's and the top's to s23t's (comment lines aside); the ECO
rounds printed the same lines as s23t's (section 12). Both sign-offs::

    SIGNOFF PASS frd_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS tamarin_frd: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    figures: ... cell_area_um2=2.0773e+05 wire_length_um=1.1153e+06 power_mw=74.576 period_ns=7.142
             setup_slack_ns=0.36993 hold_slack_ns=0.051671 timed_endpoints=12187 exceptions=47
             excepted_endpoints=2374 max_delays_ns=7.142

Both figure lines are equal to s23t's, and the row that s23's ``--record``
wrote into runs/signoff.csv is equal to the committed row of s23t. The
mode table of section 12 stands for s23: ``make reports`` on s23's
sign-off outputs (runs/tamarin_frd_reports.rst) gave the same tables,
only the run, folders and times differing. Flat timing, the clock report,
the floorplan check and the scan, four-state and plan-switch simulations
passed on s23's databases with the figures of section 12's tables, and
``make signoff`` ended without an error. ``make handoff`` and ``make
handoff-check`` (37 of 37 sessions, runs/tamarin_frd_handoff.rst), ``make
pinlist`` (0 disagreements, doc/pinlist.rst) and ``make switch-record``
(runs/tamarin_frd_switch.rst) ran on s23's build.

By class against s20, the last run from an empty build folder: flat shift
setup at slow -0.299 ns on 100 endpoints to +0.370 ns; functional hold at
fast +0.042 to +0.190 ns (top sign-off); func_a setup +0.353 to
+0.387 ns; func_b +0.831 to +0.872 ns; shift setup in the top's sign-off
+0.276 to +0.370 ns; shift hold at fast +0.058 to +0.052 ns; DRC, LVS,
gate simulation and mutants pass in both.
