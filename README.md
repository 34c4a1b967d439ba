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

Both levels are signed off. The tile's whole sign-off run gives SIGNOFF
PASS (run `tile-8`), and so does the macro's (run `top-sign-11` on layout
`top-11`): 29 checks pass, among them drc with no judged marker, routing
with no marker, LVS, drop, electrical, slack and levels, which reads the
tile's PASS. Two own checks stay open and are listed in
`signoff/pending`: the model comparison finds one arc per level beyond
10 ps, with the view the more pessimistic, and the flow's own timer reads
one exchange output of the macro 9.0 ps short at SS where sign-off and
flat timing read it met. `make signoff` from a clean checkout is run
outside CI; its last result is given under Use. The RTL is frozen at
commit `b24bfd3`; a later RTL change needs a reason from a report, a
review or a failing test, named in its commit message.

The table gives each target against its measured figure and the run that
made it. Figures come from the build of commit `a4b4e4f` (tile `tile-8`,
whose layout has not changed since, and macro `top-11`) and the runs
named, which are recorded in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 16 symbols per cycle | 16.000 | bench `test=workload`, runs `function-1` and `top-sign-11` |
| Tile setup at SS, func | slack >= 0 at 714 ps | +13.2 ps | `tile-8` sign-off |
| Tile hold at FF | slack >= 0 | +10.6 ps | `tile-8` sign-off |
| Macro setup at SS, func | slack >= 0 at 714 ps | +10.6 ps (sign-off); the flow's one-corner report reads -9.0 ps on `xl_dout[37]` (open, see below) | `top-sign-11`, `top-11` |
| Macro hold at FF | slack >= 0 | +7.3 ps (sign-off), +9.3 ps (flow) | `top-sign-11`, `top-11` |
| Flat timing across both levels | slack >= 0 | setup +0.7 ps at SS (exchange outputs +5.2 ps), +109.2 ps TT, +158.3 ps FF; hold +11.2 ps at FF | `top-11` flat timing |
| Two abutted copies | slack >= 0 | setup +99.0 ps at SS, hold +120.1 ps at FF | `top-11` flat timing |
| `aclk` 0 to 100 ps after `clk` | slack >= 0 at both ends | setup +0.7 ps (0 ps) and +2.9 ps (100 ps) at SS, hold met | `top-11` flat timing |
| Insertion delay | at most 650 ps | 466.9 ps at SS | `top-11` clock report |
| Skew over every register | at most 120 ps | 38.0 ps at SS (56.2 ps flat, 39.7 ps sign-off) | `top-11` clock report, `top-sign-11` |
| Columns 0 and 7 clock pins | within 15 ps | 0.7 ps at SS | `top-11` clock report |
| Macro left- against right-edge exchange registers | within 30 ps | 3.5 ps at SS | `top-11` flat timing |
| Tile left against right exchange group | within 10 ps | 0.9 ps at SS, TT, FF | `tile-8` clock report |
| Tile drop | at most 0.5% | 0.09% | `tile-8` sign-off |
| Macro drop | at most 2.0% | 1.07% VDD, 1.05% VSS | `top-sign-11` |
| Router violations | 0 | tile 0; macro 0 in the router's own check and in sign-off's | `tile-8`, `top-11`, `top-sign-11` |
| DRC deck | no class beyond a stock block's | tile 0; macro 0 judged markers in 209 of 1045 windows | `tile-8`, `top-sign-11` |
| Port buffers | every switching port | 0 ports without a buffer, 112 of 112 exchange outputs buffered | `top-sign-11` |
| SLVT share | at most 28% | tile 19.25%, macro top 10.86%, all levels 18.24% | `check-vt` on `tile-8`, `top-11` |
| Liberty against routed STA | within 10 ps | tile one arc 10.1 ps at SS (open), 8.0 TT, 7.4 FF; macro one arc 15.0 ps SS and 10.3 ps TT (open), 7.6 FF | `check-models` on `tile-8`, `top-11` |
| Exchange pins of the macro's LEF | identical offsets and layers | 112 pairs on M4 at identical offsets | `check-pins` on `top-11` |
| Outline | about 3:1 | 549.504 x 188.190 um (2.92:1), 103,411 um2 | `top-11` |
| Channels | at most 10 um | 8.208 um | `top-1` |
| Tile utilization | 68% at the start | 68% at the start, 73.3% routed | `tile-8` |
| Cells as placed | about 340,000 | 16 x 20,689 + 44,980 = 375,004 | `tile-8`, `top-11` |
| Line and branch coverage | at least 90% | 98.5% and 97.5% | runs `function-1`, `top-sign-11` |
| Mutants | 26 of 30, 14 of 20 in control | 96.7% and 85.0%: bars met at both levels | runs `function-1`, `top-sign-11` |
| Equivalence of the final netlists | proved | tile and macro equivalent | `tile-equiv`, `top-equiv` on `top-11` and in CI |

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
- The port budgets count from one reference register near the mean
  clock arrival, and each timer picks its own: the flow's repair session
  (SS and FF loaded), its one-corner reports, flat timing and sign-off.
  The registers' common clock path with a tile differs, so one exchange
  output reads up to 14 ps apart between them (run `top-11`). The
  exchange outputs are therefore padded to 25 ps of hold in the repair
  session, and sign-off's reading governs.
- The router's hold repair pads some paths by two to three times their
  need. The ECO stage gives padding back on setup misses; the exchange
  outputs are kept out of it and padded on purpose.
- Each memory counts in the drop at its Liberty view's power plus the
  specification's estimate (9.7 mW for a 64x64 memory), because sign-off
  adds `macro_mw` to the view. That is above the specification's 2.0 mW,
  so the drop figure is pessimistic.
- The hold repair of the tile's exchange outputs runs in a session with
  both corners loaded, whose reference register differs from sign-off's,
  so their hold at FF is read a few ps apart by the two.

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
| `make handoff` | GDS, LEF, Liberty, netlists, parasitics, SDCs, pin plan and clock latency report in `build/handoff/` |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

`build/` holds every generated file. It can be a link to a folder
elsewhere.

Last `make signoff` from a clean clone, with an empty HOME: on commit
`648fcfb` the tile was built and its whole sign-off gave SIGNOFF PASS
(its DEF equal byte for byte to run `tile-8`), and then the macro's
synthesis stopped because the tile's abstract was not yet among its
prerequisites. Commit `a2f05d8` added it, and the remaining steps ran
on in the same build: the macro's flow gave run `top-11` again (DEF and
final netlist equal byte for byte), flat timing gave the same summary,
and the reset, SLVT, pin and scan checks passed. The model comparison
failed on its two listed arcs, and the macro's own comparison only ran
once each step was made to run with `-k` (commit `db7def3`). The
macro's whole sign-off in that build gave SIGNOFF PASS (30 checks,
its figures equal to those recorded by `top-sign-11`), so `make signoff`
fails only on the model comparison's two listed arcs.

