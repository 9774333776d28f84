.. ===========================================================================
.. README.rst : table of layout runs
.. ===========================================================================

==========
Layout runs
==========

Each run that decided something is listed below, with its record. Figures
are at the slow corner (1.08 V, 125 C) with the flow SDC, before the clock
tree (ideal clocks, placement parasitics). Hold, routing and DRC were not
reached in these runs.

=====================  ==========  =========  ========  ===========  ====  ========  ===  ============  =========================
Run                    Commit      Stage      WNS (ns)  TNS (ns)     Hold  Overflow  DRC  Area (um2)    Record
=====================  ==========  =========  ========  ===========  ====  ========  ===  ============  =========================
frd_lane first RTL     bd322e4     global pl  -3.42     -332.2       n/a   n/a       n/a  506,620       frd_lane_timing.rst
frd_lane               9f2b892     global pl  -0.016    -0.016       n/a   0         n/a  523,160       frd_lane_place.rst
frd_lane               9f2b892     detail pl  -0.115    -0.211       n/a   0         n/a  523,160       frd_lane_place.rst
tamarin_frd            9f2b892     global pl  -0.207    -3.694       n/a   n/a       n/a  3,786,419     tamarin_frd_place.rst
tamarin_frd            9f2b892     detail pl  -0.562    -4.879       n/a   n/a       n/a  3,786,419     tamarin_frd_place.rst
=====================  ==========  =========  ========  ===========  ====  ========  ===  ============  =========================

Overflow is from global routing of the placed database in a session
outside the flow; the floorplan variants that led to the SRAM column's
channels are in frd_lane_place.rst. The cell counts by SHARE are in share.rst.
