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

Release 1.2 is the current release: release 1.0 with the phase loop ECO,
whose phase and frequency fractions take every part that 1.0's updates
dropped, the frequency step exactly at every `mu_freq`. Release 1.1 kept
the frequency step in a 6-bit fraction, exact only up to `mu_freq` 10
(16QAM) or 11 (QPSK), and settled 7 to 43 phase steps off at
`mu_freq` 15; release 1.2 widens that fraction to 11 bits. The macro
keeps the layout, pins and abstract of 1.0; each of its sixteen tiles is
the routed 1.0 tile edited cell by cell. Its RTL, model, specification
and bench changes are patches in `eco/` on the release 1.0 sources,
which stay in `rtl/`, `model/`, `tb/` and `doc/plan.rst` so that make
rebuilds the 1.0 layouts that the ECO starts from. `make eco-tree`
writes the patched sources, among them the current specification, to
`build/eco/tree/`. Section Release 1.2 gives the fault, the change and
every figure; the record is `runs/release_1_2.rst`.

Release 1.2 is commit `1b3e4d3`, the commit that its hand-off manifest
names. It is judged on one clean `make signoff` of commit `92944bd` (run
`signoff-clean-9`: a fresh clone with an empty HOME and an empty build
folder, both record options), whose design, constraint and flow files
are those of `1b3e4d3`; the commits between change documents, run
records, the bench notes, the picture and the reasons of the expected
hand-off difference. The run ended with exit 0 after 1 h 51 min. In it the
tile's whole sign-off gives SIGNOFF PASS with 28 checks passed, the
lock and `frozen` among them (`tile-sign-eco-5`), and the macro's whole
sign-off, which reads that run for the tile's power and verdict, gives
SIGNOFF PASS with 29 checks passed (`top-sign-eco-4`), among them drc
with no judged marker in 209 of 1045 windows, routing and LVS with no
fault, drop, power, electrical, slack, sdc, clocks, mutants, `levels`
and the goals. The faults on releases 1.0 and 1.1, the ECO's
equivalence and layout difference, flat timing, the clock reports, the
model comparison, the reference check, the four-state reset, SLVT
share, pin match, scan shift through all chains of both levels, the
abstract band check and the proof of the tile's surviving mutant pass
in the same run. A second clean `make signoff`, of commit `166297f`,
whose specification patch carries the corrected section 3.10, ended the
same way, with exit 0 after 1 h 49 min and every recorded figure equal
(`signoff-clean-10`). The release runs on the build of `signoff-clean-9` give SIGNOFF PASS at both levels with every recorded figure equal (`tile-release-eco-4`, 29 checks, 18 of 18; `top-release-eco-1`, 30 checks, 19 of 19), and `make handoff` and `make handoff-diff` at `92944bd` give the checks of every release (`handoff-1-3`). `signoff/pending` is empty. Commit
`cdc0122` then corrected section 3.10 of the specification, in words
alone (the patched RTL, model and cases are unchanged). The first
candidate of 1.2, commit `6e60f8f`, passed sign-off at both levels but
failed the abstract band check; the ECO stage now keeps the tile's band
at the outline as 1.0 drew it (section Release 1.2).
What stays open is listed at the end of section Release 1.2.

Release 1.0 is commit `e1ef8a5` and release 1.1 commit `fe07c01`, the
commits that their hand-off manifests name; no tag is kept in the
repository. Their records follow in sections Release 1.1 and Release
1.0. The RTL is frozen at commit `b24bfd3`; a later RTL change needs a
reason from a report, a review or a failing test, named in its commit
message, and comes as a patch in `eco/`.

The table gives each target against its measured figure at release 1.2
and at release 1.1, and the runs that made them. Release 1.2's figures
come from the clean run `signoff-clean-9` (the whole sign-offs
`tile-sign-eco-5` and `top-sign-eco-4`, the flow's reports, flat timing,
the clock reports and the own checks). Release 1.1's come from
`signoff-clean-6`; release 1.0's are in section Release 1.1.

| Target | Limit | Release 1.2 | Release 1.1 | Run of 1.2 |
|---|---|---|---|---|
| Throughput | 16 symbols per cycle | 16.000 | 16.000 | bench `test=workload` in `top-sign-eco-4` |
| Settled phase error under a constant frequency offset | mean within 1 phase step on every tile | within 0.47 step in both formats, adaptation off, at the lowest `mu_freq` at which the loop settles and at 15 (cases `settle_*`, offsets of +-0.01 to +-0.77 step per symbol, `mu_phase` 4 at the lowest `mu_freq` and 7 at 15): QPSK -0.01 to +0.01 (`mu_freq` 2), -0.24 to +0.35 (15); 16QAM -0.47 to +0.30 (3), -0.35 to +0.19 (15); QPSK -0.03 to +0.07 at `mu_freq` 8 and `mu_phase` 5 (case `cfo`, offsets 0 to 3.7 step per symbol). `mu_freq` 0 and 1 do not settle, and 16QAM with adaptation on needs `mu_phase` 5 (section Known weaknesses) | -0.03 to +0.07 at `mu_freq` 8; at 15, -42.80 to +25.45 (QPSK) and -20.80 to +18.90 (16QAM): fails | `phase-error-5` (1.1: `make eco-fault-1-1` in `signoff-clean-9`) |
| Tile setup at SS, func | slack >= 0 at 714 ps | +6.3 ps | +7.4 ps | `tile-sign-eco-5` |
| Tile hold at FF | slack >= 0 | +6.9 ps | +12.4 ps | `tile-sign-eco-5` |
| Macro setup at SS, func | slack >= 0 at 714 ps | +16.8 ps (sign-off) | +15.0 ps (sign-off) | `top-sign-eco-4` |
| Macro hold at FF | slack >= 0 | +7.8 ps (sign-off) | +7.8 ps (sign-off) | `top-sign-eco-4` |
| Flat timing across both levels | slack >= 0 | setup +5.8 ps at SS (the `aclk` crossing), +106.9 ps TT, +155.4 ps FF; hold +8.0 ps at FF; shift mode met | setup +1.4 ps at SS, +97.7 ps TT, +150.4 ps FF; hold +10.3 ps at FF; shift mode met | flat timing of `signoff-clean-9` |
| Two abutted copies | slack >= 0 | setup +116.8 ps at SS, hold +119.4 ps at FF | setup +99.2 ps at SS, hold +124.4 ps at FF | flat timing of `signoff-clean-9` |
| `aclk` 0 to 100 ps after `clk` | slack >= 0 at both ends | setup +5.8 ps (0 ps) and +11.5 ps (100 ps) at SS, hold met | setup +5.8 ps (0 ps) and +11.5 ps (100 ps) at SS, hold met | flat timing of `signoff-clean-9` |
| Insertion delay | at most 650 ps | 492.3 ps at SS over every register (flat timing); the clock report gives 469.8 ps | 492.3 ps (flat timing); 469.9 ps (clock report) | flat timing and clock report of `signoff-clean-9` |
| Skew over every register | at most 120 ps | 58.9 ps at SS (flat timing); the clock report gives 41.4 ps, sign-off 38.4 ps | 58.3 ps (flat timing); 40.9 ps (clock report), sign-off 38.2 ps | flat timing and clock report of `signoff-clean-9`, `top-sign-eco-4` |
| Columns 0 and 7 clock pins | within 15 ps | 1.9 ps at SS | 1.9 ps at SS | clock report of `signoff-clean-9` |
| Macro left- against right-edge exchange registers | within 30 ps | 3.4 ps at SS, 2.9 TT, 2.7 FF | 3.4 ps at SS, 2.9 TT, 2.7 FF | flat timing of `signoff-clean-9` |
| Tile left against right exchange group | within 10 ps | -0.3 ps at SS, -0.0 TT, +0.1 FF (left mean minus right mean) | -0.3 ps at SS, -0.1 TT, +0.1 FF | tile clock reports of `signoff-clean-9` |
| Tile drop | at most 0.5% | 0.083% VDD, 0.080% VSS | 0.085% VDD, 0.079% VSS | `tile-sign-eco-5` |
| Macro drop | at most 2.0% | 1.08% VDD, 1.06% VSS, at 278.1 mW with each tile at its own run's 10.43 mW | 1.08% VDD, 1.05% VSS, at 272.7 mW with each tile at 10.09 mW | `top-sign-eco-4` |
| Router violations | 0 | tile 0; macro 0 in sign-off's routing check | tile 0; macro 0 | `tile-sign-eco-5`, `top-sign-eco-4` |
| DRC deck | no class beyond a stock block's | tile 0 judged markers in 36 of 49 windows; macro 0 judged markers in 209 of 1045 windows, and 0 in two more draws of 209 windows (seeds 1 and 2) | tile 0 judged markers in 36 of 49 windows; macro 0 in 209 of 1045 windows, and 0 in two more draws | `tile-sign-eco-5`, `top-sign-eco-4`, `top-drc-seed-5`, `top-drc-seed-6` |
| Port buffers | every switching port | 0 ports without a buffer (the macro's netlist is 1.0's) | 0 | `top-sign-eco-4` |
| SLVT share | at most 28% | tile 18.88%, macro top 11.13%, all levels 17.96% | tile 18.27%, macro top 11.13%, all levels 17.43% | `check-vt` in `signoff-clean-9` |
| Liberty against routed STA | within 10 ps | tile 3.40 ps SS, 3.81 TT, 1.90 FF; macro 2.38, 1.86, 1.58 (every port arc) | tile 1.75 ps SS, 2.92 TT, 1.44 FF; macro 2.25, 1.85, 1.52 | `check-models` in `signoff-clean-9` |
| Port budget reference | nearest the mean at each corner | within 0.01 ps of the nearest register at both levels, the tile's registers named anew for 1.2; sdc check passes | within 1 ps at both levels; sdc check passes | `check-reference` in `signoff-clean-9`, `tile-sign-eco-5`, `top-sign-eco-4` |
| Exchange pins of the LEFs | identical offsets and layers | macro 112 pairs, tile 56 pairs, on M4 at identical offsets | macro 112 pairs, tile 56 pairs, on M4 | `check-pins` in `signoff-clean-9` |
| Scan | every chain shifts | tile 4 chains (2666 flops, 44 of them new), macro 36 chains (48,455 flops) | tile 4 chains (2657 flops), macro 36 chains (48,311 flops) | `check-scan` in `signoff-clean-9` |
| Outline | at most 103,500 um2 (goal), about 3:1 | 549.504 x 188.190 um (2.92:1), 103,411 um2 | the same | `top-sign-eco-4` goals |
| Tile outline | at most 3,660 um2 (goal) | 60.48 um square, 3,657.8 um2 | the same | `tile-sign-eco-5` goals |
| Cells as placed | about 340,000 | 348,947 after placement (1.0's placement, kept); 16 x 21,027 + 44,881 = 381,313 as routed | 348,947; 379,777 as routed | `tile-sign-eco-5`, `top-sign-eco-4` |
| Power | no limit | tile 10.43 mW, macro 278.12 mW at TT with each tile at 10.43 mW | tile 10.36 mW, macro 272.67 mW at TT (each tile at 10.09 mW) | `tile-sign-eco-5`, `top-sign-eco-4` |
| Line and branch coverage | at least 90% | tile 96.9% and 96.0%, macro 98.5% and 97.5% | tile 96.9% and 96.0%, macro 98.5% and 97.5% | `tile-sign-eco-5`, `top-sign-eco-4` |
| Mutants | 26 of 30, 14 of 20 in control | tile 96.7% and 95.0%, macro 96.7% and 85.0% | tile 96.7% and 95.0%, macro 96.7% and 85.0% | `tile-sign-eco-5`, `top-sign-eco-4` |
| Equivalence of the final netlists | proved | the ECO'd tile's routed netlist proved against a fresh synthesis of the 1.2 RTL (`make eco-tile-equiv`, and `equiv`: 2666 of 2666 registers, 92 of 92 outputs); against the RTL (`rtl`) 2185 of 2666 register next states proved, and 481 of 8090 compare points (`u_back_rotate`) on 64 runs of 20,000 random cycles with no difference; the macro proved in full by both checks (5803 registers, 441 outputs), tiles at their pins | tile: `equiv` 2657 of 2657 registers; `rtl` 2176 of 2657 next states proved and 481 of 8063 points on random cycles; macro proved in full | `signoff-clean-9`, `tile-sign-eco-5`, `top-sign-eco-4` |

Some figures of 1.2 are worse than 1.1's, all within their limits. The
tile's setup slack at sign-off fell from +7.4 to +6.3 ps and its hold at
FF from +12.4 to +6.9 ps; in the flow's own report the exchange
outputs' hold at FF ends at +0.2 ps, after their registers took SLVT.
The macro's sign-off setup slack rose from +15.0 to +16.8 ps, and its hold stayed at +7.8 ps. Flat setup at SS rose from +1.4 to +5.8 ps, where
the `aclk` crossing now binds, as the exchange registers' SLVT twin
lifted the path from `u_tile_y7`'s `xr_dout[13]` to the macro output
`xr_dout[41]`; the abutted pair's hold fell from +124.4 to +119.4 ps for
the same reason. The tile's mean clock insertion at SS rose from 154.8
to 155.5 ps, from the coupling of new wires to the clock nets (section
Release 1.2, open items). The model comparison's worst tile arc rose
from 1.75 to 3.40 ps at SS and from 2.92 to 3.81 ps at TT, and the
macro's by 0.13 ps at SS; the cause was not analysed. The all-levels
SLVT share rose by 0.53 points, the tile's by 0.61, mostly for the 56
exchange output registers. The tile's power rose from 10.36 to
10.43 mW, and with it the macro's, which now counts each tile at its
own run's power in place of the 10.09 mW of an early tile run.

Insertion delay and skew are judged over every register by flat
timing, which times the macro's registers and those of all sixteen
tiles on their routed netlists and parasitics in one session. The clock
report of the macro's flow counts the macro's own registers on its
routed timing, and each tile's registers as the arrival at the tile's
clock pin plus the tile's own pin-to-register range (122.1 to 152.7 ps
at SS in 1.2, 123.0 to 153.0 ps in 1.1), so it reads lower. Sign-off's
figure counts the registers at the macro's ports.

## Release 1.2

Release 1.2 is commit `1b3e4d3`, judged on the clean `make signoff`
run `signoff-clean-9` of commit `92944bd`, whose design, constraint and
flow files are those of `1b3e4d3` (section Status). The tile's and the macro's release runs ran on that build, and `make handoff` and `make handoff-diff` on a copy of it at `92944bd`.

Release 1.1 settled within 0.07 phase step on case `cfo`, which runs at
`mu_freq` 8 alone. Its frequency fraction kept 6 bits of
`64 * pd >> mu_freq` and rounded the rest half up, exact only up to
`mu_freq` 10 (16QAM) or 11 (QPSK). At `mu_freq` 15 it settles -42.8 to
+25.5 steps off in QPSK and -20.8 to +18.9 in 16QAM, against the bar of
one step (specification, section 3.10). Release 1.2 widens the fraction
to 11 bits, which holds `pd / 2**mu_freq` exactly at every `mu_freq` of
the field, since the detector is a multiple of 16 (section 3.5). The
loop keeps its 6 cycles. The settled error is now judged in each format
at the lowest `mu_freq` at which the loop settles (2 in QPSK, 3 in
16QAM) and at 15, on a line whose only impairment is noise, and every
tile lies within 0.47 step in all five cases (run `phase-error-4`).
`make eco-fault-1-1` shows the two cases at `mu_freq` 15 failing on the
1.1 RTL, and nothing else.

The ECO stage of 1.1 (`flow/eq_tile/phase_eco.tcl`, edits from
`phase_eco.py`) ran again on the routed 1.0 tile with the new RTL. It
adds 338 logic cells (139 cells of new logic, 44 new flops, 38 buffers
that keep the new loads off routed nets and 117 cells of repair),
changes the Vt of 117 routed cells, and removes the same 4 cells as
1.1. The new flops hang on existing leaves of the clock tree, at most
two a leaf and never on a fixed net, and join the four scan chains. The
last pass of the stage gives the SLVT twin to the cells of the setup
paths still short of 8 ps at SS, flops and the fixed port buffers
included, but not the clock gates and no cell within 2 um of the
outline, and to the 56 exchange output registers, whose paths to the
macro's ports only flat timing sees. The macro was routed against 1.0's abstract, which keeps the
tile's shapes in that band as drawn, so the new wires keep off the
band's free M5 tracks, where the macro routes (2,680 blockages during
the stage's routing), and the wires of 1.0's nets with wires in the
band, on setup paths within 20 ps at SS or on the clock tree stay as
they were. Every 1.0
cell keeps its place; sign-off's `frozen` check passes against the 1.0
DEF, the layout difference (`make eco-diff`) finds no cell moved or
resized and no connection changed outside the ECO, and the abstract
band check finds no macro shape near a new shape of the abstract. The
edited netlist is proved equivalent to a synthesis of the 1.2 RTL. The
macro's sign-off counts each tile at the power of its own release's
tile run.

![The ECO over the routed 1.0 tile: 338 cells added (red), most of them beside the phase loop near the bottom edge, 4 removed (blue), 117 with another Vt (yellow), the two columns of exchange output registers among them, and the 2 um band of the abstract (green)](doc/img/eq_tile_eco.png)

The picture is written by `make eco-tile` (`flow/lib/eco_picture.py`)
from the 1.0 and the 1.2 DEF of `signoff-clean-9`; the file in
`doc/img/` is a copy.

| Item | Result | Run |
|---|---|---|
| Clean clone, `make signoff` at `166297f` | exit 0 after 1 h 49 min: SIGNOFF PASS at both levels (28 and 29 checks), every recorded figure equal to `signoff-clean-9`'s, every other step passing | `signoff-clean-10` |
| Clean clone, `make signoff` at `92944bd` | exit 0 after 1 h 51 min: SIGNOFF PASS at both levels (`tile-sign-eco-5`, 28 checks; `top-sign-eco-4`, 29 checks); the faults on 1.0 and 1.1, ECO equivalence, layout difference, flat timing, clock reports, every own check, the abstract band check and the mutant proof pass | `signoff-clean-9` |
| Clean clone, `make signoff` at `ad352fe` | exit 2 after 4 h 6 min, on three steps: the tile's sign-off FAIL on `sdc` alone (`tile-sign-eco-3`), the macro's FAIL on `levels` alone, which read that run (`top-sign-eco-3`, 28 passed), and the own checks' reference check, on the same stale registers; the faults on 1.0 and 1.1, ECO equivalence, layout difference, flat timing, clock reports, the other own checks, the abstract band check and the mutant proof pass | `signoff-clean-8` |
| Settled phase error test on the 1.0 RTL | fails on all 16 tiles, and no other bench run fails | `make eco-fault` in `signoff-clean-9` |
| Settled phase error runs on the 1.1 RTL | the two cases at `mu_freq` 15 fail, nothing else; the check rejects the 1.2 RTL | `make eco-fault-1-1`, `make eco-fault-1-1-bad` in `signoff-clean-9` |
| Layout difference of the ECO'd tile against 1.0 | PASS: outline, rows, tracks, 250 pins and both supply nets equal; 338 logic cells added, 4 removed, 0 moved, 0 resized, 117 to another Vt; 110 nets rewired, 0 outside the ECO; a bad DEF rejected | `make eco-diff` in `signoff-clean-9` |
| Equivalence of the ECO'd tile | proved against a fresh synthesis of the 1.2 RTL | `make eco-tile-equiv` in `signoff-clean-9` |
| Abstract band check (`make eco-abstract`) | PASS: new regions of the abstract only on M3, M4, V2 and V3, none on M5 or an implant layer; the nearest macro shapes 0.463 um (M3) and 0.456 um (M4) away; a bad abstract rejected | `signoff-clean-9` |
| Back rotation mutant (`make check-mutant-back-rotate`) | PASS: bit 7 held at 1 proved equivalent to the original at its ports, register by register; bit 8 held at 1 rejected as not equivalent | `signoff-clean-9` |
| Tile release (`--release`) | SIGNOFF PASS, 29 checks, record 18 of 18 equal | `tile-release-eco-4` |
| Macro release (`--release`) | SIGNOFF PASS, 30 checks, record 19 of 19 equal; routing check 4567 s | `top-release-eco-1` |
| Hand-off views (`make handoff`) | 18 files with their manifest at `92944bd`, clean tree; lef abstract and pin match (112 pairs on M4) pass; gds cells fails on the two memories' empty cells, as in 1.0 (exit 2); 15 files equal release 1.2's manifest by SHA-256, and the GDS (date header) and the two SDC files at SS (equal size) differ | `handoff-1-3` |
| Hand-off against 1.0 (`make handoff-diff`) | PASS, 0 faults: LEF, macro netlist and parasitics, pin plan and README equal to 1.0's; the GDS, Liberty views, tile netlist and parasitics, SDC headers and clock latency report changed for their listed reasons; a changed LEF rejected | `handoff-1-3` |
| First candidate, `make signoff` at `6e60f8f` | exit 2 after 3 h 43 min, on the abstract band check alone: a new M5 shape of the tile's abstract 0.024 um from the macro's M5 wire of `net2221` over `u_tile_x1`, and new SLVT implant shapes in the band that the check cannot judge; SIGNOFF PASS at both levels (`tile-sign-eco-2`, `top-sign-eco-2`) | `signoff-clean-7` |

The manifest of the 1.2 hand-off is kept as `runs/release_1_2_manifest.txt`.

Open at release 1.2:

- The hand-off manifest of release 1.2 (`runs/release_1_2_manifest.txt`) was written at `1b3e4d3` on the build of `signoff-clean-8`. The views of `signoff-clean-9` equal it but for the GDS's date header and two SDC files at SS, which differ at equal size; the earlier files were not kept, so that difference was not read line by line.
- The ECO's incremental routing still moves wires of the routed tile's
  nets that are neither in the band, on a short setup path nor on the
  clock tree (1341 nets with new wires, all of them moved by the router,
  `make eco-diff`); their connections are unchanged.
- The ECO's routing gave new wires to the 22 of the tile's 137 clock
  nets that gained flops, and every other clock net keeps 1.0's wires,
  but new signal wires beside the clock nets add coupling: the root
  net's extracted capacitance is 10.6 fF against 9.4 fF in 1.0, and
  the tile's mean clock insertion at SS 155.5 ps against 151.3 ps.
  The exchange output registers take SLVT to keep the macro's flat
  output timing, which only flat timing judges. A keep-out beside the
  clock nets for the new wires would avoid the coupling and was not
  tried.
- The macro's 1.2 sign-off reads 1.0's macro DEF itself, so it has no
  `[frozen]` table; that the macro is not laid out again rests on its
  flow and inputs being 1.0's and on the hand-off difference (LEF,
  netlist, parasitics and pin plan equal to 1.0's).
- The hand-off's GDS check fails as in 1.0: the kit ships no layout of
  the memories, so their cells are empty.
- The hand-off's `README.rst` says that `make handoff` writes
  `build/handoff/`, which is where release 1.0's hand-off goes
  (`make handoff-1.0`); release 1.2's goes to `build/eco/view/handoff/`.
  The file is kept equal to 1.0's so that a rebuild of the 1.0 hand-off
  still matches its manifest.
- The hand-off manifests compare files by SHA-256, and the GDS header
  carries the date it was written, so a GDS written again never matches
  its manifest.
- The loop settles only from `mu_freq` 2 (QPSK) or 3 (16QAM), 16QAM
  with adaptation on needs `mu_phase` 5, and a 16QAM tile with a
  frequency offset below 0.005 step per symbol whose phase stands near
  an axis settles up to 2.65 steps off (section Known weaknesses).
- The weaknesses of section Known weaknesses stand for 1.2 unless they
  name an earlier release.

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

Release 1.1's targets against release 1.0, from `signoff-clean-6`
(release 1.0's figures are those of its layouts `tile-13` and
`top-19`, read again in `signoff-clean-3`):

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

The items that stay open at release 1.2 are listed at the end of
section Release 1.2; the weaknesses below stand for every release
unless they name one.

- A warm restart taken while a tile adapts can see a few updates of
  symbols decided before the restart land after its hold ends, so the
  restored taps can differ by a few steps. The interface allows it, and
  the bench restarts with adaptation off.
- Under a constant carrier frequency offset release 1.0 settles 5.5 to
  6.5 phase steps off (run `phase-error-1`), and release 1.1 up to 43
  steps off at `mu_freq` 15 (`make eco-fault-1-1`); release 1.2 settles
  within 0.47 step in every case (`phase-error-4`). The loop does not
  settle at `mu_freq` 0 or 1 in either format, whatever `mu_phase`
  (model runs: a spread of 256 to 296 steps in QPSK and 183 to 185 in
  16QAM, that of an unlocked loop), and in 16QAM at `mu_freq` 2 not on
  every tile (run `loop-probe-1`): the frequency path is then too fast
  for the loop's delay. In 16QAM with adaptation on and `mu_phase` 4,
  the joint tap and phase loop slips in bursts (model runs at an offset
  of 0.77 step per symbol, run `loop-probe-4`). Over 9,000 symbols, 15
  of 64 tile means lie beyond one step at `mu_freq` 3 (-2.92 to +3.52),
  1 of 64 at 4, 5 of 192 at 5, and 1 of 128 at 6 and at 8. Over 200,000
  symbols 4 of 32 still do at `mu_freq` 3 (-1.06 to +1.37), and the rest
  stay within 0.32 step. With `mu_phase` 5 every mean stays within 0.75
  step at `mu_freq` 3 to 5, and with adaptation off within 0.45 at
  `mu_freq` 3. Section 3.10 holds where the loop settles, and states
  both limits.
- In 16QAM a tile whose carrier has no frequency offset, or one below
  0.005 step per symbol, settles with a standing mean error that depends
  on where its phase stands against the I and Q axes. The cause is the
  rounding of the soft output, `rnd(p, 10)`: with the phase standing
  near an axis the noise no longer dithers it, and the inner points'
  error survives because the detector weights points by their
  amplitude, so the loop cancels the outer points' error alone. With
  adaptation off at `mu_freq` 8 and `mu_phase` 5, and start phases
  within 0.2 rad of an axis, 31 of 64 tile means lie beyond one step
  (-2.32 to +2.65) at offset 0, all within 0.99 step at 0.002 step per
  symbol and within 0.36 at 0.005 (model runs, `loop-probe-4`). At
  `mu_freq` 15 and `mu_phase` 7 the means reach 2.65 steps within about
  100 steps of an axis, and 2 of 12 draws of start phase settle beyond
  one step (`loop-probe-3`); with adaptation on, 64 tiles near an axis
  stay within 0.86 step (`loop-probe-4`). QPSK, whose points share one
  amplitude, stays within 0.36 step near an axis. No bench case covers
  the zero offset in 16QAM, and the mend would change the RTL.
- The bench's warm-restart check catches a phase write that does not set
  the phase fraction to half a step, or keeps its carry, only on tiles
  whose fraction crosses a step before the snapshot (5 to 14 of 15 in
  case `qam16_train_dd`). In `test=reset_clk` the symbols from the
  snapshot command to `rst_n` are judged by their decisions, since a
  snapshot holds tile 0's tap updates, which the model does not model;
  1.0's exact check there passed by the data alone.
- The bench's restart timing constant equals the interface's formula
  (section 5.1) only at `TAPS` = 3, the one size the bench supports.
- Mutants that survive are listed with reasons in `tb/README.rst`: a
  32-bit counter's bit 27, resets and flags that no port shows, the live
  phase read, and bit 7 of the back rotation's difference in the tile
  (`tile_back_rotate`), which sits below the rounding constant and never
  reaches the result. `make check-mutant-back-rotate` proves that mutant
  equivalent to the original module, register by register. In release
  1.2 the tile's survivors are bit 8 of the live phase read and bit 11
  of the control's remaining count, since sign-off itself now finds that
  bit 7 equivalent, and the macro's are the four of release 1.0 (runs
  `tile-sign-eco-5` and `top-sign-eco-4`).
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
| `eco/` | releases 1.1 and 1.2 as patches on the release 1.0 sources, and the expected hand-off difference |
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
| `make -k ci` | the test command: lock, design, bench, coverage and mutants at both levels of release 1.2, the phase error faults on releases 1.0 and 1.1 with the bad input of the latter, both levels' flow at full size through detailed routing with equivalence and early sign-off, the tile's ECO through routing with its equivalence and layout difference, and the own checks with their bad inputs |
| `make all` | every result of both levels from the committed files, release 1.2 included |
| `make signoff` | release 1.2: the 1.0 layouts of both levels, the faults on 1.0 and 1.1, the tile's ECO with its equivalence and layout difference, the whole sign-off of both levels, the macro's views and flat timing, the own checks, the abstract band check and the mutant proof |
| `make handoff` | the hand-off of release 1.2 (GDS, LEF, Liberty, netlists, parasitics, SDCs, pin plan and clock latency report) in `build/eco/view/handoff/`, with its manifest and checks |
| `make handoff-diff` | the hand-off of release 1.2 against the manifest of release 1.0, file by file, with the reason for each change |
| `make release` | the release runs of sign-off at both levels of release 1.2, on the build of `make signoff` |
| `make signoff-1.0`, `make handoff-1.0`, `make release-1.0` | the same for release 1.0 on its build; `make handoff-1.0` writes `build/handoff/` |
| `make handoff-check-sdc` | the stand-alone SDCs of release 1.0 against the project's, port by port on the routed macro |
| `make eco-fault` | the settled phase error test on release 1.0's RTL, which must fail there and only there |
| `make eco-fault-1-1` | the settled phase error runs at the lowest and highest `mu_freq` on release 1.1's RTL, which must fail at `mu_freq` 15 and nowhere else; `make eco-fault-1-1-bad` shows the check failing on the 1.2 RTL |
| `make check-mutant-back-rotate` | the proof that the tile's surviving back rotation mutant is equivalent to the original module; `make check-mutant-back-rotate-bad` shows the proof failing on a mutant that changes the result |
| `make eco-tree` | the patched copy of the sources in `build/eco/tree/`, with the 1.2 specification, model, RTL, bench and cases |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

`build/` holds every generated file. It can be a link to a folder
elsewhere.

`make signoff ECO_TILE_SIGNOFF_RECORD=1 ECO_TOP_SIGNOFF_RECORD=1` also
writes both levels' figures of the current release to `runs/signoff.csv`,
against which later whole runs compare (`TILE_SIGNOFF_RECORD` and
`TOP_SIGNOFF_RECORD` with `make signoff-1.0` for release 1.0). After a layout change, `make port-reference
PORT_REFERENCE_RUN=<run> PORT_REFERENCE_SIGNOFF_eq_top=<sign-off run>`
names anew the registers that the port budgets count from, on the
parasitics of a sign-off run of that layout (its timing group is
enough), and `make check-reference` judges them.

Last `make signoff` from a clean clone, with an empty HOME and an empty
build folder: run `signoff-clean-10` on commit `166297f`, with both
record options (section Release 1.2). It ended after 1 h 49 min with
exit 0. The test command (`.ci/run`, that is `make -k ci`, in a fresh
clone with an empty HOME) passed on `cdc0122` in 32 min (run
`ci-check-3`); the commits after it change documents and run records
only.
