.. ===========================================================================
.. README.rst : table of layout runs
.. ===========================================================================

===========
Layout runs
===========

Each run that decided something is listed below, with its record. Setup
figures are at the slow corner (1.08 V, 125 C). The placement rows use the
flow SDC with ideal clocks and placement parasitics; the sign-off rows are
whole ``signoff`` runs on the routed level (worst setup of func_a, worst
hold of the functional modes at the fast corner, DRC faults of the kit's
deck).

===================  ========  =========  ========  ========  =========  ========  ======  ==========  =====================
Run                  Commit    Stage      WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC     Area (um2)  Record
===================  ========  =========  ========  ========  =========  ========  ======  ==========  =====================
frd_lane first RTL   bd322e4   global pl  -3.42     -332.2    n/a        n/a       n/a     506,620     frd_lane_timing.rst
frd_lane             9f2b892   global pl  -0.016    -0.016    n/a        0         n/a     523,160     frd_lane_place.rst
frd_lane             9f2b892   detail pl  -0.115    -0.211    n/a        0         n/a     523,160     frd_lane_place.rst
tamarin_frd          9f2b892   global pl  -0.207    -3.694    n/a        n/a       n/a     3,786,419   tamarin_frd_place.rst
tamarin_frd          9f2b892   detail pl  -0.562    -4.879    n/a        n/a       n/a     3,786,419   tamarin_frd_place.rst
frd_lane routed      5c8ac97*  signoff    -0.122    -0.215    +0.037     0         0       911,660     frd_lane_signoff.rst
frd_lane reroute     5c8ac97*  signoff    -0.0015   -0.0015   +0.080     0         18,386  911,660     frd_lane_signoff.rst
frd_lane final       f09d1c5*  signoff    +0.048    0         +0.077     0         0       911,660     frd_lane_signoff.rst
tamarin_frd r4       c851f3e*  signoff    -0.448    -0.786    -0.029     0         n/a     8,022,147   tamarin_frd_route.rst
tamarin_frd whole    c851f3e*  signoff    +0.176    0         +0.005     0         n/a     8,022,147   tamarin_frd_clock.rst
frd_lane rebuild     9fa24a8   signoff    +0.048    0         +0.077     0         0       911,660     tamarin_frd_signoff.rst
tamarin_frd rebuild  1af7311   signoff    +0.113    0         +0.049     0         559     8,022,147   tamarin_frd_signoff.rst
tamarin_frd run B    d191b17   signoff    -0.292    -5.782    +0.032     0         n/a     8,022,147   tamarin_frd_signoff.rst
frd_lane s9/s10      4769a92   signoff    +0.048    0         +0.077     0         0       911,660     tamarin_frd_closure.rst
tamarin_frd s9       7f97c86   signoff    -0.695    n/a       n/a        0         n/a     8,022,147   tamarin_frd_closure.rst
tamarin_frd s10      4769a92*  signoff    -0.104    -0.104    n/a        0         n/a     8,022,147   tamarin_frd_closure.rst
tamarin_frd s13      3d589c4*  signoff    -0.069    -0.069    n/a        0         n/a     8,022,147   tamarin_frd_closure.rst
frd_lane s14         e780e89   signoff    +0.048    0         +0.077     0         0       911,660     tamarin_frd_closure.rst
tamarin_frd s14      e780e89   signoff    -0.069    -0.069    +0.197     0         0       8,022,147   tamarin_frd_closure.rst
tamarin_frd s16c     f0181f7*  signoff    +0.353    0         +0.042     0         n/a     8,022,147   tamarin_frd_closure.rst
frd_lane s20         a707073   signoff    +0.048    0         +0.077     0         0       911,660     tamarin_frd_closure.rst
tamarin_frd s20      a707073   signoff    +0.353    0         +0.042     0         0       8,022,147   tamarin_frd_closure.rst
tamarin_frd s21t     973c8b4   global rt  n/a       n/a       n/a        10        n/a     8,022,147   tamarin_frd_closure.rst
tamarin_frd s23t     1461693   signoff    +0.387    0         +0.190     0         0       8,022,147   tamarin_frd_closure.rst
frd_lane s23         1461693   signoff    +0.048    0         +0.077     0         0       911,660     tamarin_frd_closure.rst
tamarin_frd s23      1461693   signoff    +0.387    0         +0.190     0         0       8,022,147   tamarin_frd_closure.rst
frd_lane s25         ef89033   signoff    +0.048    0         +0.077     0         0       911,660     tamarin_frd_eco1.rst
tamarin_frd s25      ef89033   signoff    +0.387    0         +0.190     0         0       8,022,147   tamarin_frd_eco1.rst
ECO 1 e1             11cf695*  signoff    n/a       n/a       +0.192     0         0       8,022,147   tamarin_frd_eco1.rst
ECO 1 s25            ef89033   signoff    +0.387    0         +0.192     0         0       8,022,147   tamarin_frd_eco1.rst
frd_lane s26         6067268   signoff    +0.048    0         +0.077     0         0       911,660     tamarin_frd_eco1.rst
tamarin_frd s26      6067268   signoff    +0.387    0         +0.190     0         0       8,022,147   tamarin_frd_eco1.rst
ECO 1 s26            6067268   signoff    +0.387    0         +0.192     0         0       8,022,147   tamarin_frd_eco1.rst
frd_lane 2.0 r1      dcfbe42   signoff    -0.261    -0.604    +0.031     0         0       911,660     tamarin_frd_r2_0.rst
tamarin_frd 2.0 r1   dcfbe42   signoff    +0.565    0         +0.125     0         0       8,022,147   tamarin_frd_r2_0.rst
frd_lane 2.0 r3      79b775a   global rt  -0.784    n/a       n/a        0         n/a     911,660     tamarin_frd_r2_0.rst
frd_lane 2.0 r4      d82fe66   signoff    +0.102    0         +0.033     0         0       911,660     tamarin_frd_r2_0.rst
tamarin_frd 2.0 r4   d82fe66   signoff    +0.618    0         +0.067     0         0       8,022,147   tamarin_frd_r2_0.rst
frd_lane 2.0 r5      cc56021   signoff    +0.102    0         +0.033     0         0       911,660     tamarin_frd_r2_0.rst
tamarin_frd 2.0 r5   cc56021   signoff    +0.618    0         +0.067     0         0       8,022,147   tamarin_frd_r2_0.rst
frd_lane 2.2 t3a     5f4e280   signoff    +0.030    0         +0.056     0         0       911,660     tamarin_frd_r2_2.rst
tamarin_frd 2.2 t3a  5f4e280   global pl  n/a       n/a       n/a        n/a       n/a     8,022,147   tamarin_frd_r2_2.rst
frd_lane 2.2 t3      adbc390   signoff    +0.030    0         +0.056     0         0       911,660     tamarin_frd_r2_2.rst
tamarin_frd 2.2 t3   adbc390   signoff    +0.627    0         +0.149     0         0       8,022,147   tamarin_frd_r2_2.rst
frd_lane 2.2 r22     2b75f66   signoff    +0.030    0         +0.056     0         0       911,660     tamarin_frd_r2_2.rst
tamarin_frd 2.2 r22  2b75f66   signoff    +0.627    0         +0.149     0         0       8,022,147   tamarin_frd_r2_2.rst
frd_lane 2.3 a1      6e1a32d   signoff    +0.023    0         +0.053     0         0       911,660     tamarin_frd_r2_3.rst
tamarin_frd 2.3 a1   6e1a32d   signoff    +0.611    0         +0.109     0         0       8,022,147   tamarin_frd_r2_3.rst
frd_lane 2.3 a2      b0966c6   signoff    +0.051    0         +0.076     0         0       911,660     tamarin_frd_r2_3.rst
tamarin_frd 2.3 a2   b0966c6   signoff    +0.577    0         +0.117     0         n/a     8,022,147   tamarin_frd_r2_3.rst
frd_lane 2.3 a3      2c74cf8   signoff    +0.051    0         +0.076     0         0       911,660     tamarin_frd_r2_3.rst
tamarin_frd 2.3 a3   2c74cf8   signoff    +0.577    0         +0.117     0         0       8,022,147   tamarin_frd_r2_3.rst
===================  ========  =========  ========  ========  =========  ========  ======  ==========  =====================

Overflow is from global routing of the placed database in a session
outside the flow; the floorplan variants that led to the SRAM column's
channels are in frd_lane_place.rst. The cell counts by SHARE are in share.rst.
Rows marked * ran on the flow scripts of that commit with changes that
were still being tried; the sign-off areas are die areas. The top's
shift-mode hold (-2.82 ns at the RX scan inputs in c851f3e) is not in the
hold column, which gives the functional modes. The rebuild rows ran from
an empty build folder; the top's rebuild used a 10 ns shift input budget
that sign-off's sdc check refused, and its 559 DRC faults are metal
coverage over the lanes and off-grid top-metal shapes at the pads.
Run B took the rebuild's placed top through the later flow changes in a
scratch folder and was judged for slack, electrical and sdc only. The top
rows of s9 to s13 give the worst func_a setup; their hold and DRC columns
are n/a because those sign-offs were stopped or had not ended when the
record was written (s9 and s10 at the end of a session, s13's drc after
three hours). s14's lane row is from ``make signoff`` on an empty build
folder. s16c's top is s16's routed chip through f0181f7's ECO stage, on a
lane and lane sign-off copied from another build; its DRC had not ended
when the row was written. s20 is ``make signoff``
from an empty build folder on a clean clone of a707073: SIGNOFF PASS at
both levels; its flat timing misses shift at slow by 0.299 ns (closure
record, section 11). s21t is the top of 973c8b4, with the tighter rst_n
bound at the lane pins in the flow SDC, on s20's lane: its flow's global
routing stopped with 10 overflows after 30 passes (GRT-0116). s23t is
``make signoff`` at 1461693 on a build folder that held s20's stages, so
the top was built again from its ECO stage: SIGNOFF PASS at both levels
and every own check passing, flat timing included (closure record,
section 12). s23 is ``make signoff`` from an empty build folder on a clean
clone of 1461693: the same layouts and figures as s23t at both levels
(closure record, section 13).

s25 is ``make signoff TOP_RECORD=`` from an empty build folder on a
clean clone of ef89033, on a new machine: release 1.1 again at both
levels, with the committed rows of s23 compared, and ECO 1 on its
released chip (ECO run record). The ECO rows give the ECO chip's
sign-off; e1 ran the ECO stages by hand on a copy of s23's build folder
and failed only electrical (one net with a fanout of 9), and its setup
figures were not kept. s26 is ``make signoff TOP_RECORD= ECO1_RECORD=``
from an empty build folder on a clean clone of 6067268, which holds the
ECO's row: all three sign-offs passed with their rows compared, and its
final DEFs equal s25's.

The release 2.0 runs r1 to r4 are numbered apart from the top's early
runs of c851f3e. r1 is ``make signoff RECORD=--record`` from an empty
build folder, r3 the same at 79b775a stopped after global routing, and
r4 the same at d82fe66 from r3's placed lane: SIGNOFF PASS at both
levels with both power goals met (lane 8.63 mW, chip 53.75 mW) and
every own check passing. r5 is ``make signoff`` from an empty build
folder at cc56021, comparing r4's rows: the same figures and final DEFs.
r1's top row gives its sign-off's slack, whose
lane had failed.

The release 2.1 runs are recorded in runs/tamarin_frd_r2_1.rst. p20 is
sign-off's power check alone on r5's final databases (release 2.0 with
the SRAMs counted in full, and its two windows). d1 is the development
layout of 30e3831 with the detour repair of 753c339, t1 ``make signoff
RECORD=--record`` at 4e778ea on d1's build (lane electrical failed on
one SRAM output), and t2 the same at a0d0f97 with the lane ECO redone:
SIGNOFF PASS at both levels, lane 8.80 mW and chip 54.41 mW with the
SRAMs counted in full, every own check passing. w21 is ``make
power-windows`` on t2's databases, and r21 ``make signoff`` from an
empty build folder at 7979b0d comparing t2's rows.

The release 2.2 runs are recorded in runs/tamarin_frd_r2_2.rst. t3a is
``make signoff RECORD=--record`` from an empty build folder at 5f4e280,
whose top placement aborted inside OpenROAD's timing-driven pass, and
t3 the same at adbc390 on t3a's build folder: SIGNOFF PASS at both
levels, every own check passing. r22 is ``make signoff`` from an empty
build folder at 2b75f66 comparing t3's rows, with final DEFs equal to
t3's.

The release 2.3 runs are recorded in runs/tamarin_frd_r2_3.rst. a1 is
``make signoff RECORD=--record`` at 6e1a32d on the lane stages of a
build of release 2.2 up to the tree: the lane passed, and the top failed
parasitics, power and ir on one ECO buffer's name. a2 is the same at
b0966c6 on a1's lane stages: the lane failed LVS on a short that Magic's
input makes of two via cuts at the minimum space, and its top sign-off
was stopped before drc. a3 is the same at 2c74cf8 on a2's build folder,
with the lane's ECO stage and everything after it run again.

