# Spinebill-RAST

Spinebill-RAST is one channel of the pattern generator of a maskless
fan-out-panel writer. It takes a die's edges on an AXI4-Stream port, moves them
by the die's measured offset, rotation and scale, rasterizes them with eight
samples per pixel under the nonzero or even-odd rule, and sends 4-bit doses on
a second AXI4-Stream port to the modulator driver. It is hardened flat in
ASAP7 at 1.0 GHz, with seven SRAM macros. This release has 32 fill columns
(`FILL_COLUMNS`), chosen by the trial synthesis.

![Routed design by unit](runs/layout.png)

Routed design of run r20, 216.5 x 136.1 um, cells coloured by unit. Grey:
SRAM macros. Left to right: die table, transform (yellow) and setup (green),
edge table (cyan) between the two edge banks, stepper (purple) beside the row
heads memory and active list, fill array (magenta), dose output (dark red)
between the two row buffers, AXI4-Lite registers (brown) in the north-west.

## Status

**Release 1.2** (the die skip: die entry bit 113, `SKIPPED_JOBS` at 0x002C,
`ID` revision 8'h02) is built as an ECO on release 1.1's routed database and
is not marked: `spinebill_rast_eco1` has no passing sign-off yet, so release
1.1 stays the signed-off release. The released RTL, benches and flow are
unchanged. `eco/rtl.patch` and `eco/tb.patch` are applied to a copy, and
`make eco` builds the ECO on the base that the same build has just signed
off. Run r24 is `make signoff` from a clean clone of commit a221d45, which
rebuilt release 1.1 and signed it off (`SIGNOFF PASS spinebill_rast: 29
passed`). Its ECO stages ran in the same tree at later commits, which change
only the ECO scripts and recipes (run record *Release 1.2 ECO on r24*). The
ECO now reuses released logic by function (292 new cells where the copied
cones took 951), spreads the new cells, and routes the changed nets alone
beside the held base wiring. Its third stage routed 709 nets (1.2%) and took
1,613 s from the base to GDS, against half the base's detailed route (2,031
s), and its sign-off failed on shift hold, slew, port buffers, the frozen
except list, corner spacing and two shorts; the causes are fixed in the
scripts. The fourth and fifth stages stopped in their route on a kept net's
pin without an access point (DRT-1231), and the sixth, which then routes the
kept nets again, stalled at 763 violations in the router's second run in
the same session and was ended so that the session could land. As
committed, the stage would then route every net from the guides after 20
passes, which r24 did not run.
On the patched RTL, `signoff run signoff/spinebill_rast_eco1.toml --only
lock,design,bench` passes (in CI), and so does the four-state run.

To build release 1.2, run `make signoff`: it rebuilds the base, signs it
off, runs the ECO stage with its default route, signs off both levels and
runs the own checks on both. The open items of release 1.2 are rows of
`signoff/pending` and are listed under *Open items*. The re-route branch of
`flow/route_hold_eco.tcl` and the ECO stage's repair round in its current
form (each hold miss that the extraction shows, in either mode) have never
run.

**Release 1.1** is run r20, one `make signoff` from a clean clone of commit
58c6776. Sign-off ended with `SIGNOFF PASS spinebill_rast: 29 passed`. Of the
own scripts, insertion delay and skew per clock and corner, SLVT share,
utilization, scan chain rules, the scan shift simulation and the four-state
power-on run passed (`make own-checks`), and the hold cell count failed with
3,194 cells against the target of 1,500. `signoff run
signoff/spinebill_rast.toml --release` on r20, after `make handoff RUN=r20`,
ended with `SIGNOFF PASS spinebill_rast: 30 passed` (not applicable: frozen,
antenna, rebuilt, levels), with the planted fault in the hand-off views
included. The commits after 58c6776 leave the release 1.1 flow, RTL,
constraints and benches unchanged; they add release 1.2's patches, ECO stage and level, own
script changes and documents. To build release 1.1, check out 58c6776 and run
`make signoff`, or run `make finish` at a later commit, which builds the same
base up to detailed routing (r22's synthesized netlist equals r20's byte for
byte, and its cell and hold cell counts equal r20's). The
block is flat, so its timing is already flat and there is no lower level.
`runs/signoff.csv` holds the figures that sign-off recorded.

Release 1.1 takes hold cells out of release 1.0 and keeps every target of
1.0. The scan chains are ordered by the built clock tree, hold is repaired
on the propagated clocks to margins derived from measured slack
losses, the fast corner's arrival of the divided clock is corrected in the
flow's two-corner sessions, and the clock branches are balanced more tightly
below the median. The RTL and the testbench did not change.

Release 1.1 misses three targets of its own: the hold cell count, the
workload power (57.03 mW against below 57.0 mW) and the drop in cells and
cell area, which is 25 cells and 3 um2 short of the hold cells removed. They
are rows of `signoff/pending` (`hold_cells`, `workload_power`,
`cell_reduction`) and are listed under *Open items* below. When release 1.1
was marked, the lock admitted only the locked `spinebill_rast:*` rows, and
the release run failed its lock check with the three rows in the file; the
lock of release 1.2 admits any row under a key without a colon, so the rows
moved there.

**Release 1.0** is r11, commit d270369, with `SIGNOFF PASS spinebill_rast:
30 passed` from the release run. r11 reused the synthesis, floorplan and
placement databases of r10 (commit 25d651d) and was rebuilt from the clock
tree on with `flow/clock_balance.tcl` of commit fdfcab9. A clean `make
signoff` of commit e4f0470, the last commit of release 1.0, passed sign-off
too, and gave other figures from detailed routing on (see below and the run
record *Closure runs*). Check out d270369 to build release 1.0.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Dose output | bit-exact against the reference model | every dose beat of 12 bench runs matches, on the RTL and on the synthesized and routed netlists | `signoff run`, r20 |
| Throughput, scaled to 64 columns | at least 7.6 Gpixel/s | 7.71 (3.856 at 32 columns) | `test=workload`, r20 |
| Active in-band runs per row, workload | at least 7.0 | 7.03 | `test=workload`, r20 |
| Stall cycles, workload | reported | 8,338, all waiting for a job slot; none for insertion or row buffers | `test=workload`, r20 |
| Setup at 1.0 GHz, func | slack not negative, 30 ps uncertainty, 5% OCV | +8.5 ps (SS), +192.8 ps (TT), +241.6 ps (FF) | `signoff run`, r20 |
| Hold, func | slack not negative, 8 ps uncertainty | +22.1 ps (SS), +14.8 ps (TT), +5.8 ps (FF) | `signoff run`, r20 |
| Shift at 100 MHz | setup and hold met | setup +5,513 ps (SS), +5,742 ps (FF); hold +17.0 ps (SS), +3.5 ps (FF) | `signoff run`, r20 |
| Insertion delay | core_clk at most 350 ps, cfg_clk at most 420 ps | core_clk 250.0 to 323.9 ps (SS), 162.6 to 209.2 ps (FF); cfg_clk 280.1 to 284.9 ps (SS), 160.0 to 164.4 ps (FF) | `scripts/check_clock_tree`, r20 |
| Skew | at most 80 ps | core_clk 73.9 ps (SS), 46.6 ps (FF); cfg_clk 4.8 ps (SS), 4.3 ps (FF) | `scripts/check_clock_tree`, r20 |
| Port budgets | edge 400 ps, dose 550 ps, csr 900 ps | in the constraints, met with the slacks above; port register skew 16.9 ps at SS (limit 50) | `signoff run`, r20 |
| SLVT share | at most 35% of cells | 19.2% | `scripts/check_cells`, r20 |
| Static IR drop | at most 3% per rail, 2 mW per SRAM | 2.39% on VDD, 1.70% on VSS, worst at the active list SRAM, with 57.03 mW from the workload | `signoff run`, r20 |
| Cells | about 50,000 placed | 62,412 standard cells after routing, without taps, fillers and ties (9,804 scan flops, 3,194 hold cells) | `scripts/check_cells`, r20 |
| Hold cells (release 1.1) | at most 1,500, counted by master and by name | 3,194 (6,840 in r11), missed, see *Open items* | `scripts/check_cells`, r20 |
| Outline | 1.6 to 1, 52% starting utilization | die 216.486 x 136.080 um, core 214.326 x 133.920 um at 51.9%; 53.9% after routing | `scripts/check_floorplan`, r20 |
| Scan | eight chains of at most 1,500 flops, cfg domain on its own chain | six core_clk chains of 1,344 flops, one of 1,340 and one cfg_clk chain of 400, in clock tree order; every chain flushed on the routed netlist | `scripts/check_scan`, `scripts/scan_flush`, r20 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30, and 19 of 20 in control logic; the four survivors change no output (run record *Bench, mutants and the four-state run*) | `signoff run`, r20 |
| Coverage | 90% of lines and branches | 99.5% of lines and 99.0% of branches with both benches, 99.0% and 98.7% by the design's own bench (r11, same RTL and bench) | `signoff run`, r20 |

The design is off the estimate's cell count with `FILL_COLUMNS` set: the
exact first crossing of each edge (a 38-bit division) and the fill array's
counters are larger than the estimate allowed, and hold repair added 3,194
cells. The run record *Trial synthesis and the choice of FILL_COLUMNS* gives the counts per unit. Nothing was
padded or cut.

SRAM timing rests on typical-only views with a 10% derate, and the kit has no
layout for the SRAMs (they are empty in the GDS and black boxes to LVS), so
every SRAM-bound figure, the power and the IR drop are estimates. Sign-off's
DRC ran on a sample of 62 of the die's 308 windows, and judged no marker in
the 17 rule classes that stock blocks break too (29,294 markers in r20). ASAP7 has no
LVS deck, so LVS traced the metal to the cells' pins and extracted no device.
The thinnest margins in r20 are hold at FF (+5.8 ps, a scan hop from the
edge setup into the edge table's held entry) and setup at SS (+8.5 ps, from
the edge table's transfer flag to the enable of a bank's clock gate).

The IR drop map of VDD in r20 (`runs/ir_vdd.png`, from sign-off's voltage
file by `scripts/ir_picture.py`, full scale 21 mV) shows the worst drop at the
active list SRAM's supply pin.

## Open items

Each is a row of `signoff/pending` under the same key. These misses of
release 1.1 are the project's own (run record *Hold repair and scan order*):

| Item | Figure and cause |
|---|---|
| `hold_cells` | 3,194 hold cells in r20 against at most 1,500 (scripts/check_cells). Scan hops take 782, functional inputs 2,099 and SRAM inputs 313. The two repairs before routing need margins that cover the largest loss of hold slack to sign-off measured on r11 (16 ps, and 7 ps for scan hops inside one leaf buffer), because a repair on the routed design could not be routed incrementally (r19). With 5 ps margins the tree stage placed 1,305 (r18). Best figure 3,194 (r20). |
| `workload_power` | 57.03 mW in r20 (sign-off's power_mw) against below 57.0 mW. The removed hold cells saved 0.088 mW of combinational power, while 21 more balancing buffers added 0.063 mW of clock power and the longer scan hops 0.088 mW of sequential and switching power (run record Hold repair and scan order). |
| `cell_reduction` | cells fell by 3,621 and cell area by 360.0 um2 from 1.0 to r20, against the 3,646 hold cells and 363.2 um2 removed. The 21 more balancing buffers of the tighter branch window take most of the 25 cells and 3.2 um2. |

These items of release 1.2 are the ECO's own (run records *Release 1.2 ECO*
and *Release 1.2 ECO on r24*):

| Item | Figure and cause |
|---|---|
| `eco_signoff` | `spinebill_rast_eco1` has no passing sign-off, own checks or hand-off views, and release 1.2 is not marked. r24's third ECO stage (commit d1230ba) failed sign-off on shift hold (-12.5 ps at SS on the new read data paths), slew (0.3242 ns against 0.32 at a 32-load decode), port buffers (8 address ports whose one load is a hold cell), the frozen except list, corner spacing (8 markers on M2 and M3) and two shorts against held clock nets. The scripts now fix each cause, and the stages after them did not reach sign-off within the session. |
| `eco_one_build` | The figures come from r24's base build (clean clone of a221d45) and its ECO stages at later commits in the same tree, not from one clean `make signoff` of the final commit. |
| `eco_nets_rerouted` | Not confirmed. r24's third ECO stage routed 709 nets again (523 changed, 186 kept nets that the router moved), 1.2% of the design's, by the stage's own record. The frozen check's figure was not produced, because that sign-off was stopped once frozen had failed on its except list. |
| `eco_stage_time` | Not confirmed. r24's third ECO stage took 1,613 s from reading the base to GDS, against half of r24's base detailed route (4,062 s, so 2,031 s), on a database that failed sign-off. The later stages add the shift check and can run the router twice. |

The released bench's `test=backpressure` fails at seeds 2 and 3 (`STALL_BUFFER
stays 0 although jobs waited for a row buffer`) on release 1.1's RTL as well
as on the patched one, which the bench patch's author found. Sign-off runs
seed 1 only, so the weakness stays in the released bench, which the lock
freezes.

## RTL freeze and outline

The RTL was frozen with the first full pass. After the freeze an RTL change
needs a reason from a report, a review finding or a failing test, and three
came (see *Design review*, cases L4 to L6, and the packed register arrays in
the run record *Closure runs*). The outline is fixed in `flow/config.mk`
(`DIE_AREA`, `CORE_AREA`), and `scripts/check_floorplan` holds the placed
design to it:

| | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Die | 216.486 | 136.080 | 29,459.4 |
| Core | 214.326 | 133.920 | 28,702.5 |

## Using the repository

You need the tools that this machine provides: OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog
13, KLayout, and the `signoff` command, which is the project's sign-off. Only
a `SIGNOFF PASS` from `signoff run signoff/spinebill_rast.toml` signs the
block off.

The test command is `make ci`. It runs `signoff run
signoff/spinebill_rast.toml --only lock,design,bench,coverage,mutants`, the
four-state power-on check, the flow through global placement with the scan
chains stitched (which fails on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an unconnected supply), `signoff run
--early` on the placed database, the floorplan and scan chain checks, and
`make eco-ci`: `signoff run signoff/spinebill_rast_eco1.toml --only
lock,design,bench` with both patches applied and `--early` on the patched
synthesis. Coverage and mutants of the patched RTL, the ECO stage and
everything after it run only in `make signoff`.
`.ci/run` installs what it needs and runs it. With the ECO level it passed
in 1,503 s from a clean clone of commit b358ed6 with an empty HOME and the
machine to itself, above the aim of 20 minutes: the patched synthesis and the
ECO level's bench and early runs add about seven minutes to release 1.1's
974 s (commit 31eeafa). It passed again in 1,568 s from a clean clone of
commit bbc1f3a, beside an ECO stage on 14 threads, and in 1,396 s from a
clean clone of commit 2be68b0 with the machine to itself. The commits after
2be68b0 change documents, comments and the ECO stage script, which CI does not run.

| Command | What it does |
|---|---|
| `make place` | synthesis, scan swap, floorplan, power grid, scan stitching, pins and global placement under `build/` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | outline, utilization, keep-outs, pin sides, macro orientation, routing layers and scan chains of the placed design |
| `make fourstate` | four-state power-on run in Icarus; no control output unknown after reset |
| `make cts`, `make route`, `make finish` | clock tree with balancing, scan order by the tree and hold repair, global routing with hold repair, detailed routing with a hold check on the routed design, fill, GDS and final netlist |
| `make signoff` | rebuilds release 1.1 to GDS and runs `signoff run` on it in full with `--record`; if that passes, runs `make eco` and `signoff run signoff/spinebill_rast_eco1.toml`, then the own checks on both levels; it is not in CI |
| `make own-checks` | insertion delay and skew per clock and corner, SLVT share, utilization, scan chain rules, the scan shift simulation of the routed netlist, the four-state run, and last the hold cell count |
| `make handoff RUN=rNN` | the views for the chip top under `build/handoff/`, read back together at the end |
| `make eco-src` | copies `rtl/` and `tb/` to `build/eco1/src/` and applies `eco/rtl.patch` and `eco/tb.patch` (release 1.2) |
| `make eco-synth` | synthesizes the patched RTL with the flow's synthesis; the netlist is `spinebill_rast_eco1`'s `files.synth` |
| `make eco ECO_RUN=rNN` | the ECO stage on the signed-off base: patch from the two syntheses, edits, placement, repair, route of the changed nets, fill, final netlist and GDS, and the frozen check's except list (`eco/frozen_except.toml`) |
| `make eco-own-checks` | the own checks on the ECO database and the patched RTL |
| `make eco-handoff RUN=rNN` | the views for the chip top from the ECO database |
| `make eco-ci` | the ECO level's lock, design and bench checks, and `--early` on the patched synthesis |

Each stage runs at a fixed thread count, set at the top of the `Makefile`. A
clean rebuild of release 1.0 (commit e4f0470) repeated r11 exactly through
global routing, and not in detailed routing: the router's first pass left
19,625 violations where r11's left 19,645, and sign-off then read setup
+10.8 ps and hold +4.7 ps where r11 read +18.0 and +2.2. Detailed routing at
14 threads does not repeat, so every figure of a release must come from one
build. `scripts/hold_census` counts a run's hold cells by
stage and endpoint, and `scripts/hold_drift` measures the loss of hold slack
per endpoint between the stages. `scripts/ir_estimate` compares power grids on
a placed database, `scripts/worst_paths` lists the worst paths of each mode
and corner from sign-off's parasitics, and `scripts/ir_picture.py` draws a
rail's drop map. Unit benches of the front and the back end are in
`tests/unit/`; they are run by hand with Verilator and are not part of CI.

## Hand-off views

`make handoff RUN=rNN` writes, from the database that `make signoff` built,
the GDS, the LEF abstract, Liberty views at SS and FF (each written with only
its own corner loaded), the scan-inserted routed netlist with the chain order,
sign-off's SPEF of each corner, the SDC of each mode, the measured clock
insertion delay per clock and corner, and a manifest. It ends by reading the
views back together in OpenROAD (`scripts/check_handoff`). *Spinebill-RAST
integration notes* says how the chip top uses each view.

The views of r20 were written by `make handoff RUN=r20` and read back with
`check_handoff: PASS` (SS and FF in functional mode, SS in shift mode, and the
TT parasitics). The manifest names the checkout that wrote them (c906dc5 with
documents changed), and the database is r20's:

| View | File | Size |
|---|---|---|
| GDS | `spinebill_rast.gds` | 98.3 MB |
| LEF abstract | `spinebill_rast.lef` | 64 kB |
| Liberty, SS and FF | `spinebill_rast_SS.lib`, `spinebill_rast_FF.lib` | 318 kB, 317 kB |
| Netlist, scan-inserted and routed | `spinebill_rast.v` | 13.9 MB |
| Scan chain order | `scan_chains.txt` | 518 kB |
| SPEF, SS, TT and FF | `spinebill_rast_SS.spef` and the others | 104.7 MB each |
| SDC, func and shift | `spinebill_rast_func.sdc`, `spinebill_rast_shift.sdc` | 172 kB, 163 kB |
| Clock insertion delay | `spinebill_rast_clock_insertion.txt` | 660 B |

The abstract blocks M1 to M8, one layer more than the signal layers, because
the block's own M8 straps lie under its M9 supply pins.

## Documents

- `doc/specification.rst`: the plan, with floorplan, clocking and the derived sizes
- `doc/interface.rst`: ports, registers and behaviour, enough to verify from
- `doc/microarchitecture.rst`: units and the signals between them
- `doc/integration.rst`: notes for the chip top
- `doc/design_review.rst`: review findings and what covers them
- `runs/index.rst`: the table of runs and their records
