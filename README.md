# Sneezeweed-EQ

Sneezeweed-EQ is the joint multi-carrier MIMO equalizer of a subcarrier
coherent receiver, hardened as an arrayable ASAP7 macro for 1.4 GHz. One
macro, `eq_top`, equalizes eight 1.4 GBd subcarriers in two polarizations
with sixteen copies of one hardened tile, `eq_tile`. Each tile runs a
real-valued 6x2 T/2-spaced FIR over its own carrier and both spectral
neighbours, one-tap phase and frequency recovery, a QPSK/16QAM slicer and
LMS adaptation (PRBS training, then decision-directed), producing one symbol
per cycle. The control top holds eight deskew delay lines, the tap store, a
32-bit AXI4-Lite slave and the error counters. A chip arrays four macros,
abutted on their short edges.

![Placed macro](doc/img/eq_top_placed.png)

## Status

The figures below come from the runs named in each row, at commit
`COMMIT`. Nothing is signed off yet.

| Target | Limit | Measured | Run |
|---|---|---|---|

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the memories' models |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact reference model and the generator of the test cases |
| `tests/cases/` | generated test cases, and the own checks' good and bad inputs |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow library (`flow/lib/`) and the stages of each level |
| `scripts/` | the project's own checks and pictures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions (`tools/README.rst`) |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification (`plan.rst`), interface, design review |
| `runs/` | table of runs and records of the runs that decided something |

## Tools

The build needs the tools named in `tools/README.rst` (synthesis, place and
route, simulation, equivalence), OpenROAD and KLayout for pictures and the
GDS merge, Verilator, Python 3 with NumPy, GNU make, the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`, and the sign-off
command `signoff`, which judges every level. Only its verdict SIGNOFF PASS
counts as signed off.

## Use

| Command | Does |
|---|---|
| `make ci` | the test command: sign-off's lock, design and bench checks at both levels, the flow of both levels at full size, early sign-off and the own checks |
| `make all` | every result of both levels from the committed files |
| `make signoff` | every level to GDS, then the whole sign-off and the own checks |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

`build/` holds every generated file. It can be a link to a folder
elsewhere.
