.. ===========================================================================
.. interface.rst : chip pins, registers and access ordering
.. ===========================================================================

==============================
tamarin-frd interface
==============================

1 Pins
======

The chip's signal pins are listed below. Every input has an input pad
cell and every output a 30 mA output pad cell. Times are at the pads.

==================  ===  ===================  ===============================
Pin                 Dir  Edge                 Timing
==================  ===  ===================  ===============================
rx_clk              in   west                 card clock, one transfer per
                                              edge, core rate / 4
rx_data[23:0]       in   west, west of north  valid from 4.0 ns before to 4.0
                                              ns after each rx_clk edge (5.0
                                              ns in plan B)
rx_frame            in   west, west of north  as rx_data
rx_ramp             in   west, west of north  as rx_data
tx_clk              out  east                 core / 4, each edge centred in
                                              a TX slot
tx_tone[23:0]       out  east, east of south  valid at least 4.0 ns on either
                                              side of each tx_clk edge, into
                                              10 pF
tx_frame            out  east, east of south  as tx_tone
tx_flux[1:0]        out  east, east of south  as tx_tone
spi_sck             in   south                10 MHz at most
spi_cs_n            in   south                within 40 ns of SCK falling
spi_mosi            in   south                within 40 ns of SCK falling
spi_miso            out  south                valid within 40 ns of SCK
                                              falling, into 10 pF
clk_a               in   south centre         140 MHz, plan A
clk_b               in   south centre         112 MHz, plan B
rst_n               in   south centre         asynchronous, active low
test_mode           in   south                0 in operation
scan_en             in   south                0 in operation
==================  ===  ===================  ===============================

While ``test_mode`` is 1, ``rx_data[19:0]`` are the 20 scan chain inputs
and ``tx_tone[19:0]`` the 20 scan chain outputs, with ``scan_en``
selecting shift. The pad ring also holds eight pads each of VDD, VSS,
IOVDD and IOVSS, spread over all four sides. ``spi_miso`` is always
driven, so the chip must be the only device on its MISO line.

2 RX transfers
==============

The card drives one transfer on each edge of ``rx_clk``, rising and
falling. A transfer carries ``rx_data[23:0]`` (I in bits 23:12, Q in bits
11:0), ``rx_frame`` and ``rx_ramp``. ``rx_clk`` runs at a quarter of the
active plan's core clock (35 MHz in plan A, 28 MHz in plan B) in any
phase to it. The capture logic writes transfers into a 16-entry FIFO in
pairs, a falling-edge transfer together with the rising-edge transfer
after it, on that rising edge. Channel 511 on a falling edge goes to a
tail word on its own edge, so a frame's last transfer never waits for a
later edge. ``rx_clk`` must keep running while RX is open, because the
writer confirms a close only on ``rx_clk`` edges (section 8.2).

A frame is 512 transfers carrying chip channels 0 to 511 in order, with
``rx_frame`` high on channel 0. Channel 0 can fall on either edge of
``rx_clk``. Once a frame has started the chip takes exactly 512 transfers
and ignores ``rx_frame`` on channels 1 to 511. Between channel 511 and the
next ``rx_frame`` the card can leave a gap of any number of transfers,
zero included, and the transfers in a gap are discarded. The meaning of
``rx_ramp`` depends on the transfer that carries it, as listed below.

=============================  ============================================
rx_ramp high on                Meaning
=============================  ============================================
channel 0 (with ``rx_frame``)  ramp reset for the whole frame (a ramp frame)
channel 511                    plan-switch marker (section 8)
channels 1 to 510, or a gap    ignored
=============================  ============================================

RX is open while CTRL.rx_enable is 1 and the plan condition of section 8
holds. The chip looks at the open state only when it sees ``rx_frame``
outside a frame, so a frame that has started is received whole even if
RX closes during it, and a frame whose ``rx_frame`` comes while RX is
closed is discarded whole. The open state reaches the ``rx_clk`` domain
through a synchronizer. An ``rx_frame`` that comes four or more ``rx_clk``
periods after the CTRL write that opens RX takes effect is taken, and one
that comes four or more periods after the write that closes RX is
discarded. Earlier frames can go either way.

Transfers are discarded in the cases below. In each case the chip
resumes at the next ``rx_frame`` that it may take.

===============================================  ===========================
Transfers                                        Outcome
===============================================  ===========================
in a gap between frames                          discarded
a frame whose ``rx_frame`` comes while RX is     discarded whole
closed
any transfer while CTRL.rx_reset or              discarded, and a frame in
CTRL.core_reset is 1, and until the writer is    progress is cut (section
ready after the bit is cleared                   9)
the rest of a frame that meets a full FIFO       discarded, STATUS[3] set
===============================================  ===========================

The FIFO overflows when ``rx_clk`` runs faster than a quarter of the core
clock. The part of the cut frame that is already in the FIFO is
dealt to the lanes and its tones are sent, so TX shows a frame shorter
than 512 slots. When the next frame's first transfer reaches the head of
the FIFO the short frame is abandoned and the lanes get two idle TX slots
before the new frame starts. An ``rx_clk`` slower than a quarter of the
core clock leaves empty slots inside TX frames. Neither rate is a
supported condition.

3 TX
====

Tones leave in TX slots of two core cycles, one tone per slot. The TX
output registers change on the rising edges of an internal launch clock
at half the core rate, and ``tx_clk`` toggles one core cycle after each
launch edge. Both edges of ``tx_clk`` therefore lie at the centre of a
data window of two core cycles (14.28 ns in plan A, 17.86 ns in plan B),
and the card samples the TX pins on both edges. The content of the pins
in each slot is given below.

=================  ====================================  ==============
Pin                Slot with a tone                      Other slots
=================  ====================================  ==============
``tx_tone[23:0]``  tone, I in bits 23:12, Q in 11:0      zero
``tx_frame``       1 for chip channel 0, else 0          0
=================  ====================================  ==============

``tx_flux[1:0]`` carries the flux record stream of section 4 in all
slots, whether or not a slot holds a tone.

The tones of a frame fill 512 consecutive slots in chip channel order,
and channel 0 can fall on either edge of ``tx_clk``. A frame that followed
the previous one on RX without a gap follows it on TX without a gap.
After an RX gap the TX gap can differ from it, because each frame's
latency is fixed when the frame starts and depends on the ``rx_clk``
phase and on which ``rx_clk`` edge carries channel 0. Each sample meets
the loop latency limit of the specification (section 7, Latency budget).

TX is silent (``tx_tone`` and ``tx_frame`` zero) between frames, after
every reset until the next whole frame is dealt, and while CTRL.core_reset
is 1. Short frames come only from a cut. After a cut by CTRL.rx_reset or
by a FIFO overflow the tones of the samples dealt before it still leave,
and the frame ends without another ``tx_frame``. CTRL.core_reset silences
TX at once.

``tx_clk`` starts within five core cycles after ``rst_n`` rises and keeps
running through CTRL.rx_reset and CTRL.core_reset. It pauses only while
the core clock changes plan (section 8), and then only between frames, so
no ``tx_clk`` phase inside a frame is stretched. During the pause
``tx_clk`` and the TX data pins hold their levels.

4 Flux record stream
====================

Flux records leave on ``tx_flux[1:0]``, two bits per TX slot with
``tx_flux[1]`` the earlier bit, most significant bit first. Both pins are
zero between records. A record is a 32-bit header in 16 slots, followed
without a break by 512 words of 24 bits in 12 slots each, in chip channel
order. A whole record is 6,160 slots. The header fields are listed below.

==========  ==============================================================
Bits        Field
==========  ==============================================================
31:16       sync pattern 16'hA5C3
15:1        ramp count, the ramp frames dealt since the last ``rst_n`` or
            CTRL.core_reset, mod 2^15 (1 for the first)
0           overrun, a ramp frame ended the last record sent before this
            one early
==========  ==============================================================

Word k is ``{p[15:0], w[7:0]}`` of chip channel k, taken from track word
128 + k div 4 of lane k mod 4 (section 6.1). A record belongs to a ramp
frame and starts in the first TX slot that begins at least 128 core
cycles after the frame's channel 0 is dealt to the lanes. At the pins the
first bit pair of the header is sent 65 - L/2 slots after the slot that
carries the ramp frame's ``tx_frame``, where L is the lane latency in core
cycles given in the specification (section 3.5, Lane timing and SRAM
slots). With L = 18 the offset is 56 slots.

The chip reads each word from its lane while the previous one is being
sent, after the ramp frame's visit of that channel has written it, so a
record carries the flux words computed in its ramp frame. A channel that
a cut ramp frame never reached keeps its previous flux word, and the
record sends that. Host writes to flux words are ordered in section 10.2.

With ramp frames 13 or more frames apart each record is sent whole. A
ramp frame that is dealt while a record is in progress ends that record
after the header or word being sent, and the header of the next record
sent has its overrun bit set. FLUX_COUNT[15] is set when the record ends.
A ramp frame dealt while a record's last word is sent leaves the record
whole, with no overrun bit and no FLUX_COUNT[15]. The first record after
``rst_n`` or CTRL.core_reset has overrun 0, and a record stopped by
CTRL.core_reset sets neither the overrun bit nor FLUX_COUNT[15].
CTRL.flux_enable is looked at only when a record is due. A record that
comes due while it is 0 is not sent, although its ramp frame is still
counted, and clearing it during a record does not stop that record.

5 SPI transactions
==================

The SPI port works in mode 0. ``spi_sck`` idles low, the host changes
``spi_mosi`` and ``spi_cs_n`` after a falling edge, and the chip samples
``spi_mosi`` on rising edges and changes ``spi_miso`` after falling edges.
A transaction is 32 bits sent while ``spi_cs_n`` is low, most significant
bit first, in the format below.

======  ==============================================================
Bits    Field
======  ==============================================================
31      1 = read, 0 = write
30:24   register address
23:16   ignored
15:0    write data on ``spi_mosi``, or read data on ``spi_miso``
======  ==============================================================

A write takes effect in the core about three core cycles after the 32nd
rising edge. On a read the chip samples the register in the core about
three core cycles after the eighth rising edge and sends its value from
the 16th falling edge, so the host takes bit 15 on the 17th rising edge
and bit 0 on the 32nd. The value is sent only if the core has answered
before the 15th rising edge, which holds at any SCK rate up to 10 MHz
while the core clock runs. Otherwise the read returns zero. ``spi_miso``
is 0 at every other time, including while ``spi_cs_n`` is high.

While ``spi_cs_n`` is high the bit counter, the shift register and the
MISO register are held in reset, so a transaction can start at any time
after ``rst_n`` rises, with no SCK edges before it. Rising edges after the
32nd are ignored, so each transaction needs a separate low period of
``spi_cs_n``, and ``spi_cs_n`` must stay high for at least 15 ns between
transactions. Raising ``spi_cs_n`` before the 32nd rising edge aborts the
transaction, and an aborted write has no effect. An aborted read that has
passed its eighth rising edge still samples the register, which is
harmless because no register changes when it is read.

6 Registers
===========

The registers sit in the core domain. They are listed below with their
values after ``rst_n``, and section 9 gives what the CTRL reset bits do
to them. STATUS and FLUX_COUNT take write-1-to-clear writes (W1C) to
their sticky fields, as section 11 describes. Addresses 0x0C to 0x7F
read as zero and ignore writes, and so do bits that a register does not
list.

=======  ============  ======  ========  ====================================
Address  Name          Access  Reset     Content
=======  ============  ======  ========  ====================================
0x00     ID            R       0x7A3D    chip identifier
0x01     CTRL          RW      0x0000    plan, switch and reset control
0x02     STATUS        R, W1C  0x0000    plan, RX and marker status
0x03     HOST_ADDR     RW      0x0000    [11:10] lane, [9:8] sel, [7:0] word
0x04     HOST_WDATA0   RW      0x0000    host write data [15:0]
0x05     HOST_WDATA1   RW      0x0000    host write data [31:16]
0x06     HOST_WDATA2   RW      0x0000    host write data [47:32]
0x07     HOST_CMD      W, R    0x0000    write starts an access, read gives
                                         busy
0x08     HOST_RDATA0   R       0x0000    host read data [15:0]
0x09     HOST_RDATA1   R       0x0000    host read data [31:16]
0x0A     HOST_RDATA2   R       0x0000    host read data [47:32]
0x0B     FLUX_COUNT    R, W1C  0x0000    flux record counter
=======  ============  ======  ========  ====================================

CTRL is written whole, so a write that sets or clears one field must
carry the current values of the others. Its fields are listed below.

=====  ===========  ==========================================================
Bit    Field        Function
=====  ===========  ==========================================================
0      plan         plan the host asks for, 0 = A (``clk_a``), 1 = B
                    (``clk_b``), applied as section 8 describes
1      arm          1 arms a switch at the next marker. The chip clears it
                    when the switch completes.
2      rx_enable    1 opens RX, subject to section 8
3      rx_reset     1 holds the RX path in reset (section 9)
4      core_reset   1 holds the datapath and the RX path in reset (section 9)
5      flux_enable  1 lets flux records be sent (section 4)
=====  ===========  ==========================================================

STATUS reports the state below. Bits 2 and 3 pass through a synchronizer
from the ``rx_clk`` domain and lag it by two to three core cycles.

=====  =============  ========================================================
Bit    Field          Function
=====  =============  ========================================================
0      active plan    plan of the core clock now (0 = A, 1 = B)
1      armed          copy of CTRL.arm
2      in frame       the RX writer is in a frame, from the first rising
                      ``rx_clk`` edge at or after channel 0 to the first
                      rising edge at or after channel 511
3      FIFO overflow  sticky, set when the RX FIFO overflows, cleared by
                      ``rst_n`` and by a write of 1 (section 11)
15:8   markers        markers dealt while CTRL.arm was 0, saturating at 255,
                      cleared by ``rst_n`` and by a write with any of these
                      bits set (section 11)
=====  =============  ========================================================

HOST_CMD starts a host access when written and reports it when read, as
listed below.

=========  =====  ============================================================
Direction  Bit    Function
=========  =====  ============================================================
write      0      go, 1 starts an access (0 does nothing)
write      1      1 = write, 0 = read
read       0      busy, 1 from the go until the access ends
=========  =====  ============================================================

FLUX_COUNT holds a 15-bit count of records started (bits 14:0, wrapping)
and in bit 15 a sticky flag set when a ramp frame ends a record early
(section 4). A record is counted when the framer starts it, before its
first bits reach ``tx_flux``, so one that CTRL.core_reset stops there can
be counted with no bit sent. Both fields are cleared by ``rst_n``, and a
write of 1 to bit 15 clears the flag alone (section 11). HOST_RDATA0 to
HOST_RDATA2 are loaded at the end of each host read and keep their value
through CTRL.core_reset.

6.1 Lane words
--------------

HOST_ADDR selects a lane (0 to 3, instances ``u_lane0`` to ``u_lane3``), a
table (sel) and a word. Chip channel k is local channel c = k div 4 of
lane k mod 4. The words are listed below, and their fields are defined in
the specification (section 3.1, Channel state).

===  ========  ==============================  =====  =======================
sel  Word      Content                         Bits   Data registers
===  ========  ==============================  =====  =======================
0    c         tone phase                      32     WDATA1:0, RDATA1:0
0    128 + c   base frequency                  32     WDATA1:0, RDATA1:0
1    c         frequency offset                32     WDATA1:0, RDATA1:0
1    128 + c   flux word {p, w}                24     WDATA1:0, RDATA1:0
2    c         coefficients                    48     WDATA2:0, RDATA2:0
2    128 + c   projection sums                 48     WDATA2:0, RDATA2:0
3    0         RAMP_STEP [15:0]                16     WDATA0, RDATA0
3    1         GAIN, kf [15:8], kh [7:0]       16     WDATA0, RDATA0
3    2 to 255  none, reads zero                -      -
===  ========  ==============================  =====  =======================

Read data registers above the word's width read zero. A write to a flux
word stores write data [23:0] and clears bits 31:24. Lane register words
other than 0 and 1 ignore writes. No reset clears the SRAM words, so the
host must load all channel words before it opens RX. RAMP_STEP and
GAIN are cleared by ``rst_n`` and by CTRL.core_reset.

7 Host access
=============

The host reaches one lane word per access, in these steps:

#. Write HOST_ADDR with the lane, sel and word.
#. For a write, write the data registers that the word uses (section
   6.1).
#. Write HOST_CMD with go = 1 and bit 1 set for a write or clear for a
   read.
#. Read HOST_CMD until busy is 0.
#. For a read, read the data registers that the word uses.

Busy falls within 66 core cycles of the go taking effect, and a lane
register access keeps it for three core cycles. The next transaction
samples HOST_CMD at its eighth rising edge, more than 700 ns after the go
at an SCK rate of 10 MHz or less, so it finds busy at 0.

Only the lane field is latched at the go. The lane uses the sel and word
fields and the write data straight from HOST_ADDR and HOST_WDATA0 to
HOST_WDATA2 until the access ends, so these registers must not be written
while busy is 1. At 10 MHz or less a write sent after the go takes effect
more than 3 us after it, when the access has ended. A go while busy is 1
is ignored, and so is a go while CTRL.core_reset is 1, which leaves busy
at 0 and the read data registers unchanged.

8 Plan switch
=============

After ``rst_n`` the core runs on ``clk_a`` (plan A), CTRL is zero and RX
is closed. RX opens only when the active plan (STATUS[0]) equals
CTRL.plan or CTRL.arm is 1, and once open it stays open until
CTRL.rx_enable is cleared. Both pad clocks must run whenever a switch can
take place. If the newly selected clock is not running the core clock
stops, SPI writes are not taken, reads return zero, and only ``rst_n``
brings the core back to ``clk_a``. ``clk_b`` must rest low if it stops
while it is the core clock, and while it does not run at power-up.
Resting high, its clock gate can hold the core clock high, and ``rst_n``
then returns the core to ``clk_a`` only once ``clk_b`` falls or runs.

8.1 Switch with RX open
-----------------------

While RX is open the plan changes only at a marker, which ties the
switch to the card's own rate change. The host:

#. writes CTRL with the new plan, arm = 1, rx_enable = 1 and the other
   fields unchanged,
#. tells the card to switch,
#. reads STATUS until armed is 0, when STATUS[0] shows the new plan.

The card, once the chip is armed:

#. sends ``rx_ramp`` high on channel 511 of its last frame in the old plan
   (the marker),
#. keeps ``rx_clk`` running without a pause and at the new rate straight
   after the marker transfer,
#. leaves a gap of at least 24 transfers of the new plan before the next
   ``rx_frame``.

The chip decides when channel 511 of the marker frame is dealt to the
lanes. If CTRL.arm is 1 it starts no further frame, waits until the
marker frame's last tone has been launched, moves the mux to CTRL.plan,
clears arm and goes on with the next frame, which has waited in the FIFO.
After the decision to move, the core clock runs two or three more cycles
of the old pad clock and then pauses, with ``tx_clk``, for at most four
cycles of the new one, inside the card's gap. An armed marker always
switches and clears arm, even when CTRL.plan equals the active plan. A
marker dealt while arm is 0 is counted in STATUS[15:8] and has no other
effect.

8.2 Switch with RX closed
-------------------------

While RX is closed a change of CTRL.plan moves the mux without a marker.
The chip first waits until the RX writer has confirmed the close (after
the frame in progress, if any) and the FIFO, the dealer and the TX merge
are empty. The card can change its rate while RX is closed, but
``rx_clk`` must keep running until the writer has confirmed the close,
about three ``rx_clk`` periods after the later of the close and the end of
the frame in progress. The outcome of each CTRL write is given below.

.. list-table::
   :header-rows: 1
   :widths: 22 32 46

   * - RX before the write
     - CTRL written with
     - Outcome
   * - closed
     - a new plan, rx_enable 0
     - The mux moves once the close is confirmed and the pipeline is
       empty.
   * - closed
     - a new plan, rx_enable 1
     - The mux moves as above, and RX then opens on the new plan.
   * - closed
     - a new plan, rx_enable 0, arm 1
     - The mux moves as in the first row. Arm stays 1 until a marker.
   * - closed
     - the active plan, rx_enable 1
     - RX opens.
   * - closed
     - a new plan, rx_enable 1, arm 1
     - RX opens at once. The mux moves at once if the pipeline is empty
       in that cycle, else at the next marker. Arm stays 1 until a marker.
   * - open
     - a new plan, arm 0
     - No change of the mux. STATUS[0] keeps the old plan until an armed
       marker.
   * - open
     - arm 1
     - The next marker switches to CTRL.plan and clears arm (section 8.1).

After ``rst_n`` the host selects plan B with one CTRL write of plan 1 and
rx_enable 1. If the card has stopped ``rx_clk`` while RX was open, the
writer cannot confirm the close and a later plan write waits until
``rx_clk`` runs again. Setting CTRL.rx_reset in the same write releases
it, and the host clears rx_reset once ``rx_clk`` runs at the new rate.

9 Resets
========

``rst_n`` resets the whole chip. It is asserted asynchronously and
released synchronously, after two cycles of its own clock, in each of the
core, ``rx_clk``, ``clk_a`` and ``clk_b`` domains. The two CTRL reset bits
hold their part of the chip in reset for as long as they are 1, and
``spi_cs_n`` high holds the SPI bit logic. What each reset clears, what
it leaves alone and when its port accepts again are listed below.

.. list-table::
   :header-rows: 1
   :widths: 13 33 30 24

   * - Reset
     - Clears
     - Keeps
     - Accepts again
   * - ``rst_n``
     - every register, CTRL (plan A, RX closed, flux records off), the
       mux (to ``clk_a``), the TX pins and ``tx_clk`` (low)
     - SRAM contents, except the words of channels in flight (section
       10.4)
     - SPI at once. RX once the host opens it. ``tx_clk`` within five
       core cycles of release. Each needs ``clk_b`` low or running
       (section 8).
   * - CTRL.rx_reset
     - RX capture and writer, both halves of the RX FIFO, the frame
       being dealt (cut after the samples already dealt)
     - lanes and their state, TX, flux records, host access, all
       registers (STATUS[2] follows the writer)
     - The writer takes an ``rx_frame`` five or more ``rx_clk`` periods
       after the clearing write takes effect, if RX is open.
   * - CTRL.core_reset
     - everything rx_reset clears, the dealer, the lanes' pipelines,
       ramp phases and lane registers (RAMP_STEP, GAIN), the TX merge and
       output registers, the flux framer and ramp count, the host access
       in progress
     - SRAM contents, CTRL, HOST_ADDR, HOST_WDATAn, HOST_RDATAn, STATUS
       (overflow, markers, plan), FLUX_COUNT, ``tx_clk``, SPI
     - Host go from the cycle after the clearing write. RX as for
       rx_reset. Flux records from the next ramp frame, with ramp count
       1.
   * - ``spi_cs_n`` high
     - SPI bit counter, shift register, MISO register
     - the last command's address and data, all registers
     - The next falling edge of ``spi_cs_n``.

The ``rx_clk`` domain leaves reset only on ``rx_clk`` edges, so ``rx_clk``
must run for the RX path to leave CTRL.rx_reset or CTRL.core_reset. While
``test_mode`` is 1 every reset synchronizer passes the pad ``rst_n``
straight through, the CTRL reset bits reach no reset pin, and the SPI bit
logic ignores ``spi_cs_n``.

10 Ordering
===========

Requests meet on one address or resource in the cases below. Where the
order is free it is set by timing that neither the host nor the card
controls, and each position gives one of the outcomes listed.

10.1 Host and data path
-----------------------

A channel is in flight from the cycle its sample reaches its lane until
15 cycles later, when the last write-back of the visit is done. Every
host access to a channel's SRAM words waits while that channel is in
flight and otherwise uses a cycle that the data path leaves free, so a
host access never falls between a visit's read and its write-back. Where
an access lands against a channel's visits is free. The outcome for each
word is given below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Word
     - Outcome
   * - tone phase, frequency offset
     - A write is used by the channel's next visit, which then replaces
       the word with its own result. A read returns the word before that
       visit or after its write-back, never a value from inside a visit.
   * - base frequency
     - The lane only reads it. A visit uses either the old or the new
       value whole.
   * - coefficients
     - As tone phase. eta_i and eta_q pass through a visit unchanged, so
       written values stay. a1 and b1 are updated from the written values.
   * - projection sums
     - As tone phase. In a ramp frame the visit takes the sums it reads
       as the arctangent input and replaces them with the new period's
       first terms.
   * - flux word
     - The lane reads and writes it only in ramp frames. A write before
       the channel's ramp visit is the unwrap reference of that visit and
       is then replaced. A write after it stays until the next ramp visit.
   * - RAMP_STEP
     - No wait. The lane reads it when its local channel 0 arrives, so a
       write takes effect from the next frame that starts after it. The
       four lanes are written one at a time, and a frame that starts
       between two of the writes advances the lanes by different steps.
       Their ramp phases differ from then on until the next ramp frame.
   * - GAIN
     - No wait. A write takes effect at once, and a sample in flight can
       use the old kf with the new kh.

Two samples never meet on an SRAM port, and the data path never reads and
writes one word in the same cycle.

10.2 Host and flux framer
-------------------------

The flux framer reads flux words (sel 1, word 128 + c) from the lanes'
track SRAMs. The framer and the host never access one track SRAM in the
same cycle, and when both are ready in the same cycle the framer goes
first. A host write to a flux word that lands before the framer reads
that word is sent in the record (bits 23:0), and a later one is not.
Which comes first is free. Host accesses to other track words can wait
for the framer but are otherwise unaffected.

10.3 Plan switch
----------------

The plan switch meets traffic and SPI in the cases below.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - frames that follow an armed marker
     - Held in the FIFO until the switch, then dealt at the new rate.
   * - CTRL.arm written while the marker frame is received
     - The value of arm when channel 511 is dealt decides. The order is
       free, so the host arms before it tells the card to switch.
   * - CTRL rewritten after an armed marker was dealt
     - The switch still takes place, to CTRL.plan as it stands when the
       marker frame's last tone has left, and arm is cleared.
   * - CTRL write in the cycle that the switch clears arm
     - The written arm value is kept.
   * - plan write with RX closed while a frame is still received
     - The mux moves after that frame's last tone has been launched.
   * - flux record in progress
     - Continues across the pause at the new rate.
   * - host access in progress
     - Completes after the pause.
   * - SPI transaction
     - Not affected. The pause is much shorter than the seven SCK
       periods in which a read is answered.
   * - CTRL.rx_reset during the wait for the last tone
     - The frames waiting in the FIFO are discarded, and the switch
       completes once the marker frame's last tone has left.
   * - CTRL.core_reset during the wait for the last tone
     - The tones still in flight are lost and the switch completes at
       once.

10.4 Resets
-----------

The resets meet traffic and SPI in the cases below. An access in the
first cycle after a reset ends is covered by section 9.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - ``rst_n`` during traffic or a transaction
     - Everything in progress is lost. The first transaction that starts
       after ``rst_n`` rises is received whole. ``rst_n`` is asynchronous
       to the SRAM strobes, so it can leave the words of the channels in
       flight (at most two per lane) with any value.
   * - CTRL.rx_reset in mid-frame
     - The frame is cut. The tones of its samples already dealt still
       leave, so TX shows a short frame. Lane state, flux records and the
       host access in progress are not affected.
   * - CTRL.core_reset in mid-frame
     - The TX pins go to zero when the write takes effect, which is not
       aligned to a TX slot, so the card can take one slot wrongly.
       Visits in flight stop, and their write-back (at most two channels
       per lane) can be partly done. Each word of a cut write-back keeps
       its old value or takes the visit's result. The record in progress
       stops.
   * - CTRL.core_reset during a host access
     - The access is abandoned and busy falls. A write may or may not
       have been done, and the read data registers keep their old value.
   * - either CTRL reset bit and SPI
     - SPI and the registers keep working.
   * - ``spi_cs_n`` high in mid-transaction
     - The transaction is aborted (section 5).

11 Host clear of the sticky status
==================================

The host can clear STATUS[3], STATUS[15:8] and FLUX_COUNT[15], each on
its own, with a write and without a reset, so that an observation is not
cut by ``rst_n``, which would also reset the ramp count, the record
count, the plan state and the lanes. The resets do what section 9 says.
The clear was added to release 1.2 as ECO 1 and is part of the RTL from
release 2.0. Release 1.1 clears the three fields only by ``rst_n``.

11.1 Writes that clear
----------------------

STATUS and FLUX_COUNT take writes, and a 1 in the bits below clears the
field. A 0 changes nothing, so a write of 0 to either register has no
effect, and writing back the value just read clears exactly the fields
that were set. All other bits of the write are ignored. No other register
changes.

==========  ============  ===================================================
Register    Write bits    Cleared
==========  ============  ===================================================
STATUS      bit 3 = 1     FIFO overflow flag, STATUS[3]
STATUS      any of 15:8   marker count, STATUS[15:8], to 0
FLUX_COUNT  bit 15 = 1    early-end flag, FLUX_COUNT[15]. The record count in
                          bits 14:0 is not changed.
==========  ============  ===================================================

One write may clear both STATUS fields. The access column of section 6
reads R, W1C for both registers.

11.2 Events against the clear
-----------------------------

A clearing write takes effect in one core cycle, the cycle given in
section 5 (about three core cycles after the 32nd rising edge). Events
are counted against that cycle as below.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - event counted before the clearing cycle
     - Cleared. The flag reads 0 and the count restarts from 0.
   * - event in the clearing cycle
     - Kept: the flag reads 1, and a marker dealt while CTRL.arm is 0 in
       that cycle makes the count 1.
   * - event after the clearing cycle
     - Shows as without a clear: the flag is set, the count counts it and
       saturates at 255.
   * - FIFO overflow in the ``rx_clk`` domain before the clearing cycle
     - An overflow is an event in the core when it reaches the core,
       two to three core cycles after the writer drops its frame. One
       that reaches the core in or after the clearing cycle shows; one
       that reached it before is cleared.
   * - read of the register after a clearing write
     - A read sampled in the clearing cycle or later (section 5) sees the
       field cleared, with any event counted since.
   * - clearing write while a plan switch is in progress
     - The clear acts as in any other cycle. The switch, CTRL.arm and
       the active plan are not affected. An armed marker is not counted.

11.3 FIFO overflow as an event
------------------------------

The RX writer's drop toggle, which changes once for each frame dropped
on a full FIFO, crosses into the core through a two-stage synchronizer,
and each change of it is one overflow event. The overflow is taken as
events because a sticky level in the ``rx_clk`` domain could not be
ended by a clear in the core. The core takes a change only while
CTRL.rx_reset and CTRL.core_reset are both 0. Either reset bit returns
the toggle to 0 in the ``rx_clk`` domain, which
is a change without an overflow, and the core does not count it, whether
``rx_clk`` runs or not. An overflow whose change reaches the core after
either reset bit has taken effect is not counted either, since the reset
has already abandoned its frame; the host sees the reset it wrote instead.

11.4 Resets
-----------

The three fields are cleared by ``rst_n`` and survive CTRL.rx_reset and
CTRL.core_reset, as section 9 says. After overflow, clear and then either
reset bit, STATUS[3] reads 0, after one overflow or several.
