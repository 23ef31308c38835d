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
