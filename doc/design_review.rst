.. ===========================================================================
.. design_review.rst : plan review findings and their coverage
.. ===========================================================================

==========================
tamarin-frd design review
==========================

1 Scope
=======

The plan was reviewed before design work by readers who had no part in
it and were given only the requirements and the plan. They worked
concrete cases through it (area and pin counts against the floorplan,
timing budgets across boundaries and corners, clock and power plans, and
the design's own hazards) and reported only faults that a case shows. A
second reading of the plan and the requirements added R14 to R16, and
the plans of releases 2.0 and 2.1 were read in the same way, which added
R22 to R26 and R27 to R31. R32 and R33 are faults of release 2.1's RTL
found after its sign-off, and R34 to R36 faults of release 2.2's layout
and tests. Each fault was fixed in the specification as
stated below.

2 Findings
==========

The findings, their fixes and the test or run that covers each are given
in the following table. The last column names what has been run; a row
that names a test still to be written says so.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``rx_ramp`` on chip channel 0 reaches only u_lane0, so 384 channels
       never reset their ramp phase or produce flux.
     - high
     - ``rx_ramp`` counts only with ``rx_frame``. The dealer latches it
       and sends it with every sample of the frame, and each lane acts at
       its local channel 0.
     - Top testbench, workload run: ``rx_ramp`` with the frame flag on
       chip channel 0 only, every tone and all 512 flux words of both
       records compared with the model (ramps run: every record carries
       512 words). Passing.
   * - R2
     - A one-transfer frame gap moves each lane's next sample by 2 cycles
       against a fixed 8-cycle slot grid, so the loop latency reaches 38.
     - high
     - Samples reach lanes on even cycles. The lane schedule restarts
       per sample, reads on even and writes on odd cycles, each within
       an 8-cycle window. Host and framer use idle cycles.
     - Top testbench, gaps runs in both plans (gaps of 1, 2, 3, 5 and 17,
       latency of every sample), with the port conflict assertion in
       frd_sram_2p. Passing.
   * - R3
     - A host write lands between a channel's read and write-back and is
       overwritten, and a same-word access on the two ports of a 2P
       macro returns undefined data.
     - medium
     - Host writes to lane-rewritten words are held while the channel
       is in flight. Port A only reads and port B only writes, and no
       access targets the word the other port touches in that cycle.
     - Top testbench, host_race run (tone-phase writes at every cycle
       from 24 before to 24 after the visit). Passing.
   * - R4
     - 512 words of 32 bits at one bit per core cycle take 16 frames, so
       a ramp every 8 frames overwrites half a record.
     - medium
     - Record of a 32-bit header and 512 words of 24 bits (12.03
       frames). Periods of 13 frames or more are carried whole, and a
       sooner ramp ends the record and sets the overrun bit.
     - Top testbench, ramps run (periods of 2, 8, 13 and 32 frames, every
       header and overrun bit). Passing.
   * - R5
     - In the frame after a ramp reset every channel needs an
       arctangent, but the CORDIC is shared with the loop.
     - medium
     - The arctangent has its own CORDIC with one result per sample
       period.
     - Top testbench, ramps run (ramp every second frame, latency and
       flux). Passing.
   * - R6
     - The chip and the card switch plans at different frame
       boundaries, so 102 surplus samples meet a 16-entry FIFO, or dead
       time stretches tx_clk inside a frame.
     - high
     - In-band marker. The armed chip stops dealing, waits for the last
       tone, then switches. The card leaves a gap of at least 24
       transfers.
     - Top testbench, plan_switch run (20 armed switches). sim-switch on
       the placed netlists: 60 switches, shortest core phase 3.571 ns, no
       sample lost or repeated. Passing.
   * - R7
     - Resetting one half of the RX FIFO shows the reader 21 entries or
       moves five Gray bits at once, and a held reset resumes mid-frame.
     - high
     - Either reset bit resets the whole FIFO in both domains, the
       writer waits for both halves, and transfers are discarded up to
       the next ``rx_frame``.
     - Top testbench, reset_parts run (each reset alone at channels 0,
       255 and 511). Passing.
   * - R8
     - A spi_sck reset synchronizer needs two SCK edges to release, so
       the first two bits after reset are lost.
     - high
     - The SPI bit logic is reset by ``rst_n`` and while ``spi_cs_n`` is
       high. Registers live in the core domain.
     - Top testbench, reset_chip run, and sim-fourstate on the RTL (first
       transaction after ``rst_n``). Passing.
   * - R9
     - Case analysis on the mux select does not pass the enable
       synchronizers, so clk_b reaches every core register in func_a.
     - high
     - Only the active clock reaches the core, by case analysis inside
       the mux (see R15 for where the constant is set).
     - make check-clock-mux on the synthesized top: no core register is
       reached from clk_b in func_a (448 on clk_a), nor from clk_a in
       func_b. Passing.
   * - R10
     - 10 pF on the 30 mA pad exceeds its Liberty capacitance and slew
       limits.
     - high
     - Each output pad pin is listed as a macro pin with the board load
       as its reason, held to its table range.
     - Sign-off electrical check of the routed top in run s14
       (e780e89): the 29 output pad pins are listed with their board
       load, which is held to their delay tables; no output pad pin fails
       capacitance. Passing for the output pads.
   * - R11
     - The pad ring left out the 70 um bond pad, so the die was 60 um
       short per axis and lane utilization would rise to 59%.
     - high
     - The die is the core plus 360 um per side.
     - Top floorplan check in CI (IO cells outside the core, aspect,
       channels). Passing.
   * - R12
     - STA takes every core edge as a TX launch, so the hold check
       against -4.0 ns fails on all 27 TX outputs.
     - medium
     - TX output registers run on ``tx_clk_launch`` (core divided by 2).
     - Fast-corner hold to ``tx_tone`` in both functional modes: +2.65
       ns (A) and +4.44 ns (B) on the synthesized top with ideal clocks.
       On the routed top of run s14 (make reports on its sign-off), the
       27 TX outputs hold by +2.204 ns (A) and +3.990 ns (B) at fast.
       Passing.
   * - R13
     - SRAM input hold of 0.85 to 1.05 ns at slow needs about two delay
       cells on each used input, which neither the cell estimate nor the
       60 um band included.
     - medium
     - One read and one write port with the mask tied, two delay cells
       per input budgeted, band halo by script.
     - Lane sign-off in run s14 (make signoff from an empty build
       folder): hold +0.077 ns at fast in every mode, SRAM inputs
       included. Passing.
   * - R14
     - The dealer can find the FIFO empty inside a frame when a pointer
       is caught one core cycle late or channel 0 is the second half of
       an entry after an odd gap. TX has no valid pin, so every later
       tone lands on the wrong channel.
     - high
     - A frame is dealt only once enough of it is in the FIFO to cover
       the synchronizer's phase, and the wait is charged to the latency
       margin.
     - Top testbench, gaps runs with odd gaps and rx_clk phase steps,
       and the dealer's hole assertion. Passing.
   * - R15
     - Case analysis on the mux's gate enables removes the setup and hold
       checks from each enable register to its clock gate, so a late
       enable can clip a core clock pulse with every report clean.
     - high
     - Both enables stay free. In each functional mode the OR input fed
       by the inactive gate is held at 0.
     - make check-clock-mux: both enable-to-gate checks timed in func_a
       and func_b (setup +6.43 and +8.16 ns, hold +0.29 and +0.37 ns on
       the synthesized top, ideal clocks). The same check fails on the
       plan's first constraints (tests/cases/bad_clock_mux.tcl).
   * - R16
     - After ``rst_n`` during plan B the mux returns to a fixed clock and
       the chip accepts frames at the wrong rate, leaving holes or
       overflowing the FIFO.
     - high
     - The mux resets to clk_a and RX stays closed until the host selects
       the plan, which then moves the mux without a marker.
     - Top testbench, plan_switch run (starts with RX closed while the
       card is already at plan B). Passing.
   * - R22
     - The lane's worst path (u_track.word_hold to u_track.phase_sum,
       +0.048 ns at slow in release 1.2) joins registers that load at
       different slot ages. Behind two gates its launch and capture
       clocks split above both, and 5% OCV on two branches of about
       0.5 ns costs about 0.05 ns. Separately built subtrees were left
       0.40 to 0.44 ns apart in earlier runs.
     - high
     - Registers joined by a path with less than 0.3 ns of setup slack
       in release 1.2 share one gate or stay ungated together
       (specification, section 6.2). The tracking filter chain stays
       ungated. The lane tree is built with balanced levels, and each
       gated branch's mean insertion is reported against the ungated
       mean.
     - Lane sign-off setup at the slow corner, and the CTS clock report
       of the gated branches. Run r4: +0.102 ns at slow in func_a, on a
       tracking filter path as in release 1.2, and every gated branch
       within -0.041 to +0.060 ns of the ungated mean.
   * - R23
     - A gate whose enable comes only from a register stays closed in
       reset. Where the core reset synchronizer powers up at 0, the lane
       reset has no falling edge, so a gated register with an
       asynchronous reset (u_ramp.rho, the ramp step and gains) keeps its
       power-up value in gate simulation and the first frames' tones
       differ.
     - high
     - Each gate enable is the registered decode ORed with the inverted
       local reset, and the reset path to the enables is timed in every
       mode. Gate simulation starts from random and all-ones values.
     - ``make gate-check``: every bench run from zero, all-ones and
       held-reset random starts, with every gate checked open in reset
       and at every release 1.2 load. Passing on the RTL (55 runs).
       ``make gate-check-reset-negative`` fails on a frame gate without
       its reset term. Sign-off's gate simulation from random and
       all-ones starts passed at both levels in run r4 (16 and 22
       items).
   * - R24
     - The lane floorplan sizes the lane from cell area at 56% and
       spreads its pins across its width. Spares and gates grow it past
       the locked 911,660 um2 and move pins by up to 4.5 um, and in a
       fixed outline a start utilization of about 54.9% fails the
       56 +/- 0.5% check.
     - high
     - The lane keeps release 1.2's outline, core and pin places, taken
       from release 1.2 and not derived again. The floorplan check
       compares them exactly and holds start utilization at or below
       56.5%.
     - ``make check-floorplan`` with its release-pin negative (a pin
       moved by one track) in ``make check-negative``. Passing in run
       r4: 212 pins, outline and core equal to release 1.2's, start
       utilization 56.34% of the lane.
   * - R25
     - Scan stitching takes every cell with scan pins, and the floorplan
       and scan shift checks require every scan register on a chain, so
       a spare scan register either joins a chain or fails the checks.
     - medium
     - Spares are named spare_*, stitching skips them, and the checks
       count them apart and require them off the chains with every
       input tied.
     - ``make check-floorplan`` and ``make sim-scan-lane`` and
       ``sim-scan-chip``, with the spare negatives (a spare register
       spliced into a lane chain) in ``make check-negative`` and
       ``make sim-negative``. Passing.
   * - R26
     - The top already gates 141 of its 443 core sinks, so the chip's
       saving must come from the lanes. With lanes at 9.5 mW the chip
       would be about 59.3 mW, over a 58.0 mW goal, and a lane goal of
       9.5 mW would pass with a quarter of the planned gates missing.
     - medium
     - Goals of at most 9.0 mW per lane and 57.5 mW for the chip, from
       the register classification and release 1.2's per-instance
       power (specification, section 9.3).
     - Sign-off power at both levels against both goals. Run r4: lane
       8.63 mW, chip 53.75 mW.
   * - R27
     - A power window set in the release configuration makes the goal's
       figure the rated-rate one, and the lane then fails 9.0 mW. A
       second configuration that includes the release one cannot set
       other SRAM values, because an included setting cannot be changed,
       and it inherits the goal. The top counts a lane from the newest
       report on the same lane GDS in the sign-off folder, so a window
       run of the lane there is counted four times in the next top run,
       or the top's window counts the lanes at their whole-run figure
       (chip low by 42 mW in the traffic window on release 2.0's
       figures).
     - high
     - The release configurations keep their settings in a shared
       include (signoff/frd_lane.common.toml,
       signoff/tamarin_frd.common.toml). Each window is a configuration
       of its own, run with ``--only power`` and an ``--out`` outside the
       release's sign-off folder, with its own SRAM values and, at the
       top, ``power.macro_mw.frd_lane`` at the lane's figure for the
       same window. The windows are fixed times stated in the
       specification (section 9.6).
     - ``make power-windows`` into build/windows, and
       ``power-windows-negative``, which fails on a lane report without
       a power figure. Run p20 on release 2.0's databases: lane 19.68 mW
       and chip 163.68 mW in the traffic window. Run w21 on release
       2.1's t2 databases: lane 19.84 mW and chip 164.36 mW in the
       traffic window, reports under build/windows named in the run
       record (runs/tamarin_frd_r2_1.rst, section 4); the release run's
       power and record items were made before them, in t2, and run r21
       compared the record.
   * - R28
     - ``power.macro_mw`` is added on top of the timer's own figure, so
       adding the full Liberty count counts the timer's part twice, and
       taking the higher of the 2P master's two instances counts track
       at tone's rate. The lane would be 9.24 mW instead of 9.18 mW on
       the whole run, and its SRAMs 7.89 mW instead of 5.65 mW at the
       rated rate.
     - medium
     - Each master's value is the count less the timer's own clock-pin
       figure from the same activities by the product rule, and the 2P
       master takes the mean of its two instances (specification,
       section 9.5).
     - ``make sram-power`` (values equal to the committed files) and
       ``sram-power-negative`` (a wrong energy table), the target
       passing and the negative failing as expected. The script's
       figures against the lane's instance table in the run record.
   * - R29
     - A gate on the rotation CORDIC's x, y and back_residual (50 bits,
       0.5 mW) takes back_residual, which has a +0.280 ns path from
       u_sched.age and must stay ungated under the 0.3 ns rule. x and y
       alone save about 0.3 mW and leave the lane at about 8.96 mW, a
       margin of 0.045 mW.
     - medium
     - The new layout gates x, y and front_x, front_y (about 0.3 mW each
       on the whole run) on two gates of their own, and both residuals
       stay on the lane clock (specification, sections 6.2 and 6.3).
       Each gain is stated for the whole run and the rated rate.
     - Lane sign-off power against 9.0 mW with the SRAMs counted in
       full: 8.80 mW in run t2 (front_x, front_y gain 0.163 mW and x, y
       0.165 mW on the whole run, 0.058 and 0.040 mW at the rated rate).
       ``make gate-check`` passing on the RTL with the new gates, and
       ``gate-check-rotate-negative`` failing as expected.
   * - R30
     - The plan said that the rest of the workload run waits for flux
       records. The run is 73% SPI programming, 10% traffic and 16% SPI
       read-back, and the second record ends before the traffic does,
       so there is no quiet stretch.
     - medium
     - The phases are stated with their times, and the window with no
       samples is the read-back, stated as what it contains
       (specification, section 9.6).
     - The phase report of ``make sram-power`` on the workload run, and
       the window times in the specification, which the target checks
       against the committed files.
   * - R31
     - A small case of one SRAM macro read by sign-off's power commands
       would be a test of sign-off's own check on a reduced stand-in,
       which the project does not write.
     - medium
     - The cause is shown from the lane's own sign-off outputs: the
       activities on each macro's enable pins and the macros' rows of
       the instance table, which the product rule reproduces.
     - The run record's SRAM section (``make sram-power-evidence`` on
       run r5's sign-off folder).
   * - R32
     - A lane at SHARE 4 or 5 loads kh into the multiplier at two steps of
       a visit, so a GAIN write whose host_req rises 7 cycles after the
       channel's sample updates a1 with the old kh and b1 with the new
       one, an outcome that interface section 10.1 does not list.
     - medium
     - kh is loaded once a visit, at step 1, as the SHARE 6 to 8 path
       already did. No other lane register is read twice in a visit
       (kf once at error_load, RAMP_STEP once a frame). The chip's lanes
       (SHARE 8) are unchanged.
     - ``make sim-lane-gain`` at SHARE 4, 5 and 8 (host_req from 3 to 11
       cycles after the sample, the coefficient word against the
       reference model's word for one kh), and
       ``sim-lane-gain-negative``, which restores the double load and
       fails at SHARE 4 and 5. Both in ``make ci``.
   * - R33
     - The TX output registers are clocked by tx_clk_launch, which a
       core-clock register makes, and their inputs change on the same
       core edges. In zero-delay simulation the order of events decides
       what they take: Verilator sends each tone one slot earlier than
       the chip, and Icarus sends no ``tx_frame`` pulse at all (0 of 16
       frames in ``sim-tx-frames``). The
       loop latency of releases up to 2.1 (26.39 cycles) was the race's
       value.
     - high
     - TX hold registers take the merge and framer outputs on the core
       edges between launch edges, through their own clock gate, so the
       output registers' inputs are stable at every launch edge
       (specification, section 4.2). The RTL then shows the chip's
       timing, 28.39 cycles on the workload run.
     - ``make sim-tx-stable`` (a bound check that u_tx_out's inputs never
       change on a launch edge, in the top bench in Verilator) and
       ``sim-tx-frames`` (a four-state Icarus run counting ``tx_frame``
       pulses), each with a negative on an RTL copy without the hold
       registers. All four in ``make ci``. Sign-off of both levels in
       run t3.
   * - R34
     - The chip's Metal2 wire on a lane pin joins the gates behind the
       pin on Metal2 alone, while the lane's driver, or the chip's diode
       some microns from the pin, joins the net only on a higher metal.
       Release 2.2's GDS breaks the antenna ratio at smp_data[10] of all
       four lanes (216 to 219 against 200), which neither level's
       antenna check sees, since the lane abstract has no antenna
       figures.
     - high
     - Diodes inside the lane beside every pin, every gate behind an
       input pin and every SRAM input, added again after each repair
       (specification, section 8.2), beside the chip's own diodes at the
       lane pins.
     - ``make antenna-strict`` on the chip's GDS (the kit's antenna deck
       with a diode or driver counted only from the metal that joins it)
       in make signoff's own checks, with a negative on a generated
       inverter and wire.
   * - R35
     - The TopMetal2 ring and strap pairs (10 um, 2 and 4 um apart) and
       the supply pad stripes (3 um apart) break TM2.bR, which the kit's
       deck does not report between two wide lines, so sign-off's DRC
       passes them.
     - medium
     - Ring, straps and pad stripes 5 um apart (specification, section
       9).
     - ``make drc-recommended`` (the kit's TopMetal2 table with TM2.bR
       also measured between two wide lines) in make signoff's own
       checks, with a negative on two generated lines 4 um apart.
   * - R36
     - A read that samples its register again at every SCK edge up to the
       15th returns the right value for a register that holds still, so
       the inverted read request condition of frd_spi_slave passed every
       test.
     - medium
     - A check of the sample time at the pins: STATUS read while an RX
       frame starts and ends after the eighth edge.
     - ``make sim-spi-read`` and its negative in ``make ci``, and the
       sign-off fault spi_read_every_edge.

3 Closure items
===============

The items raised after the first sign-off of both levels are listed below
with the test or run that covers each, in the same way.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Item
     - Fix
     - Covered by
   * - Shift-mode hold at the RX pins against the RX setup window
     - Lines on every RX pin sized from shift hold at both corners, an
       rx_clk line as long as the middle data line ahead of the RX test
       mux, and a shift-hold pass on the shift constraints alone
       (specification, section 6.1).
     - Runs s9 to s11 (runs/tamarin_frd_closure.rst): RX func_a setup
       +3.137 ns and hold +2.441 ns at fast; shift hold -0.055 ns on two
       endpoints at fast. The ECO stage's delay lines closed the last
       shift holds: shift hold passes in the top's sign-off of s13.
   * - Metal coverage over the lanes and off-grid pad straps (DRC)
     - Lane metal fill stage; pad straps rounded to the 5 nm grid.
     - runs/tamarin_frd_drc.rst: lane DRC in sign-off passes on the
       filled GDS, chip density deck 0 markers on a scratch merge,
       0 of 28,930 strap boxes off the grid. In s13's top sign-off the
       density, wells and three further decks gave 0 markers; the rest
       had not ended. The top's drc passes whole in s14 and s20.
   * - Gate simulation of the final top netlist
     - SRAM wrapper assertion waits for reset; bench judges TX after
       ``rst_n``.
     - Sign-off gatesim at both levels on the rebuild's netlists (16 of
       16), and on s14's and s20's synthesized and final top netlists
       (16 of 16).
   * - Assertions firing from random starts in frd_merge, frd_dealer and
       frd_flux_framer
     - Each check skips cycles in reset; no design fault was found.
     - make rtl-random in CI (32 runs from four seeds), and
       rtl-random-negative.
   * - Flow repair chasing test-mux paths at the core period
     - The flow's constraints hold test_mode only at the four test clock
       mux selects and the lanes' pins (f9a0794); scan_en is free (3d589c4).
       Held at their ports, they left the scan enables unbuffered (s10)
       and the rst_n paths through the reset bypasses untimed (s9, s13).
     - Runs s9 and s10: tree-stage repair 88 s to 12 s; s13: slew
       misses from 1,540 pins to 2. With the test_mode change, s16's
       routed chip met shift setup by +0.301 ns before any ECO round
       (s14: -0.725 ns); s20 signs it off at +0.276 ns.
   * - Last misses on the routed chip
     - ECO stage (flow/tamarin_frd/eco.tcl): rounds at extracted
       parasitics, one mode each, taking turns.
     - Trial on s10's chip and runs s13 to s15
       (runs/tamarin_frd_closure.rst, section 7); buffers at slewing RX
       pads and beside weak gates on short paths, tried on s14's chip
       (section 9): dealer's bus gate -0.069 to +0.50 ns, RX pad slew
       1.238 to 0.775 ns at extracted parasitics. Run s20 (``make
       signoff`` from an empty build at a707073, section 11): SIGNOFF
       PASS at both levels, func_a setup +0.353 ns, shift setup +0.276 ns,
       hold +0.042 ns at fast, DRC and LVS clean.
   * - Shift-mode rst_n bound seen flat (found in s20)
     - The lane's view credits the lane's clock insertion to the rst_n
       recovery arc, while the bound ignores clock latency, so the ECO
       stage's shift rounds bound rst_n at the lanes' reset pins 1.45 ns
       tighter (1461693); they size the reset bypass gates. The same
       bound in the flow SDC (973c8b4) made global routing overflow and
       slowed the clock wiring, and was withdrawn.
     - make flat-timing on s20's databases: -0.299 ns at slow on 100
       lane scheduler reset pins. On s23's (make signoff from an empty
       build folder at 1461693) and s23t's: all six cases pass, shift at
       slow +0.370 ns (runs/tamarin_frd_closure.rst, sections 12 and 13).
   * - Own scripts reading other views than sign-off
     - flow/common/views.tcl gives sign-off's Liberty views to flat
       timing, the clock report, the clock mux check, the reports and
       the hand-off.
     - make check-clock-mux, make top-clock-report and one flat-timing
       case run on the rebuild's databases with the shared views.
   * - IO supply pairs at the TX edges
     - Ring with one pair for every four TX drivers; bond inductance of
       at most 1.3 nH per IO supply pad (specification, section 9).
     - make pinlist on the new ring (runs s10 and s20); the top's
       sign-offs of runs s14 and s20, on that ring, pass drc, lvs and the
       antenna check.
   * - Only 16 channels compared exactly
     - Backdoor image through the testbench's own SRAM models; the
       workload run compares all 512 channels.
     - Sign-off bench, mutants and coverage (doc/verification.rst,
       section 1.1) and the lane's sign-off in s10.

4 ECO 1 hazards
===============

ECO 1 (host clear of the sticky status, interface section 11) changes a
released chip. Its hazards are listed below with the test or run that
covers each. The bench runs named here are the ECO's own (clear_status,
clear_resets and clear_switch), on the patched copy of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Hazard
     - Handling
     - Covered by
   * - Clear against an event in the same or a nearby core cycle
     - The flag takes ``(flag & ~clear) | event`` and the marker count
       restarts at 1 when a marker comes with the clear, so an event in
       the clearing cycle or later is kept.
     - clear_status sweeps the clear from 8 cycles before to 8 after a
       marker and around each overflow, and fails on release 1.1's RTL.
       The bench places an event only to within about two core cycles
       from the pins, so a design that lost an event in exactly the
       clearing cycle would pass: listed in doc/verification.rst,
       section 3.
   * - The overflow's crossing into the core
     - STATUS[3] takes the change of the drop toggle after the dealer's
       two-stage synchronizer, already a listed crossing; the old
       overflow level and its synchronizer are removed.
     - signoff crossings on the ECO chip (tamarin_frd_eco1 in runs e1 and
       s25);
       equiv of the ECO netlist against the patched RTL's synthesis.
   * - A reset after a clear sets the flag again
     - The event is taken only while rx_hold is 0, which CTRL.rx_reset
       and CTRL.core_reset both set before the toggle is reset.
     - clear_resets (8 cases, one and two overflows, rx_clk running and
       stopped); the ECO configuration's fault eco1_reset_toggle_counted,
       which drops the mask, fails clear_resets with 6 errors.
   * - The configuration that checks the patched RTL
     - designs/tamarin_frd_eco1.json names the patched copy under
       build/eco1/tree; files.synth is the patched top's synthesis, so
       equiv proves the layout against the patch, and rtl against the
       patched RTL.
     - make ci runs the ECO configuration's lock, design, bench and
       mutants; the ECO chip's sign-off in runs e1 and s25.
   * - The record item
     - The ECO's figures are recorded under its own name in
       runs/signoff.csv by its own run, beside the release's row, which
       stays as s23 wrote it.
     - make signoff wrote the row in run s25 (ECO1_RECORD=--record);
       signoff run --release compares it, as does make signoff
       ECO1_RECORD=.
