# ----------------------------------------------------------------
# eq_model.py
# Bit-exact reference model of eq_top
# ----------------------------------------------------------------

from dataclasses import dataclass

import numpy as np

# ----------------------------------------------------------------
# Sizes and loop delays
# ----------------------------------------------------------------

CARRIERS    = 8
TILES       = 16
INPUTS      = 6
DELAY_WORDS = 64
TAP_DELAY   = 11
PHASE_DELAY = 6
PHASE_TURN  = 4096
PRBS_SEED   = 0x2AB
TAP_ONE     = 16384

QPSK_LEVEL  = 32
QAM_INNER   = 16
QAM_OUTER   = 48

ADAPT_RESET     = 0x0000A532
TRAIN_LEN_RESET = 0x00000800

# ----------------------------------------------------------------
# Narrowing operators
# ----------------------------------------------------------------


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.minimum(np.maximum(value, low), high)


# ----------------------------------------------------------------
# Phase table and rotation
# ----------------------------------------------------------------


def phase_table():
    index = np.arange(256)
    return np.floor(511 * np.sin(np.pi * (2 * index + 1) / 1024) + 0.5).astype(np.int64)


TABLE = phase_table()


def cos_sin(theta):
    phi = rnd(np.asarray(theta, np.int64), 2) & 1023
    quadrant = phi >> 8
    address = phi & 255
    s = TABLE[address]
    c = TABLE[255 - address]
    cos = np.choose(quadrant, [c, -s, -c, s])
    sin = np.choose(quadrant, [s, c, -s, -c])
    return cos, sin


# ----------------------------------------------------------------
# Slicer and training symbols
# ----------------------------------------------------------------


def decide(soft, qam16):
    if not qam16:
        return np.where(soft >= 0, QPSK_LEVEL, -QPSK_LEVEL)
    inner = np.where(soft >= 0, QAM_INNER, -QAM_INNER)
    return np.where(soft >= 32, QAM_OUTER, np.where(soft < -32, -QAM_OUTER, inner))


def prbs_seed(tile_id):
    return (np.asarray(tile_id, np.int64) << 11) | PRBS_SEED


def prbs_step(state):
    bit = ((state >> 14) ^ (state >> 13)) & 1
    return ((state << 1) & 0x7FFF) | bit, bit


def training_symbol(state, qam16):
    state, b0 = prbs_step(state)
    state, b1 = prbs_step(state)
    state, b2 = prbs_step(state)
    state, b3 = prbs_step(state)
    if qam16:
        size_i = np.where(b2 == 1, QAM_OUTER, QAM_INNER)
        size_q = np.where(b3 == 1, QAM_OUTER, QAM_INNER)
    else:
        size_i = np.full_like(b0, QPSK_LEVEL)
        size_q = np.full_like(b1, QPSK_LEVEL)
    d_i = np.where(b0 == 1, -size_i, size_i)
    d_q = np.where(b1 == 1, -size_q, size_q)
    return state, d_i, d_q


def training_sequence(tile_id, count, qam16):
    """Training symbols of one transmitter as complex integers."""
    state = prbs_seed(tile_id)
    symbols = np.zeros(count, np.complex128)
    for index in range(count):
        state, d_i, d_q = training_symbol(state, qam16)
        symbols[index] = complex(int(d_i), int(d_q))
    return symbols


# ----------------------------------------------------------------
# Settings and stimulus
# ----------------------------------------------------------------


@dataclass
class Settings:
    adapt: int = ADAPT_RESET
    train_len: int = TRAIN_LEN_RESET
    deskew_ovr: int = 0
    deskew: tuple = (0,) * CARRIERS
    ring: int = 0

    @property
    def qam16(self):
        return self.adapt & 1

    @property
    def adapt_enable(self):
        return (self.adapt >> 1) & 1

    @property
    def mu_tap(self):
        return (self.adapt >> 4) & 15

    @property
    def mu_phase(self):
        return (self.adapt >> 8) & 15

    @property
    def mu_freq(self):
        return (self.adapt >> 12) & 15


def adapt_value(qam16, adapt, mu_tap, mu_phase, mu_freq):
    return (int(qam16) | int(adapt) << 1 | mu_tap << 4 | mu_phase << 8 | mu_freq << 12)


@dataclass
class Stimulus:
    """Pin values per cycle. Sample fields are I0, Q0, I1, Q1."""
    samples: np.ndarray
    mark: np.ndarray
    sync: np.ndarray

    @property
    def cycles(self):
        return len(self.sync)


def empty_stimulus(cycles):
    return Stimulus(np.zeros((cycles, CARRIERS, 2, 4), np.int64),
                    np.zeros((cycles, CARRIERS), bool),
                    np.zeros(cycles, bool))


# ----------------------------------------------------------------
# Pin vector packing
# ----------------------------------------------------------------

STIM_DIGITS   = 115
EXPECT_DIGITS = 6


def carrier_words(samples):
    fields = samples.astype(np.int64) & 127
    shifts = 28 * np.arange(2)[:, None] + 7 * np.arange(4)[None, :]
    return (fields << shifts).reshape(*samples.shape[:2], 8).sum(axis=2)


def pack_stimulus(stim):
    words = carrier_words(stim.samples)
    marks = (stim.mark.astype(np.int64) << np.arange(CARRIERS)).sum(axis=1)
    lines = []
    for cycle in range(stim.cycles):
        value = int(stim.sync[cycle]) << 456 | int(marks[cycle]) << 448
        for carrier in range(CARRIERS):
            value |= int(words[cycle, carrier]) << (56 * carrier)
        lines.append(f"{value:0{STIM_DIGITS}x}")
    return lines


def unpack_stimulus(lines):
    cycles = len(lines)
    words = np.zeros((cycles, CARRIERS), np.int64)
    marks = np.zeros(cycles, np.int64)
    sync = np.zeros(cycles, bool)
    for cycle, line in enumerate(lines):
        value = int(line, 16)
        for carrier in range(CARRIERS):
            words[cycle, carrier] = (value >> (56 * carrier)) & ((1 << 56) - 1)
        marks[cycle] = (value >> 448) & 0xFF
        sync[cycle] = (value >> 456) & 1
    shifts = 28 * np.arange(2)[:, None] + 7 * np.arange(4)[None, :]
    fields = (words[:, :, None, None] >> shifts) & 127
    samples = np.where(fields >= 64, fields - 128, fields)
    mark = ((marks[:, None] >> np.arange(CARRIERS)) & 1).astype(bool)
    return Stimulus(samples, mark, sync)


# ----------------------------------------------------------------
# Deskew
# ----------------------------------------------------------------


def deskew(stim, settings, length):
    """Active delay per cycle, the DESKEW_ERR bits and the sync cycles."""
    delay = np.zeros(CARRIERS, np.int64)
    active = np.zeros((length, CARRIERS), np.int64)
    error = 0
    syncs = np.flatnonzero(stim.sync)
    since = 0
    for sync in syncs:
        for carrier in range(CARRIERS):
            marks = np.flatnonzero(stim.mark[since:sync + 1, carrier])
            if marks.size == 0:
                error |= 1 << (8 + carrier)
                continue
            measured = sync - (since + marks[-1])
            if measured >= DELAY_WORDS:
                error |= 1 << carrier
            elif (settings.deskew_ovr >> carrier) & 1:
                delay[carrier] = settings.deskew[carrier] & 63
            else:
                delay[carrier] = measured

        since = sync + 1
        active[sync:] = delay
    return active, error, syncs


def deskewed_words(stim, active):
    """Sample fields as the tiles see them, [cycle, carrier, polarization, field]."""
    cycles = np.arange(len(active))[:, None]
    source = cycles - active
    inside = (source >= 0) & (source < stim.cycles)
    carriers = np.broadcast_to(np.arange(CARRIERS), source.shape)
    words = stim.samples[np.clip(source, 0, stim.cycles - 1), carriers]
    return words * inside[:, :, None, None]


def tile_inputs(words, ring):
    """Six real inputs of every tile, [cycle, tile, input, sample]."""
    length = len(words)
    zero = np.zeros((length, 1, 2, 4), np.int64)
    if ring:
        left = np.roll(words, 1, axis=1)
        right = np.roll(words, -1, axis=1)
    else:
        left = np.concatenate([zero, words[:, :-1]], axis=1)
        right = np.concatenate([words[:, 1:], zero], axis=1)

    # tile t is carrier t % 8 of polarization t // 8
    streams = np.stack([words, left, right], axis=2)
    streams = streams.transpose(0, 3, 1, 2, 4).reshape(length, TILES, 3, 4)
    in_phase, quadrature = streams[:, :, :, [0, 2]], streams[:, :, :, [1, 3]]
    inputs = np.stack([in_phase, quadrature], axis=3)
    return inputs.reshape(length, TILES, INPUTS, 2)


def windows(inputs, first, count, taps):
    """Window of each symbol, w[j][t] = x_j(2n+1-t), [symbol, tile, input, tap]."""
    current = inputs[first:first + count]
    previous = inputs[first - 1:first - 1 + count]
    history = [current[..., 1], current[..., 0], previous[..., 1], previous[..., 0]]
    return np.stack(history[:taps], axis=3)


# ----------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------


def reset_taps(taps):
    h = np.zeros((TILES, 2, INPUTS, taps), np.int64)
    h[:, 0, 0, 1] = TAP_ONE
    h[:, 1, 1, 1] = TAP_ONE
    return h


def group_masks(taps):
    flat = np.arange(2 * INPUTS * taps) % 4
    return [(flat == group).reshape(2, INPUTS, taps).astype(np.int64) for group in range(4)]


@dataclass
class TileTrace:
    soft: np.ndarray
    valid: np.ndarray
    decision: np.ndarray
    error: np.ndarray
    theta: np.ndarray
    freq: np.ndarray
    sym_err: np.ndarray
    fir_sat: np.ndarray
    rotate_sat: np.ndarray
    tap_high: np.ndarray
    tap_low: np.ndarray


def run_tiles(window, settings, taps):
    """Runs all tiles from the marked symbol (index 0) on, starting from reset state."""
    count = len(window)
    qam16 = settings.qam16
    adapt = settings.adapt_enable
    mu_tap, mu_phase, mu_freq = settings.mu_tap, settings.mu_phase, settings.mu_freq
    train_len = settings.train_len & 0xFFFF

    h = reset_taps(taps)
    masks = group_masks(taps)
    theta = np.zeros(TILES, np.int64)
    freq = np.zeros(TILES, np.int64)
    prbs = prbs_seed(np.arange(TILES))
    tap_updates = [None] * TAP_DELAY
    phase_updates = [None] * PHASE_DELAY

    trace = TileTrace(soft=np.zeros((count, TILES, 2), np.int64),
                      valid=np.zeros((count, TILES), np.int64),
                      decision=np.zeros((count, TILES, 2), np.int64),
                      error=np.zeros((count, TILES, 2), np.int64),
                      theta=np.zeros((count, TILES), np.int64),
                      freq=np.zeros((count, TILES), np.int64),
                      sym_err=np.zeros((count, TILES), bool),
                      fir_sat=np.zeros((count, TILES), bool),
                      rotate_sat=np.zeros((count, TILES), bool),
                      tap_high=np.zeros((count, TILES), np.int64),
                      tap_low=np.zeros((count, TILES), np.int64))

    for k in range(count):

        # loop returns
        if adapt and k >= TAP_DELAY:
            h = sat(h + tap_updates[k % TAP_DELAY], 16)
        if k >= PHASE_DELAY:
            pd_old = phase_updates[k % PHASE_DELAY]
            theta = (theta + rnd(freq, 6) + rnd(pd_old, mu_phase)) & (PHASE_TURN - 1)
            freq = sat(freq + rnd(pd_old, mu_freq), 16)

        # FIR bank
        w = window[k]
        h6 = sat(rnd(h, 10), 6)
        acc = np.einsum("akjt,ajt->ak", h6, w)
        wide = rnd(acc, 3)
        y = sat(wide, 10)

        # rotation
        cos, sin = cos_sin(theta)
        p_i = y[:, 0] * cos + y[:, 1] * sin
        p_q = y[:, 1] * cos - y[:, 0] * sin
        wide_i, wide_q = rnd(p_i, 10), rnd(p_q, 10)
        soft_i, soft_q = sat(wide_i, 8), sat(wide_q, 8)

        # reference symbol
        dec_i, dec_q = decide(soft_i, qam16), decide(soft_q, qam16)
        training = k < train_len
        if training:
            prbs, d_i, d_q = training_symbol(prbs, qam16)
            trace.sym_err[k] = (dec_i != d_i) | (dec_q != d_q)
        else:
            d_i, d_q = dec_i, dec_q
        e_i, e_q = d_i - soft_i, d_q - soft_q

        # phase detector
        phase_updates[k % PHASE_DELAY] = soft_q * d_i - soft_i * d_q

        # back-rotation and gradient
        if adapt:
            eb_i = sat(rnd(e_i * cos - e_q * sin, 9), 9)
            eb_q = sat(rnd(e_q * cos + e_i * sin, 9), 9)
            eb = np.stack([eb_i, eb_q], axis=1)
            gradient = rnd(eb[:, :, None, None] * w[:, None, :, :], mu_tap)
            tap_updates[k % TAP_DELAY] = gradient * masks[k % 4]

        trace.soft[k, :, 0], trace.soft[k, :, 1] = soft_i, soft_q
        trace.valid[k] = not training
        trace.decision[k, :, 0], trace.decision[k, :, 1] = dec_i, dec_q
        trace.error[k, :, 0], trace.error[k, :, 1] = e_i, e_q
        trace.theta[k], trace.freq[k] = theta, freq
        trace.fir_sat[k] = (wide != y).any(axis=1)
        trace.rotate_sat[k] = (wide_i != soft_i) | (wide_q != soft_q)
        trace.tap_high[k] = h.max(axis=(1, 2, 3))
        trace.tap_low[k] = h.min(axis=(1, 2, 3))

    return trace


# ----------------------------------------------------------------
# Whole macro
# ----------------------------------------------------------------


@dataclass
class Result:
    trace: TileTrace
    symbols: int
    first_mark: int
    deskew_err: int
    active_delay: np.ndarray
    err_count: np.ndarray
    sat_count: np.ndarray

    def expect_lines(self):
        soft = self.trace.soft[:self.symbols] & 0xFF
        valid = self.trace.valid[:self.symbols]
        values = valid << 16 | soft[:, :, 1] << 8 | soft[:, :, 0]
        return [f"{value:0{EXPECT_DIGITS}x}" for value in values.reshape(-1)]

    def status_lines(self):
        values = [self.deskew_err] + [int(delay) for delay in self.active_delay]
        return [f"{value:08x}" for value in values]

    def count_lines(self):
        values = list(self.err_count) + list(self.sat_count)
        return [f"{int(value):08x}" for value in values]


def run(stim, settings, taps=3, symbols=None):
    """Outputs of every tile from the first sym_mark on, and the status after the stimulus."""
    syncs = np.flatnonzero(stim.sync)
    if syncs.size == 0:
        raise ValueError("stimulus has no smp_sync, so no tile leaves Acquire")
    first = int(syncs[0])
    if first < 1:
        raise ValueError("the first smp_sync must follow at least one cycle of stimulus")
    if symbols is None:
        symbols = stim.cycles - first

    # Run on past the stimulus until the delay lines are empty and training has ended,
    # because only then do the event counters stop.
    train_len = settings.train_len & 0xFFFF
    count = max(symbols, stim.cycles + DELAY_WORDS + 1 - first, train_len)
    length = first + count

    active, error, _ = deskew(stim, settings, length)
    words = deskewed_words(stim, active)
    inputs = tile_inputs(words, settings.ring)
    window = windows(inputs, first, count, taps)
    trace = run_tiles(window, settings, taps)

    return Result(trace=trace, symbols=symbols, first_mark=first, deskew_err=error,
                  active_delay=active[-1].copy(),
                  err_count=trace.sym_err.sum(axis=0),
                  sat_count=(trace.fir_sat | trace.rotate_sat).sum(axis=0))
