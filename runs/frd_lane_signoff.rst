.. ===========================================================================
.. frd_lane_signoff.rst : lane sign-off, grid and ECO stage
.. ===========================================================================

==============================================
frd_lane sign-off: grid at the halos and ECO
==============================================

1 First run
===========

The first routed lane (frd_lane_route.rst) was run through every sign-off
check (``signoff run signoff/frd_lane.toml``). It failed three:

====================  ==========================================================
Check                 Item
====================  ==========================================================
slack                 setup/func_a/slow_1p08V_125C: -0.122 ns, coef_word[38]
                      to u_mixer.scaled[15], 3 of 2,790 endpoints, -0.215 ns
                      in all
ir                    drop/VDD: 1.755% (at most 1), 21.1 mV at wire9061
                      (14.357, 483.387)
record                runs/signoff.csv has no row for frd_lane
====================  ==========================================================

The other 26 checks passed, among them drc, lvs, routing, antenna, grid,
electrical, clocks, equiv, rtl, gatesim, coverage and mutants.

2 IR drop at the coefficient SRAM
=================================

The worst node sat in the row just below the coefficient SRAM's south
halo. The flow's own analysis showed the same place::

    FILLER_126_0,VDD,Metal1,2.8800,483.8400,0.723387
    wire9061,VDD,Metal1,14.3570,483.3870,0.723387

That Metal1 rail lies exactly on the halo's edge (489.84 um less 6 um).
pdngen keeps the rail but drops every via stack that touches a halo, so
the rail reached TopMetal1 only at the five straps east of the halo and fed
its cells over 700 um of Metal1. The band's lowest rail had the same fault
on VSS at the track SRAM, where two of nineteen stacks were left.

While the grid is built, pdn.tcl now pulls the south and north margins of
each macro back behind any rail whose stacks would touch them, and
pdn_halos.tcl restores the planned halos afterwards. Both margins move
together, because pdngen does not swap them on a mirrored macro (a trim of
the track SRAM's placed north margin alone left the band's rail as it
was). Both rails now have all nineteen stacks, and the flow's own analysis
reads 0.61% on VDD and 0.71% on VSS. The placement, the keep-outs and the
floorplan checks still see the planned halos.

3 Setup at the slow corner
==========================

Sign-off times the slow corner with 1.12 times the extracted capacitance,
and read the routed lane 0.27 ns worse than the flow's nominal extraction
(+0.151 ns). The worst path runs from the coefficient SRAM's capture
register through weak drivers into the mixer::

    7   81.5117    0.5215    0.6889    2.0213 ^ coef_word[38]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
    6  270.8346    0.8600    0.8642    2.8854 ^ place8014/X (sg13g2_buf_2)
    4   89.5693    0.6185    0.8910    3.7765 v _18525_/Y (sg13g2_inv_1)

A setup margin of 0.2 ns on the flow's own repairs was tried first. At
global routing it added 574 buffers and 454 resizes, ended at -0.389 ns
against -0.365 ns without it, and the routed lane read -0.190 ns in the
sign-off extraction, with a fast-corner hold miss of 14 ps. It was
dropped.

4 ECO stage
===========

``make lane-eco`` repairs the routed lane at sign-off's parasitics, in
rounds of two sessions. The first (eco_parasitics.tcl) extracts each
corner and scales its capacitance by 1.12 (slow) or 0.88 (fast), writes
the SPEF and the timing reports, and never writes the database. The second
(eco.tcl) reads the routed database and those SPEF files, repairs setup
with sizes and pin swaps to a margin of 0.05 ns and hold with delay cells
to 0.02 ns, legalizes the changed cells with all others locked, and routes
only their nets again. Rounds repeat, at most three, until nothing
changes. The stage starts from the filled route each time.

The first extraction of this kind matched sign-off on the first routed
lane to the picosecond (-0.122 ns, -0.215 ns in all). Four faults shaped
the stage:

============================================  ===============================
Seen                                          Cause and answer
============================================  ===============================
Resizer crashed (signal 11)                   no global route loaded; one is
                                              made before the repair
DRT-1010, a non-orthogonal wire on 21 nets    extraction in the same session
that the ECO had not touched                  had rewritten the router's
                                              patches; extraction moved to a
                                              session of its own
8,659 Metal2 minimum-area markers after a     the same patches, lost when
full second route                             the database was written after
                                              an extraction
A second extraction read 1.27 times the       adjust_rc scales by its factor
capacitance                                   over the last one applied; it
                                              is set back to 1 first
============================================  ===============================

Routing every net again after the repair, tried before the session split,
moved the worst slack by up to 0.4 ns and left the lane at -0.0015 ns in
sign-off, so only the changed nets are routed again now.

On the final lane the rounds went as follows (sign-off's scaling, the
stage's own reports).

=========  ==================  =================  ==========================
Round      Setup WNS, slow     Hold WNS, fast     Changes
=========  ==================  =================  ==========================
1          +0.013 ns           +0.012 ns          2 pin swaps, 1 delay cell
2          +0.046 ns           +0.077 ns          1 pin swap
3          +0.035 ns           +0.077 ns          1 pin swap
after      +0.048 ns           +0.077 ns          none
=========  ==================  =================  ==========================

5 Result
========

The lane was then built from an empty folder with ``make lane``, up to
the routing stage, and the ECO stage was run again on it after the session
split, with the final stage and the views after it. The figures of each
stage of that lane are given below (slow corner for setup, hold at the
corner named; tree and global route with the flow's estimates, the rest
with sign-off's scaling of the extraction).

==========================  ==========  ==========  ==========  ==========
Stage (ns)                  Setup WNS   Setup TNS   Hold, slow  Hold, fast
==========================  ==========  ==========  ==========  ==========
Clock tree                  +0.015      0           +0.271      +0.089
Global route                -0.284      -2.223      +0.316      +0.101
Detailed route              +0.013      0           +0.208      +0.012
ECO stage                   +0.048      0           +0.278      +0.077
Sign-off                    +0.048      0           +0.278      +0.077
==========================  ==========  ==========  ==========  ==========

Global routing had no overflow and detailed routing (31 min on 4 cores) no
violation. A whole sign-off run with ``--record`` then passed 28 checks and
wrote the lane's 15 figures to runs/signoff.csv. Its only failure is the
pending row for record, which has nothing left under it once that file is
committed. The main figures of the first and the final run are compared
below.

==================================  ===================  ===================
Figure                              First routed lane    Final lane
==================================  ===================  ===================
Setup WNS, func_a, slow             -0.122 ns            +0.048 ns
Setup WNS, func_b, slow             +1.175 ns            +1.269 ns
Hold WNS, fast                      +0.037 ns            +0.077 ns
Static IR drop, worst rail          1.755% (VDD)         0.054%
DRC markers, router violations      0, 0                 0, 0
Clock latency, mean, slow           1.283 ns             1.279 ns
Clock skew, slow                    0.269 ns             0.263 ns
Skew of port registers              0.149 ns             0.142 ns
Clock pin slew, typical             53 ps                51 ps
Power, workload                     12.55 mW             12.54 mW
Cell area (macros 263,383 um2)      283,348 um2          283,268 um2
Checks passed                       26                   28
==================================  ===================  ===================

The clock latency above counts the spine repeater that the SDC puts on the
clock port. The lane's views leave it out and give 0.83 to 1.17 ns at the
slow corner and 0.38 to 0.58 ns at the fast one.

6 Not checked
=============

The IR check fed each rail over the whole length of its TopMetal1 straps.
The top feeds them only where its TopMetal2 straps cross (every 75.6 um),
which was not modelled, because the check passed by a factor of 18. The
kit's density rules, the stricter antenna deck for the lane's pins seen
from the top, and timing of the lane flat inside the top were not run.
