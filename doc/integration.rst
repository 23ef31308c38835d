Spinebill-RAST integration notes
================================

These notes are for the chip top that instantiates the channel 32 times.

Clocks
------

Drive ``core_clk`` from the shared clock spine at 1.0 GHz. The block divides
it by two for its AXI4-Lite port and sends that clock out on ``cfg_clk_out``.
Clock the AXI4-Lite master of each channel from that channel's
``cfg_clk_out``, or time it against it: the ``csr_`` ports are budgeted at
900 ps of a 2 ns period, counted from ``cfg_clk_out``. ``core_clk``'s
insertion delay inside the block is held to 350 ps and ``cfg_clk``'s to
420 ps, so that neighbouring channels match on the spine. The measured figures
are in the README and in the runs record.

Keep ``test_mode`` and ``scan_en`` low in functional mode. In test mode both
domains run on ``core_clk``, and shift is timed at 100 MHz.

Resets
------

Both resets are active low and asynchronous at the pins. At power-on,
release ``cfg_rst_n`` at least four ``core_clk`` cycles after ``core_rst_n``.
The configuration domain is clocked by the divider, which starts from a known
phase only when the core reset ends, so a configuration reset released earlier
may be missed.

Either reset may be asserted alone later. A core reset drops the jobs in
flight and keeps the die table. The upstream edge source need not be reset
with it: the block discards beats until the next beat with the ``start``
flag. A configuration reset clears ``BAND_X``, so write it again before the
next job.

Scan
----

The block has eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 6 hold the ``core_clk`` flip-flops (9,403 in r08), cut into
seven strips of the die from west to east, and chain 7 holds the 400
flip-flops of the ``cfg_clk`` domain. The lengths are listed below. Hold
``test_mode`` and ``scan_en`` high to shift at up to 100 MHz on ``core_clk``;
every clock gate then passes the clock and the clock mux passes ``core_clk``
to the cfg domain. Each chain stays on one clock tree, so no chain has a
lockup latch.

ASAP7's scan flip-flop has only an inverting output, so each flop inverts the
bit that it passes on. A chain of odd length delivers the inverse of what
entered it. The stitcher writes the order of every chain to
``scan_chains.txt`` beside the routed database.

======= ========= ==============
Chain   Flops     Polarity
======= ========= ==============
0 to 5  1,344     true
6       1,339     inverted
7       400       true
======= ========= ==============

These are the chains of the routed design r08. The current RTL has one more
``core_clk`` flip-flop (the reset synchronizer's restart register), so its
next layout gives chain 6 1,340 flops and true polarity.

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

The block's supply pins are M9 straps across the block. The block's own
static IR drop is held to 3% of the supply with each SRAM taken as 2 mW. The
drop in the chip's grid comes on top, so the chip's budget must leave the
block its share.

Hand-off views
--------------

The chip top receives the GDS, the LEF abstract, Liberty timing views (one
per corner, each written in a session with only that corner loaded), the
scan-inserted netlist, the SPEF and the SDC of each mode, with the measured
insertion delay of each clock. The README states which of these the current
release provides.
