.. ===========================================================================
.. tamarin_frd_r2_0.rst : release 2.0 power revision run record
.. ===========================================================================

=====================================
tamarin-frd release 2.0: power runs
=====================================

1 Runs
======

Release 2.0 gates the lane's and the top's rarely loaded registers,
carries spare cells at both levels and folds ECO 1 into the RTL, on
release 1.2's lane outline, pins and chip die. The runs that decided it
are listed below. Each ran ``make signoff RECORD=--record`` in a clean
clone with four flow threads, r1 and r3 from an empty build folder, r4
from r3's placed lane (its synthesis, floorplan and placement stages,
whose inputs r4 leaves unchanged).

====  =======  ==============================================================
Run   Commit   Outcome
====  =======  ==============================================================
r1    dcfbe42  power goals met (lane 8.64 mW, chip 53.74 mW); lane setup
               -0.261 ns, lane clock slew 182 ps, spare [[allow]] entries
               matching nothing; the top passed every other check
r3    79b775a  stopped after global routing at -0.784 ns (no rebuffer move)
r4    d82fe66  SIGNOFF PASS at both levels, every goal met (lane 8.63 mW,
               chip 53.75 mW), every own check passing; rows of
               runs/signoff.csv written
r5    cc56021  empty build folder, rows compared and not rewritten:
               SIGNOFF PASS at both levels, every own check passing
====  =======  ==============================================================

2 Findings of r1
================

The lane met its power goal at the first layout, 8.64 mW against 9.0 mW,
and the chip read 53.74 mW against 57.5 mW. Three faults stopped the
sign-off.

The lane's worst path, u_track.word_hold to u_track.phase_sum[16], held
a chain of 27 rebuffer cells (2.9 ns) that the stock setup repair after
global routing had strung along one net before it stopped there. The ECO
rounds ended at -0.185 ns and sign-off read -0.261 ns::

    fail setup/func_a/slow_1p08V_125C: -0.26092 ns (at least 0),
         u_track.word_hold[1]$_DFFE_PP_/Q to u_track.phase_sum[16]$_DFFE_PP_/D

Leaving the move out of that repair, as the top does, cost 0.45 ns at
global routing in r3 (-0.784 ns against r1's -0.333 ns), so r4 keeps the
move and removes every rebuffer cell chained to another one afterwards
(47 in r4), then repairs setup again without it (flow/frd_lane/
grt_repair.tcl). r4 read -0.042 ns at global routing.

track_word[13] sat on a trunk net of the lane tree, driven by a buf_16
that also fed four leaf buffers, and its clock slew was 182 ps at the
typical corner against the 150 ps limit. In r3 three more registers sat
on the nets that feed the clock gates, 0.5 ns ahead of the leaves. The
tree hook now moves every register on a net that drives buffers or clock
gates to the nearest leaf within the fanout limit (21 registers in r4).

The [[allow]] entries for the spares matched no finding of the structure
check, which fails an entry that matches nothing, so they were removed.

3 Power by part
===============

Sign-off's power in func_a at the typical corner on the workload run,
averaged over the whole run and with sign-off's own SRAM figure, is
given below by part, for release 1.2 (run s25: the lane,
and the ECO 1 chip of that run) and release 2.0 (run r4). The top's own
figures are the chip's less its four lanes. The tables were made by
flow/reports/release_tables.py from the two runs' report.json files.

==================  =========  ============  =========  ============
Figure              Lane, 1.2  Top own, 1.2  Lane, 2.0  Top own, 2.0
==================  =========  ============  =========  ============
Clock network (mW)  6.45       4.34          4.52       2.50
Registers (mW)      6.21       3.66          3.65       2.73
Combinational (mW)  0.40       1.18          0.41       1.08
SRAMs (mW)          0.05       -             0.05       -
Pads (mW)           0.00       12.90         0.00       12.91
Total (mW)          13.12      22.08         8.63       19.21
Chip (mW)                      74.56                    53.75
==================  =========  ============  =========  ============

The lane's clock network fell by 1.93 mW and its registers by 2.56 mW.
681 of the lane's 1,319 registers are gated, and on the workload each
lane takes one sample in 78.8 core cycles, so the gated branches switch
in few cycles. The 638 ungated registers (the SRAM capture words, the
slot ages, the CORDIC rotation, the host input copies and the tracking
filter chain that the 0.3 ns rule keeps on the lane clock) and the trunk
above the gates still switch in every cycle. The top's clock network
fell by 1.84 mW, mostly because its tree builder now takes buf_4 and
buf_8 where it used buf_16 for every buffer, and by its six new gates.
The pads are unchanged. The SRAM figure is sign-off's, from the kit's
Liberty views; specification section 9.3 explains why it is taken as an
estimate.


4 Timing
========

Worst slack by mode and corner is given below. Release 1.2's top
column is the ECO 1 chip of run s25.

======================  =========  ========  =========  ========
Figure                  Lane, 1.2  Top, 1.2  Lane, 2.0  Top, 2.0
======================  =========  ========  =========  ========
func_a slow setup (ns)  +0.048     +0.387    +0.102     +0.618
func_a slow hold (ns)   +0.278     +0.315    +0.109     +0.208
func_a typ setup (ns)   +1.409     +1.431    +1.306     +1.786
func_a typ hold (ns)    +0.149     +0.297    +0.066     +0.196
func_a fast setup (ns)  +1.867     +1.804    +1.806     +2.091
func_a fast hold (ns)   +0.077     +0.192    +0.033     +0.067
func_b slow setup (ns)  +1.269     +0.849    +1.056     +0.618
func_b slow hold (ns)   +0.278     +0.497    +0.109     +0.424
func_b typ setup (ns)   +2.073     +2.921    +1.971     +2.964
func_b typ hold (ns)    +0.149     +0.297    +0.066     +0.196
func_b fast setup (ns)  +2.532     +3.072    +2.471     +3.082
func_b fast hold (ns)   +0.077     +0.192    +0.033     +0.067
shift slow setup (ns)   +13.748    +0.370    +13.534    +0.813
shift slow hold (ns)    +0.279     +0.196    +0.109     +0.424
shift typ setup (ns)    +14.552    +3.532    +14.450    +4.067
shift typ hold (ns)     +0.149     +0.101    +0.066     +0.233
shift fast setup (ns)   +15.010    +4.930    +14.949    +5.232
shift fast hold (ns)    +0.077     +0.052    +0.033     +0.132
======================  =========  ========  =========  ========

The lane's worst setup path at slow is in u_track, as in release 1.2,
at +0.102 ns against +0.048 ns. Lane hold at fast fell from +0.077 ns to
+0.033 ns. Flat timing across the hierarchy (make flat-timing in r4)
passed in all six cases, with func_a slow at +0.102 ns setup and +0.034
ns hold at fast.


5 Size and clocks
=================

Cells and clock figures are given below.

===============  =========  ========  =========  ========
Figure           Lane, 1.2  Top, 1.2  Lane, 2.0  Top, 2.0
===============  =========  ========  =========  ========
Synthesis cells  18870      5148      19169      5142
Placed cells     22527      10611     22966      10547
Utilisation (%)  60.56      86.59     61.49      86.28
Clock skew (ns)  0.263      2.559     0.202      2.748
Port skew (ns)   0.142      0.982     0.152      0.896
===============  =========  ========  =========  ========

The lane's synthesis count rose by 299 cells (14 gates, 6 enable
registers, their OR gates and ABC's restructuring), and the top's fell
by 6 against the ECO 1 chip. The lane's start utilization in the fixed
release 1.2 outline is 56.34% of the lane (56.90% of the core), against
the 56.5% ceiling (make check-floorplan in r4). The lane carries 20
spare groups (180 cells, 20 spare registers) and the top 5 (45 cells).

The core clock at the top, from make top-clock-report in r4, is given
below.

=======  ======  ===================  ====================
Clock    Corner  Insertion (limit 6)  Skew (limit 0.6 ns)
=======  ======  ===================  ====================
clk_a    slow    3.770 ns             0.280 ns
clk_a    fast    1.671 ns             0.201 ns
clk_b    slow    3.230 ns             0.280 ns
clk_b    fast    1.471 ns             0.211 ns
=======  ======  ===================  ====================

Release 1.2 had 4.416 ns (clk_a) and 3.396 ns (clk_b) at slow.

6 Gates in the lane tree
========================

The lane's 14 gates got 14 copies from flow/frd_lane/gate_clones.tcl
(u_atan.u_gate 7 parts, u_sched.u_gate_host and u_track.u_gate_state 3,
the four projection gates 2 each, the rest 1). The mean insertion of
each gated branch against the 638 ungated registers at slow, after the
ECO round of r4 (5_4_eco_after_clock.rpt), ran from -0.041 ns
(u_project.u_gate_coef_new) to +0.060 ns (u_sched.u_gate_host), with the
ungated mean at 1.305 ns and a spread of 0.212 ns over all registers.
The gates and their enables are listed in the specification, section
6.5.

The SRAM clock pins of the tone and track macros sat 0.145 ns after the
register mean in the final lane (0.025 ns in release 1.2). Sign-off's
hold and setup at the SRAM pins passed, and this was not traced further.

7 Pictures
==========

.. image:: frd_lane_final.png
   :width: 420

The lane of r4, with its clock gates and their copies, and the 20 spare
groups (both marked in orange) in the fixed release 1.2 outline.

.. image:: tamarin_frd_final.png
   :width: 420

The chip of r4, with the five spare groups along the spine.

8 Own checks and what was not run
=================================

After both sign-offs r4 ran every own check on the final databases:
flat timing (6 of 6), the top clock report, the floorplan check at both
levels (20 lane spare groups, release outline, core and 212 pins equal
to release 1.2's), the scan shift through every chain (lane 1,319 flops
and 20 spares apart, chip 1,494 flops and 5 spares), the four-state run
and the plan switch run (3 seeds of 20 switches, shortest phase 3.571 ns,
no sample lost) on the final netlists, and the top ECO stage's hold and
credit negatives. The lock was not applicable in the run's clone, which
has no locked folder beside it; the checkout's copies pass ``signoff
lock``.

r4 wrote the rows of runs/signoff.csv for both levels. r4 itself
started from r3's placed lane, not from an empty build folder. Run r5,
``make signoff`` from an empty build folder on a clean clone of cc56021,
which holds those rows, compared them and left the file unchanged::

    SIGNOFF PASS frd_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS tamarin_frd: 31 passed; not applicable: lock, frozen, rebuilt

with record 17 of 17 at the lane and 18 of 18 at the top, and every own
check passed as in r4. The final DEFs of both levels equal r4's byte for
byte. The run took about 2 h 37 min on four flow threads.


9 Hand-off views
================

On r4's databases ``make handoff`` wrote the hand-off views with a
manifest of 38 files, and ``make handoff-check`` read them back with 37
of 37 sessions passing. ``make reports`` read every report
(runs/tamarin_frd_r2_0_reports.rst, written while r4's recorded rows
were not yet committed, hence its note of local changes). ``make
pinlist`` passed, and the pin list from r4's final DEF equals
doc/pinlist.rst, release 1.2's, line for line. ``make switch-record``
wrote runs/tamarin_frd_switch.rst from r4's plan switch run: its
figures equal release 1.1's (shortest phase 3.571 ns, no sample lost
or repeated in 60 switches).
