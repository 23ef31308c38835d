Spinebill-RAST interface
========================

Spinebill-RAST rasterizes the edges of one die's pattern into one band of
``FILL_COLUMNS`` pixels, eight samples per pixel, after moving the edges by
that die's affine correction. This page specifies everything that can be seen
at the ports and registers, so that you can build a model or a testbench from
it alone. ``FILL_COLUMNS`` is written W below. W is 32 in this
release, and 64 is also supported. This page describes release 1.2. Where
release 1.1 differs, the difference is stated next to the rule (die entry bit
113, ``SKIPPED_JOBS`` and the ``ID`` revision). Three more rules are
given here only as release 1.2 has them. Release 1.1 clamps ``m`` to
[-2^22, 2^22 - 1] (see *Crossings*), synchronizes ``core_rst_n`` in two
flops, so that the core's reset starts and ends three ``core_clk`` edges
sooner (see *Resets*), and takes an access to core state whose ready is
already high when a core reset begins and answers it ``SLVERR`` without
effect (see *Core reset*).

Ports
-----

================== ===== ===== ============ ==========================================
Port               Dir   Width Clock        Use
================== ===== ===== ============ ==========================================
``core_clk``       in    1                  core clock, 1.0 GHz
``core_rst_n``     in    1     async        core reset, active low
``cfg_rst_n``      in    1     async        configuration reset, active low
``cfg_clk_out``    out   1                  ``cfg_clk`` (core_clk / 2) for the AXI4-Lite master
``edge_tdata``     in    128   core_clk     edge beat
``edge_tvalid``    in    1     core_clk
``edge_tlast``     in    1     core_clk     last beat of a job
``edge_tready``    out   1     core_clk
``dose_tdata``     out   128   core_clk     32 pixels of 4 bits
``dose_tvalid``    out   1     core_clk
``dose_tlast``     out   1     core_clk     last beat of a job
``dose_tready``    in    1     core_clk
``csr_awaddr``     in    16    cfg_clk_out  AXI4-Lite write address
``csr_awvalid``    in    1     cfg_clk_out
``csr_awready``    out   1     cfg_clk_out
``csr_wdata``      in    32    cfg_clk_out
``csr_wstrb``      in    4     cfg_clk_out
``csr_wvalid``     in    1     cfg_clk_out
``csr_wready``     out   1     cfg_clk_out
``csr_bresp``      out   2     cfg_clk_out
``csr_bvalid``     out   1     cfg_clk_out
``csr_bready``     in    1     cfg_clk_out
``csr_araddr``     in    16    cfg_clk_out
``csr_arvalid``    in    1     cfg_clk_out
``csr_arready``    out   1     cfg_clk_out
``csr_rdata``      out   32    cfg_clk_out
``csr_rresp``      out   2     cfg_clk_out
``csr_rvalid``     out   1     cfg_clk_out
``csr_rready``     in    1     cfg_clk_out
``scan_en``        in    1                  scan shift enable
``test_mode``      in    1                  test clocking, 0 in functional mode
``scan_in``        in    8                  scan chain inputs
``scan_out``       out   8                  scan chain outputs
================== ===== ===== ============ ==========================================

Both streams follow AXI4-Stream. A beat transfers on a rising ``core_clk``
edge where valid and ready are both high, and a valid beat never changes or
drops before it transfers. The AXI4-Lite port follows AXI4-Lite on the rising
edges of ``cfg_clk_out``. ``cfg_clk_out`` is low for one ``core_clk`` period
and high for the next, except as described under resets. The test ports are
held at 0 in functional mode. In the RTL ``scan_out`` is tied to 0, and the
chains are stitched in the layout.

Jobs
----

The unit of work is a job, which covers one die in one tile. A tile is 64 rows
of the band, and tile ``T`` holds panel rows ``64T`` to ``64T + 63``. Every
job that starts produces exactly 64 rows of W pixels on the dose stream, in
row order, jobs in the order they started.

Edge beat
~~~~~~~~~

============ ======= ==================================================
Bits         Field   Meaning
============ ======= ==================================================
23:0         x0      first vertex x, signed, 1/16 pixel, die-local
47:24        y0      first vertex y, signed
71:48        x1      second vertex x, signed
95:72        y1      second vertex y, signed
103:96       die     die index, read from the job's first beat only
119:104      tile    tile index T, unsigned, read from the job's first beat only
120          empty   the beat carries no edge
121          start   first beat of a job
127:122              reserved, ignored
============ ======= ==================================================

``edge_tlast`` marks the last beat of a job. A job is the beats from one with
``start`` set to the next one with ``edge_tlast`` set, both included (one beat
can be both). Edges of a job may come in any order. A beat with ``empty`` set
contributes no edge, so an empty tile is requested with a single beat that has
``start``, ``empty`` and ``tlast`` set.

The ``start`` bit is read only while the block waits for a job. A beat that
arrives then without ``start`` is accepted and discarded. This is how the
block finds the next job after a core reset, whether or not the upstream block
was reset too. Inside a job the ``start`` bit is ignored.

A discarded beat counts in ``DISCARD_BEATS`` and ``ERROR.discard`` when the
block takes it from its two-beat input buffer, one beat every four cycles and
in order, not when it transfers. A clear after the transfer can therefore
leave the beat counted.

The block takes the job's die entry and ``BAND_X`` once, at one moment after
the job's first beat has transferred and before its fourth beat transfers
(before its first dose beat is valid, for a job of fewer than four beats).
The whole job uses those values, whatever is written later.

Skipped jobs
~~~~~~~~~~~~

A job whose die entry has ``skip`` set (bit 113) is skipped. The entry is
taken at the job's moment above, like the rest of the entry. A skipped job
drops every one of its edges at edge setup, where an edge wholly right of the
band is dropped, so it gives no entry, its initial winding is 0 and every dose
of its 64 rows is 0. Its beats are accepted as for any job, and its rows are
sent in job order. It counts in ``JOBS_DONE``, ``STATUS.busy`` and the stall
counters like any other job, sets no ``ERROR`` bit and adds nothing to
``DROP_TABLE`` or ``DROP_ACTIVE``. ``SKIPPED_JOBS`` counts it at its moment.
Bit 113 has no effect on a job whose entry has ``skip`` clear.

The die table is loaded from panel metrology, so a die that is missing or out
of tolerance is marked there, and the edge stream, which is the same for every
die, does not change. In release 1.1 bit 113 is stored and has no effect.

Dose beat
~~~~~~~~~

Each row takes W/32 beats. Beat ``b`` of a row carries columns ``32b`` to
``32b + 31``, with column ``32b + i`` in bits ``4i+3:4i``. Each 4-bit value is
the dose of one pixel, the number of its eight samples that are covered (0 to
8). ``dose_tlast`` is set on the last beat of row 63 of every job.

Geometry
--------

Transform
~~~~~~~~~

Each vertex ``(x, y)`` of an edge is moved to panel coordinates with the die
entry's ``a``, ``b``, ``c``, ``d`` (signed, units of 2^-20) and ``tx``, ``ty``
(signed, 1/16 pixel)::

    NX = 2^20 * (x + tx) + a * x + b * y
    NY = 2^20 * (y + ty) + c * x + d * y
    X  = round(NX / 2^20)
    Y  = round(NY / 2^20)

``round`` goes to the nearest integer, and a tie goes away from zero. The
whole coordinate is rounded once, so ``x = 524288``, ``a = -1``, ``b = 0``,
``tx = 0`` gives ``X = 524288``. ``X`` and ``Y`` are in 1/16 pixel and fit in
26 signed bits for every input.

Band and tile coordinates
~~~~~~~~~~~~~~~~~~~~~~~~~

With ``B`` the job's ``BAND_X`` (signed pixels) and ``T`` its tile, vertices
are taken relative to the band and tile, still in 1/16 pixel::

    xr = X - 16 * B
    yr = Y - 1024 * T

Sampling
~~~~~~~~

Row ``r`` (0 to 63) of the tile has eight sub-scanlines ``s`` (0 to 7). Number
them ``j = 8r + s``. Sub-scanline ``j`` lies at ``yr = 2j + 1``. Its sample in
column ``c`` (0 to W-1) lies at ``xr = 16c + 2q(s) + 1``, with the eight-queens
offsets ``q = (0, 4, 7, 5, 2, 6, 1, 3)`` for ``s = 0`` to 7. Every sample has
a 5-bit signed winding count.

Crossings
~~~~~~~~~

An edge with ``yr0 = yr1`` is horizontal and has no effect. Otherwise its
direction ``dir`` is +1 when ``yr1 > yr0`` (drawn downward) and -1 when not.
Let ``(xt, yt)`` be the vertex with the smaller ``yr`` and ``(xb, yb)`` the
other, ``dX = xb - xt`` and ``dY = yb - yt > 0``. The edge covers the
sub-scanlines with ``yt <= 2j + 1 < yb``, which within the tile are ``ja`` to
``jb``::

    ja = max(floor(yt / 2), 0)
    jb = min(floor((yb - 2) / 2), 511)

An edge with ``ja > jb`` has no effect on this tile. Crossing positions are
fixed-point pixels relative to the band, with 16 fraction bits (pixel value
times 2^16). The first crossing in the tile is the exact intersection, rounded
down, and the rest step by the slope::

    t    = 2 * ja + 1 - yt
    Xa   = 4096 * xt + floor(4096 * dX * t / dY)
    m    = trunc(8192 * dX / dY)
    X(k) = Xa + k * m      for k = 0 .. jb - ja

``floor`` rounds toward minus infinity and ``trunc`` toward zero. ``X(k)`` is
the crossing on sub-scanline ``ja + k``. Within one tile the stepped crossing
is less than 512 * 2^-16 pixel (1/128 pixel) from the exact line, and
every tile starts again from the exact line.

Winding and fill
~~~~~~~~~~~~~~~~

A crossing ``X`` on sub-scanline ``s`` adds ``dir`` to the count of every
sample of that sub-scanline whose position is greater, that is to column
``c`` when ``X < 4096 * (16c + 2q(s) + 1)``. Counts start at zero for every
job and wrap in 5-bit two's complement. A sample is covered under the nonzero
rule when its count is not zero, and under the even-odd rule when its count is
odd. Even-odd is exact. Nonzero is exact while no winding number is a nonzero
multiple of 32.

How the work is split, and where it is lost
-------------------------------------------

The split below is invisible in the dose while no capacity limit is reached.
It is specified because the overflow rules refer to it.

Entries
~~~~~~~

Each edge is cut by its crossings into a left part (``X(k) < 4096``, left of
every sample), an in-band part (``4096 <= X(k) < 2^16 * W``) and a right part
(no effect). Because ``X(k)`` is linear in ``k``, each part is one unbroken
range of ``k``. The edge then gives, in this order:

1. An add step at the left part's first sub-scanline, with the edge's
   direction. If that sub-scanline is ``j = 0``, the step gives no entry and
   its direction is added to the job's initial winding instead.
2. A remove step at the sub-scanline after the left part's last, with the
   opposite direction, unless that is past ``j = 511``.
3. The in-band part as runs of at most 256 sub-scanlines, in order. Each run
   stores its first crossing ``X(k)``, the slope ``m``, its length and its
   first sub-scanline.

An edge therefore gives zero to four entries. Each entry belongs to the row
of its first sub-scanline.

Edge table limits
~~~~~~~~~~~~~~~~~

Entries are inserted in the order above, edge after edge. A job may hold 128
entries in even rows and 128 in odd rows, and at most 127 in any one row.
An entry that would exceed either limit is dropped. The first limit sets
``ERROR.half_overflow``, the second ``ERROR.row_overflow``, and both count in
``DROP_TABLE``. An entry over both limits sets only ``ERROR.half_overflow``.
The rest of the job is processed normally.

Within a row, entries are read in the reverse order of insertion.

Active-list limit
~~~~~~~~~~~~~~~~~

Row ``r`` first steps the runs carried over from row ``r - 1``, in the order
they were carried, and then reads row ``r``'s entries. A run that continues
into row ``r + 1`` is carried, up to 64 runs. A run that would be the 65th is
still counted in row ``r`` but not in later rows. It sets
``ERROR.active_overflow`` and counts in ``DROP_ACTIVE``.

Throughput
~~~~~~~~~~

The block sets up one edge every four cycles, empty and horizontal edges
included. Its input buffer takes up to two beats back to back after an idle
period, so over any longer stretch the edge stream takes one beat every four
cycles. Row ``r`` of a job takes ``E + S + 1`` cycles of the rasterizer, and
two when that is less, where ``E`` is the number of runs in the row (carried
and new) and ``S`` the number of steps among its entries. A job adds at most
two cycles. The dose stream needs W/32 cycles per row. Row buffers hold one
job each, two in all, so the slower of the two sets the rate over a job. A
job's first beat waits in the block until the job before it is ready to
rasterize and the job two before it is rasterized (``STALL_SLOT`` counts the
wait). A job is ready to rasterize once all its entries are inserted and its
row heads moved, at most 300 cycles after its last beat was accepted or its
first beat stopped waiting, whichever is later, while the front is not
stalled. The rasterizer sets the pace when each job is ready that long before
the previous job is done. At E = 7 and S = 0 a job takes 514 cycles or less,
which is 3.98 Gpixel/s at W = 32 and 7.97 Gpixel/s at W = 64, at 1.0 GHz.

Light jobs do not reach the rate of *Row time* in *Spinebill-RAST
specification*, which is the row times above plus two cycles a job (one row
every E + 1 cycles, two at least, when S = 0). When a job's rows take the
rasterizer fewer cycles than the front needs to make the next job ready, the
rasterizer waits between jobs. Sent back to back, jobs with at most one run
in each row (an empty tile included) take 176 cycles each against 130 at that
rate, and jobs with two runs in each row take 196 against 194. From three runs
a row on, a job takes its rows' cycles plus two.

Registers
---------

The register block is on ``cfg_clk_out``. Addresses are byte addresses of
32-bit words, and the low two address bits are ignored. ``csr_wstrb`` selects
the bytes written in ``BAND_X`` and in the die staging words, and is not used
by the other registers. A read or write of an address not listed returns
``SLVERR`` (2'b10), with read data 0. Every other access returns ``OKAY``,
except a die entry access that a core reset meets after its acceptance (see
*Core reset*).

======= =================== ====== ==================================================
Address Name                Access Contents
======= =================== ====== ==================================================
0x0000  ``ID``              RO     ``{16'h5342, 8'h02, W[7:0]}``, revision 8'h01 in release 1.1
0x0004  ``BAND_X``          RW     bits 21:0, signed band left edge in pixels, reset 0
0x0008  ``STATUS``          RO     bit 0 busy, 1 from when the block takes a job's first beat from the input buffer until the job's last dose beat has transferred
0x000C  ``ERROR``           RW1C   bit 0 half_overflow, 1 row_overflow, 2 active_overflow, 3 discard
0x0010  ``DROP_TABLE``      RC     entries dropped by edge-table limits, 16 bits, saturating
0x0014  ``DROP_ACTIVE``     RC     runs not carried at the active-list limit, 16 bits, saturating
0x0018  ``DISCARD_BEATS``   RC     beats discarded while waiting for ``start``, counted when taken from the input buffer, 16 bits, saturating
0x001C  ``STALL_CONFLICT``  RC     cycles the edge pipeline was held by edge-table insertion, 32 bits
0x0020  ``STALL_SLOT``      RC     cycles a job's first beat waited for a free job slot, 32 bits
0x0024  ``STALL_BUFFER``    RC     cycles a job ready to rasterize waited for a row buffer, 32 bits
0x0028  ``JOBS_DONE``       RC     jobs whose last dose beat was sent, 32 bits
0x002C  ``SKIPPED_JOBS``    RC     jobs that took a die entry with ``skip`` set, 32 bits (unmapped in release 1.1)
0x1000  ``DIE[d].WORD[w]``  RW     die entry d (0 to 255), word w (0 to 3), at 0x1000 + 16d + 4w
======= =================== ====== ==================================================

RC registers are read-only counters that any write clears (the write data is
not used). 32-bit counters wrap. ``ERROR`` bits are sticky and cleared by
writing 1. Bits not listed read as 0 (``BAND_X`` 31:22, ``STATUS`` 31:1,
``ERROR`` 31:4 and bits 31:16 of the 16-bit counters). Everything but ``ID``
and ``BAND_X`` is core state.

Die entries
~~~~~~~~~~~

============ ====== ========================================
Entry bits   Field  Meaning
============ ====== ========================================
15:0         a      signed, 2^-20
31:16        b      signed, 2^-20
47:32        c      signed, 2^-20
63:48        d      signed, 2^-20
87:64        tx     signed, 1/16 pixel
111:88       ty     signed, 1/16 pixel
112          rule   0 nonzero, 1 even-odd
113          skip   1 drops every edge of the die's jobs (see *Skipped jobs*)
127:114             stored, no effect
============ ====== ========================================

Word ``w`` holds entry bits ``32w+31:32w``. A write to word 0, 1 or 2 of any
die only updates a staging word of that number. A write to word 3 of die ``d``
updates staging word 3 and then writes all four staging words into entry ``d``
at once, so a job always sees either the whole old or the whole new entry.
Staging words are not readable, and a read returns the stored entry. The table
is not initialized, and its contents survive a core reset.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are asynchronous at the pins.
``core_rst_n`` passes a five-flop synchronizer on ``core_clk`` and
``cfg_rst_n`` a two-flop synchronizer on ``cfg_clk``. Counting the rising
edges of the domain's clock after a pin changes, the core's registers take
their reset values at the sixth edge after the pin falls and keep them
through the fifth edge after the pin rises, and the cfg domain's at the third
and through the second. The edge after that is the domain's first edge out
of reset. "In reset" below means this interval.

No port transfers at an edge at which the logic behind it is in reset. Its
ready, or its valid for the dose stream, is low in every cycle that ends with
such an edge, the first edge of the reset included. An edge beat or register
access that is offered then stays valid, as the protocols require, and
transfers after the reset.

Core reset
~~~~~~~~~~

A core reset drops every job in progress, clears the pipeline, the edge table,
the active list and the row buffers' state, and clears ``STATUS``, ``ERROR``
and every counter. The die table contents and the staging words are kept.
While the core is in reset, ``edge_tready`` and ``dose_tvalid`` are low, and a
dose beat that has not transferred when the reset begins is dropped with the
rest of its job. ``edge_tready`` rises at the first edge out of reset, so an
edge beat that was waiting transfers at the second. The first beat after the
reset is taken as described under *Edge beat*. Beats up to the next ``start``
beat are discarded, and a ``start`` beat that waited through the reset begins
a job.

The AXI4-Lite port keeps running. The register block sees a core reset from
the synchronizer's second stage, three ``core_clk`` cycles before the core
takes it. From then until the core is out of reset, the readies of an access
to core state (``csr_awready`` and ``csr_wready``, or ``csr_arready``) stay
low, so no such access transfers at a rising edge of ``cfg_clk_out`` at which
the core is in reset. An access offered in that time waits, is accepted at
the first or second rising edge of ``cfg_clk_out`` with the core out of
reset, and completes with ``OKAY``.

An access to core state whose readies had already risen transfers before
the core reset begins, by the fifth ``core_clk`` edge after the pin falls. A
read or write of ``STATUS``, ``ERROR`` or a counter then completes with
``OKAY``, and a read returns a value from before the reset. A die entry access
that the core reset meets before the die table has answered it gets
``SLVERR``. A die entry write answered so has either taken effect whole or
not at all, and a read answered so returns 0. Accesses to ``ID``, ``BAND_X``
and unmapped addresses are not affected by a core reset.

``cfg_clk`` keeps running during a core reset. At the third ``core_clk`` edge
after ``core_rst_n`` rises, while the core is still in reset, the divider is
set to 0, so ``cfg_clk`` is low for the following ``core_clk`` period. This
can lengthen one low phase to two periods, and never makes a short pulse. A
pulse on ``core_rst_n`` that holds the synchronizer's second stage for fewer
than three cycles leaves the divider as it is.

Configuration reset
~~~~~~~~~~~~~~~~~~~

A cfg reset returns the AXI4-Lite port to idle (no ready or response valid is
high while it lasts), sets ``BAND_X`` to 0 and clears the staging words. An
access that was accepted and not yet answered is lost, and a die entry write
lost that way has either taken effect whole or not at all. An access that is
presented during the reset, or in the first ``cfg_clk_out`` cycle after it,
is accepted by the second rising edge of ``cfg_clk_out`` after the reset
ends. The core is not affected. Both streams keep transferring beats, and a
job keeps the band it has taken, which is the old ``BAND_X`` or 0 for a job
whose moment falls within the reset.

At power-on, ``cfg_rst_n`` must be released at least four ``core_clk`` cycles
after ``core_rst_n``, so that the cfg domain leaves reset on clock edges of
known phase.

Where requests meet
-------------------

The register port serves one access at a time. A register write takes effect
between the acceptance of its address and its response, and a read returns
the register's value at one moment in that interval. The die table has one
port, which a job start and a register access to a die entry share. The edge
table banks, the row heads memory, the active list and the row buffers are not
visible at the registers. Their conflicts change timing only. Insertion waits
for bank cycles that the rasterizer does not use, and the wait counts in
``STALL_CONFLICT``. A stall never drops, repeats or changes a beat on either
stream, and the dose stream always drains. Where two requests meet on one
register, memory or port, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - A write and a read waiting together on the register port, on one
       register or on two
     - The write is served first. The read is accepted after the write
       response has been taken, so a read of the written register returns the
       new value (0 for a counter that was cleared, ``ERROR`` without the
       bits written as 1). While a core reset holds back a write to core
       state, a read of ``ID``, ``BAND_X`` or an unmapped address is served
       first.
   * - A write whose address or data has not arrived, and a read
     - A write is taken only once both its address and its data are valid,
       so the read is served first and returns the value from before the
       write. ``csr_awready`` and ``csr_wready`` rise together, so a write's
       address and data transfer at the same edge.
   * - A job start and a register access to a die entry on the table port
     - The job's read of the table wins, and the register access waits. A
       job never sees a half-written entry, and a read returns the stored
       entry.
   * - A die entry written while jobs of that die stream
     - Each job uses the whole entry as it stands at the job's moment (see
       *Edge beat*). A job uses the new entry when the write's response came
       before the job's first beat transferred, the old entry when the
       write's address was accepted after the job's fourth beat transferred,
       and either one in between. Jobs use the entries of a die in the order
       they were written.
   * - ``BAND_X`` written during a job
     - The same rule as for a die entry. The job keeps the band it took, and
       the next job whose first beat transfers after the write's response
       uses the new band.
   * - A write that clears ``ERROR`` bits or a counter, and an event of that
       register
     - The clear acts for one ``cfg_clk_out`` period. An event in that period
       may be lost, that is not counted or its ``ERROR`` bit not kept. An
       event before the write's address was accepted is always cleared, and
       one after its response is always kept. The event of a discarded beat
       is its take from the input buffer, not its transfer (see *Edge
       beat*).
   * - ``dose_tready`` low on the last beat of a job, or on the first beat of
       the next
     - The beat stays valid and unchanged, ``dose_tlast`` included, and the
       next job's first beat follows only after the last beat has
       transferred. ``JOBS_DONE`` counts the job only once its last beat has
       transferred, and ``STATUS.busy`` stays 1 until then. The next job is
       rasterized into the other row buffer meanwhile, and a third job waits
       for a buffer, which counts in ``STALL_BUFFER``.
   * - A transfer on any port, and a reset of the logic behind it
     - No transfer at an edge in reset (see *Resets*). An edge beat, dose
       beat or register access that meets a reset waits, or is lost as
       stated there.
