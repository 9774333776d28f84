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

The workload run measured 70.01 MS/s and a worst loop latency of 26.39
core cycles (commit c851f3e, and again with the full-width workload).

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

Both mutant bars are met at both levels. The survivors below were
answered by reasoning, not by a test, because no difference reaches the
pins within the specification.

==========================================  =================================
Survivor                                    Reason
==========================================  =================================
u_rx_fifo wr_seen[0] stuck at 0             every frame writes 256 entries,
                                            so only even entries show one
                                            write late, 4 cycles, within 36
u_lane3 df_new[7] output inverted           the bit toggles while held and
                                            its only reader samples it an odd
                                            number of cycles after the load
u_rx_fifo u_sync_live loses its reset       the read side always leaves reset
                                            before the writer
u_rx_cap b_valid stuck at 1                 gap transfers enter the FIFO as
                                            empty entries, which the dealer
                                            drops
u_rst_a bypass stuck in test mode           shows only with test_mode high,
                                            which the testbench holds low
==========================================  =================================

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
