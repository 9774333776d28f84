.. ===========================================================================
.. specification.rst : tamarin-frd specification
.. ===========================================================================

=========================================
tamarin-frd flux-ramp demodulator
=========================================

1 Design
========

tamarin-frd is a 512-channel tone-tracking flux-ramp demodulator for
microwave SQUID multiplexer readout, built in IHP SG13G2 with a full pad
ring. It sits beside a converter card whose filter banks synthesize and
channelize the resonator tones. The card sends channel-ordered complex
samples with frame and ramp-reset flags, and for each sample the chip
returns that channel's next complex tone. The chip also sends a flux
record after every ramp reset.

The chip is built as two hardened levels. The lane (``frd_lane``) holds
128 channels and three SRAMs and is placed four times. The chip top
(``tamarin_frd``) holds the pads, the spine logic and the four lanes
``u_lane0`` (north-west), ``u_lane1`` (north-east), ``u_lane2``
(south-west) and ``u_lane3`` (south-east). Chip channel k is served by
lane k mod 4 as its local channel k div 4.

The main figures are listed in the following table.

==============================  ==========================================
Item                            Value
==============================  ==========================================
Channels                        512, four lanes of 128
Core clock, plan A              140 MHz (7.142 ns), pad ``clk_a``
Core clock, plan B              112 MHz (8.928 ns), pad ``clk_b``
Throughput                      one sample every 2 core cycles (70 MS/s
                                in plan A)
Lane sample interval            at least 8 core cycles
Loop latency                    at most 36 core cycles, RX pins to the
                                centred tx_clk edge
Sample and tone format          12-bit I and 12-bit Q, two's complement
Flux word                       16-bit phase and 8-bit wrap count
==============================  ==========================================

2 Data formats
==============

Every complex word on RX, TX and the lane ports packs I in bits 23:12 and
Q in bits 11:0, both two's complement. In the arithmetic below ``>>>`` is
an arithmetic right shift (rounding towards minus infinity), ``wrapN``
keeps the low N bits as a two's complement value, and ``satN`` clamps to
the range of an N-bit two's complement value.

3 Lane function
===============

3.1 Channel state
-----------------

Each lane keeps the state of its 128 channels in three SRAMs. Every word
is given below with its fields. Channel c (0 to 127) uses word c and word
128 + c of each macro.

=============  =======  ===========================================  ==========
Macro          Word     Fields                                       Written by
=============  =======  ===========================================  ==========
u_sram_tone    c        theta[31:0], tone phase (2^32 per turn)      lane, host
u_sram_tone    128+c    f0[31:0], base frequency (phase step)        host
u_sram_track   c        df[31:0], frequency offset, signed           lane, host
u_sram_track   128+c    [31:24] zero, [23:8] flux phase p,           lane, host
                        [7:0] wrap count w
u_sram_coef    c        [47:40] eta_i, [39:32] eta_q (signed),       lane, host
                        [31:16] a1, [15:0] b1 (signed)
u_sram_coef    128+c    [47:24] sum_c, [23:0] sum_s (signed)         lane, host
=============  =======  ===========================================  ==========

Two lane registers are reached through the host port with ``host_sel`` =
3. Both reset to zero.

=======  ===========  =====================================================
Word     Name         Fields
=======  ===========  =====================================================
0        RAMP_STEP    [15:0] ramp phase step per frame
1        GAIN         [15:8] kf, frequency gain; [7:0] kh, harmonic gain
                      (both unsigned)
=======  ===========  =====================================================

3.2 Ramp phase
--------------

Each lane keeps a 16-bit ramp phase ``rho``, reset to zero. At every
sample of local channel 0 (the first sample of the lane's frame), before
that sample is processed, ``rho`` becomes 0 if the frame carries a ramp
reset, and ``rho + RAMP_STEP`` (mod 2^16) otherwise. All channels of a
frame use the same ``rho``. RAMP_STEP is read in the cycle after the
``smp_valid`` of local channel 0, so a frame uses a write whose
``host_ack`` comes in that cycle or earlier.

The ramp cosine and sine are read from a 64-step table. With
``k = rho[15:10]``, ``q = k[5:4]`` and ``j = k[3:0]``::

    sin64(k) = Q[j]        for q = 0
             = Q[16 - j]   for q = 1
             = -Q[j]       for q = 2
             = -Q[16 - j]  for q = 3
    cos64(k) = sin64((k + 16) mod 64)

    Q[0..16] = 0, 3212, 6393, 9512, 12539, 15446, 18204, 20787, 23170,
               25329, 27245, 28898, 30273, 31356, 32137, 32609, 32767

``cr = cos64(k)`` and ``sr = sin64(k)`` are 16-bit signed values.

3.3 Visit of one channel
------------------------

A visit takes the sample (I, Q) of channel c, the frame's ramp flag R, the
channel's words and the lane registers, and gives the tone and the new
words. The steps are exact integer arithmetic.

Mixer and phase detector::

    e    = I * eta_q + Q * eta_i
    e16  = sat16(e >>> 4)

Tracking filter::

    h         = (a1 * cr + b1 * sr) >>> 15
    df_new    = wrap32(df + e16 * kf)
    theta_new = wrap32(theta + f0 + df_new + h * 1024)

Tone generator. The tone is ``cordic_rotate(theta_new[31:16])`` of
section 3.4, sent as tone_i and tone_q.

Projection unit::

    pc = (e16 * cr) >>> 15
    ps = (e16 * sr) >>> 15
    if R:  sum_c_new = sat24(pc),          sum_s_new = sat24(ps)
    else:  sum_c_new = sat24(sum_c + pc),  sum_s_new = sat24(sum_s + ps)
    a1_new = sat16(a1 + ((pc * kh) >>> 8))
    b1_new = sat16(b1 + ((ps * kh) >>> 8))

Arctangent and unwrap, only when R is 1, on the sums as read (the sums of
the ramp period that just ended)::

    alpha = cordic_vector(sum_c, sum_s)               (16-bit angle)
    delta = ((alpha - p + 32768) mod 65536) - 32768
    u     = p + delta
    w_new = (w + 1) mod 256  if u >= 65536
            (w - 1) mod 256  if u < 0
            w                otherwise
    p_new = alpha

Write-back: word c of u_sram_tone takes theta_new, word c of u_sram_track
takes df_new, word c of u_sram_coef takes {eta_i, eta_q, a1_new, b1_new},
and word 128 + c of u_sram_coef takes {sum_c_new, sum_s_new}. When R is 1,
word 128 + c of u_sram_track takes {8'h00, p_new, w_new}. Base frequency
is never written by the lane.

3.4 CORDIC units
----------------

Both CORDIC units run 12 iterations with the angle table below, in 16-bit
angle units (2^16 per turn). The result does not depend on how many
iterations a unit performs per cycle.

::

    ATAN[0..11] = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5

``cordic_rotate(z)``, z a 16-bit angle, gives the tone. Values x and y are
held as 17-bit signed numbers. The quadrant is ``q = ((z + 8192) mod
65536) >> 14`` and the residual ``r = wrap16(z - q * 16384)``, which lies
in [-8192, 8191]. The start vector is (19429, 0), (0, 19429),
(-19429, 0) or (0, -19429) for q = 0, 1, 2, 3. For i = 0 to 11::

    d = +1 if r >= 0 else -1
    x, y, r = x - d * (y >>> i),  y + d * (x >>> i),  r - d * ATAN[i]

The tone is ``tone_i = x >>> 4`` and ``tone_q = y >>> 4`` (12 bits each;
the amplitude is about 2000).

``cordic_vector(x, y)``, x and y 24-bit signed, gives the angle of (x, y).
Values are held as 26-bit signed numbers. If x < 0 the vector is turned by
half a turn first: x, y = -x, -y and z = 32768; otherwise z = 0. For i = 0
to 11::

    d = +1 if y < 0 else -1
    x, y, z = x - d * (y >>> i),  y + d * (x >>> i),  z - d * ATAN[i]

The angle is ``alpha = z mod 65536``.

3.5 Lane timing and SRAM slots
------------------------------

Each sample reaches a lane an even number of core cycles after the
previous one, and at least 8 cycles after it. The first sample after the
lane's ``rst_n`` can come in any cycle. The lane's schedule restarts with
every sample. On every SRAM port the data path reads an even number of
cycles after a sample arrives and writes an odd number after it. All
reads of one sample fall within the 8 cycles from its arrival, and all
its writes within a later 8-cycle window, so two samples never meet on a
port. On the two-port macros port A only reads and port B only writes,
with the bit mask tied to all ones. The host and the flux framer use
cycles that the data path leaves idle, and a host or framer access never
targets the word that the other port touches in that cycle. The data path
reads a channel's words 2 and 4 cycles after its ``smp_valid`` (the
projection sums at 2 and the coefficients at 4 on u_sram_coef) and writes
them back 11 cycles (tone phase and frequency offset), 13 (projection
sums) and 15 cycles (coefficients, and the flux word in ramp frames)
after it. When the host and the flux framer are ready for the track SRAM
in the same cycle, the framer goes first.

The tone of a sample leaves the lane 18 cycles after the sample enters,
at every value of ``SHARE``, against a budget of 20. ``SHARE`` (4 to 8,
default 8) is the number of cycles over which the multipliers off the
loop path (projection and coefficient update) are reused for one sample:
one 16x17 multiplier at SHARE 6 to 8 and two 16x9 multipliers at SHARE 4
and 5. Both CORDIC units run one iteration per cycle and are split in two
halves, each busy for less than one 8-cycle sample interval, because a
second iteration in the same cycle does not fit 7.142 ns at the slow
corner. The rotation unit resolves its first four iterations in its start
cycle from the top three angle bits, a 32-entry table and threshold
compares, with the result of section 3.4 unchanged.

The arctangent unit has its own clock gate, which is open only for the
samples of a ramp frame (cycles 4 to 14 of each such sample). Section 6.2
gives the clock gates of the other lane registers.

Every host access to a channel's words (``host_sel`` 0 to 2), reads and
base-frequency writes included, waits while that channel is in flight,
from the cycle of its ``smp_valid`` to its last write 15 cycles later. A
write therefore takes effect at the channel's next visit and is never
overwritten by the write-back of the visit in flight, and a read made
while the channel is in flight returns the word after that visit's
write-back. A host read returns the word as last written, by the lane or
by the host. Accesses to the lane registers (``host_sel`` 3) do not wait.
GAIN and RAMP_STEP take effect at once, so a sample in flight can use the
old kf with the new kh.

4 Top function
==============

4.1 RX
------

The card drives one transfer on each edge of rx_clk (rising and falling),
each carrying ``rx_data[23:0]``, ``rx_frame`` and ``rx_ramp``. A frame is
512 transfers, chip channels 0 to 511 in order, with ``rx_frame`` high on
channel 0. ``rx_ramp`` with ``rx_frame`` marks a ramp reset for the whole
frame. A gap of any number of transfers is legal only between channel 511
and the next ``rx_frame``. Transfers in a gap are ignored. ``rx_ramp`` with
``rx_frame`` low on channel 511 is the plan-switch marker
(section 4.5); ``rx_ramp`` without ``rx_frame`` on any other transfer has
no effect.

The RX writer takes exactly 512 transfers from each ``rx_frame`` and
ignores ``rx_frame`` inside a frame. It writes only frame transfers into
the 16-entry FIFO, in pairs of a falling-edge transfer and the
rising-edge transfer after it, on that rising edge, and tags each half of
an entry as empty, data or first channel. Channel 511 on a falling edge
goes to a tail word on its own edge, so a frame's last transfer never
waits for a later edge. The writer looks at the RX open state (section
4.5) only when it sees ``rx_frame``, so a frame that has started is
received whole. When the FIFO is full the writer drops the rest of the
frame, sets the overflow bit in STATUS and waits for the next
``rx_frame``.

The dealer carries a frame that follows the last one with no gap straight
on. Any other frame starts once its first FIFO entry has been visible in
the core for 2 cycles, or for 4 when channel 0 is the entry's second
half. The wait covers one cycle of synchronizer wander, and a frame whose
channel 0 is an entry's second half waits longer because its next entry
comes a whole rx_clk period later. It is sized so that a frame that has
started finds each later channel in the FIFO in time, and an assertion in
the dealer checks that no frame has a hole. After a FIFO overflow the
dealer deals what the FIFO holds of the cut frame, abandons it when the
next frame's first entry arrives, and leaves two idle slots, so that no
lane gets two samples less than 8 cycles apart.

4.2 TX
------

Tones leave on ``tx_tone[23:0]`` in chip channel order, one per TX slot
(every two core cycles), with ``tx_frame`` high on channel 0. The 512
tones of a frame occupy 512 consecutive TX slots, with no hole inside a
frame whatever the phase between rx_clk and the core clock and whatever
the gap before the frame. Between frames ``tx_frame`` and ``tx_tone`` are
zero. ``tx_clk`` is the core clock divided by four, with each edge at the
centre of a TX slot, and the card samples TX on both its edges.

A 16-entry FIFO of first-channel flags, written as samples are dealt and
read as tones return, pairs each tone with its ``tx_frame`` bit for any
lane latency. Each tone is offered for two core cycles, so exactly one
launch edge takes it whatever the parity of the lane latency. The TX
hold registers take the tone, its ``tx_frame`` bit and the flux bits on
the core edge between two launch edges, through a clock gate that is
open while ``tx_clk_launch`` is high, and the TX output registers take
them from there at the next launch edge. The output
registers' inputs therefore never change on a launch edge, and a tone
leaves three core cycles after its ``tone_valid`` rises, counted to the
centred ``tx_clk`` edge.

4.3 Flux record
---------------

After each ramp reset the chip sends a flux record on ``tx_flux[1:0]``,
two bits per TX slot, ``tx_flux[1]`` first, most significant bit first.
Between records both pins are zero. A record is a header and 512 words in
chip channel order.

==========  =======================================================
Bits        Field
==========  =======================================================
31:16       sync pattern 16'hA5C3
15:1        ramp count (ramp resets since the last reset, mod 2^15)
0           overrun: the previous record was ended early
==========  =======================================================

Each word is ``{p[15:0], w[7:0]}`` of the channel's flux word as computed
in the ramp frame. A record is 12,320 bits (12.03 frames). With a ramp
period of 13 frames or more every record is sent whole. A ramp reset that
comes sooner, before the record's last word, ends the record in progress
after its current word, and the next record's header has the overrun bit
set.

A record starts in the first TX slot that begins at least 128 core cycles
after channel 0 of the ramp frame is dealt to the lanes, which leaves the
lanes time to write the first flux words. The framer reads each word from
its lane while the previous one is sent. CTRL.flux_enable is looked at
only when a record is due, so a record that comes due with it at 0 is
skipped and clearing it does not stop a record in progress. A ramp reset
during the header ends the record after the header. The ramp count is
cleared by ``rst_n`` and CTRL.core_reset and also counts skipped records,
so the first ramp frame after a reset gives a count of 1.

4.4 SPI registers
-----------------

The SPI port works in mode 0: the host changes MOSI and CS_N after SCK
falls, and the chip samples MOSI on the rising edge and changes MISO on
the falling edge. A transaction is 32 bits with CS_N low: a read bit
(1 = read), a 7-bit address, 8 don't-care bits and 16 data bits, each
field most significant bit first. On a read the data bits on MISO are the
register's value, and MISO is zero elsewhere. A write takes effect after
the 32nd rising edge; a transaction that ends early has no effect. The
registers, all in the core domain, are listed below.

=======  ============  ====  ===========================================
Address  Name          Type  Fields
=======  ============  ====  ===========================================
0x00     ID            R     16'h7A3D
0x01     CTRL          RW    [0] plan (0 = A, 1 = B); [1] arm; [2]
                             rx_enable; [3] rx_reset; [4] core_reset;
                             [5] flux_enable
0x02     STATUS        R,    [0] active plan; [1] armed; [2] RX in frame;
                       W1C   [3] FIFO overflow (sticky); [15:8] ignored
                             marker count
0x03     HOST_ADDR     RW    [11:10] lane; [9:8] sel (0 tone, 1 track,
                             2 coef, 3 lane registers); [7:0] word
0x04     HOST_WDATA0   RW    write data [15:0]
0x05     HOST_WDATA1   RW    write data [31:16]
0x06     HOST_WDATA2   RW    write data [47:32]
0x07     HOST_CMD      RW    write: [0] go, [1] 1 = write, 0 = read;
                             read: [0] busy
0x08     HOST_RDATA0   R     read data [15:0]
0x09     HOST_RDATA1   R     read data [31:16]
0x0A     HOST_RDATA2   R     read data [47:32]
0x0B     FLUX_COUNT    R,    [14:0] records started; [15] an overrun has
                       W1C   occurred (sticky)
=======  ============  ====  ===========================================

Reads of unused addresses return zero and writes to them are ignored.
STATUS and FLUX_COUNT take writes that clear their sticky fields (W1C,
section 4.7). After reset CTRL is zero: plan A, RX closed, flux records
off.

On a read the register is sampled in the core once the address has been
received, about three core cycles after the eighth rising edge. A go
while a host access is busy, or while CTRL.core_reset holds the lanes in
reset, is ignored. Only the lane field of HOST_ADDR is latched at the go.
The other fields and the write data are used from the registers until the
access ends, so they must not be written while busy is 1.

4.5 Plan switch
---------------

While RX is closed the writer starts no frame, and a write of CTRL.plan
moves the clock mux without a marker. While
``rx_enable`` is 1 the plan changes only through the marker. The host
writes CTRL with the new plan and ``arm`` set. The card then sends the
marker on the last transfer of its last frame in the old plan, changes
its rate, and leaves a gap of at least 24 transfers of the new plan
before the next ``rx_frame``. The armed chip deals no sample after that
frame, waits until the frame's last tone has been launched, switches the
mux, clears ``arm`` and resumes with the next ``rx_frame``. A marker while
not armed is counted in STATUS and ignored.

RX opens only when the active plan equals CTRL.plan or a switch is armed,
and it stays open until ``rx_enable`` is cleared. With RX closed a plan
write moves the mux once the RX writer has confirmed the close and the
FIFO, dealer and merge are empty, so one write of plan B with
``rx_enable`` set switches first and then opens RX. With RX open and no
switch armed a plan write does not move the mux. An armed marker always
switches and clears ``arm``, even when the plan is unchanged, and the
count of ignored markers saturates at 255. The design assumes that rx_clk
keeps running, at the new rate, straight after a marker. If the card
stops rx_clk while RX is open, the writer cannot confirm a later close
and a plan write waits for rx_clk to run again. Setting CTRL.rx_reset in
the same write releases it.

4.6 Resets
----------

``rst_n`` resets the whole chip. It is asserted asynchronously and
released synchronously in the core, rx_clk, clk_a and clk_b domains. The
SPI slave's bit counter and shift register are reset by ``rst_n`` and
whenever ``spi_cs_n`` is high, so the first transaction after reset is
received whole. CTRL.rx_reset holds the RX capture and the whole RX FIFO
(both domains) in reset, and CTRL.core_reset holds the core datapath
(dealer, lanes' pipelines, merge, TX and framer) in reset. SPI registers
and SRAM contents survive both bits. After any reset the RX writer
discards transfers up to the next ``rx_frame``, and TX stays silent until
the first whole frame. No port accepts a transfer while the logic behind
it is in reset.

CTRL.core_reset also resets the RX path as rx_reset does, whole FIFO
included. It clears the lanes' ramp phases and lane registers and the
framer's ramp count, and it abandons a host access in progress. The
tx_clk divider is reset only by ``rst_n``, so tx_clk keeps running through
both bits. CTRL, HOST_ADDR, the HOST_WDATA and HOST_RDATA registers,
FLUX_COUNT, the FIFO overflow bit, the marker count and the active plan
survive both bits.

4.7 Host clear of the sticky status
-----------------------------------

The host can clear the FIFO overflow bit, the marker count and the
overrun flag of FLUX_COUNT between observations without ``rst_n``, which
would also reset the ramp count, the record count, the plan state and the
lanes. A write of STATUS with bit 3 set clears the overflow bit, a write
of STATUS with any of bits 15:8 set clears the marker count, and a write
of FLUX_COUNT with bit 15 set clears the overrun flag. A 0 changes
nothing, and the record count and every other register keep their
behaviour.

The clear acts in the core cycle in which the write takes effect. Events
counted before that cycle are cleared, and events in that cycle or later
show afterwards. The FIFO overflow reaches the core as a change of the RX
writer's drop toggle through a synchronizer, so an overflow in the
rx_clk domain before the clear that reaches the core after it shows. A
change of the toggle while CTRL.rx_reset or CTRL.core_reset holds the RX
path in reset is not an overflow and is not counted. The interface
document, section 11, lists every outcome.

The clear was added to release 1.2 as ECO 1 and is part of the RTL from
release 2.0. In release 1.1 the three fields are cleared only by
``rst_n``.

5 Lane ports
============

The lane's ports are listed below. Every signal pin is on the lane's
spine-facing edge, and all ports are timed on ``clk``.

===================  ===  =====  ==========================================
Port                 Dir  Width  Function
===================  ===  =====  ==========================================
clk                  in   1      core clock
rst_n                in   1      core reset, asserted asynchronously and
                                 released synchronously by the top
test_mode            in   1      test mode: clock gates open
smp_valid            in   1      a sample is offered in this cycle
smp_chan             in   7      its local channel
smp_data             in   24     sample, I in 23:12, Q in 11:0
smp_ramp             in   1      the sample's frame carries a ramp reset
tone_valid           out  1      a tone is offered in this cycle
tone_data            out  24     tone, I in 23:12, Q in 11:0
flux_req             in   1      read the flux word of flux_chan
flux_chan            in   7      local channel
flux_valid           out  1      flux_data holds the word asked for
flux_data            out  24     {p[15:0], w[7:0]}
host_req             in   1      host access, held until host_ack
host_we              in   1      1 = write
host_sel             in   2      0 tone, 1 track, 2 coef, 3 lane registers
host_addr            in   8      word
host_wdata           in   48     write data, low bits used for 32-bit words
host_ack             out  1      the access is done (one cycle)
host_rdata           out  48     read data, valid with host_ack
scan_en              in   1      scan shift enable
scan_in              in   4      scan chain inputs
scan_out             out  4      scan chain outputs
===================  ===  =====  ==========================================

``smp_valid`` is high for one cycle per sample. ``tone_valid`` follows it
after the lane latency (a constant of the lane, at most 20 cycles), in the
same order. ``flux_req`` is high for one cycle, with at most one request
outstanding; ``flux_valid`` follows within 16 cycles. ``host_req`` with
its address, data and ``host_we`` is held until ``host_ack``, which comes
within 64 cycles while samples flow at full rate. A lane register write
(``host_sel`` 3) takes effect in its ``host_ack`` cycle. A host read of a
32-bit word returns it in ``host_rdata[31:0]`` with zeros above.

The lane uses ``host_we``, ``host_sel``, ``host_addr`` and ``host_wdata``
straight from the ports, so they must be stable from the rise of
``host_req`` through the ``host_ack`` cycle, and in the cycle after
``host_ack`` ``host_req`` must be low or carry a new request. A write to
word 128 + c of u_sram_track stores ``host_wdata[23:0]`` with bits 31:24
zero. Lane register words other than 0 and 1 read as zero and ignore
writes.

6 Clocks and modes
==================

The clocks are listed below by their constraint names, which every mode
file uses.

==============  ==============================  =========  =========  =======
Clock           Source                          func_a     func_b     shift
==============  ==============================  =========  =========  =======
clk_a           pad ``clk_a``                   7.142 ns   7.142 ns   40.0 ns
clk_b           pad ``clk_b``                   8.928 ns   8.928 ns   none
rx_clk          pad ``rx_clk``                  28.568 ns  35.712 ns  none
tx_clk          port ``tx_clk``, core / 4       28.568 ns  35.712 ns  none
tx_clk_launch   divider register, core / 2      14.284 ns  17.856 ns  none
spi_sck         pad ``spi_sck``                 100 ns     100 ns     none
==============  ==============================  =========  =========  =======

The core clock is the output of the glitch-free mux ``u_clkmux``. Each
pad clock has an enable synchronizer in its own domain feeding an
integrated clock gate, and an OR joins the two gated clocks. An enable
rises only after the other gate's enable has fallen, so the core clock
has no pulse shorter than the shorter phase of either pad clock. In
func_a the OR input fed by the clk_b gate is held at 0 by case analysis
and in func_b the input fed by the clk_a gate, so the core tree is timed
as the active pad clock while both enable-to-gate checks stay in force.
No clock groups are set between clk_a and clk_b. Setup uncertainty is
0.2 ns in func_a and shift and 0.25 ns in func_b, and hold uncertainty is
0.05 ns.

Every crossing and asynchronous input is bounded by a maximum delay of at
most 7.142 ns with the hold check removed: rx_clk to core through the
Gray-pointer FIFO, spi_sck to core and back through a request with held
data, clk_a and clk_b to the mux enables, and ``rst_n`` to one reset
synchronizer per domain.

In shift mode ``test_mode`` and ``scan_en`` are 1. Test clock muxes move
every register of the rx_clk, spi_sck, clk_b and tx_clk_launch domains to
clk_a, and the core mux is held on clk_a, so the whole chip shifts on
clk_a at 25 MHz.

6.1 RX window and shift inputs
------------------------------

The card holds each RX transfer valid from 4.0 ns before to 4.0 ns after
its rx_clk edge in plan A (5.0 ns in plan B). The pins feed the falling-edge
capture registers and, for the transfer of a rising edge, the FIFO entries
directly. With d the delay from a pin to such a register, c_r the rx_clk
insertion to it, and the registers' setup and hold times t_su and t_h, the
window holds at each corner when

- d_max - c_r <= 4.0 - t_su - 0.2 ns (setup, slow corner binding), and
- c_r - d_min <= 4.0 - t_h - 0.05 ns (hold, fast corner binding).

In shift mode the same pins are scan inputs, which the tester may change
at the clk_a edge at the pins (earliest change 0 ns). clk_a reaches the
same registers through the RX test mux with insertion c_s, so hold needs

- d_min >= c_s + t_h + 0.05 ns at both corners.

c_s is the core insertion plus the test mux and the RX tree, about 3.5 ns
at slow and 1.8 ns at fast, while rx_clk alone reaches the registers about
1.2 ns earlier. A data path long enough for shift hold therefore leaves
the functional window short on its setup side, as a trial with six-cell
lines on rx_data showed (0.29 ns short at slow).

The RX pins and rx_clk are therefore built as one interface:

#. Each RX pin (``rx_data``, ``rx_frame`` and ``rx_ramp``) gets a line of
   delay cells (sg13g2_dlygate4sd3_1) at its pad, ahead of all its loads
   except the lanes' scan lines, with n = max(ceil((m - s_slow) / 0.55),
   ceil((m - s_fast) / 0.23)) cells, where s is the pin's worst shift-mode
   hold slack without the line, m is the margin of 0.3 ns for routing, and
   0.55 ns and 0.23 ns are a cell's early delay at slow and fast with a
   light load.
#. rx_clk gets a line as long as the middle rx_data line, ahead of the RX
   test mux's functional input. It adds to c_r in both functional modes
   and leaves c_s alone, so d - c_r stays near the difference between the
   data fanout and the RX clock tree at both corners, and the window is
   centred on the lines.

The lines are built after the clock tree in a session that reads only the
shift constraints (shift_hold.tcl), which then repairs the remaining
shift-mode holds (scan paths, SPI pins, paths between domains that share
clk_a only in that mode). The functional constraints of the flow hold
``test_mode`` at 0 as func_a does and leave ``scan_en`` free, so that its
net is buffered and scan paths are hold-repaired in each clock. After
detailed routing, ECO rounds (eco.tcl) read the shift and func_a
constraints one mode at a time at extracted parasitics and mend what the
routed wires left: shift hold at both corners, func_a setup at the slow
corner. After every round the database is extracted again and its hold is
read at the fast corner in func_a, func_b and shift, and the stage stops
on a negative hold.

6.2 Clock gating
----------------

A register group that loads in few of the core cycles is clocked through
a gate, so that its clock pins and the tree below the gate switch only in
the cycles of its loads. Every gate is an ``frd_clkgate``, a wrapper of
the kit's latch-based integrated clock gate (sg13g2_slgcp_1) with a test
enable. Gates are placed by the following rules.

- A group of about 8 or more registers that loads in fewer than half of
  the core cycles at the full sample rate gets a gate. In the top a gate
  is added only where release 1.2's power table shows a gain. Release 2.1
  also gates the rotation CORDIC's vector registers (front_x, front_y and
  x, y). They load in 4 and 5 of 8 cycles at the full rate, but without
  these gates the lane misses its power goal on the workload run once the
  SRAMs are counted in full (section 9.5).
- The gate enable is a registered decode, which is true in every cycle
  of the group's loads, ORed with the inverted local reset. The
  reset term keeps the gate open while the reset is asserted. Where a
  reset synchronizer powers up asserted, its reset has no falling edge,
  and an asynchronously reset register behind a closed gate would keep
  its power-up value in simulation (review finding R23). The reset path to
  the enables is timed in every mode.
- ``test_mode`` drives the test enable of every gate, so every gate is
  open while ``test_mode`` is 1.
- Registers joined by a path with less than 0.3 ns of setup slack in
  release 1.2 share one gate or stay ungated together, so that the launch
  and capture clocks of such a path do not split above two gates (R22).
- Every register keeps its release 1.2 load enable. A gate therefore
  removes only clock edges at which the register holds its value.
- No register loses its reset or its scan cell, and no timing exception
  is added for the gates.

The register pairs of the lane with less than 0.3 ns of setup slack in
release 1.2 are listed below. They come from OpenSTA on release 1.2's
lane sign-off database (final database, slow parasitics, the effective
constraints of each mode). All lie in func_a at the slow corner, with 24
endpoints and 50 bit pairs, and func_b has none. The top has no path with
less than 0.3 ns of setup slack in either mode.

======================  ======================  ==========  =========  ==============================
Launch                  Capture                 Worst       Bit pairs  Handling
                                                slack (ns)
======================  ======================  ==========  =========  ==============================
u_track.df_hold         u_track.phase_sum       0.048       7          both ungated
u_track.word_hold       u_track.phase_sum       0.053       8          both ungated
u_track.word_hold       u_track.phase_start     0.079       9          both ungated
u_track.phase_sum       u_track.phase_start     0.094       6          both ungated
coef_word               u_mixer.scaled          0.122       2          both ungated (both load every
                                                                       cycle)
u_atan.u_vector.back_y  u_atan.flux_new         0.205       8          both behind u_atan.u_gate
coef_word               u_track.sin_low         0.256       2          both ungated
u_sched.age             u_tone.u_rotate.        0.262       1          both ungated
                        front_residual
u_track.df_hold         u_track.df_new          0.269       1          both ungated
u_mixer.scaled          u_track.correction      0.277       1          both ungated
u_sched.age             u_tone.u_rotate.        0.280       1          both ungated
                        back_residual
u_track.correction      u_track.df_new          0.283       2          both ungated
u_track.phase_start     u_track.theta_new       0.293       2          both ungated
======================  ======================  ==========  =========  ==============================

The tracking filter pairs form one chain, from u_mixer.scaled through
correction, df_new, df_hold, phase_sum, word_hold and phase_start to
theta_new. u_mixer.scaled loads in every cycle and cannot be gated, so
every register of the chain stays ungated (216 bits). A gate shared by
word_hold, df_hold, phase_sum and phase_start alone would be open in 4
of 8 cycles.

front_residual and back_residual each have a path from u_sched.age with
less than 0.3 ns of slack, so both stay on the lane clock, and the
rotation CORDIC's vector registers get gates of their own. On release
2.0's final lane database (slow corner and parasitics), the worst setup
path into each gated vector register also starts at u_sched.age. None
of the four has a path under 0.3 ns in either functional mode, and no
release 2.0 register pair under 0.3 ns involves the rotation CORDIC. The
worst slacks are listed below.

==========  ==================  ==================
Capture     func_a slack (ns)   func_b slack (ns)
==========  ==================  ==================
front_x     0.439               2.175
front_y     0.457               2.193
x           0.480               2.216
y           0.528               2.264
==========  ==================  ==================

6.3 Lane register groups
------------------------

The lane's registers are listed below by load enable. Bits are
flip-flops after synthesis at SHARE 8, 1,321 in all, of which 8 are gate
enables (6 from release 2.0 and 2 from release 2.1). The loads per
sample were measured on the workload run of the top testbench (section
9.6) by ``make gate-check`` (sim/load_count.py),
which counts the cycles in which each group's release 1.2 load enable is
true. In that run each lane takes 3,840 samples in 302,442 core cycles
out of reset, one every 78.76 cycles on average, while the lane schedule allows one
every 8 cycles. A group that loads once per sample therefore loads in
1/8 of the cycles at the full sample rate, as expected from the RTL
schedule, and in 1.3% of the cycles of the workload run. The figures are
those of u_lane0. The other lanes give the same counts, except that
u_sched.host_rdata loads 10 times (0.003 per sample) in u_lane2 and
u_lane3.

.. list-table::
   :header-rows: 1
   :widths: 24 6 22 12 20 16

   * - Registers
     - Bits
     - Load enable (release 1.2)
     - Loads per sample
     - Gate
     - Reason
   * - u_sched.chan, ramp
     - 8
     - smp_valid
     - 1.000
     - u_sched.u_gate_sample
     - once per sample
   * - u_sched.chan_late, ramp_late
     - 8
     - age[8]
     - 1.000
     - u_sched.u_gate_late
     - once per sample
   * - u_sched.ramp_step
     - 16
     - host write of lane register 0
     - 0.000 (1 load)
     - u_sched.u_gate_host
     - host writes only
   * - u_sched.kf, kh
     - 16
     - host write of lane register 1
     - 0.000 (1 load)
     - u_sched.u_gate_host
     - host writes only
   * - u_sched.host_rdata
     - 48
     - lane register access or host_read[1]
     - 0.002 (8 loads)
     - u_sched.u_gate_host
     - host reads only
   * - u_ramp.rho
     - 16
     - advance (age[1] at local channel 0)
     - 0.008
     - u_ramp.u_gate_frame
     - once per lane frame
   * - u_ramp.ramp_cos, ramp_sin
     - 32
     - load (age[3])
     - 1.000
     - u_ramp.u_gate_table
     - once per sample
   * - u_mixer.sample_i, sample_q
     - 24
     - sample_load (smp_valid)
     - 1.000
     - u_mixer.u_gate_sample
     - once per sample
   * - u_track.cos_low, cos_high, sin_high
     - 72
     - state_valid (age[6])
     - 1.000
     - u_track.u_gate_state
     - once per sample
   * - u_project.coef_hold
     - 48
     - coef_valid (age[6])
     - 1.000
     - u_project.u_gate_coef
     - once per sample
   * - u_project.sum_c, sum_s, restart
     - 49
     - sums_valid (age[4])
     - 1.000
     - u_project.u_gate_sums
     - once per sample
   * - u_project.multiplicand
     - 16
     - prime, step[3], step[4]
     - 3.000
     - u_project.g_byte.u_gate_multiplicand
     - three loads per sample
   * - u_project.g_byte.low
     - 17
     - step[1], step[3]
     - 2.000
     - u_project.g_byte.u_gate_low
     - two loads per sample
   * - u_project.g_byte.pc
     - 16
     - step[2]
     - 1.000
     - u_project.u_gate_sums_new
     - once per sample
   * - u_project.sums_new
     - 48
     - step[2] (bits 47:24), step[4] (bits 23:0)
     - 1.000 each half
     - u_project.u_gate_sums_new
     - once per sample
   * - u_project.coef_new
     - 48
     - step[5] (bits 47:16), step[6] (bits 15:0)
     - 1.000 each part
     - u_project.u_gate_coef_new
     - once per sample
   * - u_tone.u_rotate.front_x, front_y
     - 34
     - start or front_step[2:0]
     - 4.000
     - u_tone.u_rotate.u_gate_front
     - 4 of 8 cycles at the full rate (release 2.1)
   * - u_tone.u_rotate.x, y
     - 34
     - front_step[3] or back_step
     - 5.000
     - u_tone.u_rotate.u_gate_back
     - 5 of 8 cycles at the full rate (release 2.1)
   * - u_atan.u_vector.front_x, front_y, front_z
     - 68
     - load or front_step[3:0]
     - 0.334
     - u_atan.u_gate (release 1.2)
     - ramp frames only
   * - u_atan.u_vector.back_x, back_y, back_z
     - 68
     - front_step[4] or back_step[3:0]
     - 0.333
     - u_atan.u_gate (release 1.2)
     - ramp frames only
   * - u_atan.phase, wraps, wraps_up, wraps_down
     - 39
     - capture (stage[1])
     - 0.067
     - u_atan.u_gate (release 1.2)
     - ramp frames only
   * - u_atan.flux_new
     - 24
     - back_step[4]
     - 0.067
     - u_atan.u_gate (release 1.2)
     - ramp frames only
   * - tone_word, track_word, coef_word
     - 112
     - every cycle
     - 78.761
     - none
     - SRAM capture registers
   * - u_sched.age
     - 18
     - every cycle
     - 78.761
     - none
     - slot schedule
   * - u_sched.host_req_held, host_we_held, host_sel_held,
       host_addr_held, host_wdata_held
     - 60
     - every cycle
     - 78.761
     - none
     - host input registers
   * - u_sched.host_busy, host_wait, host_go, host_read, host_ack,
       host_done and the SRAM strobes
     - 13
     - every cycle, or single-bit enables
     - 78.761 (host_busy and host_wait 0.017)
     - none
     - single-bit control
   * - u_sched.flux_wait, flux_go, flux_capture, flux_valid
     - 4
     - every cycle, or flux_req and flux_issue
     - 78.761 (flux_wait 0.133)
     - none
     - single-bit control
   * - u_sched.flux_chan_held
     - 7
     - flux_req
     - 0.067
     - none
     - 7 bits, and only the port knows of the load
   * - u_mixer.scaled
     - 17
     - every cycle
     - 78.761
     - none
     - loads every cycle
   * - u_track.harmonic
     - 17
     - every cycle
     - 78.761
     - none
     - loads every cycle
   * - u_project.g_byte.product
     - 25
     - every cycle
     - 78.761
     - none
     - multiplier product, loads every cycle
   * - u_project.multiplier
     - 9
     - prime or step[3:0]
     - 5.000
     - none
     - 5 of 8 cycles at the full rate
   * - u_tone.u_rotate.front_residual
     - 16
     - start or front_step[2:0]
     - 4.000
     - none
     - path under 0.3 ns from u_sched.age
   * - u_tone.u_rotate.back_residual
     - 16
     - front_step[3] or back_step
     - 5.000
     - none
     - path under 0.3 ns from u_sched.age
   * - u_atan.stage
     - 10
     - every cycle
     - 78.761
     - none
     - drives the arctangent gate
   * - u_track.sin_low
     - 24
     - state_valid (age[6])
     - 1.000
     - none
     - path under 0.3 ns from coef_word
   * - u_track.correction
     - 24
     - error_load (age[7])
     - 1.000
     - none
     - path under 0.3 ns from u_mixer.scaled
   * - u_track.df_new, theta_new
     - 64
     - result_load (age[8])
     - 1.000
     - none
     - paths under 0.3 ns from correction and phase_start
   * - u_track.df_hold
     - 32
     - word_valid (age[4])
     - 1.000
     - none
     - paths under 0.3 ns to df_new and phase_sum
   * - u_track.word_hold
     - 32
     - word_valid or state_valid
     - 2.000
     - none
     - paths under 0.3 ns to phase_sum and phase_start
   * - u_track.phase_sum
     - 32
     - sum_load (age[5])
     - 1.000
     - none
     - paths under 0.3 ns from df_hold and word_hold
   * - u_track.phase_start
     - 32
     - error_load (age[7])
     - 1.000
     - none
     - paths under 0.3 ns to theta_new
   * - u_sched.gate_host, u_ramp.gate_frame, u_project.gate_sums_new,
       gate_coef_new, g_byte.gate_multiplicand, g_byte.gate_low,
       u_tone.u_rotate.gate_front, gate_back
     - 8
     - every cycle (new in releases 2.0 and 2.1)
     - not counted
     - none
     - gate enables

Release 2.0's 13 gates clock 482 registers and release 2.1's two gates
clock 68, so with the arctangent gate 749 of the lane's 1,321 registers
are gated. At the full sample rate the 15 gates added since release 1.2
are open in about one cycle in five on average, weighted by bits (0.14
for release 2.0's gates alone). The two new gates are open in 5.1% and
6.3% of the workload run's cycles, and in 4 and 5 of 8 cycles at the
full rate, as expected from the RTL schedule.

6.4 Top register groups
-----------------------

The top's own registers are listed below in the same way. A sample here
is one chip sample. The workload run deals 15,360 samples in 302,442 core
cycles, one every 19.69 cycles, and its rx_clk runs 75,609 cycles. The
registers of the rx_clk falling edge, the RX capture and the spi_sck
domain are not counted by the testbench.

.. list-table::
   :header-rows: 1
   :widths: 24 6 22 12 20 16

   * - Registers
     - Bits
     - Load enable (release 1.2)
     - Loads per sample
     - Gate
     - Reason
   * - u_framer.active_q, stop_q, overrun_q
     - 3
     - start, finish, ramp_start with active_q
     - 0.000 (4 loads)
     - u_framer.u_gate_record
     - record registers, 81 bits in all
   * - u_framer.shift_q
     - 32
     - start, finish, slot with active_q
     - 0.802
     - u_framer.u_gate_record
     - one slot in two while a record is sent
   * - u_framer.slots_q
     - 4
     - start, slot with active_q
     - 0.802
     - u_framer.u_gate_record
     - as shift_q
   * - u_framer.word_q
     - 10
     - start, load_word
     - 0.067
     - u_framer.u_gate_record
     - once per flux word
   * - u_framer.chan_q
     - 7
     - request
     - 0.067
     - u_framer.u_gate_record
     - once per flux word
   * - u_framer.next_word_q
     - 24
     - any flux_valid
     - 0.067
     - u_framer.u_gate_record
     - once per flux word
   * - u_framer.next_ready_q
     - 1
     - any flux_valid, load_word
     - 0.133
     - u_framer.u_gate_record
     - twice per flux word
   * - u_framer.ramp_count_q
     - 15
     - ramp_start
     - 0.000 (2 loads)
     - u_framer.u_gate_ramp
     - once per ramp frame
   * - u_framer.pending_q
     - 1
     - ramp_start, due
     - 0.000 (4 loads)
     - u_framer.u_gate_ramp
     - twice per ramp frame
   * - u_framer.delay_q
     - 7
     - ramp_start, countdown while pending
     - 0.017
     - u_framer.u_gate_ramp
     - 129 cycles per ramp frame
   * - u_regs.records_q
     - 15
     - record_started
     - 0.000 (2 loads)
     - u_regs.u_gate_records
     - once per record
   * - u_merge.first_q, write_q
     - 21
     - any dealt
     - 1.000
     - u_merge.u_gate_flag
     - once per sample, at most one cycle in two
   * - u_spi.rdata_q, ack_toggle_q
     - 17
     - read_event
     - 0.004
     - u_spi.u_gate_read
     - SPI reads only
   * - u_plan.markers_q
     - 8
     - marker_clear, or a marker with CTRL.arm clear
     - 0.000 (no marker in the run)
     - u_plan.u_gate_markers
     - markers and STATUS clears only
   * - u_regs.host_addr_q
     - 12
     - write_host[0]
     - 0.008
     - u_regs.g_host_gate[0] (release 1.2)
     - host writes only
   * - u_regs.wdata0_q, wdata1_q, wdata2_q
     - 16 each
     - write_host[1] to write_host[3]
     - 0.007, 0.006, 0.003
     - u_regs.g_host_gate[1] to [3] (release 1.2)
     - host writes only
   * - u_host.rdata_q
     - 48
     - capture
     - 0.002
     - u_host.u_gate_rdata (release 1.2)
     - host reads only
   * - u_dealer.smp_chan, smp_data, smp_ramp, smp_first
     - 33
     - deal
     - 1.000
     - u_dealer.u_gate_bus (release 1.2)
     - once per sample
   * - u_rx_fifo.g_entry[0..15].word_q (rx_clk)
     - 16 x 54
     - wr_en and the entry's pointer decode
     - 0.500, all entries together
     - u_rx_fifo.g_entry[0..15].u_gate (release 1.2)
     - one entry in 16 per write
   * - u_merge.held_valid_q, held_first_q, held_data_q
     - 26
     - every cycle
     - 19.690
     - none
     - no load enable, and a gate would change what the register holds
       between tones
   * - u_merge.read_q
     - 5
     - any tone_valid
     - 1.000
     - none
     - under 8 bits
   * - u_dealer.running_q, channel_q, half_q, chain_q, rest_q
     - 14
     - flush, dropped and slot decodes
     - 1.000 (chain_q 9.845, rest_q 0.000)
     - none
     - chain_q loads on every slot, half of the cycles
   * - u_dealer.frame_ramp_q, tail_frame_q, tail_mark_q
     - 3
     - deal of a frame's first channel
     - 0.002
     - none
     - under 8 bits
   * - u_dealer.valid_q, ramp_start_q, marker_q, drop synchronizer,
       drop_seen_q
     - 9
     - every cycle
     - 19.690
     - none
     - no load enable
   * - u_framer.req_q, started_q, cut_q
     - 6
     - every cycle
     - 19.690
     - none
     - no load enable, under 8 bits
   * - u_regs.ctrl_q, rx_hold_q
     - 7
     - write_ctrl, arm_clear
     - 0.000 (1 load)
     - none
     - under 8 bits, and they make the datapath and RX resets
   * - u_regs.overflow_q, overrun_q
     - 2
     - every cycle
     - 19.690
     - none
     - no load enable
   * - u_plan.active_q, drain_q, clear_q, open_q, status synchronizer
     - 10
     - every cycle, or a plan switch
     - 19.690 (active_q and drain_q 0.000)
     - none
     - under 8 bits, and the synchronizer loads every cycle
   * - u_host.busy_q, lane_q, we_q
     - 4
     - go while not busy, done
     - 0.017 (busy_q), 0.008
     - none
     - under 8 bits
   * - u_spi request synchronizer, request_seen_q
     - 6
     - every cycle
     - 19.690
     - none
     - synchronizer
   * - u_rx_fifo read side: rd_bin_q, rd_gray_q, rd_live_q, wr_seen_1_q
       to wr_seen_4_q, synchronizers
     - 43
     - rd_pop, or every cycle
     - 0.500 (rd_bin_q, rd_gray_q), 19.690
     - none
     - the pointer copies load every cycle, and rd_bin_q is 5 bits
   * - u_rx_fifo.wr_bin_q, wr_gray_q, synchronizers (rx_clk)
     - 20
     - wr_en, or every cycle
     - 0.500 (wr_bin_q, wr_gray_q)
     - none
     - write pointers and synchronizers
   * - u_tx_div.launch_q, txclk_q
     - 2
     - every cycle
     - 19.690, 9.845
     - none
     - clock divider
   * - reset and clock mux synchronizers (all clocks)
     - 12
     - every cycle
     - 19.690 (core reset synchronizer)
     - none
     - synchronizers
   * - tx_valid_q, tx_first_q, tx_data_q, tx_flux_q
     - 28
     - tx_clk_launch high
     - 9.845
     - u_gate_tx_hold
     - TX hold registers, loaded every second cycle
   * - u_tx_out.tone_q, frame_q, flux_q (tx_clk_launch)
     - 27
     - every launch edge
     - 9.845
     - none
     - no load enable, and the TX pins are driven from them
   * - u_rx_fifo.tail_word_q (rx_clk falling edge)
     - 25
     - tail_en
     - not counted
     - none
     - one edge per frame, but a gate needs its enable a whole rx_clk
       cycle earlier
   * - RX capture registers (rx_clk, both edges)
     - 41
     - every edge
     - not counted
     - none
     - no load enable
   * - SPI bit logic (spi_sck)
     - 65
     - SCK edges with CS_N low
     - not counted
     - none
     - SCK runs only during accesses

The six new gates move 165 of the top's 443 core clock sinks behind
gates. With the 141 that release 1.2 already gated, about 137 stay on the
free-running core clock.

6.5 Clock gates and enables
---------------------------

The lane's gates and their enables are listed below. ``age_next`` is the
value that u_sched registers into ``age`` at the next edge
(``{age[17:1], smp_valid}``). ``prime_next`` and ``step_next`` are its
bits at the positions of ``prime`` and ``step``, and ``start_next``,
``front_step_next`` and ``back_step_next`` its bits at the positions of
the rotation CORDIC's ``start``, ``front_step`` and ``back_step``. Each
registered decode is therefore true in the cycles of its registers'
loads, and it is reset to 0 with the schedule.

.. list-table::
   :header-rows: 1
   :widths: 32 30 38

   * - Gate
     - Enable
     - Registered decode
   * - u_sched.u_gate_sample
     - ``smp_valid | ~rst_n``
     - smp_valid, the top's u_dealer.valid_q at the lane port
   * - u_sched.u_gate_late
     - ``age[8] | ~rst_n``
     - age[8]
   * - u_sched.u_gate_host
     - ``gate_host | ~rst_n``
     - ``host_read[0] || ((host_wait || host_req_held) && host_sel == 3)``
   * - u_ramp.u_gate_frame
     - ``gate_frame | ~rst_n``
     - ``age_next[1] && smp_chan == 0``
   * - u_ramp.u_gate_table
     - ``age[3] | ~rst_n``
     - age[3]
   * - u_mixer.u_gate_sample
     - ``smp_valid | ~rst_n``
     - smp_valid, as for u_sched.u_gate_sample
   * - u_track.u_gate_state
     - ``age[6] | ~rst_n``
     - age[6]
   * - u_project.u_gate_coef
     - ``age[6] | ~rst_n``
     - age[6]
   * - u_project.u_gate_sums
     - ``age[4] | ~rst_n``
     - age[4]
   * - u_project.u_gate_sums_new
     - ``gate_sums_new | ~rst_n``
     - ``step_next[2] || step_next[4]``
   * - u_project.u_gate_coef_new
     - ``gate_coef_new | ~rst_n``
     - ``step_next[5] || step_next[6]``
   * - u_project.g_byte.u_gate_multiplicand
     - ``gate_multiplicand | ~rst_n``
     - ``prime_next || step_next[3] || step_next[4]``
   * - u_project.g_byte.u_gate_low
     - ``gate_low | ~rst_n``
     - ``step_next[1] || step_next[3]``
   * - u_tone.u_rotate.u_gate_front
     - ``gate_front | ~rst_n``
     - ``start_next || |front_step_next[2:0]``
   * - u_tone.u_rotate.u_gate_back
     - ``gate_back | ~rst_n``
     - ``front_step_next[3] || |back_step_next``
   * - u_atan.u_gate (release 1.2)
     - ``(load && ramp) || |stage``
     - stage. Its registers have no reset, so the enable has no reset
       term.

The gated registers' own load enables stay as they were. u_sched.gate_host
is open for more cycles than its loads need, because ``host_wait`` is set
only from ``host_req_held`` and the decode takes either of them.

The top's gates are listed below. Their enables are built from flops of
the core clock: active_q and pending_q of the framer, the lanes'
flux_valid outputs (registered in frd_slot_sched), ramp_start
(u_dealer.ramp_start_q), record_started (u_framer.started_q), dealt
(u_dealer.valid_q), marker (u_dealer.marker_q) and tx_clk_launch
(u_tx_div.launch_q). Two enables are
decodes of flops. read_event is the XOR of the SPI request synchronizer's
output and its delayed copy, and marker_clear is the STATUS write decode
of the SPI write event. A decode one cycle ahead would need the
synchronizer's first stage, which frd_sync2 does not bring out.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Gate
     - Enable
   * - u_framer.u_gate_record
     - ``active_q | pending_q | (|flux_valid) | ~rst_n``
   * - u_framer.u_gate_ramp
     - ``ramp_start | pending_q | ~rst_n``
   * - u_regs.u_gate_records
     - ``record_started | ~rst_n``
   * - u_merge.u_gate_flag
     - ``(|dealt) | ~rst_n``
   * - u_spi.u_gate_read
     - ``read_event | ~core_rst_n``
   * - u_plan.u_gate_markers
     - ``marker | marker_clear | ~rst_n``
   * - u_regs.g_host_gate[0..3] (release 1.2)
     - ``write_host[i] | ~rst_n``
   * - u_host.u_gate_rdata (release 1.2)
     - ``done & ~we_q | ~rst_n``
   * - u_dealer.u_gate_bus (release 1.2)
     - ``deal | ~rst_n``
   * - u_rx_fifo.g_entry[0..15].u_gate (release 1.2, rx_clk)
     - wr_en and the entry's pointer decode
   * - u_gate_tx_hold
     - ``tx_clk_launch | ~datapath_rst_n``

The two gates of the core clock mux, u_clkmux.u_gate_a and u_gate_b, are
described in section 6 and clock no register group of their own.

6.6 Gates in the clock tree
---------------------------

The lane's clock tree is built through the gates. A gated group's
registers follow the SRAM bit columns across the lane, so one gate would
feed a subtree as wide as the lane and sit late against the ungated
leaves. Before the tree is built, flow/frd_lane/gate_clones.tcl splits
each gate's registers in half along the wider side of their bounding box
until each part spans at most 300 um (half perimeter, GATE_SPAN_UM) or
holds fewer than 32 registers (twice GATE_MIN_SINKS). Every part beyond
the first gets a copy of the gate with the same clock, enable and test
enable, and each gate is placed at the middle of its part. The tree
builder runs with -balance_levels, so the gated branches are built as
deep as the free ones. The CTS clock report (4_cts_clock.rpt, written
again after global routing and at the end of the flow) gives each gated
branch's mean insertion against the mean of the ungated registers, with
the branch's spread.

In the top, the gate tap of flow/tamarin_frd/clock_tree.tcl takes every
cell whose master matches sg13g2_*lgcp_*, so the new gates join that tap,
and clock_balance.tcl balances each gated branch as it does the release
1.2 gates. Core insertion (at most 6.0 ns) and skew (at most 0.6 ns) are
measured in both functional modes as before.

7 Latency budget
================

Loop latency is counted from the rx_clk edge that captures a sample at
the pins to the tx_clk edge at the centre of its tone's data window. The
budget below must hold in both plans.

====================================================  ===========
Segment                                               Core cycles
====================================================  ===========
RX capture, pair write, pointer synchronizer, read    7
Dealer to lane input register                         1
Lane, sample in to tone out                           20
Merge, TX hold and TX output registers                2
Wait for the TX slot                                  1
Launch to the centred tx_clk edge                     1
Margin, including synchronizer phase                  4
Total                                                 36
====================================================  ===========

In the RTL the top's share is at most 11 cycles, 8 from the capturing
rx_clk edge to ``smp_valid`` (dealer start wait included) and 3 from
``tone_valid`` to the centred tx_clk edge, not counting the cycle of
synchronizer wander that the margin holds. A pair is written on the
rising edge that ends it, and channel 511 on a falling edge goes to a
tail word, so no write waits for an edge after the frame. With the lane
latency of section 3.5 (18 cycles) the loop latency is therefore at most
29 cycles, and a 20-cycle lane would give 31.

8 Floorplan
===========

The die is a rectangle with the pad ring and a core holding a 2x2 lane
array split by a horizontal spine. North lanes have their pin edge on the
south, south lanes are mirrored about the x axis and east lanes about the
y axis, so every lane's pins face the spine and its SRAMs sit at its
outer corner. Data flows west to east along the spine: RX capture at its
west end near the RX pads, the clock mux, SPI slave and registers at its
centre, and the TX output registers and the tx_clk divider at its east
end. The clock, SPI, reset and test nets enter through the channel
between ``u_lane2`` and ``u_lane3``.

The lane size follows from 56% utilization at the start of placement,
counted as standard cells, taps and macros over the lane area. The
planning estimate is given below, with 20 um2 per cell after scan.

=================================================  =====================
Item                                               Size
=================================================  =====================
Lane cells, 17,000 x 20 um2                        340,000 um2
Two 2P 256x32 (702.8 x 137.0 um), one 1P 256x48    263,400 um2
(596.5 x 118.8 um)
Lane at 56%                                        1,077,000 um2, about
                                                   1,040 x 1,040 um
Spine, 12,000 cells at 50%                         about 2,190 x 210 um
Core, 40 um routing margin round the lanes         about 2,190 x 2,370 um
Pad ring per side (70 um seal offset, 70 um bond   360 um
pad, 180 um IO cell, 40 um ring gap)
Die                                                about 2,910 x 3,090 um,
                                                   aspect 1.06
=================================================  =====================

Plain channels between lanes, the spine aside, are at most 30 um. Inside
a lane the SRAMs form a column against the outer edge. The two 2P macros
face each other across a band of at least 60 um that holds their capture
registers, input registers and hold delay cells, and the band is widened
if its density passes 50%. The 1P macro faces the main logic region. The
rest of the lane logic lies between the SRAM column and the pin edge and
beside the column. The outline is fixed at RTL freeze from the lane's
synthesized size.

The outline fixed at RTL freeze is given below. The lane holds 17,519
cells after synthesis at SHARE 8, and with scan, taps and the three
macros its utilization at the start of placement is 55.79%.

=================================================  =====================
Item                                               Size
=================================================  =====================
Lane (``frd_lane``)                                953.28 x 956.34 um
Die (``tamarin_frd``)                              2,737 x 2,931 um
Die aspect                                         1.071
Channel between neighbouring lanes                 29.28 um
=================================================  =====================

Release 2.0 keeps this outline with release 1.2's core and pin places,
which flow/frd_lane/release_floorplan.tcl holds as taken from release
1.2's layout. They are not derived again from the cell area. The
floorplan check compares outline, core and pins with release 1.2 exactly,
and utilization at the start of placement must stay at or below 56.5%
in the fixed outline.

8.1 Spare cells
---------------

Both levels carry spare cells for later metal-only changes. They are
placed in groups and fixed (placement status LOCKED, dont_touch) before
global placement, by the hook that runs ahead of it
(flow/frd_lane/spares.tcl and flow/tamarin_frd/spares.tcl, with the
shared code in flow/common/spares.tcl). The lane's groups lie between the
SRAM column and the pin edge and beside the column, and the top's lie
along the spine. The number of groups is 1% of the level's logic cells at
the start of placement (ties, spares and scan stitching cells not
counted), divided by the nine spares of a group and rounded.

Each group holds the cells below, named ``spare_gNN_KIND``.

========  =================  ==================================
Kind      Cell               Function
========  =================  ==================================
nand2     sg13g2_nand2_1     two-input NAND
nor2      sg13g2_nor2_1      two-input NOR
and2      sg13g2_and2_1      two-input AND
or2       sg13g2_or2_1       two-input OR
inv       sg13g2_inv_1       inverter
mux2      sg13g2_mux2_1      two-input multiplexer
buf1      sg13g2_buf_1       buffer
buf4      sg13g2_buf_4       buffer, strength 4
scanreg   sg13g2_sdfrbpq_1   the level's scan register
========  =================  ==================================

Every input is tied low through the group's own sg13g2_tielo cells
(``spare_gNN_tieK``), with at most eight pins on each tie, the Liberty
fanout limit. Every output is left open. No spare is on a scan chain.
Scan stitching skips every instance named spare_*, and the floorplan
checks and the scan shift simulation count the spares apart and require
them off the chains with every input tied. Sign-off's structure check
reports no finding on the spares (lane sign-off of run r1), so the
sign-off configurations list none of them, since a listed name that
matches no finding fails that check.

Trial placements gave the counts below. In run r4 the lane carried 20
groups (180 cells, 20 registers, 1% of 17,792 logic cells) and the top 5
groups (45 cells).

===========  =========================  ======  ===========  ===============
Level        Logic cells at the start   Groups  Spare cells  Spare registers
             of placement
===========  =========================  ======  ===========  ===============
frd_lane     17,792                     20      180          20
tamarin_frd  4,748                      5       45           5
===========  =========================  ======  ===========  ===============

The clock, reset, data, scan data and scan enable pins of a spare
register are all tied low. Its clock never toggles and its reset is held
asserted, so its output stays at 0. It draws no clock power and is not a
sink of any clock tree.

A metal-only change that uses a spare register must cut its clock pin
from the tie and join it to a nearby leaf net of the level's clock tree
(the lane's clk tree, or the top branch that clocks the logic it joins),
and join its reset pin to the local reset. That adds one sink to the
leaf net, so the leaf and every register on it see more load and more
insertion delay. The leaf chosen must have fewer than eight sinks, the
fanout limit. The change's timing rounds must time setup and hold again
in every mode and at every corner, with the skew against the other
leaves, and hold may then need spare buffers. A spare register that is
not stitched into a chain stays a non-scan register, and the change must
state the loss of scan coverage. The change's script must clear
dont_touch on the spare cells and tie nets before it rewires a pin.

8.2 Antenna diodes
------------------

The lane abstract carries no antenna figures, and an SRAM's own wire from
its pin to its gates is not in the lane's view of the net, so the flows'
antenna checks cannot see every gate that a wire reaches. In the chip's
GDS a gate counts as protected on a metal layer only where a diode or a
driver joins it through that layer or lower ones, and the chip's Metal2
wire on a lane pin joins the gates behind the pin on Metal2 alone.
Diodes (sg13g2_antennanp) are therefore placed as listed below. The
lane's lie within 15 um of their pin or gate, and the lane adds any that
are missing after the last repair of global routing and after each ECO
round's repair, so that a new repair cell gets one too.

==================================  =========================================
Place                               Diode
==================================  =========================================
each lane pin, inside the lane      beside the pin, in the first rows
each gate behind a lane input pin   beside the gate (flow/frd_lane/diodes.tcl)
each SRAM input not tied            beside the pin, outside the macro's halo
each lane input pin, at the top     beside the pin, outside the lane's halo
each top gate on a lane output      beside the gate
                                    (flow/tamarin_frd/route_setup.tcl)
==================================  =========================================

9 Power
=======

Lanes use Metal1 rails, Metal5 straps over the SRAMs' Metal4 supply pins,
and TopMetal1 straps that are the lane's supply pins. The top adds
TopMetal2 straps across the core, TopMetal1 in the spine and channels,
and a core ring fed by VDD and VSS pads on the north and west edges. The
TopMetal2 ring and strap pairs are 10 um wide and 5 um apart, and the
TopMetal2 straps from the supply pads are stripes 5 um apart, because
TopMetal2 lines wider than 5 um need 5 um of space beside a parallel run
longer than 50 um (TM2.bR). Signal routing
stops at Metal5 on both levels. The 3% static IR drop per rail is split
as 1.0% inside the lane and 2.0% from the pads to the lane pins. The pad
ring has eight pads each of VDD, VSS, IOVDD and IOVSS, one IO supply pair
for every four of the 30 mA output drivers. The IO supply pads belong
beside the TX drivers, and section 9.1 gives the package inductance that
this ratio needs.

9.1 IO supply and simultaneous switching
----------------------------------------

The 27 TX data outputs (``tx_tone``, ``tx_frame`` and ``tx_flux``) are
launched together once per TX slot, every 14.28 ns in plan A and every
17.86 ns in plan B. Each drives 10 pF through a 30 mA pad from IOVDD
(3.3 V, 3.0 to 3.6 V over the corners of the IO library). When the outputs
fall together their load current returns through the IOVSS pads, and when
they rise it is drawn through the IOVDD pads. The inductance L of the bond
wire and package lead of each supply pad then moves the IO ground of the
chip by V = N x L x dI/dt, where N is the number of drivers that share the
pad and dI/dt is the current slope of one driver. Every quiet output of
that pair carries this voltage to the card.

The pin most at risk is ``tx_clk``. It holds its level at every launch
edge, and the card samples TX on both of its edges, so a glitch past the
input threshold of the card is taken as a clock edge. The inputs of the
card are taken as 3.3 V LVCMOS, whose low-level input limit is 0.8 V. Half
of that is kept for crosstalk between the 27 board traces, reflections and
ground offset between the boards, which leaves 0.4 V for ground bounce at
the chip. The high side has more margin (a 2.0 V input limit against an
IOVDD of at least 3.0 V), so the ground side sets the ratio.

The documentation of the IO library gives the drive currents of the pads
from a drive-strength simulation, and the Liberty timing tables, but no
current rating or placement rule for the supply pads. The current slope is
therefore estimated from the Liberty fall time t (10% to 90%) into 10 pF.
The edge is taken as linear over 1.25 t, with a triangular current pulse
that carries the charge C x V of the load, so the peak current is
2CV / 1.25t and the slope is 4CV / (1.25t)^2. The peak current agrees with
the sink current of that simulation at the matching corner (Drive), which
supports the model. The last two columns give the bounce per driver for L
of 2 nH and 5 nH.

====================  =====  =========  ============  =====  ========  ======  ======
IO library corner     IOVDD  Fall time  Peak current  Drive  dI/dt     2 nH    5 nH
====================  =====  =========  ============  =====  ========  ======  ======
fast, 1.32 V, -40 C   3.6 V  1.22 ns    47 mA         46 mA  62 mA/ns  0.12 V  0.31 V
typical, 1.2 V, 25 C  3.3 V  1.67 ns    32 mA         30 mA  30 mA/ns  0.06 V  0.15 V
slow, 1.08 V, 125 C   3.0 V  2.54 ns    19 mA         17 mA  12 mA/ns  0.02 V  0.06 V
====================  =====  =========  ============  =====  ========  ======  ======

No package has been chosen. A die of 2.7 x 2.9 mm with 96 pads normally
goes into a 100 to 128 lead QFP, where a bond wire of about 2 mm (about
2 nH) and the lead (about 3 nH) add up to about 5 nH. The estimate takes
5 nH as the assumed inductance, because it is the usual figure for such a
package, and also shows 2 nH, the figure for a leadless package with short
bond wires.

The ratio that the budget allows is N = 0.4 V / (L x dI/dt). At 5 nH that
is one driver per IO supply pair at the fast corner (1.3) and two at the
typical corner (2.6). The 27 TX data outputs would then need 27 IO supply
pairs, and the ring has 10 free slots (section 9.2), so no number of
supply pads meets the budget with a 5 nH package. At 2 nH the budget
allows three drivers per pair at the fast corner (3.2). One pair for every
four drivers meets the budget at the fast corner only if each IO supply
pad is connected with at most 1.6 nH. The bounce at the worst IOVSS pad of
each ring is given below at the fast corner, with the typical corner in
parentheses.

============================  =================  =============  =============
Worst IOVSS pad               TX data outputs    5 nH           2 nH
                              per pad
============================  =================  =============  =============
Ring of 1af7311, south edge   10                 3.10 (1.52) V  1.24 (0.61) V
Ring of 1af7311, east edge    5.7 (17 for 3)     1.75 (0.86) V  0.70 (0.34) V
Present ring, east edge       4.75 (19 for 4)    1.47 (0.72) V  0.59 (0.29) V
Either ring, shared           3.4 (27 for 8)     1.05 (0.51) V  0.42 (0.20) V
============================  =================  =============  =============

The IO supply rails run round the whole ring, so the true bounce lies
between the shared figure and that of the nearest pad. The estimate is an
upper bound, because it leaves out the drivers' own slowing as their
ground rises and any decoupling between IOVDD and IOVSS on the die. No
transistor-level simulation of a pad group with a package model has been
run. The TX rate does not change the peak. Each bounce lasts about one
edge (1.5 to 3.2 ns) and is over long before the next launch, and the
average IOVDD current of all 27 outputs is at most 34 mA (10 pF, 3.6 V,
35 MHz of rising edges each), which does not bind the supply pads.

The recommendation is the following:

- Keep one IO supply pair for every four 30 mA drivers at the TX edges, as
  the ring of section 9.2 allows.
- Hold the bond wire and lead of each IOVDD and IOVSS pad to at most
  1.3 nH, which keeps the worst pad of the present ring (4.75 drivers)
  within 0.4 V at the fast corner. A QFP of about 5 nH must not be used
  unless the TX inputs of the card are shown to tolerate about 1.5 V of
  ground bounce.
- Confirm the figure by a transistor-level simulation of the worst group
  of the east edge, with a model of the chosen package, before the package
  is ordered.

9.2 IO supply pads in the ring
------------------------------

The ring of the rebuild at 1af7311 held three IO supply pairs on the east
edge for 18 output drivers and one pair on the south edge for 11, so the
TX edges had one pair for every 7.25 drivers, and the other four pairs
sat on the north and west edges, which carry only inputs.

The frozen die (2,737 x 2,931 um) leaves no room for more pads beside the
TX drivers. Its rows hold 28 pad slots on the east and west edges at an
81 um pitch and 25 on the south and north edges at 83 um, 106 in all, of
which 96 are used. The free slots are three at the west end of the south
edge and seven on the north edge. The east and west rows have 24 um to
spare at their two ends together and the corner cells fill the corners, so
no slot can be added there, and even abutting pads, which the kit's supply
pads do not allow, would give 28 slots on those edges. The TX runs (the
east edge and the south edge east of ``clk_b``) have 40 slots for the 28
TX drivers, so at most six IO supply pairs can stand among the TX drivers,
and only when the four core pads of the east edge and the VSS pad of the
south edge move to the north edge. A seventh pair fits on the south edge
west of the clock pads, near ``spi_miso``.

The present ring (6d5d95b) places the eight pairs as listed below. It gives the TX
edges seven pairs for 28 TX drivers, one for every four, with five drivers
per pair on the east edge and four among the TX drivers of the south edge.

=====  ===================================  ===  ===  =====  =====
Edge   Signal pads                          VDD  VSS  IOVDD  IOVSS
=====  ===================================  ===  ===  =====  =====
east   20 TX (tx_tone[15:0], tx_clk,        0    0    4      4
       tx_flux, tx_frame)
south  8 TX (tx_tone[23:16]), SPI, test,    0    0    3      3
       clock and reset pads
north  5 RX                                 6    6    0      0
west   22 RX                                2    2    1      1
=====  ===================================  ===  ===  =====  =====

The ring script (flow/tamarin_frd/pad_ring.tcl) places it, and the RTL
keeps its pads. The south clock pads have an IOVSS pad as their east
neighbour and an IOVDD pad as their west neighbour. Of the other four IO
supply pads of the south edge, three are spread over the free slots east
of ``clk_b`` and one over those west of the clock pads, so that the TX run
keeps its eight slots east of the centre. The core ring is fed from the
north and west edges only, so the core supply pads stand on two sides
rather than the four that section 9 first planned.

9.3 Power consumption
---------------------

Power is measured by sign-off at the typical corner in func_a, with the
activity of the top testbench's workload run averaged over the whole
run (2,160.27 us). Most of that run is SPI programming and read-back
(section 9.6), so each lane takes one sample in 78.8 core cycles on
average, against one in 8 at the rated rate. Release 1.2's sign-off gave
the figures below on this activity, summed by part from the power table
of each level (power/instances.tsv).

================  =========  ============
Part              Lane (mW)  Top own (mW)
================  =========  ============
Clock network     6.45       4.34
Registers         6.21       3.68
Combinational     0.40       1.18
SRAMs             0.05       none
Pads              none       12.90
Total             13.12      22.09
================  =========  ============

The chip, four lanes and the top's own logic, draws 74.58 mW. In release
1.2 every lane register is clocked on every core cycle, while a lane
takes one sample in 8 cycles at most, and only the arctangent unit has a
clock gate. Release 2.0 gates the lane and top registers as section 6.2
describes, and its power must meet the goals below, which are locked
limits of sign-off.

===========  ================  =====================
Level        Goal (power_mw)   Release 1.2
===========  ================  =====================
frd_lane     at most 9.0 mW    13.12 mW
tamarin_frd  at most 57.5 mW   74.58 mW (the chip)
===========  ================  =====================

The chip goal allows four lanes at 9.0 mW and 21.5 mW for the top's own
logic. The pads stay at about 12.9 mW on the whole run, because the
board's 10 pF loads set them. The goals stay on the whole workload run,
the activity on which release 1.2 was measured. From release 2.1 they
apply with the SRAMs counted in full (section 9.5). The power of the two
windows of section 9.6 is stated beside them and is not a goal.

The SRAM figure rests on the macros' Liberty views, which give an energy
for each rising edge of a port clock, chosen by the state of the port's
enables at that edge, and no energy for the falling edge. The values of
the typical views (1.20 V, 25 C) are listed below, in pJ per edge, which
is also uW per MHz of the port clock. A port that reads in every core
cycle at 140 MHz would draw 3.64 mW on a 2P macro and 5.29 mW on the 1P
macro. A port whose enables are all low draws no internal power, only
the macro's leakage.

=============================  ==================  ==================
Port state at the clock edge   2P 256x32           1P 256x48
=============================  ==================  ==================
Read (MEN, REN)                26.006 pJ           37.820 pJ
Write (MEN, WEN)               33.450 pJ           48.443 pJ
MEN, WEN and REN               37.728 pJ           55.142 pJ
WEN without MEN                0.504 pJ            0.515 pJ
REN without MEN                0.302 pJ            0.306 pJ
WEN and REN without MEN        1.136 pJ            1.538 pJ
No enable                      0                   0
Leakage of the macro           159.45 nW           148.51 nW
=============================  ==================  ==================

Sign-off reads the typical views only. The kit ships slow (1.08 V,
125 C), typical and fast (1.32 V, -55 C) views with values of their own
(a 2P read is 21.95, 26.01 and 34.03 pJ), and each value is a scalar
with no dependence on slew or load, so the SRAM figure is an estimate at
the typical corner and says nothing of the other corners.

Sign-off's own SRAM figure is also far lower than the access counts
give, 0.053 mW against 0.575 mW for a lane's three macros on the whole
run. Section 9.5 gives the cause and the part that is added to each
macro from release 2.1 on.

9.4 Release 2.0 figures
-----------------------

Sign-off's power of release 2.0 (run r4) in func_a at the typical
corner on the whole workload run, with sign-off's own SRAM figure, is
given below by part, with release 1.2's figures (run s25, whose chip is
the ECO 1 chip) beside it.

=============  =============  ===============  =============  ===============
Part           Lane 1.2 (mW)  Top own 1.2      Lane 2.0 (mW)  Top own 2.0
                              (mW)                            (mW)
=============  =============  ===============  =============  ===============
Clock network  6.45           4.34             4.52           2.50
Registers      6.21           3.66             3.65           2.73
Combinational  0.40           1.18             0.41           1.08
SRAMs          0.05           -                0.05           -
Pads           0.00           12.90            0.00           12.91
Total          13.12          22.08            8.63           19.21
=============  =============  ===============  =============  ===============

The chip is 53.75 mW against the 57.5 mW goal (74.56 mW in release 1.2),
and the lane 8.63 mW against 9.0 mW.

Release 2.0 was measured again in run p20, which is sign-off's power
check alone (``--only power``) on the final databases and gate-level
activity of release 2.0's run r5 (cc56021), with the configurations that
``make power-windows`` writes. With the timer's own SRAM figure, p20
gives release 2.0's 8.63 mW and 53.75 mW on the whole run again. With
the SRAMs counted in full (section 9.5), on the whole run and in the two
windows of section 9.6, it gives the figures below. The top counts each
lane at the lane's figure for the same window.

==================  ===============  ==================  =============  ================  ===============  ==================
Figure              Lane, whole run  Top own, whole run  Lane, traffic  Top own, traffic  Lane, read-back  Top own, read-back
==================  ===============  ==================  =============  ================  ===============  ==================
Clock network (mW)  4.52             2.50                5.09           3.04              4.46             2.44
Registers (mW)      3.65             2.73                4.80           3.53              3.82             2.71
Combinational (mW)  0.41             1.08                3.89           2.32              0.01             0.96
SRAMs (mW)          0.60             -                   5.90           -                 0.00             -
Pads (mW)           0.00             12.91               0.00           76.07             0.00             5.83
Total (mW)          9.18             19.21               19.68          84.96             8.29             11.94
Chip (mW)                            55.94                              163.68                             45.11
Averaged over (us)  2160.3           2160.3              219.6          219.6             355.0            355.0
==================  ===============  ==================  =============  ================  ===============  ==================

Counted in full, release 2.0's lane is 9.18 mW on the whole run, over
the 9.0 mW goal, and the chip is 55.94 mW. Release 2.0 therefore met
its goals only on sign-off's own SRAM figure, which release 2.1
corrects. In the traffic window, which holds the rated sample rate, the
lane draws 19.68 mW and the chip 163.68 mW, of which the pads take
76.07 mW (12.91 mW on the whole run). With the timer's SRAM figure the
same window gives 15.91 mW and 148.58 mW. In the read-back window, which
holds no sample, the lane draws 8.29 mW, almost all of it in its clock
network and registers, and the chip 45.11 mW. The SRAM figures rest on
the typical views and are estimates (section 9.3).

9.5 SRAM power counted in full
------------------------------

The macros' energy sits on their port clocks, in groups chosen by
``when`` conditions on the port's MEN, WEN and REN pins (section 9.3).
The timer takes the probability of such a condition as the product of
its pins' high fractions, as if the pins were independent. The lane
drives A_MEN and A_REN of each 2P macro from its read enable and B_MEN
and B_WEN from its write enable, and the 1P macro's A_REN is
``en & ~we``, so the timer counts a read at 2.54% of the cycles at about
0.065%. Sign-off's own figure for the three macros is therefore low, and
the missing part is added to each macro instance through sign-off's
``power.macro_mw`` setting, which is added on top of the timer's figure.

The value of each master is generated by ``flow/reports/sram_power.py``
(``make sram-power``) from a workload run of the top testbench on the
RTL with a monitor bound into every macro (``tb/frd_sram_count.sv``,
run by ``sim/sram_power.sh``). The monitor counts each port's state
{MEN, WEN, REN} at every rising edge of its clock. The full figure is
the sum over states of the count times the energy of the group whose
condition holds. The timer's figure is the same clock-pin groups
evaluated by the product rule on the high fractions from the same
counts. The value is the full figure less the timer's, divided by the
window's length, so that nothing is counted twice. The 2P master takes
the mean of its two instances (tone and track), so the lane's sum is
exact.

Lane 0's counts over the whole workload run (302,473 edges on each port
clock, 2,160,267.475 ns) are listed below. A_WEN and B_REN of the 2P
macros are tied low, and no other state occurs.

=============  =========  ===========  ===========  ===========  ===========
Instance       Master     Reads        Writes       Full (mW)    Timer (mW)
=============  =========  ===========  ===========  ===========  ===========
u_sram_coef    1P 256x48  7,682        7,688        0.30689      0.01829
u_sram_tone    2P 256x32  7,682        3,848        0.15206      0.00504
u_sram_track   2P 256x32  4,354        4,104        0.11596      0.00316
Total                                               0.57491      0.02649
=============  =========  ===========  ===========  ===========  ===========

The generated values of the whole run are committed in
``signoff/frd_lane.power_run.toml``, which the lane's release
configuration (``signoff/frd_lane.toml``) includes beside the shared
settings of ``signoff/frd_lane.common.toml``. They are listed below.

===================================  ================
Master                               power.macro_mw
===================================  ================
RM_IHPSG13_1P_256x48_c2_bm_bist      0.28860 mW
RM_IHPSG13_2P_256x32_c2_bm_bist      0.12991 mW
===================================  ================

They add 0.548 mW to a lane. Release 2.0's lane, 8.63 mW on sign-off's
SRAM figure, is 9.18 mW with the SRAMs counted in full (section 9.4).
The generator fails on a view whose clock-pin groups do not cover the
eight port states exactly once, and on counts whose states do not add
up to the clock edges. The figures rest on the typical views and are
estimates at the typical corner.

9.6 Workload phases and power windows
-------------------------------------

The workload run programs the chip over SPI, deals 30 frames at the
full rate and reads back over SPI. The locked testbench prints no figure
at the edges between these phases, so they are read at the chip's pins
by the phase monitor of ``tb/frd_sram_count.sv`` on the same workload
run (``make sram-power``, which prints them as its phase report). The
traffic runs from the RX edge that carries channel 0 of the first frame
the chip takes to the TX edge of the last tone. The SPI phases run from
``spi_cs_n`` falling in the first transaction to ``spi_cs_n`` rising in
the last, before and after the traffic. The phases are listed below.

===========  ==================  ==================  ===========  ============  ============
Phase        From (ns)           To (ns)             Length (us)  Share of run  SPI
                                                                                transactions
===========  ==================  ==================  ===========  ============  ============
Programming  504.076             1,583,959.013       1,583.45     73.3%         470
Traffic      1,585,575.737       1,805,166.475       219.59       10.2%         1
Read-back    1,805,166.475       2,160,166.475       355.00       16.4%         106
Run          0                   2,160,267.475       2,160.27     100%          577
===========  ==================  ==================  ===========  ============  ============

The traffic holds 30 RX frames, 30 TX frames and 15,360 tones, and one
SPI transaction falls within it. Over the whole run each lane takes
3,840 samples in 302,473 cycles, one sample in 78.8 core cycles, against
one in 8 at the rated rate.

Power is also stated over two windows of the run. The windows are fixed
times, the traffic and read-back phases rounded outward to whole
nanoseconds, and they stand as ``from_ns`` and ``to_ns`` in the
generated files ``signoff/frd_lane.power_frames.toml`` and
``signoff/frd_lane.power_readback.toml``, with the SRAM values generated
for each window. The windows are listed below.

==========  ===========  ===========  ==========  =================  =================
Window      from_ns      to_ns        Samples     1P macro_mw        2P macro_mw
==========  ===========  ===========  ==========  =================  =================
Traffic     1,585,575    1,805,167    3,840       1.62811 mW         1.07428 mW
Read-back   1,805,166    2,160,167    0           0.00021 mW         0.00014 mW
==========  ===========  ===========  ==========  =================  =================

The traffic window holds every sample of the run in 30,747 cycles, one
in 8.01, so it shows the rated rate. There the lane's SRAMs draw
5.65 mW in full (u_sram_coef 3.017, u_sram_tone 1.495, u_sram_track
1.139 mW), or 323 pJ per sample at 17.5 MS/s, of which the timer gives
1.87 mW. The read-back window holds no sample and two host reads per
macro, and its SRAMs draw 0.5 uW.

Each window is a sign-off configuration of its own, run with
``--only power`` and an ``--out`` outside the release's sign-off folder
(``make power-windows``, outputs in build/windows/LEVEL.WINDOW.SRAM/).
The release configurations keep their settings in
``signoff/frd_lane.common.toml`` and ``signoff/tamarin_frd.common.toml``,
which the window configurations include. The lane's two window
configurations are also committed, as ``signoff/frd_lane_frames.toml``
and ``signoff/frd_lane_readback.toml``. The top's window configurations
are written at run time by ``flow/reports/window_config.py`` with
``power.macro_mw.frd_lane`` set to the lane's figure for the same
window, so the top never counts a lane from a report under
build/signoff.

9.7 Release 2.1 figures
-----------------------

Release 2.1 gates the rotation CORDIC's vector registers (section 6.2)
and counts the SRAMs in full. Its sign-off run t2 (``make signoff
RECORD=--record`` at a0d0f97) and its window runs w21 on t2's final
databases give the figures below, in func_a at the typical corner, with
release 2.0 counted the same way (run p20) beside them.

==================  ==========  ===========  ==========  ===========
Figure              Lane, 2.0   Top own,     Lane, 2.1   Top own,
                    (p20)       2.0 (p20)    (t2)        2.1 (t2)
==================  ==========  ===========  ==========  ===========
Clock network (mW)  4.52        2.50         4.47        2.47
Registers (mW)      3.65        2.73         3.32        2.72
Combinational (mW)  0.41        1.08         0.41        1.12
SRAMs (mW)          0.60        -            0.60        -
Pads (mW)           0.00        12.91        0.00        12.90
Total (mW)          9.18        19.21        8.80        19.21
Chip (mW)                       55.94                    54.41
==================  ==========  ===========  ==========  ===========

On the whole workload run the lane is 8.80 mW against the 9.0 mW goal
and the chip 54.41 mW against 57.5 mW, both with the SRAMs counted in
full. The windows of section 9.6 give the figures below (run w21). The
top counts each lane at the lane's figure for the same window.

==================  =============  ================  ===============  ==================
Figure              Lane, traffic  Top own, traffic  Lane, read-back  Top own, read-back
==================  =============  ================  ===============  ==================
Clock network (mW)  5.30           3.02              4.37             2.41
Registers (mW)      4.69           3.50              3.42             2.70
Combinational (mW)  3.94           2.41              0.01             1.00
SRAMs (mW)          5.90           -                 0.00             -
Pads (mW)           0.00           76.08             0.00             5.83
Total (mW)          19.84          85.01             7.80             11.93
Chip (mW)                          164.36                             43.14
Averaged over (us)  219.6          219.6             355.0            355.0
==================  =============  ================  ===============  ==================

At the rated rate (the traffic window) the chip draws 164.36 mW, of
which the pads take 76.08 mW and the lanes' SRAMs 23.6 mW. These window
figures are not goals.

Release 2.2 adds the 28 TX hold registers and their gate to the top
(section 4.2) and leaves the lane as it is. In its sign-off run t3 the
top's own logic and pads draw 19.45 mW on the whole run and the chip
54.65 mW. Over the windows (run w22) the chip draws 164.57 mW in the
traffic window and 43.39 mW in the read-back window.

The gain of each new gate is taken from the instance tables of p20 and
t2 (``flow/reports/gate_gain.py``): the power of the gated registers in
release 2.0 against that of the same registers, their gate and its
enable register in release 2.1. The clock buffers of the gated branch
are not attributed, so the lane's totals differ from the sum.

==========================  =============  =============  =============
Group                       Whole run      Traffic        Read-back
                            gain (mW)      gain (mW)      gain (mW)
==========================  =============  =============  =============
front_x, front_y            0.163          0.058          0.199
x, y                        0.165          0.040          0.199
==========================  =============  =============  =============

On the whole run the lane's timer-only figure falls from 8.63 mW to
8.25 mW. In the traffic window, where the two groups load in 4 and 5 of
8 cycles, the gates save 0.10 mW on their registers, while the new
layout's clock network draws 0.21 mW more than release 2.0's, so the
lane is 0.16 mW higher there (19.84 against 19.68 mW).

10 Test
=======

Every register except the spare registers (section 8.1) is a scan
register, and every clock gate has a test enable driven by
``test_mode``. Each lane has four chains and the top has
four, 20 in all, with scan_in on ``rx_data[19:0]`` and scan_out on
``tx_tone[19:0]`` while ``test_mode`` is 1. No chain ends on a
synchronizer's first stage, and lockup latches separate clock domains and
clock edges. While ``test_mode`` is 1 every reset synchronizer passes the
pad ``rst_n`` straight through, the CTRL reset bits reach no reset pin,
and the SPI bit logic ignores ``spi_cs_n``.
