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

Release 1.1 is the current release: release 1.0 with the phase loop
ECO, which keeps the fractions that 1.0's phase and frequency updates
dropped. The macro keeps the layout, pins and abstract of 1.0; each of
its sixteen tiles is the routed 1.0 tile edited cell by cell. Its RTL,
model, specification and bench changes are patches in `eco/` on the
release 1.0 sources, which stay in `rtl/`, `model/`, `tb/` and
`doc/plan.rst` so that make rebuilds the 1.0 layouts that the ECO
starts from. `make eco-tree` writes the patched sources, among them the
1.1 specification, to `build/eco/tree/`. Section Release 1.1 gives the
fault, the change and every figure against 1.0's; the record is
`runs/release_1_1.rst`.

Release 1.1 is judged on one clean `make signoff` of commit `fe07c01`
(run `signoff-clean-6`: a fresh clone with an empty HOME and an empty
build folder, no manual step, exit 0 after 1 h 41 min). The whole
sign-off of the ECO'd tile gives SIGNOFF PASS with 28 checks passed,
the lock and `frozen` among them (`tile-sign-eco-1`), and the macro's
gives SIGNOFF PASS with 29 (`top-sign-eco-1`): drc with no judged
marker in 209 of 1045 windows, routing and LVS with no fault, drop,
electrical, slack, sdc, clocks, mutants, the goals and levels, which
reads the tile's PASS. Flat timing, the clock reports, the model
comparison, the reference check, the four-state reset, SLVT share, pin
match, scan shift through all chains of both levels and the abstract
check pass in the same run. On that build the release runs pass at both
levels, drc passes in two more draws of windows, and `make handoff`
writes every hand-off view; its GDS check fails on the memories, which
the kit ships without layout, as in 1.0 (section Release 1.1). `signoff/pending` is
empty. What stays open is listed at the end of section Release 1.1.

Release 1.0 is commit `e1ef8a5`, the commit that its hand-off manifest
names; no tag is kept in the repository. Its record follows in section
Release 1.0. The RTL is frozen at commit `b24bfd3`; a later RTL change
needs a reason from a report, a review or a failing test, named in its
commit message, and comes as a patch in `eco/`.

The table gives each target against its measured figure at release 1.1
and at release 1.0, and the runs that made them. Release 1.1's figures
come from the clean run `signoff-clean-6` (its whole sign-off runs
`tile-sign-eco-1` and `top-sign-eco-1`, the flow's reports, flat timing,
the clock reports and the own checks). Release 1.0's are those of its
layouts `tile-13` and `top-19`, read again in `signoff-clean-3`.

| Target | Limit | Release 1.1 | Release 1.0 | Run of 1.1 |
|---|---|---|---|---|
| Throughput | 16 symbols per cycle | 16.000 | 16.000 | bench `test=workload` in `top-sign-eco-1` |
| Settled phase error under a constant frequency offset | mean within 1 phase step on every tile | -0.03 to +0.07 step | -6.46 to -5.46 steps (fails) | `phase-error-2` (1.0: `phase-error-1`) |
| Tile setup at SS, func | slack >= 0 at 714 ps | +7.4 ps | +10.0 ps | `tile-sign-eco-1` |
| Tile hold at FF | slack >= 0 | +12.4 ps | +12.5 ps | `tile-sign-eco-1` |
| Macro setup at SS, func | slack >= 0 at 714 ps | +15.0 ps (sign-off) | +12.1 ps (sign-off) | `top-sign-eco-1` |
| Macro hold at FF | slack >= 0 | +7.8 ps (sign-off) | +7.8 ps (sign-off) | `top-sign-eco-1` |
| Flat timing across both levels | slack >= 0 | setup +1.4 ps at SS, +97.7 ps TT, +150.4 ps FF; hold +10.3 ps at FF; shift mode met | setup +4.2, +99.7, +151.9 ps; hold +10.3 ps | flat timing of `signoff-clean-6` |
| Two abutted copies | slack >= 0 | setup +99.2 ps at SS, hold +124.4 ps at FF | +99.2 ps, +124.5 ps | flat timing of `signoff-clean-6` |
| `aclk` 0 to 100 ps after `clk` | slack >= 0 at both ends | setup +5.8 ps (0 ps) and +11.5 ps (100 ps) at SS, hold met | the same | flat timing of `signoff-clean-6` |
| Insertion delay | at most 650 ps | 492.3 ps at SS over every register (flat timing); the clock report gives 469.9 ps | 492.3 ps; 465.7 ps | flat timing and clock report of `signoff-clean-6` |
| Skew over every register | at most 120 ps | 58.3 ps at SS (flat timing); the clock report gives 40.9 ps, sign-off 38.2 ps | 60.7 ps; 39.4 ps; 38.1 ps | flat timing and clock report of `signoff-clean-6`, `top-sign-eco-1` |
| Columns 0 and 7 clock pins | within 15 ps | 1.9 ps at SS | 1.9 ps | clock report of `signoff-clean-6` |
| Macro left- against right-edge exchange registers | within 30 ps | 3.4 ps at SS, 2.9 TT, 2.7 FF | the same | flat timing of `signoff-clean-6` |
| Tile left against right exchange group | within 10 ps | -0.3 ps at SS, -0.1 TT, +0.1 FF (left mean minus right mean) | the same (given as 0.3, 0.1, 0.1 in magnitude) | tile clock reports of `signoff-clean-6` (1.0 read again on the same build) |
| Tile drop | at most 0.5% | 0.085% VDD, 0.079% VSS | 0.081%, 0.079% | `tile-sign-eco-1` |
| Macro drop | at most 2.0% | 1.08% VDD, 1.05% VSS, at 272.7 mW | the same | `top-sign-eco-1` |
| Router violations | 0 | tile 0; macro 0 in sign-off's routing check | 0; 0 | `tile-sign-eco-1`, `top-sign-eco-1` |
| DRC deck | no class beyond a stock block's | tile 0 judged markers in 36 of 49 windows; macro 0 judged markers in 209 of 1045 windows, and 0 in two more draws of 209 windows (seeds 1 and 2) | tile 0; macro 0 in 209 of 1045 | `tile-sign-eco-1`, `top-sign-eco-1`, `top-drc-seed-1`, `top-drc-seed-2` |
| Port buffers | every switching port | 0 ports without a buffer (the macro's netlist is 1.0's) | 0 | `top-sign-eco-1` |
| SLVT share | at most 28% | tile 18.27%, macro top 11.13%, all levels 17.43% | 17.80%, 11.13%, 17.00% | `check-vt` in `signoff-clean-6` |
| Liberty against routed STA | within 10 ps | tile 1.75 ps SS, 2.92 TT, 1.44 FF; macro 2.25 ps SS, 1.85 TT, 1.52 FF (every port arc) | tile 1.75, 3.11, 1.36; macro 2.14, 1.83, 1.50 | `check-models` in `signoff-clean-6` |
| Port budget reference | nearest the mean at each corner | within 1 ps of the nearest register at both levels; sdc check passes | the same | `check-reference` in `signoff-clean-6`, `top-sign-eco-1` |
| Exchange pins of the LEFs | identical offsets and layers | macro 112 pairs, tile 56 pairs, on M4 at identical offsets | the same | `check-pins` in `signoff-clean-6` |
| Scan | every chain shifts | tile 4 chains (2657 flops, the 35 new ones in chains 0 to 3), macro 36 chains (48,311 flops) | 4 and 36 chains | `check-scan` in `signoff-clean-6` |
| Outline | at most 103,500 um2 (goal), about 3:1 | 549.504 x 188.190 um (2.92:1), 103,411 um2 | the same | `top-sign-eco-1` goals |
| Tile outline | at most 3,660 um2 (goal) | 60.48 um square, 3,657.8 um2 | the same | `tile-sign-eco-1` goals |
| Cells as placed | about 340,000 | 348,947 after placement (1.0's placement, kept); 16 x 20,931 + 44,881 = 379,777 as routed | 348,947; 375,969 | `tile-sign-eco-1`, `top-sign-eco-1` |
| Power | no limit | tile 10.36 mW, macro 272.67 mW at TT | 10.14 mW, 272.66 mW | `tile-sign-eco-1`, `top-sign-eco-1` |
| Line and branch coverage | at least 90% | tile 96.9% and 96.0%, macro 98.5% and 97.5% | macro 98.5% and 97.5% | `tile-sign-eco-1`, `top-sign-eco-1` |
| Mutants | 26 of 30, 14 of 20 in control | tile 96.7% and 95.0%, macro 96.7% and 85.0% | the same | `tile-sign-eco-1`, `top-sign-eco-1` |
| Equivalence of the final netlists | proved | the ECO'd tile's routed netlist proved against a fresh synthesis of the 1.1 RTL (`make eco-tile-equiv`, and `equiv`: 2657 of 2657 registers, 92 of 92 outputs); against the RTL (`rtl`) 2176 of 2657 register next states proved, and 481 of 8063 compare points (`u_back_rotate`) on 64 runs of 20,000 random cycles; the macro proved in full by both checks, tiles at their pins | `equiv` proved; `rtl` 473 of 7958 points on random cycles | `signoff-clean-6`, `tile-sign-eco-1`, `top-sign-eco-1` |

Some figures of 1.1 are worse than 1.0's, all within their limits.
Most follow from one cause: the ECO's incremental routing changed the
wires of 72 of the tile's 126 clock nets (their extracted capacitance
differs from 1.0's), the root net among them, whose capacitance rose
from 9.4 to 11.9 fF, so every register of the tile is
clocked about 3 ps later than in 1.0 (tile clock report at SS: mean
154.8 ps against 151.3 ps from the tile's clock pin, right-edge
exchange group 156.1 against 152.9 ps). Inside the tile that is common
to launch and capture; at the tile's ports it takes margin from outputs
and gives it to inputs. Flat timing's worst setup at SS stays on the
same path as in 1.0, from an exchange register of `u_tile_y7` to the
macro output `xr_dout[41]`, cell for cell with equal delays; its launch
clock arrives 2.8 ps later (485.1 against 482.3 ps), so its slack fell
from +4.2 to +1.4 ps (by 2.0 ps at TT and 1.5 ps at FF). The macro's
sign-off setup slack rose by 2.9 ps for the same reason: its worst path,
from `xr_din[34]` into `u_tile_y7`, is captured later. The clock
report's largest insertion rose by 4.2 ps and its skew by 1.5 ps, as
the tile's pin to register range moved from 120.6 to 149.1 ps to 123.0
to 153.0 ps. The ECO did not hold the clock nets' routes fixed; that is
listed as open below. The tile's own setup slack at sign-off fell by
2.6 ps at SS: its worst path, from `rst_n` through 1.0 cells to a
frequency step register, now also drives the ECO's isolation buffers,
and the 35 new flops load 18 of the tile's clock leaves. The tile grew
by 238 cells (242 added, 4 removed), its power by 0.22 mW (2.2%) and its
drop by 0.004 points; the all-levels SLVT share rose by 0.43 points, as
the ECO's repair used SLVT cells; and the model comparison's worst arc
grew by 0.11 ps for the macro at SS and 0.08 ps for the tile at FF.

Insertion delay and skew are judged over every register by flat
timing, which times the macro's registers and those of all sixteen
tiles on their routed netlists and parasitics in one session. The clock
report of the macro's flow counts the macro's own registers on its
routed timing, and each tile's registers as the arrival at the tile's
clock pin plus the tile's own pin-to-register range (123.0 to 153.0 ps
at SS in 1.1, 120.6 to 149.1 ps in 1.0, from the tile's clock report),
so it reads lower. Sign-off's figure counts the registers at the
macro's ports.

## Release 1.1

Release 1.1 is commit `fe07c01`, the commit that its hand-off manifest
names, judged on the build of the clean `make signoff` run
`signoff-clean-6` of that commit, followed on the same build by the
release runs, `make handoff` and `make handoff-diff`. The commits after
it add the record of its figures (`runs/signoff.csv`), the wording of
the hand-off difference's reasons for the SDCs (`eco/handoff_1_1.txt`,
read by `make handoff-diff` alone) and documents; none is read by a
layout stage or a sign-off run.

Under a constant carrier frequency offset release 1.0 settles 5.5 to
6.5 phase steps off on every tile (run `phase-error-1`), against the bar
of one step that the fixed-point path allows (specification, section
3.10). The frequency step `rnd(pd, mu_freq)` drops its fraction and
rounds the detector's ties up, and the phase update drops the fraction
of `f`. Keeping the fraction of `f` alone, as first planned, leaves the
same error in the model. Release 1.1 keeps both fractions in 6-bit
accumulators whose registered carries take the place of 1.0's rounding
bits (specification, section 3.5), and every tile settles within
0.07 step (run `phase-error-2`). `make eco-fault` shows the test failing
on the 1.0 RTL, and only there.

The ECO (`flow/eq_tile/phase_eco.tcl`, edits from `phase_eco.py`) works
on the routed 1.0 tile as cell-level edits. It adds 242 logic cells (95
cells of new logic, 35 new flops, 34 buffers that keep the new loads off
routed nets and 78 cells of repair), changes the Vt of 7 routed cells,
removes the 4 cells that computed 1.0's frequency rounding bit, and
moves the carry inputs of the two 1.0 adders to the new carry registers.
The new flops hang on existing leaves of the clock tree, at most two a
leaf, and join the four scan chains (8, 18, 6 and 3 of them); the new
cells are placed in free sites and routed incrementally. Every 1.0 cell
keeps its place; sign-off's `frozen` check passes against the 1.0 DEF,
and the layout difference (`make eco-diff`) finds no cell moved or
resized and no connection changed outside the ECO. The edited netlist
is proved equivalent to a synthesis of the 1.1 RTL.

![The ECO over the routed 1.0 tile: 242 cells added (red), most of them beside the phase loop near the bottom edge, 4 removed (blue), 7 with another Vt (yellow), and the 2 um band of the abstract (green)](doc/img/eq_tile_eco.png)

The picture is written by `make eco-tile` (`flow/lib/eco_picture.py`)
from the 1.0 and the 1.1 DEF of `signoff-clean-6`; the file in
`doc/img/` is a copy.

| Item | Result | Run |
|---|---|---|
| Clean clone, `make signoff` at `fe07c01` | exit 0 after 1 h 41 min; SIGNOFF PASS at both levels (tile 28 checks, the lock and `frozen` among them, in `tile-sign-eco-1`; macro 29 in `top-sign-eco-1`), figures recorded; fault on 1.0, ECO equivalence, layout difference, flat timing, clock reports, model comparison, reference, reset, SLVT share, pin match, scan and abstract check pass | `signoff-clean-6` |
| The 1.0 layouts that the ECO starts from | rebuilt from committed files; the tile's and the macro's DEF have the SHA-256 of `rebuild-1` (`846e6aca...`, `8d9aa548...`), the rebuild of `e1ef8a5` whose recorded figures equal release 1.0's | `signoff-clean-6` |
| Settled phase error test on the 1.0 RTL | fails on all 16 tiles, and no other bench run fails | `make eco-fault` in `signoff-clean-6` |
| Layout difference of the ECO'd tile against 1.0 | PASS: outline, rows, tracks, 250 pins and both supply nets equal; 242 logic cells added, 4 removed, 0 moved, 0 resized, 7 to another Vt; 98 nets rewired, 0 outside the ECO; a bad DEF rejected | `make eco-diff` in `signoff-clean-6` |
| Equivalence of the ECO'd tile | proved against a fresh synthesis of the 1.1 RTL | `make eco-tile-equiv` in `signoff-clean-6` |
| Tile release (`--release`) | SIGNOFF PASS, 29 checks, record 18 of 18 equal | `tile-release-eco-1` |
| Macro release (`--release`) | SIGNOFF PASS, 30 checks, record 19 of 19 equal; drc with no judged marker in 209 of 1045 windows, routing with no fault | `top-release-eco-1` |
| Macro drc, seeds 1 and 2 | drc PASS in each, no judged marker in 209 of 1045 windows (a run with `--only` ends in SIGNOFF PARTIAL) | `top-drc-seed-1`, `top-drc-seed-2` |
| Hand-off views (`make handoff`) | all 18 files and `MANIFEST`, written at `fe07c01` with a clean tree; LEF abstract PASS, pin match PASS (112 pairs on M4); GDS check FAIL, as in 1.0 (the memories' cells are empty) | `handoff-4` |
| Hand-off against 1.0 (`make handoff-diff`) | PASS: LEF, pin plan, macro netlist and parasitics and the hand-off README equal; GDS, tile netlist and parasitics, Liberty, clock latency report changed, each with its reason; the six SDCs differ from a rebuild of the 1.0 hand-off only in the header comment's path and, at SS and FF, in the order of two equal derate lines; a changed LEF rejected | `handoff-4`, `handoff-5` |
| Stand-alone SDCs against the project's, on the 1.1 macro | PASS: equal setup and hold slack on every timed port, func and shift at SS and FF (largest difference 0.0 ps); a 10 ps change of one budget is caught alone | `handoff-4` |
| Abstract band check (`make eco-abstract`) | PASS: no wire of the macro within 0.05 um of a region that only the 1.1 tile abstract covers, in 16 placements; a bad abstract rejected | `signoff-clean-6` |

The manifest of the 1.1 hand-off is kept in `runs/release_1_1_manifest.txt`,
so that a later release compares against it.
The test command (`.ci/run`, that is `make -k ci`, in a fresh clone with
an empty HOME) passed on `fe07c01` in 24 min, on `7d2097b` in 30 min
and on `c66e398` in 28 min.

Open at release 1.1:

- The tile's abstract is not the same as 1.0's, as the plan for the
  ECO required. It keeps every pin, the outline and the supply shapes,
  but 24 obstruction shapes within 2 um of the bottom edge differ, since
  two nets that the new logic reads (a decode of tap writes and the
  inverse of bit 5 of `f`) have no copy outside that band and the router
  joins them there. The macro was routed against 1.0's abstract and was
  not laid out again. `make eco-abstract` places the regions that only
  the 1.1 abstract covers (on M2, M3, M4, V2 and V3) in all sixteen
  tiles: the nearest wire of the macro is 0.054 um away on M3 (tile 7),
  0.456 um on M4 and 0.540 um on M2, against the largest spacing of
  0.04 um that the kit's rules give these layers; a first try with a
  halo of 0.1 um listed that M3 wire. Sign-off's trace and rule deck of
  the 1.1 macro's GDS pass. A chip reads only the macro's LEF, which is
  equal to 1.0's.
- The ECO's incremental routing changed the wires of 72 of the tile's
  126 clock nets, the root net among them, where a functional ECO would
  keep the clock tree's routes as they were and route only the new leaf
  connections. Every register of the tile is clocked about 3 ps later
  than in 1.0; timing at both levels and flat still passes, but the
  macro's output budget on `xr_dout[41]` is left with +1.4 ps at SS in
  flat timing.
- The macro's 1.1 sign-off reads 1.0's macro DEF itself, so it has no
  `[frozen]` table; that the macro is not laid out again rests on its
  flow and inputs being 1.0's and on the hand-off difference (LEF,
  netlist, parasitics and pin plan equal to 1.0's).
- The hand-off's GDS check fails as in 1.0: the kit ships no layout of
  the memories, so their cells are empty.
- The hand-off's `README.rst` says that `make handoff` writes
  `build/handoff/`, which is where release 1.0's hand-off goes
  (`make handoff-1.0`); release 1.1's goes to `build/eco/view/handoff/`.
  The file is kept equal to 1.0's so that a rebuild of the 1.0 hand-off
  still matches its manifest.
- The hand-off manifests compare files by SHA-256, and the GDS header
  carries the date it was written, so a GDS written again never matches
  its manifest. A rebuild of the 1.0 hand-off on the 1.1 build
  (`handoff-5`) matched release 1.0's manifest in 15 of 18 files: the
  GDS differs by its date, and the TT SDCs at equal size in lines that
  were not read, since 1.0's files are not kept.
- The frequency fraction takes the step exactly for `mu_freq` up to 10
  (16QAM) or 11 (QPSK); above, its 6 bits round half up at 1/4096 step.
- The frequency carry keeps the flop and the name of 1.0's rounding bit,
  `u_phase_loop.freq_round`; equivalence pairs it with the RTL's
  `freq_carry` by function.
- The weaknesses of section Known weaknesses stand for 1.1 unless they
  name 1.0.

## Release 1.0

Release 1.0 was judged on the build of `signoff-clean-3`: the clean
`make signoff` of commit `e1ef8a5`, followed on the same build by
`make handoff` (now `make handoff-1.0`) and its SDC check. Since `fea96b4` that commit changed no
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

The items that stay open at release 1.1 are listed at the end of
section Release 1.1; the weaknesses below stand for both releases
unless they name one.

- A warm restart taken while a tile adapts can see a few updates of
  symbols decided before the restart land after its hold ends, so the
  restored taps can differ by a few steps. The interface allows it, and
  the bench restarts with adaptation off.
- Release 1.0 settles 5.5 to 6.5 phase steps off under a constant
  carrier frequency offset (run `phase-error-1`); release 1.1 corrects
  it. In 1.1 the frequency fraction takes the step exactly for
  `mu_freq` up to 10 (16QAM) or 11 (QPSK); above, its 6 bits round half
  up at 1/4096 step, a bias 64 times smaller than 1.0's.
- The bench's warm-restart check catches a phase write that does not set
  the phase fraction to half a step, or keeps its carry, only on tiles
  whose fraction crosses a step before the snapshot (5 to 14 of 15 in
  case `qam16_train_dd`). In `test=reset_clk` the symbols from the
  snapshot command to `rst_n` are judged by their decisions, since a
  snapshot holds tile 0's tap updates, which the model does not model;
  1.0's exact check there passed by the data alone.
- The bench's restart timing constant equals the interface's formula
  (section 5.1) only at `TAPS` = 3, the one size the bench supports.
- Mutants that survive are listed with reasons in `tb/README.rst` for
  release 1.0: a 32-bit counter's bit 27, resets and flags that no port
  shows, and the live phase read. Release 1.1 leaves the same survivors at both levels (runs
  `tile-sign-eco-1` and `top-sign-eco-1`).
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
| `eco/` | release 1.1 as patches on the release 1.0 sources, and the expected hand-off difference |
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
| `make -k ci` | the test command: lock, design, bench, coverage and mutants at both levels of release 1.1, the phase error fault on release 1.0, both levels' flow at full size through detailed routing with equivalence and early sign-off, the tile's ECO through routing with its equivalence and layout difference, and the own checks with their bad inputs |
| `make all` | every result of both levels from the committed files, release 1.1 included |
| `make signoff` | release 1.1: the 1.0 layouts of both levels, the fault on 1.0, the tile's ECO with its equivalence and layout difference, the whole sign-off of both levels, the macro's views and flat timing, and the own checks |
| `make handoff` | the hand-off of release 1.1 (GDS, LEF, Liberty, netlists, parasitics, SDCs, pin plan and clock latency report) in `build/eco/view/handoff/`, with its manifest and checks |
| `make handoff-diff` | the hand-off of release 1.1 against the manifest of release 1.0, file by file, with the reason for each change |
| `make release` | the release runs of sign-off at both levels of release 1.1, on the build of `make signoff` |
| `make signoff-1.0`, `make handoff-1.0`, `make release-1.0` | the same for release 1.0 on its build; `make handoff-1.0` writes `build/handoff/` |
| `make handoff-check-sdc` | the stand-alone SDCs of release 1.0 against the project's, port by port on the routed macro |
| `make eco-fault` | the settled phase error test on release 1.0's RTL, which must fail there and only there |
| `make eco-tree` | the patched copy of the sources in `build/eco/tree/`, with the 1.1 specification, model, RTL, bench and cases |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

`build/` holds every generated file. It can be a link to a folder
elsewhere.

`make signoff ECO_TILE_SIGNOFF_RECORD=1 ECO_TOP_SIGNOFF_RECORD=1` also
writes both levels' figures of release 1.1 to `runs/signoff.csv`,
against which later whole runs compare (`TILE_SIGNOFF_RECORD` and
`TOP_SIGNOFF_RECORD` with `make signoff-1.0` for release 1.0). After a layout change, `make port-reference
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
