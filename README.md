# Sneezeweed-EQ

Sneezeweed-EQ is the joint multi-carrier MIMO equalizer of a subcarrier
coherent receiver, hardened as an arrayable ASAP7 macro for 1.4 GHz. One
macro, `eq_top`, equalizes eight 1.4 GBd subcarriers in two polarizations
with sixteen copies of one hardened tile, `eq_tile`. Each tile runs a
real-valued 6x2 T/2-spaced FIR (3 taps per FIR) over its own carrier and
both spectral neighbours, one-tap phase and frequency recovery, a
QPSK/16QAM slicer and LMS adaptation (PRBS training, then
decision-directed), and produces one symbol per cycle. The control top
holds eight deskew delay lines on two-port memories, the tap store on a
256x64 memory, a 32-bit AXI4-Lite slave and the error counters. A chip
arrays four macros, abutted on their short edges.

![Routed macro: sixteen tiles in two rows, the deskew memories under their columns and the tap store at the lower-left corner](doc/img/eq_top_routed.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings with their cover are in
`doc/design_review.rst`.

## Status

The tile is signed off: its whole sign-off run gives SIGNOFF PASS. The
macro is routed to GDS with its trunk and H-tree, but it is **not signed
off**: its whole run fails on one M6 short (routing and LVS) and stays open on
router shorts at the tiles' pins, the supply drop, port buffers on the
exchange outputs and the `levels` check, all listed in
`signoff/pending`. The RTL is frozen at commit `b24bfd3`; a later RTL
change needs a reason from a report, a review or a failing test, named in
its commit message.

The table gives each target against its measured figure and the run that
made it. Figures come from the build of commit `2f8f11e` and the runs
named, which are recorded in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 16 symbols per cycle | 16.000 | bench `test=workload`, run `function-1` |
| Tile setup at SS, func | slack >= 0 at 714 ps | +9.6 ps | `tile-6` sign-off |
| Tile hold at FF | slack >= 0 | +9.7 ps | `tile-6` sign-off |
| Macro setup at SS, func | slack >= 0 at 714 ps | +7.9 ps (sign-off), -8.0 ps (flow's timer) | `top-sign-4`, `top-5` |
| Macro hold at FF | slack >= 0 | +9.2 ps | `top-sign-4` |
| Flat timing across both levels | slack >= 0 | -18.7 ps setup at SS (open), hold +10.0 ps at FF | `top-5` flat timing |
| Two abutted copies | slack >= 0 | setup +99.9 ps at SS, hold +127.8 ps at FF | `top-5` flat timing |
| Insertion delay | at most 650 ps | 455 ps at SS | `top-5` clock report |
| Skew over every register | at most 120 ps | 37.4 ps at SS | `top-5` clock report |
| Columns 0 and 7 clock pins | within 15 ps | 2.2 ps at SS | `top-5` clock report |
| Tile left against right exchange group | within 10 ps | 1.0 ps at SS, TT, FF | `tile-6` clock report |
| Tile drop | at most 0.5% | 0.09% | `tile-6` sign-off |
| Macro drop | at most 2.0% | 8.15% (open) | `top-sign-4` |
| Router violations | 0 | tile 0, macro 225 (open) | `tile-6`, `top-sign-4` |
| SLVT share | at most 28% | tile 17.6% | `tile-6` |
| Liberty against routed STA | within 10 ps | tile 14.6 ps at SS (open), 8.1 TT, 7.3 FF; macro 15.5 SS, 10.7 TT (open), 7.9 FF | `check-models` |
| Outline | about 3:1 | 549.504 x 188.190 um (2.92:1) | `top-5` |
| Channels | at most 10 um | 8.208 um | `top-1` |
| Tile utilization | 68% at the start | 67.9% at the start, 73.2% routed | `tile-1`, `tile-6` |
| Cells as placed | about 340,000 | 16 x 20,552 + 40,301 = 369,133 | `tile-6`, `top-5` |
| Line and branch coverage | at least 90% | 98.5% and 97.5% | run `function-1` |
| Mutants | 26 of 30, 14 of 20 in control | bars met at both levels | run `function-1` |

## Known weaknesses

- A warm restart taken while a tile adapts can see a few updates of
  symbols decided before the restart land after its hold ends, so the
  restored taps can differ by a few steps. The interface allows it, and
  the bench restarts with adaptation off.
- The frequency term of the phase update, `rnd(f, 6)`, drops the
  fraction of `f`, so the loop settles with a small static phase error.
- The hand-off SDCs source the sign-off command's helper for the port
  budgets against the mean clock arrival.
- Six mutants survive with reasons in `tb/README.rst`: a 32-bit counter's
  bit 27, resets and flags that no port shows, and the live phase read.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the memories' models |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and the generator of the test cases |
| `tests/cases/` | generated test cases, and the own checks' bad inputs |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow library (`flow/lib/`) and the stages of each level |
| `scripts/` | the project's own checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions and the step each runs (`tools/README.rst`) |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, review, integration notes, pictures |
| `runs/` | table of runs and records of the runs that decided something |

## Tools

The build needs the tools named in `tools/README.rst`, OpenROAD and
KLayout for pictures, the model comparison and the GDS merge, Verilator,
Python 3 with NumPy, GNU make, the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, and the sign-off
command `signoff`, which judges every level. Only its verdict SIGNOFF PASS
counts as signed off.

## Use

| Command | Does |
|---|---|
| `make -k ci` | the test command: lock, design, bench, coverage and mutants at both levels, both levels' flow at full size through detailed routing with equivalence and early sign-off, and the own checks with their bad inputs |
| `make all` | every result of both levels from the committed files |
| `make signoff` | every level to GDS, the whole sign-off and the own checks |
| `make handoff` | GDS, LEF, Liberty, netlists, parasitics, SDCs, pin plan and clock latency report in `build/handoff/` |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

`build/` holds every generated file. It can be a link to a folder
elsewhere.
