.. ===========================================================================
.. verification.rst : testbench runs, figures and known weaknesses
.. ===========================================================================

==========================
tamarin-frd verification
==========================

1 Testbench
===========

The self-checking testbench (tb/tamarin_frd_tb.sv) drives the chip's pads
as the converter card and the host would, and compares the TX and flux
streams with the reference model's cases (tests/cases, written by
model/frd_model.py). Its runs are listed below, each passing at both
levels (signoff --only lock,design,bench).

============  ===============================================================
Run           Checks
============  ===============================================================
workload      30 frames at full rate, every tone of all 512 channels, two
              whole flux records of 512 words, every SRAM word after the
              traffic, STATUS, saturating channels
gaps (A, B)   gaps of 1, 2, 3, 5 and 17 transfers, rx_clk phase steps,
              latency of every sample, no hole inside a TX frame
ramps         ramp periods of 2, 8, 13 and 32 frames, every header and
              overrun bit, weakly coupled channels for the arctangent
plan_switch   RX closed with the card already at plan B, 20 armed switches
              with card clock pauses of 0 to 50 ns, unarmed markers
reset_chip    rst_n at channels 0, 255 and 511, first SPI transaction after
              reset, unused addresses, a forced FIFO overflow
reset_parts   rx_reset, core_reset and aborted SPI writes at channels 0, 255
              and 511
host_race     tone-phase writes at every cycle from 24 before to 24 after a
              visit, reads around another visit, other words read back
============  ===============================================================

From release 2.0 the bench also holds the three runs of the status
clear (clear_status, clear_resets and clear_switch, section 3.1).

The workload run measures 70.01 MS/s and a loop latency of 28.39 core
cycles, on the RTL and on the synthesized and final netlists of run t3.

Gate simulation starts every register and memory from random values. In
the top's rebuild at 1af7311 the final-netlist runs from seeds 1 and 2
stopped at the port-conflict assertion of a lane's tone SRAM at the first
core clock edge. When the core reset synchronizer starts at 0, the lanes'
reset is low from time 0 without a falling edge, so the lane registers
take their reset only at that edge, while the assertion already judged
their power-up values. The bench also judged TX before ``rst_n`` had been
applied. The assertion now waits for the lane's reset, and the bench
judges TX only after the first falling edge of ``rst_n``. With both, the
bench, mutants and coverage pass, and gatesim passed 16 of 16 on the
final, clock-tree and placed netlists of 1af7311.

1.1 Channel state
-----------------

No reset clears the SRAM words, so every run first loads the channels it
compares. The 16 checked channels (local channels 0, 1, 64 and 127 of each
lane) are written over SPI with the host access sequence, and their last
words are read back before RX opens. In the workload run the other 496
channels are loaded through a backdoor. The lane SRAMs are simulated by the
kit's behavioural cores inside own models (tb/sram_models.sv), which both
sign-off configurations name as the macros' models, because the testbench
may not reach into the design. After ``rst_n`` the testbench puts the
image that the model writes (tests/cases/workload_preload.hex, 12 macros of
256 words in lane, table and word order) into a package, and each SRAM
model copies its part into its array. A model finds its lane and table from
its own instance name (``u_laneN`` and ``u_sram_tone``, ``u_sram_track`` or
``u_sram_coef``), which holds in the RTL, in the flattened netlists of gate
simulation and in the mutant builds. The run fails unless all 12 models take
the image exactly once. The image gives the checked channels other words
than the host writes, so a lost or misplaced host write changes their
tones. After the traffic the models give their arrays back, and all 3,072
words are compared with the model's final state. Over SPI the final words
of four channels (3, 258, 508 and 509, one in each lane) are read back.

Chip channel 0 alone carries ``rx_ramp`` with the frame flag, and the
other transfers carry it at random, so the workload run shows review
finding R1 in full. The model checks that each of the two records carries
a changed flux word for all 512 channels, and the testbench compares every
word, and every tone after the ramps, which depend on each lane's ramp
phase.

The figures of the workload run before and after the full-width change are
given in the following table. The counts come from the bench check of
``signoff run signoff/tamarin_frd.toml --only design,bench -j 2``, at
68c09f6 and with the change. The machine was shared with two layout runs,
so instructions were counted with valgrind's callgrind and the wall times
were taken with the two builds' runs side by side.

================================  ===============  ===============
Item                              68c09f6          full width
================================  ===============  ===============
Channels compared exactly         16               512
Tones compared                    480 of 15,360    15,360 of 15,360
Flux words compared               32 of 1,024      1,024 of 1,024
Final SRAM words compared         96 (SPI)         3,072, and 24 over SPI
Simulated time                    3.21 ms          2.16 ms
Instructions (callgrind)          25.7 billion     17.7 billion
Wall time of the run              9.1 s            6.3 s
All eight runs, wall time         50.5 s           48.7 s
================================  ===============  ===============

Mutants and coverage were run again in the same way (``--only mutants -j
3`` and ``--only coverage -j 2``). The draw and its outcome did not change:
27 of 30 mutants and 18 of 20 control mutants are caught, the five
survivors are the same, and the mutant runs took 818 s at 68c09f6 and 796 s
with the change. Lines stay at 99.07% (855 of 863) and branches at 97.24%
(458 of 471), and on the RTL of 8e4f584, whose checks wait for reset, they
are 99.07% (856 of 864) and 97.25% (459 of 472). Gate simulation (``--only
gatesim``) passed all eight runs from seeds 1 to 3 and from all ones on the
synthesized and final netlists of both levels (the rebuild's databases,
lane 9fa24a8 and top 1af7311), with the workload run comparing all 512
channels in each.

``make bench-negative`` builds the bench as sign-off does and shows the
workload run failing on a copy of the cases whose image has the base
frequency of chip channel 301 changed (tests/cases/bench_bad_image.sed),
after it has passed on the committed cases. It takes about two minutes on
two cores and is not part of CI.

2 Mutants
=========

Both mutant bars are met at both levels, and each survivor is answered
either by a bench check that now catches it or by a simulation that shows
no difference at the pins where the specification fixes the outcome. The
figures are given in the following table. The new ones come from
``signoff run signoff/NAME.toml --only mutants -j 3`` on the frozen RTL
with the bench of 2c51502, and the earlier ones from the lane's sign-off
of run s10 and the top's mutant check in the last CI run.

======================================  ==============  ==============
Item                                    Before          2c51502
======================================  ==============  ==============
Lane, mutants caught                    28 of 30        28 of 30
Lane, control mutants caught            17 of 20        18 of 20
Top, mutants caught                     27 of 30        28 of 30
Top, control mutants caught             18 of 20        18 of 20
Bench runs of the top, all eight        49 s            53 s
======================================  ==============  ==============

The mutant checks took 1,025 s for the lane and 856 s for the top (802 s
in the CI run), on a machine shared with two layout runs. The bench times
are sign-off's own sum of the eight runs, at e780e89 and at 2c51502 one
after the other.

2.1 Bench checks added
----------------------

Two checks were added to the bench for the survivors that a legal input
shows.

The lane SRAM models (tb/sram_models.sv) count every cycle in which port A
of a two-port macro reads the word that port B writes. The macro has no
collision handling and returns undefined data then, but the kit's ideal
core returns the old word, so such a fault passes the bench unseen. The
RTL assertion in frd_sram_2p finds it too, but the mutant builds and the
gate netlists carry no assertions. The count starts when ``rst_n`` first
rises, and a run with any collision fails. The lane's gate simulation
(``--only gatesim`` on the synthesized and final netlists in the build
folder, 64 runs) passed with the count live and no collision, and so did
``make rtl-random`` (32 runs).

Every tone's loop latency is also held to the RTL's own figure of 30 core
cycles, which is 29 cycles with the lane's 18 (specification, section 7)
and one cycle of synchronizer wander. The 36-cycle limit of the
specification stays. The worst latency of the eleven runs is 28.39 to
28.97 cycles (gaps, plan A), equal on the RTL and both netlists in run
t3.

The bench also prints a digest of the TX pins at every ``tx_clk`` edge and
of ``spi_miso`` at every ``spi_sck`` rising edge, with their times, so that
two builds can be compared pin for pin.

2.2 Lane survivors
------------------

The lane's survivors and how each is answered are listed below. Numbers
are those of the mutant check's draw.

======  =================================  ==================================
Mutant  Change                             Answer
======  =================================  ==================================
0       host_tone_read also strobed by     Not visible. The extra tone SRAM
        host reads of sel 1 and 2          read uses a cycle that the data
        (frd_slot_sched.sv:251)            path leaves free, and the word it
                                           captures is replaced by the next
                                           read before anything takes it.
10      ramp_cos and ramp_sin loaded in    Not visible. They show the new
        every cycle but the sample's       ramp phase in cycle 3 after a
        load cycle (frd_ramp_phase.sv:62)  channel 0 sample, one cycle early,
                                           and the tracking filter and the
                                           projection take them in cycles 6
                                           to 10 of a sample. With samples 8
                                           or more cycles apart, the sample
                                           before is in cycle 11 or later
                                           then.
111     the same, loaded in every cycle    As mutant 10.
91      track SRAM port A reads in every   Caught by the collision count. It
        cycle but cycle 2 of a sample      also reads in idle cycles, so it
        (frd_slot_sched.sv:306)            reads the frequency offset that
                                           port B writes back 11 cycles
                                           after a sample whenever the next
                                           sample is more than 10 cycles
                                           later, and the words that host
                                           writes target. Sign-off's check
                                           took it in reset_chip.
93      a host access is not held in the   Not catchable within the
        cycle in which a sample of its     specification. Such an access
        channel arrives                    lands in cycle 1 of the visit,
        (frd_slot_sched.sv:201)            before its first read, which is
                                           what an access landing one cycle
                                           earlier gives in the RTL. Where
                                           an access lands against a visit
                                           is free (interface, section
                                           10.1). In host_race 28 of the 49
                                           raced writes are taken by the
                                           visit in flight, against 27 in
                                           the RTL.
======  =================================  ==================================

2.3 Top survivors
-----------------

The top's survivors and how each is answered are listed below.

======  =================================  ==================================
Mutant  Change                             Answer
======  =================================  ==================================
12      u_rx_fifo wr_seen[0] stuck at 0    Caught by the latency check. An
        (frd_rx_fifo.sv:157)               entry written at an even index is
                                           seen only with the next write, so
                                           every frame starts one rx_clk
                                           period (4 core cycles) late and
                                           the worst latency is 30.39 to
                                           30.97 cycles. All eight runs fail.
15      u_rx_fifo u_sync_live loses the    Not visible. u_rst_rx holds the
        reset of its second stage          writer in reset for two rising
        (wr_ready)                         rx_clk edges after any reset, and
                                           at each the second stage copies
                                           the first, which is held at 0.
24      u_rst_a passes no reset in test    Not visible. In test mode the
        mode (frd_reset_sync.sv:26)        clk_a gate's test enable passes
                                           clk_a whatever enable_a holds.
                                           When test mode ends, enable_a has
                                           either settled to the same value
                                           or is still held by the
                                           synchronized reset, which the
                                           change leaves alone.
99      u_rx_cap b_valid stuck at 1        Visible only where the interface
        (frd_rx_capture.sv:110)            leaves the timing free. Gap
                                           transfers enter the FIFO as empty
                                           entries, which the dealer drops,
                                           one in each slot. A frame that follows
                                           a one-transfer gap after a frame
                                           ending in the tail word starts
                                           one TX slot later, because the
                                           slot after channel 511 drops the
                                           empty entry (interface, section
                                           3: after an RX gap the TX gap can
                                           differ). The plan switch with RX
                                           closed moves by one or two
                                           cycles, and in the forced FIFO
                                           overflow, which is not a
                                           supported condition, frames are
                                           dropped sooner.
107     u_lane2 host_tone_read loses its   Not visible. In reset it takes
        reset (frd_slot_sched.sv:215)      its next value, 0, at the first
                                           clock edge, and the one tone read
                                           that it may strobe there returns
                                           data that nothing uses.
======  =================================  ==================================

2.4 Survivor simulations
------------------------

``make survivors`` simulates each survivor that the bench does not catch
against the unchanged RTL, from the mutant copies in tests/cases
(mutant_*.sed, whose first line names the changed file). It took 8.7
minutes on two cores. The simulations are listed below.

* The lane miter (sim/lane_miter_tb.sv) runs the lane and its changed copy
  side by side on legal random inputs: samples on even cycles 8 or more
  apart in channel order, ramp frames, host accesses of every table aimed
  at the channels about to arrive or in flight, flux reads, and resets,
  most of them in a cycle with a host tone read in progress. It compares
  every output in every cycle.
* The clock mux slice (sim/clkmux_slice_tb.sv) runs the test clock muxes,
  the reset synchronizers, the core clock mux and the plan register twice,
  with u_rst_a unchanged and changed, through plan selections, functional
  resets, and test mode entered and left with ``rst_n`` pulses of 1 ps to
  60 ns in it. It compares the core clock and the active plan.
* The chip bench is built on the changed RTL without assertions, as the
  mutant check builds it, and its pin digest is compared with the
  unchanged build's in all eight runs.

The results are given in the following table. A count of cycles in which
the changed copy acts is a count of cycles in which its SRAM ports, ramp
values, host tone strobe or mux enable differ from the RTL's, which shows
that the inputs reached the change.

========  ==========================================  ========================
Mutant    Run                                         Result
========  ==========================================  ========================
lane 0    lane miter, 3 seeds of 200,000 cycles       acts in 20,436 cycles, 0
                                                      output differences
lane 10   lane miter, same                            acts in 1,728 cycles, 0
lane 111  lane miter, same                            acts in 1,728 cycles, 0
top 107   lane miter, same, 338 resets in a host      acts in 338 cycles, 0
          tone read
top 24    clock mux slice, 3 seeds of 2,000 episodes  enable_a differs in 6,093
                                                      cycles, core clock and
                                                      plan identical
top 15    chip bench, eight runs                      identical pins
top 99    chip bench, eight runs                      all pass, pins differ in
                                                      gaps (A and B),
                                                      plan_switch and
                                                      reset_chip as above
========  ==========================================  ========================

The 50,692 samples, 50,920 host accesses and 29,516 flux reads of the
lane miter's three seeds fired no RTL check in the unchanged lane, which
shows that its inputs are legal. ``make survivors-negative`` (4.2 minutes on two cores)
shows each check failing on a bad input: the bench on the copies of lane
mutant 91 (collision) and top mutant 12 (latency), the lane miter on lane
mutant 93, whose host accesses change the tones and host read data, and
the slice on a u_rst_a that never asserts outside test mode
(tests/cases/clkmux_slice_no_reset.sed). Neither target is part of CI.
Top mutant 107 is simulated in the lane miter, and its copy changes all
four lanes, of which the draw took u_lane2.
2.5 Survivors of release 2.0
----------------------------

The top's mutant check on the release 2.0 RTL (``make mutants``, CI run
at 34acaf9) catches 27 of 30 mutants and 18 of 20 control mutants,
against bars of 85% and 70%. Two more in each draw were proved
equivalent. Its five survivors and their answers are listed below.

======  =================================  ==================================
Mutant  Change                             Answer
======  =================================  ==================================
14      u_project.sum_c[7] set at every    Not visible. u_gate_sums opens
        sums clock edge without            only with sums_valid or in reset,
        sums_valid                         so the bit is set only in reset,
                                           and sum_c is loaded again before
                                           a pass uses it (frd_projection.sv,
                                           line 131).
16      u_rx_fifo u_sync_live second       As mutant 15 of release 1.1.
        stage never reset
24      u_rst_a passes no reset in test    As in release 1.1.
        mode (frd_reset_sync.sv:26)
98      ramp advance on every sample, not  Not visible. u_gate_frame opens
        only channel 0 (frd_lane.sv:190)   only in the cycles of the
                                           channel 0 advance and in reset,
                                           where rho is held by its reset.
111     frame gate enable ORed with rst_n  Caught by the gate-open check
        instead of its inverse             (review finding R23). The gate is
        (frd_ramp_phase.sv:68)             closed in reset, and from a held
                                           reset start the workload's first
                                           frame tones differ.
======  =================================  ==================================

Mutants 14 and 98 change a register only at clock edges that their gate
removes while ``test_mode`` is 0. With ``test_mode`` at 1 every gate is
open, and a lane miter run with both lanes in test mode showed both
mutants at the lane pins. Capture in test mode is not timed and no test
patterns are handed off, so it has no specified outcome.

Top mutant 99 of release 1.2 (b_valid stuck at 1) is now caught by the
status clear run, which reports an overflow that reached the core before
the clear and was not cleared. Lane mutant 10 of release 1.2 (ramp tables
loaded in every cycle but the load cycle) changes the lane outputs on the
release 2.0 RTL, because the tables are clocked through u_gate_table only
on a load or in reset. The lane's own mutant draw on the release 2.0 RTL
runs only in the lane's sign-off, and section 2.6 gives its survivors.

The lane miter holds ``test_mode`` at 0 in both lanes, and its resets
open every gate through the reset term of the enable.
sim/lane_miter_probe.sv counts the cycles in which the ramp advance, the
ramp phase, the projection's cosine sum, the ramp flag and the
projection's low product differ between the two lanes,
because the miter's own count does not cover registers behind the new
gates. The results over three seeds of 200,000 cycles, with 236 to 333
clock edges in reset per seed, are given below.

========  =====================================  ===========================
Mutant    Run                                    Result
========  =====================================  ===========================
lane 0    lane miter                             acts in 6,772 to 6,833
                                                 cycles, 0 output differences
lane 111  lane miter                             acts in 495 to 537 cycles, 0
top 107   lane miter                             acts in 90 to 130 cycles, 0
top 14    lane miter                             sum_c differs in 772 to
                                                 1,168 cycles, 0
top 98    lane miter                             advance differs in 16,633
                                                 to 16,795 cycles, rho in 0,
                                                 0 output differences
top 24    clock mux slice, 3 x 2,000 episodes    enable_a differs in 6,093
                                                 cycles, core clock and plan
                                                 identical
top 16    chip bench, eleven runs                identical pins
top 111   gate-open check, workload from held1   fails as required
                                                 (make survivors-frame-reset)
========  =====================================  ===========================

``make survivors-negative`` shows each check failing on a bad input: the
bench on lane mutant 91 (collision), top mutant 12 (latency) and top
mutant 99 (status clear run), the lane miter on lane mutant 93, and the
slice on a u_rst_a that never asserts. The sed files of release 1.x's
survivors were moved to the lines that the same mutations hit in the
release 2.0 RTL.

2.6 Survivors of the lane draw
------------------------------

The lane's own mutant check on the release 2.0 RTL (sign-off run r1 at
dcfbe42, whose lane RTL is unchanged at HEAD) passed with four survivors.
Their answers are listed below.

======  =================================  ==================================
Mutant  Change                             Answer
======  =================================  ==================================
0       host tone read strobe on every     As lane mutant 0 of release 1.2
        host read (frd_slot_sched.sv,      (mutant_lane_tone_read.sed).
        line 293)
6       clock of u_project.g_byte.         Not visible in zero-delay
        u_gate_low inverted                simulation. Static timing shows
        (frd_clkgate.sv, line 12)          it as half-cycle paths.
93      host access let into a channel's   As lane mutant 93 of release 1.2,
        arrival cycle (frd_slot_sched.sv,  shown by the lane miter in make
        line 246)                          survivors-negative.
109     ramp flag loaded at every sample   Not visible. u_gate_sample opens
        clock edge (frd_slot_sched.sv,     without a sample only in reset,
        line 158)                          and the reset clears the slot
                                           ages, so the flag is loaded again
                                           before a slot reads it.
======  =================================  ==================================

With mutant 6 the register low loads on the falling edge. The product
register changes only on rising edges, so in zero-delay simulation low
takes the same value half a cycle earlier than the RTL does. The passes
read low one cycle after its load, and the half-cycle difference is never
sampled. In the lane miter, low differed after the falling edge in 33,580
to 33,957 half cycles per seed and after none of the 33,331 to 33,739
rising edges at which the RTL loads it.

In silicon the same change makes every path into and out of low a
half-cycle path. A timing run on the r1 routed lane (func_a, slow corner,
r1 parasitics) with an inverter at the gate's CLK pin timed low on the
falling clock. The worst setup slack fell from -0.261 ns to -3.128 ns
(low[9] to sums_new[9], +0.457 ns as built). The path into low from
u_sched.age[11] had -0.515 ns, and the total negative slack fell from
-0.604 ns to -158.386 ns. This run was made once by hand and is not part
of sign-off.

For mutant 109 the lane miter sets smp_ramp at random in every cycle
without a sample, reset cycles included, because the dealer resets
smp_ramp with the lanes. sim/lane_miter_probe.sv also counts the cycles
in which u_sched.ramp and u_project.g_byte.low differ. The results over
three seeds of 200,000 cycles, with 236 to 333 clock edges in reset per
seed, are given below.

========  =====================================  ===========================
Mutant    Run                                    Result
========  =====================================  ===========================
lane 0    lane miter                             acts in 6,772 to 6,833
                                                 cycles, 0 output differences
lane 6    lane miter                             low early in 33,580 to
                                                 33,957 half cycles, equal
                                                 after every load, 0
lane 109  lane miter                             ramp differs in 456 to 756
                                                 cycles, 0
lane 93   lane miter (survivors-negative)        13,812 to 18,317 cycles
                                                 differ, as required
========  =====================================  ===========================

``make survivors`` at HEAD passed every entry (7 min 13 s on two cores)
and ``make survivors-negative`` failed each damaged case as required.

2.7 Survivors of release 2.1
----------------------------

The gates of the rotation CORDIC's x, y, front_x and front_y registers
changed the lane RTL, so both mutant draws moved. The lane's sign-off in
run d1 at 4e778ea caught 28 of 30 mutants and 18 of 20 control mutants,
with 2 and 5 more proved equivalent. The top's mutant check in CI (``make
mutants`` at 4e778ea) caught 27 of 30 and 17 of 20, with 2 and 4 more
proved equivalent. The bars are 85% and 70%, and the RTL of both runs is
unchanged at HEAD. Every survivor is a mutant answered before, with the
same file, line, expression and change in mutants.csv of each run as in
release 2.0's draw, except top 113 (below). The survivors are mapped to
their earlier numbers and to their cases (tests/cases/mutant_NAME.sed) in
the following table.

========  ===================================  ===============  ==========================
Mutant    Change                               Earlier number   Case
========  ===================================  ===============  ==========================
lane 0    host tone read strobe on every       lane 0, 2.0      lane_tone_read
          host read (frd_slot_sched.sv:293)
lane 6    clock of u_project.g_byte.           lane 6, 2.0      lane_low_clock
          u_gate_low inverted
          (frd_clkgate.sv:12)
lane 93   host access let into a channel's     lane 93, 2.0     lane_chan_busy, in make
          arrival cycle                                         survivors-negative
          (frd_slot_sched.sv:246)
lane 108  ramp flag loaded at every sample     lane 109, 2.0    lane_ramp_flag_load
          clock edge (frd_slot_sched.sv:158)
top 14    u_lane3 sum_c[7] set without         top 14, 2.0      top_sum_hold
          sums_valid (frd_projection.sv:131)
top 16    u_rx_fifo u_sync_live second stage   top 16, 2.0      top_sync_live
          never reset (frd_sync2.sv:17)
top 24    u_rst_a passes no reset in test      top 24, 2.0      top_rst_a_bypass
          mode (frd_reset_sync.sv:26)
top 97    u_lane0 ramp advance on every        top 98, 2.0      top_frame_advance
          sample (frd_lane.sv:190)
top 111   u_lane3 frame gate enable ORed with  top 111, 2.0     top_frame_reset, in make
          rst_n (frd_ramp_phase.sv:68)                          survivors-frame-reset
top 113   u_lane2 host_tone_read never reset   top 107, 1.2     top_tone_read_reset
          (frd_slot_sched.sv:260)
========  ===================================  ===============  ==========================

Top mutant 113 was not in release 2.0's draw. It is release 1.2's top
mutant 107 (section 2.3), whose always block moved from line 215 to line
260, and its case has stayed in ``make survivors`` since. The runs below
show that the answers of sections 2.3, 2.5 and 2.6 still hold. The draws'
other mutants in frd_cordic_rotate.sv were caught by the bench (lane 4, 16
and 25, top 6) or proved equivalent (lane 113 in front_x, top 104 and 112
in the enables of the new gates).

``make survivors survivors-negative`` was run at a0d0f97 with four
threads. The lane miter's three seeds of 200,000 cycles, with 236 to 333
clock edges in reset per seed, gave the results below.

========  =====================================  ===========================
Mutant    Run                                    Result
========  =====================================  ===========================
lane 0    lane miter                             acts in 6,772 to 6,833
                                                 cycles, 0 output differences
lane 6    lane miter                             low early in 33,580 to
                                                 33,957 half cycles, equal
                                                 after every load, 0
lane 108  lane miter                             ramp differs in 456 to 756
                                                 cycles, 0
top 14    lane miter                             sum_c differs in 772 to
                                                 1,168 cycles, 0
top 97    lane miter                             advance differs in 16,633
                                                 to 16,795 cycles, rho in 0,
                                                 0 output differences
top 113   lane miter, 90 to 130 resets in a      acts in 90 to 130 cycles, 0
          host tone read
lane 111  lane miter (release 1.2's case,        acts in 495 to 537 cycles, 0
          ramp tables loaded in every cycle)
top 24    clock mux slice, 3 x 2,000 episodes    enable_a differs in 6,093
                                                 cycles, core clock and
                                                 plan identical
top 16    chip bench, eleven runs                identical pins
top 111   gate-open check, workload from held1   fails as required
lane 93   lane miter (survivors-negative)        13,812 to 18,317 cycles
                                                 differ, as required
========  =====================================  ===========================

``make survivors`` passed every entry in 6 min 32 s, and ``make
survivors-negative`` failed each of its five damaged cases as required in
6 min 26 s. The figures equal release 2.0's. The lane miter's seeds and
inputs are unchanged, and no survivor lies in the rotation CORDIC.


2.8 Survivors of release 2.2
----------------------------

The TX hold registers changed the top's RTL. In run t3 the lane caught
28 of 30 mutants and 18 of 20 control mutants (2 and 5 more proved
equivalent), and the top 27 of 30 and 17 of 20 (3 and 4 more proved
equivalent). The top's new mutant 24 inverts the reset term of
u_gate_tx_hold's enable, which leaves the gate open in every cycle. Its
registers then load at launch edges too, but take the value that they
already hold there, and sign-off proved it equivalent. The survivors are
those of release 2.1 (section 2.7), with top 24 now numbered 25: lane 0,
6, 93 and 108, top 14, 16, 25, 97, 111 and 113, each with the same file,
line and change. ``make survivors
survivors-negative`` was run at 81d3626: every entry passed, and each of
the five damaged cases of the negative failed as required, the bench's
latency check among them (above the RTL's 30 cycles).

3 Known weaknesses
==================

Only the workload run compares all 512 channels. The other runs compare
the 16 checked channels exactly, because their cases give no other
channel's state, and check the other tones for order, for holes and for
lying on the CORDIC's output circle. The backdoor rests on the names of
the kit cores' arrays (``mem_arr`` and ``memory``) and of the lane and
SRAM instances. A change of either stops the build or fails the workload
run. The testbench holds test_mode low, so scan paths are left to
the scan shift simulation (make sim-scan-lane, sim-scan-chip). Review
findings R9 to R13 are timing and layout results and are covered by the
constraint checks and sign-off, not by the testbench.

3.1 Status clear runs
---------------------

The runs of the status clear were written for ECO 1 in release 1.2 and
are part of the bench from release 2.0 (design.json). They are listed
below. Each starts in plan B with all channel words zero, so tones are
checked for amplitude only, and makes an overflow by sending one frame
at the plan A rate.

============  ===============================================================
Run           Checks
============  ===============================================================
clear_status  writes of 0, 0x00F7 and 0x7FFF change nothing; each field
              cleared alone with the others, the record count, CTRL,
              HOST_ADDR and HOST_WDATA0 kept; the first read after each
              clear; write-back of a read value; overflow, marker and early
              end seen again after a clear; the clear swept from 8 cycles
              before to 8 after a marker, and around an overflow
clear_resets  overflow, clear, then CTRL.rx_reset or CTRL.core_reset, after
              one and two overflows, rx_clk running and stopped; STATUS[3]
              read with the bit held, after it and after rx_clk has run
clear_switch  four armed switches with a clear 12 cycles before, at, 12
              and 30 cycles after the armed marker; new plan, arm cleared,
              count 0, a later unarmed marker counts 1
============  ===============================================================

On release 1.1's RTL the three runs fail (39, 32 and 8 errors), on the
patched RTL they pass, and the eight release runs pass on the patched
RTL with the patched bench. The checks were written from interface
section 11 without reading the ECO's RTL. Their weaknesses are these.
Release 1.1 ignores every clearing write, so each run fails there at its
first clear, and the reset case on its own is shown by a fault of the
top's sign-off configuration instead (reset_toggle_counted, named
eco1_reset_toggle_counted in release 1.2: with the mask removed,
clear_resets failed with 6 errors). From the pins an event is placed only to within about
two core cycles, so losing an event in exactly the clearing cycle would
look like a clearing cycle one later. The overflow sweep accepts either
outcome in a window of about 48 core cycles between the last transfer
taken and the short TX frame's last tone, so an overflow launched before
the clear that reaches the core after it is exercised but not asserted.
Saturation at 255 and its clear, a clear during a host access, ``rst_n``
against a clear and netlist runs are not tested by these runs (gate
simulation runs them on the netlists in sign-off). In release 2.0 the
three runs pass on the RTL in ``make gate-check`` from all five starts
(section 5.1).

3.2 Clock gates
---------------

The gate checks have the following known weaknesses.

- The held-reset start is run on the RTL only. Sign-off's gate
  simulation starts the netlists from random and all-ones values, in
  which a reset synchronizer can start released, so no netlist run is
  sure to hold every reset from time zero.
- The release 1.2 load enables in tb/frd_load_count.sv are written by
  hand from release 1.2's RTL, and the check is only as good as that
  transcription.
- The negatives damage exact RTL lines. A rewritten line leaves the sed
  script without effect, and the target then fails on its ``cmp`` step
  rather than passing unseen, so the script must be written again.
- Two top gate enables, read_event of u_spi and marker_clear of u_plan,
  are decodes of flops rather than a single registered decode, so a
  little logic lies between their flops and the gate.
- The lane's two sample gates (u_sched.u_gate_sample and
  u_mixer.u_gate_sample) take smp_valid from the lane port, a register
  of the top, because no lane flop knows of a sample one cycle ahead.
  Their enables are timed through the lane's input budget.

4 RTL runs from random starts
=============================

``make rtl-random`` (sim/random_start.sh) builds the top testbench on the
RTL with Verilator, starts every register and memory from a random value,
and runs each of the eight bench runs from seeds 1, 17, 19 and 28 with
every assertion live. A run passes only when it prints BENCH PASS and ends
at the bench's own ``$finish``, with no assertion or other error on the
way. CI runs this target, which took 166 s on two cores (78 s of it the
build). ``make rtl-random-negative`` shows the runs failing on an RTL copy
whose frd_merge checks also judge cycles in reset
(tests/cases/rtl_random_merge_reset.sed).

Three assertions of the top fired from random starts at 68c09f6. The
datapath reset is low from time zero whenever the core reset synchronizer
starts at 0 or CTRL.core_reset starts at 1, and it then has no falling
edge. The asynchronous reset branches of the top and lane registers behind
it first act at the first core clock edge, and the checks sampled the
registers' power-up values at that same edge. In silicon the low reset
holds those registers, so none of the three is a fault of the design. The
table gives each assertion and what the first edge showed in the
reset_chip run from seeds 1 to 60.

===============================  ===============  ===========  ================================
Assertion                        Module           Seeds of 60  Power-up state at the first edge
===============================  ===============  ===========  ================================
two lanes offer a tone           frd_merge        11           tone_valid of two or three lanes
                                                               set
hole in frame at channel N       frd_dealer       6            running_q set with no entry
                                                               visible
flux word N not read in time     frd_flux_framer  1            active_q set and slots_q 0 with
                                                               next_ready_q clear
===============================  ===============  ===========  ================================

A trace of the first three core clock edges of all eight bench runs from
seeds 1 to 60 put each of the 144 firings on the first edge (4 to 16 ns)
with the datapath reset low, and showed the registers at their reset
values from the second edge on. Each check now skips the cycles in which
its rst_n is low, as the SRAM wrapper's check does, and the merge's second
check (tone without a sample in flight) is qualified in the same way. The
flow reads the RTL with assertions ignored, and a Yosys synthesis of each
module before and after gives the same cell counts (369, 240 and 526
generic cells), proved equivalent with equiv_induct, so the synthesized
logic is unchanged. With the fix the reset_chip run passes from seeds 1 to
60, the workload run passes from the all-zero and all-one starts,
``make rtl-random`` passes all 32 runs, and the bench and coverage checks of
sign-off pass (99.07% of lines, 97.25% of branches). The final netlists
are not run from random starts here, because gate simulation in sign-off
covers them and a netlist carries no assertions.

5 Clock gate checks
===================

5.1 Gate-open check
-------------------

``make gate-check`` (sim/gate_check.sh) builds the top testbench on the
RTL with Verilator, as ``make rtl-random`` does, with three check
modules bound in: tb/frd_load_count.sv, tb/frd_gate_check.sv and
tb/frd_reset_start.sv. It runs every bench run of design.json from five
starts and judges the gates over all runs together (sim/gate_report.py).

tb/frd_gate_check.sv maps every gate to the registers that its clock
drives in the gated RTL and to their release 1.2 load enables. At every
rising clock edge at which one of those enables is true, the gate's
enable or test enable must be true. Where the registers have an
asynchronous reset, the gate must also be open at every edge in reset,
so that the reset branch runs on a reset net that never falls. Load
terms are judged only after their domain has been through a reset. The
check fails when a gate is closed on a checked edge, when a gate is
never checked on a load, or when an frd_clkgate instance of the design
is neither mapped nor exempted with a reason (the two gates of the core
clock mux are exempt). A bench run counts only when it prints BENCH PASS
and ends at its own ``$finish``.

The starts are listed below.

==========  ==================================================================
Start       Register and memory values at time zero
==========  ==================================================================
zeros       all zero
ones        all one
held1 to 3  random (seeds 1 to 3), with every reset synchronizer asserted
            from time zero (+reset_held_start), so that no reset falls
==========  ==================================================================

In the held starts tb/frd_reset_start.sv sets both stages of every
frd_reset_sync to 0 at time zero. Registers behind a gate then leave
their start values only on a clock edge through an open gate, which is
the case of review finding R23. ``make gate-check-random`` runs the same
check from the random starts of ``make rtl-random`` (seeds 1, 17, 19
and 28) and is not part of CI.

On the RTL of release 2.1 ``make gate-check`` passed all 55 runs (11
bench runs from each of the five starts) with every one of 92 gates
checked and none closed on a checked edge, 2 gates exempt and 94 gate
instances in all. The build took 89 s and the runs 44 s on four cores.

5.2 Negatives
-------------

Each negative copies design.json and the RTL, damages one line with a
sed script of tests/cases, and expects the check to fail with a given
message.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Target
     - Damage
     - Expected failure
   * - ``make gate-check-negative``
     - The lane host gate loses its read data term ``host_read[0]``
       (tests/cases/gate_check_host_term.sed). Runs workload and
       host_race from the zero start.
     - ``GATE CHECK FAIL: u_lane0.u_sched.u_gate_host: closed on``
   * - ``make gate-check-reset-negative``
     - The lane frame gate loses its ``~rst_n`` term
       (tests/cases/gate_check_ramp_reset.sed). Runs workload from held1.
     - The workload run fails from held1 (u_ramp.rho keeps its start
       value, so the tones of the first frames differ), and the gate
       check reports u_lane0.u_ramp.u_gate_frame closed.
   * - ``make gate-check-rotate-negative``
     - The x/y gate of the rotation CORDIC loses its ``front_step[3]``
       term, on which iteration 7 writes x and y
       (tests/cases/gate_check_rotate_term.sed). Runs workload from the
       zero start.
     - ``GATE CHECK FAIL: u_lane0.u_tone.u_rotate.u_gate_back: closed on``

All three negatives failed as expected. With the damaged x/y gate each
lane's gate was closed on 3,073 of 15,365 checked edges, which are the
front_step[3] loads, and the workload run failed as well. CI runs
``gate-check`` and the three negatives (mk/gate_check.mk adds them to
``make ci``). Each negative takes about 1.7 minutes, most of it the
Verilator build.

5.3 Load counts
---------------

tb/frd_load_count.sv counts, for every register group of the lanes and
the top, the clock edges at which its release 1.2 load enable is true,
and sim/load_count.py turns the workload run of the first start into a
table (load_count.txt in the check's build folder) of cycles, fraction
of cycles and loads per sample. The lane and top tables of the
specification (sections 6.3 and 6.4) take their loads per sample from
it. In the workload run each lane takes 3,840 samples in 302,442 core
cycles, and the top deals 15,360. The table counts RTL bits, 1,326 in
each lane, which is 13 more than the 1,313 flip-flops that synthesis
keeps of release 1.2's lane (the specification's tables give
flip-flops). Of the 1,326 bits, 871 load once per sample or less and 273
on half the cycles or more.

5.4 Spare checks
----------------

The lane's floorplan check (flow/frd_lane/check_floorplan.tcl) requires
the planned number of spare groups (1% of the logic cells at the start
of placement, nine cells a group), every spare fixed with its inputs
tied and its outputs open, and no spare on a scan chain. It counts the
spare registers apart from the scan flops that the chains must hold. The
top's check (flow/tamarin_frd/check_floorplan.tcl) does the same and
requires every spare inside the spine. The scan shift simulation
(sim/scan.sh, ``make sim-scan-lane`` and ``sim-scan-chip``) fails when a
traced chain passes a spare register, when a level has no spare
register, or when a spare register's input is not tied.

The negatives use tests/cases/bad_lane_spares.tcl on the placed lane.
With DAMAGE=spare it splices spare_g00_scanreg into chain 2 after its
100th flop, scan enable included. ``make check-negative`` expects the
floorplan check to fail with ``FAIL spare cells``, and ``make
sim-negative`` expects the scan simulation to fail with ``passes spare
register``. With DAMAGE=pin it moves flux_chan[3] one Metal2 track
(0.48 um) east along the south edge, which the edge check still passes,
and ``make check-negative`` expects ``FAIL release pins``. On a trial
placement of the lane with spares the floorplan check, both scan
simulations and the three negatives behaved as expected.

6 Power checks
==============

6.1 SRAM power count
--------------------

``make sram-power`` runs the workload run of the top testbench on the
RTL (``sim/sram_power.sh``, Verilator at 7.142 ns) with
tb/frd_sram_count.sv bound into every SRAM macro and at the chip's pins.
The monitor counts each port's state {MEN, WEN, REN} at every rising
edge of its clock, over the whole run and over the two power windows,
and reports the workload's phases (specification, section 9.6).
flow/reports/sram_power.py then computes each master's
``power.macro_mw`` (specification, section 9.5) and compares it with the
committed signoff/frd_lane.power_run.toml, power_frames.toml and
power_readback.toml. The target fails when a value or a window time
differs from the committed one, when a window no longer matches the
phase report, when the traffic window does not hold every sample of the
run or the read-back window holds one, and when the generator fails.
The build takes about 100 s and the run about 5 s.

The generator refuses a Liberty view whose clock-pin groups do not cover
the eight port states exactly once, a view of another master or corner,
and counts whose states do not add up to the clock edges or whose edges
differ from the lane's cycle count. Its negatives are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Target
     - Damage
     - Expected failure
   * - ``make sram-power-negative``
     - The 1P view's read group names the idle state
       (tests/cases/sram_power_read_group.sed), so that two groups of
       pin A_CLK hold in one state.
     - ``SRAM POWER FAIL: ... pin A_CLK: groups ... both hold in state
       100``
   * - ``make sram-power-count-negative``
     - One edge is added to a port count of the run's log
       (tests/cases/sram_power_count.sed).
     - ``SRAM POWER FAIL: u_lane0.u_sram_coef.u_macro port A (run):
       states add up to 302472, edges 302471``

On release 2.1's RTL ``make sram-power`` found the values equal to the
committed files, and both negatives failed as expected. mk/sram_power.mk adds
the three targets to ``make ci``. ``make sram-power-evidence`` prints
the enable activities and the macros' rows of a finished sign-off power
run beside the product rule's figures, and is not part of CI.

6.2 Power windows
-----------------

``make power-windows`` writes a configuration for each level, window
(WINDOWS, frames and readback by default) and SRAM setting
(WINDOW_SRAMS, full by default, or timer for sign-off's own SRAM
figure) with flow/reports/window_config.py. It runs sign-off's power
check alone on each into build/windows/LEVEL.WINDOW.SRAM/, and tabulates
the figures with flow/reports/release_tables.py. The top's configuration
takes the lane's ``power_mw`` from the lane's report of the same window
and setting. A window run must end with ``SIGNOFF PARTIAL`` from the
power check.

``make power-windows-negative`` gives window_config.py a lane report
without a power figure and expects ``no power_mw in``. It failed as
expected, and mk/power_windows.mk adds it to ``make ci``.

6.3 Release 2.1 review findings
-------------------------------

Review findings R27 to R31 (doc/design_review.rst) are covered by the
tests and runs below.

=====  ==================================================================
Row    Test or run
=====  ==================================================================
R27    ``make power-windows`` on the final databases of both levels,
       outputs outside build/signoff; the release run's power and record
       items compared unchanged; the window reports named in the run
       record
R28    ``make sram-power`` (values equal to the committed files),
       ``sram-power-negative`` and ``sram-power-count-negative``; the
       script's figures against the lane's instance table in the run
       record
R29    Lane sign-off power against 9.0 mW with the SRAMs counted in full
       (8.80 mW in run t2); ``make gate-check`` and
       ``gate-check-rotate-negative`` on the new gates
R30    The phase report of ``make sram-power``, whose windows must match
       the committed ``from_ns`` and ``to_ns`` (specification,
       section 9.6)
R31    The run record's SRAM section, from the lane's own sign-off
       outputs (``make sram-power-evidence``)
=====  ==================================================================

7 Lane GAIN and TX hold checks
==============================

Two RTL faults of release 2.1 (design review R32 and R33) have checks of
their own, each seen to fail on the faulty RTL and on a damaged copy of
the mended one. All six targets run in ``make ci``.

``make sim-lane-gain`` builds the lane at SHARE 4, 5 and 8
(tb/frd_lane_gain_tb.sv) with RAMP_STEP 0x1400, GAIN 0x101b and channel
3's coefficient word 0x7f7f00000000. For each of nine runs a GAIN write
of 0xe0f7 raises host_req from 3 to 11 cycles after channel 3's sample
(0x7ff7ff, samples 8 cycles apart), and the coefficient word after the
visit must equal the reference model's word for the old kh
(0x7f7f0bce064f) or for the new one (0x7f7f6c0239ba). On release 2.1's
RTL the write at 7 cycles gave 0x7f7f0bce39ba at SHARE 4 and 5, a1 with
the old kh and b1 with the new. ``sim-lane-gain-negative`` restores the
second kh load (tests/cases/lane_gain_kh_twice.sed) and must fail at
SHARE 4 and 5.

``make sim-tx-stable`` runs the top bench's gaps runs in plan A and B in
Verilator with tb/frd_tx_stable.sv bound into the chip. It fails when
u_tx_out's inputs change on a core edge at which launch_q rises, and it
must count both launch edges and input changes. On release 2.1's RTL it
failed on the first tone, with every one of the 4,025 input changes on a
launch edge. ``make sim-tx-frames`` runs 16 frames in a four-state
Icarus run (sim/tx_frames_tb.sv) and counts ``tx_frame`` pulses and
tones at both ``tx_clk`` edges. Release 2.1's RTL gave 0 of 16 pulses
with all 8,192 tones. Both negatives connect u_tx_out straight to the
merge and framer outputs (tests/cases/tx_hold_removed.sed) and must
fail.


8 SPI read sampling check
=========================

A read must sample its register about three core cycles after the
command's eighth rising edge (interface, section 5). A slave that takes
the register again at every later edge up to the 15th still returns the
right value for a register that does not change, so every other test
passed with the read request condition of frd_spi_slave inverted.

``make sim-spi-read`` runs the chip RTL in a four-state Icarus run
(sim/spi_read_tb.sv) with SCK at 10 MHz and makes the six reads below.
In two of them an RX frame starts or ends midway between the 10th and
11th rising edges, so STATUS[2] changes after the sample. Each read must
return the value that it had before the change.

=============  ========  ========  ===================================================
Read           Register  Expected  Stimulus
=============  ========  ========  ===================================================
ID             0x00      0x7A3D    none
idle           STATUS    0x0000    RX open, no transfer sent
frame start    STATUS    0x0000    channel 0 sent 1,007 ns after ``spi_cs_n`` falls
in frame       STATUS    0x0004    none, the frame has started
frame end      STATUS    0x0004    channel 511 sent 1,006 ns after ``spi_cs_n`` falls
after frame    STATUS    0x0100    none, the marker is counted
=============  ========  ========  ===================================================

The check also holds ``spi_miso`` at 0 on rising edges 1 to 16 and with
``spi_cs_n`` high. ``make sim-spi-read-negative`` inverts the read
request condition (tests/cases/mutant_spi_read_toggle.sed) and must fail
with both changing reads wrong. On that copy the frame start read gave
0x0004 and the frame end read 0x0100. Both targets run in ``make ci``,
and sign-off's fault ``spi_read_every_edge`` plants the same change and
must see ``make sim-spi-read`` fail. Seeds 1 to 8 passed on the RTL and
failed on the damaged copy. The check runs on the RTL alone, in plan A.

9 Layout checks of the GDS
==========================

Two faults of the chip's GDS are not shown by sign-off, and two own
checks of the final GDS (lanes and SRAMs included) stand in for them.
Both run in ``make signoff``'s own checks and print every marker.

``make antenna-strict`` runs the kit's antenna deck with two edits made at
run time: a diode or a driver counts for a gate only on the layers up to
the one that joins it, and the deck's test for a diode anywhere on the net
is dropped. Every Ant rule marker fails the check (flow/common/
antenna_strict.sh, about 8 minutes on four threads). ``make
drc-recommended`` runs the kit's TopMetal2 table with its recommended
rules. The kit writes TM2.bR as a separation between TopMetal2 and its
lines of 5 um and over, which KLayout does not report between two such
wide lines, so the copy made at run time also measures the space between
wide lines (flow/common/drc_recommended.sh). The negatives run each check
on a GDS that tests/cases/layout_faults.py writes from the kit's cells at
run time: an inverter whose input carries 400 um of Metal2 joined to its
driver on Metal3 (ratio 503 against 200), and two 10 um TopMetal2 lines
4 um apart over 100 um. Both must fail.

The checks gave the markers below on the runs of release 2.3
(runs/tamarin_frd_r2_3.rst).

==========  ===================================  ======================
Run         Antenna markers (ratio, limit 200)   TM2.bR markers
==========  ===================================  ======================
base        smp_data[10] into a hold cell in     34: 29 strap pairs
(cf656e1)   all four lanes (216 to 219), one     4 um apart, 2 ring
            lane net (201.6), 16 gate shapes     pairs 2 um, 3 pad
                                                 stripe pairs 3 um
a1          place2629 on host_rdata[103] from    3 pad stripe pairs
            u_lane2 (308)
a2          none                                 none
a3          none                                 none
==========  ===================================  ======================

The strict deck finds what a route makes, so a new route can move a
fault to another net. The diodes of specification section 8.2 protect
every lane pin, every gate behind an input pin and every SRAM input, but
not a lane net whose driver joins only on a higher metal, which base
showed once (201.6) and a1 to a3 did not.
