# ============================================================================
# tca_model.py: bit-exact model of lanes, search and loop engine
# ============================================================================
"""Bit-exact reference model of the TUMUT-TCA datapath.

``simulate`` takes the register writes of a hand-over, the channel starts
and the sample stream, and returns every loop dump and every code period
end in the order the chip produces them. Numbers follow the datapath
arithmetic document; register decoding follows the interface specification.
"""

import heapq
import math

import numpy as np

LANES          = 3
CHANNELS       = 3 * LANES
MASK32         = 0xFFFFFFFF
CLOSURE        = 11
ENGINE_SPACING = 4
EXACT_BEFORE   = 16
EXACT_AFTER    = 2

# ============================================================================
# Fixed tables
# ============================================================================


def _round_away(x):
    return int(math.floor(abs(x) + 0.5)) * (1 if x >= 0 else -1)


COS_T = np.array([_round_away(15 * math.cos(2 * math.pi * (p + 0.5) / 32)) for p in range(32)],
                 dtype=np.int64)
SIN_T = np.array([_round_away(15 * math.sin(2 * math.pi * (p + 0.5) / 32)) for p in range(32)],
                 dtype=np.int64)
ATAN_T = [_round_away(math.atan(2.0 ** -i) * 65536 / (2 * math.pi)) for i in range(16)]

# ============================================================================
# Register map
# ============================================================================

EPOCH_LENGTH   = 0x00C
PLL_GAINS      = 0x014
FLL_DLL_GAINS  = 0x018
CODE_AIDING    = 0x01C
SHIFTS         = 0x020
LOCK_THRESHOLD = 0x024

CHANNEL_BASE   = 0x1000
CHANNEL_STRIDE = 0x80
CONFIG         = 0x04
CARRIER_WORD   = 0x08
CARRIER_PHASE  = 0x0C
CODE_RATE      = 0x10
CODE_PHASE     = 0x14
CODE_LENGTH    = 0x18
PILOT_XA       = 0x1C
PILOT_XB       = 0x20
DATA_XA        = 0x24
DATA_XB        = 0x28
SHORT_CYCLE    = 0x2C
SEC_LENGTH     = 0x30
SEC_DATA       = 0x34
LOOP_INIT      = 0x38
START_SAMPLE   = 0x3C
SEC_PILOT0     = 0x40
SEC_PILOT1     = 0x44
SEC_PILOT2     = 0x48
SEC_PILOT3     = 0x4C

GLOBAL_RESET = {
    EPOCH_LENGTH:   40920,
    PLL_GAINS:      0,
    FLL_DLL_GAINS:  0,
    CODE_AIDING:    0,
    SHIFTS:         0,
    LOCK_THRESHOLD: 0x0800,
}

CHANNEL_RESET = {
    CONFIG:        0x00000100,
    CARRIER_WORD:  0,
    CARRIER_PHASE: 0,
    CODE_RATE:     0x40000000,
    CODE_PHASE:    0,
    CODE_LENGTH:   10230,
    PILOT_XA:      0,
    PILOT_XB:      0,
    DATA_XA:       0,
    DATA_XB:       0,
    SHORT_CYCLE:   0,
    SEC_LENGTH:    0x00000101,
    SEC_DATA:      0,
    LOOP_INIT:     0,
    START_SAMPLE:  0,
    SEC_PILOT0:    0,
    SEC_PILOT1:    0,
    SEC_PILOT2:    0,
    SEC_PILOT3:    0,
}


def _clamp(value, low, high):
    return min(max(value, low), high)


def store_global(offset, data):
    """Value a global register holds after a write of ``data``."""
    data &= MASK32
    if offset == EPOCH_LENGTH:
        return max(data & ~1, 72 * LANES)
    if offset == SHIFTS:
        return data & 0x001F1F1F
    if offset == LOCK_THRESHOLD or offset == CODE_AIDING:
        return data & 0xFFFF
    return data


def store_channel(offset, data):
    """Value a channel register holds after a write of ``data``."""
    data &= MASK32
    if offset == CONFIG:
        length = _clamp((data >> 8) & 0x1F, 1, 20)
        return (data & 1) | (length << 8)
    if offset == CODE_RATE:
        return data & 0x7FFFFFFF
    if offset == CODE_LENGTH:
        return max(data & 0x3FFF, 128)
    if offset in (PILOT_XA, PILOT_XB, DATA_XA, DATA_XB):
        return data & 0xBFFF3FFF
    if offset == SHORT_CYCLE:
        return data & 0x3FFF3FFF
    if offset == SEC_LENGTH:
        pilot = _clamp(data & 0x7F, 1, 100)
        code = _clamp((data >> 8) & 0x1F, 1, 20)
        return pilot | (code << 8)
    if offset == SEC_DATA:
        return data & 0xFFFFF
    if offset == LOOP_INIT:
        return data & 0x1FFFFF
    if offset == SEC_PILOT3:
        return data & 0xF
    return data


class RegisterFile:
    """Global and channel registers as written over SPI."""

    def __init__(self):
        self.globals = dict(GLOBAL_RESET)
        self.channels = [dict(CHANNEL_RESET) for _ in range(CHANNELS)]

    def write(self, address, data):
        address &= 0xFFFC
        if address < 0x100:
            if address in self.globals:
                self.globals[address] = store_global(address, data)
            return
        channel = (address - CHANNEL_BASE) // CHANNEL_STRIDE
        offset = (address - CHANNEL_BASE) % CHANNEL_STRIDE
        if 0 <= channel < CHANNELS and offset in self.channels[channel]:
            self.channels[channel][offset] = store_channel(offset, data)


# ============================================================================
# Arithmetic helpers
# ============================================================================

def s16(x):
    x &= 0xFFFF
    return x - 0x10000 if x & 0x8000 else x


def s32(x):
    x &= MASK32
    return x - 0x100000000 if x & 0x80000000 else x


def sat16(x):
    return _clamp(x, -32768, 32767)


def usat32(x):
    return _clamp(x, 0, MASK32)


def fold(x):
    if x >= 16384:
        return x - 32768
    if x < -16384:
        return x + 32768
    return x


def cordic(x, y):
    """Vectoring CORDIC: angle (2^16 per turn) and magnitude."""
    if x < 0:
        x, y, z = -x, -y, 0x8000
    else:
        z = 0
    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN_T[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN_T[i]
    return z & 0xFFFF, x


# ============================================================================
# LFSR
# ============================================================================

def lfsr_chips(xa_word, xb_word, short_cycle, length):
    """Chip bits of one code period from the chip's two LFSR words.

    The XA short cycle reloads the initial state on the S-th step after a
    load, which gives the 8190-chip XA period of IS-GPS-705 with S = 8190.
    """
    def unpack(word):
        stages = 14 if (word >> 31) & 1 else 13
        return word & 0x3FFF, (word >> 16) & 0x3FFF, stages

    xa_init, xa_taps, xa_n = unpack(xa_word)
    xb_init, xb_taps, xb_n = unpack(xb_word)
    xa, xb = xa_init, xb_init
    xa_mask = (1 << xa_n) - 1
    xb_mask = (1 << xb_n) - 1
    xa_steps = 0
    out = np.zeros(length, dtype=np.int64)
    for k in range(length):
        out[k] = ((xa >> (xa_n - 1)) ^ (xb >> (xb_n - 1))) & 1
        xa_steps += 1
        if short_cycle and xa_steps == short_cycle:
            xa = xa_init
            xa_steps = 0
        else:
            xa = ((xa << 1) & xa_mask) | (bin(xa & xa_taps).count("1") & 1)
        xb = ((xb << 1) & xb_mask) | (bin(xb & xb_taps).count("1") & 1)
    return out


_CODE_CACHE = {}


def cached_chips(xa_word, xb_word, short_cycle, length):
    key = (xa_word, xb_word, short_cycle, length)
    if key not in _CODE_CACHE:
        _CODE_CACHE[key] = lfsr_chips(*key)
    return _CODE_CACHE[key]


# ============================================================================
# Global settings
# ============================================================================

class Settings:
    """Loop gains and shifts from the global registers."""

    def __init__(self, registers):
        g = registers.globals
        self.epoch_length   = g[EPOCH_LENGTH]
        self.kp             = s16(g[PLL_GAINS])
        self.ki             = s16(g[PLL_GAINS] >> 16)
        self.kf             = s16(g[FLL_DLL_GAINS])
        self.kd             = s16(g[FLL_DLL_GAINS] >> 16)
        self.aid            = g[CODE_AIDING] & 0xFFFF
        self.acc_shift      = g[SHIFTS] & 0x1F
        self.search_shift   = (g[SHIFTS] >> 8) & 0x1F
        self.energy_shift   = (g[SHIFTS] >> 16) & 0x1F
        self.lock_threshold = g[LOCK_THRESHOLD] & 0xFFFF


# ============================================================================
# Search engine, one code of one channel
# ============================================================================

class Search:
    """Coherent sums, energies and best phase of one secondary code."""

    def __init__(self, chips, length):
        self.chips = chips
        self.length = length
        self.ci = [0] * length
        self.cq = [0] * length
        self.energy = [0] * length
        self.best = 0
        self.best_energy = 0
        self.frozen = False

    def update(self, index, xi, xq, energy_shift):
        for h in range(self.length):
            position = (index + h) % self.length
            sign = 1 - 2 * self.chips[position]
            self.ci[h] = sat16(self.ci[h] + sign * xi)
            self.cq[h] = sat16(self.cq[h] + sign * xq)
            if position == self.length - 1 and not self.frozen:
                e = usat32(self.energy[h] + ((self.ci[h] ** 2 + self.cq[h] ** 2) >> energy_shift))
                self.energy[h] = e
                self.ci[h] = 0
                self.cq[h] = 0
                if e > self.best_energy:
                    self.best_energy = e
                    self.best = h
                if e == MASK32:
                    self.frozen = True


# ============================================================================
# Channel
# ============================================================================

class Channel:
    """One run of one channel, from its start to its stop."""

    def __init__(self, number, regs, start, settings, stop_after=None):
        self.number = number
        self.lane = number // 3
        self.local = number % 3
        self.start = start
        self.settings = settings
        self.stop_after = stop_after

        self.band = regs[CONFIG] & 1
        self.int_length = (regs[CONFIG] >> 8) & 0x1F
        self.length = regs[CODE_LENGTH]
        self.pilot_code = cached_chips(regs[PILOT_XA], regs[PILOT_XB],
                                       regs[SHORT_CYCLE] & 0x3FFF, self.length)
        self.data_code = cached_chips(regs[DATA_XA], regs[DATA_XB],
                                      (regs[SHORT_CYCLE] >> 16) & 0x3FFF, self.length)
        self.lp = regs[SEC_LENGTH] & 0x7F
        self.ld = (regs[SEC_LENGTH] >> 8) & 0x1F
        pilot_bits = (regs[SEC_PILOT0] | (regs[SEC_PILOT1] << 32) | (regs[SEC_PILOT2] << 64)
                      | (regs[SEC_PILOT3] << 96))
        self.sec_pilot = [(pilot_bits >> i) & 1 for i in range(self.lp)]
        self.sec_data = [(regs[SEC_DATA] >> i) & 1 for i in range(self.ld)]

        # Lane state at the start sample
        self.theta = regs[CARRIER_PHASE]
        self.carrier = regs[CARRIER_WORD]
        self.phi = regs[CODE_PHASE]
        self.rate = regs[CODE_RATE]
        self.k = 0
        self.advanced = False
        self.ip = 0
        self.id = 0
        self.period_count = 0
        self.n = 0
        self.pilot_valid = False
        self.data_valid = False
        self.pilot_search = Search(self.sec_pilot, self.lp)
        self.data_search = Search(self.sec_data, self.ld)
        self.sums = dict.fromkeys(("EI", "EQ", "PI", "PQ", "LI", "LQ", "DI", "DQ",
                                   "SPI", "SPQ", "SDI", "SDQ"), 0)
        self.cursor = start
        self.pending = None
        self.dumps = 0

        # Loop engine state
        self.cw0 = regs[CARRIER_WORD]
        self.rw0 = regs[CODE_RATE]
        self.fi = regs[CARRIER_WORD]
        self.pad = s16(regs[LOOP_INIT])
        self.data_bit = (regs[LOOP_INIT] >> 16) & 1
        self.lock_count = (regs[LOOP_INIT] >> 17) & 0xF

    # ------------------------------------------------------------------------
    # Code period timing
    # ------------------------------------------------------------------------

    def period_end(self):
        """Index of the sample that ends the current code period."""
        need = (self.length - self.k) * (1 << 32) - self.phi
        cursor, rate = self.cursor, self.rate
        if self.pending is not None:
            apply, _, new_rate = self.pending
            span = apply - cursor
            if rate > 0 and -(-need // rate) <= span:
                return cursor + -(-need // rate) - 1
            need -= span * rate
            cursor, rate = apply, new_rate
        if rate == 0:
            return None
        return cursor + -(-need // rate) - 1

    # ------------------------------------------------------------------------
    # Per-sample operations
    # ------------------------------------------------------------------------

    def _segment(self, stream, first, last):
        count = last - first
        index = np.arange(count, dtype=np.int64)
        theta = (self.theta + index * self.carrier) & MASK32
        p = theta >> 27
        si = stream[self.band][0][first:last]
        sq = stream[self.band][1][first:last]
        wiped_i = si * COS_T[p] + sq * SIN_T[p]
        wiped_q = sq * COS_T[p] - si * SIN_T[p]

        total = self.phi + index * self.rate
        chip = self.k + (total >> 32)
        upper = (total >> 31) & 1
        length = self.length
        code = self.pilot_code
        prompt = code[chip]
        next_chip = code[(chip + 1) % length]
        previous = code[chip - 1]
        if not self.advanced:
            previous = np.where(chip == 0, code[0], previous)
        early = np.where(upper == 1, next_chip, prompt)
        late = np.where(upper == 0, previous, prompt)
        data = self.data_code[chip]

        sec_p = self.sec_pilot[(self.ip + self.pilot_search.best) % self.lp] if self.pilot_valid else 0
        sec_d = self.sec_data[(self.id + self.data_search.best) % self.ld] if self.data_valid else 0
        for name, bits, sec in (("E", early, sec_p), ("P", prompt, sec_p), ("L", late, sec_p),
                                ("D", data, sec_d), ("SP", prompt, 0), ("SD", data, 0)):
            sign = 1 - 2 * (bits ^ sec)
            self.sums[name + "I"] += int(np.dot(sign, wiped_i))
            self.sums[name + "Q"] += int(np.dot(sign, wiped_q))

        end_total = self.phi + count * self.rate
        if end_total >> 32:
            self.advanced = True
        self.k += end_total >> 32
        self.phi = end_total & MASK32
        self.theta = (self.theta + count * self.carrier) & MASK32

    def run_to(self, stream, end):
        """Process samples from the cursor up to and including ``end``."""
        while self.cursor <= end:
            last = end + 1
            if self.pending is not None and self.pending[0] < last:
                last = self.pending[0]
            if last > self.cursor:
                self._segment(stream, self.cursor, last)
                self.cursor = last
            if self.pending is not None and self.cursor == self.pending[0]:
                _, self.carrier, self.rate = self.pending
                self.pending = None

    # ------------------------------------------------------------------------
    # Code period end
    # ------------------------------------------------------------------------

    def end_period(self, end):
        """Search and dump at the period that ended on sample ``end``."""
        assert self.k == self.length
        self.k = 0
        st = self.settings
        sums = self.sums
        pilot_valid = self.pilot_valid
        data_valid = self.data_valid
        best_data = self.data_search.best

        # Search inputs
        sh = st.search_shift
        self.pilot_search.update(self.ip, sat16(sums["SPI"] >> sh), sat16(sums["SPQ"] >> sh),
                                 st.energy_shift)
        self.data_search.update(self.id, sat16(sums["SDI"] >> sh), sat16(sums["SDQ"] >> sh),
                                st.energy_shift)
        for name in ("SPI", "SPQ", "SDI", "SDQ"):
            sums[name] = 0

        # Period count and secondary indices
        self.period_count = min(self.period_count + 1, 0xFFFF)
        self.ip = (self.ip + 1) % self.lp
        self.id = (self.id + 1) % self.ld

        # Integration end
        self.n += 1
        dump = None
        if (not pilot_valid or not data_valid or self.n == self.int_length
                or (self.id + best_data) % self.ld == 0):
            raw = {name: sums[name] for name in ("EI", "EQ", "PI", "PQ", "LI", "LQ", "DI", "DQ")}
            values = {name: sat16(value >> st.acc_shift) for name, value in raw.items()}
            for name in raw:
                sums[name] = 0
            self.n = 0
            carrier, code = self.engine(values, pilot_valid)
            dump = Dump(self.number, end, pilot_valid, values, raw, carrier, code)
            self.dumps += 1

        if self.period_count >= 2 * self.lp:
            self.pilot_valid = True
        if self.period_count >= 2 * self.ld:
            self.data_valid = True

        period = PeriodEnd(self.number, end, self.pilot_search.best, self.data_search.best,
                           self.pilot_valid, self.data_valid,
                           self.pilot_search.frozen, self.data_search.frozen)
        return period, dump

    # ------------------------------------------------------------------------
    # Loop engine
    # ------------------------------------------------------------------------

    def engine(self, v, pilot_valid):
        st = self.settings
        ap, _ = cordic(v["PI"], v["PQ"])
        ad, _ = cordic(v["DI"], v["DQ"])
        _, me = cordic(v["EI"], v["EQ"])
        _, ml = cordic(v["LI"], v["LQ"])
        ap = s16(ap)
        ad = s16(ad)

        # Discriminators
        ep = ap if pilot_valid else fold(ap)
        ef = fold(s16(ad - self.pad))
        self.pad = ad
        self.data_bit = 1 if s16(ad - ap) > 0 else 0
        if abs(ep) < st.lock_threshold:
            self.lock_count = min(self.lock_count + 1, 15)
        else:
            self.lock_count = 0
        s = me + ml
        d = me - ml
        q = (abs(d) * 8192) // s if s != 0 else 0
        disc = q if d >= 0 else -q

        # Filters
        self.fi = (self.fi + ((st.ki * ep) >> 8) + ((st.kf * ef) >> 8)) & MASK32
        carrier = (self.fi + ((st.kp * ep) >> 8)) & MASK32
        difference = s32(carrier - self.cw0)
        code = self.rw0 + ((st.aid * difference) >> 16) + ((st.kd * disc) >> 8)
        code = _clamp(code, 0, 0x7FFFFFFF)
        self.ep = ep
        return carrier, code

    @property
    def lock(self):
        return self.lock_count >= 8


# ============================================================================
# Results
# ============================================================================

class Dump:
    def __init__(self, channel, end, pilot_valid, values, raw, carrier, code):
        self.channel = channel
        self.end = end
        self.pilot_valid = pilot_valid
        self.values = values
        self.raw = raw
        self.carrier = carrier
        self.code = code
        self.apply = None
        self.delay = 0
        self.contention_free = True
        self.values_exact = True

    @property
    def exact(self):
        return self.values_exact and self.contention_free

    @property
    def flags(self):
        return int(self.pilot_valid) | (int(self.exact) << 1) | (int(self.values_exact) << 2)


class PeriodEnd:
    def __init__(self, channel, end, best_pilot, best_data, pilot_valid, data_valid,
                 pilot_frozen, data_frozen):
        self.channel = channel
        self.end = end
        self.best_pilot = best_pilot
        self.best_data = best_data
        self.pilot_valid = pilot_valid
        self.data_valid = data_valid
        self.pilot_frozen = pilot_frozen
        self.data_frozen = data_frozen

    @property
    def flags(self):
        return (int(self.pilot_valid) | (int(self.data_valid) << 1)
                | (int(self.pilot_frozen) << 2) | (int(self.data_frozen) << 3))


# ============================================================================
# Measurement epochs and record search fields
# ============================================================================

def epoch_ends(length_writes, until):
    """SAMPLE_COUNT of every epoch-ending sample up to ``until``.

    The first epoch after the chip reset has the reset length, because the
    epoch counter loads EPOCH_LENGTH at the release. ``length_writes`` lists
    (count, stored length) in count order, each the first sample count at
    which the written value is held; a value takes effect at the next epoch
    boundary after it is held.
    """
    ends = []
    length = GLOBAL_RESET[EPOCH_LENGTH]
    held = length
    pending = list(length_writes)
    end = length - 1
    while end <= until:
        ends.append(end)
        while pending and pending[0][0] <= end:
            held = pending.pop(0)[1]
        length = held
        end += length
    return ends


def record_search(period_ends, count):
    """Search state that record word 0 shows at an epoch-ending sample.

    ``period_ends`` holds one channel's PeriodEnd entries since its start,
    in order. The record shows what the lane used for the latest code
    period that ended at or before ``count``: the state after the search
    pass of the period before it. None stands for the start state (no phase
    valid or frozen, both phases 0).
    """
    ended = [p for p in period_ends if p.end <= count]
    if len(ended) < 2:
        return None
    return ended[-2]


# ============================================================================
# Simulation
# ============================================================================

def sample_values(codes):
    """Signed sample values (2n - 7) per band from 12-bit sample codes."""
    codes = np.asarray(codes, dtype=np.int64)
    fields = [(codes >> shift) & 7 for shift in (9, 6, 3, 0)]
    values = [2 * f - 7 for f in fields]
    return ((values[0], values[1]), (values[2], values[3]))


def simulate(global_writes, runs, samples):
    """Run the model over a sample stream.

    ``global_writes`` is a list of (address, data). ``runs`` is a list of
    dicts with ``channel``, ``start`` (sample index), ``writes`` (that run's
    channel register writes) and optionally ``stop_after`` (number of dumps
    after which the channel is stopped). ``samples`` holds 12-bit sample
    codes. Returns (dumps, period ends, settings, channel runs).
    """
    registers = RegisterFile()
    for address, data in global_writes:
        registers.write(address, data)
    settings = Settings(registers)
    stream = sample_values(samples)
    total = len(samples)

    channels = []
    for run in runs:
        for address, data in run["writes"]:
            registers.write(address, data)
        regs = dict(registers.channels[run["channel"]])
        channels.append(Channel(run["channel"], regs, run["start"], settings,
                                run.get("stop_after")))

    events = []

    def schedule(serial):
        channel = channels[serial]
        end = channel.period_end()
        if end is not None and end < total:
            heapq.heappush(events, (end, channel.local, channel.lane, serial))

    for serial in range(len(channels)):
        schedule(serial)

    dumps = []
    periods = []
    engine_free = None
    while events:
        end, local, lane, serial = heapq.heappop(events)
        channel = channels[serial]
        channel.run_to(stream, end)
        period, dump = channel.end_period(end)
        periods.append(period)
        if dump is not None:
            dump.serial = serial
            cycle = 3 * end + local
            accept = cycle if engine_free is None else max(cycle, engine_free)
            engine_free = accept + ENGINE_SPACING
            dump.delay = accept - cycle
            dump.apply = end + CLOSURE + -(-dump.delay // 3)
            channel.pending = (dump.apply, dump.carrier, dump.code)
            dumps.append(dump)
            if channel.stop_after is not None and channel.dumps >= channel.stop_after:
                continue
        schedule(serial)

    _mark_exact(dumps)
    dumps.sort(key=lambda d: (d.end, d.channel))
    periods.sort(key=lambda p: (p.end, p.channel))
    return dumps, periods, settings, channels


def _mark_exact(dumps):
    """Flag the dumps whose values and timing the chip must match exactly.

    A dump is contention-free, and its new words apply from exactly 11
    samples after it, when no other channel's dump ends from 16 samples
    before to 2 samples after it. Its values are exact when every earlier
    dump of the same run was contention-free.
    """
    ends = sorted((d.end, d.channel) for d in dumps)
    keys = [e for e, _ in ends]
    by_run = {}
    for d in dumps:
        low = np.searchsorted(keys, d.end - EXACT_BEFORE, side="left")
        high = np.searchsorted(keys, d.end + EXACT_AFTER, side="right")
        others = [c for _, c in ends[low:high] if c != d.channel]
        d.contention_free = not others and d.delay == 0
        by_run.setdefault(d.serial, []).append(d)
    for run_dumps in by_run.values():
        certain = True
        for d in sorted(run_dumps, key=lambda x: x.end):
            d.values_exact = certain
            certain = certain and d.contention_free
