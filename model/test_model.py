# ============================================================================
# test_model.py: checks of the codes, the model and the cases
# ============================================================================

import math
import sys
import traceback
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import codes
import gen_cases
import tca_model as model

USED_CODES = [
    ("I5", 1), ("Q5", 1), ("I5", 2), ("Q5", 2), ("I5", 10), ("Q5", 10), ("I5", 24), ("Q5", 24),
    ("E5a-I", 1), ("E5a-Q", 1), ("E5a-I", 2), ("E5a-Q", 2),
    ("E5b-I", 1), ("E5b-Q", 1), ("E5b-I", 2), ("E5b-Q", 2), ("E5b-Q", 3), ("E5b-Q", 4),
]

_CASES = {}


def built(name):
    if name not in _CASES:
        _CASES[name] = gen_cases.CASES_BY_NAME[name]()
    return _CASES[name]


# ============================================================================
# Standard codes against published figures
# ============================================================================

def test_l5_xb_initial_state_matches_code_advance():
    for key, state in codes.L5_XB_INITIAL.items():
        assert codes.l5_xb_after_advance(codes.L5_XB_ADVANCE[key]) == state, key


def test_l5_first_chips_follow_initial_state():
    # XA starts all ones, so the first 13 chips are the inverted XB state
    # read from stage 13 down.
    for key, state in codes.L5_XB_INITIAL.items():
        chips = codes.l5_code(*key)[:13]
        expected = [1 - int(c) for c in reversed(state)]
        assert chips == expected, key


def test_e5_first_chips_match_icd():
    for key, text in codes.E5_FIRST_CHIPS.items():
        assert codes.e5_code(*key)[:24] == codes.hex_chips(text), key


def test_register_words_give_every_chip():
    for key in USED_CODES:
        xa, xb, short = codes.register_words(*key)
        chips = model.lfsr_chips(xa, xb, short, codes.CODE_LENGTH)
        standard = np.array(codes.standard_code(*key))
        assert len(chips) == codes.CODE_LENGTH
        assert np.array_equal(chips, standard), key


def test_l5_needs_short_cycle():
    xa, xb, _ = codes.register_words("Q5", 1)
    chips = model.lfsr_chips(xa, xb, 0, codes.CODE_LENGTH)
    wrong = np.nonzero(chips != np.array(codes.l5_code("Q5", 1)))[0]
    assert len(wrong) == 987
    assert wrong[0] == 8190


def test_secondary_codes():
    assert len(codes.secondary("NH10")) == 10
    assert len(codes.secondary("NH20")) == 20
    assert codes.secondary("CS20") == [1, 0, 0, 0, 0, 1, 0, 0, 0, 0, 1, 0, 1, 1, 1, 0, 1, 0, 0, 1]
    assert codes.secondary("CS4") == [1, 1, 1, 0]
    for key in codes.CS100:
        assert len(codes.secondary(*key)) == 100


# ============================================================================
# Datapath arithmetic
# ============================================================================

def test_carrier_tables_match_datapath_document():
    cos_t = [15, 14, 13, 12, 10, 7, 4, 1, -1, -4, -7, -10, -12, -13, -14, -15,
             -15, -14, -13, -12, -10, -7, -4, -1, 1, 4, 7, 10, 12, 13, 14, 15]
    sin_t = [1, 4, 7, 10, 12, 13, 14, 15, 15, 14, 13, 12, 10, 7, 4, 1,
             -1, -4, -7, -10, -12, -13, -14, -15, -15, -14, -13, -12, -10, -7, -4, -1]
    assert list(model.COS_T) == cos_t
    assert list(model.SIN_T) == sin_t
    assert model.ATAN_T == [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]


def test_cordic_angle_and_gain():
    rng = np.random.default_rng(1)
    for _ in range(2000):
        x, y = (int(v) for v in rng.integers(-32768, 32768, 2))
        if abs(x) + abs(y) < 64:
            continue
        angle, magnitude = model.cordic(x, y)
        expected = math.atan2(y, x) * 65536 / (2 * math.pi)
        error = (model.s16(angle) - expected + 32768) % 65536 - 32768
        # No guard bits: the last iterations see y >>> i round to zero
        resolution = 65536 / (2 * math.pi * math.hypot(x, y))
        assert abs(error) <= 3 + 4 * resolution, (x, y, angle)
        assert abs(magnitude - 1.6468 * math.hypot(x, y)) <= 3 + 0.012 * math.hypot(x, y)


def test_search_windows_end_on_their_own_last_chip():
    rng = np.random.default_rng(3)
    chips = [0, 1, 1, 0, 1]
    search = model.Search(chips, 5)
    inputs = [(int(a), int(b)) for a, b in rng.integers(-3000, 3000, (23, 2))]
    energy = [0] * 5
    window = [[] for _ in range(5)]
    for period, (xi, xq) in enumerate(inputs):
        search.update(period % 5, xi, xq, 2)
        for h in range(5):
            sign = 1 - 2 * chips[(period + h) % 5]
            window[h].append((sign * xi, sign * xq))
            if (period + h) % 5 == 4:
                ci = sum(w[0] for w in window[h])
                cq = sum(w[1] for w in window[h])
                energy[h] += (ci * ci + cq * cq) >> 2
                window[h] = []
        assert search.energy == energy, period
    assert search.best == energy.index(max(energy))


def test_register_clamps():
    registers = model.RegisterFile()
    base = model.CHANNEL_BASE + 5 * model.CHANNEL_STRIDE
    registers.write(model.EPOCH_LENGTH, 201)
    registers.write(base + model.CONFIG, 0x0000_1F01)
    registers.write(base + model.CODE_LENGTH, 5)
    registers.write(base + model.SEC_LENGTH, 0x0000_1F00)
    assert registers.globals[model.EPOCH_LENGTH] == 72 * model.LANES == 216
    assert registers.channels[5][model.CONFIG] == 0x0000_1401
    assert registers.channels[5][model.CODE_LENGTH] == 128
    assert registers.channels[5][model.SEC_LENGTH] == 0x0000_1401
    registers.write(model.EPOCH_LENGTH, 1001)
    registers.write(base + model.CONFIG, 0)
    assert registers.globals[model.EPOCH_LENGTH] == 1000
    assert registers.channels[5][model.CONFIG] == 0x0000_0100


def _single_channel(rate, carrier, length=128):
    pilot_words, _, data_words, _ = gen_cases.code_pair(gen_cases.BAND_A_PAIRS[0], length)
    writes = gen_cases.channel_writes(0, 0, 1, carrier, 0x1234_5678, rate, 0x0ABC_DEF0, length,
                                      pilot_words, data_words, [0], [0], 0)
    registers = model.RegisterFile()
    for address, data in writes:
        registers.write(address, data)
    settings = model.Settings(registers)
    return model.Channel(0, dict(registers.channels[0]), 100, settings)


def test_new_words_apply_from_their_sample():
    channel = _single_channel(gen_cases.RATE_4, 0x0100_0000)
    stream = model.sample_values(np.full(2000, 0xAB1))
    channel.pending = (300, 0x0300_0000, 0x2000_0000)
    channel.run_to(stream, 399)
    old, new = 300 - 100, 400 - 300
    assert channel.theta == (0x1234_5678 + old * 0x0100_0000 + new * 0x0300_0000) & model.MASK32
    total = 0x0ABC_DEF0 + old * gen_cases.RATE_4 + new * 0x2000_0000
    assert channel.k == total >> 32 and channel.phi == total & model.MASK32
    assert channel.carrier == 0x0300_0000 and channel.rate == 0x2000_0000


def _scalar_lane(regs, si, sq, start, count, change=None):
    """Per-sample lane sums written directly from the datapath rules."""
    def unpack(word):
        stages = 14 if word >> 31 else 13
        return word & 0x3FFF, (word >> 16) & 0x3FFF, stages

    def load():
        return [list(unpack(regs[r])) + [0] for r in (model.PILOT_XA, model.PILOT_XB,
                                                       model.DATA_XA, model.DATA_XB)]

    def output(reg):
        return (reg[0] >> (reg[2] - 1)) & 1

    def step(reg, short, initial):
        if short and reg[3] + 1 == short:
            reg[0], reg[3] = initial, 0
            return
        reg[0] = ((reg[0] << 1) & ((1 << reg[2]) - 1)) | (bin(reg[0] & reg[1]).count("1") & 1)
        reg[3] += 1

    length = regs[model.CODE_LENGTH]
    shorts = (regs[model.SHORT_CYCLE] & 0x3FFF, 0, (regs[model.SHORT_CYCLE] >> 16) & 0x3FFF, 0)
    initials = [unpack(regs[r])[0] for r in (model.PILOT_XA, model.PILOT_XB,
                                            model.DATA_XA, model.DATA_XB)]
    registers = load()
    theta, carrier = regs[model.CARRIER_PHASE], regs[model.CARRIER_WORD]
    phi, rate = regs[model.CODE_PHASE], regs[model.CODE_RATE]
    k, previous = 0, None
    sums = dict.fromkeys(("EI", "EQ", "PI", "PQ", "LI", "LQ", "DI", "DQ"), 0)
    periods = []
    for n in range(start, start + count):
        if change and n == change[0]:
            carrier, rate = change[1], change[2]
        p = theta >> 27
        wi = si[n] * int(model.COS_T[p]) + sq[n] * int(model.SIN_T[p])
        wq = sq[n] * int(model.COS_T[p]) - si[n] * int(model.SIN_T[p])

        # Chips k - 1, k, k + 1 from the registers themselves
        prompt = output(registers[0]) ^ output(registers[1])
        ahead = [list(r) for r in registers]
        if k == length - 1:
            ahead = load()
        else:
            for i in (0, 1):
                step(ahead[i], shorts[i], initials[i])
        early_chip = output(ahead[0]) ^ output(ahead[1])
        late_chip = prompt if previous is None else previous
        early = early_chip if phi >> 31 else prompt
        late = prompt if phi >> 31 else late_chip
        data = output(registers[2]) ^ output(registers[3])
        for name, bit in (("E", early), ("P", prompt), ("L", late), ("D", data)):
            sums[name + "I"] += (1 - 2 * bit) * wi
            sums[name + "Q"] += (1 - 2 * bit) * wq

        theta = (theta + carrier) & model.MASK32
        phi += rate
        if phi >> 32:
            phi &= model.MASK32
            previous = prompt
            k += 1
            if k == length:
                k = 0
                registers = load()
                periods.append((n, dict(sums)))
                sums = dict.fromkeys(sums, 0)
            else:
                for i in range(4):
                    step(registers[i], shorts[i], initials[i])
    return periods


def test_lane_matches_scalar_reference():
    rng = np.random.default_rng(11)
    xa, xb, short = codes.register_words("Q5", 1)
    dxa, dxb, dshort = codes.register_words("I5", 2)
    # 8201 chips: the XA short cycle falls inside the period, and the last chip
    # differs from the first
    writes = gen_cases.channel_writes(3, 0, 1, 0x0234_5679, 0xF000_0001, 0x7FFF_FFF1,
                                      0x7000_0000, 8201, (xa, xb, short), (dxa, dxb, dshort),
                                      [0], [0], 0)
    samples = rng.integers(0, 4096, 2 * 8201 * 2 + 200)
    (si, sq), _ = model.sample_values(samples)
    si, sq = [int(v) for v in si], [int(v) for v in sq]
    registers = model.RegisterFile()
    for address, data in writes:
        registers.write(address, data)
    regs = dict(registers.channels[3])
    change = (16500, 0xFFF0_0003, 0x7FFF_FF00)
    reference = _scalar_lane(regs, si, sq, 50, len(samples) - 60, change)
    channel = model.Channel(3, regs, 50, model.Settings(registers))
    stream = model.sample_values(samples)
    assert len(reference) == 2
    for index, (end, sums) in enumerate(reference):
        if index == 0:
            assert channel.period_end() == end
            channel.run_to(stream, end)
        else:
            channel.pending = change
            assert channel.period_end() == end
            channel.run_to(stream, end)
        got = {name: channel.sums[name] for name in sums}
        assert got == sums, index
        channel.end_period(end)


def test_code_period_length():
    channel = _single_channel(gen_cases.RATE_MAX, 0)
    end = channel.period_end()
    need = 128 * 2 ** 32 - 0x0ABC_DEF0
    assert end == 100 + -(-need // gen_cases.RATE_MAX) - 1
    stream = model.sample_values(np.full(end + 10, 0xAB1))
    channel.run_to(stream, end - 1)
    assert channel.k == 127
    channel.run_to(stream, end)
    assert channel.k == 128


def test_engine_filters():
    channel = _single_channel(gen_cases.RATE_4, 0x0100_0000)
    st = channel.settings
    st.kp, st.ki, st.kf, st.kd, st.aid = 256, 0, 0, 256, 0
    zero = dict(EI=2000, EQ=0, LI=1000, LQ=0, DI=1000, DQ=0)
    carrier, code = channel.engine(dict(zero, PI=-1000, PQ=1000), False)
    # ap is 3/8 turn, which the two-quadrant discriminator folds to -1/8
    assert abs(model.s32(carrier - 0x0100_0000) + 8192) <= 8
    assert abs(code - gen_cases.RATE_4 - 8192 // 3) <= 3
    carrier, _ = channel.engine(dict(zero, PI=-1000, PQ=1000), True)
    assert abs(model.s32(carrier - 0x0100_0000) - 24576) <= 8

    # Carrier aiding of the code rate at one half
    st.kd, st.aid = 0, 0x8000
    carrier, code = channel.engine(dict(zero, PI=-1000, PQ=1000), True)
    assert code - gen_cases.RATE_4 == model.s32(carrier - 0x0100_0000) // 2


def test_dll_discriminator_against_code_offset():
    # Noise-free signal, data code equal to the pilot code, open loop. The
    # signal leads the local code by tau chips. At four samples a chip the
    # sampled correlation steps every quarter chip, and code sidelobes keep
    # it a few percent from the ideal.
    pilot_words, pilot_chips, _, _ = gen_cases.code_pair(gen_cases.BAND_A_PAIRS[0], 1023)
    writes = gen_cases.channel_writes(0, 0, 1, 0, 0x4000_0000, gen_cases.RATE_4, 0x8000_0000,
                                      1023, pilot_words, pilot_words, [0], [0], 0)
    previous = -9000
    for step in range(-4, 5):
        tau = step / 4
        sat = gen_cases.Satellite(0, pilot_chips, pilot_chips, [0], [0], 100,
                                  offset=0.5 + tau, amplitude=3.0)
        samples = gen_cases.synthesize(100 + 4 * 1023 + 8, [sat], 0.0, None)
        dumps, _, _, _ = model.simulate(gen_cases.global_writes(acc_shift=7),
                                        [{"channel": 0, "start": 100, "writes": writes}],
                                        samples)
        v = dumps[0].values
        me = model.cordic(v["EI"], v["EQ"])[1]
        ml = model.cordic(v["LI"], v["LQ"])[1]
        disc = (me - ml) * 8192 / (me + ml)
        if abs(tau) <= 0.5:
            assert abs(disc - 2 * tau * 8192) <= 0.1 * 8192, (tau, disc)
        else:
            # One correlator is off the peak and sees only code sidelobes
            assert disc * tau > 0 and abs(disc) >= 0.8 * 8192, (tau, disc)
        assert disc >= previous - 0.02 * 8192
        previous = disc


def test_open_loop_writes_back_handover_words():
    case = built("codes")
    assert case.model_settings.kp == case.model_settings.ki == 0
    for d in case.dumps:
        run = case.channels[d.serial]
        assert d.carrier == run.cw0 == 0 and d.code == run.rw0 == gen_cases.RATE_MAX


# ============================================================================
# Cases
# ============================================================================

def test_codes_case_covers_every_code_at_full_length():
    case = built("codes")
    pilots = {}
    for serial, channel in enumerate(case.channels):
        assert channel.length == codes.CODE_LENGTH
        dump = next(d for d in case.dumps if d.serial == serial)
        assert dump.exact
        for key in USED_CODES:
            if np.array_equal(channel.pilot_code, codes.standard_code(*key)):
                pilots[key] = serial
    assert sorted(pilots) == sorted(USED_CODES)
    assert len(case.channels) == 2 * model.CHANNELS
    assert sorted(run["channel"] for run in case.runs) == sorted(2 * list(range(model.CHANNELS)))


def _run_writes(case, serial):
    """Every channel write that run ``serial`` starts from, earlier groups first."""
    channel = case.runs[serial]["channel"]
    writes = []
    for run in case.runs[:serial + 1]:
        if run["channel"] == channel:
            writes.extend(run["writes"])
    return writes


def test_codes_case_sees_every_wrong_chip():
    case = built("codes")
    assert case.model_settings.acc_shift <= 6
    first = min(run["start"] for run in case.runs)
    groups = case.samples[first:first + 2 * (len(case.samples[first:]) // 2)].reshape(-1, 2)
    assert np.all(groups == groups[:, :1])
    rng = np.random.default_rng(7)
    for serial, channel in enumerate(case.channels):
        dump = next(d for d in case.dumps if d.serial == serial)
        run = dict(case.runs[serial], writes=_run_writes(case, serial), stop_after=1)
        alone, _, _, _ = model.simulate(case.settings, [run], case.samples)
        assert (alone[0].end, alone[0].values) == (dump.end, dump.values), serial
        pilot = channel.pilot_code
        for k in [0, 8189, 8190, codes.CODE_LENGTH - 1] + [int(v) for v in rng.integers(0, 10230, 6)]:
            broken = pilot.copy()
            broken[k] ^= 1
            model._CODE_CACHE.clear()
            original = model.cached_chips

            def patched(xa, xb, short, length, _pilot=pilot, _broken=broken):
                chips = original(xa, xb, short, length)
                return _broken if np.array_equal(chips, _pilot) else chips

            model.cached_chips = patched
            try:
                dumps, _, _, _ = model.simulate(case.settings, [run], case.samples)
            finally:
                model.cached_chips = original
                model._CODE_CACHE.clear()
            assert dumps[0].end == dump.end
            assert (dumps[0].values["PI"], dumps[0].values["PQ"]) != \
                   (dump.values["PI"], dump.values["PQ"]), (serial, k)


def test_search_finds_phases_within_two_secondary_periods():
    case = built("search")
    for channel, (pilot_phase, data_phase) in case.expected.items():
        ends = gen_cases.period_ends(case, channel)
        run = next(c for c in case.channels if c.number == channel)
        at_pilot = ends[2 * run.lp - 1]
        at_data = ends[2 * run.ld - 1]
        assert at_pilot.pilot_valid and not ends[2 * run.lp - 2].pilot_valid
        assert at_pilot.best_pilot == pilot_phase, channel
        if channel != 4:
            assert at_data.data_valid and at_data.best_data == data_phase, channel


def test_saturated_energy_freezes():
    case = gen_cases.CASES_BY_NAME["search"]()
    run = next(c for c in case.channels if c.number == 4)
    assert run.pilot_search.frozen
    assert model.MASK32 in run.pilot_search.energy
    assert run.pilot_search.best == case.expected[4][0]
    ends = gen_cases.period_ends(case, 4)
    first = next(i for i, p in enumerate(ends) if p.pilot_frozen)
    assert all(p.pilot_frozen and p.best_pilot == ends[first].best_pilot for p in ends[first:])
    assert ends[first - 1].pilot_valid


def test_integration_never_spans_a_data_symbol():
    case = built("search")
    for channel in (1, 2, 6, 7):
        run = next(c for c in case.channels if c.number == channel)
        ends = gen_cases.period_ends(case, channel)
        dump_ends = {d.end for d in case.dumps if d.channel == channel}
        bd = case.expected[channel][1]
        last = None
        for j, p in enumerate(ends):
            if not (j > 0 and ends[j - 1].pilot_valid and ends[j - 1].data_valid):
                assert p.end in dump_ends
                last = j
                continue
            boundary = ((j + 1) % run.ld + bd) % run.ld == 0
            if boundary:
                assert p.end in dump_ends, (channel, j)
            if p.end in dump_ends:
                assert j - last <= run.int_length
                last = j


def test_contention_closure():
    case = built("contention")
    first = [d for d in case.dumps if d.end == case.dumps[0].end]
    assert len(first) == model.CHANNELS == 9
    # Local channel 0 of every lane first, one served every four cycles
    delays = sorted(d.delay for d in first)
    assert delays == [4 * i - (i // model.LANES) for i in range(model.CHANNELS)]
    for d in first:
        assert d.values_exact and not d.contention_free and d.flags & 6 == 4
        assert d.apply - d.end == 11 + -(-d.delay // 3)
        assert 3 * (d.apply - d.end) <= 33 + 4 * (model.CHANNELS - 1) + 2
    assert not any(d.flags & 6 for d in case.dumps if d.end != first[0].end)


def test_virus_keeps_search_busy():
    case = built("virus")
    assert len(case.samples) <= 13000
    assert case.model_settings.epoch_length == 72 * model.LANES
    assert sorted(c.number for c in case.channels) == list(range(model.CHANNELS))
    for channel in case.channels:
        assert (channel.lp, channel.ld, channel.length, channel.rw0) == (100, 20, 128,
                                                                        gen_cases.RATE_MAX)

    # Two SRAM cycles per phase and code period end, over the span in which
    # every channel runs
    phases = {c.number: c.lp + c.ld for c in case.channels}
    low = max(c.start for c in case.channels) + 256
    high = len(case.samples)
    for lane in range(model.LANES):
        busy = sum(2 * phases[p.channel] for p in case.periods
                   if p.channel // 3 == lane and low <= p.end < high)
        assert 0.9 * 3 * (high - low) <= busy <= 3 * (high - low), (lane, busy)


def test_workload_tracks_every_channel():
    case = built("workload")
    assert sorted(c.number for c in case.channels) == list(range(model.CHANNELS))
    assert 72 * model.LANES <= case.model_settings.epoch_length <= 72 * model.LANES + 48
    assert len(case.samples) < 60000
    for channel in case.channels:
        assert channel.pilot_valid and channel.data_valid, channel.number


def test_closure_case_is_exact_and_locks():
    case = built("closure")
    assert all(d.exact and d.contention_free for d in case.dumps)
    assert all(d.apply == d.end + 11 for d in case.dumps)
    run = case.channels[0]
    assert run.lock
    assert abs(model.s32(case.dumps[-1].carrier) / 2 ** 32 * gen_cases.SAMPLE_RATE - 1200) < 400


def test_handover_restarts_from_handover_words():
    case = built("handover")
    assert [run["channel"] for run in case.runs] == [7, 7, 7]
    for run, serial in zip(case.runs, range(3)):
        first = next(d for d in case.dumps if d.serial == serial)
        assert first.end > run["start"] and first.flags & 6 == 6
    dopplers = [-800.0, 2500.0, 30000.0]
    for serial, doppler in enumerate(dopplers):
        last = [d for d in case.dumps if d.serial == serial][-1]
        assert abs(model.s32(last.carrier) / 2 ** 32 * gen_cases.SAMPLE_RATE - doppler) < 600


def test_restarts_leave_the_bench_time():
    for name in ("handover", "codes"):
        case = built(name)
        starts = [run["start"] for run in case.runs]
        assert starts == sorted(starts), name
        for serial, run in enumerate(case.runs):
            earlier = [s for s in range(serial) if case.runs[s]["channel"] == run["channel"]]
            if not earlier:
                continue
            last_dump = max(d.end for d in case.dumps if d.serial == earlier[-1])
            transfers = len(run["writes"]) + 3
            assert run["writes"][0][0] % model.CHANNEL_STRIDE == model.CONFIG
            assert run["start"] >= last_dump + gen_cases.RESTART_AFTER, (name, serial)
            assert run["start"] >= starts[serial - 1] + gen_cases.TRANSFER_SAMPLES * transfers, \
                (name, serial)


def test_first_epoch_keeps_the_reset_length():
    ends = model.epoch_ends([(50, 216)], 41_600)
    assert ends[0] == 40_919
    assert ends[1] == 40_919 + 216
    assert all(b - a == 216 for a, b in zip(ends[1:], ends[2:]))
    later = model.epoch_ends([(50, 216), (41_000, 450)], 42_500)
    assert later[:3] == [40_919, 41_135, 41_585]
    assert later[3] - later[2] == 450


def test_record_shows_the_search_of_the_period_before():
    periods = [model.PeriodEnd(0, end, end // 256, 0, end > 600, False, False, False)
               for end in (255, 511, 767, 1023)]
    assert model.record_search(periods, 300) is None
    assert model.record_search(periods, 511) is periods[0]
    assert model.record_search(periods, 700) is periods[0]
    assert model.record_search(periods, 767) is periods[1]
    assert model.record_search(periods, 5000) is periods[2]


def test_generation_is_repeatable():
    one = gen_cases.CASES_BY_NAME["closure"]()
    two = gen_cases.CASES_BY_NAME["closure"]()
    assert np.array_equal(one.samples, two.samples)
    assert [(d.end, d.carrier, d.code) for d in one.dumps] == \
           [(d.end, d.carrier, d.code) for d in two.dumps]


# ============================================================================
# Plain runner
# ============================================================================

def main():
    tests = [(name, f) for name, f in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
