.. ===========================================================================
.. tamarin_frd_eco1.rst : ECO 1 on the released chip, runs e1 and s25
.. ===========================================================================

=====================================
ECO 1 on release 1.1: runs e1 and s25
=====================================

1 Change
========

ECO 1 lets the host clear STATUS[3], STATUS[15:8] and FLUX_COUNT[15] by
a write (interface, section 11). Release 1.1's RTL, bench and cases are
locked, so the change is two patches applied by make to a copy of the
tree under build/eco1/tree: eco/eco1/rtl.patch (frd_regs, frd_plan_ctrl,
frd_dealer and the top's wiring) and eco/eco1/tb.patch (three bench
runs). STATUS[3] now takes each change of the drop toggle, through the
synchronizer that the dealer already has (``u_dealer.u_sync_drop``),
and only while ``rx_hold`` is 0. The old sticky level of the ``rx_clk``
domain and its synchronizer in the plan control are no longer read, so
synthesis removes them.

e1 took the release's databases of s23 (make signoff at 1461693) as its
start, on a copy of s23's build folder: it ran the ECO stages one by one
at 3418b8b and its sign-off at 11cf695. e2 was ``make eco1`` on a clean
clone at f654975 with another copy of that folder. Its first sign-off
stopped with an error in lvs: the lane fill stage's stamp holds the
clone's path, so the lane's fill and GDS were made again in the clone,
and the lane's GDS then differed from the one that the lane's sign-off
had passed. Its second try was lost with its machine before its results
were read, so e2 decided only the rounds' fanout fix (section 4).

s25 is the run of record: ``make signoff TOP_RECORD=`` on a clean clone
of ef89033 with an empty build folder, on a new machine, at four threads
per flow (started 13:30 UTC; lane sign-off, top flow and ECO layout
done by 15:15, both top sign-offs and every own check by 15:50). It
built release 1.1 from RTL, judged both levels against the committed
rows of s23 and wrote the ECO's row of runs/signoff.csv, which 6067268
committed.

s26 is ``make signoff TOP_RECORD= ECO1_RECORD=`` on a clean clone of
6067268 with an empty build folder, started at 15:51 UTC, so that one
make compares the committed rows of both the release and the ECO.
It ended at 18:25 UTC with no error and the checkout unchanged (no row
rewritten)::

    PASS  record       17 of 17 items passed
    SIGNOFF PASS frd_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  record       18 of 18 items passed
    SIGNOFF PASS tamarin_frd: 30 passed; not applicable: lock, frozen, rebuilt, faults
    PASS  record       18 of 18 items passed
    SIGNOFF PASS tamarin_frd_eco1: 32 passed; not applicable: lock, rebuilt

and every own check on the release's and the ECO's databases passed with
s25's figures. The final DEFs of the lane, the released top and the ECO
chip are equal in s25 and s26 (comment lines aside), so the figures
below, taken from s25, stand for s26.

2 Netlist difference
====================

eco/netlist_diff.py compares the release's synthesis netlist with the
patched RTL's, register by register. ABC maps the whole chip afresh, so
a structural comparison called 506 register inputs changed; the script
therefore simulates each register's fan-in cone, cut at registers, clock
gates, macros and pads, on 4,096 random patterns shared by both netlists.
Its output in e1 and s25::

    registers 1521 -> 1518: 10 inputs changed, 0 added, 3 removed; 57 gates in the patched cones
    changed u_plan.marker_count[0]/D ... u_plan.marker_count[7]/D
    changed u_regs.overflow_q/D
    changed u_regs.overrun_q/D
    removed u_plan.u_sync_status.q[0]
    removed u_plan.u_sync_status.stage1[0]
    removed u_rx_cap.overflow

The patched cones' inputs are all register outputs (the SPI address,
data and write request, the dealer's drop synchronizer, the framer's
record cut, CTRL.arm, rx_hold and the three sticky registers), and the
seven buffers that synthesis left in them are taken as wires. Random
patterns can miss a difference; sign-off's equivalence check of the
patched layout against the patched RTL's synthesis is the proof.

3 Edit
======

eco/eco1/edit.tcl opens the released 6_final.odb, adds the 57 gates under
names starting with ``eco1``, moves the 10 register inputs to them and
sweeps what then drives nothing: 28 gates and 5 hold cells of the old
cones. The three removed registers leave their scan chain (chain 19)
with their successors' scan inputs taken over by their own scan inputs.
The new cells start at the mean of the pins they connect to and are
legalized with every other cell locked (largest move 115.5 um); 60 of
the 37,973 fillers give way, the others are put back under their own
names, and 94 fillers close the gaps. The 114 nets whose pins changed
are rerouted; detailed routing ended with 0 violations after five
iterations (424, 264, 233, 35, 0).

Three things failed on the way. Register names in odb carry escaped
brackets, so the first lookups missed. With the router's pin access
built before the sweep, detailed routing crashed on the removed cells
(signal 11 in FlexPA::genInstRowPattern); pin access is now left to
detailed_route. filler_placement took the restored fillers for free
sites and placed 37,968 fillers over them (DPL-0005); the gaps are now
filled row by row by the script.

4 Timing rounds
===============

eco/eco1/round.tcl reads one mode and one corner each, at extracted
parasitics, with every cell of the released chip kept from the resizer.
The worst slacks before each round and what it mended are below (run
s25, the same lines as e2's; e1 is the same without the fanout buffer).

======  ======  ==========  =========  ===========================================
Mode    Corner  Setup (ns)  Hold (ns)  Mended
======  ======  ==========  =========  ===========================================
func_a  slow    +0.387      +0.315     one buffer: the marker clear drove 9 pins,
                                       over the kit's fanout limit of 8
func_b  slow    +0.848      +0.496     nothing
shift   slow    +0.370      -0.264     one hold cell at u_regs.overflow_q/D
func_a  fast    +1.804      +0.194     nothing
func_b  fast    +3.072      +0.194     nothing
shift   fast    +4.929      -0.018     four hold cells at u_regs.overrun_q/D
======  ======  ==========  =========  ===========================================

Both hold misses are shift-mode paths into the patched cones, whose old
cones had held the hold cells that the sweep removed. After the fanout
buffer, the first round's closing figures read that round's parasitics,
which do not know the buffer's new net (STA-1651 on its nine loads);
sign-off extracts the chip again.

5 Sign-off
==========

Run e1 (``signoff run signoff/tamarin_frd_eco1.toml``)::

    FAIL  electrical   19 of 28 items passed
            fail fanout/func_a/slow_1p08V_125C: 1 pins over; worst eco1_6665_/Y 9 (at most 8)
    SIGNOFF FAIL tamarin_frd_eco1 (not signed off): 31 passed; failed: electrical; not applicable: rebuilt, record

Every other check passed in e1, among them frozen (7 of 7), equiv, rtl,
crossings, lvs, drc, gatesim (22 of 22), mutants, coverage, bench (17 of
17), goals and faults (2 of 2). The fanout was mended in the rounds by 613c3ac and f654975.

Run s25, the ECO chip's sign-off inside ``make signoff`` (with
``--record``, so its row was written and not compared)::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    23 of 23 items passed
    PASS  lvs          24 of 24 items passed
    PASS  electrical   28 of 28 items passed
    PASS  slack        63 of 63 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        8 of 8 items passed
    PASS  faults       2 of 2 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tamarin_frd_eco1: 31 passed; not applicable: lock, rebuilt, record

After 6067268 had committed that row, ``signoff run
signoff/tamarin_frd_eco1.toml --release`` on s25's build at 250907d
compared it (build/signoff/eco1_release)::

    PASS  record       18 of 18 items passed
    SIGNOFF PASS tamarin_frd_eco1: 32 passed; not applicable: lock, rebuilt

The same run's release sign-offs, with the committed rows compared::

    SIGNOFF PASS frd_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS tamarin_frd: 30 passed; not applicable: lock, frozen, rebuilt, faults

The frozen figures, and the goals that the configuration sets from the
netlist difference:

===============  ====  ====  ==========================================
Figure           e1    s25   Goal
===============  ====  ====  ==========================================
cells_added      62    63    at most 70: 57 gates and one mending cell
                             for each of 10 inputs and 3 scan links
cells_removed    36    36    at most 36: the old cones and 3 registers
cells_resized    0     0     0
cells_moved      0     0     0
nets_rerouted    226   214   at most 342, three times the 114 nets
                             whose pins the edit changed
===============  ====  ====  ==========================================

s25 added the 57 gates, the fanout buffer and five hold cells; e1 had
no fanout buffer. Every cell of the released chip but the 36 removed
stands where it stood, with its master, and the clock tree's cells are
release 1.1's.

Worst slack by mode and corner at sign-off, release 1.1 against the ECO
chip, both from run s25 (the release's figures are within the record of
s23), in ns, made by ``eco/slack_table.py`` from the two sign-off
reports:

======  ======  ==========  =========  ======  =========  ========  ======
Mode    Corner  Setup rel.  Setup ECO  Change  Hold rel.  Hold ECO  Change
======  ======  ==========  =========  ======  =========  ========  ======
func_a  slow    +0.387      +0.387     +0.000  +0.315     +0.315    +0.000
func_a  typ     +1.431      +1.431     +0.000  +0.297     +0.297    +0.000
func_a  fast    +1.804      +1.804     +0.000  +0.190     +0.192    +0.002
func_b  slow    +0.872      +0.849     -0.023  +0.497     +0.497    +0.000
func_b  typ     +2.939      +2.921     -0.018  +0.297     +0.297    +0.000
func_b  fast    +3.072      +3.072     +0.000  +0.190     +0.192    +0.002
shift   slow    +0.370      +0.370     +0.000  +0.196     +0.196    +0.000
shift   typ     +3.540      +3.532     -0.007  +0.101     +0.101    +0.000
shift   fast    +4.934      +4.930     -0.004  +0.052     +0.052    +0.000
======  ======  ==========  =========  ======  =========  ========  ======

The func_b setup change is on the SPI-to-core crossings, the worst
func_b class before the ECO: the worst path is now u_spi.reg_addr[5] to
u_regs.ctrl_q[0] (+0.849 ns), and the SPI address bits now also drive
the clearing write's decode, whose gates load them. Hold at the fast
corner rose by 2 ps in the functional modes; shift hold is unchanged.

6 Own checks
============

``make eco1-own-checks`` inside s25's ``make signoff``, on the ECO
databases and the ECO's sign-off netlist and parasitics, with the
lane's of the same run:

============================  ===============================================
Check                         s25
============================  ===============================================
flat timing (sta)             PASS in all six cases (func_a, func_b, shift at
                              slow and fast)
clock report                  PASS: func_a insertion 4.416 ns slow and
                              2.015 fast, skew 0.278 and 0.195, TX slack
                              0.882 and 1.804; func_b insertion 3.406 and
                              1.575, skew 0.278 and 0.185 (release: 3.396
                              and 0.268 at slow; the tree's cells are
                              release 1.1's, and the 10 ps were not traced)
floorplan check               PASS on every line (die, ring, lanes,
                              channels, pins, routing layers)
scan shift (sim-scan-chip)    PASS: 20 chains, 0 bits wrong; chain 19 shifts
                              370 (release 373), the chains 6,738 flops and
                              latches long (release 6,741), 5,802 bits
                              compared (release 5,839: the pattern follows the
                              longest chain, now 371)
four-state, netlist and RTL   PASS: 0 unknown after reset, TX clock after 4
                              cycles
plan switch, netlist and RTL  PASS, 3 seeds of 20 switches: shortest core
                              phase 3.571 ns, 0 samples lost, 0 extra tones
============================  ===============================================

7 Bench, faults and mutants
===========================

The three new runs fail on release 1.1's RTL (clear_status 39 errors,
clear_resets 32, clear_switch 8) and pass on the patched RTL; the eight
release runs pass on the patched RTL with the patched bench
(doc/verification.rst, section 3.1). The configuration's two faults are
caught by sign-off in e1 and again in s25, with the same counts:
eco1_reset_toggle_counted (the rx_hold mask
dropped) by clear_resets with 6 errors, eco1_markers_kept (a clear that
keeps the marker count) by clear_status with 32 errors. The mutant
draw of the patched RTL catches 47 of 50 (28 of 30 in the whole draw,
19 of 20 in the control draw, in s25); mutant 100, in the new clear
decode, is caught by clear_switch. The three survivors (15, 24, 108)
are release 1.1's survivors 15, 24 and 107 under the new draw, answered
in doc/verification.rst, section 2.3.

8 Picture
=========

.. image:: tamarin_frd_eco1.png
   :width: 480

The ECO chip of run s25 with the 63 cells that ECO 1 placed drawn in orange
with a 15 um halo: the patched cones in the spine between the lanes,
beside the register file and the plan control.

9 Hand-off
==========

``make eco1-handoff ECO1_RUN="make signoff of run s25 at ef89033"`` ran
on s25's build after the run: the chip's views from the ECO databases
and the ECO's sign-off, the lane's from the release's. ``make handoff``
wrote 38 files, and ``make handoff-check`` gave 37 verdicts, all PASS
(build/eco1/handoff/READBACK.txt, 184 lines), among them::

    files  PASS manifest lists 38 files, 38 expected
    files  PASS 41 of 41 sources equal the files that sign-off read
    files  PASS verilog/tamarin_frd.v equals sign-off's layout/final.v
    files  PASS gds/tamarin_frd.gds outline (0.0, 0.0, 2737.0, 2931.0), die area (0.0, 0.0, 2737.0, 2931.0)
    files  PASS lef/tamarin_frd.lef: 68 pin names, 68 ports in the netlist

``make reports`` on the same outputs wrote the excerpt
runs/tamarin_frd_eco1_reports.rst. The pin list failed at first: the
release's ``make pinlist`` compares the whole file, whose header names
the DEF that it read, and the ECO's DEF lies in another folder. The
target eco1-pinlist now compares the ECO's list with doc/pinlist.rst
word for word with that path set aside, and passed on s25's ECO chip
(``eco1-pinlist: PASS``); eco1-pinlist-negative sees it fail on a
committed list with the die's height changed by 1 um. Every pin and pad
of release 1.1 stands in the ECO chip.

10 Not done
===========

The flow after the edit repairs only timing and fanout on the ECO's own
nets; slew and capacitance are left to sign-off's electrical check. The
rounds judge each mode once, in order, so a later round's hold cell is
not checked again in the earlier modes by the flow; sign-off checks
them all. The lane fill stage's stamp holds an absolute path, so a
clone elsewhere repeats the lane fill and the top's GDS.
