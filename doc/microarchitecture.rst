Spinebill-RAST microarchitecture
================================

Spinebill-RAST consists of a front pipeline, a back end, a register block on
``cfg_clk``, and a clock and reset unit. The front sets up one edge every four
cycles. The back end inserts the edges' entries into the edge table and
rasterizes them row by row into the row buffers. Together the units implement
the behaviour specified in *Spinebill-RAST interface*, and their names below
are the RTL module names.

Rules for every unit
--------------------

- All flip-flops are on ``core_clk`` or ``cfg_clk`` and use a synchronous,
  active-high reset from the reset synchronizers (``core_rst`` or
  ``cfg_rst``). Only control state is reset: valid bits, state machines,
  counters and pointers. Data registers are not reset.
- Each pipeline stage's registers are clocked through a ``clock_gate``
  instance whose enable is the stage's load condition, with ``test_enable``
  tied to ``scan_en``. State machines, valid bits and counters may stay on the
  free clock.
- SRAMs are reached only through their wrappers. Read data appears in the
  cycle after the access and is used only in that cycle (or registered).
  A read and a write of one address in one cycle read the old data.
- Each file holds one module, named as the file. ``FILL_COLUMNS`` (W) is a
  parameter only at the top and in the units whose width follows it.

Clocks and resets
-----------------

``clock_reset`` holds the divider, the clock mux and the two reset
synchronizers, five stages for the core and two for the cfg domain. The
divider register toggles on every ``core_clk`` edge, also during a core reset,
and is forced to 0 in the first cycle after the core synchronizer's second
stage is released. A register behind that stage marks the cycle, because the
first stage may feed nothing but the second. A second register, ``cfg_low``,
toggles against the divider and tells the core registers that serve the
register block which edges are shared with ``cfg_clk``. The divider output
goes through ``clock_mux``, where ``test_mode`` selects ``core_clk`` instead.
The mux output is ``cfg_clk`` and drives ``cfg_clk_out`` directly.

Each port's ready, and the valid of the dose stream and of the AXI4-Lite
responses, is its register ANDed with the inverted reset of its domain
(``core_rst`` for ``edge_tready`` and ``dose_tvalid``, ``cfg_rst`` for the
AXI4-Lite port). The registers clear only at the first edge of a reset, one
edge after the synchronizer's second stage rises, so without the gate a
transfer would be taken at that edge and then lost.

Front pipeline
--------------

``edge_in``, ``die_table``, ``transform`` and ``edge_setup`` form the front.
It takes one edge record every four cycles, which is well above the rate
that the rasterizer consumes, and reuses its arithmetic over those four
cycles. Every front unit has a two-bit phase counter that advances in each
cycle where ``stall`` is low. All units see identical copies of ``stall`` and
leave reset together, so their phases stay equal. A stage register that
passes records loads only in phase 3 while ``stall`` is low, so a record stays
four unstalled cycles in each stage, and the arithmetic of a stage iterates
over phases 0 to 2 (and the loading cycle) with registers of its own.
``stall`` is a registered flag with one copy per unit. Each copy is an
instance of ``stall_register``, because synthesis merges equal flip-flops
within one module even when they are marked ``keep``. All copies load
``conflict_next`` from ``edge_table``.

``edge_in`` has a two-entry skid buffer on the stream, so ``edge_tready``
comes from a register. It passes at most one beat every four cycles, so
``edge_tready`` is low while both entries are full. It frames jobs, discards
beats before a ``start`` beat, and holds a ``start`` beat until ``slot_free``
from ``edge_table`` is high. Two start beats are at least four cycles apart,
so ``slot_free`` may come from a register that follows ``job_started`` one
cycle late. It latches ``BAND_X`` with the start beat. It pulses
``job_started`` when it passes a start beat on.

``die_table`` reads the job's entry when a start record passes and gives the
coefficients to ``transform`` with that record. The read data stays on the
table port while the start record waits in ``die_table``, because register
accesses are held off until it has moved on. The register block's die access
(below) is served in the other cycles.

``transform`` has two 16x24 signed radix-4 Booth multipliers, used in turn for
``x0``, ``y0``, ``x1`` and ``y1``. In phase p one computes ``a*x`` or ``c*x``
and the other ``b*y`` or ``d*y`` of coordinate p, in carry-save form. In the
next cycle the two products and the translated coordinate are reduced to two
rows, then the fraction and the integer part are added separately, and in the
fourth cycle the final add rounds, moves the result to band or tile
coordinates and writes the coordinate's output register. All four outputs
hold the record in phase 3 of the next slot, when ``edge_setup`` loads them.

``edge_setup`` computes ``ja``, ``jb``, ``Xa``, ``m`` and the three parts of
each edge as *Crossings* and *Entries* in *Spinebill-RAST interface* define
them, and emits one bundle per edge record. A record passes twenty stages, the
bundle register included. The product ``|dX| * t`` is accumulated in
carry-save form, nine bits of ``t`` per cycle. The divisions are restoring,
one quotient bit per cycle, in ``divider`` stages that step in their own
registers and hand the step of phase 3 to the next stage. The exact floor for
``Xa`` (38 quotient bits) takes ten stages, and the slope division (23
quotient bits) runs beside the last six. The two divisions at the band edges
(nine quotient bits each) start in phase 1 of the stage that forms ``Xa`` and
end two stages later. The run's first crossing ``Xa + k*m`` is accumulated in
carry-save form over two cycles and added in the third. The job's initial
winding is emitted with the job's last bundle. Each wide select on the phase
has a phase counter of its own, so that no decode drives more than about 32
loads.

Bundle interface (front to ``edge_table``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================== ===== ==========================================
Signal                      Width Meaning
=========================== ===== ==========================================
``bundle_valid``            1     one edge record's entries, or a job end
``bundle_mask``             4     entries present, in emission order
``bundle_row``              4x6   row of each entry (packed, entry 0 in 5:0)
``bundle_entry``            4x64  entry words (packed, entry 0 in 63:0)
``bundle_job_end``          1     last bundle of the job, seal the job
``bundle_rule``             1     job's fill rule, with ``bundle_job_end``
``bundle_init_winding``     5     job's initial winding, with ``bundle_job_end``
``conflict_next``           1     next value of every ``stall`` copy
``slot_free``               1     ``edge_in`` may start a job now
``job_started``             1     pulse from ``edge_in``
=========================== ===== ==========================================

``bundle_valid`` is asserted only in cycles where the front is not stalled.
A bundle with ``bundle_job_end`` may have an empty mask. The bundle queue in
``edge_table`` must accept every bundle that arrives while ``stall`` is low,
and ``conflict_next`` must rise early enough for that, allowing for the
registered stall and the bundle in flight.

Entry word
~~~~~~~~~~

====== ======= ============================================================
Bits   Field   Meaning
====== ======= ============================================================
21:0   x       first crossing, unsigned, 16 fraction bits (0 for a step)
44:22  slope   ``m``, signed (0 for a step)
52:45  count   run length minus one (0 for a step)
55:53  f       first sub-scanline within the row
56     dir     1 for +1, 0 for -1
63:57  next    next entry of the row's bucket (written by ``edge_table``)
====== ======= ============================================================

A run always has ``x >= 4096``, so ``x = 0`` marks a step. A run with
``|m| >= 2^22`` (64 pixels a sub-scanline or more) covers one sub-scanline,
because its next crossing lies outside the band, so its slope field is never
used for stepping.

Back end
--------

``edge_table`` holds the bundle queue, the inserting job's row heads and
counts in flip-flops (64 x 14 bits), the allocation counters, the two job
slots (fill rule, initial winding, sealed) and the transfer of a sealed job's
heads into ``u_row_heads``. Job ``n`` uses half ``n mod 2`` of both banks and
row buffer ``n mod 2``. A row word is transferred once the rasterizing job has
read that row (or at once when no job rasterizes). ``slot_free`` is high when
fewer than two jobs are started and not finished, and the flip-flop heads are
free.

``row_sequencer`` runs one job at a time. It starts a job when the job is
sealed and transferred and its row buffer is free. For each row it first
reads the runs carried from the previous row out of ``u_active_list`` and
then walks the row's bucket in the bank, one entry per cycle. Steps and runs
go to the stepper, then comes one resolve cycle. A row with no run and no
step waits one cycle before its resolve, so that every row leaves the row
heads memory a free cycle for the next job's transfer. The sequencer announces
its bank claims to ``edge_table`` a cycle ahead.

``stepper`` computes, for one run or step per cycle, the eight values
``t(s)`` (first covered column, 0 to W) and valid bits for the row, writes a
continuing run back to ``u_active_list`` (compacted, in processing order), and
forwards a slot that was written in the previous cycles. The stepper register
holds ``t``, the valid bits and ``dir``, and drives every counter in the
next cycle.

``fill_array`` holds W x 8 five-bit counters. A broadcast adds ``dir`` to
counter ``(c, s)`` when ``valid(s)`` and ``c >= t(s)``. A preset loads every
counter with the carried left winding.

``resolve`` forms each pixel's dose under the job's rule in the resolve cycle,
writes the row into the job's row buffer at address ``r`` one cycle later,
and presets the counters.

``dose_out`` drains a full row buffer row by row, W/32 beats per row, through
a skid buffer, and frees the buffer after the job's last beat.

Register block
--------------

``csr`` is the AXI4-Lite slave on ``cfg_clk``. It accepts one transaction at
a time. Core state is reached through a four-phase handshake, since the core
runs two cycles for every ``cfg_clk`` cycle. ``die_req`` (with ``die_write``,
``die_index`` and ``die_wdata``) stays high until ``die_ack`` rises, and
``die_ack`` stays high until ``die_req`` falls. ``die_rdata`` is valid while
``die_ack`` is high. Clears of counters and status are ``cfg_clk`` pulses that
the core may see for two cycles.

Every ``cfg_clk`` register reads core state through ``core_clk`` registers
that load only at the edges between rising ``cfg_clk`` edges: ``core_data_q``
(the selected status or counter word), ``die_ack_view`` and
``core_rst_view``. They hold still at every shared edge, so RTL simulation,
a zero-delay netlist and the chip take the same value.

``core_rst_view`` copies the core synchronizer's second stage, which the core
takes three cycles later. A ready set at one ``cfg_clk`` edge transfers at
the next, so the view tells the register block at each edge whether the core
is in reset at the next one. The readies then fall from registers, and the
port keeps its 900 ps output budget. A die entry access that the view shows
in reset before ``die_ack`` is answered ``SLVERR``.

``event_counters`` holds ``ERROR`` and the counters in the core domain.
