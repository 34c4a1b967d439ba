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

Release 1.0 is commit `e1ef8a5`, the commit that its hand-off
manifest names; no tag is kept in the repository. Its build is one clean `make signoff` of that
commit (run `signoff-clean-3`, a fresh clone with an empty HOME and an
empty build folder, no manual step); the commits after it add only
documents and run records. That run
rebuilt the layouts of tile run `tile-13` and macro run `top-19` (first
built at `fea96b4`, rebuilt byte for byte in `signoff-clean-2`), and
sign-off found every recorded figure of both levels equal. The tile's
whole sign-off gives SIGNOFF PASS (run `tile-sign-13b`, 27 checks
passed and the lock not applicable, as the lock was out of reach of
the clone; 28 with the lock in `tile-release-15` and `tile-sign-13c`), and
so does the macro's (run `top-sign-19b`, 30 checks): drc with no judged
marker in 209 of 1045 windows, routing with no marker, LVS, drop,
electrical, slack, sdc, clocks, mutants, the die-area goal and levels,
which reads the tile's PASS. Flat timing, the clock report, the model
comparison (every port arc within 3.2 ps at SS, TT and FF at both
levels), the reference check, the four-state reset, SLVT share, pin
match and scan shift through all 36 chains pass in the same run. On
that build the release runs pass at both levels and `make handoff`
writes every hand-off view (section Release 1.0). `signoff/pending` is
empty. The RTL is frozen at commit `b24bfd3`; a later RTL change needs a
reason from a report, a review or a failing test, named in its commit
message.

The table gives each target against its measured figure and the run
that first made it on the layouts of release 1.0. Each figure was read
again on the release build of `signoff-clean-3` (its whole sign-off runs
`tile-sign-13b` and `top-sign-19b`, the flow's reports, flat timing, the
clock report and the own checks) and found equal, except the tile's
left-against-right exchange figure, which this table had given as
0.4 ps and the tile's clock report gives as 0.3 ps at SS. The closure
runs are recorded in `runs/eq_top_7.rst` and `runs/runs.csv`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 16 symbols per cycle | 16.000 | bench `test=workload`, runs `function-1` and `top-sign-19` |
| Tile setup at SS, func | slack >= 0 at 714 ps | +10.0 ps | `tile-sign-13` |
| Tile hold at FF | slack >= 0 | +12.5 ps | `tile-sign-13` |
| Macro setup at SS, func | slack >= 0 at 714 ps | +12.1 ps (sign-off), +2.6 ps (flow, one corner) | `top-sign-19`, `top-19` |
| Macro hold at FF | slack >= 0 | +7.8 ps (sign-off), +10.3 ps (flow) | `top-sign-19`, `top-19` |
| Flat timing across both levels | slack >= 0 | setup +4.2 ps at SS, +99.7 ps TT, +151.9 ps FF; hold +10.3 ps at FF; shift mode met | `top-19` flat timing |
| Two abutted copies | slack >= 0 | setup +99.2 ps at SS, hold +124.5 ps at FF | `top-19` flat timing |
| `aclk` 0 to 100 ps after `clk` | slack >= 0 at both ends | setup +5.8 ps (0 ps) and +11.5 ps (100 ps) at SS, hold met | `top-19` flat timing |
| Insertion delay | at most 650 ps | 492.3 ps at SS over every register (flat timing); the clock report gives 465.7 ps | `top-19` flat timing and clock report |
| Skew over every register | at most 120 ps | 60.7 ps at SS over every register (flat timing); the clock report gives 39.4 ps, sign-off 38.1 ps | `top-19` flat timing and clock report, `top-sign-19` |
| Columns 0 and 7 clock pins | within 15 ps | 1.9 ps at SS | `top-19` clock report |
| Macro left- against right-edge exchange registers | within 30 ps | 3.4 ps at SS, 2.9 TT, 2.7 FF | `top-19` flat timing |
| Tile left against right exchange group | within 10 ps | 0.3 ps at SS, 0.1 TT, 0.1 FF (mean against mean) | `tile-13` clock report, read in `signoff-clean-3` |
| Tile drop | at most 0.5% | 0.081% VDD, 0.079% VSS | `tile-sign-13` |
| Macro drop | at most 2.0% | 1.08% VDD, 1.05% VSS, at 272.7 mW | `top-sign-19` |
| Router violations | 0 | tile 0; macro 0 in the router's own check and in sign-off's | `tile-sign-13`, `top-19`, `top-sign-19` |
| DRC deck | no class beyond a stock block's | tile 0 judged markers; macro 0 judged markers in 209 of 1045 windows | `tile-sign-13`, `top-sign-19` |
| Port buffers | every switching port | 0 ports without a buffer, 112 of 112 exchange outputs buffered | `top-sign-19` |
| SLVT share | at most 28% | tile 17.80%, macro top 11.13%, all levels 17.00% | `check-vt`, `signoff-clean-2` |
| Liberty against routed STA | within 10 ps | tile 1.75 ps SS, 3.11 TT, 1.36 FF; macro 2.14 ps SS, 1.83 TT, 1.50 FF (every port arc) | `check-models`, `signoff-clean-2` |
| Port budget reference | nearest the mean at each corner | within 1 ps of the nearest register (sign-off's parasitics); sdc check passes | `check-reference`, `top-sign-19` |
| Exchange pins of the macro's LEF | identical offsets and layers | 112 pairs on M4 at identical offsets | `check-pins`, `signoff-clean-2` |
| Outline | at most 103,500 um2 (goal), about 3:1 | 549.504 x 188.190 um (2.92:1), 103,411 um2 | `top-sign-19` goals |
| Tile outline | at most 3,660 um2 (goal) | 60.48 um square, 3,657.8 um2 | `tile-sign-13` goals |
| Channels | at most 10 um | 8.208 um | `top-1` |
| Tile utilization | 68% at the start | 68% at the start | `tile-13` |
| Cells as placed | about 340,000 | 16 x 19,695 + 33,827 = 348,947 after placement, 16 x 20,693 + 44,881 = 375,969 as routed (taps counted) | `tile-13`, `top-19` |
| Line and branch coverage | at least 90% | 98.5% and 97.5% | `top-sign-19` |
| Mutants | 26 of 30, 14 of 20 in control | tile 96.7% and 95.0%, macro 96.7% and 85.0%: bars met at both levels | `tile-sign-13`, `top-sign-19` |
| Equivalence of the final netlists | proved | proved against the synthesized netlist at both levels (`equiv`); against the RTL the macro is proved and the tile in 7,485 of 7,958 compare points, the other 473 (`u_back_rotate`) rest on 20,000 random cycles (`rtl`) | `tile-sign-13c`, `top-equiv-1`; CI proves the tile's netlist against its RTL |

Insertion delay and skew are judged over every register by flat
timing, which times the macro's registers and those of all sixteen
tiles on their routed netlists and parasitics in one session. The clock
report of the macro's flow counts the macro's own registers on its
routed timing, and each tile's registers as the arrival at the tile's
clock pin plus the tile's own pin-to-register range (120.6 to 149.1 ps
at SS, from the tile's clock report), so it reads lower. Sign-off's
figure counts the registers at the macro's ports.

## Release 1.0

Release 1.0 was judged on the build of `signoff-clean-3`: the clean
`make signoff` of commit `e1ef8a5`, followed on the same build by
`make handoff` and its SDC check. Since `fea96b4` that commit changed no
RTL, constraint, layout stage or sign-off configuration, only the
post-process of the macro's abstract, the hand-off rules, the sign-off
job count, the `release` target and documents. No tag is kept in the
repository; the commits after it add only this record and the documents.
The release runs ran beside `make signoff` on the same build, each once
its level's layout was complete; neither writes into the layouts. The
record is `runs/release_1.rst`.

| Item | Result | Run |
|---|---|---|
| Clean clone, `make signoff` at `e1ef8a5` | exit 0 after 3 h 40 min; SIGNOFF PASS at both levels (tile 27 checks passed and the lock not applicable in `tile-sign-13b`, macro 30 in `top-sign-19b`), every recorded figure equal; flat timing, model comparison, reference, reset, SLVT share, pin match and scan pass | `signoff-clean-3` |
| Tile release (`--release`) | SIGNOFF PASS, 28 checks, figures equal to the record | `tile-release-15` |
| Macro release (`--release`) | SIGNOFF PASS, 30 checks, figures equal to the record; drc with no judged marker in 209 of 1045 windows, routing with no marker | `top-release-1` |
| Hand-off views (`make handoff`) | all 18 files and `MANIFEST`, written at `e1ef8a5` with a clean tree | `handoff-2` |
| LEF abstract check | PASS: outline, 1159 signal pins on M4 and M5, obstructions on M1 to M7, VDD and VSS on M8 and M9 | `handoff-2` |
| Exchange pin match | PASS: 112 pairs at identical offsets on M4 | `handoff-2` |
| Stand-alone SDC against the project's | PASS: equal setup and hold slack on every timed port, func and shift at SS and FF (largest difference 0.0 ps); a 10 ps change of one budget is caught alone | `handoff-2` |
| Model comparison of the Liberty views | PASS at SS, TT and FF: macro 4288 arcs, worst 2.14, 1.83 and 1.50 ps; tile 980 arcs, worst 1.75, 3.11 and 1.36 ps (limit 10 ps) | `signoff-clean-3` |
| Balancing figure | 434.0 ps SS, 329.1 ps TT, 274.9 ps FF at the `clk` reference register | `handoff-2` |
| GDS check | FAIL: every tile and memory is placed, but the kit has no layout of the two memories, so their cells are empty | `handoff-2` |

So both levels sign off, and the model comparison and the pin match
pass, which is the specification's bar for the release. Open at the
release are the memories' layout in the GDS (the kit ships none) and the
weaknesses below.

The planned size of about 340,000 cells as placed was an estimate.
`TAPS` = 3 is nearest to it: the macro holds 348,947 cells after
placement and 375,969 as routed, taps counted (runs `tile-13` and
`top-19`). With each tile scaled by its synthesized size at the first
synthesis (`runs/sizing.rst`) and the top unchanged, `TAPS` = 2 would
give about 270,000 cells after placement and 293,000 as routed, and
`TAPS` = 4 about 403,000 and 432,000. The corrected size of the
design is therefore 349,000 cells after placement and 376,000 as
routed.

## Known weaknesses

- A warm restart taken while a tile adapts can see a few updates of
  symbols decided before the restart land after its hold ends, so the
  restored taps can differ by a few steps. The interface allows it, and
  the bench restarts with adaptation off.
- The frequency term of the phase update, `rnd(f, 6)`, drops the
  fraction of `f`, so the loop settles with a small static phase error.
- Six mutants survive with reasons in `tb/README.rst`: a 32-bit counter's
  bit 27, resets and flags that no port shows, and the live phase read.
- The port budgets count from a named register at each corner, the one
  nearest the mean clock arrival on sign-off's own parasitics
  (`constraints/*_reference_corners.tcl`), and the layout stages from
  one register for all corners, which lies up to 5.7 ps from the
  macro's means (run `top-19`). A new layout needs the corner registers
  renewed (`make port-reference`) before sign-off, or its `sdc` check
  fails; `make check-reference` says when.
- On the same reference register, sign-off's timer captures an
  output's setup at the register's late arrival and its hold at the
  early one, without common-path credit, while the flow's timer
  captures setup at the early arrival and credits the common path. The
  flow therefore reads the macro's exchange outputs 25 to 45 ps worse
  than sign-off and its exchange inputs up to 10 ps better (run
  `top-19`, record `runs/eq_top_7.rst`). Sign-off's reading governs; no
  check fails on it.
- The router's hold repair pads some paths by two to three times their
  need, and its last pass pads ends that meet hold narrowly. The ECO
  stage gives padding back on setup misses twice; the exchange outputs
  are kept out of it and padded on purpose.
- The kit ships no layout for the memories, so the macro's GDS holds
  them as empty cells, and the hand-off's GDS check fails on them.
- Each memory counts in the drop at its Liberty view's power plus the
  specification's estimate (9.7 mW for a 64x64 memory), because sign-off
  adds `macro_mw` to the view. That is above the specification's 2.0 mW,
  so the drop figure is pessimistic.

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
| `make signoff` | every level to GDS, the whole sign-off of each, the macro's views, flat timing and the own checks |
| `make handoff` | GDS, LEF, Liberty, netlists, parasitics, SDCs, pin plan and clock latency report in `build/handoff/`, with their manifest and checks |
| `make handoff-check-sdc` | the stand-alone SDCs against the project's, port by port on the routed macro |
| `make release` | the release runs of sign-off at both levels on the build of `make signoff` |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

`build/` holds every generated file. It can be a link to a folder
elsewhere.

`make signoff TILE_SIGNOFF_RECORD=1 TOP_SIGNOFF_RECORD=1` also writes
both levels' figures to `runs/signoff.csv`, against which later whole
runs compare. After a layout change, `make port-reference
PORT_REFERENCE_RUN=<run> PORT_REFERENCE_SIGNOFF_eq_top=<sign-off run>`
names anew the registers that the port budgets count from, on the
parasitics of a sign-off run of that layout (its timing group is
enough), and `make check-reference` judges them.

Last `make signoff` from a clean clone, with an empty HOME and an empty
build folder: run `signoff-clean-3` on commit `e1ef8a5`, with no record
option and no manual step. It ran 3 h 40 min, with the release runs
beside it, and ended with exit 0: SIGNOFF PASS at both levels with every
figure equal to `runs/signoff.csv`, and every own check passing. The
run before it, `signoff-clean-2` on `fea96b4` with both record options,
rebuilt both DEFs byte for byte as `tile-13` and `top-19` and wrote the
record. CI (`make -k ci` in a clean clone with an empty HOME) passed on
commits `e1ef8a5` and `d378cb6` in 39 and 33 minutes.
