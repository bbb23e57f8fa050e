#!/usr/bin/env python3
# ============================================================================
# gen_cases.py: writes the testbench cases in tests/cases
# ============================================================================
"""Generate every testbench case from synthetic signals and the model.

Each case folder holds the register writes of the hand-over, the channel
starts, the sample stream and the model's dumps and code period ends. The
file formats are described in tests/cases/README.rst. Seeds are fixed, so
the output is the same on every run.
"""

import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import codes
import tca_model as model

ROOT        = Path(__file__).resolve().parent.parent
CASES       = ROOT / "tests" / "cases"
SAMPLE_RATE = 40.92e6
L5_CARRIER  = 1176.45e6
E5B_CARRIER = 1207.14e6
RATE_4      = 0x40000000
RATE_MAX    = 0x7FFFFFFF
BAND_A      = 0
BAND_B      = 1
EPOCH_MIN   = 72 * model.LANES

# Restart timing in samples; a 56-bit SPI write at 20 MHz with its 100 ns
# gap takes 119
TRANSFER_SAMPLES = 125
RESTART_AFTER    = 3500

# ============================================================================
# Signals
# ============================================================================


class Satellite:
    """One satellite: data on I and pilot on Q, both on one carrier.

    At sample ``start`` the code is ``offset`` chips into a primary code
    period whose secondary chips are ``pilot_phase`` and ``data_phase``,
    the phases the search must find.
    """

    def __init__(self, band, pilot, data, sec_pilot, sec_data, start,
                 doppler_hz=0.0, carrier=L5_CARRIER, chip_rate=0.25, offset=0.0,
                 phase=0.0, amplitude=1.0, pilot_phase=0, data_phase=0, bits=None,
                 code_doppler=True):
        self.band = band
        self.pilot = np.asarray(pilot, dtype=np.int64)
        self.data = np.asarray(data, dtype=np.int64)
        self.length = len(self.pilot)
        self.sec_pilot = np.asarray(sec_pilot, dtype=np.int64)
        self.sec_data = np.asarray(sec_data, dtype=np.int64)
        self.start = start
        self.doppler = doppler_hz / SAMPLE_RATE
        self.chip_rate = chip_rate * (1.0 + doppler_hz / carrier) if code_doppler else chip_rate
        self.offset = offset
        self.phase = phase
        self.amplitude = amplitude
        self.pilot_phase = pilot_phase
        self.data_phase = data_phase
        self.bits = np.zeros(1, dtype=np.int64) if bits is None else np.asarray(bits, dtype=np.int64)

    def chip_position(self, n):
        return self.offset + (np.asarray(n, dtype=np.float64) - self.start) * self.chip_rate

    def carrier_phase(self, n):
        return self.phase + (np.asarray(n, dtype=np.float64) - self.start) * self.doppler

    def baseband(self, count):
        n = np.arange(count)
        chip = np.floor(self.chip_position(n)).astype(np.int64)
        period = chip // self.length
        within = chip % self.length
        pilot_sec = self.sec_pilot[(period + self.pilot_phase) % len(self.sec_pilot)]
        data_index = period + self.data_phase
        data_sec = self.sec_data[data_index % len(self.sec_data)]
        symbol = self.bits[(data_index // len(self.sec_data)) % len(self.bits)]
        pilot = 1 - 2 * (self.pilot[within] ^ pilot_sec)
        data = 1 - 2 * (self.data[within] ^ data_sec ^ symbol)
        rotation = np.exp(2j * np.pi * self.carrier_phase(n))
        return self.amplitude * (data + 1j * pilot) * rotation


def quantize(values):
    return np.clip(np.floor(values / 2.0 + 4.0), 0, 7).astype(np.int64)


def synthesize(count, satellites, noise, rng, hold=1):
    """12-bit sample codes of both bands.

    ``noise`` and ``hold`` are one value for both bands or a pair, band A
    first. Noise is drawn once per ``hold`` samples.
    """
    noises = noise if isinstance(noise, tuple) else (noise, noise)
    holds = hold if isinstance(hold, tuple) else (hold, hold)
    fields = []
    for band in (BAND_A, BAND_B):
        signal = np.zeros(count, dtype=np.complex128)
        for sat in satellites:
            if sat.band == band:
                signal += sat.baseband(count)
        if noises[band] > 0:
            draws = -(-count // holds[band])
            n_i = np.repeat(rng.normal(0.0, noises[band], draws), holds[band])[:count]
            n_q = np.repeat(rng.normal(0.0, noises[band], draws), holds[band])[:count]
            signal = signal + n_i + 1j * n_q
        fields.append(quantize(signal.real))
        fields.append(quantize(signal.imag))
    return (fields[0] << 9) | (fields[1] << 6) | (fields[2] << 3) | fields[3]


# ============================================================================
# Register writes
# ============================================================================

def global_writes(kp=0, ki=0, kf=0, kd=0, aid=0, acc_shift=0, search_shift=0,
                  energy_shift=0, epoch=288, lock_threshold=0x0800):
    return [
        (model.EPOCH_LENGTH,   epoch),
        (model.PLL_GAINS,      (kp & 0xFFFF) | ((ki & 0xFFFF) << 16)),
        (model.FLL_DLL_GAINS,  (kf & 0xFFFF) | ((kd & 0xFFFF) << 16)),
        (model.CODE_AIDING,    aid),
        (model.SHIFTS,         acc_shift | (search_shift << 8) | (energy_shift << 16)),
        (model.LOCK_THRESHOLD, lock_threshold),
    ]


def bits_word(bits):
    value = 0
    for i, bit in enumerate(bits):
        value |= int(bit) << i
    return value


def channel_writes(channel, band, int_length, carrier_word, carrier_phase, code_rate,
                   code_phase, code_length, pilot_words, data_words, sec_pilot, sec_data,
                   loop_init):
    base = model.CHANNEL_BASE + model.CHANNEL_STRIDE * channel
    pilot_bits = bits_word(sec_pilot)
    writes = [
        (model.CONFIG,        band | (int_length << 8)),
        (model.CARRIER_WORD,  carrier_word & model.MASK32),
        (model.CARRIER_PHASE, carrier_phase & model.MASK32),
        (model.CODE_RATE,     code_rate),
        (model.CODE_PHASE,    code_phase & model.MASK32),
        (model.CODE_LENGTH,   code_length),
        (model.PILOT_XA,      pilot_words[0]),
        (model.PILOT_XB,      pilot_words[1]),
        (model.DATA_XA,       data_words[0]),
        (model.DATA_XB,       data_words[1]),
        (model.SHORT_CYCLE,   pilot_words[2] | (data_words[2] << 16)),
        (model.SEC_LENGTH,    len(sec_pilot) | (len(sec_data) << 8)),
        (model.SEC_DATA,      bits_word(sec_data)),
        (model.LOOP_INIT,     loop_init),
        (model.SEC_PILOT0,    pilot_bits & model.MASK32),
        (model.SEC_PILOT1,    (pilot_bits >> 32) & model.MASK32),
        (model.SEC_PILOT2,    (pilot_bits >> 64) & model.MASK32),
        (model.SEC_PILOT3,    (pilot_bits >> 96) & 0xF),
    ]
    return [(base + offset, data) for offset, data in writes]


def handover(channel, sat, pilot_words, data_words, int_length=1, sec_pilot=None,
             sec_data=None, carrier_error_hz=0.0, phase_error=0.0, code_error=0.0,
             loop_init=0xC000):
    """Channel writes that hand ``sat`` over at its ``start`` sample.

    The carrier phase puts the pilot on the I axis. ``code_error`` (chips)
    moves the handed-over code phase against the signal.
    """
    doppler = sat.doppler + carrier_error_hz / SAMPLE_RATE
    phase = sat.carrier_phase(sat.start) + 0.25 + phase_error
    fraction = sat.offset % 1.0 + code_error
    assert 0.0 <= fraction < 1.0
    return channel_writes(
        channel, sat.band, int_length,
        round(doppler * 2 ** 32),
        round((phase % 1.0) * 2 ** 32),
        round(sat.chip_rate * 2 ** 32),
        round(fraction * 2 ** 32),
        sat.length, pilot_words, data_words,
        sat.sec_pilot if sec_pilot is None else sec_pilot,
        sat.sec_data if sec_data is None else sec_data,
        loop_init)


# ============================================================================
# Short codes
# ============================================================================

def short_code(component, prn, length):
    """Register words and chips of a standard code cut to ``length`` chips."""
    xa, xb, short = codes.register_words(component, prn)
    chips = model.lfsr_chips(xa, xb, short, length)
    return (xa, xb, short), chips


# ============================================================================
# Case files
# ============================================================================

class Case:
    def __init__(self, name, settings, samples=None):
        self.name = name
        self.settings = settings
        self.samples = samples
        self.runs = []

    def start(self, channel, start, writes, stop_after=None):
        self.runs.append({"channel": channel, "start": start, "writes": writes,
                          "stop_after": stop_after})

    def run(self):
        self.dumps, self.periods, self.model_settings, self.channels = model.simulate(
            self.settings, self.runs, self.samples)
        return self


def write_case(case):
    folder = CASES / case.name
    folder.mkdir(parents=True, exist_ok=True)
    st = case.model_settings

    meta = [
        ("samples",        len(case.samples)),
        ("epoch_length",   st.epoch_length),
        ("kp",             st.kp),
        ("ki",             st.ki),
        ("kf",             st.kf),
        ("kd",             st.kd),
        ("aid",            st.aid),
        ("acc_shift",      st.acc_shift),
        ("search_shift",   st.search_shift),
        ("energy_shift",   st.energy_shift),
        ("lock_threshold", st.lock_threshold),
        ("channels",       len({run["channel"] for run in case.runs})),
    ]
    for channel, (pilot_phase, data_phase) in sorted(getattr(case, "expected", {}).items()):
        meta.append((f"pilot_phase_{channel}", pilot_phase))
        meta.append((f"data_phase_{channel}", data_phase))
    (folder / "meta.txt").write_text("".join(f"{key} {value}\n" for key, value in meta))

    writes = list(case.settings)
    for run in case.runs:
        writes.extend(run["writes"])
    lines = [f"{address & 0xFFFF:04x}{data & model.MASK32:08x}" for address, data in writes]
    _write_hex(folder / "writes.hex", lines, 12)

    lines = [f"{run['channel']:02x}{run['start']:08x}" for run in case.runs]
    _write_hex(folder / "starts.hex", lines, 10)

    _write_hex(folder / "samples.hex", [f"{int(s):03x}" for s in case.samples], None)

    lines = []
    for d in case.dumps:
        v = d.values
        flags = d.flags | (data_bit(v) << 3)
        lines.append(f"{d.channel:02x}{d.end:08x}{flags:02x}{v['PI'] & 0xFFFF:04x}"
                     f"{v['PQ'] & 0xFFFF:04x}{d.carrier:08x}{d.code:08x}")
    _write_hex(folder / "dumps.hex", lines, 36)

    lines = [f"{p.channel:02x}{p.end:08x}{p.best_pilot:02x}{p.flags:02x}{p.best_data:02x}"
             for p in case.periods]
    _write_hex(folder / "search.hex", lines, 16)


def data_bit(values):
    """Data bit that the loop engine detects from a dump."""
    ap, _ = model.cordic(values["PI"], values["PQ"])
    ad, _ = model.cordic(values["DI"], values["DQ"])
    return 1 if model.s16(ad - ap) > 0 else 0


def _write_hex(path, lines, end_width):
    text = "\n".join(lines)
    if end_width:
        text += ("\n" if lines else "") + "f" * end_width
    path.write_text(text + "\n")


# ============================================================================
# Case building blocks
# ============================================================================

TRACKING = dict(kp=4096, ki=512, kf=1024, kd=16384, aid=570)

BAND_A_PAIRS = [("Q5", 1, "I5", 1), ("Q5", 2, "I5", 2), ("Q5", 10, "I5", 10),
                ("Q5", 24, "I5", 24), ("E5a-Q", 1, "E5a-I", 1), ("E5a-Q", 2, "E5a-I", 2)]
BAND_B_PAIRS = [("E5b-Q", 1, "E5b-I", 1), ("E5b-Q", 2, "E5b-I", 2), ("Q5", 1, "I5", 1),
                ("Q5", 2, "I5", 2), ("Q5", 10, "I5", 10), ("Q5", 24, "I5", 24)]


def lead(channels):
    """First start index, leaving the bench time to write every start."""
    return 4 * (-(-(400 + 250 * channels) // 4))


def code_pair(pair, length):
    pilot_words, pilot_chips = short_code(pair[0], pair[1], length)
    data_words, data_chips = short_code(pair[2], pair[3], length)
    return pilot_words, pilot_chips, data_words, data_chips


def autocorrelation_peak(chips):
    """Largest periodic autocorrelation magnitude away from zero shift."""
    values = 1 - 2 * np.asarray(chips, dtype=np.int64)
    return max((abs(int(np.dot(values, np.roll(values, shift)))) for shift in range(1, len(values))),
               default=0)


def secondary_chips(length, rng):
    """A secondary code whose phases the search can tell apart.

    Codes of length 2 never qualify, because the energy does not see the
    sign of the coherent sum.
    """
    named = {20: codes.secondary("NH20"), 10: codes.secondary("NH10"),
             4: codes.secondary("CS4")}
    if length in named:
        return named[length]
    if length == 2:
        raise ValueError("no secondary code of length 2 has distinguishable phases")
    while True:
        chips = [int(b) for b in rng.integers(0, 2, length)]
        if autocorrelation_peak(chips) <= length // 2:
            return chips


def tracked(channel, band, pair, length, start, rng, doppler_hz, lp, ld, int_length,
            amplitude, sec_pilot=None, sec_data=None, pilot_phase=None, data_phase=None,
            chip_rate=0.25, code_doppler=True, offset=None, errors=True):
    """A satellite and the hand-over writes of the channel that tracks it."""
    pilot_words, pilot_chips, data_words, data_chips = code_pair(pair, length)
    sec_pilot = secondary_chips(lp, rng) if sec_pilot is None else sec_pilot
    sec_data = secondary_chips(ld, rng) if sec_data is None else sec_data
    sat = Satellite(
        band, pilot_chips, data_chips, sec_pilot, sec_data, start,
        doppler_hz=doppler_hz,
        carrier=L5_CARRIER if band == BAND_A else E5B_CARRIER,
        chip_rate=chip_rate,
        code_doppler=code_doppler,
        offset=rng.uniform(0.1, 0.5) if offset is None else offset,
        phase=rng.uniform(0.0, 1.0),
        amplitude=amplitude,
        pilot_phase=int(rng.integers(0, lp)) if pilot_phase is None else pilot_phase,
        data_phase=int(rng.integers(0, ld)) if data_phase is None else data_phase,
        bits=rng.integers(0, 2, 512))
    if errors:
        writes = handover(channel, sat, pilot_words, data_words, int_length,
                          carrier_error_hz=rng.uniform(-30.0, 30.0),
                          phase_error=rng.uniform(-0.05, 0.05),
                          code_error=rng.uniform(-0.08, 0.15))
    else:
        writes = handover(channel, sat, pilot_words, data_words, int_length)
    return sat, writes


def period_ends(case, channel):
    return [p for p in case.periods if p.channel == channel]


def check_search(case, channel, pilot_phase, data_phase, settled=False):
    """The best phases are right from the time they are valid.

    With ``settled`` only the last period end is checked: random data can
    make a short data code ambiguous for a while.
    """
    ends = period_ends(case, channel)
    if settled:
        ends = ends[-1:]
    pilot_ok = [p.best_pilot == pilot_phase for p in ends if p.pilot_valid]
    data_ok = [p.best_data == data_phase for p in ends if p.data_valid]
    if not pilot_ok or not all(pilot_ok) or not data_ok or not all(data_ok):
        raise RuntimeError(f"{case.name}: channel {channel} search missed "
                           f"pilot {pilot_phase} or data {data_phase}")


# ============================================================================
# Cases
# ============================================================================

def case_closure():
    rng = np.random.default_rng(101)
    start = lead(1)
    sat, writes = tracked(4, BAND_A, BAND_A_PAIRS[0], 256, start, rng, 1200.0,
                          lp=4, ld=4, int_length=2, amplitude=1.0)
    case = Case("closure", global_writes(acc_shift=2, search_shift=3, energy_shift=4,
                                         **TRACKING))
    case.samples = synthesize(start + 20 * 1024 + 32, [sat], 2.0, rng)
    case.start(4, start, writes)
    case.run()
    check_search(case, 4, sat.pilot_phase, sat.data_phase)
    return case


def case_handover():
    rng = np.random.default_rng(202)
    channel = 7
    first = lead(1)
    plan = [(BAND_A_PAIRS[0], -800.0, 5), (BAND_A_PAIRS[1], 2500.0, 4),
            (BAND_A_PAIRS[3], 30000.0, None)]
    sats = []
    runs = []
    start = first
    for pair, doppler, dumps in plan:
        sat, writes = tracked(channel, BAND_A, pair, 256, start, rng, doppler,
                              lp=4, ld=4, int_length=1, amplitude=0.8)
        sats.append(sat)
        runs.append((start, writes, dumps))
        if dumps is not None:
            start = 4 * ((start + dumps * 1024 + 3500) // 4)
    case = Case("handover", global_writes(acc_shift=2, search_shift=3, energy_shift=4,
                                          **TRACKING))
    case.samples = synthesize(start + 10 * 1024 + 32, sats, 2.0, rng)
    for start, writes, dumps in runs:
        case.start(channel, start, writes, stop_after=dumps)
    return case.run()


def case_contention():
    # The virus hand-over words with every channel started on one sample:
    # equal code lengths, rates and code phases, and no code aiding or DLL
    # gain, keep every dump on one sample
    start = lead(model.CHANNELS)
    gains = dict(TRACKING, kd=0, aid=0)
    case = Case("contention", global_writes(acc_shift=2, search_shift=3, energy_shift=4,
                                            **gains),
                toggling_samples(start + 12 * 256 + 32))
    for channel, writes in enumerate(virus_channel_writes()):
        case.start(channel, start, writes)
    case.run()
    ends = {d.end for d in case.dumps}
    if len(ends) * model.CHANNELS != len(case.dumps):
        raise RuntimeError("contention: dumps do not end together")
    return case


def case_workload():
    rng = np.random.default_rng(404)
    first = lead(model.CHANNELS)
    pilot_lengths = [4, 5, 8, 10, 20, 4, 3, 10, 7]
    data_lengths  = [3, 4, 5, 10, 4, 3, 4, 5, 10]
    int_lengths   = [1, 2, 4, 3, 2, 1, 4, 2, 1]
    sats = []
    runs = []
    for channel in range(model.CHANNELS):
        # Band B on the last channel of every lane
        band = BAND_B if channel % 3 == 2 else BAND_A
        if band == BAND_A:
            pair = BAND_A_PAIRS[channel - channel // 3]
        else:
            pair = BAND_B_PAIRS[channel // 3]
        start = first + 80 * channel
        sat, writes = tracked(channel, band, pair, 256, start, rng,
                              rng.uniform(-4000.0, 4000.0), lp=pilot_lengths[channel],
                              ld=data_lengths[channel], int_length=int_lengths[channel],
                              amplitude=0.7)
        sats.append(sat)
        runs.append((channel, start, writes))
    case = Case("workload", global_writes(acc_shift=2, search_shift=3, energy_shift=4,
                                          epoch=EPOCH_MIN + 24, **TRACKING))
    case.samples = synthesize(50000, sats, 2.0, rng)
    for channel, start, writes in runs:
        case.start(channel, start, writes)
    case.run()
    for channel, sat in enumerate(sats):
        if 2 * max(len(sat.sec_pilot), len(sat.sec_data)) * 1024 < len(case.samples) - 4000:
            check_search(case, channel, sat.pilot_phase, sat.data_phase, settled=True)
    return case


def virus_channel_writes():
    """Hand-over writes of every channel in the virus case. The contention
    case uses the same words, so that after the virus the bench only starts
    its channels. Phases and loop state start at their reset value 0, which
    saves the bench their writes and leaves the toggle rates unchanged."""
    rng = np.random.default_rng(505)
    carrier_words = [0x55555555, 0xAAAAAAAB, 0xD5555555, 0x2AAAAAAB]
    groups = []
    for channel in range(model.CHANNELS):
        band = channel % 2
        pair = (BAND_A_PAIRS if band == BAND_A else BAND_B_PAIRS)[channel // 2]
        pilot_words, _, data_words, _ = code_pair(pair, 128)
        groups.append(channel_writes(
            channel, band, 1,
            carrier_words[channel % 4] + 2 * (channel // 4),
            0, RATE_MAX, 0, 128,
            pilot_words, data_words,
            [int(b) for b in rng.integers(0, 2, 100)], [int(b) for b in rng.integers(0, 2, 20)],
            0))
    return groups


def toggling_samples(count):
    """Samples that invert every bit from one sample to the next."""
    return np.array([0xE38, 0x1C7], dtype=np.int64)[np.arange(count) % 2]


def case_virus():
    # Full secondary lengths: the search pass covers Lp + Ld phases at every
    # code period, so only 100 and 20 chips keep the search SRAMs busy.
    first = lead(model.CHANNELS)
    case = Case("virus", global_writes(kp=64, ki=16, kf=32, kd=256, aid=570, acc_shift=2,
                                       search_shift=2, energy_shift=8, epoch=EPOCH_MIN),
                toggling_samples(12990))
    for channel, writes in enumerate(virus_channel_writes()):
        case.start(channel, first + 21 * channel, writes)
    return case.run()


def bench_transfers(writes):
    """SPI transfers that the bench spends on a group after a chip reset.

    The bench leaves out writes of a register's reset value.
    """
    count = 0
    for address, data in writes:
        offset = (address - model.CHANNEL_BASE) % model.CHANNEL_STRIDE
        if model.store_channel(offset, data) != model.CHANNEL_RESET[offset]:
            count += 1
    return count


def interleaved_start(previous_start, writes):
    """Earliest start index of a hand-over that the bench writes after the
    start before it: its group, START_SAMPLE and COMMAND."""
    start = previous_start + TRANSFER_SAMPLES * (bench_transfers(writes) + 2)
    return 4 * -(-start // 4)


def phase_start(start, phase, cycle=256):
    """Smallest start index from ``start`` on that lies at ``phase`` within
    ``cycle`` samples, so that code periods of whole multiples of ``cycle``
    keep their dumps apart in the loop engine."""
    return start + (phase - start) % cycle


def case_search():
    rng = np.random.default_rng(606)
    nh20 = codes.secondary("NH20")
    nh10 = codes.secondary("NH10")
    cs20 = codes.secondary("CS20")
    sats = []
    runs = []
    expected = {}

    # Three E5a-like pilots with 100-chip codes and data CS20 in lane 2, at
    # the shortest code period and started 20 samples apart, so that their
    # search passes queue behind each other while every dump stays clear of
    # the others in the loop engine. They need 200 code periods to become
    # valid, so the bench hands them over first.
    start = 400
    triple = []
    for channel, pair, sec_name, sec_prn, int_length, pilot_phase, data_phase in (
            (6, BAND_A_PAIRS[4], "E5a-Q", 1, 1, 37, 5),
            (7, BAND_A_PAIRS[5], "E5a-Q", 2, 2, 64, 11),
            (8, BAND_A_PAIRS[2], "E5b-Q", 1, 4, 91, 17)):
        sat, writes = tracked(channel, BAND_A, pair, 128, 0, rng,
                              rng.uniform(-3000.0, 3000.0), lp=100, ld=20,
                              int_length=int_length, amplitude=0.5,
                              sec_pilot=codes.secondary(sec_name, sec_prn), sec_data=cs20,
                              pilot_phase=pilot_phase, data_phase=data_phase,
                              chip_rate=RATE_MAX / 2 ** 32, code_doppler=False)
        start = interleaved_start(start, writes)
        triple.append((channel, sat, writes))
        expected[channel] = (pilot_phase, data_phase)
    start = phase_start(start, 0)
    for index, (channel, sat, writes) in enumerate(triple):
        sat.start = start + 24 * index
        sats.append(sat)
        runs.append((channel, sat.start, writes))
    start += 48

    # Strong signal on a long code: energies saturate and freeze
    sat, writes = tracked(4, BAND_B, BAND_B_PAIRS[1], 768, 0, rng, -700.0, lp=3, ld=3,
                          int_length=1, amplitude=3.0, sec_pilot=[0, 0, 1],
                          sec_data=[0, 0, 1], pilot_phase=1, data_phase=2)
    start = phase_start(interleaved_start(start, writes), 228)
    sat.start = start
    sats.append(sat)
    runs.append((4, start, writes))
    expected[4] = (1, 2)

    # L5-like pilot NH20 and data NH10 at integration lengths 1, 2 and 4;
    # channel 2 is handed over five code periods into a data symbol
    for channel, pair, int_length, pilot_phase, data_phase, phase in (
            (0, BAND_A_PAIRS[0], 1, 7, 3, 88), (1, BAND_A_PAIRS[1], 2, 13, 8, 128),
            (2, BAND_A_PAIRS[3], 4, 19, 5, 168)):
        sat, writes = tracked(channel, BAND_A, pair, 128, 0, rng,
                              rng.uniform(-3000.0, 3000.0), lp=20, ld=10,
                              int_length=int_length, amplitude=0.7, sec_pilot=nh20,
                              sec_data=nh10, pilot_phase=pilot_phase, data_phase=data_phase)
        start = phase_start(interleaved_start(start, writes), phase)
        sat.start = start
        sats.append(sat)
        runs.append((channel, start, writes))
        expected[channel] = (pilot_phase, data_phase)

    # E5b-like data code 1110, started on its chip 2 with random data
    sat, writes = tracked(3, BAND_B, BAND_B_PAIRS[0], 128, 0, rng, 1500.0, lp=20, ld=4,
                          int_length=1, amplitude=1.5,
                          sec_pilot=codes.secondary("E5b-Q", 1)[:20],
                          sec_data=codes.secondary("CS4"), pilot_phase=11, data_phase=2)
    start = phase_start(interleaved_start(start, writes), 208)
    sat.start = start
    sats.append(sat)
    runs.append((3, start, writes))
    expected[3] = (11, 2)

    case = Case("search", global_writes(acc_shift=4, search_shift=3, energy_shift=0,
                                        **TRACKING))
    valid = runs[2][1] + 2 * 100 * 256
    case.samples = synthesize(valid + 6 * 256 + 32, sats, 1.5, rng)
    for channel, start, writes in runs:
        case.start(channel, start, writes)
    case.run()
    case.expected = expected
    for channel, (pilot_phase, data_phase) in expected.items():
        check_search(case, channel, pilot_phase, data_phase, settled=channel == 4)
    frozen = [p for p in period_ends(case, 4) if p.pilot_frozen]
    if not frozen or any(p.pilot_frozen for p in period_ends(case, 4) if not p.pilot_valid):
        raise RuntimeError("search: channel 4 does not freeze after its pilot is valid")
    if any(p.pilot_frozen or p.data_frozen for p in case.periods if p.channel != 4):
        raise RuntimeError("search: a channel other than 4 froze")
    if not all(d.exact for d in case.dumps if d.channel != 4):
        raise RuntimeError("search: a dump of a channel other than 4 is not exact")
    return case


def case_saturation():
    rng = np.random.default_rng(808)

    # Channel 0 in lane 0 takes a signal at full scale on a 256-chip code,
    # so its one-period pilot sums pass the 16-bit search input with
    # search_shift 0, and its energies saturate and freeze within a few code
    # periods. Channel 6 in lane 2 takes a weaker signal that stays below
    # the search input. The negative FLL gain puts a negative multiplicand
    # into the carrier-side multiplier. The bench writes both groups before
    # the first start, which comes as early as its own two writes allow.
    runs = []
    start = 314
    for channel, pair, length, amplitude, secondary, phases, phase in (
            (0, BAND_A_PAIRS[0], 256, 6.0, ([0], [0]), (0, 0), 64),
            (6, BAND_A_PAIRS[4], 128, 0.5, ([0, 0, 1], [0, 1, 1]), (1, 2), 168)):
        sat, writes = tracked(channel, BAND_A, pair, length, 0, rng, rng.uniform(-2000.0, 2000.0),
                              lp=len(secondary[0]), ld=len(secondary[1]), int_length=1,
                              amplitude=amplitude, sec_pilot=secondary[0], sec_data=secondary[1],
                              pilot_phase=phases[0], data_phase=phases[1],
                              chip_rate=RATE_MAX / 2 ** 32, code_doppler=False)
        start = phase_start(start, phase)
        sat.start = start
        runs.append((channel, sat, writes))
        start += 250

    case = Case("saturation", global_writes(kp=4096, ki=512, kf=-32, kd=16384, aid=570,
                                            acc_shift=2, search_shift=0, energy_shift=0,
                                            epoch=EPOCH_MIN))
    count = runs[0][1].start + 7 * 512 + 32
    case.samples = synthesize(count, [run[1] for run in runs], 1.5, rng)
    for channel, sat, writes in runs:
        case.start(channel, sat.start, writes)
    case.run()
    frozen = {p.channel for p in case.periods if p.pilot_frozen}
    if frozen != {0}:
        raise RuntimeError(f"saturation: channels {sorted(frozen)} froze, expected channel 0 alone")
    if not all(d.exact for d in case.dumps):
        raise RuntimeError("saturation: a dump is not exact")
    widest = max(abs(d.raw["PI"]) for d in case.dumps if d.channel == 0)
    if widest < 1 << 15:
        raise RuntimeError("saturation: channel 0 never passes the 16-bit search input")
    return case


def case_search_view():
    # One channel with code periods of exactly 512 samples on a 512-sample
    # epoch, so that the bench can start it on the sample after an epoch end
    # and every code period then ends on an epoch-ending sample. The loop
    # gains are zero, and the 48-chip pilot code keeps the pilot search from
    # becoming valid within the case.
    rng = np.random.default_rng(1010)
    start = lead(1)
    periods = 8
    pilot_words, pilot_chips, data_words, data_chips = code_pair(BAND_A_PAIRS[2], 128)
    sat = Satellite(BAND_A, pilot_chips, data_chips, secondary_chips(48, rng), [0, 1], start,
                    chip_rate=RATE_4 / 2 ** 32, code_doppler=False, offset=1 / 16,
                    phase=rng.uniform(0.0, 1.0), amplitude=0.5, pilot_phase=20, data_phase=1,
                    bits=rng.integers(0, 2, 64))
    case = Case("search_view", global_writes(acc_shift=2, search_shift=2, energy_shift=4,
                                             epoch=512),
                synthesize(start + periods * 512 + 32, [sat], 2.0, rng))
    case.start(0, start, handover(0, sat, pilot_words, data_words))
    case.run()
    ends = [p.end for p in period_ends(case, 0)]
    if ends != [start + 511 + 512 * k for k in range(periods)]:
        raise RuntimeError("search_view: code periods do not end every 512 samples")
    if any(p.pilot_frozen or p.data_frozen for p in case.periods):
        raise RuntimeError("search_view: the search froze")
    return case


def restart_group(previous, writes):
    """The CONFIG write and every write that changes what ``previous`` set."""
    held = dict(previous)
    return [(address, data) for address, data in writes
            if address == writes[0][0] or held.get(address) != data]


def restart_start(dump_end, previous_start, group):
    """Earliest start index of a restart that the bench can reach in time.

    The bench restarts channels one after another, with COMMAND.stop, the
    group, START_SAMPLE and COMMAND.start for each.
    """
    start = dump_end + RESTART_AFTER
    if previous_start is not None:
        start = max(start, previous_start + TRANSFER_SAMPLES * (len(group) + 3))
    return 4 * -(-start // 4)


def smallest_wiped(runs):
    """Smallest larger wiped component of an odd sample pair over the runs.

    A wrong chip flips the sign of two equal wiped samples, so it moves PI or
    PQ by four times this value, which must survive the accumulator shift.
    """
    odd = range(-7, 8, 2)
    smallest = None
    for channel, _, writes, _ in runs:
        p = dict(writes)[model.CHANNEL_BASE + model.CHANNEL_STRIDE * channel
                         + model.CARRIER_PHASE] >> 27
        cos_p, sin_p = int(model.COS_T[p]), int(model.SIN_T[p])
        least = min(max(abs(si * cos_p + sq * sin_p), abs(sq * cos_p - si * sin_p))
                    for si in odd for sq in odd)
        smallest = least if smallest is None else min(smallest, least)
    return smallest


def case_codes():
    rng = np.random.default_rng(707)
    first = lead(model.CHANNELS)
    # One signal per channel and round, the two rounds covering every code of
    # the model tests. A swapped signal carries the data code as its pilot,
    # so that every code passes through a pilot correlator. Each signal and
    # its twin sit on different bands.
    rounds = [
        [(BAND_A, ("Q5", 1, "I5", 1)),
         (BAND_B, ("I5", 2, "Q5", 2)),
         (BAND_B, ("E5b-Q", 1, "E5b-I", 1)),
         (BAND_A, ("Q5", 10, "I5", 10)),
         (BAND_B, ("I5", 24, "Q5", 24)),
         (BAND_A, ("E5a-Q", 1, "E5a-I", 1)),
         (BAND_B, ("E5a-I", 2, "E5a-Q", 2)),
         (BAND_A, ("E5b-I", 2, "E5b-Q", 2)),
         (BAND_B, ("E5b-Q", 3, "E5b-Q", 4))],
        [(BAND_B, ("I5", 1, "Q5", 1)),
         (BAND_A, ("Q5", 2, "I5", 2)),
         (BAND_A, ("E5b-I", 1, "E5b-Q", 1)),
         (BAND_B, ("I5", 10, "Q5", 10)),
         (BAND_A, ("Q5", 24, "I5", 24)),
         (BAND_B, ("E5a-I", 1, "E5a-Q", 1)),
         (BAND_A, ("E5a-Q", 2, "E5a-I", 2)),
         (BAND_B, ("E5b-Q", 2, "E5b-I", 2)),
         (BAND_A, ("E5b-Q", 4, "E5b-Q", 3))],
    ]

    # From a quarter chip at the maximum rate, every chip of the period covers
    # exactly two samples. The rate is 2^-32 chip per sample short of half a
    # chip, and that drift stays far below the quarter chip of margin.
    code_phase = 2 ** 30
    period = -(-(codes.CODE_LENGTH * 2 ** 32 - code_phase) // RATE_MAX)

    def satellite(band, pair, start):
        return Satellite(band, codes.standard_code(pair[0], pair[1]),
                         codes.standard_code(pair[2], pair[3]), [0], [0], start,
                         chip_rate=RATE_MAX / 2 ** 32, offset=code_phase / 2 ** 32,
                         amplitude=0.3)

    def writes_for(channel, sat, pair):
        pilot_words = codes.register_words(pair[0], pair[1])
        data_words = codes.register_words(pair[2], pair[3])
        return handover(channel, sat, pilot_words, data_words, sec_pilot=[0], sec_data=[0],
                        loop_init=0)

    # First round, then each channel stopped after its one dump and handed over
    runs = []
    for channel, (band, pair) in enumerate(rounds[0]):
        sat = satellite(band, pair, first + 20 * channel)
        runs.append((channel, sat, writes_for(channel, sat, pair), 1))
    # Without Doppler the hand-over words do not depend on the start
    previous_start = None
    for channel, (band, pair) in enumerate(rounds[1]):
        earlier = runs[channel]
        group = restart_group(earlier[2], writes_for(channel, satellite(band, pair, 0), pair))
        start = restart_start(earlier[1].start + period - 1, previous_start, group)
        runs.append((channel, satellite(band, pair, start), group, None))
        previous_start = start

    sats = [run[1] for run in runs]
    count = previous_start + period + 16
    samples = synthesize(count, sats, 1.5, rng, hold=2)

    def build(acc_shift):
        case = Case("codes", global_writes(acc_shift=acc_shift), samples)
        for channel, sat, writes, stop_after in runs:
            case.start(channel, sat.start, writes, stop_after=stop_after)
        return case.run()

    # Smallest shift that keeps every sum inside 16 bits
    widest = max(abs(v) for d in build(0).dumps for v in d.raw.values())
    shift = max(0, widest.bit_length() - 15)

    if (1 << shift) > 4 * smallest_wiped(runs[:model.CHANNELS]):
        raise RuntimeError("codes: a single wrong chip would vanish in the shift")
    case = build(shift)
    if not all(d.exact for d in case.dumps) or len(case.dumps) != len(runs):
        raise RuntimeError("codes: dumps are not all exact, or not one per run")
    return case


def handover_restart_start(dump_end, group):
    """Earliest start index of a hand-over that the bench writes right after
    the last dump of the run before it: COMMAND.stop once the dump has
    closed its loop, the group, START_SAMPLE and COMMAND.start."""
    start = dump_end + 250 + TRANSFER_SAMPLES * (bench_transfers(group) + 3)
    return 4 * -(-start // 4)


def case_handover_codes():
    """Channel 7 handed over six times on band B, at every phase of the
    sample cadence, while the other eight channels each correlate one full
    period of a standard code on band A."""
    rng = np.random.default_rng(909)

    # One standard code in every pilot correlator but channel 7's. A swapped
    # signal carries the data code as its pilot. From a quarter chip at the
    # maximum rate every chip covers exactly two samples, and band A holds
    # its noise over those pairs with the carrier phase constant.
    pairs = [("Q5", 1, "I5", 1), ("I5", 2, "Q5", 2), ("E5b-Q", 1, "E5b-I", 1),
             ("Q5", 10, "I5", 10), ("I5", 24, "Q5", 24), ("E5a-Q", 1, "E5a-I", 1),
             ("E5a-I", 2, "E5a-Q", 2), ("E5b-I", 2, "E5b-Q", 2)]
    code_channels = [0, 1, 2, 3, 4, 5, 6, 8]
    code_phase = 2 ** 30

    def code_run(channel, pair, start):
        sat = Satellite(BAND_A, codes.standard_code(pair[0], pair[1]),
                        codes.standard_code(pair[2], pair[3]), [0], [0], start,
                        chip_rate=RATE_MAX / 2 ** 32, offset=code_phase / 2 ** 32, amplitude=0.3)
        writes = handover(channel, sat, codes.register_words(pair[0], pair[1]),
                          codes.register_words(pair[2], pair[3]), sec_pilot=[0], sec_data=[0],
                          loop_init=0)
        return sat, writes

    # Channel 7 after the codes: each hand-over a new signal, the first from
    # -800 Hz to 2.5 kHz on a channel that was just tracking, then 30 kHz
    plan = [(BAND_B_PAIRS[0], -800.0, 5), (BAND_B_PAIRS[1], 2500.0, 4),
            (BAND_B_PAIRS[2], 30000.0, 3), (BAND_B_PAIRS[3], -12000.0, 2),
            (BAND_B_PAIRS[4], 6000.0, 2), (BAND_B_PAIRS[5], -2500.0, None)]
    signals = []
    for pair, doppler, dumps in plan:
        sat, writes = tracked(7, BAND_B, pair, 256, 0, rng, doppler, lp=4, ld=4,
                              int_length=1, amplitude=0.8)
        signals.append((sat, writes, dumps))

    case = None
    for attempt in range(16):
        shift = 64 * attempt
        case = _handover_codes_case(code_channels, pairs, code_run, signals, shift, rng)
        if all(d.exact for d in case.dumps):
            break
    else:
        raise RuntimeError("handover_codes: no placement keeps every dump exact")
    return case


def _handover_codes_case(code_channels, pairs, code_run, signals, shift, rng):
    """One placement of the hand-over and codes case, ``shift`` samples
    later for channel 7, with the smallest accumulator shift that keeps
    every code sum inside 16 bits."""
    seed = rng.bit_generator.state
    runs = []
    start = 400
    for channel, pair in zip(code_channels, pairs):
        sat, writes = code_run(channel, pair, 0)
        start = interleaved_start(start, writes)
        sat.start = start
        runs.append((channel, sat, writes, None))
    start = interleaved_start(start, signals[0][1]) + shift

    def simulate(acc_shift, runs, count, samples):
        case = Case("handover_codes", global_writes(acc_shift=acc_shift, search_shift=3,
                                                    energy_shift=4, **TRACKING), samples)
        for channel, sat, writes, dumps in runs:
            case.start(channel, sat.start, writes, stop_after=dumps)
        return case.run()

    # Smallest accumulator shift that keeps every code sum inside 16 bits
    count = runs[-1][1].start + 20480 + 32
    widest = max(abs(v) for d in simulate(0, runs, count, _handover_samples(runs, count, rng, seed)).dumps
                 for v in d.raw.values())
    acc_shift = max(2, widest.bit_length() - 15)

    # Channel 7 runs, each started once the run before has closed its loop
    previous = None
    for sat, writes, dumps in signals:
        group = writes if previous is None else restart_group(previous, writes)
        if previous is not None:
            count = runs[-1][1].start + (runs[-1][3] + 1) * 1100
            partial = simulate(acc_shift, runs, count, _handover_samples(runs, count, rng, seed))
            last = max(d.end for d in partial.dumps if d.channel == 7)
            start = handover_restart_start(last, group)
        sat.start = start
        runs.append((7, sat, group, dumps))
        previous = writes
    count = start + 12 * 1024 + 32
    samples = _handover_samples(runs, count, rng, seed)
    case = simulate(acc_shift, runs, count, samples)

    if (1 << case.model_settings.acc_shift) > 4 * smallest_wiped(runs[:len(code_channels)]):
        raise RuntimeError("handover_codes: a single wrong chip would vanish in the shift")
    band_a = (samples >> 6)[runs[0][1].start:]
    pairs_a = band_a[:2 * (len(band_a) // 2)].reshape(-1, 2)
    if not np.all(pairs_a == pairs_a[:, :1]):
        raise RuntimeError("handover_codes: band A samples are not constant over chip pairs")
    return case


def _handover_samples(runs, count, rng, seed):
    """Samples of the hand-over and codes case, from the same noise draws
    for every placement tried."""
    rng.bit_generator.state = seed
    return synthesize(count, [run[1] for run in runs], (1.5, 2.0), rng, hold=(2, 1))


CASES_BY_NAME = {
    "workload":       case_workload,
    "virus":          case_virus,
    "closure":        case_closure,
    "contention":     case_contention,
    "handover":       case_handover,
    "search":         case_search,
    "saturation":     case_saturation,
    "codes":          case_codes,
    "handover_codes": case_handover_codes,
    "search_view":    case_search_view,
}

# The cases that the testbench reads; the others serve the model tests
BENCH_CASES = ["workload", "virus", "contention", "search", "saturation", "handover_codes",
               "search_view"]


def main(names):
    for name in names or BENCH_CASES:
        case = CASES_BY_NAME[name]()
        write_case(case)
        exact = sum(d.exact for d in case.dumps)
        values = sum(d.values_exact for d in case.dumps)
        print(f"{case.name:<11} samples {len(case.samples):>6}  dumps {len(case.dumps):>4} "
              f"(exact {exact:>4}, values exact {values:>4})  period ends {len(case.periods):>5}")


if __name__ == "__main__":
    main(sys.argv[1:])
