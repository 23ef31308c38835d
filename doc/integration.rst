Spinebill-RAST integration notes
================================

Each instance of Spinebill-RAST is one channel of the pattern generator. It
rasterizes a band of the 2,048-pixel modulator row that is ``FILL_COLUMNS``
pixels wide. This release is built with 32 fill columns, so the chip top
instantiates the block 64 times, one instance for each 32-pixel band. The
``ID`` register reads ``0x53420220`` in release 1.2 (``0x53420120`` in
release 1.1), and its low byte gives the column count.

Release 1.2 adds the die skip. Mark a die that is missing or out of
tolerance by setting bit 113 of its die entry, and send its jobs as usual:
each sends 64 rows of dose 0 in its turn, and ``SKIPPED_JOBS`` (``0x002C``)
counts them. Release 1.2 is a new layout. It keeps release 1.1's outline
and the edges of its pins (*Pins*), but its pins lie at other places along
those edges and in another order. Take release 1.2's LEF abstract and its
other views together in place of release 1.1's, and connect the chip top to
the pin places of that LEF.

Band windows
------------

Each instance takes its band from its own ``BAND_X`` register at address
``0x0004`` (*Spinebill-RAST interface*, section *Registers*). The register
holds the band's left edge in panel pixels, as a 22-bit two's complement
number in bits 21:0. Instance ``i`` covers columns ``32i`` to ``32i + 31`` of
the modulator row, so write ``BAND_X = P + 32i``, where ``P`` is the panel
column, in pixels, of the row's first pixel. Write it before you send the
instance its first job. The table gives the values for ``P = 0``.

======== ============ ============ ==============
Instance First column Last column  ``BAND_X``
======== ============ ============ ==============
0        0            31           ``0x00000000``
1        32           63           ``0x00000020``
2        64           95           ``0x00000040``
31       992          1,023        ``0x000003E0``
32       1,024        1,055        ``0x00000400``
62       1,984        2,015        ``0x000007C0``
63       2,016        2,047        ``0x000007E0``
``i``    ``32i``      ``32i + 31`` ``32i``
======== ============ ============ ==============

For ``P`` other than 0, add ``P`` to every value. A negative value is written
in 22-bit two's complement, so ``BAND_X = -32`` is ``0x003FFFE0``.

*Spinebill-RAST specification* (section *Fill columns*) also allows a build
with 64 fill columns. That build covers the row with 32 instances, and
instance ``i`` then takes columns ``64i`` to ``64i + 63`` and
``BAND_X = P + 64i``. It is a different block with its own layout, and every
view in these notes is of the 32-column build.

Pins
----

The block is 216.486 um wide and 136.080 um high. Signal pins lie on M4 and
M6 on the east and west edges and on M5 and M7 on the north and south edges.

================================== ===== ====== ==============================
Ports                              Edge  Layers Place
================================== ===== ====== ==============================
``edge_*``                         west  M4, M6 south of the die table
``dose_*``                         east  M4, M6 between the two row buffers
``core_clk``                       north M5, M7 within 6 um west of the middle
``csr_*``, ``cfg_clk_out``, resets north M5, M7 west half
``scan_*``, ``test_mode``          south M5, M7 west of the edge table banks
================================== ===== ====== ==============================

``VDD`` and ``VSS`` are M9 straps 1.6 um wide, a pair every 21.6 um across the
whole block.

Clocks
------

Drive ``core_clk`` from the shared clock spine at 1.0 GHz. The block divides
it by two for its AXI4-Lite port and sends that clock out on ``cfg_clk_out``.
Clock the AXI4-Lite master of each channel from that channel's
``cfg_clk_out``, or time it against that clock. The ``csr_`` ports are
budgeted at 900 ps of a 2 ns period, counted from ``cfg_clk_out``.
``core_clk``'s insertion delay inside the block is held to 350 ps and
``cfg_clk``'s to 420 ps, so that neighbouring channels match on the spine. The
measured figures are listed at the end of *Hand-off views* below.

Keep ``test_mode`` and ``scan_en`` low in functional mode. In test mode both
domains run on ``core_clk``, and shift is timed at 100 MHz.

Resets
------

Both resets are active low and asynchronous at the pins. At power-on,
release ``cfg_rst_n`` at least four ``core_clk`` cycles after ``core_rst_n``.
The configuration domain is clocked by the divider, which starts from a known
phase only as the core reset's second synchronizer stage is released, so a
configuration reset released earlier may be missed.

Either reset may be asserted alone later. A core reset drops the jobs in
flight and keeps the die table. The upstream edge source need not be reset
with it, because the block discards beats until the next beat with the
``start`` flag. A configuration reset clears ``BAND_X``, so write it again
before the next job.

Scan
----

The block has eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 6 hold the ``core_clk`` flip-flops, cut into seven strips of the
die from west to east, and chain 7 holds the flip-flops of the ``cfg_clk``
domain. The table below gives the length of each chain. Hold ``test_mode`` and
``scan_en`` high to shift at up to 100 MHz on ``core_clk``. Every clock gate
then passes the clock, and the clock mux passes ``core_clk`` to the cfg
domain. Each chain stays on one clock tree, so no chain has a lockup latch.

Inside a chain the flops are in clock tree order, not in location order. The
flops of one leaf buffer follow each other, and the leaves follow from the
latest clocked to the earliest, so that most shift hops need no hold delay.
In r20 no hop inside a leaf has a hold cell, the 1,475 hops between leaves
carry 776, and the hops from the scan ports 6. The order therefore changes
with every build, and ``scan_chains.txt`` of the hand-off is the only valid
source for the test patterns.

ASAP7's scan flip-flop has only an inverting output, so each flop inverts the
bit that it passes on. A chain of odd length delivers the inverse of what
entered it. The flow writes the order of every chain to ``scan_chains.txt``
beside the routed database.

======= ========= ==============
Chain   Flops     Polarity
======= ========= ==============
0 to 5  1,393     inverted
6       1,392     true
7       401       inverted
======= ========= ==============

These are the chains of r28, the layout of release 1.2 (release 1.1 has six
chains of 1,344, one of 1,340 and a cfg chain of 400, all true). The lengths
are those of every build of a release, and the order of each build is in its
``scan_chains.txt``.

Port budgets
------------

=================== ===================== ====================
Ports               Budget outside        Counted from
=================== ===================== ====================
``edge_*``          400 ps in and out     mean ``core_clk`` arrival at the port registers
``dose_*``          550 ps in and out     mean ``core_clk`` arrival at the port registers
``csr_*``           900 ps in and out     ``cfg_clk_out``
other ports         40% of the period     their clock
=================== ===================== ====================

Power
-----

The block's supply pins are M9 straps across the block. Its own static IR
drop, with the workload's 58.10 mW and each SRAM taken as 2 mW above its
Liberty power, is 2.39% of the supply on VDD and 1.70% on VSS in r28, with the
pins held at the supply. The drop in the chip's grid comes on top, so the chip
grid must keep its own drop to the block's M9 pins within its budget less
2.4% of the supply. The worst point is the active list SRAM, on the south
edge east of the middle.

Every SRAM-bound figure rests on typical-only SRAM views: the slack of paths
into and out of the SRAMs (derated by 10% at every corner), the SRAMs' part of
the power, and with it the IR drop. The kit has no layout for the SRAMs, so
they are empty cells in the GDS.

Hand-off views
--------------

Build the views with ``make handoff RUN=rNN`` after ``make signoff``. The
target takes the routed database, its GDS, netlist and chain order
from ``build/spinebill_rast/results/asap7/spinebill_rast/base``, and the
parasitics that sign-off extracted at each corner, and writes every view into
``build/handoff``.

================ ======================================== ==============================================
View             File                                     Contents
================ ======================================== ==============================================
GDS              ``spinebill_rast.gds``                   the routed layout, with the SRAMs as empty cells because the kit has no layout for them
LEF abstract     ``spinebill_rast.lef``                   outline, signal pins on their planned edges (M4 to M7), ``VDD`` and ``VSS`` on the M9 straps, M1 to M8 blocked over the whole block
Liberty          ``spinebill_rast_SS.lib``,               timing model of the functional mode at each corner
                 ``spinebill_rast_FF.lib``
Netlist          ``spinebill_rast.v``                     the scan-inserted routed netlist, without fill and tap cells
Scan chains      ``scan_chains.txt``                      the order of every chain, as the stitcher wrote it
SPEF             ``spinebill_rast_SS.spef``,              sign-off's extracted parasitics (TT when sign-off wrote it)
                 ``spinebill_rast_TT.spef``,
                 ``spinebill_rast_FF.spef``
SDC              ``spinebill_rast_func.sdc``,             the constraints of each mode as OpenROAD reads them on the routed netlist, with propagated clocks
                 ``spinebill_rast_shift.sdc``
Clock insertion  ``spinebill_rast_clock_insertion.txt``   minimum, maximum, mean and skew of the clock arrival for each clock and corner, from ``scripts/check_clock_tree``
Manifest         ``manifest.txt``                         every file with its format and size, the run and the commit
================ ======================================== ==============================================

Each timing view is written in an OpenROAD session with only its own corner's
libraries loaded, because with several corners loaded the fast view gets the
slow corner's clock-to-output. The views are written from the functional
constraints without the drivers of the inputs, which ``write_timing_model``
would count into every arc, so your top sets its own drivers.

``core_clk`` is the only clock pin of the views, and every arc is related to
it. Its ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs hold the
clock latency as ``write_timing_model`` finds it, without the derates, and the
minimum is that of the divider register beside the clock root. Balance the
spine with the measured insertion delay below instead. The arcs of the
``csr_`` ports and ``cfg_rst_n`` include the latency of the divided clock, and
their registers take every other rising edge of ``core_clk``, so give those
paths a setup multicycle of 2 and a hold multicycle of 1 at the top.
``cfg_clk_out`` has one rising-edge arc from ``core_clk`` that gives both of
its edges. Define the forwarded clock at the top on each channel's
``cfg_clk_out`` pin, divided by two from ``core_clk``.

A port without a timed path has no arc: ``scan_en`` and ``test_mode``, which
are held low in functional mode, the unread inputs (``edge_tdata[127:122]`` and
the two low bits of ``csr_awaddr`` and ``csr_araddr``), and the outputs
``csr_bresp[0]`` and ``csr_rresp[0]``, which are 0 whenever their response is
valid. Time scan shift at the top on the netlist with its SPEF and
``spinebill_rast_shift.sdc``.

The abstract blocks M8 too, because the block's own M8 straps run under the
M9 supply pins. M9 is left open, so that your M9 straps can land on the
pins.

``make handoff`` ends by reading the views back together in OpenROAD
(``scripts/check_handoff``), one corner and mode a session, and stops with
``check_handoff: FAIL`` on any error. It checks

- the LEF pins against the netlist ports, both ways, each pin on its planned
  edge, the supply pins on M9 and the blockages,
- each Liberty view's pins against the netlist ports, and for every port that
  the functional constraints time, setup and hold arcs (inputs) or an arc
  (outputs) from the clock pin at the root of that port's clock,
- each SDC on the netlist, where an object that matches nothing is an error,
- each SPEF on the netlist, where a SPEF net that the netlist lacks, or a
  driver with a load but no parasitics, is an error.

The clock arrival below is the late arrival of the active edge at every
register and SRAM clock pin, counted from the ``core_clk`` port, in ps, from
``spinebill_rast_clock_insertion.txt`` of the hand-off of r28.

========= ======= ===== ======= ======= ===== =====
Clock     Corner  Sinks Minimum Maximum Mean  Skew
========= ======= ===== ======= ======= ===== =====
core_clk  SS      9,757 275.5   337.5   294.7 62.0
core_clk  FF      9,757 176.4   218.5   190.9 42.2
cfg_clk   SS      401   281.0   284.5   283.1 3.5
cfg_clk   FF      401   159.1   162.6   161.2 3.5
========= ======= ===== ======= ======= ===== =====

How the chip top uses each view
-------------------------------

================ ======================================== ==============================================
View             File                                     Use at the top
================ ======================================== ==============================================
LEF abstract     ``spinebill_rast.lef``                   places the channels, routes their signal pins on M4 to M7, and joins ``VDD`` and ``VSS`` from its M9 straps
GDS              ``spinebill_rast.gds``                   replaces each abstract at stream-out, for the chip's DRC and LVS
Liberty          ``spinebill_rast_SS.lib``,               times the top against the channels, setup at SS and hold at FF
                 ``spinebill_rast_FF.lib``
Netlist          ``spinebill_rast.v``                     goes into the chip netlist for LVS, gate-level simulation and flat timing
Scan chains      ``scan_chains.txt``                      orders the test patterns, and joins ``scan_in`` and ``scan_out`` of each chain into the chip's chains
SPEF             ``spinebill_rast_*.spef``                gives each channel's parasitics in flat timing (``read_spef -path`` for each instance)
SDC              ``spinebill_rast_func.sdc``,             repeats the block's own timing on its netlist, and gives the port budgets for the top's constraints
                 ``spinebill_rast_shift.sdc``
Clock insertion  ``spinebill_rast_clock_insertion.txt``   balances the clock spine, and sets the channels' clock latency in the top's timing before the spine is built
Manifest         ``manifest.txt``                         confirms that every file arrived whole, and names the run and commit that made it
================ ======================================== ==============================================
