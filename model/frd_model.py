#!/usr/bin/env python3
# ============================================================================
# frd_model.py : bit-accurate reference model of tamarin-frd
# ============================================================================

import argparse
import dataclasses
import os
import random
import sys

# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def pack24(i, q):
    return (unsigned(i, 12) << 12) | unsigned(q, 12)


def unpack24(word):
    return wrap(word >> 12, 12), wrap(word, 12)


# ----------------------------------------------------------------------------
# Ramp table
# ----------------------------------------------------------------------------

QUARTER = (0, 3212, 6393, 9512, 12539, 15446, 18204, 20787, 23170,
           25329, 27245, 28898, 30273, 31356, 32137, 32609, 32767)


def sin64(k):
    k %= 64
    quadrant, step = k >> 4, k & 15
    if quadrant == 0:
        return QUARTER[step]
    if quadrant == 1:
        return QUARTER[16 - step]
    if quadrant == 2:
        return -QUARTER[step]
    return -QUARTER[16 - step]


def cos64(k):
    return sin64((k + 16) % 64)


def next_rho(rho, ramp, ramp_step):
    return 0 if ramp else (rho + ramp_step) & 0xFFFF


# ----------------------------------------------------------------------------
# CORDIC units
# ----------------------------------------------------------------------------

ATAN = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)

ROTATE_START = ((19429, 0), (0, 19429), (-19429, 0), (0, -19429))


def cordic_rotate(z):
    z &= 0xFFFF
    quadrant = ((z + 8192) % 65536) >> 14
    residual = wrap(z - quadrant * 16384, 16)
    x, y = ROTATE_START[quadrant]
    for i, angle in enumerate(ATAN):
        d = 1 if residual >= 0 else -1
        x, y, residual = (wrap(x - d * (y >> i), 17),
                          wrap(y + d * (x >> i), 17),
                          residual - d * angle)
    return x >> 4, y >> 4


def cordic_vector(x, y):
    x, y = wrap(x, 24), wrap(y, 24)
    if x < 0:
        x, y, z = -x, -y, 32768
    else:
        z = 0
    for i, angle in enumerate(ATAN):
        d = 1 if y < 0 else -1
        x, y, z = (wrap(x - d * (y >> i), 26),
                   wrap(y + d * (x >> i), 26),
                   z - d * angle)
    return z % 65536


# ----------------------------------------------------------------------------
# Channel state
# ----------------------------------------------------------------------------


@dataclasses.dataclass
class ChannelWords:
    theta: int = 0
    f0: int = 0
    df: int = 0
    p: int = 0
    w: int = 0
    eta_i: int = 0
    eta_q: int = 0
    a1: int = 0
    b1: int = 0
    sum_c: int = 0
    sum_s: int = 0

    def raw(self):
        """The six SRAM words as (sel, offset, value), offset 0 or 128."""
        return [
            (0, 0, unsigned(self.theta, 32)),
            (0, 128, unsigned(self.f0, 32)),
            (1, 0, unsigned(self.df, 32)),
            (1, 128, (unsigned(self.p, 16) << 8) | unsigned(self.w, 8)),
            (2, 0, (unsigned(self.eta_i, 8) << 40) | (unsigned(self.eta_q, 8) << 32)
             | (unsigned(self.a1, 16) << 16) | unsigned(self.b1, 16)),
            (2, 128, (unsigned(self.sum_c, 24) << 24) | unsigned(self.sum_s, 24)),
        ]

    @classmethod
    def from_raw(cls, tone, base, offset, flux, coef, sums):
        return cls(theta=unsigned(tone, 32), f0=unsigned(base, 32), df=wrap(offset, 32),
                   p=(flux >> 8) & 0xFFFF, w=flux & 0xFF,
                   eta_i=wrap(coef >> 40, 8), eta_q=wrap(coef >> 32, 8),
                   a1=wrap(coef >> 16, 16), b1=wrap(coef, 16),
                   sum_c=wrap(sums >> 24, 24), sum_s=wrap(sums, 24))

    def flux_word(self):
        return (unsigned(self.p, 16) << 8) | unsigned(self.w, 8)


# ----------------------------------------------------------------------------
# Visit of one channel
# ----------------------------------------------------------------------------


def lane_visit(words, sample_i, sample_q, ramp, rho, ramp_step, kf, kh, first=False):
    """Tone and new words of one visit. rho is the lane's ramp phase; when
    first is set (local channel 0) it is advanced here before use."""
    if first:
        rho = next_rho(rho, ramp, ramp_step)
    k = (rho >> 10) & 63
    cr, sr = cos64(k), sin64(k)
    sample_i, sample_q = wrap(sample_i, 12), wrap(sample_q, 12)

    # mixer and phase detector
    e = sample_i * words.eta_q + sample_q * words.eta_i
    e16 = sat(e >> 4, 16)

    # tracking filter
    h = (words.a1 * cr + words.b1 * sr) >> 15
    df_new = wrap(words.df + e16 * kf, 32)
    theta_new = unsigned(words.theta + words.f0 + df_new + h * 1024, 32)

    # tone generator
    tone = cordic_rotate(theta_new >> 16)

    # projection
    pc = (e16 * cr) >> 15
    ps = (e16 * sr) >> 15
    if ramp:
        sum_c_new, sum_s_new = sat(pc, 24), sat(ps, 24)
    else:
        sum_c_new, sum_s_new = sat(words.sum_c + pc, 24), sat(words.sum_s + ps, 24)
    a1_new = sat(words.a1 + ((pc * kh) >> 8), 16)
    b1_new = sat(words.b1 + ((ps * kh) >> 8), 16)

    # arctangent and unwrap, on the sums as read
    p_new, w_new = words.p, words.w
    if ramp:
        alpha = cordic_vector(words.sum_c, words.sum_s)
        delta = ((alpha - words.p + 32768) % 65536) - 32768
        u = words.p + delta
        if u >= 65536:
            w_new = (words.w + 1) % 256
        elif u < 0:
            w_new = (words.w - 1) % 256
        p_new = alpha

    new = dataclasses.replace(words, theta=theta_new, df=df_new, a1=a1_new, b1=b1_new,
                              sum_c=sum_c_new, sum_s=sum_s_new, p=p_new, w=w_new)
    return tone, new


# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------

SEL_TONE, SEL_TRACK, SEL_COEF, SEL_REGS = 0, 1, 2, 3
WIDTH = {SEL_TONE: 32, SEL_TRACK: 32, SEL_COEF: 48}


class Lane:
    def __init__(self):
        self.sram = {sel: [0] * 256 for sel in WIDTH}
        self.ramp_step = 0
        self.gain = 0
        self.rho = 0

    def channel(self, c):
        tone, track, coef = self.sram[SEL_TONE], self.sram[SEL_TRACK], self.sram[SEL_COEF]
        return ChannelWords.from_raw(tone[c], tone[128 + c], track[c], track[128 + c],
                                     coef[c], coef[128 + c])

    def store(self, c, words):
        for sel, offset, value in words.raw():
            self.sram[sel][offset + c] = value

    def visit(self, c, sample, ramp):
        if c == 0:
            self.rho = next_rho(self.rho, ramp, self.ramp_step)
        sample_i, sample_q = unpack24(sample)
        tone, new = lane_visit(self.channel(c), sample_i, sample_q, ramp, self.rho,
                               self.ramp_step, self.gain >> 8, self.gain & 0xFF)
        self.store(c, new)
        return pack24(*tone)

    def host_write(self, sel, addr, data):
        if sel == SEL_REGS:
            if addr == 0:
                self.ramp_step = data & 0xFFFF
            elif addr == 1:
                self.gain = data & 0xFFFF
        else:
            value = data & ((1 << WIDTH[sel]) - 1)
            if sel == SEL_TRACK and addr >= 128:
                value &= 0x00FFFFFF
            self.sram[sel][addr & 0xFF] = value

    def host_read(self, sel, addr):
        if sel == SEL_REGS:
            return {0: self.ramp_step, 1: self.gain}.get(addr, 0)
        return self.sram[sel][addr & 0xFF]

    def reset(self):
        self.ramp_step = 0
        self.gain = 0
        self.rho = 0


# ----------------------------------------------------------------------------
# Chip
# ----------------------------------------------------------------------------

CHANNELS = 512
LANES = 4
SYNC = 0xA5C3
RECORD_BITS = 32 + CHANNELS * 24
RECORD_SLOTS = RECORD_BITS // 2
WHOLE_SLOTS = 13 * CHANNELS

ID_VALUE = 0x7A3D
REG_ID, REG_CTRL, REG_STATUS, REG_HOST_ADDR = 0x00, 0x01, 0x02, 0x03
REG_WDATA = (0x04, 0x05, 0x06)
REG_HOST_CMD = 0x07
REG_RDATA = (0x08, 0x09, 0x0A)
REG_FLUX_COUNT = 0x0B

CTRL_PLAN, CTRL_ARM, CTRL_RX_ENABLE = 1, 2, 4
CTRL_RX_RESET, CTRL_CORE_RESET, CTRL_FLUX_ENABLE = 8, 16, 32


@dataclasses.dataclass
class FluxRecord:
    header: int
    words: list
    ended_early: bool = False

    def bits(self, count=CHANNELS):
        """Serial bits in send order, header first, MSB first."""
        out = [(self.header >> (31 - n)) & 1 for n in range(32)]
        for word in self.words[:count]:
            out += [(word >> (23 - n)) & 1 for n in range(24)]
        return out


class Chip:
    def __init__(self):
        self.lanes = [Lane() for _ in range(LANES)]
        self.ctrl = 0
        self.host_addr = 0
        self.wdata = [0, 0, 0]
        self.rdata = [0, 0, 0]
        self.markers = 0
        self.active_plan = 0
        self.ramp_count = 0
        self.records_started = 0
        self.overrun_seen = False
        self.overrun_next = False
        self.records = []
        self.last_record_slot = None
        self.slot = 0

    # chip channel k is lane k mod 4, local channel k div 4
    @staticmethod
    def place(k):
        return k % LANES, k // LANES

    def channel(self, k):
        lane, c = self.place(k)
        return self.lanes[lane].channel(c)

    def store(self, k, words):
        lane, c = self.place(k)
        self.lanes[lane].store(c, words)

    # resets
    def reset(self):
        sram = [lane.sram for lane in self.lanes]
        self.__init__()
        for lane, image in zip(self.lanes, sram):
            lane.sram = image

    def core_reset(self):
        for lane in self.lanes:
            lane.reset()
        self.ramp_count = 0
        self.overrun_next = False
        self.last_record_slot = None

    # frames
    def frame(self, samples, ramp=False, gap=0, marker=False):
        """One RX frame of 512 samples after a gap of gap transfers. Returns
        the 512 tones; a ramp frame also appends a flux record."""
        assert len(samples) == CHANNELS
        self.slot += gap
        start = self.slot
        tones = []
        for k, sample in enumerate(samples):
            lane, c = self.place(k)
            tones.append(self.lanes[lane].visit(c, sample, ramp))
        self.slot += CHANNELS
        if ramp:
            self.ramp_count = (self.ramp_count + 1) & 0x7FFF
            if self.last_record_slot is not None and self.records:
                since = start - self.last_record_slot
                if since < RECORD_SLOTS:
                    self.records[-1].ended_early = True
                    self.overrun_next = True
                elif since < WHOLE_SLOTS:
                    raise ValueError(f"ramp period of {since} transfers leaves the overrun flag open")
            if self.ctrl & CTRL_FLUX_ENABLE:
                header = (SYNC << 16) | (self.ramp_count << 1) | int(self.overrun_next)
                words = [self.channel(k).flux_word() for k in range(CHANNELS)]
                self.records.append(FluxRecord(header, words))
                self.records_started = (self.records_started + 1) & 0x7FFF
                self.overrun_seen |= self.overrun_next
                self.overrun_next = False
                self.last_record_slot = start
        if marker:
            if self.ctrl & CTRL_ARM:
                self.active_plan = self.ctrl & CTRL_PLAN
                self.ctrl &= ~CTRL_ARM
            else:
                self.markers = (self.markers + 1) & 0xFF
        return tones

    # SPI register file
    def spi_write(self, addr, data):
        data &= 0xFFFF
        if addr == REG_CTRL:
            self.ctrl = data & 0x3F
            if not self.ctrl & CTRL_RX_ENABLE:
                self.active_plan = self.ctrl & CTRL_PLAN
        elif addr == REG_HOST_ADDR:
            self.host_addr = data & 0xFFF
        elif addr in REG_WDATA:
            self.wdata[REG_WDATA.index(addr)] = data
        elif addr == REG_HOST_CMD and data & 1:
            lane = self.lanes[(self.host_addr >> 10) & 3]
            sel, word = (self.host_addr >> 8) & 3, self.host_addr & 0xFF
            if data & 2:
                value = self.wdata[0] | (self.wdata[1] << 16) | (self.wdata[2] << 32)
                lane.host_write(sel, word, value)
            else:
                value = lane.host_read(sel, word)
                self.rdata = [value & 0xFFFF, (value >> 16) & 0xFFFF, (value >> 32) & 0xFFFF]

    def spi_read(self, addr):
        if addr == REG_ID:
            return ID_VALUE
        if addr == REG_CTRL:
            return self.ctrl
        if addr == REG_STATUS:
            return (self.active_plan | (int(bool(self.ctrl & CTRL_ARM)) << 1)
                    | (self.markers << 8))
        if addr == REG_HOST_ADDR:
            return self.host_addr
        if addr in REG_WDATA:
            return self.wdata[REG_WDATA.index(addr)]
        if addr == REG_HOST_CMD:
            return 0
        if addr in REG_RDATA:
            return self.rdata[REG_RDATA.index(addr)]
        if addr == REG_FLUX_COUNT:
            return self.records_started | (int(self.overrun_seen) << 15)
        return 0

    def host_write(self, lane, sel, addr, value):
        """Host write through the SPI registers, as the bench performs it."""
        self.spi_write(REG_HOST_ADDR, (lane << 10) | (sel << 8) | addr)
        for n in range(3):
            self.spi_write(REG_WDATA[n], (value >> (16 * n)) & 0xFFFF)
        self.spi_write(REG_HOST_CMD, 3)

    def host_read(self, lane, sel, addr):
        self.spi_write(REG_HOST_ADDR, (lane << 10) | (sel << 8) | addr)
        self.spi_write(REG_HOST_CMD, 1)
        return self.rdata[0] | (self.rdata[1] << 16) | (self.rdata[2] << 32)


# ----------------------------------------------------------------------------
# Bench cases
# ----------------------------------------------------------------------------

GENERATOR = "// generated by model/frd_model.py --cases"

# Local channels 0, 1, 64 and 127 of every lane. The bench writes these
# over SPI before traffic. In a case with a preload image the other 496
# channels start from the image, so every channel is compared. Otherwise
# only these are known, whatever the SRAMs held at power-up.
CHECKED = tuple(range(0, 8)) + tuple(range(256, 260)) + tuple(range(508, 512))
MACROS = (SEL_TONE, SEL_TRACK, SEL_COEF)

SAMPLE_FRAMES = 8
RAMP_STEP = 0x0A40
GAIN = (2 << 8) | 48

# Host race: tone phase of channel 256 at every offset, words of 258
RACED_CHANNEL = 256
RACE_STEP = 0x0123
RACE_EPISODES = 49
RACE_VISITS = 32
WORD_CHANNEL = 258
WORD_EPISODES = 16


def sample_frames(seed=1):
    rng = random.Random(seed)
    frames = [[pack24(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(CHANNELS)]
              for _ in range(SAMPLE_FRAMES)]

    # full-scale samples that saturate the phase detector and the sums
    frames[0][508] = pack24(-2048, -2048)
    frames[0][509] = pack24(-2048, -2048)
    return frames


def saturating_words(rng, sign):
    # eta -128 with a sample of -2048 on both rails is the one case where
    # e >>> 4 leaves 16 bits; the sums start next to the end they will hit
    eta = -128 if sign > 0 else 127
    return dataclasses.replace(tracking_words(rng), eta_i=eta, eta_q=eta,
                               sum_c=sign * 0x7FFFF0, sum_s=sign * 0x7FFFF0)


def tracking_words(rng, weak=False):
    # weak coupling keeps the projection sums small, where the arctangent's
    # low bits decide its result
    eta = (1, 4) if weak else (20, 127)
    return ChannelWords(theta=rng.getrandbits(32), f0=rng.getrandbits(32),
                        df=rng.randint(-(1 << 20), 1 << 20),
                        p=rng.getrandbits(16), w=rng.choice((0, 1, 127, 128, 254, 255, rng.getrandbits(8))),
                        eta_i=rng.choice((-1, 1)) * rng.randint(*eta),
                        eta_q=rng.choice((-1, 1)) * rng.randint(*eta),
                        a1=rng.randint(-3000, 3000), b1=rng.randint(-3000, 3000),
                        sum_c=rng.randint(-(1 << 20), 1 << 20), sum_s=rng.randint(-(1 << 20), 1 << 20))


def frozen_words(k):
    # eta, a1, b1 and f0 + df all zero, so every visit writes back what it read
    return ChannelWords(theta=((k * 0x2F1B + 0x0C00) & 0xFFFF) << 16,
                        p=(k * 0x1234) & 0xFFFF, w=k & 0xFF)


def stepping_words(k):
    # as frozen, but theta[31:16] steps by RACE_STEP at every visit
    return dataclasses.replace(frozen_words(k), f0=RACE_STEP << 16)


class Case:
    def __init__(self, name, frozen=False, seed=0, special=None, weak=(), preload=False):
        self.name = name
        self.chip = Chip()
        self.writes = []
        self.frames = []
        self.tones = []
        self.rng = random.Random(seed)
        self.image = None
        self.compared = tuple(range(CHANNELS)) if preload else CHECKED
        special = special or {}

        # The image gives the SPI channels other words than the host
        # writes, so a lost or misplaced host write changes their tones.
        if preload:
            image_rng = random.Random(1000 + seed)
            for k in range(CHANNELS):
                self.chip.store(k, tracking_words(image_rng))
            self.image = [[list(lane.sram[sel]) for sel in MACROS] for lane in self.chip.lanes]

        for k in CHECKED:
            words = frozen_words(k) if frozen else tracking_words(self.rng, k in weak)
            words = special.get(k, words)
            lane, c = Chip.place(k)
            for sel, offset, value in words.raw():
                self.host(lane, sel, offset + c, value)
        if not frozen:
            for lane in range(LANES):
                self.host(lane, SEL_REGS, 0, RAMP_STEP)
                self.host(lane, SEL_REGS, 1, GAIN)
        self.start_flux = [self.chip.channel(k).flux_word() for k in range(CHANNELS)]

    def host(self, lane, sel, addr, value):
        self.writes.append((lane, sel, addr, value))
        self.chip.host_write(lane, sel, addr, value)

    def run(self, samples, schedule, ctrl=CTRL_RX_ENABLE):
        """schedule: (gap, ramp, marker, plan) per frame."""
        self.chip.spi_write(REG_CTRL, ctrl)
        for index, (gap, ramp, marker, plan) in enumerate(schedule):
            self.step(samples, index, gap, ramp, marker, plan)

    def step(self, samples, index, gap, ramp, marker, plan):
        tones = self.chip.frame(samples[index % SAMPLE_FRAMES], ramp, gap, marker)
        self.frames.append((gap, ramp, marker, plan))
        self.tones.append([tones[k] for k in self.compared])

    def write(self, folder):
        def emit(suffix, lines):
            with open(os.path.join(folder, f"{self.name}_{suffix}.hex"), "w") as out:
                out.write(GENERATOR + "\n")
                out.write("".join(line + "\n" for line in lines))

        emit("init", [f"{len(self.writes):015X}"]
             + [f"{(lane << 58) | (sel << 56) | (addr << 48) | value:015X}"
                for lane, sel, addr, value in self.writes])
        emit("frames", [f"{len(self.frames):05X}"]
             + [f"{(plan << 18) | (marker << 17) | (ramp << 16) | gap:05X}"
                for gap, ramp, marker, plan in self.frames])
        emit("tones", [f"{len(self.tones):06X}", f"{len(self.compared):06X}"]
             + [f"{tone:06X}" for frame in self.tones for tone in frame])
        records = self.chip.records
        flux_count = self.chip.spi_read(REG_FLUX_COUNT)
        emit("flux", [f"{len(records):08X}", f"{flux_count:08X}"]
             + [line for record in records
                for line in [f"{record.header:08X}"] + [f"{record.words[k]:08X}" for k in self.compared]])
        emit("state", [f"{value:012X}" for k in self.compared for _, _, value in self.chip.channel(k).raw()])
        if self.image:
            emit("preload", [f"{LANES * len(MACROS) * 256:012X}"]
                 + [f"{word:012X}" for lane in self.image for table in lane for word in table])

    def flux_updates(self):
        """Channels whose flux word changed in each record, from the loaded
        state or the record before it."""
        before = self.start_flux
        counts = []
        for record in self.chip.records:
            counts.append(sum(word != old for word, old in zip(record.words, before)))
            before = record.words
        return counts


def schedule(count, gap=0, ramps=(), plan=0):
    return [(gap, int(n in ramps), 0, plan) for n in range(count)]


def build_cases():
    samples = sample_frames()
    cases = []

    # sustained traffic with two whole flux records and every channel
    # compared. rx_ramp counts only with the frame flag on chip channel 0,
    # so each record must show a new flux word in all 512 channels.
    rng = random.Random(21)
    case = Case("workload", seed=11, preload=True,
                special={508: saturating_words(rng, 1), 509: saturating_words(rng, -1)})
    case.run(samples, schedule(30, ramps=(2, 15)), CTRL_RX_ENABLE | CTRL_FLUX_ENABLE)
    updates = case.flux_updates()
    if updates != [CHANNELS] * 2:
        raise ValueError(f"workload records update {updates} flux words, not all {CHANNELS}")
    cases.append(case)

    # frame gaps, in each plan
    gaps = (1, 2, 3, 5, 17)
    for plan, name in ((0, "gaps_a"), (1, "gaps_b")):
        case = Case(name, seed=12 + plan)
        case.run(samples, [(gaps[n % len(gaps)] if n else 0, int(n == 3), 0, plan) for n in range(30)],
                 CTRL_RX_ENABLE | CTRL_FLUX_ENABLE | plan)
        cases.append(case)

    # ramp periods of 2, 8, 13 and 32 frames, then a ramp every second
    # frame with six weakly coupled channels at the head of each record
    case = Case("ramps", seed=14, weak=range(6))
    ramps = (1, 3, 5, 13, 21, 34, 47, 79, 111) + tuple(range(124, 164, 2))
    case.run(samples, schedule(177, ramps=ramps), CTRL_RX_ENABLE | CTRL_FLUX_ENABLE)
    cases.append(case)

    # constant tones for the reset runs
    case = Case("frozen", frozen=True)
    case.run(samples, schedule(1))
    cases.append(case)

    # host access against the data path: the raced channels are left to the
    # bench, the other checked channels track as usual
    case = Case("host_race", seed=16,
                special={RACED_CHANNEL: stepping_words(RACED_CHANNEL), WORD_CHANNEL: frozen_words(WORD_CHANNEL)})
    case.run(samples, schedule(260))
    cases.append(case)

    # twenty armed switches from B, each marker 3 frames after the last,
    # and two markers while not armed
    frames = []
    plan, gap = 1, 0
    for n in range(66):
        armed = n % 3 == 2 and n < 62
        unarmed = n in (63, 64)
        frames.append((gap, int(n % 11 == 0), int(armed or unarmed), plan))
        gap = 0
        if armed:
            plan ^= 1
            gap = (24, 25, 31, 60)[n % 4]
    case = Case("plan_switch", seed=15)
    run_switches(case, samples, frames)
    cases.append(case)
    return cases


def run_switches(case, samples, frames):
    chip = case.chip
    chip.spi_write(REG_CTRL, CTRL_PLAN)
    chip.spi_write(REG_CTRL, CTRL_PLAN | CTRL_RX_ENABLE | CTRL_FLUX_ENABLE)
    for index, (gap, ramp, marker, plan) in enumerate(frames):
        following = frames[index + 1][3] if index + 1 < len(frames) else plan
        if marker and following != plan:
            chip.spi_write(REG_CTRL, CTRL_RX_ENABLE | CTRL_FLUX_ENABLE | CTRL_ARM | following)
        case.step(samples, index, gap, ramp, marker, plan)
        assert chip.active_plan == following


def race_values():
    """Tone-phase values written to the raced channel, and the word writes."""
    rng = random.Random(16)
    thetas = [stepping_words(RACED_CHANNEL).theta >> 16]
    while len(thetas) <= RACE_EPISODES:
        value = rng.getrandbits(16)
        if abs(((value - thetas[-1] + 32768) % 65536) - 32768) > 4096:
            thetas.append(value)
    words = []
    for n in range(WORD_EPISODES):
        sel, offset = ((SEL_TRACK, 0), (SEL_COEF, 0), (SEL_COEF, 128), (SEL_TRACK, 128))[n % 4]
        if sel == SEL_TRACK and offset == 0:
            value = rng.getrandbits(32)
        elif sel == SEL_COEF and offset == 0:
            value = rng.getrandbits(32)            # eta stays zero, a1 and b1 change
        elif sel == SEL_COEF:
            value = (rng.getrandbits(23) << 24) | rng.getrandbits(23)
        else:
            value = rng.getrandbits(24)
        words.append((sel, offset + WORD_CHANNEL // LANES, value))
    return thetas, words


def write_race(folder):
    """Per episode, the tone after k visits from the written phase."""
    thetas, words = race_values()
    lines = [f"{RACE_EPISODES:016X}", f"{RACE_STEP:016X}"]
    for theta in thetas:
        for k in range(RACE_VISITS):
            angle = (theta + k * RACE_STEP) & 0xFFFF
            lines.append(f"{(angle << 24) | pack24(*cordic_rotate(angle)):016X}")
    lines += [f"{len(words):016X}"]
    lines += [f"{(sel << 56) | (addr << 48) | value:016X}" for sel, addr, value in words]
    with open(os.path.join(folder, "host_race.hex"), "w") as out:
        out.write(GENERATOR + "\n")
        out.write("".join(line + "\n" for line in lines))


def write_cases(folder):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "samples.hex"), "w") as out:
        out.write(GENERATOR + "\n")
        for frame in sample_frames():
            out.write("".join(f"{sample:06X}\n" for sample in frame))
    for case in build_cases():
        case.write(folder)
    write_race(folder)


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------


def self_test():
    failures = []

    def expect(what, got, want):
        if got != want:
            failures.append(f"{what}: {got} (expected {want})")

    # worked by hand from the iteration rules
    expect("cordic_rotate(0)", cordic_rotate(0), (1999, -1))
    expect("cordic_vector(0, 0)", cordic_vector(0, 0), sum(ATAN))
    expect("sum of ATAN", sum(ATAN), 18177)
    expect("cordic_vector(-5, 0)", cordic_vector(-5, 0), 33569)

    # table points and symmetry
    expect("sin64(0)", sin64(0), 0)
    expect("sin64(16)", sin64(16), 32767)
    expect("sin64(48)", sin64(48), -32767)
    expect("cos64(0)", cos64(0), 32767)
    expect("cos64(32)", cos64(32), -32767)
    for k in range(64):
        expect(f"sin64({k}) odd", sin64(k), -sin64((k + 32) % 64))
        expect(f"sin64({k}) mirror", sin64(k), sin64((32 - k) % 64))
        expect(f"cos64({k}) even", cos64(k), cos64((64 - k) % 64))

    # quarter turns of the tone
    expect("cordic_rotate(16384)", cordic_rotate(16384), (0, 1999))
    expect("cordic_rotate(32768)", cordic_rotate(32768), (-2000, 0))

    # one visit: only f0 set, so theta_new = f0 and the tone is rotate(1)
    tone, new = lane_visit(ChannelWords(f0=0x00010000), 100, -100, 0, 0, 0, 3, 40)
    expect("visit theta", new.theta, 0x00010000)
    expect("visit tone", tone, cordic_rotate(1))
    expect("visit df", new.df, 0)

    # one visit by hand: I=16, Q=0, eta_q=1 gives e=16, e16=1; rho=0 so
    # cr=32767, sr=0; pc=(32767)>>15=0, df_new=kf=3
    tone, new = lane_visit(ChannelWords(eta_q=1), 16, 0, 0, 0, 0, 3, 40)
    expect("visit e16*kf", new.df, 3)
    expect("visit theta from df", new.theta, 3)

    # ramp visit: sums reset to pc, flux from old sums, wrap count rises
    old = ChannelWords(p=65000, w=255, sum_c=1000, sum_s=100)
    tone, new = lane_visit(old, 0, 0, 1, 0, 0, 0, 0, first=True)
    expect("ramp alpha", new.p, cordic_vector(1000, 100))
    expect("ramp wrap", new.w, 0)
    expect("ramp sums", (new.sum_c, new.sum_s), (0, 0))

    # saturation of e16
    tone, new = lane_visit(ChannelWords(eta_q=-128, eta_i=-128), -2048, -2048, 0, 0, 0, 1, 0)
    expect("sat16", new.df, 32767)

    # rho at local channel 0
    expect("next_rho", next_rho(0xFFF0, 0, 0x20), 0x10)
    expect("next_rho ramp", next_rho(0x1234, 1, 0x20), 0)

    # chip: host access and flux header
    chip = Chip()
    chip.host_write(2, SEL_COEF, 130, 0xFFFF_FFFF_FFFF)
    expect("host readback", chip.host_read(2, SEL_COEF, 130), 0xFFFF_FFFF_FFFF)
    expect("ID", chip.spi_read(REG_ID), 0x7A3D)
    chip.spi_write(REG_CTRL, CTRL_RX_ENABLE | CTRL_FLUX_ENABLE)
    zero = [0] * CHANNELS
    chip.frame(zero, ramp=True)
    for _ in range(7):
        chip.frame(zero)
    chip.frame(zero, ramp=True)
    expect("first header", chip.records[0].header, 0xA5C30002)
    expect("overrun header", chip.records[1].header, 0xA5C30005)
    expect("flux count", chip.spi_read(REG_FLUX_COUNT), 0x8002)
    expect("record bits", len(chip.records[0].bits()), 12320)

    # preload image in lane, table, word order; the host's own channels
    # take other words than the image holds
    case = Case("image", seed=1, preload=True)
    for k in (9, 300, 511):
        lane, c = Chip.place(k)
        raw = [case.image[lane][sel][offset + c] for sel, offset, _ in case.chip.channel(k).raw()]
        if k in CHECKED:
            expect(f"image of host channel {k} replaced", raw == [v for _, _, v in case.chip.channel(k).raw()], False)
        else:
            expect(f"image of channel {k}", raw, [v for _, _, v in case.chip.channel(k).raw()])

    for line in failures:
        print("FAIL", line)
    print("self-test", "failed" if failures else "passed")
    return not failures


def main():
    parser = argparse.ArgumentParser(description="tamarin-frd reference model")
    parser.add_argument("--self-test", action="store_true", help="check hand-computed values")
    parser.add_argument("--cases", metavar="FOLDER", help="write the bench cases into FOLDER")
    args = parser.parse_args()
    if args.self_test:
        return 0 if self_test() else 1
    if args.cases:
        write_cases(args.cases)
        return 0
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
