#!/usr/bin/env python3
# ----------------------------------------------------------------
# gen_cases.py
# Writes the testbench cases under tests/cases
# ----------------------------------------------------------------

import argparse
import os
import sys
from dataclasses import dataclass
from pathlib import Path

os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

import channel
import eq_model

TAPS = 3

CASES_DIR   = Path(__file__).resolve().parent.parent / "tests" / "cases"
FIRST_SYNC  = 80
SYNC_PERIOD = 1024

# mu_tap 3, mu_phase 5, mu_freq 8
ADAPT_QPSK  = eq_model.adapt_value(0, 1, 3, 5, 8)
ADAPT_QAM16 = eq_model.adapt_value(1, 1, 3, 5, 8)

# ----------------------------------------------------------------
# Case assembly
# ----------------------------------------------------------------


@dataclass
class Case:
    name: str
    settings: eq_model.Settings
    stim: eq_model.Stimulus
    sent: np.ndarray = None


def line_case(name, line, settings, cycles, offsets):
    """Channel stimulus whose carrier c leads smp_sync by offsets[c] cycles."""
    rng = np.random.default_rng(line.seed)
    length = cycles + eq_model.DELAY_WORDS
    sent = channel.transmitted(rng, length, FIRST_SYNC, settings.train_len, line.qam16)
    fields = channel.receive(sent, line)

    stim = eq_model.empty_stimulus(cycles)
    syncs = np.arange(FIRST_SYNC, cycles, SYNC_PERIOD)
    stim.sync[syncs] = True
    for carrier, offset in enumerate(offsets):
        stim.samples[:, carrier] = fields[offset:offset + cycles, carrier]
        stim.mark[syncs - offset, carrier] = True
    return Case(name, settings, stim, sent)


def marker_case(name, settings, cycles, seed, syncs, extreme_share=0.0):
    """Random samples with markers placed per sync.

    syncs maps each smp_sync cycle to a list per carrier of marker lead times
    (negative for a marker after smp_sync). A share of the samples is set to
    -64 or 63.
    """
    rng = np.random.default_rng(seed)
    stim = eq_model.empty_stimulus(cycles)
    uniform = rng.integers(-64, 64, stim.samples.shape)
    extreme = rng.choice([-64, 63], stim.samples.shape)
    stim.samples[:] = np.where(rng.random(stim.samples.shape) < extreme_share, extreme, uniform)
    for sync, leads in syncs.items():
        stim.sync[sync] = True
        for carrier, carrier_leads in enumerate(leads):
            for lead in carrier_leads:
                stim.mark[sync - lead, carrier] = True
    return Case(name, settings, stim)


# ----------------------------------------------------------------
# Cases
# ----------------------------------------------------------------


def build_cases():
    cases = []

    qpsk_line = channel.Channel(qam16=False, gain=0.85, isi=0.08, iq_skew=0.25, crosstalk=0.08,
                                freq_offset=5.0, phase_noise=6.0, snr_db=17.0, seed=11)
    cases.append(line_case("qpsk_train_dd", qpsk_line,
                           eq_model.Settings(adapt=ADAPT_QPSK, train_len=1024),
                           3000, [3, 17, 0, 40, 63, 8, 25, 51]))

    qam_line = channel.Channel(qam16=True, gain=0.75, isi=0.08, iq_skew=0.25, crosstalk=0.08,
                               freq_offset=-4.0, phase_noise=4.0, snr_db=24.0, seed=12)
    cases.append(line_case("qam16_train_dd", qam_line,
                           eq_model.Settings(adapt=ADAPT_QAM16, train_len=1536),
                           4000, [60, 0, 33, 12, 1, 47, 63, 20]))

    ring_line = channel.Channel(qam16=False, gain=0.8, isi=0.06, iq_skew=0.2, crosstalk=0.15,
                                freq_offset=3.0, phase_noise=6.0, snr_db=18.0, ring=True, seed=13)
    cases.append(line_case("ring_exchange", ring_line,
                           eq_model.Settings(adapt=ADAPT_QPSK, train_len=1024, ring=1),
                           2500, [0, 5, 10, 15, 20, 25, 30, 35]))

    load_line = channel.Channel(qam16=False, gain=0.9, isi=0.08, iq_skew=0.25, crosstalk=0.1,
                                freq_offset=2.0, phase_noise=6.0, snr_db=17.0, seed=14)
    cases.append(line_case("workload", load_line,
                           eq_model.Settings(adapt=ADAPT_QPSK, train_len=512),
                           5000, [7, 56, 21, 2, 38, 63, 14, 0]))

    # Adaptation off and phase steps of 2**-15, so the phase stays 0 and the
    # outputs follow the deskewed samples.
    frozen_qpsk = eq_model.adapt_value(0, 0, 3, 15, 15)
    frozen_qam16 = eq_model.adapt_value(1, 0, 3, 15, 15)

    # Every carrier is late once while its latest marker lies less than 64
    # cycles back, and early once, so a marker rule that ignores either
    # condition moves that carrier's delay.
    cases.append(marker_case("deskew_edges",
                             eq_model.Settings(adapt=frozen_qpsk, train_len=64),
                             710, 21,
                             {100: [[0], [1], [62], [63], [64], [-1], [30], [70, 20]],
                              300: [[63], [62], [1], [0], [17], [45], [], [64]],
                              340: [[5], [10], [], [], [], [0], [23], [15]],
                              380: [[], [], [12], [25], [39], [], [], []],
                              460: [[64], [70], [79], [65], [66], [67], [68], [69]],
                              560: [[63], [62], [1], [0], [17], [45], [30], [20]]}))

    cases.append(marker_case("deskew_override",
                             eq_model.Settings(adapt=frozen_qam16, train_len=0,
                                               deskew_ovr=0xD6,
                                               deskew=(9, 0, 63, 9, 63, 9, 0, 5),
                                               ring=1),
                             650, 22,
                             {100: [[10], [40], [0], [63], [64], [33], [63], []],
                              300: [[11], [2], [50], [0], [12], [33], [1], [9]],
                              340: [[], [], [], [], [], [], [], []],
                              420: [[64], [65], [66], [67], [68], [69], [70], [79]],
                              500: [[3], [60], [20], [44], [7], [0], [63], [31]]}))

    # Steps of 1 and half the samples at full scale drive the taps, FIR sums,
    # soft outputs, phase and frequency into their limits.
    cases.append(marker_case("saturation",
                             eq_model.Settings(adapt=eq_model.adapt_value(1, 1, 0, 0, 0),
                                               train_len=200, ring=1),
                             800, 23,
                             {80: [[5], [0], [63], [31], [9], [44], [2], [17]],
                              600: [[5], [0], [63], [31], [9], [44], [2], [17]]},
                             extreme_share=0.5))

    return cases


# ----------------------------------------------------------------
# Files
# ----------------------------------------------------------------


def config_lines(settings, cycles, symbols):
    values = [settings.adapt, settings.train_len, settings.deskew_ovr, *settings.deskew,
              settings.ring, cycles, symbols, 0]
    return [f"{value:08x}" for value in values]


def read_lines(path):
    return [line.strip() for line in path.read_text().splitlines() if line.strip()]


def write_lines(path, lines):
    path.write_text("\n".join(lines) + "\n")


def write_case(case, folder, taps):
    result = eq_model.run(case.stim, case.settings, taps)
    folder.mkdir(parents=True, exist_ok=True)
    write_lines(folder / "config.hex", config_lines(case.settings, case.stim.cycles, result.symbols))
    write_lines(folder / "stim.hex", eq_model.pack_stimulus(case.stim))
    write_lines(folder / "expect.hex", result.expect_lines())
    write_lines(folder / "status.hex", result.status_lines())
    write_lines(folder / "counts.hex", result.count_lines())
    return result


def load_case(folder):
    values = [int(line, 16) for line in read_lines(folder / "config.hex")]
    settings = eq_model.Settings(adapt=values[0], train_len=values[1], deskew_ovr=values[2],
                                 deskew=tuple(values[3:11]), ring=values[11])
    stim = eq_model.unpack_stimulus(read_lines(folder / "stim.hex"))
    if stim.cycles != values[12]:
        raise ValueError(f"{folder}: config.hex gives {values[12]} cycles, stim.hex has {stim.cycles}")
    return settings, stim, values[13]


def check_case(folder, taps=TAPS):
    """Names of the files whose contents differ from a fresh model run."""
    settings, stim, symbols = load_case(folder)
    result = eq_model.run(stim, settings, taps, symbols)
    wanted = {"expect.hex": result.expect_lines(),
              "status.hex": result.status_lines(),
              "counts.hex": result.count_lines()}
    return [name for name, lines in wanted.items() if read_lines(folder / name) != lines]


# ----------------------------------------------------------------
# Summary
# ----------------------------------------------------------------


def integers(values):
    return [int(value) for value in values]


def summary(case, result):
    settings = case.settings
    trace = result.trace
    symbols = result.symbols
    train_len = min(settings.train_len, symbols)
    print(f"{case.name}: ADAPT 0x{settings.adapt:04x}  TRAIN_LEN {settings.train_len}  "
          f"ring {settings.ring}  cycles {case.stim.cycles}  symbols {symbols}")
    print(f"  DESKEW_ERR 0x{result.deskew_err:04x}  active delay {integers(result.active_delay)}")
    print(f"  ERR_COUNT {integers(result.err_count)}")
    print(f"  SAT_COUNT {integers(result.sat_count)}")
    print(f"  limits reached: tap +32767 {int((trace.tap_high >= 32767).any(axis=0).sum())} tiles, "
          f"tap -32768 {int((trace.tap_low <= -32768).any(axis=0).sum())} tiles, "
          f"FIR {int(trace.fir_sat.sum())} and rotation {int(trace.rotate_sat.sum())} symbols, "
          f"frequency {int((np.abs(trace.freq) >= 32767).any(axis=0).sum())} tiles")
    if case.sent is None:
        return

    sent = case.sent[:, :, result.first_mark:result.first_mark + symbols]
    sent = sent.transpose(2, 1, 0).reshape(symbols, eq_model.TILES)
    soft = trace.soft[:symbols, :, 0] + 1j * trace.soft[:symbols, :, 1]
    decision = trace.decision[:symbols, :, 0] + 1j * trace.decision[:symbols, :, 1]
    square = np.abs(soft - sent) ** 2
    wrong = decision != sent
    last_train = slice(max(train_len - 200, 0), train_len)
    track = slice(train_len, symbols)
    print(f"  clipped samples {channel.clipped_share(case.stim.samples):.4f}")
    print(f"  MSE first 200 {square[:200].mean():.1f}  last 200 of training {square[last_train].mean():.1f}"
          f"  Track {square[track].mean():.1f}")
    print(f"  symbol errors in Track {int(wrong[track].sum())} of {wrong[track].size}"
          f"  (SER {wrong[track].mean():.2e})")
    print(f"  final frequency {integers(trace.freq[symbols - 1])}")


# ----------------------------------------------------------------
# Main
# ----------------------------------------------------------------


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write or check the testbench cases.")
    parser.add_argument("names", nargs="*", help="cases to write, default all")
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    parser.add_argument("--check", action="store_true",
                        help="compare the written cases with a fresh model run")
    args = parser.parse_args(argv)

    if args.check:
        failed = 0
        folders = sorted(path for path in args.out.iterdir() if (path / "config.hex").exists())
        for folder in folders:
            if args.names and folder.name not in args.names:
                continue
            wrong = check_case(folder)
            failed += bool(wrong)
            print(f"{folder.name}: {'differs in ' + ', '.join(wrong) if wrong else 'matches'}")
        return 1 if failed or not folders else 0

    for case in build_cases():
        if args.names and case.name not in args.names:
            continue
        result = write_case(case, args.out / case.name, TAPS)
        summary(case, result)
    return 0


if __name__ == "__main__":
    sys.exit(main())
