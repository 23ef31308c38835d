# Spinebill-RAST

Spinebill-RAST is one channel of the pattern generator of a maskless
fan-out-panel writer. It takes a die's edges on an AXI4-Stream port, moves them
by the die's measured offset, rotation and scale, rasterizes them with eight
samples per pixel under the nonzero or even-odd rule, and sends 4-bit doses on
a second AXI4-Stream port to the modulator driver. It is hardened flat in
ASAP7 at 1.0 GHz, with seven SRAM macros. This release has 32 fill columns
(`FILL_COLUMNS`), chosen by the trial synthesis.

![Placed design by unit](runs/layout.png)

Global placement of run r04 (commit 8c4c6a2), 216.5 x 136.1 um. Grey: SRAM
macros. Left to right: die table, transform (yellow) and setup (green), edge
table (cyan) between the two edge banks, stepper (purple) beside the row heads
memory and active list, fill array (magenta), dose output (dark red) between
the two row buffers.

## Status

The block is **not signed off**. This release is the trial netlist: the
specification, the reference model, the full RTL and its bench, the
constraints of both modes, and the flow through global placement. The clock
tree, routing, GDS, scan stitching and the full `signoff run` are the next
work, so every target that needs them is open below. The block is flat, so
its timing is already flat; there is no lower level.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Dose output | bit-exact against the reference model | every dose beat of 12 bench runs matches | `signoff run --only bench`, 505d15e |
| Throughput, scaled to 64 columns | at least 7.6 Gpixel/s | 7.71 (3.857 at 32 columns) | `test=workload`, 505d15e |
| Active in-band runs per row, workload | at least 7.0 | 7.03 | `test=workload`, 505d15e |
| Stall cycles, workload | reported | 8,338, all waiting for a job slot; none for insertion or row buffers | `test=workload`, 505d15e |
| Setup at SS, core_clk 1.0 GHz | slack not negative, 30 ps uncertainty, 5% OCV | +58 ps after global placement (ideal clocks); -359 ps after the stock clock tree (estimated parasitics); routed slack not measured | r04, 8c4c6a2; r05, b57edea |
| Hold at SS and FF | slack not negative, 8 ps uncertainty | -861 ps (SS) and -461 ps (FF) after the stock clock tree, before hold repair | r05, b57edea |
| Insertion delay | core_clk at most 350 ps, cfg_clk at most 420 ps | stock tree at SS: core_clk 300 to 427 ps; cfg_clk about 2 ns from core_clk's pin | r05, b57edea |
| Skew | at most 80 ps | stock tree at SS: 127 ps on core_clk | r05, b57edea |
| Port budgets | edge 400 ps, dose 550 ps, csr 900 ps | in the constraints; `signoff run --early` passes sdc and constrained | r04, 8c4c6a2 |
| SLVT share | at most 35% of cells | 17.0% after global placement | r04, 8c4c6a2 |
| Static IR drop | at most 3% per rail | not measured (no routed design) | |
| Cells | about 50,000 placed | 56,912 after global placement, without 10,066 tie cells of the unstitched scan inputs | r04, 8c4c6a2 |
| Outline | 1.6 to 1, 52% starting utilization | core 214.3 x 133.9 um, 51.86% | r04, 8c4c6a2 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30, and 19 of 20 in control logic; the three survivors change no output (runs/v01_bench_and_mutants.rst) | `signoff run --only mutants`, cbf0707 |
| Coverage | 90% of lines and branches | 99.0% of lines, 98.5% of branches (not yet in CI) | `signoff run --only coverage`, cbf0707 |

The design is off the plan's cell estimate with `FILL_COLUMNS` set: the exact
first crossing of each edge (a 38-bit division) and the fill array's counters
are larger than the plan allowed. `runs/r01_trial_synthesis.rst` gives the
counts per unit. Nothing was padded or cut.

Open items, besides the ones marked above: the flow in `make` stops at
global placement, and the clock tree of r05 was a first look with stock
settings (`runs/r05_first_clock_tree.rst` gives its faults); the scan chains are not stitched (each scan input is tied low);
the SRAM timing rests on typical-only views with a 10% derate, so every
SRAM-bound figure is an estimate; the hand-off views (GDS, LEF, Liberty,
SPEF) are not produced yet.

## Using the repository

You need the tools that this machine provides: OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog
13, KLayout, and the `signoff` command, which is the project's sign-off. Only
a `SIGNOFF PASS` from `signoff run signoff/spinebill_rast.toml` signs the
block off.

The test command is `make ci`; it took 21 minutes (1,263 s) on this
15-core machine from a clean clone with an empty HOME, on commit fecd217. It runs `signoff run
signoff/spinebill_rast.toml --only lock,design,bench,mutants`, the four-state
power-on check, the flow through global placement (which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply), `signoff run --early` on the placed database, and
the floorplan check. `.ci/run` installs what it needs and runs it.

| Command | What it does |
|---|---|
| `make place` | synthesis, scan swap, floorplan, power grid, pins and global placement under `build/` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation and routing layers of the placed design |
| `make fourstate` | four-state power-on run in Icarus; no control output unknown after reset |

Unit benches of the front and the back end are in `tests/unit/`; they are run
by hand with Verilator and are not part of CI.

## Documents

- `doc/specification.rst`: the plan, with floorplan, clocking and the derived sizes
- `doc/interface.rst`: ports, registers and behaviour, enough to verify from
- `doc/microarchitecture.rst`: units and the signals between them
- `doc/integration.rst`: notes for the chip top
- `doc/design_review.rst`: review findings and what covers them
- `runs/index.rst`: the table of runs and their records
