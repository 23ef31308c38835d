# Spinebill-RAST

Spinebill-RAST is one channel of the pattern generator of a maskless
fan-out-panel writer. It takes a die's edges on an AXI4-Stream port, moves them
by the die's measured offset, rotation and scale, rasterizes them with eight
samples per pixel under the nonzero or even-odd rule, and sends 4-bit doses on
a second AXI4-Stream port to the modulator driver. It is hardened flat in
ASAP7 at 1.0 GHz, with seven SRAM macros. This release has 32 fill columns.

![Placed design](runs/layout.png)

LAYOUT_CAPTION

## Status

STATUS_TEXT

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
TARGET_ROWS

## Using the repository

You need the tools that this machine provides: OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog
13, and the `signoff` command, which is the project's sign-off. Only a
`SIGNOFF PASS` from `signoff run signoff/spinebill_rast.toml` signs the block
off.

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants`, the flow through global placement, `signoff run --early` on the placed database, and the floorplan check |
| `make place` | synthesis, scan swap, floorplan, power grid, pins and global placement under `build/` |
| `scripts/fourstate_check` | four-state power-on run in Icarus |
| `scripts/check_floorplan ODB` | holds a placed database to the floorplan targets |

`.ci/run` installs what CI needs and runs `make ci`.

## Documents

- `doc/specification.rst`: the plan, with floorplan, clocking and the derived sizes
- `doc/interface.rst`: ports, registers and behaviour, enough to verify from
- `doc/microarchitecture.rst`: units and the signals between them
- `doc/integration.rst`: notes for the chip top
- `doc/design_review.rst`: review findings and what covers them
- `runs/index.rst`: the table of runs and their records
