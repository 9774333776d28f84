.. ===========================================================================
.. tamarin_frd_route.rst : chip top global and detailed routing
.. ===========================================================================

===================================================
tamarin_frd routing: channels, pad repeaters, Metal3
===================================================

1 Result
========

The top was taken from placement to GDS by ``make top`` from an empty
build at commit 1af7311, on the views of the lane rebuilt in the same
session (clock tree paths 0.87 to 1.12 ns at slow). The figures of that
run are given below, with sign-off's where the flow has none.

==============================================  ==============================
Item                                            Run of 1af7311
==============================================  ==============================
Global route overflow                           0 (7.25% of the resource used)
Global route time                               10 s
Detailed route violations by iteration          3,686, 483, 393, 22, 1, 0,
                                                and after antenna repair 226,
                                                9, 2, 0
check_antennas after detailed routing           0 nets, 0 pins
Antenna diodes at the lanes                     934
Detailed route time                             20 min on 4 threads
Routed wire length (sign-off)                   895,878 um, 61,325 vias
Cell area of the top's own cells (sign-off)     181,623 um2
==============================================  ==============================

The routed top is shown below (macros grey, flip-flops red, logic blue,
buffers green, pads violet).

.. image:: tamarin_frd_route.png
   :width: 480

2 Congestion
============

The first global route of the top, on the tree-built database of the
inherited placement, ended with 3,820 overflowed gcell edges although only
8.4% of the routing resource was used. Of the 2,724 congested gcells,
2,561 lay inside the lanes, where the capacity is zero. Nets such as
``host_wdata[14]`` crossed up to 83 blocked gcells::

    Metal2          187718         24599           13.10%             1 /  8 / 1599
    Metal3          342740         43576           12.71%             7 /  1 / 1685
    Total          1572519        132561            8.43%            16 / 16 / 3820

The causes were found one at a time in the congestion reports and the
placement, and each fix was judged by global routing of the same stage
(the router alone, 4 cores). The table below lists them.

=====================================================  ========  ============
Change                                                 Overflow  GRT time
=====================================================  ========  ============
Inherited placement (density 0.60, Metal3 at 0.50)     3,820     75 s
Rows removed from the channels between lanes           1,642     75 s
Placement density 0.40                                 440       n/a
Density 0.45 and pad repeaters                         139       n/a
Metal3 adjustment 0.30                                 0         6 s
=====================================================  ========  ============

The placer filled the rows of the 30 um channel between the south lanes
with the buffer trees of the lanes' broadcast buses, so their wires ran
down the channel and out sideways across the lanes. The channel rows are
now removed. With them gone, cells east of the spine's centre sat at
about 100% of the row area in 25 um bins, and the overflow formed a band
across the whole spine at x = 1,500 um. At a density of 0.40 it fell to
440, and one net, ``rx_data_in[23]``, crossed lane0 from its north pad
over 132 blocked gcells, because the router keeps near a net's bounding
box and no opening round the lane lay inside it. Every pad on the north
or south edge in front of a lane now gets a repeater in its margin at the
west margin, the channel or the east margin, whichever gives the
shortest path. The last 139 lay at the east edge of the spine's centre
region, where the horizontal demand of 22 to 26 tracks per gcell met a
capacity of 20 to 22 with half of Metal3 held back. Metal3 now keeps
0.30 of its tracks in reserve, and global routing finishes clean in 6 s.

3 Antennas
==========

The lane abstract carries no antenna figures, so a diode is placed beside
every lane input and every gate that a lane output drives (977 in all).
Global routing then found 45 violations and repaired them. Detailed
routing ended with one that five rounds of diodes did not clear::

    Net: spi_miso_out
      Pin:   place2727/A (sg13g2_buf_2)
        Layer: Metal2
          Cumulative area ratio:  925.85
          Required ratio:  200.00 (Cumulative area) (VIOLATED)

The wire climbed the channel between the south lanes on Metal2 for about
1 mm. Metal2 is now closed to global routing in both channels, so their
long wires go up on Metal4. The TX pin paths, which are kept from timing
repair, had also stopped the flow's antenna repair (ODB-0373 on a kept
net), so antenna repair after global routing runs in the flow's hook once
those paths are released.

In r4 check_antennas found no violation, and sign-off's antenna check
passed.

4 Ports
=======

The bond pads give every port a pin on TopMetal2, and sign-off holds
signal nets, ports included, to Metal5 on this chip. It reported 64 nets
above Metal5 on the first routed top. Each port pin now sits on its bond
pad's Metal5, which the bond pad carries with the same 70 um square as
every other layer from Metal2 up.

5 Not checked
=============

The routed top was judged by sign-off in tamarin_frd_signoff.rst, and
flat timing across the hierarchy is in tamarin_frd_clock.rst. The metal
picture tamarin_frd_route_metal.png is from an earlier run of the same
floorplan (c851f3e).
