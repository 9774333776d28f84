.. ===========================================================================
.. tamarin_frd_eco1_reports.rst : report excerpts of the ECO 1 chip (run s25), written by flow/reports/excerpt.tcl
.. ===========================================================================

=====================================================
tamarin_frd reports: timing, power and static IR drop
=====================================================

1 Run
=====

These excerpts were written by ``make reports`` at commit ef89033 with
uncommitted changes from the sign-off outputs listed below. The outputs are
those of make signoff of run s25 at ef89033. The reports themselves stay in
/var/cache/tamarin-run/s25/build/eco1/reports.

===========  =========================================================  ============  ====================
Level        Folder                                                     Verdict       Written
===========  =========================================================  ============  ====================
frd_lane     /var/cache/tamarin-run/s25/build/signoff/frd_lane          SIGNOFF PASS  2026-12-22 14:28 UTC
tamarin_frd  /var/cache/tamarin-run/s25/build/signoff/tamarin_frd_eco1  SIGNOFF PASS  2026-12-22 15:39 UTC
===========  =========================================================  ============  ====================

2 Timing
========

Each line below is one sta session on sign-off's netlist and parasitics
under the mode's constraints, which carry the 5% derates. The worst slack
names its path group, and TNS and failing endpoints are summed over the path
groups, so that an endpoint in two groups counts twice. Flat is the top with
the four lanes linked as netlists.

===========  ======  ======  ===================  =========  =============  ======================  ========  ============
Level        Mode    Corner  Setup WNS (ns)       Setup TNS  Setup failing  Hold WNS (ns)           Hold TNS  Hold failing
===========  ======  ======  ===================  =========  =============  ======================  ========  ============
frd_lane     func_a  slow    +0.048 (clk)         0.000      0 of 2987      +0.278 (clk)            0.000     0 of 2987
frd_lane     func_a  fast    +1.868 (clk)         0.000      0 of 2987      +0.077 (clk)            0.000     0 of 2987
frd_lane     func_b  slow    +1.269 (clk)         0.000      0 of 2987      +0.278 (clk)            0.000     0 of 2987
frd_lane     func_b  fast    +2.532 (clk)         0.000      0 of 2987      +0.077 (clk)            0.000     0 of 2987
frd_lane     shift   slow    +13.748 (clk)        0.000      0 of 2987      +0.279 (clk)            0.000     0 of 2987
frd_lane     shift   fast    +15.011 (clk)        0.000      0 of 2987      +0.077 (clk)            0.000     0 of 2987
tamarin_frd  func_a  slow    +0.387 (clk_a)       0.000      0 of 4199      +0.315 (rx_clk)         0.000     0 of 3912
tamarin_frd  func_a  fast    +1.804 (tx_clk)      0.000      0 of 4199      +0.192 (asynchronous)   0.000     0 of 3912
tamarin_frd  func_b  slow    +0.849 (path_delay)  0.000      0 of 4199      +0.497 (tx_clk_launch)  0.000     0 of 3916
tamarin_frd  func_b  fast    +3.072 (clk_a)       0.000      0 of 4199      +0.192 (asynchronous)   0.000     0 of 3916
tamarin_frd  shift   slow    +0.370 (clk_a)       0.000      0 of 4371      +0.196 (clk_a)          0.000     0 of 3743
tamarin_frd  shift   fast    +4.930 (path_delay)  0.000      0 of 4371      +0.052 (clk_a)          0.000     0 of 3743
flat         func_a  slow    +0.048 (clk_a)       0.000      0 of 15311     +0.278 (clk_a)          0.000     0 of 15024
flat         func_a  fast    +1.804 (tx_clk)      0.000      0 of 15311     +0.077 (clk_a)          0.000     0 of 15024
flat         func_b  slow    +0.849 (path_delay)  0.000      0 of 15311     +0.278 (clk_b)          0.000     0 of 15028
flat         func_b  fast    +3.072 (clk_a)       0.000      0 of 15311     +0.077 (clk_b)          0.000     0 of 15028
flat         shift   slow    +0.370 (clk_a)       0.000      0 of 15855     +0.196 (clk_a)          0.000     0 of 14855
flat         shift   fast    +4.648 (path_delay)  0.000      0 of 15855     +0.052 (clk_a)          0.000     0 of 14855
===========  ======  ======  ===================  =========  =============  ======================  ========  ============

The flat check (flow/common/flat_timing.tcl) gave these lines on the same
netlists. Its core insertion delay and skew are taken from the clock pads
through the clock mux to every core register of the top and the lanes.

======  ======  ==========  =========  ==============  =========  =======
Mode    Corner  Setup (ns)  Hold (ns)  Insertion (ns)  Skew (ns)  Verdict
======  ======  ==========  =========  ==============  =========  =======
func_a  slow    +0.048      +0.278     4.360           0.350      PASS
func_a  fast    +1.804      +0.077     1.940           0.200      PASS
func_b  slow    +0.849      +0.278     3.400           0.360      PASS
func_b  fast    +3.072      +0.077     1.530           0.210      PASS
shift   slow    +0.370      +0.196     -               -          PASS
shift   fast    +4.648      +0.052     -               -          PASS
======  ======  ==========  =========  ==============  =========  =======

3 Power
=======

Power is given at the typical corner (1.20 V, 25 C) with the typical
parasitics. In func_a the toggle rates of the testbench's sustained workload
are used as sign-off recorded them. The workload runs plan A only, so func_b
takes the same rates scaled by the ratio of the core periods, and shift
takes 0.5 toggles per shift cycle on every input, carried along the chains
by sta. Both are estimates. The chip is the top's own logic and pads with
four times the lane, whose activity is that of u_lane0.

======  ===========================  =========  ============  =========
Mode    Activity                     Lane (mW)  Top own (mW)  Chip (mW)
======  ===========================  =========  ============  =========
func_a  workload                     13.14      22.04         74.60
func_b  workload, scaled (estimate)  10.51      17.80         59.85
shift   vectorless (estimate)        21.37      42.20         127.67
======  ===========================  =========  ============  =========

4 Static IR drop
================

The drops are those of sign-off's own analysis at the workload's power (ir/
of each level), read from its logs and node voltages. The limits are the two
levels' shares of the specification's drop per rail.

===========  ====  ========  ==========  =========  ===================
Level        Rail  Drop (%)  Worst (mV)  Limit (%)  Worst node
===========  ====  ========  ==========  =========  ===================
frd_lane     VDD   0.045     0.543       1.0        FILLER_122_1443/VDD
frd_lane     VSS   0.054     0.647       1.0        FILLER_125_692/VSS
tamarin_frd  VDD   0.488     5.852       2.0        FILLER_305_2669/VDD
tamarin_frd  VSS   0.488     5.858       2.0        FILLER_305_2643/VSS
both levels  VDD   0.533                 3.0
both levels  VSS   0.542                 3.0
===========  ====  ========  ==========  =========  ===================

5 SRAM views
============

Every session read the SRAM Liberty view of its own corner, so no figure
rests on a typical-only view. The fast sessions (-40 C) read the SRAM views
characterized at -55 C. The views were these:

- ``RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib``
- ``RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib``
- ``RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib``
- ``RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib``
- ``RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib``
- ``RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib``
