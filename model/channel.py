# ----------------------------------------------------------------
# channel.py
# Line impairments that make the equalizer stimulus
# ----------------------------------------------------------------

from dataclasses import dataclass

import numpy as np

import eq_model

# ----------------------------------------------------------------
# Parameters
# ----------------------------------------------------------------


@dataclass
class Channel:
    qam16: bool        = False
    gain: float        = 0.85   # sample amplitude per unit of decision level
    rolloff: float     = 0.1
    isi: float         = 0.08   # rms of each echo next to the main tap
    iq_skew: float     = 0.25   # largest Q delay against I, in T/2
    crosstalk: float   = 0.08   # rms coupling from each neighbour
    freq_offset: float = 2.0    # phase units (4096 per turn) per symbol
    phase_noise: float = 1.5    # rms random-walk step, phase units per symbol
    snr_db: float      = 17.0   # symbol energy over noise
    ring: bool         = False
    seed: int          = 1


# ----------------------------------------------------------------
# Symbols
# ----------------------------------------------------------------


def random_symbols(rng, shape, qam16):
    if qam16:
        levels = np.array([-48, -16, 16, 48])
    else:
        levels = np.array([-32, 32])
    return rng.choice(levels, shape) + 1j * rng.choice(levels, shape)


def transmitted(rng, length, first, train_len, qam16):
    """Symbols per carrier and polarization, with the training run at index first."""
    symbols = random_symbols(rng, (eq_model.CARRIERS, 2, length), qam16)
    count = min(train_len, length - first)
    for carrier in range(eq_model.CARRIERS):
        for polarization in range(2):
            tile_id = 8 * polarization + carrier
            training = eq_model.training_sequence(tile_id, count, qam16)
            symbols[carrier, polarization, first:first + count] = training
    return symbols


# ----------------------------------------------------------------
# Waveform
# ----------------------------------------------------------------


def raised_cosine(time, rolloff):
    edge = np.isclose(np.abs(2 * rolloff * time), 1.0)
    safe = np.where(edge, 0.0, time)
    pulse = np.sinc(safe) * np.cos(np.pi * rolloff * safe) / (1 - (2 * rolloff * safe) ** 2)
    return np.where(edge, np.pi / 4 * np.sinc(1 / (2 * rolloff)), pulse)


def shape(symbols, rolloff, span=16):
    """T/2 samples of the pulse-shaped symbols, sample 2n on symbol n."""
    pulse = raised_cosine(np.arange(-2 * span, 2 * span + 1) / 2, rolloff)
    upsampled = np.zeros(symbols.shape[:-1] + (2 * symbols.shape[-1],), complex)
    upsampled[..., 0::2] = symbols
    out = np.zeros_like(upsampled)
    for index in np.ndindex(symbols.shape[:-1]):
        full = np.convolve(upsampled[index], pulse)
        out[index] = full[2 * span:2 * span + upsampled.shape[-1]]
    return out


def delayed(signal, shift):
    """signal[m - shift] with zeros shifted in."""
    out = np.zeros_like(signal)
    if shift > 0:
        out[..., shift:] = signal[..., :-shift]
    elif shift < 0:
        out[..., :shift] = signal[..., -shift:]
    else:
        out[...] = signal
    return out


def fractional_delay(signal, delay, half_length=12):
    offsets = np.arange(-half_length, half_length + 1)
    kernel = np.sinc(offsets - delay) * np.hanning(2 * half_length + 3)[1:-1]
    full = np.convolve(signal, kernel)
    return full[half_length:half_length + len(signal)]


# ----------------------------------------------------------------
# Receiver input
# ----------------------------------------------------------------


def receive(symbols, channel):
    """Quantized sample fields [symbol, carrier, polarization, field] for aligned carriers."""
    rng = np.random.default_rng(channel.seed + 1000)
    carriers, polarizations, length = symbols.shape
    samples = 2 * length

    # shaping and ISI
    wave = shape(symbols * channel.gain, channel.rolloff)
    for index in np.ndindex(carriers, polarizations):
        echo = channel.isi * (rng.normal(size=3) + 1j * rng.normal(size=3)) / np.sqrt(2)
        response = {-1: echo[0], 1: echo[1], 2: 0.5 * echo[2]}
        own = wave[index].copy()
        for shift, weight in response.items():
            own += weight * delayed(wave[index], shift)
        wave[index] = own

    # common laser phase
    step = 2 * np.pi / eq_model.PHASE_TURN
    walk = np.cumsum(rng.normal(scale=channel.phase_noise / np.sqrt(2), size=samples))
    phase = rng.uniform(0, 2 * np.pi) + step * (channel.freq_offset * np.arange(samples) / 2 + walk)
    wave = wave * np.exp(1j * phase)

    # crosstalk from both neighbours
    mixed = wave.copy()
    for carrier in range(carriers):
        neighbours = [carrier - 1, carrier + 1]
        if channel.ring:
            neighbours = [neighbour % carriers for neighbour in neighbours]
        for neighbour in neighbours:
            if not 0 <= neighbour < carriers:
                continue
            for polarization in range(polarizations):
                source = wave[neighbour, polarization]
                for shift, weight in ((-1, 0.4), (0, 1.0), (1, 0.4)):
                    matrix = channel.crosstalk * weight * rng.normal(size=(2, 2)) / np.sqrt(2)
                    moved = delayed(source, shift)
                    mixed[carrier, polarization] += (matrix[0, 0] * moved.real + matrix[0, 1] * moved.imag
                                                     + 1j * (matrix[1, 0] * moved.real
                                                             + matrix[1, 1] * moved.imag))

    # receiver IQ skew
    for index in np.ndindex(carriers, polarizations):
        skew = rng.uniform(-channel.iq_skew, channel.iq_skew)
        mixed[index] = mixed[index].real + 1j * fractional_delay(mixed[index].imag, skew)

    # noise and 7-bit sampling
    power = np.mean(np.abs(symbols * channel.gain) ** 2)
    sigma = np.sqrt(power / 2 / 10 ** (channel.snr_db / 10))
    mixed = mixed + sigma * (rng.normal(size=mixed.shape) + 1j * rng.normal(size=mixed.shape))
    quantized_i = np.clip(np.round(mixed.real), -64, 63).astype(np.int64)
    quantized_q = np.clip(np.round(mixed.imag), -64, 63).astype(np.int64)

    fields = np.stack([quantized_i[..., 0::2], quantized_q[..., 0::2],
                       quantized_i[..., 1::2], quantized_q[..., 1::2]], axis=-1)
    return fields.transpose(2, 0, 1, 3)


def clipped_share(fields):
    return float(np.mean((fields == 63) | (fields == -64)))
