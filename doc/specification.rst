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
frame use the same ``rho``.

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

Samples reach a lane only on even core cycles, at least 8 cycles apart
within a frame and any even number of cycles (at least 8) apart after a
frame gap. The lane's schedule restarts with every sample. On every SRAM
port the data path reads on even cycles and writes on odd cycles. All
reads of one sample fall within the 8 cycles from its arrival, and all
its writes within a later 8-cycle window, so two samples never meet on a
port. On the two-port macros port A only reads and port B only writes,
with the bit mask tied to all ones. The host and the flux framer use
cycles that the data path leaves idle, and a host or framer access never
targets the word that the other port touches in that cycle.

The tone of a sample leaves the lane a fixed number of cycles after the
sample enters, at most 20 at every value of ``SHARE``. ``SHARE`` (4 to 8,
default 8) is the number of cycles over which the lane's multipliers and
CORDIC stages are reused for one sample.

A host write to a word that the lane itself rewrites (tone phase,
frequency offset, coefficients, projection sums, flux word) is held while
that channel is in flight, so it takes effect at the channel's next visit
and is never overwritten by the write-back of the visit in flight. A host
read returns the word as last written, by the lane or by the host.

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

4.2 TX
------

Tones leave on ``tx_tone[23:0]`` in chip channel order, one per TX slot
(every two core cycles), with ``tx_frame`` high on channel 0. The 512
tones of a frame occupy 512 consecutive TX slots, with no hole inside a
frame whatever the phase between rx_clk and the core clock and whatever
the gap before the frame. Between frames ``tx_frame`` and ``tx_tone`` are
zero. ``tx_clk`` is the core clock divided by four, with each edge at the
centre of a TX slot, and the card samples TX on both its edges.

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
comes sooner ends the record in progress after its current word, and the
next record's header has the overrun bit set.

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
0x02     STATUS        R     [0] active plan; [1] armed; [2] RX in frame;
                             [3] FIFO overflow (sticky); [15:8] ignored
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
0x0B     FLUX_COUNT    R     [14:0] records started; [15] an overrun has
                             occurred (sticky)
=======  ============  ====  ===========================================

Reads of unused addresses return zero and writes to them are ignored.
After reset CTRL is zero: plan A, RX closed, flux records off.

4.5 Plan switch
---------------

While ``rx_enable`` is 0 the chip discards every RX transfer, and a
write of CTRL.plan moves the clock mux at once, without a marker. While
``rx_enable`` is 1 the plan changes only through the marker. The host
writes CTRL with the new plan and ``arm`` set. The card then sends the
marker on the last transfer of its last frame in the old plan, changes
its rate, and leaves a gap of at least 24 transfers of the new plan
before the next ``rx_frame``. The armed chip deals no sample after that
frame, waits until the frame's last tone has been launched, switches the
mux, clears ``arm`` and resumes with the next ``rx_frame``. A marker while
not armed is counted in STATUS and ignored.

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
within 64 cycles while samples flow at full rate. A host read of a 32-bit
word returns it in ``host_rdata[31:0]`` with zeros above.
