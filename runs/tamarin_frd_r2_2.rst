.. ===========================================================================
.. tamarin_frd_r2_2.rst : release 2.2 runs
.. ===========================================================================

=========================================
Release 2.2: kh loaded once, TX hold
=========================================

1 Runs
======

Release 2.2 mends two faults of release 2.1's RTL (design review R32 and
R33). The runs that decided it are listed below. Each was made in a clean
clone under a cache folder with the locked folder beside it, with
``TMPDIR=/tmp``, on a new machine whose build cache was empty.

=====  =======  ==============================================================
Run    Commit   What was run and what it gave
=====  =======  ==============================================================
t3a    5f4e280  ``make signoff RECORD=--record`` from an empty build folder
                (the lane's flow started at 118a751, whose lane inputs are
                the same by content): SIGNOFF PASS frd_lane (29 passed), with
                figures equal to t2's; the top's global placement aborted
                (section 2)
p1-p9  5f4e280  the top's placement stage alone on t3a's floorplan, and on
                three RTL variants of the hold registers (section 2)
t3     adbc390  ``make signoff RECORD=--record`` on t3a's build folder, the
                lane's stages unchanged by content and its sign-off run
                again: SIGNOFF PASS frd_lane (29) and tamarin_frd (31),
                every goal and own check passed; rows committed at 2b75f66
w22    adbc390  ``make power-windows`` on t3's final databases
r22    2b75f66  ``make signoff`` from an empty build folder, comparing t3's
                rows: SIGNOFF PASS frd_lane (30, record 17 of 17) and
                tamarin_frd (32 passed, record 18 of 18), lock applied, final DEFs
                of both levels equal to t3's
=====  =======  ==============================================================

CI (.ci/run with an empty HOME) failed at a4d6f24 on the committed SRAM
power windows, which the TX hold registers made 14 ns short (fixed in
d1a24ea), failed at d1a24ea on the top's placement abort of section 2,
and passed at 81d3626 in 36 min 37 s.

2 The top's placement abort
===========================

With the hold registers written with a load enable (5f4e280), the top's
global placement stopped in its timing-driven pass at 20% overflow::

    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
    [INFO GPL-0101]    Iter: 820, overflow: 0.195, keep resizer changes at: 1, HPWL: 639350514
    stl_vector.h:1130: ... Assertion '__n < this->size()' failed.
     6# sta::RequiredCmp::requiredsSave(sta::Vertex*, sta::StaState const*)
    10# rsz::Rebuffer::fullyRebuffer(sta::Pin*)
    11# rsz::Resizer::findResizeSlacks(bool)
    12# gpl::TimingBase::executeTimingDriven(bool)

The same stage of release 2.1's RTL (118a751) on the same lane views
placed with WNS 0. With the resizer's debug output the abort came at its
3,481st pin, u_rx_fifo.rd_bin_q[4]/Q, and with that net marked
dont_touch at the next pin, rd_bin_q[3], so the pin is not the cause.
The probes are listed below.

=====  ============================================  ============================
Probe  Change                                        Result
=====  ============================================  ============================
p1     NUM_CORES = 1                                 same abort
p2     GPL_TIMING_DRIVEN = 0                         placed, WNS -4.503 ns at
                                                     detailed placement
                                                     (u_rx_fifo.rd_gray_q[1])
p3     dont_touch on rd_bin_q[4]'s net               abort at rd_bin_q[3]
p4     GPL_KEEP_OVERFLOW = 0 (virtual repair)        same abort
p5     set_opt_config -disable_buffer_pruning true   same abort
p6-p7  reweight at 40 and 25%, at 40 and 15%         same abort
p8     hold registers without a load enable          placed, WNS -0.115 ns
p9     enable from a register of its own             GPL-0307, the placer
                                                     diverged
=====  ============================================  ============================

p8 would rely on an even lane latency, and p2 gave up the timing-driven
placement that the top's spine needs. The hold registers are now clocked
through a gate of their own (adbc390), as the top's other registers that
load on few cycles are, with the enable ``tx_clk_launch | ~datapath_rst_n``.
That form needs no load multiplexers, and its placement gave WNS 0 at
global and detailed placement, as release 2.1's did. The abort is a
fault of the installed OpenROAD and was not traced further.

3 Sign-off
==========

Run t3's figures are listed below against release 2.1's run t2. The
lane's figures equal t2's, and its final picture is the same file.

===========================  ================  ================
Figure                       t2 (2.1)          t3 (2.2)
===========================  ================  ================
frd_lane                     SIGNOFF PASS, 29  SIGNOFF PASS, 29
tamarin_frd                  SIGNOFF PASS, 31  SIGNOFF PASS, 31
Loop latency (workload)      26.39             28.39
Lane setup, func_a slow      +0.030 ns         +0.030 ns
Lane hold, fast              +0.056 ns         +0.056 ns
Top setup, func_a slow       +0.570 ns         +0.627 ns
Top setup, func_b slow       +0.613 ns         +0.870 ns
Top hold, fast               +0.076 ns         +0.149 ns
Lane power                   8.80 mW           8.80 mW
Chip power                   54.41 mW          54.65 mW
Top logic cells              4,748             4,741
Flat skew, clk_a slow        0.490 ns          0.330 ns
Top clock report skew        0.351 ns          0.178 ns
Core insertion, clk_a slow   3.811 ns          3.641 ns
IR drop, top                 0.327%            0.334%
===========================  ================  ================

Sign-off's lines were::

    SIGNOFF PASS frd_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tamarin_frd: 31 passed; not applicable: frozen, rebuilt, record

The lock item passed at both levels (0 of 43 locked files missing or
changed). The record item is not applicable in a run that writes the
rows.

4 Loop latency
==============

The bench's worst loop latency per run is the same on the RTL and on the
synthesized and final netlists (sign-off's bench and gatesim in t3, four
starts each): 28.39 core cycles in workload, ramps, host_race,
reset_chip and reset_parts, 28.79 in clear_switch, 28.87 in
clear_status and clear_resets, 28.89 in plan_switch, 28.95 in gaps
plan B and 28.97 in gaps plan A. The plan-switch simulation of the final
netlists (``make sim-switch``) gave 28.98, where release 2.1's gave
26.98. Each is two core cycles above release 2.1's RTL, whose TX output
registers took each tone at the launch edge at which it arrived, and is
what release 2.1's chip sent.

5 Own checks
============

Every own check of ``make signoff`` passed on t3's databases: flat
timing in all six cases (func_a slow setup +0.030 ns, fast hold
+0.056 ns, skew 0.330 ns), the top clock report (insertion 3.641 ns,
skew 0.178 ns, TX pin slack 1.406 ns at slow), the floorplan checks
(utilization 56.11%, channels 29.28 um, aspect 1.071), the scan chains
(1,522 scan flops, 1,506 chained), the four-state and plan-switch
simulations of the final netlists (3 seeds of 20 switches, shortest
phase 3.571 ns, no sample lost), the held-reset start (33 runs), the ECO
negatives, the hold classes (lane worst +0.056 ns at the tone SRAM's
address, register to tone_* +0.218 ns) and the rst_n credit (0.812 to
0.860 ns needed flat against 1.411 ns given, so the fixed 0.33 ns term
measures -0.269 ns).

On the same databases ``make handoff`` wrote 38 files and ``make
handoff-check`` passed 37 of 37 sessions. The lane's hand-off view read
paths through the lane pins up to 0.1879 ns off sign-off at slow, inside
the 0.2 ns tolerance that t2 missed by 0.0004 ns, with the lane unchanged
and the top laid out again. ``make reports`` read every report
(runs/tamarin_frd_r2_2_reports.rst), ``make pinlist`` found no
disagreement and left doc/pinlist.rst as it was, and ``make
switch-record`` wrote runs/tamarin_frd_switch.rst.

Run w22, ``make power-windows`` on t3's databases, gave the lane 19.84 mW
and the chip 164.57 mW in the traffic window (w21: 164.36 mW), and the
lane 7.80 mW and the chip 43.39 mW in the read-back window (w21:
43.14 mW). The lane's figures equal w21's.

6 Comparison and reading
========================

Run r22 compared t3's rows from an empty build folder and rewrote none.
Its own checks were still running when this record was written, and
their results are not stated. The two faults were checked by reading
the RTL for other places with the same cause: no other lane register is read twice
in a visit, and u_tx_out is the only register group on a clock made by a
register.
