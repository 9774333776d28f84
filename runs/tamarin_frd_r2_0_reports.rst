.. ===========================================================================
.. tamarin_frd_r2_0_reports.rst : report excerpts, written by flow/reports/excerpt.tcl
.. ===========================================================================

=====================================================
tamarin_frd reports: timing, power and static IR drop
=====================================================

1 Run
=====

These excerpts were written by ``make reports`` at commit d82fe66 with
uncommitted changes from the sign-off outputs listed below. The reports
themselves stay in build/reports.

===========  =========================  ============  ====================
Level        Folder                     Verdict       Written
===========  =========================  ============  ====================
frd_lane     build/signoff/frd_lane     SIGNOFF PASS  2026-12-23 02:24 UTC
tamarin_frd  build/signoff/tamarin_frd  SIGNOFF PASS  2026-12-23 02:52 UTC
===========  =========================  ============  ====================

2 Timing
========

Each line below is one sta session on sign-off's netlist and parasitics
under the mode's constraints, which carry the 5% derates. The worst slack
names its path group, and TNS and failing endpoints are summed over the path
groups, so that an endpoint in two groups counts twice. Flat is the top with
the four lanes linked as netlists.

===========  ======  ======  ===================  =========  =============  =====================  ========  ============
Level        Mode    Corner  Setup WNS (ns)       Setup TNS  Setup failing  Hold WNS (ns)          Hold TNS  Hold failing
===========  ======  ======  ===================  =========  =============  =====================  ========  ============
frd_lane     func_a  slow    +0.102 (clk)         0.000      0 of 3032      +0.109 (clk)           0.000     0 of 3032
frd_lane     func_a  fast    +1.807 (clk)         0.000      0 of 3032      +0.033 (clk)           0.000     0 of 3032
frd_lane     func_b  slow    +1.056 (clk)         0.000      0 of 3032      +0.109 (clk)           0.000     0 of 3032
frd_lane     func_b  fast    +2.471 (clk)         0.000      0 of 3032      +0.033 (clk)           0.000     0 of 3032
frd_lane     shift   slow    +13.535 (clk)        0.000      0 of 3032      +0.109 (clk)           0.000     0 of 3032
frd_lane     shift   fast    +14.950 (clk)        0.000      0 of 3032      +0.033 (clk)           0.000     0 of 3032
tamarin_frd  func_a  slow    +0.618 (path_delay)  0.000      0 of 4206      +0.208 (rx_clk)        0.000     0 of 3918
tamarin_frd  func_a  fast    +2.091 (tx_clk)      0.000      0 of 4206      +0.067 (asynchronous)  0.000     0 of 3918
tamarin_frd  func_b  slow    +0.618 (path_delay)  0.000      0 of 4206      +0.424 (clk_b)         0.000     0 of 3922
tamarin_frd  func_b  fast    +3.082 (clk_a)       0.000      0 of 4206      +0.067 (asynchronous)  0.000     0 of 3922
tamarin_frd  shift   slow    +0.813 (clk_a)       0.000      0 of 4375      +0.424 (clk_a)         0.000     0 of 3749
tamarin_frd  shift   fast    +5.232 (path_delay)  0.000      0 of 4375      +0.132 (clk_a)         0.000     0 of 3749
flat         func_a  slow    +0.102 (clk_a)       0.000      0 of 15498     +0.120 (clk_a)         0.000     0 of 15210
flat         func_a  fast    +2.091 (tx_clk)      0.000      0 of 15498     +0.034 (clk_a)         0.000     0 of 15210
flat         func_b  slow    +0.618 (path_delay)  0.000      0 of 15498     +0.120 (clk_b)         0.000     0 of 15214
flat         func_b  fast    +3.082 (clk_a)       0.000      0 of 15498     +0.034 (clk_b)         0.000     0 of 15214
flat         shift   slow    +0.813 (clk_a)       0.000      0 of 16151     +0.120 (clk_a)         0.000     0 of 15041
flat         shift   fast    +5.169 (path_delay)  0.000      0 of 16151     +0.034 (clk_a)         0.000     0 of 15041
===========  ======  ======  ===================  =========  =============  =====================  ========  ============

The flat check (flow/common/flat_timing.tcl) gave these lines on the same
netlists. Its core insertion delay and skew are taken from the clock pads
through the clock mux to every core register of the top and the lanes.

======  ======  ==========  =========  ==============  =========  =======
Mode    Corner  Setup (ns)  Hold (ns)  Insertion (ns)  Skew (ns)  Verdict
======  ======  ==========  =========  ==============  =========  =======
func_a  slow    +0.102      +0.120     3.690           0.300      PASS
func_a  fast    +2.091      +0.034     1.610           0.210      PASS
func_b  slow    +0.618      +0.120     3.170           0.290      PASS
func_b  fast    +3.082      +0.034     1.420           0.220      PASS
shift   slow    +0.813      +0.120     -               -          PASS
shift   fast    +5.169      +0.034     -               -          PASS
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
func_a  workload                     8.65       19.18         53.80
func_b  workload, scaled (estimate)  6.92       15.45         43.15
shift   vectorless (estimate)        21.81      38.10         125.34
======  ===========================  =========  ============  =========

4 Static IR drop
================

The drops are those of sign-off's own analysis at the workload's power (ir/
of each level), read from its logs and node voltages. The limits are the two
levels' shares of the specification's drop per rail.

===========  ====  ========  ==========  =========  ===================
Level        Rail  Drop (%)  Worst (mV)  Limit (%)  Worst node
===========  ====  ========  ==========  =========  ===================
frd_lane     VDD   0.039     0.471       1.0        FILLER_128_1730/VDD
frd_lane     VSS   0.044     0.531       1.0        FILLER_169_1736/VSS
tamarin_frd  VDD   0.324     3.890       2.0        FILLER_281_1930/VDD
tamarin_frd  VSS   0.320     3.834       2.0        hold3211/VSS
both levels  VDD   0.363                 3.0
both levels  VSS   0.364                 3.0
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
