Design review
=============

The specification was reviewed before design work, from the requirements and
the specification alone, and a second set of cases was worked through it
later. Each row gives the failing case, its severity, the fix taken into the
specification and RTL (or the reason for none), and the test or run in this
repository that covers it. Bench runs are named by their plusargs
(``test=NAME``) in ``design.json``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``u_row_heads`` has no write mask and held both jobs' heads, so every
       insertion was a read and a write. Two insertions into one row in
       consecutive cycles read the same old head and lost an entry. A 128th
       entry in one row wrapped the 7-bit count to 0.
     - high
     - The inserting job's heads and counts are flip-flops, and a row's word is
       written to the memory once the rasterizing job has read that row. A
       row's count stops at 127 and a 128th entry is dropped with
       ``row_overflow``.
     - ``test=overflow`` (more than 127 entries in one row),
       ``test=short_edges`` (stall cycles per cause)
   * - R2
     - Parts of edges left of the band took active-list slots and broadcast
       cycles in every row. A hatched plane left of the band overflowed the
       64-entry active list.
     - high
     - Left parts become add and remove steps in the row buckets, and those at
       the tile's first sub-scanline are summed into the job's initial
       winding. Only in-band runs are carried.
     - ``test=clipping`` (band at the right end of a stripe with more than 64
       edges left of it)
   * - R3
     - An entry's first row was stepped by eight sub-scanlines. The edge from
       (59.5, 0.875) to (76.5, 3.0) starts at f = 7 and was retired early.
     - high
     - The stepper advances a run by ``8 - f`` in its first row and by 8
       after that.
     - ``test=clipping`` (runs starting at every f from 0 to 7)
   * - R4
     - One held die entry served two jobs, so rows of job 0 resolved under
       job 1's fill rule.
     - high
     - The die entry, tile and rule travel with the job, and the edge table
       keeps rule and initial winding per job slot.
     - ``test=fill_rules`` (back-to-back jobs with different rules)
   * - R5
     - Only the correction term was rounded. With ``x = 2^19`` and ``a = -1``
       this gave 524,287, where rounding the coordinate gives 524,288.
     - medium
     - The whole coordinate is rounded once, ties away from zero.
     - ``test=clipping`` (ties of both signs)
   * - R6
     - The global stall also held ``dose_out``, so a full row buffer could
       never drain, and a one-cycle stall repeated or lost a stream beat.
     - high
     - The stream skid buffers and the row-buffer drain are outside every
       stall and keep their own handshakes.
     - ``test=backpressure`` (long and random ``dose_tready`` with stream
       assertions)
   * - R7
     - A core reset held the divider, so a cfg reset released together with
       the core reset was never seen, and the AXI4-Lite outputs stayed
       unknown.
     - high
     - The divider runs during a core reset and restarts at a known phase
       when it ends. ``cfg_rst_n`` is released at least four core cycles
       after ``core_rst_n`` (see *Resets* in *Spinebill-RAST integration
       notes*).
     - ``test=core_reset``, ``test=cfg_reset``, and ``scripts/fourstate_check``
       (four-state run from power-on)
   * - R8
     - A die entry takes four writes with no write mask, and a job could mix
       old and new words.
     - medium
     - Words are staged in the register block and written as one entry with
       the last word.
     - ``test=registers`` (an entry rewritten while jobs of that die stream)
   * - R9
     - Activation and write-back shared the active list's write port, so a
       row with many new runs took longer than ``E + 1``.
     - medium
     - New runs go from the bucket read data straight to the stepper and are
       written once, after stepping.
     - Row-time check in every bench run where the rasterizer sets the pace
   * - R10
     - The south-east row buffer at R0 sent its read nets across its own
       write-data pins.
     - medium
     - The south-east row buffer is MX and the north-east one R0.
     - ``scripts/check_floorplan`` (macro orientation) and the layout picture
   * - R11
     - Ten thousand cells for buffers, tree and repair were too few for the
       hold buffers of 992 macro inputs and of the scan paths.
     - medium
     - The budget is 15,000 cells, and the outline and ``FILL_COLUMNS`` follow
       the first synthesis.
     - Cell counts after synthesis and placement in the *Runs* table

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The edge-table conflict stall held the sequencer whose bank claims it
       waited for, so the block hung. A job waiting for a half of the edge
       table stopped the job that would free it.
     - high
     - The stall holds only the front. Insertion and its bank writes never
       wait for the rasterizer's stall, the rasterizer never waits for
       insertion, and ``edge_in`` starts a job only when its half is free.
     - ``test=short_edges`` (watchdog), ``test=backpressure``
   * - S2
     - A vertical edge on the band's left boundary (x = 0, slope 0) was encoded
       exactly like a left step, so the rows after it came out covered.
     - high
     - A crossing left of the first sample (``X < 4096``) is part of the left
       part, so every run has ``x >= 4096`` and ``x = 0`` marks only steps.
     - ``test=clipping`` (vertical edges on the band's left edge)
   * - S3
     - The starting x of a clipped run was not defined, and stepping from the
       vertex of the edge from (0, 0) to (1000, 100000) put it 11 pixels off
       in tile 1562.
     - high
     - The first crossing of each edge in each tile is the exact intersection,
       rounded down, and later crossings in the tile step from it (drift
       under 1/128 pixel).
     - ``test=clipping`` (long edges from far above the tile)
   * - S4
     - After a core reset alone, the rest of the interrupted job was taken as
       a new job.
     - medium
     - Edge beats carry a ``start`` flag. After a core reset the block
       discards beats until a beat with the flag.
     - ``test=core_reset``

Later findings
--------------

These came from the trial synthesis and the bench, and changed the
specification.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A front that sets up one edge per cycle needs 16 products and a
       19-stage exact 38-bit divider. That takes 44,000 cells against
       15,000 planned, and gives stages of 1.1 ns or more at the slow corner.
     - high
     - The front sets up one edge every four cycles and reuses two
       multipliers and iterating dividers. A 64-row job at seven runs per row
       takes about 500 cycles, so the front still has several times the edge
       rate that such a job needs.
     - Run r04 (*Placed timing of the trial netlist*), ``test=workload``
       (rate), ``test=short_edges`` (stall cycles when the front sets the
       pace)
   * - L2
     - Rows with no run and no step took one cycle, so the rasterizer read the
       row heads memory every cycle and the next job's heads could not be
       written. The next job started one cycle late for each such row (32
       cycles after a job with 32 empty rows).
     - medium
     - Every row takes at least two cycles, as *Row time* in the
       specification states, which leaves the memory a free cycle in each
       row.
     - Job-time checks in ``test=workload``, ``test=random``,
       ``test=core_reset`` and ``test=registers``
   * - L3
     - The front's stall copies carried a ``keep`` attribute on their signals,
       and synthesis still merged them into one flip-flop.
     - low
     - Each copy is an instance of its own small module, which the
       hierarchical synthesis keeps.
     - Synthesis report of run r04 (four ``stall_register`` instances)
   * - L4
     - The divider's restart flag was taken from the core reset
       synchronizer's first stage, which may go metastable. The crossings
       check of sign-off found it on the r07 and r08 layouts.
     - high
     - The flag marks the first cycle after the core reset, from a register
       behind the second stage, and the divider restarts one edge later.
     - ``crossings`` in sign-off (passed on the synthesized netlist of the
       fix), ``test=core_reset``, ``test=cfg_reset`` and
       ``scripts/fourstate_check``
   * - L5
     - ``edge_tready``, ``dose_tvalid`` and the AXI4-Lite readies and response
       valids came straight from registers that clear only at the first edge
       of a reset, so a beat or access offered at that edge was taken and
       then lost (every core reset in ``test=collisions``).
     - high
     - Each is its register ANDed with the inverted synchronized reset of its
       domain, which is asserted one edge before the registers clear.
     - ``test=collisions``, ``test=core_reset``, ``test=cfg_reset``
   * - L6
     - Holding the AXI4-Lite readies of a core-state access low during a core
       reset needs a path from the core reset synchronizer to the ports in one
       ``core_clk`` period, because a core reset can begin half a
       ``cfg_clk`` cycle after such a ready has risen. The 900 ps output
       budget leaves about 70 ps of it.
     - medium
     - The readies of a core-state access are low at every ``cfg_clk_out``
       edge at which the core is in reset. The core takes its reset three
       ``core_clk`` cycles after the register block sees it, so the readies
       fall from a register. An access offered in the reset waits, transfers
       after it and is answered ``OKAY``. Release 1.1 takes such an access
       and answers it ``SLVERR``.
     - ``test=collisions``, ``test=reset_edges``

Release 1.2 review
------------------

The plan for release 1.2 (die skip, built as an ECO on the routed database of
release 1.1) was reviewed once before the patches were written. The bench
cases are in ``eco/tb.patch`` and run from ``eco/design.json`` and the second
bench of ``signoff/spinebill_rast_eco1.toml``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The planned route over kept wires failed in r19 (720,145 violations a
       third into the first pass, then an assertion with ``-no_pin_access``),
       and the only route that worked took every signal wire off, so the ECO
       would reroute nearly every net and take over an hour.
     - high
     - The route was tried with a small change on a routed base, then four
       ways on r22's base, none of which converged within the stage's time.
       The ECO now makes a functional patch (292 new cells in place of 951),
       spreads the new cells with the base locked, and routes the changed
       nets in a scratch session with the other nets held as special
       wiring and the nets over new cells kept with their wires, which
       converged on r24's base in five passes. A route of every net from
       the guides stays as the fallback if violations are left. r19's
       failure came from the extraction in its session, which had
       re-ordered every wire and dropped the router's patches; the ECO
       stage extracts only a copy, in a session of its own. On r24's and
       r25's bases the route then stopped on a kept net's pin (DRT-1231),
       or left violations with the neighbours routed again, so release 1.2
       with its three mends is laid out by a new run of the flow on the
       patched RTL. It keeps release 1.1's outline and pin edges, but its
       pins lie at other places along those edges and in another order
       (open item ``release_pins``), so the chip top must take release 1.2's
       LEF.
     - The route trials and the ECO stage's router lines, frozen figures and
       stage time in the run records *Release 1.2 ECO* (r22), *Release
       1.2 ECO on r24* and *Release 1.2 on r25 to r28*, whose frozen check
       lists the moved pins and the changes of pin order
   * - E2
     - A clean build rebuilds a release 1.1 layout that differs from r20, so
       the ECO could start from a base with less margin, and r20's views
       would not describe it.
     - medium
     - The ECO starts from the base that the same ``make signoff`` rebuilt,
       and only once that base has passed sign-off (``make eco`` reads its
       verdict). Release 1.2 hands off a new set of views.
     - The base's sign-off verdict and figures beside r20's in the run record
       *Release 1.2 ECO*, and ``make eco-handoff``
   * - E3
     - A skipped job still takes a job slot and a row buffer, so "changes no
       other counter" would have made the model and RTL disagree.
     - medium
     - A skipped job counts in ``JOBS_DONE``, ``STATUS.busy`` and the stall
       counters like any other, and ``SKIPPED_JOBS`` counts at the job's
       moment (*Skipped jobs* in the interface).
     - ``test=skip`` (interleaved skipped and kept jobs on eight dies, both
       fill rules, every counter against the model) and ``test=skip_clear``
       (a clear racing the counting event at 24 offsets), in both benches
   * - E4
     - The new counter on a gated leaf would lose a clear or core reset with
       no job following, and the new cfg_clk flop could land on a core chain.
     - medium
     - New flops join the nearest leaf whose synthesized clock matches
       theirs, so the counter joins ungated ``core_clk`` leaves, and each is
       chained beside a neighbour on its leaf, so the cfg flop joins the cfg
       chain. Insertion and skew are reported on the placed ECO before
       routing.
     - ``scripts/check_clock_tree``, ``scripts/check_scan`` and
       ``scripts/scan_flush`` on the release 1.2 database, ``test=skip_clear``
       and ``test=skip_reset`` (clear and core reset with no job following)
   * - E5
     - The frozen check counts every removed start cell and added flop, so an
       except list of the new cells alone fails on every swept gate.
     - medium
     - ``eco/frozen_except.py`` writes the one except list from the ECO
       stage's record: the start cells removed or moved and the new flops,
       which are what the check flags (fill and new cells it ignores).
     - The ``frozen`` check of ``spinebill_rast_eco1`` and its figures in the
       run record *Release 1.2 ECO on r24*

The bench cases of E3 and E4 pass on the patched RTL in both benches, and
the clock tree, scan and scan shift checks of E4 passed on release 1.2's
layout (r28), which is a new run of the flow and not an ECO. The frozen check
of E5 ran on an ECO database once, on r24's third ECO stage, where it failed
on the old form of the except list (run record *Release 1.2 ECO on r24*), and
release 1.2 has no except list. E1's route converged on r24's base, and the
later stages on r24's and r25's bases stopped on a pin without an access
point or left violations.
