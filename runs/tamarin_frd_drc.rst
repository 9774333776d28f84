.. ===========================================================================
.. tamarin_frd_drc.rst : lane metal fill and on-grid pad straps
.. ===========================================================================

=====================================================
tamarin_frd DRC: lane metal fill and pad strap grid
=====================================================

1 Faults
========

The top's rebuild at 1af7311 failed ``drc`` with 559 markers of the
kit's deck in two classes. The markers are counted by rule below.

==========================  =======  ====================================
Rule                        Markers  Where
==========================  =======  ====================================
M1Fil.h                     1        800 um windows over lanes and spine
M2Fil.h                     12       same
M3Fil.h                     10       same
M4Fil.h                     12       same
M5Fil.h                     4        same
topmetal1_drw_Offgrid       10       north VSS pad strap
topvia2_drw_Offgrid         500      north and west VSS pad straps
topmetal2_drw_Offgrid       10       west VSS pad strap
==========================  =======  ====================================

2 Metal coverage over the lanes
===============================

The lane's GDS carried no metal fill. The kit's metal fill of the chip
does cover the lanes, but its squares of 1 um at a 2.5 to 3 um pitch
find little room between routed wires. Over ``u_lane1`` it added 3.0%
to 9.1% on Metal1 to Metal4, for 24.5% on Metal2 in all, and the spine
between the lanes came to 12.0% on Metal2 and 18.2% on Metal3 and
Metal4. The worst windows take in both, as in this marker of M2Fil.h::

    window_bbox_um    : (400.000,1200.000) - (1200.000,2000.000)
    layer_area_um2    : 91623.773
    ratio_percent     : 14.316
    limit_percent     : 25.000 (min)

The lane is now filled in a stage of its own, ``lane-fill``, after its
views. It runs ``gds_fill.py`` on the flow's merged stream with
``fill=metal`` and writes ``6_final.gds``, which the top merges and
sign-off reads, so neither configuration changed. Each 5 um tile takes
the largest rectangle that fits its free area on each of Metal1 to
Metal5. The free area keeps 0.42 um from drawn metal and pins, 1 um from
TRANS, and 5 um inside the lane outline, clear of the top's wires at
the pins and beside the lane. It stays out of the SRAMs on the layers
that they draw, Metal1 to Metal4. TopMetal1 is left to the chip's fill, which
covers the lanes on both top metals. Tiles are 4.5 um on Metal1 to
Metal3, 3.5 um on Metal4 and 3 um on Metal5. With 4 um tiles everywhere
the lane's Metal2 came to 34.1%.

The lane's coverage before and after the fill is given below, from the
kit's density deck on the filled lane (the unfilled figures are the
drawn metal that ``gds_fill.py`` reports).

========  ===========  ==========  ===========
Layer     Before (%)   After (%)   Fill shapes
========  ===========  ==========  ===========
Metal1    27.3         45.06       17,630
Metal2    20.3         37.37       17,168
Metal3    22.7         41.31       16,983
Metal4    17.3         40.53       22,733
Metal5    9.3          36.31       31,374
========  ===========  ==========  ===========

The filled lane was merged into a copy of the chip by ``make top-gds``
in a scratch folder, from the top's final DEF of 1af7311, with the
seal ring, the kit's fill and the flow's Activ fill as in the build. The
chip's figures are compared below. The worst windows are tallied from
400 um tiles on the deck's window grid, and the markers come from the
deck itself.

=========  ==============  ==============  ==============  ==============
Metal      Global before   Global after    Worst before    Worst after
=========  ==============  ==============  ==============  ==============
Metal1     38.74%          45.53%          23.8%           35.5%
Metal2     35.12%          41.12%          14.3%           25.8%
Metal3     43.04%          49.63%          18.3%           29.2%
Metal4     42.56%          49.49%          13.5%           30.8%
Metal5     44.31%          47.73%          23.3%           29.5%
=========  ==============  ==============  ==============  ==============

The density markers went from 39 to none.

Note that Metal2 clears its 25% floor by only 0.8% in the window west
of the chip's centre, because the spine's own Metal2 stays near 12%.

3 Off-grid pad straps
=====================

The 520 shapes are the VSS straps that ``pad_straps.tcl`` lays from
``u_io.u_pad_vss_4`` (north, three TopMetal1 stripes of 19.933 um from
x = 1830.000 um) and ``u_io.u_pad_vss_1`` (west, three TopMetal2 stripes
of 18.506 um from y = 2369.480 um), and the five 10 um TopVia2 arrays of
5 x 5 cuts centred on them. The pads, corners, IO fillers and bond pads
sit on the grid, and so do the grid's ring and straps. No other special
wire of the floorplan database is off the 5 nm grid. A strap wider than
28 um is split into equal stripes 3 um apart, and the width was an exact
share of the span in database units of 1 nm. For the west pad this is
(61.520 - 2 x 3) / 3 = 18.5067 um, truncated to 18.506 um, so every
following edge and via origin left the grid. The span and the width are
now rounded inwards to the manufacturing grid (6dbc5a4).

The pdn step of the flow was run again on a copy of the floorplan
database of 1af7311, once with the script of 1af7311 and once with the
fixed one, and each result was streamed by the flow's ``do-gds`` and
checked with the kit's offgrid table. The markers of each run are given
below. The strap and via counts of all 16 supply pads are unchanged.

==========================  =======  =======
Rule                        Before   After
==========================  =======  =======
topmetal1_drw_Offgrid       10       0
topvia2_drw_Offgrid         500      0
topmetal2_drw_Offgrid       10       0
metal1_pin_Offgrid          3,420    3,420
==========================  =======  =======

The metal1_pin markers lie inside the kit's SRAM and IO cells, which
sign-off reads as black boxes.

4 Checks run
============

The checks below ran on the databases of the 1af7311 rebuild, with
``gds_fill.py``, the lane-fill target and ``pad_straps.tcl`` as they
stand in the commit of this record. The kit's KLayout deck ran at 2 threads.

=====================================  ==========  ===========================
Check                                  Time        Result
=====================================  ==========  ===========================
make lane-fill                         3.7 min     5 layers filled
Full deck on the filled lane           83 min      no marker in ``frd_lane``
signoff --only drc, filled lane        50 min      PASS, 3 of 3 items
Density deck on the filled lane        4 min       no window marker
make top-gds with the filled lane      15.5 min    chip GDS written
Density deck on the chip               13 min      0 markers
Metal fill table on the chip           4 min       0 markers
Offgrid table on both floorplan GDS    7.5 min     see section 3
=====================================  ==========  ===========================

Sign-off's drc read the filled lane from a copy of the lane's
configuration that named the scratch GDS, at one core. The full deck on
the lane marked only cells of the kit's SRAMs (M2.c1 in
``RM_IHPSG13_2P_ROWDEC6``, metal1_pin_Offgrid in ``RM_IHPSG13_1P_BLDRV``)
and three global rules of a chip, AFil.g, TM1.c and TM2.c, which the
top's own fill meets (Activ 35.40%, TopMetal1 48.91% and TopMetal2
50.98% on the chip).

5 Not checked
=============

The chip's full deck, its extra rules and LVS were not run on the
merged copy, so fill spacing between the lane's fill and the chip's
kit fill (MnFil.b) is held only by the kit fill's own 0.42 um keep-out.
The fixed pad straps went through the pdn step alone, not routing or
sign-off, and the chip copy of section 2 still carries the old straps.
Fill is not in the extraction, so sign-off timing does not see its
capacitance. The lane-fill target sits in flow/frd_lane/fill.mk, outside
the lane's floorplan stamp, so a lane built before it gets only the new
fill stage, and the top is rebuilt for the new pad straps.
