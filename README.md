# Spinebill-RAST

Spinebill-RAST is one channel of the pattern generator of a maskless
fan-out-panel writer. It takes a die's edges on an AXI4-Stream port, moves them
by the die's measured offset, rotation and scale, rasterizes them with eight
samples per pixel under the nonzero or even-odd rule, and sends 4-bit doses on
a second AXI4-Stream port to the modulator driver. It is hardened flat in
ASAP7 at 1.0 GHz, with seven SRAM macros. This release has 32 fill columns
(`FILL_COLUMNS`), chosen by the trial synthesis.

![Placed design by unit](runs/layout.png)

Routed design of run r08 (commit 3fd20ad), 216.5 x 136.1 um, cells coloured
by unit. Grey: SRAM macros. Left to right: die table, transform (yellow) and
setup (green), edge table (cyan) between the two edge banks, stepper
(purple) beside the row heads memory and active list, fill array (magenta),
dose output (dark red) between the two row buffers, AXI4-Lite registers
(brown) in the north-west.

## Status

The block is **not signed off**. The full-size design has been placed, stitched
for scan, clocked, routed and streamed to GDS (run r08), and `signoff run`
has run on it in both modes (func and shift). Its verdict was SIGNOFF FAIL:
timing, routing, DRC, LVS, equivalence, gate-level simulation and power
passed, and failed only on pending rows that the run found stale; four checks
stay open (crossings, clock port skew, IR drop, and the RTL comparison), see
below and `signoff/pending`. The block is flat, so its timing is already
flat; there is no lower level. `signoff/pending` lists every open sign-off
item with its figure, and `runs/signoff.csv` holds the figures of that run.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Dose output | bit-exact against the reference model | every dose beat of 12 bench runs matches, on the RTL and on the synthesized and routed netlists | `signoff run`, r08 |
| Throughput, scaled to 64 columns | at least 7.6 Gpixel/s | 7.71 (3.857 at 32 columns) | `test=workload`, r08 |
| Active in-band runs per row, workload | at least 7.0 | 7.03 | `test=workload`, r08 |
| Stall cycles, workload | reported | 8,338, all waiting for a job slot; none for insertion or row buffers | `test=workload`, r08 |
| Setup at 1.0 GHz, func | slack not negative, 30 ps uncertainty, 5% OCV | +8.9 ps (SS), +178 ps (TT), +234 ps (FF) | `signoff run`, r08 |
| Hold, func | slack not negative, 8 ps uncertainty | +18.5 ps (SS), +15.1 ps (TT), +4.2 ps (FF) | `signoff run`, r08 |
| Shift at 100 MHz | setup and hold met | setup +5,070 ps (SS), hold +9.1 ps (FF) | `signoff run`, r08 |
| Insertion delay | core_clk at most 350 ps, cfg_clk at most 420 ps | core_clk 320 ps (SS), 219 ps (FF); cfg_clk 300 ps (SS), 176 ps (FF) | `scripts/check_clock_tree`, r08 |
| Skew | at most 80 ps | core_clk **94.9 ps at SS** (missed; the north-east row buffer's clock pin is the latest sink), 75.6 ps at FF; cfg_clk 5.2 ps | `scripts/check_clock_tree`, r08 |
| Port budgets | edge 400 ps, dose 550 ps, csr 900 ps | in the constraints; met with the setup and hold figures above | `signoff run`, r08 |
| SLVT share | at most 35% of cells | 19.8% | `scripts/check_cells`, r08 |
| Static IR drop | at most 3% per rail, 2 mW per SRAM | **3.96% on VDD, 3.80% on VSS** (missed), at the row heads SRAM, with 57.1 mW from the workload | `signoff run`, r08 |
| Cells | about 50,000 placed | 65,794 standard cells after routing (9,803 scan flops, 1,185 hold buffers), without taps, fillers and ties | `scripts/check_cells`, r08 |
| Outline | 1.6 to 1, 52% starting utilization | die 216.486 x 136.080 um, core 214.326 x 133.920 um at 51.86%; 55.1% after routing | r08 |
| Scan | eight chains of at most 1,500 flops, cfg domain on its own chain | seven core_clk chains of 1,339 to 1,344 flops and one cfg_clk chain of 400; every chain flushed on the routed netlist | `scripts/check_scan`, `scripts/scan_flush`, r08 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 28 of 30, and 19 of 20 in control logic; the three survivors change no output (runs/v01_bench_and_mutants.rst) | `signoff run`, r08 |
| Coverage | 90% of lines and branches | 99.0% of lines, 98.5% of branches | `signoff run`, r08 |

r08 was built with the RTL of commit 3fd20ad. The RTL has changed once since
(the divider's restart, design review L4), because sign-off's crossings check
failed on r08; that change has passed the bench, the four-state run and the
crossings check on its synthesized netlist, and is not laid out yet.

The design is off the plan's cell estimate with `FILL_COLUMNS` set: the exact
first crossing of each edge (a 38-bit division) and the fill array's counters
are larger than the plan allowed, and hold repair added 1,185 cells.
`runs/r01_trial_synthesis.rst` gives the counts per unit. Nothing was padded
or cut.

SRAM timing rests on typical-only views with a 10% derate, and the kit has no
layout for the SRAMs (they are empty in the GDS and black boxes to LVS), so
every SRAM-bound figure is an estimate. Sign-off's DRC ran on a sample of 62
of the die's 308 windows.

Open, as the next work: a layout of the current RTL and stitcher, which
closes the crossings and port skew items; a stronger supply to the SRAMs on
the south edge for the IR drop; the clock of the north-east row buffer for
the skew; register names kept through synthesis, so that the RTL comparison
can pair them. `make handoff` has written the hand-off views of r08 (GDS,
LEF, Liberty for SS and FF, netlist, SPEF, SDC); they come from a design that
is not signed off, and the SPEF is the flow's, which still carries the old
names of the seven test clock delay nets.

## RTL freeze

The RTL is frozen from this release on. After the freeze an RTL change needs a
reason from a report, a review finding or a failing test. The outline that
the 52% starting utilization gave is fixed with it:

| | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Die | 216.486 | 136.080 | 29,459.4 |
| Core | 214.326 | 133.920 | 28,702.5 |

Coverage joins CI with the freeze.

## Using the repository

You need the tools that this machine provides: OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog
13, KLayout, and the `signoff` command, which is the project's sign-off. Only
a `SIGNOFF PASS` from `signoff run signoff/spinebill_rast.toml` signs the
block off.

The test command is `make ci`; it took 18 minutes (1,096 s) on this 15-core
machine from a clean clone with an empty HOME, on commit 395caf5. It runs `signoff run
signoff/spinebill_rast.toml --only lock,design,bench,coverage,mutants`, the
four-state power-on check, the flow through global placement with the scan
chains stitched (which fails on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply), `signoff run
--early` on the placed database, and the floorplan and scan chain checks.
`.ci/run` installs what it needs and runs it.

| Command | What it does |
|---|---|
| `make place` | synthesis, scan swap, floorplan, power grid, scan stitching, pins and global placement under `build/` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, routing layers and scan chains of the placed design |
| `make fourstate` | four-state power-on run in Icarus; no control output unknown after reset |
| `make cts`, `make route`, `make finish` | clock tree with hold repair, global and detailed routing, fill, GDS and final netlist |
| `make signoff` | rebuilds to GDS, runs `signoff run` in full with `--record`, then `make own-checks`; it takes hours and is not in CI |
| `make own-checks` | insertion delay and skew per clock and corner, SLVT share, utilization, scan chain rules, and the scan shift simulation of the routed netlist |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC for the chip top, under `build/handoff/` |

Unit benches of the front and the back end are in `tests/unit/`; they are run
by hand with Verilator and are not part of CI.

## Documents

- `doc/specification.rst`: the plan, with floorplan, clocking and the derived sizes
- `doc/interface.rst`: ports, registers and behaviour, enough to verify from
- `doc/microarchitecture.rst`: units and the signals between them
- `doc/integration.rst`: notes for the chip top
- `doc/design_review.rst`: review findings and what covers them
- `runs/index.rst`: the table of runs and their records
