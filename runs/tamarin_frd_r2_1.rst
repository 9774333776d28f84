.. ===========================================================================
.. tamarin_frd_r2_1.rst : release 2.1 runs
.. ===========================================================================

=====================================
Release 2.1: SRAMs counted in full
=====================================

1 Runs
======

Release 2.1 gates the lane's rotation CORDIC vector registers and counts
the lane SRAMs' power in full. The runs that decided it are listed
below. Runs d1 to r21 were made in clean clones under a cache folder,
each with the locked folder beside it, with ``TMPDIR=/tmp``.

====  =======  ==============================================================
Run   Commit   What was run and what it gave
====  =======  ==============================================================
p20   cc56021  sign-off's power check alone (``make power-windows``) on
               release 2.0's final databases (run r5): lane 8.63 mW as
               signed off, 9.18 mW with the SRAMs counted in full, chip
               53.75 and 55.94 mW; the two windows of specification 9.6
d1    30e3831  layout from an empty build folder with the two new gates;
               global route read -1.611 ns and was stopped (section 2),
               then routed with the detour repair of 753c339
t1    4e778ea  ``make signoff RECORD=--record`` on d1's build: frd_lane
               FAIL on one SRAM output's capacitance (section 2), top 30
               passed with only levels failing; rows not used
t2    a0d0f97  ``make signoff RECORD=--record`` on d1's build with the
               lane ECO redone and the top laid out again: SIGNOFF PASS
               frd_lane (29) and tamarin_frd (31), every goal and own check
               passed; rows committed at 7979b0d
w21   a0d0f97  ``make power-windows`` on t2's final databases
r21   7979b0d  ``make signoff`` from an empty build folder, comparing t2's
               rows: SIGNOFF PASS frd_lane (30, record 17 of 17) and
               tamarin_frd (32, record 18 of 18), lock applied, final DEFs
               of both levels equal to t2's, every own check passing
====  =======  ==============================================================

2 Findings of d1 and t1
=======================

d1's first global route read -1.611 ns of setup. The worst path ran
through ``_28888_`` (nand3b_1), whose 16 um net had 6.3 mm of route
guides, 0.201 pF and 2.70 ns of slew. Five nets had such detours, among
them ``coef_word[2]`` with 11.3 mm of guides for 23 um between its pins.
None was there after the stock repair. All five came with the
incremental global route around the removal of rebuffer chains (186
cells in d1, 47 in release 2.0's r5), and a complete global route gave
each its direct path (``_05005_`` 122 um). ``grt_repair.tcl`` now
counts nets whose guides exceed twenty times their pins' bounding box
plus 300 um after each incremental block, routes the lane again in full
when any is found, repairs setup on the new routes, and fails the stage
if a detour is left. With it d1 read -0.364 ns at global routing (worst
``u_mixer.sample_q`` to ``u_mixer.scaled[15]``, 0.25 ns of it clock
skew between the mixer's gated sample branch and an early leaf), and
the routed lane's flow report read +0.266 ns.

t1's lane failed sign-off's electrical check on one pin:
``u_sram_coef.u_macro/A_DOUT[35]`` drove 72.58 fF at the slow corner
against the macro's 64 fF limit, to ``coef_word[35]`` 711 um away.
The resizer cannot size a macro pin, and repair_design on the read
parasitics left the pin as it was. The lane ECO now puts a buf_4 beside
any macro output that is over its capacitance limit at sign-off's
parasitics (``eco.tcl``), and in t2 it buffered that pin alone. The
lane views changed with it, so the top was laid out again from
synthesis.

3 SRAM power counted in full
============================

Release 2.0's run r5 (``make signoff`` at cc56021, empty build folder)
gave the lane 8.63 mW, of which its three SRAM macros took 0.053 mW
(``macro_power_mw`` 0.0526). Their accesses on the same workload and the
typical Liberty energies give 0.575 mW. The difference comes from how
the timer evaluates the macros' clock-pin energy, and it is added back
through sign-off's ``power.macro_mw`` setting from a generated file.

3.1 Cause
---------

Each macro's energy sits on its port clocks, in eight ``internal_power``
groups per port whose ``when`` conditions name the port's MEN, WEN and
REN pins. Sign-off gives the timer a toggle rate and a high fraction for
every net, and the timer takes a condition's probability as the product
of its pins' high fractions, as if the pins were independent. The RTL
drives A_MEN and A_REN of the 2P macro from one net (the read enable),
B_MEN and B_WEN from another (the write enable), and the 1P macro's
A_REN is ``en & ~we``. A 2P read at 2.54% of the cycles is therefore
counted at 0.0254 x 0.0254, or 0.065%.

The activities that sign-off set on the enable pins in r5 are these
lines of ``build/signoff/frd_lane/activity/activity.tcl`` (toggle rate
in 1/s, high fraction)::

    set "::so::activity(u_sram_coef.u_macro.A_MEN)" {1.06756e+07 0.0508147}
    set "::so::activity(u_sram_coef.u_macro.A_REN)" {7.11213e+06 0.0253974}
    set "::so::activity(u_sram_coef.u_macro.A_WEN)" {7.11768e+06 0.0254173}
    set "::so::activity(u_sram_tone.u_macro.A_MEN)" {7.11213e+06 0.0253974}
    set "::so::activity(u_sram_tone.u_macro.A_REN)" {7.11213e+06 0.0253974}
    set "::so::activity(u_sram_tone.u_macro.B_MEN)" {3.56255e+06 0.0127218}
    set "::so::activity(u_sram_tone.u_macro.B_WEN)" {3.56255e+06 0.0127218}
    set "::so::activity(u_sram_track.u_macro.A_MEN)" {4.01249e+06 0.0143947}
    set "::so::activity(u_sram_track.u_macro.A_REN)" {4.01249e+06 0.0143947}
    set "::so::activity(u_sram_track.u_macro.B_MEN)" {3.79955e+06 0.0135682}
    set "::so::activity(u_sram_track.u_macro.B_WEN)" {3.79955e+06 0.0135682}

A_WEN and B_REN of both 2P macros are tied (0 0), and every port clock
has 2.80032e+08 0.499997. With these activities, the product rule over
every input pin's ``internal_power`` groups of the typical views
reproduces the macros' rows of ``power/instances.tsv``, as the table
shows (``make sram-power-evidence`` with ``SRAM_EVIDENCE`` on r5's
sign-off folder). The views that r5's power run loaded
(``power/macro0.lib``, ``macro1.lib``) carry the same clock-pin
energies as the kit's typical files.

============  =====================  ==================  =================
Instance      Product rule (uW)      Of which clock      instances.tsv
              internal               pins (uW)           internal (uW)
============  =====================  ==================  =================
u_sram_coef   31.671                 18.288              31.671
u_sram_tone   8.045                  5.040               8.045
u_sram_track  10.704                 3.161               10.704
============  =====================  ==================  =================

The rest of each row is data input, address and enable pin power
(u_sram_coef A_DIN 12.36 uW), which the timer's rule gives correctly
because those groups depend on MEN alone, and leakage.

3.2 Counts and values
---------------------

``sim/sram_power.sh`` runs the workload (``+test=workload``, 7.142 ns)
on the RTL with ``tb/frd_sram_count.sv`` bound into every macro, and
counts each port's state {MEN, WEN, REN} at each rising edge of its
clock. The run ends at 2,160,253.191 ns, equal to r5's
``workload_ns``, and each port sees 302,471 edges. The high fractions
from the counts equal r5's gate-level activities to the six digits
printed above. ``flow/reports/sram_power.py`` multiplies the counts by
the clock-pin energies, subtracts the product-rule figure from the same
fractions, and divides by the run time. The table gives the lane 0
figures of the whole run.

=============================  ==============  ==============  ==============
Item                           u_sram_coef     u_sram_tone     u_sram_track
=============================  ==============  ==============  ==============
Master                         1P 256x48       2P 256x32       2P 256x32
High fraction A_MEN/WEN/REN    0.05081/        0.02540/        0.01439/
                               0.02542/        0/              0/
                               0.02540         0.02540         0.01439
High fraction B_MEN/WEN/REN    -               0.01272/        0.01357/
                                               0.01272/0       0.01357/0
Reads (MEN, REN)               7,682           7,682           4,354
Writes (MEN, WEN)              7,688           3,848           4,104
Idle edges                     287,101         294,789 (A)     298,117 (A)
                                               298,623 (B)     298,367 (B)
Read energy (pJ)               37.820          26.006          26.006
Write energy (pJ)              48.443          33.450          33.450
Full figure (mW)               0.30689         0.15206         0.11596
Timer, product rule (mW)       0.01829         0.00504         0.00316
r5 row, internal (mW)          0.03167         0.00804         0.01070
Added (mW)                     0.28860         0.14702         0.11280
power.macro_mw (mW)            0.28860         0.12991         0.12991
=============================  ==============  ==============  ==============

The timer figures agree with the clock-pin part of r5's rows (18.288,
5.040 and 3.161 uW). The 2P master takes the mean of tone and track,
so the lane's sum is exact. The three macros are 0.57492 mW in full
against 0.02649 mW from the timer, which adds 0.54843 mW to the lane:
release 2.0's lane is 9.18 mW with the SRAMs counted in full (8.63 mW
as signed off), over its 9.0 mW goal.

3.3 Windows
-----------

The same run gives the two power windows of the rated-rate figures. The
traffic window holds all 3,840 samples of lane 0 in 30,745 cycles, one
sample in 8.01 cycles, which is the rated rate. The read-back window
holds no sample and two host reads per macro.

==================  ========================  ===========  ===========  ===========
Window              Times (ns)                Full (mW)    Timer (mW)   Added (mW)
==================  ========================  ===========  ===========  ===========
Traffic (frames)    1,585,575 to 1,805,153    5.65111      1.87431      3.77680
Read-back           1,805,152 to 2,160,153    0.00051      0.00001      0.00050
==================  ========================  ===========  ===========  ===========

In the traffic window the lane's SRAMs draw 5.65 mW in full, 323 pJ
per sample at 17.5 MS/s (u_sram_coef 3.017, u_sram_tone 1.495,
u_sram_track 1.139 mW). Their values of ``power.macro_mw`` are
1.62813 mW (1P) and 1.07433 mW (2P) for the traffic window, and
0.00021 and 0.00014 mW for the read-back.

3.4 Checks
----------

``make sram-power`` runs the simulation (about 100 s to build, 5 s to
run) and the generator, and compares the values with
``signoff/frd_lane.power_{run,frames,readback}.toml``. The generator
fails on a view whose clock-pin groups do not cover the eight states
exactly once, on a view of another master or corner, and on counts
whose states do not add up to the clock edges or whose edges differ
from the run's cycle count. ``make sram-power-negative`` gives it a 1P
view whose read group names the idle state and expects::

    SRAM POWER FAIL: .../RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib:
    RM_IHPSG13_1P_256x48_c2_bm_bist pin A_CLK: groups 'A_MEN  & !A_WEN & !A_REN'
    and 'A_MEN  & !A_WEN & !A_REN' both hold in state 100

``make sram-power-count-negative`` adds one edge to a count and expects
``states add up to 302472, edges 302471``. All three passed.

The counts come from the RTL. They are taken at clock edges, where the
netlist's enables carry the RTL's values, and the high fractions from
them equal release 2.0's gate-level activities. The data input and
address power is left as the timer gives it, because its MEN and !MEN
groups have nearly equal energies (1P A_DIN 0.2502 and 0.2478 pJ per
toggle), so the shared nets hardly change it. The figures rest on the typical
views alone, whose energies are scalars, and are estimates at the
typical corner. Runs t2 and w21 were made with these values.

4 Power by part
===============

Sign-off's power in func_a at the typical corner on the whole workload
run is given below for release 2.0 as signed off (r5), release 2.0 with
the SRAMs counted in full (p20) and release 2.1 (t2). The top's own
figures are the chip's less its four lanes. The tables were made by
``flow/reports/release_tables.py``.

==================  ==========  ===========  ==========  ===========  ==========  ===========
Part                Lane, 2.0   Top own,     Lane, 2.0   Top own,     Lane, 2.1   Top own,
                    (r5)        2.0 (r5)     full (p20)  full (p20)   (t2)        2.1 (t2)
==================  ==========  ===========  ==========  ===========  ==========  ===========
Clock network (mW)  4.52        2.50         4.52        2.50         4.47        2.47
Registers (mW)      3.65        2.73         3.65        2.73         3.32        2.72
Combinational (mW)  0.41        1.08         0.41        1.08         0.41        1.12
SRAMs (mW)          0.05        -            0.60        -            0.60        -
Pads (mW)           0.00        12.91        0.00        12.91        0.00        12.90
Total (mW)          8.63        19.21        9.18        19.21        8.80        19.21
Chip (mW)                       53.75                    55.94                    54.41
==================  ==========  ===========  ==========  ===========  ==========  ===========

The windows of specification 9.6 give the figures below for both
releases, with the SRAMs counted in full and, for comparison, with the
timer's own SRAM figure (p20 and w21, ``build/windows/LEVEL.WINDOW.SRAM``
of each run).

==================  ==========  ==========  ==========  ==========  ==========  ==========
Figure              Traffic,    Traffic,    Traffic,    Traffic,    Read-back,  Read-back,
                    2.0 timer   2.0 full    2.1 timer   2.1 full    2.0 full    2.1 full
==================  ==========  ==========  ==========  ==========  ==========  ==========
Lane (mW)           15.91       19.68       16.06       19.84       8.29        7.80
Lane SRAMs (mW)     2.13        5.90        2.13        5.90        0.00        0.00
Lane clock (mW)     5.09        5.09        5.30        5.30        4.46        4.37
Lane regs (mW)      4.80        4.80        4.69        4.69        3.82        3.42
Top own (mW)        84.96       84.96       85.01       85.01       11.94       11.93
Chip (mW)           148.58      163.68      149.25      164.36      45.11       43.14
==================  ==========  ==========  ==========  ==========  ==========  ==========

The gains of the two new gates, from the instance tables of p20 and t2
and w21 (``flow/reports/gate_gain.py``, gated registers in 2.0 against
the same registers with their gate and enable register in 2.1, clock
buffers not attributed), are listed below.

==========================  =============  =============  =============
Group                       Whole run      Traffic        Read-back
                            gain (mW)      gain (mW)      gain (mW)
==========================  =============  =============  =============
front_x, front_y            0.163          0.058          0.199
x, y                        0.165          0.040          0.199
==========================  =============  =============  =============

The lane's timer-only figure falls from 8.63 to 8.25 mW on the whole
run. In the traffic window the gates save 0.10 mW on their registers,
but the new layout's clock network draws 0.21 mW more, so the lane is
0.16 mW above release 2.0 there.

5 Timing
========

Sign-off's worst slack by mode and corner is given below for r5 and t2.

======================  ==============  =============  ==============  =============
Figure                  Lane, r5 (2.0)  Top, r5 (2.0)  Lane, t2 (2.1)  Top, t2 (2.1)
======================  ==============  =============  ==============  =============
func_a slow setup (ns)  +0.102          +0.618         +0.030          +0.570
func_a slow hold (ns)   +0.109          +0.208         +0.180          +0.266
func_a typ setup (ns)   +1.306          +1.786         +1.177          +1.945
func_a typ hold (ns)    +0.066          +0.196         +0.129          +0.140
func_a fast setup (ns)  +1.806          +2.091         +1.752          +2.175
func_a fast hold (ns)   +0.033          +0.067         +0.056          +0.076
func_b slow setup (ns)  +1.056          +0.618         +0.842          +0.613
func_b slow hold (ns)   +0.109          +0.424         +0.180          +0.266
func_b typ setup (ns)   +1.971          +2.964         +1.841          +2.965
func_b typ hold (ns)    +0.066          +0.196         +0.129          +0.140
func_b fast setup (ns)  +2.471          +3.082         +2.416          +3.084
func_b fast hold (ns)   +0.033          +0.067         +0.056          +0.076
shift slow setup (ns)   +13.534         +0.813         +13.320         +0.947
shift slow hold (ns)    +0.109          +0.424         +0.180          +0.266
shift typ setup (ns)    +14.450         +4.067         +14.320         +3.939
shift typ hold (ns)     +0.066          +0.233         +0.129          +0.140
shift fast setup (ns)   +14.949         +5.232         +14.895         +5.155
shift fast hold (ns)    +0.033          +0.132         +0.056          +0.076
======================  ==============  =============  ==============  =============

Flat timing in t2 (``make flat-timing``) passed all six cases, worst
setup +0.030 ns (func_a slow) and hold +0.056 ns. The lane's fast-corner
hold by path class in t2 (``make hold-classes``, every mode alike) is
listed below. In r5 the worst was +0.033 ns at the coef SRAM's A_DIN[24]
and register to tone_* +0.214 ns (tone_data[10] from
u_tone.u_rotate.y[14]). With x and y gated, the tone outputs' worst hold
is +0.218 ns, from u_sched.age[18] to tone_valid.

::

    class                    endpoints worst (ns)  endpoint                                     startpoint
    ungated to ungated             821      0.153  u_sched.host_track_write$_DFF_PN0_/SCD       u_sched.host_tone_read$_DFF_PN0_/Q
    gated to ungated               273      0.125  u_track.sin_low[1]$_DFFE_PP_/SCD             u_track.cos_low[0]$_DFFE_PP_/Q
    ungated to gated               865      0.101  u_project.sums_new[30]$_DFFE_PP_/SCD         u_sched.flux_chan_held[0]$_DFFE_PP_/Q
    gated to gated                 434      0.089  u_project.sums_new[20]$_DFFE_PP_/SCD         u_project.coef_hold[40]$_DFFE_PP_/Q
    same gate                     1204      0.107  u_atan.u_vector.angle[6]$_DFFE_PP_/SCD       u_atan.u_vector.front_z[9]$_SDFFCE_PP0P_/Q
    input to register              217      0.091  u_mixer.sample_i[9]$_DFFE_PP_/D              smp_data[21]
    register to tone_*              25      0.218  tone_valid                                   u_sched.age[18]$_DFF_PN0_/Q
    register to output              78      0.224  scan_out[3]                                  u_track.sin_low[9]$_DFFE_PP_/Q
    to SRAM inputs                 163      0.056  u_sram_tone.u_macro/A_ADDR[0]                u_sched.host_addr_held[0]$_DFF_P_/Q
    from SRAM outputs              112      1.799  coef_word[32]$_DFF_P_/D                      u_sram_coef.u_macro/A_DOUT[32]
    to clock gate enables           30      0.329  u_project.g_byte.u_gate_multiplicand.u_cell/GATE u_project.g_byte.gate_multiplicand$_DFF_PN0_/Q
    input to output                  0          -

6 Size and clocks
=================

Sizes and clock figures from sign-off are given below.

===============  ==============  =============  ==============  =============
Figure           Lane, r5 (2.0)  Top, r5 (2.0)  Lane, t2 (2.1)  Top, t2 (2.1)
===============  ==============  =============  ==============  =============
Synthesis cells  19169           5142           18731           5142
Placed cells     22966           10547          22818           10584
Utilisation (%)  61.49           86.28          61.60           86.29
Clock skew (ns)  0.202           2.748          0.171           2.901
Port skew (ns)   0.152           0.896          0.101           0.901
===============  ==============  =============  ==============  =============

The lane has 16 gates (two new), and 749 of its 1,321 registers are
gated. Each new gate clocks 34 registers in one part. Start utilization
is 56.11% (``make check-floorplan``, at most 56.5%), and the outline,
core and 212 pins equal release 1.2's. The top clock report gives
insertion 3.811 ns and skew 0.351 ns for clk_a at the slow corner, with
the lanes as four clock pins. Flat timing, which counts every lane
register, gives 3.780 ns and 0.490 ns (release 2.0: 0.300 ns).

7 Tone and track SRAM clock pins
================================

Release 1.2's +0.025 ns was the clock-tree stage's figure and release
2.0's +0.145 ns the final one. Taken at the same stage the two releases
read +0.021 and +0.052 ns after the tree, +0.123 and +0.335 ns at global
routing, and +0.102 and +0.145 ns at the end. The tone and track clock
pins hang on leaf buffers in the band between the two macros, fed from a
buf_16 below the SRAM column. Metal1 to Metal4 are closed over the
macros, so that net leaves the band at one end and comes back: 1,039.5 um
in release 1.2 and 1,135.4 um in release 2.0, which added a fourth leaf
to it (0.271 against 0.307 ns). The tree builder balances on
straight-line estimates and does not see the detour. The lateness stands,
because it costs no path: release 2.0's read data to registers kept
+0.788 ns of setup and its SRAM input hold +0.198 ns, and the lane's worst
hold is at the coef SRAM, whose clock is early. A patch that moved the
buf_16 and added a repeater gained 0.06 ns and cost 103 hold buffers, and
was not applied. In t2 the tone and track pins sit +0.093 to +0.095 ns
after the register mean and the coef pin 0.049 ns before it (flow's final
clock report).

8 rst_n credit
==============

``make rst-credit`` times rst_n through each lane pin in shift at the
slow corner flat (both netlists and SPEFs) and on the lane view, and
compares the credit needed with the flow's. In t2 every lane needs
0.984 ns against the flow's 1.411 ns (insertion 1.081 ns), so the fixed
0.33 ns term measures -0.097 ns (r5: -0.144 ns). The worst flat path ends
at a clock gate's enable (u_project.u_gate_coef.u_cell_clone1/GATE),
whose clock is earlier than the registers', which is why the term is
negative. The flow's credit is 0.427 ns safe and is kept.

9 Pictures
==========

.. image:: frd_lane_final.png
   :width: 320

.. image:: tamarin_frd_final.png
   :width: 320

The lane of t2 (gates and spare groups drawn with a halo) and the chip of
t2.

10 Own checks and what was not run
==================================

t2's ``make signoff`` ran every own check to its end with none failing:
flat timing (six cases), the top clock report, the floorplan check, the
chip scan, four-state and plan-switch simulations on the final netlists,
the held-reset start on the final netlists (33 runs, with its negative),
the top ECO negatives, hold by class and the rst_n credit with their
negatives. The gate-open check (55 runs and three negatives), the SRAM
power check with two negatives and the window generator's negative run in
CI. The held-reset start on the RTL (gate_check.sh) sees a spurious
time-zero reset in Verilator: its reset negative fails from held1 alone,
and held2 to held4 pass on the damaged RTL. The netlist check guards its
cell models against time-zero events; the RTL check is left as it is and
listed in verification.

11 Hand-off and reports
=======================

On t2's databases ``make handoff`` wrote the hand-off views (38 files and
the manifest). ``make handoff-check`` read them back with 34 of 37
sessions passing. The three that failed are the lane's hand-off view in
the chip at the slow corner in func_a, func_b and shift: the path from
u_lane2/flux_data[16] to u_framer.next_word_q[16] reads 1.637 ns of setup
slack on the hand-off view against 1.837 ns in sign-off, 0.2004 ns apart
against the check's 0.2 ns tolerance. The hand-off views are written from
sign-off's parasitics of each corner, while the lane views that the top's
flow and sign-off read are written from the flow's own extraction
(6_final.spef, the platform's single RC model). The lane's output arcs
are therefore 0.16 to 0.20 ns faster in the flow's views at the slow
corner (flux_data[16] rise 2.839 against 2.996 ns). In release 2.0 the
same difference stayed under the tolerance. Flat timing, which reads
both netlists with sign-off's parasitics, passed every case in t2, and
the top's paths from lane outputs keep at least 1.6 ns of slack on the
hand-off view, so no path fails. The check stays failing as a listed
miss, and the tolerance is not changed. Writing the lane views from the
kit's extraction of each corner needs a new top layout and is left to
the next release.

``make reports`` read every report (runs/tamarin_frd_r2_1_reports.rst),
``make pinlist`` found the pin list equal to the committed one (release
1.2's), and ``make switch-record`` wrote runs/tamarin_frd_switch.rst from
t2's plan-switch run (0 samples lost or repeated in 60 switches, shortest
core-clock phase 3.571 ns).
