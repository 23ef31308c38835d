Release 1.2 ECO on r24
======================

r24 rebuilt release 1.1 from a clean clone and made release 1.2 as an ECO on
it, with the three changes that the earlier trials (record *Release 1.2 ECO*,
r22) called for: a functional patch in place of the copied cones, a placement
that spreads the new cells, and a route of the changed nets alone with the
clock nets held.

The base
--------

r24 is ``make signoff`` from a clean clone of commit a221d45, whose base
stages are those of release 1.1. It ended with
``SIGNOFF PASS spinebill_rast: 29 passed``. The base's detailed route took
4,062 s (pin access 3:05, then passes with 20,062, 2,326, 1,432, 46, 5, 5
and 0 violations), so the ECO stage's target is 2,031 s. The tree was moved
to later commits before each ECO stage, which change no recipe or input of
the base's stages. The base's figures stand beside the ECO's in
the table at the end.

The functional patch
--------------------

``eco/eco_diff.py`` now reuses a released net wherever it computes the same
function as the patched one, and patches a changed register in place where
its new next state differs from the old one only in a small region. Both
syntheses are simulated on 4,096 random patterns over the shared leaves
(register values, macro outputs and input ports), and each candidate pair
is proven by SAT sweeping in ABC. An undecided pair counts as different. The
read data of the register block is patched as the released next state or
the new counter bit under one shared decode of word 0x002C, one AO21 a bit.
The whole patch is proven against the patched synthesis before it is
written, for every changed register and new flop (81 functions), and any
failure falls back to the structural patch. A patch with one gate changed
was refused by that check and gave the structural patch.

.. list-table::
   :header-rows: 1

   * - Figure
     - Structural (r22)
     - Functional (r24)
   * - New cells
     - 951
     - 292
   * - of them in the register block
     - 702
     - 113
   * - Swept base cells
     - 655
     - 34
   * - Changed nets
     - 1,595
     - 511
   * - Run time
     - 21 s
     - 27 s

Of the new cells, 36 are flops and about 170 the new 32-bit counter. Two
read data bits that change both for the ID revision and for the new word,
and the read and write handshakes, are still copied whole.

Placement
---------

Placed at the centre of their neighbours, the cells of one cone share one
point, and the legalizer packs them into the nearest free sites. The ECO
stage now runs the global placer on the new cells with the base locked
(target density 0.70, one site of padding each side) and legalizes them with
the same padding. Trials of the structural patch (957 new cells with the tap
buffers below) on r24's clock tree database, stopped before the route,
compare it with a placement close to the old one:

.. list-table::
   :header-rows: 1

   * - Trial on r24's tree database
     - Density 1.0, no padding
     - Density 0.70, one site
   * - New cells in 2.16 um bins at 80% or more
     - 507
     - 187
   * - New cells in full bins
     - 67
     - 0
   * - HPWL after the placer (um)
     - 294,943
     - 294,515

The trials also showed the register block's
address flops driving up to 182 new loads ahead of their buffer trees, a
setup miss of 18.8 ps at the read data. A base net with many new loads now
feeds them through a new buffer (8 or more in the first two stages, 2 or
more from the third on), and a design repair with every base-driven net
held buffers the new nets.

Route
-----

The first ECO stage on r24 (commit 2cdcf49) routed the 511 changed nets and
the 1,922 nets whose wires ran within 0.5 um of a new cell on M1 to M3, with
every other net held as special wiring. It converged in seven passes:

.. code-block:: text

   route_changed: 60468 nets held as 1114062 special shapes, 0 kept with their
     wires and 1922 taken off over new cells, 2433 to route, 23 s
   [INFO DRT-0199]   Number of violations = 2123.
   [INFO DRT-0199]   Number of violations = 305.
   [INFO DRT-0199]   Number of violations = 191.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   route_changed: routed, 802 s

The extraction check then found setup misses to -9.0 ps at the register
block's staging registers and hold misses to -23.8 ps at its state
register. The rerouted nets held ``cfg_clk``'s root and branches
(``clknet_0_net10272``, ``clknet_2_*__leaf_net10272_regs``) and 20 other
clock nets, and the repair round read the session's estimated parasitics,
saw no miss and changed nothing, so the stage was stopped.

The second stage (commit 69b0d2e) held the 81 clock nets over new cells and
read the extraction's parasitics in its repair round. The route converged
again (2,042 violations to 0 in seven passes, 769 s), the misses were the
same to within 0.5 ps, and the round stopped on ``[ERROR EST-0104]
inconsistent parasitics state``. Clock wires were therefore not the cause.
The extraction check on r24's base alone gives sign-off's worst slack
(+16.5 ps setup, +4.9 ps hold), and on the base it gives the worst staging
path +42.4 ps, where the ECO session had estimated +307.9 ps for the same
path:

.. code-block:: text

   net            session estimate   extracted (base)
   net14679       4.6 fF, 29.6 ps    38.8 fF, 90.3 ps
   u_csr/_0880_   14.8 fF, 49.4 ps   26.9 fF, 109.3 ps

The routed base's nets have no global routes in the ECO session, so an
estimate from the global routes gave them no wire at all, and every repair
before the route worked on figures some 300 ps too good on that path. Four
of its nets (``u_csr/_0880_``, ``_1496_``, ``_1544_`` and ``net13451``,
fanouts of 21 to 44) were among the neighbours that the scratch route had
taken off and routed again around the held wires, the likely place of the
51 ps that the ECO lost there (not measured net by net). The third stage
(commit d1230ba) estimates the session from placement, keeps the neighbours' wires as ordinary wiring
that the router may move, feeds every base net with two or more new loads
through a tap buffer, and repairs each hold miss of a round to the margin
plus the session's excess over the extraction.

The third stage (commit d1230ba) added 315 cells (22 of them taps and 9
hold cells) and routed 523 changed nets, and the router moved 186 of the
1,793 kept nets, so 709 nets were routed again, 1.2% of the design's. It
converged in five passes (1,413, 414, 423, 38 and 0 violations, 797 s), the
extraction showed no miss (worst setup +6.4 ps, worst hold +4.8 ps) and the
stage took 1,613 s from reading the base to GDS, against 2,031 s. Its
sign-off failed five checks:

.. code-block:: text

   FAIL  electrical  slew/func/SS: 30 pins over; worst u_csr/eco1_fix_14/A1 0.3242 ns
                     port_buffers: 8 ports meet logic with no buffer or pad between
   FAIL  slack       hold/shift/SS: -0.012517 ns, u_event_counters/skipped_jobs_count[16]
                     to u_csr/csr_rdata[16]; 16 of 20437 endpoints miss
   FAIL  frozen      listed: 1605 frozen.except names that match no change
   FAIL  drc         rule/M2.S.6: 2, rule/M3.S.6: 6 (corner-to-corner spacing)
   FAIL  lvs         shorts: 2 shorts: clknet_leaf_29_net10272_regs to net14699, ...

Each has its cause and a fix in the ECO scripts:

- The 0x002C decode drives 32 patch gates, and the design repair on
  placement parasitics left it 4 ps over the limit. It now repairs with 20%
  slew and capacitance margins.
- The address ports' one load is a hold cell, which the patch did not take
  for an input buffer, so it tied new gates to the ports. A hold cell now
  counts as the port's buffer.
- The new read data paths from the counter are short, and the extraction
  check timed only the functional mode. It now times scan shift too, one
  corner a session, because with both corners loaded the shift constraints
  give the divided clock the slow corner's arrival at the fast one, and the
  check then showed misses to -229.8 ps that sign-off does not. One corner
  a session it gives sign-off's -11.2 ps at FF. A round repairs each hold
  miss that the ECO reaches to the margin plus the session's excess over
  the extraction.
- The frozen check flags only removed or moved start cells and new flops,
  and ignores fill, so 1,605 of the 1,675 listed names matched nothing.
  ``eco/frozen_except.py`` now lists those two kinds alone (70 names).
- The held wires came from the wire path iterator, which leaves out the
  router's patch rectangles (``clknet_0_core_clk``: three in the wire, none
  among its path shapes), so the scratch router routed over them. Held nets
  now take their patches from the DEF (101,297 of them).

The fourth stage (commit 8aee31e) held 101,297 patches, and its route
stopped in the third pass (1,851 and 775 violations after the first two) on
``[ERROR DRT-1231] Pin u_transform/vertex_x\[42\]$_DFF_P_/SE does not have
access point``, a scan enable net kept with its wires over a new cell. The
router appears to compute access points only for the pins of the nets that
it routes from the start (not checked in its source). The fifth stage
(commit cf0e3ee) was to take that net off and route again, as sign-off's
notes advise, but stopped on the same pin in its third pass with no retry: in Python mode the session's log file holds only its first
line, and the caught error is the bare code, so the pin could not be read.
The sixth stage (commit d41909e) routes every kept net again after
DRT-1231, the mode that converged in the first two stages. It stopped on
the same pin in the third pass, and the router's second run in the same
session, with 2,318 nets, went from 2,804 violations to 1,063, 935, 775 and
then 763, where it stayed for ten passes. The stage was stopped at 16:03, so
that the session could land. The router that had stopped on DRT-1231 did not
recover in its session, so the next attempt should route such a net from the
start: either give every kept net whose pins lie within the new cells'
margin an access point by routing it from the start, or hold it as special
wiring like the rest.

Base and ECO figures
--------------------

No ECO database of r24 has passed sign-off, so the before-and-after table
holds the base and what the third stage's stopped sign-off and its own
record gave. Blank cells were not measured.

.. list-table::
   :header-rows: 1

   * - Figure
     - r24 base (sign-off)
     - r24 third ECO stage
   * - Placed cells
     - 62,667
     - 62,667 + 315 - 34, fill aside (stage record)
   * - Cell area (um2)
     - 9,142.9
     -
   * - Setup, func, SS / TT / FF (ps)
     - +16.5 / +193.5 / +242.4
     - met at each (sign-off), +6.4 worst on the extraction check
   * - Hold, func, SS / TT / FF (ps)
     - +19.7 / +13.8 / +4.9
     - met at each (sign-off), +4.8 worst on the extraction check
   * - Setup, shift, SS (ps)
     - +5,513.0
     - met (sign-off)
   * - Hold, shift, SS / TT / FF (ps)
     - +16.9 / +10.7 / +3.7
     - -12.5 / -9.8 / -11.2 (sign-off)
   * - Power, workload (mW)
     - 57.02
     -
   * - IR drop (%)
     - 2.39
     - passed (sign-off)
   * - Wire length (um)
     - 352,680
     -
   * - Nets routed again
     - none
     - 709 (stage record)
   * - Stage time (s)
     - 4,062 in detailed route
     - 1,613 from the base to GDS

Insertion delay, skew and the hold cell count were not measured on an ECO
database, because the own checks were to follow its sign-off.
