Spinebill-RAST specification
============================

Spinebill-RAST is one channel of the pattern generator of a maskless
fan-out-panel writer. Each channel covers a band of the 2,048-pixel modulator
row that is ``FILL_COLUMNS`` pixels wide, so the generator has 64 channels at
the 32 columns of this release, or 32 channels at 64 columns (see *Fill
columns*). A channel takes the edges of one die's pattern,
moves them by that die's measured offset, rotation and scale, and rasterizes
them into its band with eight samples per pixel. Each output pixel is a 4-bit
dose, the number of covered samples. The block is hardened flat in ASAP7 at
1.0 GHz.

What you see at the ports and registers is specified in *Spinebill-RAST
interface*.

The rasterization follows the scanline edge-flag method of *Effective design
of 2D vector graphics rasterizer for mobile device* (Park, Lee, Jeong and Lee):
eight-queens super-sampling (section III.1), winding counts for the nonzero
rule (section III.2-2), an unsorted active-edge table (section III.2-3 and
IV), and clipping while active edges are generated (section IV). Clipping at
edge setup also follows *CEngine: an implementation of two-stage clipping
engine for embedded system* (Bae), abstract.

Data flow
---------

A job is one die in one tile of 64 rows. Its edges arrive unsorted on the
edge stream and pass through the front pipeline:

========== ==================== ===============================================
Stage      Unit                 Work
========== ==================== ===============================================
1          ``edge_in``          skid buffer, job framing, discard until a job start
2          ``die_table``        reads the job's die entry at job start
3          ``transform``        affine correction of both vertices, rounded once
4          ``edge_setup``       direction, tile clipping, exact first crossing,
                                slope, band split into steps and runs
5          ``edge_table``       inserts entries into row buckets, two banks by
                                row parity, two job halves
6          ``row_sequencer``    per row: carried runs, then the row's bucket
7          ``stepper``          crossings of one run or step per cycle
8          ``fill_array``       W x 8 winding counters, one broadcast per cycle
9          ``resolve``          coverage and dose per pixel, row to row buffer
10         ``dose_out``         drains a full row buffer onto the dose stream
========== ==================== ===============================================

The front takes one edge every four cycles and reuses its multipliers and
dividers over those cycles. A 64-row job takes about 500 cycles to rasterize
at the workload's seven runs per row, so the front can set up about 128 edges
in that time, several times what such a job needs. Patterns of very short
edges are bound by the front instead, and their stall cycles show it.
Insertion and rasterization overlap. Job ``n + 1`` is inserted into its half
of the edge table while job ``n`` is rasterized, and job ``n - 1`` drains from
its row buffer.

Die skip (release 1.2)
----------------------

A die that panel metrology marks as missing or out of tolerance is skipped by
its entry in the die table (bit 113), and the edge stream stays the same for
every die. The die table control reads the bit with the rest of the entry and
counts the job in ``SKIPPED_JOBS`` one cycle after the read, which is before
the job's fourth beat. The transform latches the bit with the entry's rule,
and it travels with the job to edge setup, whose first stage then orders no
edge of the job. Every edge of a skipped job therefore reaches the band split
with no crossing, as an edge wholly right of the band does, so the job gives
no entry and no initial winding and sends 64 rows of dose 0 in its turn.

The counter sits with the other event counters on the ungated ``core_clk``,
and its clear is an eighth bit of the register block's clear pulse.

Main sizes
----------

Fill columns
~~~~~~~~~~~~

``FILL_COLUMNS`` (W) is 32 in this release. W could be 64 or 32, whichever
came nearer 50,000 placed cells, and the trial synthesis decided it. At W = 64
the placed design held about 75,000 cells, and at W = 32 about 57,000, with
the tie cells of the unstitched scan inputs left out in both. The run record
*Trial synthesis and the choice of FILL_COLUMNS* has the figures. Band width
and throughput scale with W. The throughput goal is stated at 64 columns, and
the rate measured at W = 32 is doubled before it is compared with the goal.

Row time
~~~~~~~~

The rasterizer spends one cycle on each run and each step of a row, then one
resolve cycle, so a row takes ``E + S + 1`` cycles, and two at least. The
resolve cycle cannot overlap the last broadcast, because resolve reads the
counters that the last broadcast has just written. An empty row is held for
two cycles so that the row heads memory has a free cycle in every row (see
*Row heads* below). Left parts of edges that start above the tile cost
nothing, because setup folds them into the job's initial winding, so ``S`` is
zero in most rows. Each job adds at most two cycles. At the workload's seven
runs per row a 64-row job takes ``64 * 8 + 2 = 514`` cycles, which gives
``64 * W / 514`` pixels per cycle. That is 3.98 Gpixel/s at W = 32 and
1.0 GHz, or 7.97 Gpixel/s scaled to 64 columns. The dose stream needs W/32
cycles per row, so it sets the pace only below one run per row. A job whose
rows take fewer cycles than the front's latency leaves the rasterizer waiting
for the next job, so light jobs run below this rate (see *Throughput* in
*Spinebill-RAST interface*).

Edge table
~~~~~~~~~~

Each bank holds 256 entries of 64 bits, split into two halves of 128 by job
parity, so a job can hold 128 entries in even rows and 128 in odd rows. The
next pointer has 7 bits, enough for a half, and the row count stops at 127
so that it cannot wrap. At seven runs per row with runs that span the tile,
a job needs 7 to 14 entries, so the limit matters only for patterns of many
short edges. The 256 entries allow an average of four new entries per row.

Active list
~~~~~~~~~~~

The active list holds the runs carried into the next row, at most 64. Only
in-band runs are carried. Parts of edges left of the band become steps, which
change the carried left winding and are not carried themselves. A band at the
right end of a stripe with many edges left of it therefore needs no more slots
than its own in-band edges.

Row heads
~~~~~~~~~

The inserting job's heads and counts are flip-flops (64 x 14 bits), so an
insertion never reads ``u_row_heads``. After the job is sealed, row ``r``'s
word is written into ``u_row_heads`` once the rasterizing job has read row
``r``. The memory's single port therefore carries one read and one write per
row, which fits every row because every row takes two cycles or more.

Stall
~~~~~

One registered flag, ``stall``, holds every front register. It is raised
when the bundle queue in front of the edge table could not take the next
bundle. The flag is replicated once per front unit, and each copy drives only
its own unit's clock-gate enables. The rasterizer is never held by insertion,
and insertion is never held by the rasterizer, because each would otherwise
wait for the other (see *Design review*, case S1). A job that has been
inserted waits for a free row buffer before it starts, and that wait costs no
register enable.

The two one-cycle paths are the stall flag to the front's enables, and the
stepper register to all ``8 * W`` counters. Neither may gain a cycle.

Clocking
--------

``core_clk`` enters on the north edge near the middle of the west half and
clocks the whole core. ``cfg_clk`` is ``core_clk`` divided by two by a
register next to the clock root, and clocks the AXI4-Lite register block. The
two are synchronous, and paths between them are timed. A ``cfg_clk``
register reads core state only from ``core_clk`` registers that hold still at
the ``core_clk`` edges at which ``cfg_clk`` rises, so that RTL simulation, the
netlist and the chip take the same value. ``cfg_clk_out``
forwards ``cfg_clk`` to the AXI4-Lite master, and the ``csr_`` ports are timed
against it. In test mode a clock mux replaces ``cfg_clk`` by ``core_clk``, so
both domains shift at 100 MHz on their own chains.

Each pipeline stage has a clock gate with a test enable. SRAM clock pins are
clocked from the register tree. The targets are an insertion delay of at most
350 ps on ``core_clk`` and 420 ps on ``cfg_clk``, and a skew of at most 80 ps.

Hold margins
------------

Hold is repaired twice on the propagated clocks of the built and balanced
tree, after the tree on placement parasitics and after global routing on its
own, each time against the 8 ps hold uncertainty of the constraints plus a
margin. The margin covers the loss of hold slack between the repair's
parasitics and sign-off's. ``scripts/hold_drift`` measured that loss per
endpoint on run r11, for the endpoints within 60 ps of failing at the fast
corner, where hold binds:

=============================== ============ ========= ===== ==== ==== ======
Loss of hold slack (ps)         Endpoints    Count     Worst 0.1% 1%   Median
=============================== ============ ========= ===== ==== ==== ======
Global routing to sign-off      all          18,538    15.8  10.2 6.9  1.0
Global routing to sign-off      leaf hops    3,044     6.9   4.9  2.8  0.7
Tree stage to sign-off          all          18,801    20.3  15.4 12.8 0.0
Tree stage to sign-off          leaf hops    3,046     10.8  4.3  1.8  0.1
Routed extraction to sign-off   all          18,652    0.0   0.0  0.0  0.0
=============================== ============ ========= ===== ==== ==== ======

A leaf hop is a scan hop between two flops on one leaf buffer, and a
negative loss is a gain. The repair after global routing is the last one
before detailed routing, so its margin covers the largest loss measured, 16 ps
(``HOLD_MARGIN``), and 7 ps for leaf hops (``LEAF_HOLD_MARGIN``). A leaf hop
sees no skew, and its launch and capture share every wire of the tree, so it
loses little. With no hold cell it has about 20 ps of slack at the fast
corner, so a 16 ps margin would put a cell on a large share of the 8,000 such
hops. The repair after the tree uses the same margins, so that global routing
mends only the endpoints that lost slack on the way.

The flow's extraction of the routed design uses the kit's rules, as sign-off
does, and gave sign-off's slack at every endpoint of r11. The routed design is
checked on it with a margin of 1 ps (``ECO_HOLD_MARGIN``) for the wires of a
cell that the check would add. An endpoint below it gets a hold cell, and the
design is then routed again from its guides.

With both corners loaded, OpenSTA gives ``cfg_clk`` the slow corner's late
arrival through the divider at the fast corner too, 97 ps too late on r11. The
flow measures the fast corner's arrival in a session of its own after the
tree, and lowers the hold uncertainty of the paths captured on ``cfg_clk`` or
on the forwarded clock by the difference, so that hold repair does not delay
them for nothing. Sign-off loads one corner at a time and needs no such
correction.

Floorplan
---------

The outline is a rectangle of 1.6 to 1, sized for a starting utilization of
52% of the core, counting standard cells and macros. The macros take
6,243 um2:

================= ================== ============== =====
Instance          Macro              Size (um)      Count
================= ================== ============== =====
``u_die_table``   fakeram_256x128    16.72 x 84.0   1
``u_edge_bank*``  fakeram_256x64     16.72 x 42.0   2
``u_row_heads``   fakeram7_64x28     14.63 x 6.0    1
``u_active_list`` fakeregfile_64x64  8.36 x 28.0    1
``u_row_buffer*`` fakeram7_64x256    33.25 x 46.8   2
================= ================== ============== =====

With ``A`` the synthesized standard-cell area, the core area is
``(A + 6243) / 0.52`` and the core height ``sqrt(area / 1.6)``. The outline is
fixed at RTL freeze from the synthesis of that release. The *Runs* table gives
the figures of each synthesis.

Data flows west to east. The edge pins are on the west edge, south of the die
table, which sits flush in the north-west corner with its pins facing east to
the transform. Transform and setup fill the west third. The edge banks sit
flush on the south edge in the middle, with a logic channel between them that
their pins face. The row heads memory and the active list sit beside them,
next to the sequencer and stepper. The fill array is in the centre, with the
stepper register at its west-centre. The row buffers sit flush on the east
edge, one in each corner. The south-east one is mirrored about the x axis and
the north-east one is not, so that both read-data fields face the dose
channel between them, where the dose pins are. The register block, clock and
reset pins are on the north edge, west half, and the scan pins on the south
edge. Macros keep halos and channels wide enough for the hold buffers that
their inputs need.

Power
-----

Rails on M1 and M2 follow the rows. Straps on M5 and M6 carry the current over
the cells, and over the SRAMs through a macro grid from M4 to M5. Straps on M8
and M9 carry it from the block's supply pins, which are M9 straps across the
block. Signals use M1 to M7 only. The static IR drop target is 3% per rail,
with each SRAM taken as 2 mW. In the chip the drop of the block and that of
the chip's own grid add up, so the chip budget must leave the block its 3%.

Test
----

The block has full scan, with eight chains of at most 1,500 flip-flops. The
chains are cut from the placement in x strips, and the cfg domain has a chain
of its own. Once the clock tree is built, each chain is ordered again by the
tree, so that a hop stays on one leaf buffer or runs from a later clocked leaf
to an earlier one, within a window of 2 ps (``SCAN_ORDER_WINDOW``). A hop
inside a leaf then needs no hold delay, and a hop between leaves needs less.
No chain ends on the first stage of
a synchronizer. ASAP7's scan flip-flop has only an inverted output, so chains
invert. The scan ports are declared in the RTL, with ``scan_out`` tied low,
and the flow stitches the chains.
