# ----------------------------------------------------------------
# test_model.py
# Self-checks of the reference model and the cases
# ----------------------------------------------------------------

import math
import os
import sys
import traceback

os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

import eq_model
import gen_cases

# ----------------------------------------------------------------
# Narrowing and formats
# ----------------------------------------------------------------


def test_rnd_edges():
    assert eq_model.rnd(1, 1) == 1
    assert eq_model.rnd(-1, 1) == 0
    assert eq_model.rnd(-2, 1) == -1
    assert eq_model.rnd(-3, 1) == -1
    assert eq_model.rnd(3, 1) == 2
    assert eq_model.rnd(-5, 0) == -5
    assert eq_model.rnd(-512, 10) == 0
    assert eq_model.rnd(-513, 10) == -1
    assert eq_model.rnd(511, 10) == 0
    assert eq_model.rnd(512, 10) == 1
    values = np.arange(-70000, 70000, 37)
    for shift in range(16):
        expected = [math.floor((int(v) + (2 ** (shift - 1) if shift else 0)) / 2 ** shift) for v in values]
        assert list(eq_model.rnd(values, shift)) == expected


def test_sat_edges():
    assert eq_model.sat(127, 8) == 127
    assert eq_model.sat(128, 8) == 127
    assert eq_model.sat(-128, 8) == -128
    assert eq_model.sat(-129, 8) == -128
    assert eq_model.sat(40000, 16) == 32767
    assert eq_model.sat(-40000, 16) == -32768


def test_tap_narrowing_at_limits():
    assert eq_model.sat(eq_model.rnd(32767, 10), 6) == 31
    assert eq_model.sat(eq_model.rnd(-32768, 10), 6) == -32
    assert eq_model.sat(eq_model.rnd(16384, 10), 6) == 16
    assert eq_model.sat(eq_model.rnd(15871, 10), 6) == 15


def test_pack_round_trip():
    rng = np.random.default_rng(3)
    stim = eq_model.empty_stimulus(40)
    stim.samples[:] = rng.integers(-64, 64, stim.samples.shape)
    stim.mark[:] = rng.random(stim.mark.shape) < 0.3
    stim.sync[:] = rng.random(40) < 0.3
    lines = eq_model.pack_stimulus(stim)
    assert all(len(line) == eq_model.STIM_DIGITS for line in lines)
    back = eq_model.unpack_stimulus(lines)
    assert np.array_equal(back.samples, stim.samples)
    assert np.array_equal(back.mark, stim.mark)
    assert np.array_equal(back.sync, stim.sync)


def test_sample_field_positions():
    stim = eq_model.empty_stimulus(1)
    stim.samples[0, 2, 1, 3] = -1
    stim.mark[0, 5] = True
    value = int(eq_model.pack_stimulus(stim)[0], 16)
    assert value == (127 << (56 * 2 + 28 + 21)) | (1 << (448 + 5))


# ----------------------------------------------------------------
# Phase table
# ----------------------------------------------------------------


def test_phase_table():
    table = eq_model.TABLE
    assert table[0] == 2 and table[255] == 511
    assert np.all(np.diff(table) >= 0)
    exact = 511 * np.sin(np.pi * (2 * np.arange(256) + 1) / 1024)
    assert np.min(np.abs(exact - np.floor(exact) - 0.5)) > 1e-6
    norm = table ** 2 + table[::-1] ** 2
    assert np.all((norm >= 510 ** 2) & (norm <= 512 ** 2))


def test_quadrant_symmetry():
    theta = np.arange(4096)
    cos, sin = eq_model.cos_sin(theta)
    turned_cos, turned_sin = eq_model.cos_sin((theta + 1024) % 4096)
    assert np.array_equal(turned_cos, -sin)
    assert np.array_equal(turned_sin, cos)
    angle = 2 * np.pi * (4 * eq_model.rnd(theta, 2) % 4096 + 2) / 4096
    assert np.max(np.abs(cos - 511 * np.cos(angle))) < 1.0
    assert np.max(np.abs(sin - 511 * np.sin(angle))) < 1.0


# ----------------------------------------------------------------
# Training sequence
# ----------------------------------------------------------------


def test_prbs_period():
    start = eq_model.prbs_seed(np.arange(eq_model.TILES))
    state = start.copy()
    for step in range(1, 32768):
        state, _ = eq_model.prbs_step(state)
        if step < 32767:
            assert not np.any(state == start)
    assert np.array_equal(state, start)


def test_training_bits():
    state = 0x2AB
    bits = []
    for _ in range(8):
        bit = ((state >> 14) & 1) ^ ((state >> 13) & 1)
        state = ((state << 1) | bit) & 0x7FFF
        bits.append(bit)
    sequence = eq_model.training_sequence(0, 2, qam16=True)
    sizes = [48 if bits[2] else 16, 48 if bits[3] else 16, 48 if bits[6] else 16, 48 if bits[7] else 16]
    expected = [complex(-sizes[0] if bits[0] else sizes[0], -sizes[1] if bits[1] else sizes[1]),
                complex(-sizes[2] if bits[4] else sizes[2], -sizes[3] if bits[5] else sizes[3])]
    assert list(sequence) == expected


# ----------------------------------------------------------------
# Deskew
# ----------------------------------------------------------------


def deskew_stim(cycles, syncs):
    stim = eq_model.empty_stimulus(cycles)
    for sync, leads in syncs.items():
        stim.sync[sync] = True
        for carrier, carrier_leads in enumerate(leads):
            for lead in carrier_leads:
                stim.mark[sync - lead, carrier] = True
    return stim


def test_deskew_rules():
    stim = deskew_stim(400, {100: [[0], [63], [64], [-1], [80, 3], [], [5], [5]],
                             300: [[2], [], [7], [9], [64], [5], [6], [1]]})
    settings = eq_model.Settings(deskew_ovr=0x80, deskew=(0, 0, 0, 0, 0, 0, 0, 42))
    active, error, syncs = eq_model.deskew(stim, settings, 400)
    assert list(syncs) == [100, 300]
    assert list(active[99]) == [0] * 8
    assert list(active[100]) == [0, 63, 0, 0, 3, 0, 5, 42]
    assert list(active[300]) == [2, 63, 7, 9, 3, 5, 6, 42]
    assert error == (1 << 2) | (1 << 11) | (1 << 13) | (1 << 9) | (1 << 4)


def test_deskew_reads_old_delay_before_sync():
    stim = deskew_stim(200, {100: [[10]] * 8})
    stim.samples[:, :, 0, 0] = (np.arange(200) % 64)[:, None]
    active, _, _ = eq_model.deskew(stim, eq_model.Settings(), 200)
    words = eq_model.deskewed_words(stim, active)
    assert words[99, 0, 0, 0] == 99 % 64
    assert words[100, 0, 0, 0] == 90 % 64


# ----------------------------------------------------------------
# Scalar reference, written separately from the vectorized model
# ----------------------------------------------------------------


def floor_round(value, shift):
    return value if shift == 0 else (value + 2 ** (shift - 1)) // 2 ** shift


def clamp(value, bits):
    return max(-2 ** (bits - 1), min(2 ** (bits - 1) - 1, value))


def slicer(soft, qam16):
    if not qam16:
        return 32 if soft >= 0 else -32
    if soft >= 32:
        return 48
    if soft >= 0:
        return 16
    if soft >= -32:
        return -16
    return -48


def scalar_run(stim, settings, taps, symbols):
    cycles = stim.cycles
    table = [math.floor(511 * math.sin(math.pi * (2 * a + 1) / 1024) + 0.5) for a in range(256)]

    # deskew, cycle by cycle
    delay = [0] * 8
    latest = [None] * 8
    first = None
    train_len = settings.train_len
    length = cycles + 64 + train_len + symbols + 2
    deskewed = []
    for u in range(length):
        if u < cycles:
            for c in range(8):
                if stim.mark[u, c]:
                    latest[c] = u
            if stim.sync[u]:
                first = u if first is None else first
                for c in range(8):
                    if latest[c] is not None and u - latest[c] < 64:
                        if (settings.deskew_ovr >> c) & 1:
                            delay[c] = settings.deskew[c] % 64
                        else:
                            delay[c] = u - latest[c]
                    latest[c] = None
        row = []
        for c in range(8):
            source = u - delay[c]
            row.append([[int(v) for v in stim.samples[source, c, p]] if 0 <= source < cycles else [0] * 4
                        for p in range(2)])
        deskewed.append(row)

    count = 0
    while first + count < cycles + 64 or count < train_len or count < symbols:
        count += 1

    soft_out = np.zeros((count, 16, 2), np.int64)
    sat_events = np.zeros(16, np.int64)
    err_events = np.zeros(16, np.int64)
    for tile in range(16):
        polarization, carrier = divmod(tile, 8)

        def sample(j, m):
            source = carrier + [0, -1, 1][j // 2]
            if settings.ring:
                source %= 8
            elif not 0 <= source < 8:
                return 0
            return deskewed[m // 2][source][polarization][2 * (m % 2) + j % 2]

        keys = [(k, j, t) for k in range(2) for j in range(6) for t in range(taps)]
        start = {key: 0 for key in keys}
        start[(0, 0, 1)] = start[(1, 1, 1)] = 16384
        tap_states = [start]
        theta_states = [0]
        freq = 0
        prbs = (tile << 11) | 0x2AB
        for k in range(count):
            n = first + k
            h = tap_states[max(k - 10, 0)]
            theta = theta_states[max(k - 5, 0)]
            window = {(j, t): sample(j, 2 * n + 1 - t) for j in range(6) for t in range(taps)}

            y = []
            saturated = False
            for out in range(2):
                acc = sum(window[(j, t)] * clamp(floor_round(h[(out, j, t)], 10), 6)
                          for j in range(6) for t in range(taps))
                y.append(clamp(floor_round(acc, 3), 10))
                saturated |= y[-1] != floor_round(acc, 3)

            phi = floor_round(theta, 2) % 1024
            quadrant, address = phi // 256, phi % 256
            s_value, c_value = table[address], table[255 - address]
            cos = [c_value, -s_value, -c_value, s_value][quadrant]
            sin = [s_value, c_value, -s_value, -c_value][quadrant]
            wide_i = floor_round(y[0] * cos + y[1] * sin, 10)
            wide_q = floor_round(y[1] * cos - y[0] * sin, 10)
            soft_i, soft_q = clamp(wide_i, 8), clamp(wide_q, 8)
            saturated |= soft_i != wide_i or soft_q != wide_q
            sat_events[tile] += saturated

            if k < train_len:
                bits = []
                for _ in range(4):
                    bit = ((prbs >> 14) ^ (prbs >> 13)) & 1
                    prbs = ((prbs << 1) | bit) & 0x7FFF
                    bits.append(bit)
                if settings.qam16:
                    size_i, size_q = (48 if bits[2] else 16), (48 if bits[3] else 16)
                else:
                    size_i = size_q = 32
                d_i = -size_i if bits[0] else size_i
                d_q = -size_q if bits[1] else size_q
                err_events[tile] += (slicer(soft_i, settings.qam16) != d_i
                                     or slicer(soft_q, settings.qam16) != d_q)
            else:
                d_i, d_q = slicer(soft_i, settings.qam16), slicer(soft_q, settings.qam16)
            e_i, e_q = d_i - soft_i, d_q - soft_q

            pd = soft_q * d_i - soft_i * d_q
            theta_states.append((theta_states[-1] + floor_round(freq, 6)
                                 + floor_round(pd, settings.mu_phase)) % 4096)
            freq = clamp(freq + floor_round(pd, settings.mu_freq), 16)

            updated = dict(tap_states[-1])
            if settings.adapt_enable:
                eb = [clamp(floor_round(e_i * cos - e_q * sin, 9), 9),
                      clamp(floor_round(e_q * cos + e_i * sin, 9), 9)]
                for (out, j, t) in keys:
                    if ((6 * out + j) * taps + t) % 4 == k % 4:
                        step = floor_round(eb[out] * window[(j, t)], settings.mu_tap)
                        updated[(out, j, t)] = clamp(updated[(out, j, t)] + step, 16)
            tap_states.append(updated)

            soft_out[k, tile] = soft_i, soft_q
    return soft_out, err_events, sat_events


def compare_with_scalar(stim, settings, taps, symbols):
    result = eq_model.run(stim, settings, taps, symbols)
    soft, err_events, sat_events = scalar_run(stim, settings, taps, symbols)
    assert np.array_equal(result.trace.soft[:symbols], soft[:symbols])
    assert np.array_equal(result.err_count, err_events)
    assert np.array_equal(result.sat_count, sat_events)
    return result


def truncated(stim, cycles):
    return eq_model.Stimulus(stim.samples[:cycles].copy(), stim.mark[:cycles].copy(),
                             stim.sync[:cycles].copy())


def named_case(name):
    return next(case for case in gen_cases.build_cases() if case.name == name)


def test_scalar_reference_line():
    case = named_case("qam16_train_dd")
    stim = truncated(case.stim, 400)
    settings = eq_model.Settings(adapt=case.settings.adapt, train_len=150)
    compare_with_scalar(stim, settings, 3, 320)


def test_scalar_reference_limits():
    case = named_case("saturation")
    stim = truncated(case.stim, 300)
    for taps in (2, 3, 4):
        result = compare_with_scalar(stim, case.settings, taps, 220)
        assert result.sat_count.sum() > 0


def test_scalar_reference_deskew():
    for name in ("deskew_edges", "deskew_override"):
        case = named_case(name)
        compare_with_scalar(case.stim, case.settings, 3, case.stim.cycles - 100)


# ----------------------------------------------------------------
# Cases
# ----------------------------------------------------------------


def test_lms_converges():
    for case in gen_cases.build_cases():
        if case.sent is None:
            continue
        result = eq_model.run(case.stim, case.settings, gen_cases.TAPS)
        symbols = result.symbols
        train_len = case.settings.train_len
        sent = case.sent[:, :, result.first_mark:result.first_mark + symbols]
        sent = sent.transpose(2, 1, 0).reshape(symbols, eq_model.TILES)
        soft = result.trace.soft[:symbols, :, 0] + 1j * result.trace.soft[:symbols, :, 1]
        decision = result.trace.decision[:symbols, :, 0] + 1j * result.trace.decision[:symbols, :, 1]
        level = np.mean(np.abs(sent) ** 2)
        mse = np.mean(np.abs(soft[train_len:] - sent[train_len:]) ** 2)
        assert 10 * np.log10(level / mse) > 14.0, case.name
        assert np.mean(decision[train_len:] != sent[train_len:]) < 1e-3, case.name
        assert np.all(result.trace.valid[train_len:] == 1), case.name


def test_cases_match_model():
    folders = sorted(path for path in gen_cases.CASES_DIR.iterdir() if (path / "config.hex").exists())
    assert len(folders) >= 7
    for folder in folders:
        assert gen_cases.check_case(folder) == [], folder.name


def test_case_limits():
    total = sum(path.stat().st_size for path in gen_cases.CASES_DIR.rglob("*") if path.is_file())
    assert total < 8 * 2 ** 20
    for folder in gen_cases.CASES_DIR.iterdir():
        if (folder / "config.hex").exists():
            settings, stim, symbols = gen_cases.load_case(folder)
            assert stim.cycles <= 5000
            assert len(gen_cases.read_lines(folder / "expect.hex")) == 16 * symbols


# ----------------------------------------------------------------
# Plain run
# ----------------------------------------------------------------

if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
            print(f"PASS {test.__name__}")
        except Exception:
            failed += 1
            print(f"FAIL {test.__name__}")
            traceback.print_exc()
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
