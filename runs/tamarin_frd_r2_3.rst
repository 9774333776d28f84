.. ===========================================================================
.. tamarin_frd_r2_3.rst : release 2.3 runs
.. ===========================================================================

=================================================
Release 2.3: antenna diodes, TopMetal2 spacing
=================================================

1 Runs
======

Release 2.2's GDS broke two of the kit's rules that sign-off does not
show (design review R34 and R35), and one RTL fault passed every test
(R36). The runs that decided release 2.3 are listed below. Each was made
in a clean clone under a cache folder with the locked folder beside it,
with ``TMPDIR=/tmp`` and four threads, on a new machine whose build cache
was empty.

=====  =======  ==============================================================
Run    Commit   What was run and what it gave
=====  =======  ==============================================================
base   cf656e1  ``make lane`` and ``make top`` from an empty build folder,
                release 2.2 as committed, to measure the faults (section 2)
a1     6e1a32d  ``make signoff RECORD=--record`` on base's lane stages up
                to the tree: diodes at the lane's input pins, their gates
                and the SRAM inputs, TopMetal2 pairs 5 um apart. SIGNOFF
                PASS frd_lane (29); the top failed parasitics, power and ir
                on one ECO buffer's name (section 4), and its GDS had one
                antenna fault and three TM2.bR pairs
a2     b0966c6  as a1 with diodes at the lane's output pins, pad stripes
                5 um apart and plain ECO buffer names, on a1's lane stages
                up to the tree: both GDS checks clean; frd_lane failed LVS
                on a short that the layout does not have (section 5)
probe  none     the cut-pair reroute of 2c74cf8 as a script of its own,
                before it joined the ECO rounds, on a copy of a2's routed
                lane
a3     2c74cf8  ``make signoff RECORD=--record`` on a2's build folder, the
                lane's ECO stage and everything after it run again
ci3    d62c1ad  .ci/run with an empty HOME: passed in 35 min 38 s
=====  =======  ==============================================================

2 Faults of release 2.2
=======================

On base's GDS ``make antenna-strict`` gave 88 markers on 16 gate shapes,
and ``make drc-recommended`` 34 TM2.bR markers. The antenna markers lie
on two nets, each in all four lanes::

    Ant.b_Metal2  hold9088/A on smp_data[10]   ratio 216.3 to 219.4 (limit 200)
    Ant.b_Metal3  track_word[20] SCD (net9747) ratio 201.6

The first is the chip's Metal2 wire to the lane pin, which reaches the
lane's hold cell on Metal2 while the chip's diode beside the pin joins
the net only on a higher metal. The second lies inside the lane, where
the driver joins the Metal3 wire only through Metal4. Sign-off's antenna
check reads the lane abstract, which has no antenna figures, and the
kit's own deck counts any diode or driver on the net.

The TM2.bR markers are the core grid's TopMetal2 pairs: 29 strap pairs
10 um wide and 4 um apart, the two ring pairs 2 um apart, and three
pairs of supply pad stripes 3 um apart on the west edge, each over runs
of more than 50 um. The kit's deck writes the rule as a separation from
the wide lines, which KLayout does not report between two wide lines, so
sign-off's DRC, which runs the recommended rules, passed them.

3 Fixes
=======

The lane places a diode beside each of its pins, beside each gate that
an input pin drives, and beside each SRAM input that no tie drives
(flow/frd_lane/diodes.tcl, specification section 8.2), after the last
repair of global routing and again after each ECO round's repair. In
a2 that added 212 diodes at pins, 49 at gates and 159 at SRAM inputs.
The top's ring, straps and pad stripes on TopMetal2 stand 5 um apart.

a1 had diodes at the lane's input pins only. Its GDS gave one antenna
fault on a lane output::

    Ant.b_Metal2  place2629/A on host_rdata[103] (u_lane2 host_rdata[7])  ratio 308

The chip's diode beside that buffer joins the net above Metal2, and the
lane's driver only on a higher metal, so a2 adds the diodes at the
lane's output pins. a2's GDS gave no antenna marker and no TM2.bR
marker.

4 ECO buffer names
==================

a1's top ECO added a stage buffer after u_rx_fifo.rd_bin_q[0], named
from the pin as eco_stage_buffer_u_rx_fifo_rd_bin_q[0]$_DFFE_PN0P__Q.
Sign-off matched no parasitics to it::

    fail slow_1p08V_125C: 2 of 9899 loaded nets have no or partial parasitics
    [WARNING STA-1648] ... instance eco_stage_buffer_u_rx_fifo_rd_bin_q\[0\]$_DFFE_PN0P__Q:A not found.

so parasitics failed and power and ir could not run. The buffer names
now keep letters, digits and underscores only.

5 LVS short at two via cuts
===========================

a2's lane sign-off failed LVS::

    fail shorts: 1 shorts: net8218 [place8222/A (270.72, 198.45)] with _13868_ [_21037_/Y (825.60, 281.61)]

Magic's extraction merged pins B and C of one nor3 (_27036_), whose Via1
cuts of net8218 and _13868_ stand 0.22 um apart, the minimum space. The
kit's Magic input grows every Via1 cut by 0.11 um before it shrinks it,
so that an array reads as one contact, and two cuts of different nets at
0.22 um then touch. A KLayout extraction of the same GDS (metals, vias,
contacts, poly and diffusion, flat) kept the two nets apart, and the
router's check and sign-off's DRC passed.

The lane's ECO rounds now look for cuts of two nets whose grown cuts
touch, on Via1 to Via4, route one of the nets again with a blockage of
the cut's size on the metal below where its cut stood, and stop if a
pair is left (flow/frd_lane/cut_pairs.tcl). On a copy of a2's lane this
moved the cut with no router violation left, in 3 minutes. With the
blockage on the cut layer the router left one violation after 27
minutes.

6 Sign-off
==========

Run a3's figures are listed below against release 2.2's run t3. a3's
top setup, hold and power equal a2's.

===========================  ================  ================
Figure                       t3 (2.2)          a3 (2.3)
===========================  ================  ================
frd_lane                     SIGNOFF PASS, 29  SIGNOFF PASS, 29
tamarin_frd                  SIGNOFF PASS, 31  SIGNOFF PASS, 31
Lane setup, func_a slow      +0.030 ns         +0.051 ns
Lane setup, func_b slow      +0.842 ns         +0.815 ns
Lane hold, fast              +0.056 ns         +0.076 ns
Top setup, func_a slow       +0.627 ns         +0.577 ns
Top setup, func_b slow       +0.870 ns         +0.603 ns
Top hold, fast               +0.149 ns         +0.117 ns
Lane power                   8.80 mW           8.80 mW
Chip power                   54.65 mW          54.70 mW
Lane cell area               292,634 um2       294,784 um2
Lane wire length             1,109,800 um      1,111,114 um
IR drop, lane                0.064%            0.065%
IR drop, top                 0.334%            0.331%
Antenna markers, strict      88 (base)         0
TM2.bR markers               34 (base)         0
===========================  ================  ================

Sign-off's lines were::

    SIGNOFF PASS frd_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tamarin_frd: 31 passed; not applicable: frozen, rebuilt, record

The faults item passed 3 of 3 at the top, spi_read_every_edge among
them. The mutant check passed at both levels with release 2.2's
survivors (lane 0, 6, 93 and 108, top 14, 16, 25, 97, 111 and 113).
The record item is not applicable in a run that writes the rows. In the
lane's ECO rounds the cut-pair step found the one pair of a2 in round 1
and left none.

7 Own checks
============

Flat timing passed all six cases (func_a slow setup +0.051 ns, fast hold
+0.076 ns, skew 0.220 ns at clk_a slow, insertion 3.660 ns). The top
clock report passed (insertion 3.800 ns for clk_a and 3.270 ns for
clk_b, skew 0.279 ns, TX pin slack 1.483 ns at slow). The floorplan
checks passed (utilization 56.11%, channels 29.28 um, aspect 1.071), and
so did the chip's scan chains (1,321 scan flops in 4 chains).
The simulations of the final netlists passed: the four-state run, the
plan switch (3 seeds of 20 switches, shortest phase 3.571 ns, no sample
lost or repeated) and the held-reset start (33 bench runs). The ECO,
hold-class and rst_n credit checks passed with their negatives. ``make
antenna-strict`` and ``make drc-recommended`` passed on a3's GDS with
no marker, and their negatives failed as required.

8 Not run
=========

The hand-off views, ``make handoff-check``, ``make reports``, ``make
pinlist``, ``make switch-record`` and ``make power-windows`` were not
run on a3's databases. No run from an empty build folder was made at
release 2.3's commit.
