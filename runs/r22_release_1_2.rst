Release 1.2 ECO
===============

Release 1.2 adds the die skip (*Skipped jobs* in the interface) as an ECO on
the routed database of release 1.1. The released RTL, benches and flow do not
change. ``make signoff`` rebuilds release 1.1, signs it off, and only then
runs the ECO stage (``make eco``) on that database and signs off the level
``spinebill_rast_eco1``. This record covers r22, the rebuilt base and the
route trials on it, and r23, a clean ``make signoff`` that was stopped.

The rebuilt base (r22)
----------------------

r22 is ``make signoff`` from a clean clone of commit 4a6c548, whose flow,
RTL and constraints are those of release 1.1 (the commits after it add the
ECO, own script options and documents, and change no recipe or input of the
base's stages from synthesis to GDS). Sign-off ended with
``SIGNOFF PASS spinebill_rast: 29 passed``, and the own checks passed except
the hold cell count, as in r20. The synthesized netlist equals r20's byte for
byte, and the cell counts equal r20's (62,667 placed cells, 3,194 hold
cells); detailed routing does not repeat:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - r20
     - r22
   * - Setup, func, SS / TT / FF (ps)
     - +8.5 / +192.8 / +241.6
     - +13.0 / +193.1 / +242.0
   * - Hold, func, SS / TT / FF (ps)
     - +22.1 / +14.8 / +5.8
     - +20.6 / +14.1 / +5.2
   * - Setup, shift, SS (ps)
     - +5,512.9
     - +5,513.1
   * - Hold, shift, SS / FF (ps)
     - +17.0 / +3.5
     - +16.5 / +3.4
   * - core_clk insertion, SS (ps)
     - 250.0 to 323.9
     - 250.0 to 324.6
   * - core_clk skew, SS / FF (ps)
     - 73.9 / 46.6
     - 74.6 / 46.7
   * - cfg_clk insertion, SS (ps)
     - 280.1 to 284.9
     - 279.9 to 283.9
   * - Wire length (um)
     - 352,650
     - 352,729
   * - Power, workload (mW)
     - 57.03
     - 57.03
   * - IR drop, VDD (%)
     - 2.39
     - 2.39

How the ECO is made
-------------------

The patched RTL (``eco/rtl.patch``) is synthesized by the flow's own
synthesis. Synthesis re-maps every module it touches, and some it does not
(the edge table's netlist has 222 more cells with its RTL unchanged), so a
structural compare of the two netlists flags 2,914 endpoints. The changed
registers are therefore declared in ``eco/changed_registers.txt``: the 43
register bits whose next state the patch changes, found by a Yosys
equivalence run of each changed RTL module, and the 36 new flops. Sign-off's
``equiv`` check proves the result against the patched synthesis.

``eco/eco_diff.py`` pairs the flops of the two syntheses by register name
(four that synthesis numbered afresh pair up in order within their module)
and copies the cones of the changed registers and the new flops from the
patched netlist, down to the first net whose structure the released netlist
also has and whose driver is still in the layout. That gives 951 new cells,
702 of them the register block's read multiplexer and response logic, which
ABC built afresh, and the sweep then removes 655 dead cells of the old cones.

``eco/eco.tcl`` applies the patch to the routed base, places each new cell
at the centre of its neighbours and legalizes it with every base cell
locked, and clocks each new flop from the nearest leaf whose synthesized
clock is the flop's own. The event counter and the die table's read flag
join ungated ``core_clk`` leaves, the transform's two skip flops join the
leaves of their own clock gates, and the new clear joins a ``cfg_clk`` leaf,
at most three new flops a leaf. Each new flop goes into its chain after its
nearest neighbour on the same leaf, so the cfg flop joins the cfg chain.
Setup and hold are repaired on global-route parasitics at the flow's margins
(16 ps, and 7 ps for scan hops inside one leaf buffer) on the 3,759
endpoints that the changes reach, with every other endpoint held off by
exceptions and every base cell held by dont_touch during setup repair. The
constraints are the base's final SDC, which carries the flow's correction of
``cfg_clk``'s late arrival at the fast corner. On r22's base the repair
found no setup miss and 32 hold misses, and the new flops' clock arrival
with global-route parasitics lay inside the base's range (core_clk at SS
183.1 to 202.7 ps, base up to 209.1).

The route trials
----------------

The route was tried on release 1.1's routed database (r20) while the rest of
the stage was written, then on r22's base. Thread counts were 14 in the ECO
stage; the trials shared the machine as noted.

.. list-table::
   :header-rows: 1
   :widths: 10 45 12 33

   * - Trial
     - Method
     - Nets routed
     - Result
   * - 1, r20
     - Sign-off's notes: fillers removed, incremental global route, wires taken off the changed nets, detailed route over the kept wires; 20 buffers in the event counters
     - 40
     - The router kept every net that had wires but swept the whole die: 10% of the first pass took 3:38 and 30% took 9:35 at 6 threads (350 violations). Stopped
   * - 2, r20
     - The ECO routed in a scratch session read from DEF, every other net held as special wiring
     - 1,595
     - Pin access 7:10, then passes of 8 to 9 minutes at 5 threads with 4,373, 1,669, 1,625 and 642 violations. Stopped
   * - 3a, r22
     - As 2, with the 2,234 nets whose wires on M1 to M3 run within 0.5 um of a new cell kept as ordinary nets with their wires
     - 1,595
     - Pin access 7:19, first pass 11:23 with 5,168 violations. Stopped
   * - 3b, r22
     - As 2, with those nets routed again from their global routes
     - 3,829
     - Pin access 6:56, then 5,169, 2,057, 1,457, 842 and 622 violations. Stopped
   * - 4, r22
     - The ECO over the kept wires in the ECO session (ECO_ROUTE=inplace)
     - 1,595
     - Pin access 3:36, first pass 19:17 with 5,660 violations, second pass 22:28 with 2,447 (the first with CI on the machine). The third pass stopped on DRT-1231: two base cells' pins (in the edge setup and the edge table) had no access point

Held as special wiring, the kept wires cannot be moved, and the new cells
sit in rows whose M2 to M4 tracks they already fill, so the router ended
every pass with hundreds of end-of-line and short violations next to the new
pins and lost about a quarter of them a pass. Over the kept wires the router
may move a kept net next to a violation from its fourth pass on, but its
first three passes sweep every window of the die at the cost of a full
pass, and the third stopped on base pins without access. Sign-off's notes
take the wires off any net that the router reports without access and
route again, which would have cost another set of full passes. With four
trials stopped, the ECO stage routes every net from its global route
(``ECO_ROUTE=guides``, the default), as the issue's fallback asks, and keeps
the two incremental routes selectable (``scratch`` and ``inplace``). The
targets that need an incremental route (at most 2% of nets rerouted, and the
stage within half of the base's detailed route) are missed, with the figures
below.

Why r19 failed
--------------

r19's repair extracted the routed design with OpenRCX in the same session,
inserted one hold cell and then routed over the kept wires. Extraction
re-orders every net's wires in the database. On r20's database the DEF
written after extraction has none of the router's 105,596 patch rectangles,
and 256,557 via references against 659,425, so the router read a layout
with its patches gone and reported 720,145 violations a third into the
first pass. The assertion with ``-no_pin_access`` is the same start without
the pin access that the changed nets needed. Fillers and guides were not the
cause: r19's database had no fillers, and its one new net had guides from
the incremental global route. The ECO stage therefore extracts only a copy
of the routed ECO, in a session of its own (``eco/extracted_check.tcl``).
The flow's own check on the routed design (``flow/route_hold_eco.tcl``)
extracts in its session too, but writes the database only after a full
route from the guides, a branch that has never run.

The ECO stage on r22's base
---------------------------

``make eco ECO_RUN=r22`` ran at commit 5a8a567 with the route from the
guides, alone on the machine. It read the base at 04:59, had the patch
applied, the new cells placed and the reached endpoints repaired 107 s after
loading (no setup miss, 32 hold misses repaired), and then took the wires off
every signal net (61,339) and routed them again from their global routes.

.. list-table::
   :header-rows: 1

   * - Pass
     - ECO route (r22 base)
     - r22's base route
   * - Pin access
     - 4:13
     - 3:44
   * - 1
     - 24:17, 22,703 violations
     - 26:44, 19,773
   * - 2
     - 30:17, 3,837
     - 26:22, 2,286
   * - 3
     - 17:45, 2,915
     - 14:13, 1,444
   * - 4
     - 14:22, 892
     - 5:52, 33
   * - 5
     - 10:24, 577
     - 0:44, 0
   * - 6
     - stopped at 06:45
     - none

The ECO's route converges more slowly than the base's, though it routes the
same nets from the same guides plus the new ones, because the new cells sit
in gaps of rows whose tracks the base's routes fill. The base's route shared
the machine with the trials for its first passes, the ECO's did not. The
route lost about a third of its violations a pass, and it was stopped in its
sixth pass at 06:45, because the session's time did not allow the
rest of the stage (the extraction check, fill, final report and GDS), the
sign-off of ``spinebill_rast_eco1``, its own checks, hand-off views or
release run. The stage's figures of cells added and removed stand in the
patch and sweep above: 951 added (36 flops), 655 removed, 45 changed
endpoints, 1,595 changed nets.

r23
---

r23 was ``make signoff`` from a clean clone of commit 4e86535, started so
that one build would hold the rebuilt base and the ECO. It shared the
machine with r22's ECO trials, and its detailed route was stopped in its
second pass at 03:56 to give the machine to trial 4, since both would not
have finished within the session. It has no figures.
