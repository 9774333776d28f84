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
was). Both rails now have all nineteen stacks. The placement, the
keep-outs and the checks of the floorplan still see the planned halos.

3 Setup at the slow corner
==========================

Sign-off times the slow corner with 1.12 times the extracted capacitance,
and read the routed lane 0.27 ns worse than the flow's nominal extraction
(+0.151 ns). The worst path runs from the coefficient SRAM's capture
register through weak drivers into the mixer::

    7   81.5117    0.5215    0.6889    2.0213 ^ coef_word[38]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
    6  270.8346    0.8600    0.8642    2.8854 ^ place8014/X (sg13g2_buf_2)
    4   89.5693    0.6185    0.8910    3.7765 v _18525_/Y (sg13g2_inv_1)

A new stage, ``make lane-eco`` (eco.tcl), mends such paths on the routed
lane. It extracts each corner with sign-off's scaling (1.12 and 0.88 of the
capacitance), repairs setup with sizes and pin swaps to a margin of
0.05 ns and hold with delay cells to 0.02 ns, legalizes the changed cells
with all others locked, and routes the lane again. Its extraction matched
sign-off to the picosecond on the first routed lane (-0.122 ns, -0.215 ns
in all), and one resize and eight pin swaps took it to +0.050 ns.

Two shortcuts failed on the way. Routing only the touched nets stopped
with DRT-1010 (a non-orthogonal wire) on 21 nets that the ECO had not
touched, which the router read back from its own earlier result. The
resizer crashed (signal 11) when no global route was loaded. The stage
therefore makes a global route before the repair and routes every signal
and clock net again when anything changed.

A setup margin of 0.2 ns on the flow's own repairs was tried as well. At
global routing it added 574 buffers and 454 resizes, ended at -0.389 ns
against -0.365 ns without it, and the routed lane read -0.190 ns at
sign-off with a fast-corner hold miss of 14 ps. It was dropped.

4 Result
========

The grid change and the ECO stage were made after that run. A clean run of
``make lane`` from an empty build, with both, was in progress when this
record was written, so the sign-off figures below are still those of the
first routed lane, with the ECO stage's own figure beside them.

==============================  ===================  =======================
Figure                          First run (so1)      After the ECO stage
==============================  ===================  =======================
Setup WNS, func_a, slow         -0.122 ns            +0.050 ns (own
                                                     extraction)
Static IR drop, VDD             1.755%               not yet measured
Checks passed                   26                   not yet run
==============================  ===================  =======================

5 Not checked
=============

Sign-off of the lane after the grid change and the ECO stage, and the IR
drop with the rails' restored via stacks, were not yet run.
