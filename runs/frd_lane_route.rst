.. ===========================================================================
.. frd_lane_route.rst : lane global and detailed routing
.. ===========================================================================

==================================================
frd_lane routing: channel capacity and SRAM slew
==================================================

1 Result
========

The lane was routed from the tree of frd_lane_cts.rst by ``make lane-grt``
and ``make lane-route``, with antenna repair after both routers and plain
fill. The figures below are from that first routed lane, before the grid
and margin changes that sign-off asked for (frd_lane_signoff.rst).

==============================================  ==============================
Item                                            Value
==============================================  ==============================
Global route overflow                           0
Global route usage, Metal2 / 3 / 4 / 5          46.9 / 44.4 / 14.7 / 8.2%
Detailed route                                  29 min on 4 cores, 35
                                                iterations, 0 violations
Antenna diodes, global / detailed route         77 (and 50 jumpers) / 15
Antenna violations left                         0
Setup WNS, global route parasitics, slow        -0.365 ns (TNS -2.97 ns)
Setup WNS, extracted (nominal RC), slow         +0.151 ns
Hold WNS, extracted, slow / fast                +0.253 / +0.046 ns
Register clock arrival, extracted, slow         1.150 to 1.416 ns
==============================================  ==============================

2 Layer capacity
================

Every wire between the band and the logic below the SRAM column leaves the
band through one of its ends, on Metal3 and Metal5, and runs down one of
the 60 um channels beside the column on Metal2 and Metal4. The capacity
that the global router keeps on these layers decides the lane. The runs
below were made on the tree's database; the first is the flow's first
global route, the others are scratch runs of the same database.

==========================================  ===========  ===============================
Adjustment, Metal2 / 3 / 4 / 5              Overflow     Where
==========================================  ===========  ===============================
0.65 / 0.50 / 0.15 / 0.15                   216          band's east end and the east
                                                         ends of both 2P macros
0.30 / 0.30 / 0.30 / 0.30                   209          11 nets laid across a macro
0.30 / 0.30 / 0.15 / 0.15                   0            none
==========================================  ===========  ===============================

The first run stopped::

    Metal3           99233         51955           52.36%             2 /  0 / 47
    Metal5          171465         26824           15.64%             2 /  0 / 114
    Total           460128        150603           32.73%             4 /  3 / 216
    Error: global_route.tcl, 121 GRT-0116

With 0.3 on every layer the placed lane had routed without overflow, but
the tree's nets in the channels left eleven band nets without a way round,
and the router laid them over the track SRAM, where no vertical track is
free (capacity 0, usage 1 on every tile). These nets join the band's mux
and address gates in the middle of the band (x near 420 um) to the slot
scheduler below the coefficient SRAM. The lane keeps 0.3 on Metal2 and
Metal3 and 0.15 on Metal4 and Metal5 (global_route.tcl).

Repeaters at the band's east end were tried before the layer change: every
net with pins both in the band and below the column, and none east of the
channel, was split by a buf_4 beside the east channel. The rule caught
606 nets, the east end became the new bottleneck, and setup after the tree
fell to -0.374 ns, so the repeaters were dropped.

3 SRAM input slew
=================

After the first global route, 16 SRAM inputs broke their Liberty limit of
0.6 ns::

    u_sram_tone.u_macro/B_ADDR[6]           0.60    0.75   -0.15 (VIOLATED)
    u_sram_track.u_macro/A_ADDR[2]          0.60    0.63   -0.03 (VIOLATED)

The gate in front of each pin is small and lightly loaded, but its input
comes from below the column over a detour of about 1 mm and reaches it
with a slew of 1.3 to 1.6 ns at the slow corner. That is inside the
cells' own limit of 2.5 ns, so the stock repair leaves it alone. The
global route hook (grt_repair.tcl) now runs repair_design once more with a
limit of 1.0 ns on every net and a margin of 20%, then repairs hold again,
because the new buffers moved 30 hold endpoints. The pass fixed 277 slews
with 152 buffers and 249 resized cells, and added 21 hold buffers.

4 Not checked
=============

The routed lane's timing here used the flow's nominal extraction. Sign-off
reads it with 1.12 times that capacitance at the slow corner, where it
missed setup, and its IR drop missed the lane's share. Both are in
frd_lane_signoff.rst.
