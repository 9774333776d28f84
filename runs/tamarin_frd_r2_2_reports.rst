.. ===========================================================================
.. r2_2_reports.rst : report excerpts, written by flow/reports/excerpt.tcl
.. ===========================================================================

=====================================================
tamarin_frd reports: timing, power and static IR drop
=====================================================

1 Run
=====

These excerpts were written by ``make reports`` at commit adbc390 with
uncommitted changes from the sign-off outputs listed below. The outputs are
those of make signoff RECORD=--record at adbc390 (run t3). The reports
themselves stay in build/reports.

===========  =========================  ============  ====================
Level        Folder                     Verdict       Written
===========  =========================  ============  ====================
frd_lane     build/signoff/frd_lane     SIGNOFF PASS  2026-12-24 02:54 UTC
tamarin_frd  build/signoff/tamarin_frd  SIGNOFF PASS  2026-12-24 03:26 UTC
===========  =========================  ============  ====================

2 Timing
========

Each line below is one sta session on sign-off's netlist and parasitics
under the mode's constraints, which carry the 5% derates. The worst slack
names its path group, and TNS and failing endpoints are summed over the path
groups, so that an endpoint in two groups counts twice. Flat is the top with
the four lanes linked as netlists.

===========  ======  ======  ===================  =========  =============  ===============  ========  ============
Level        Mode    Corner  Setup WNS (ns)       Setup TNS  Setup failing  Hold WNS (ns)    Hold TNS  Hold failing
===========  ======  ======  ===================  =========  =============  ===============  ========  ============
frd_lane     func_a  slow    +0.030 (clk)         0.000      0 of 3040      +0.180 (clk)     0.000     0 of 3040
frd_lane     func_a  fast    +1.752 (clk)         0.000      0 of 3040      +0.056 (clk)     0.000     0 of 3040
frd_lane     func_b  slow    +0.842 (clk)         0.000      0 of 3040      +0.180 (clk)     0.000     0 of 3040
frd_lane     func_b  fast    +2.417 (clk)         0.000      0 of 3040      +0.056 (clk)     0.000     0 of 3040
frd_lane     shift   slow    +13.320 (clk)        0.000      0 of 3040      +0.180 (clk)     0.000     0 of 3040
frd_lane     shift   fast    +14.895 (clk)        0.000      0 of 3040      +0.056 (clk)     0.000     0 of 3040
tamarin_frd  func_a  slow    +0.627 (clk_a)       0.000      0 of 4291      +0.307 (rx_clk)  0.000     0 of 4003
tamarin_frd  func_a  fast    +2.111 (tx_clk)      0.000      0 of 4291      +0.149 (clk_a)   0.000     0 of 4003
tamarin_frd  func_b  slow    +0.870 (path_delay)  0.000      0 of 4291      +0.432 (clk_b)   0.000     0 of 4007
tamarin_frd  func_b  fast    +3.090 (clk_a)       0.000      0 of 4291      +0.149 (clk_b)   0.000     0 of 4007
tamarin_frd  shift   slow    +0.897 (clk_a)       0.000      0 of 4491      +0.432 (clk_a)   0.000     0 of 3834
tamarin_frd  shift   fast    +4.965 (path_delay)  0.000      0 of 4491      +0.149 (clk_a)   0.000     0 of 3834
flat         func_a  slow    +0.030 (clk_a)       0.000      0 of 15615     +0.180 (clk_a)   0.000     0 of 15327
flat         func_a  fast    +2.111 (tx_clk)      0.000      0 of 15615     +0.056 (clk_a)   0.000     0 of 15327
flat         func_b  slow    +0.870 (path_delay)  0.000      0 of 15615     +0.180 (clk_b)   0.000     0 of 15331
flat         func_b  fast    +3.090 (clk_a)       0.000      0 of 15615     +0.056 (clk_b)   0.000     0 of 15331
flat         shift   slow    +0.850 (path_delay)  0.000      0 of 16311     +0.180 (clk_a)   0.000     0 of 15158
flat         shift   fast    +4.847 (path_delay)  0.000      0 of 16311     +0.056 (clk_a)   0.000     0 of 15158
===========  ======  ======  ===================  =========  =============  ===============  ========  ============

The flat check (flow/common/flat_timing.tcl) gave these lines on the same
netlists. Its core insertion delay and skew are taken from the clock pads
through the clock mux to every core register of the top and the lanes.

======  ======  ==========  =========  ==============  =========  =======
Mode    Corner  Setup (ns)  Hold (ns)  Insertion (ns)  Skew (ns)  Verdict
======  ======  ==========  =========  ==============  =========  =======
func_a  slow    +0.030      +0.180     3.630           0.330      PASS
func_a  fast    +2.111      +0.056     1.570           0.200      PASS
func_b  slow    +0.870      +0.180     3.130           0.320      PASS
func_b  fast    +3.090      +0.056     1.380           0.200      PASS
shift   slow    +0.850      +0.180     -               -          PASS
shift   fast    +4.847      +0.056     -               -          PASS
======  ======  ==========  =========  ==============  =========  =======

3 Power
=======

Power is given at the typical corner (1.20 V, 25 C) with the typical
parasitics. In func_a the toggle rates of the testbench's workload run,
averaged over the whole run, are used as sign-off recorded them, with the
lane SRAMs counted in full (specification, sections 9.5 and 9.6). The
workload runs plan A only, so func_b takes the same rates scaled by the
ratio of the core periods, and shift takes 0.5 toggles per shift cycle on
every input, carried along the chains by sta. Both are estimates. The chip
is the top's own logic and pads with four times the lane, whose activity is
that of u_lane0.

======  ===========================  =========  ============  =========
Mode    Activity                     Lane (mW)  Top own (mW)  Chip (mW)
======  ===========================  =========  ============  =========
func_a  workload                     8.27       19.43         52.51
func_b  workload, scaled (estimate)  6.62       15.65         42.11
shift   vectorless (estimate)        22.08      39.08         127.39
======  ===========================  =========  ============  =========

4 Static IR drop
================

The drops are those of sign-off's own analysis at the workload's power (ir/
of each level), read from its logs and node voltages. The limits are the two
levels' shares of the specification's drop per rail.

===========  ====  ========  ==========  =========  ===================
Level        Rail  Drop (%)  Worst (mV)  Limit (%)  Worst node
===========  ====  ========  ==========  =========  ===================
frd_lane     VDD   0.064     0.773       1.0        FILLER_110_632/VDD
frd_lane     VSS   0.046     0.557       1.0        FILLER_193_1715/VSS
tamarin_frd  VDD   0.334     4.013       2.0        FILLER_288_2624/VDD
tamarin_frd  VSS   0.322     3.863       2.0        FILLER_266_2256/VSS
both levels  VDD   0.399                 3.0
both levels  VSS   0.368                 3.0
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
