.. ===========================================================================
.. integration.rst : chip integration notes
.. ===========================================================================

==============================
tamarin-frd integration notes
==============================

1 Chip
======

tamarin-frd is a 512-channel flux-ramp demodulator on a 2,737 x 2,931 um
die in IHP SG13G2, with a ring of 96 pads: 35 inputs, 29 outputs on 30 mA
drivers, and eight pads each of VDD, VSS, IOVDD and IOVSS. The core runs
from VDD (1.2 V) and the pads from IOVDD (3.3 V). The function, clocking
and power of the chip are given in the specification, its pins, registers
and protocols in the interface document, and every pad's position, cell
and timing in the pin list (doc/pinlist.rst, generated from the layout).
These notes collect what a board and a chip integrator need from them.

2 Clocks
========

The chip takes four clocks at its pads and forwards one. They are listed
below with the edge of their pads.

===========  =====  ==============  ====================================
Clock        Edge   Frequency       Use
===========  =====  ==============  ====================================
``clk_a``    south  140 MHz         plan A core clock, and the scan
                                    shift clock at 25 MHz
``clk_b``    south  112 MHz         plan B core clock
``rx_clk``   west   core clock / 4  RX clock from the card, one transfer
                    (35 or 28 MHz)  on each edge, any phase to the core
``spi_sck``  south  10 MHz at most  SPI, mode 0
``tx_clk``   east   core clock / 4  output, each edge at the centre of a
                                    TX slot
===========  =====  ==============  ====================================

The core clock is a glitch-free mux of ``clk_a`` and ``clk_b``, and
``clk_a`` and ``clk_b`` are asynchronous to each other. Both must run
whenever a plan switch can take place, because if the newly selected clock
is stopped the core clock stops and only ``rst_n`` brings the core back to
``clk_a``. ``clk_b`` must rest low if it stops while it is the core clock,
and while it does not run at power-up. Resting high, its clock gate can
hold the core clock high, and ``rst_n`` then returns the core to ``clk_a``
only once ``clk_b`` falls or runs. The ``rx_clk`` domain leaves reset only
on ``rx_clk`` edges, so ``rx_clk`` must run for RX to leave any reset, and
it must keep running while RX is open. ``tx_clk`` pauses only while the
core clock changes plan, between frames.

3 Reset
=======

``rst_n`` is active low and asynchronous. It is released synchronously,
after two cycles of the clock of each domain, in the core, ``rx_clk``,
``clk_a`` and ``clk_b`` domains. Two CTRL bits reset parts of the chip
while they are 1, and ``spi_cs_n`` high resets the SPI bit logic. Their
effects are summarized below, and the interface document (section 9,
Resets) gives each in full.

=================  ========================================  ============================
Reset              Clears                                    Keeps
=================  ========================================  ============================
``rst_n``          every register, CTRL (plan A, RX closed,  SRAM contents
                   flux records off), the clock mux (to
                   ``clk_a`` once ``clk_b`` is low or
                   running, section 2), TX pins and
                   ``tx_clk``
CTRL.rx_reset      RX capture, both halves of the RX FIFO,   lanes, TX, flux records,
                   the frame being dealt                     host access, SPI registers
CTRL.core_reset    as rx_reset, and the dealer, the lanes'   SRAM contents, SPI registers
                   pipelines, ramp phases and lane           and port, ``tx_clk``
                   registers, TX, the flux framer, a host
                   access in progress
``spi_cs_n`` high  SPI bit counter, shift register and MISO  SPI registers
                   register
=================  ========================================  ============================

After any reset the RX writer discards transfers up to the next
``rx_frame``, and TX stays silent until the first whole frame. No port
accepts a transfer while the logic behind it is in reset. The documents
set no order between VDD and IOVDD at power-up.

4 Bring-up
==========

A transaction on SPI is 32 bits while ``spi_cs_n`` is low: a read bit, a
7-bit register address, 8 ignored bits and 16 data bits, most significant
bit first. ``spi_miso`` is always driven, so the chip must be the only
device on its MISO line. After power-up the host brings the chip up in
these steps:

#. Hold ``rst_n`` low with ``clk_a`` running, and ``clk_b`` too if plan B
   will be used, then release it. A ``clk_b`` that does not run must rest
   low (section 2). ``tx_clk`` starts within five core cycles.
#. Read ID (0x00), which returns 0x7A3D. The first transaction after
   ``rst_n`` needs no SCK edges before it.
#. Load the six SRAM words of every channel in the four lanes through
   HOST_ADDR, HOST_WDATA0 to HOST_WDATA2 and HOST_CMD (interface document,
   section 7). No reset clears the SRAM words, so all of them must be
   loaded before RX is opened.
#. Write RAMP_STEP and GAIN in each lane (``host_sel`` 3).
#. Write CTRL with the plan, ``rx_enable`` and ``flux_enable``. One write
   of plan B with ``rx_enable`` set moves the mux first and then opens RX.
#. Let the card start its frames. The chip takes the first ``rx_frame``
   that comes four or more ``rx_clk`` periods after the write that opened
   RX.

A word access takes five transactions for a 32-bit or 24-bit word and six
for a 48-bit word, including one read of HOST_CMD, so a channel takes 32
transactions. The whole load is 16,384 transactions, which take at least
52 ms at 10 MHz.

5 Plan switch
=============

While RX is open the plan changes only at a marker from the card, so that
the chip switches together with the rate change of the card. The protocol
is given in full in the interface document (section 8, Plan switch), and
its normal sequence is the following:

#. The host writes CTRL with the new plan, ``arm`` set and ``rx_enable``
   kept at 1, and then tells the card to switch.
#. The card sends ``rx_ramp`` high on channel 511 of its last frame in the
   old plan, changes its rate with ``rx_clk`` running, and leaves a gap of
   at least 24 transfers of the new plan before the next ``rx_frame``.
#. The chip deals no further frame, waits until the last tone of the
   marker frame has left, moves the mux and clears ``arm``. The core clock
   and ``tx_clk`` pause for at most four cycles of the new clock inside
   the gap left by the card.
#. The host reads STATUS until ``armed`` is 0, when STATUS[0] shows the
   new plan.

With RX closed, a write of CTRL.plan moves the mux without a marker once
the pipeline is empty. A marker that arrives while ``arm`` is 0 is counted
in STATUS[15:8] and has no other effect.

6 IO supply and board loading
=============================

The supply pads are counted by edge below, from the pin list of the
present ring (6d5d95b). All 29 output drivers sit on the east and south
edges, which carry the TX interface; the south edge's ninth driver is
``spi_miso``.

=====  ============  ===  ===  =====  =====  ================
Edge   Drivers       VDD  VSS  IOVDD  IOVSS  Drivers per pair
=====  ============  ===  ===  =====  =====  ================
east   20            0    0    4      4      5.0
south  9             0    0    3      3      3.0
north  0             6    6    0      0      -
west   0             2    2    1      1      -
=====  ============  ===  ===  =====  =====  ================

The specification asks for one IO supply pair for every four 30 mA
drivers at the TX edges. The present ring has seven pairs at those edges
for 28 TX drivers, one for every four, with five drivers a pair on the
east edge. The specification (section 9.1) estimates the ground bounce of
the 27 TX data outputs switching together into 10 pF: with this ring the
worst IOVSS pad stays within its 0.4 V budget at the fast corner of the IO
library only if the bond wire and lead of each IOVDD and IOVSS pad are
1.3 nH or less. A package of about 5 nH, as usual for a QFP, gives about
1.5 V at that corner. The package must be chosen with this in view, and
the figure confirmed by a transistor-level simulation with the package's
model, which has not been run.

The board loads every output with 10 pF, which the constraints assume in
all three modes. That load is above the Liberty limit of the 30 mA pad
(2.63 pF at the slow corner) but inside its timing tables (up to 30 pF),
and its edge into 10 pF is about 2.5 ns at the slow corner. The
constraints take each input as driven by the kit's ``sg13g2_buf_4`` cell.
The timing at every pin is listed in the pin list (section 3).

7 Test mode
===========

Every register is a scan register. With ``test_mode`` at 1 the test clock
muxes put every register on ``clk_a``, the clock mux is held on ``clk_a``,
the reset synchronizers pass ``rst_n`` straight through, the CTRL reset
bits reach no reset pin, and the SPI bit logic ignores ``spi_cs_n``.
``scan_en`` at 1 shifts, and at 0 the scan registers take their functional
inputs. Both pins are 0 in operation. The 20 chains are listed below with
their lengths in the scan shift simulation of the final netlists of run
s23 (make sim-scan-chip in make signoff at 1461693; the same lengths as
in runs s20 and s23t).

==========  ===================  ====================  ===========
Chains      Scan in              Scan out              Length
==========  ===================  ====================  ===========
0 to 15     ``rx_data[15:0]``    ``tx_tone[15:0]``     327 to 330
16 to 19    ``rx_data[19:16]``   ``tx_tone[19:16]``    364 to 373
==========  ===================  ====================  ===========

Chain k runs from ``rx_data[k]`` to ``tx_tone[k]``. Chains 0 to 15 pass
through the lanes, four each (``u_lane0`` holds chains 0 to 3), and chains
16 to 19 hold the top's own registers. Shift runs at 25 MHz on ``clk_a``
with 10 ns of input and output delay at the scan pins, so a load of the
longest chain takes 14.9 us. Shift is the only test mode with constraints,
so capture with ``test_mode`` at 1 is not timed. No test patterns are part
of the hand-off.

8 Hand-off views
================

``make handoff`` writes the views below from the final databases of both
levels and from sign-off's netlists and parasitics into build/handoff/.
Each view is read back in the tool that uses it (make handoff-check). The
results below are those of the release run s23 (make signoff at 1461693
from an empty build folder, views written and read back at 1461693;
runs/tamarin_frd_handoff.rst). The chip's
Liberty is held to its netlist's port slack within 0.05 ns, the lane's to
the chip's paths through the lane pins within 0.2 ns, since the chip's
sign-off read lane views whose pin capacitance is about 9% lower than the
lane's own extraction.

=======================  =========================  ====================================  ===========================
View                     Files                      Checked against                       Result on s23's build
=======================  =========================  ====================================  ===========================
GDS of the filled chip   gds/tamarin_frd.gds,       the files that sign-off read; in      pass: equal; one top cell;
and of the lane          gds/frd_lane.gds           KLayout, the top cell, the outline    outline = die area; 68 and
                                                    and the pin names                     214 pins = netlist ports
LEF of the chip and the  lef/tamarin_frd.lef,       the macro name, the outline and the   pass: outlines 2737 x 2931
lane                     lef/frd_lane.lef           pin names against the netlist         and 953.28 x 956.34 um
Liberty of the chip and  lib/LEVEL_MODE_CORNER.lib  in sta, the port slacks of the        pass: chip within 0.035 ns
the lane, slow, typical                             level's netlist with its parasitics   (limit 0.05), lane within
and fast, for each mode                             and the mode's constraints            0.173 ns (limit 0.2)
Verilog netlists,        verilog/LEVEL.v,           sign-off's layout netlists; in sta    pass: equal; 5,974 lane and
without and with supply  verilog/LEVEL.pg.v         with the SPEF and constraints,        about 7,150 top paths off
pins                                                sign-off's slack on every path        the lane pins, 0.000 ns off
SPEF of both levels at   spef/LEVEL_CORNER.spef     sign-off's extraction (copies), read  pass, as above
each corner                                         with the netlists as above
SDC of the three modes   sdc/LEVEL_MODE.sdc         the signed-off mode files in sdc/     pass: equal
for both levels
Manifest                 MANIFEST.csv               every file present and not empty,     pass: 38 of 38 files
                                                    with its generator, run, commit and
                                                    size
=======================  =========================  ====================================  ===========================

make handoff-check-negative sees the check fail on a chip LEF with a
wrong outline and on a chip Liberty whose hold arcs were made setup arcs.

9 Open items
============

Release 1.2 is signed off. ``make signoff TOP_RECORD= ECO1_RECORD=`` on a
clean clone of f73ea2c with an empty build folder gave SIGNOFF PASS at
frd_lane, tamarin_frd and the ECO configuration, with the committed rows
compared. Release 2.0 passed sign-off on sign-off's own SRAM figure (runs
r4 and r5); with the SRAMs counted in full its lane is 9.18 mW (run p20).
Release 2.1's rows come from run t2, and run r21 compared them. Release
2.2's rows come from run t3, and run r22 compared them (README, Status).
Release 2.3's rows come from run a3. The items still open are listed
below with their figures.

===================================  ========================================  ====================
Item                                 Figure                                    Run
===================================  ========================================  ====================
IO supply pads at the TX edges       one pair for four drivers; bond wire and  specification 9.1
                                     lead of each IO supply pad at most
                                     1.3 nH; no package chosen and no
                                     transistor-level simulation run
Surviving mutants                    sign-off's mutant check passes with six   t3, CI
                                     survivors at the top (14, 16, 25, 97,
                                     111, 113) and four at the lane (0, 6,
                                     93, 108), each the same mutant as one
                                     answered before (doc/verification.rst,
                                     section 2.8)
rst_n credit at the lane pins        The ECO rounds bound rst_n at the lanes'  t3
                                     reset pins by 7.142 ns less a credit:
                                     the lane view's insertion plus a fixed
                                     0.33 ns. ``make rst-credit`` measures
                                     the credit needed flat: 0.812 to
                                     0.860 ns per lane against 1.411 ns
                                     given, so the term measures -0.269 ns
                                     (t2: -0.097 ns) and the bound is
                                     0.551 ns stricter than needed. The
                                     term is kept.
SRAM power                           counted in full from RTL counts and the   specification 9.5
                                     typical views alone; estimates
Tone and track SRAM clock pins       +0.093 ns after the lane's register mean  t2
                                     (a clock net that detours round the
                                     band); no path is short of slack, left
                                     as it is (runs/tamarin_frd_r2_1.rst,
                                     section 7)
Lane views against sign-off          The flow's lane views come from the       t2, t3
                                     platform's extraction and not the
                                     kit's. The lane's hand-off view in the
                                     chip reads paths through the lane pins
                                     up to 0.1879 ns off sign-off at slow
                                     (tolerance 0.2 ns), so make
                                     handoff-check passes 37 of 37 sessions
                                     in t3; in t2 one path read 0.2004 ns
                                     and it passed 34 of 37. Flat timing
                                     passes in both.
TM2.bR in sign-off's DRC             The kit writes TM2.bR as a separation     base, a1, a2
                                     from the wide TopMetal2 lines, which
                                     KLayout does not report between two
                                     wide lines, so sign-off's DRC passed
                                     34 faults of release 2.2. ``make
                                     drc-recommended`` measures them too and
                                     stands in.
Antennas behind macro pins           Sign-off's antenna check reads the lane   base, a1, a2
                                     abstract and the SRAM LEFs, whose wires
                                     and gates it does not see. ``make
                                     antenna-strict`` reads the flat GDS and
                                     stands in. Its faults follow the route:
                                     a lane net whose driver joins only on a
                                     higher metal has no diode of its own.
Via cuts at the minimum space        The kit's Magic input, which sign-off's   a2
                                     LVS reads the layout with, merges two
                                     nets' via cuts that stand 0.22 um apart
                                     into one contact and reports a short.
                                     The lane's ECO rounds route such a net
                                     again (flow/frd_lane/cut_pairs.tcl).
                                     The top has no such step, and its LVS
                                     found no such pair in a1 and a2.
Held-reset start on the RTL          gate_check.sh's held start sees a         damaged-RTL probe
                                     spurious time-zero reset in Verilator:
                                     its reset negative fails from held1
                                     alone. The netlist check
                                     (``make sim-held-netlist``) guards its
                                     cell models and fails on its negative.
===================================  ========================================  ====================

The items of release 1.x that release 2.0's flow settles are listed
below.

===================================  ====================================================================
Item                                 Change
===================================  ====================================================================
Lane fill stamp                      flow/common/stage.sh stamps each stage by the content of its
                                     inputs, each named without the clone's or the build folder's
                                     path, so a build folder works in any clone.
rst_n credit read by script          The fixed 1.45 ns credit is replaced by the lane view's clock
                                     insertion plus the 0.33 ns term above.
Hold in the ECO rounds               After every round the chip is extracted again and its hold is read
                                     at the fast corner in func_a, func_b and shift, and the stage stops
                                     on a negative hold (flow/tamarin_frd/top.mk). ``make
                                     top-eco-negative`` shows the check failing with func_a's hold
                                     uncertainty raised to 2 ns.
Global routing above lane 3          The overflow left on release 1.2's top lay under the core grid's
                                     TopMetal1 strap pair at x 1,435.8 to 1,447.8 um, whose via stacks
                                     on every row rail across the spine take Metal3 and Metal5 tracks.
                                     The top's Metal5 reserve for global routing is cut from 0.15 to
                                     0.05 at that stage (flow/tamarin_frd/route_setup.tcl), and the
                                     overflow on release 1.2's placed top then clears in 5 of the 30
                                     passes instead of 28.
===================================  ====================================================================

10 Releases
===========

Release 1.1 is the chip of run s23. Release 1.2 is the same chip with the
host clear of the sticky status (interface, section 11), added as ECO 1,
which changes only the chip top's logic around STATUS and FLUX_COUNT.
The die, the ring, every pin and its position, the lanes and the clock
tree's cells stay as released. Release 1.2 is rebuilt from its own
commit, f73ea2c, whose ECO stage makes its chip databases and hand-off
views. HEAD no longer holds the ECO stage. The views of each release are
listed below.

===================================  ==========================  =================================
View                                 Release 1.1                 Release 1.2
===================================  ==========================  =================================
Lane GDS, LEF, Liberty, netlist,     run s23                     run s23 (unchanged)
SPEF
Chip GDS, netlists, SPEF, Liberty    run s23                     ECO 1 databases and sign-off
                                                                 (make eco1-handoff at f73ea2c,
                                                                 run s25)
Chip LEF                             run s23                     written from the ECO chip; same
                                                                 outline and pins
Pin list (doc/pinlist.rst)           run s23                     unchanged: make pinlist on the
                                                                 ECO chip's DEF gives the same file
Registers                            STATUS, FLUX_COUNT read     STATUS, FLUX_COUNT R, W1C
                                     only
Scan chain 19                        373 shifts                  370 shifts (three registers of
                                                                 the old overflow level removed)
===================================  ==========================  =================================

A host program written for release 1.1 runs unchanged on release 1.2
unless it writes STATUS or FLUX_COUNT with a clearing bit set. Release
1.1 ignored such a write, and release 1.2 clears the selected fields.

Release 2.0 is a new base-layer revision with the clear in its RTL, clock
gates in the lanes and the top, and spare cells at both levels. It keeps
release 1.2's die, lane outline, pins, pads, clocks, modes, names and
function. Its hand-off views are written by ``make handoff`` from its
own databases.
