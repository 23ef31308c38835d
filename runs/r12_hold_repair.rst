Hold repair and scan order (r12 to r21)
=======================================

Release 1.0 (r11) carries 6,840 hold cells in 66,033 standard cells. This
record counts them, names the cause, and follows the changes that took the
count down for release 1.1. r12 to r18 and r21 are trials that start from
r11's placement, which a clean build of the new commits repeats, because
synthesis, floorplan and placement did not change, and r19 is a repair of
r11's routed database. r20 is one ``make signoff`` of commit 58c6776 from a
clean clone, and every release 1.1 figure is r20's. The commits after it
change documents and records only.

The hold cells of release 1.0
-----------------------------

``scripts/hold_census`` reads the tree, global-route and final databases of a
run. It counts a cell as a hold cell by its master (every HB cell) or by its
name (every cell that hold repair named), and follows each one to the
endpoints it delays. In r11:

============= ========== ================ ========== =========== =====
Inserted at   Scan input Functional input SRAM input Output port Total
============= ========== ================ ========== =========== =====
Tree stage    4,661      1,433            366        76          6,536
Global route  161        142              1          0           304
Total         4,822      1,575            367        76          6,840
============= ========== ================ ========== =========== =====

A cell that delays a scan input and a functional input at once counts as
scan. The tree stage's repair found 6,860 endpoints below its margin. Its
progress table counts buffers per pass, so the count started again at 0
after 5,811, and its closing line counts only the last pass::

    [INFO RSZ-0046] Found 6860 endpoints with hold violations.
       6860 |       0 |    5811 |            0 |    +4.2% | -72.755 | -2567.498 | u_csr/csr_rdata[13]$_DFFE_PP_/D
       6870 |       0 |      21 |            0 |    +4.2% | -46.585 | -1929.069 | u_csr/address_q[11]$_DFFE_PP_/D
    [INFO RSZ-0032] Inserted 131 hold buffers.

The scan hops of r11, by where launch and capture flop take their clock:

====================================== ===== ==================== ==========
Scan hop                               Hops  Hops with hold cells Hold cells
====================================== ===== ==================== ==========
One leaf buffer                        3,050 123                  124
One clock gate branch, two leaves      1,573 484                  488
Two branches                           5,173 4,088                4,200
From a scan port                       8     8                    10
====================================== ===== ==================== ==========

The cause is the scan order. The chains were ordered by location alone, so
more than half of the hops ran between the branches of different clock gates,
SRAM clock buffers and balancing buffers, which core_clk spreads over 46 ps at
FF. A hop from an early branch to a late one needs the whole difference as
hold delay, because a direct hop has only about 20 ps of slack at FF. A hop
inside one leaf needed a cell in one case of 25. Two smaller causes added to
it. With both corners loaded in the flow's sessions, OpenSTA gave ``cfg_clk``
the slow corner's late arrival at the fast corner (97 ps too late), so every
path into the cfg domain or the forwarded clock's ports looked 97 ps shorter
on hold than it is. The register block's logic took 576 cells in r11 and 272
once that was corrected (r13). And the 15 ps hold margin on top of the 8 ps
uncertainty put a cell on endpoints that end with slack to spare.

The tree stage's repair already ran on propagated clocks. The sign-off SDC
helper behind ``at_mean_arrival`` propagates every clock once the tree is
built, so the comment in ``flow/cts.tcl`` that called them ideal was wrong,
and the flow now propagates them itself as well. Its margin did not carry
through routing because the hold slack of single endpoints moved by up to
20 ps between the tree stage and sign-off (*Spinebill-RAST specification*,
section *Hold margins*). The worst slack at FF went from +9.3 ps after the
tree to +10.2 ps after global routing and +2.1 ps at sign-off.

Changes
-------

- After the tree is built and balanced, ``flow/scan_order.tcl`` orders each
  chain again. The chains keep their flops (x strips of the placement, and
  the cfg domain on its own chain), so the scan ports stay where they are.
  Inside a chain the flops of one leaf buffer follow each other, and the
  leaves follow from the latest clocked to the earliest, within a window of
  ``SCAN_ORDER_WINDOW`` to keep the hops short. The order starts at the mean
  arrival, so that the scan ports' budgets hold, and the divider goes before
  the chain's earliest flop.
- After the tree, the flow measures ``cfg_clk``'s late arrival at the fast
  corner in a session with only that corner loaded, and lowers the hold
  uncertainty of the paths into ``cfg_clk`` and around the forwarded clock by
  the difference (108 ps on this placement).
- Hold is repaired on the propagated clocks after the tree and after global
  routing, with HB cells allowed at both, to 16 ps and to 7 ps for scan hops
  inside one leaf buffer. The margins are derived in *Spinebill-RAST
  specification*, section *Hold margins*. The routed design is then checked
  on the flow's extraction (``flow/route_hold_eco.tcl``), and an endpoint
  below 1 ps would get a cell and a new detailed route.
- The branch balancing window is 4 ps below and 20 ps above the median sink,
  in place of 12 and 30 ps, because an early branch launching into a later
  one needs hold cells.

Trials
------

Each trial ran the tree stage, some also global routing, from r11's
placement. The hold cells are ``scripts/hold_census``'s count. Slack is
setup at SS and hold at FF on the tree stage's database, from sessions with
one corner loaded.

===== ===================================================== ========== ============ ========= ========== =========
Run   Change                                                Tree stage Global route Scan wire Setup (ps) Hold (ps)
===== ===================================================== ========== ============ ========= ========== =========
r11   release 1.0                                           6,536      6,840        28.3 mm   n/a        n/a
r12   scan order by leaf, strictly latest first             3,108      not run      84.9 mm   +6.8       +6.9
r13   order window 5 ps, cfg_clk correction, margins 12, 16 2,272      3,744        33.9 mm   +7.3       +4.4
r14   r13, with a 7 ps margin for hops inside a leaf        2,274      stopped      33.9 mm   n/a        n/a
r15   margins 5 ps                                          1,652      1,745        33.9 mm   +7.3       -3.9
r16   r15, balancing window -4 ps                           1,480      not run      33.9 mm   +0.9       -2.6
r17   r16, balancing window +20 ps                          1,406      not run      33.9 mm   +12.9      -3.3
r18   r17, order window 2 ps                                1,305      not run      38.8 mm   +12.9      -3.3
r21   r18, margins 16 ps and 7 ps in a leaf (r20's flow)    3,032      3,195        38.8 mm   +24.4      +9.9
===== ===================================================== ========== ============ ========= ========== =========

r12 showed that the order alone takes the scan cells from 4,822 to 362, but
a chain that follows the clock arrival alone jumps across its strip at every
leaf and tripled the scan wire. A window of a few picoseconds, inside which
the nearest leaf comes next, keeps the wire close to r11's. r13 repaired to
margins of 12 and 16 ps. Global routing then put 1,472 cells on endpoints
between 12 and 16 ps, 571 of them on hops inside one leaf, which lose little
slack on the way to sign-off. r14 gave those hops a margin of their own, and
was stopped for r15, which took small margins of 5 ps for both repairs and
left the rest to a repair on the routed design. r15 to r18 narrowed the
balancing window and the order window, which took the tree stage to 1,305
cells. Their hold at FF, read with one corner loaded, was 3 to 4 ps short on
the die table's write data, which the later repairs would have had to mend.

The repair on the routed design
-------------------------------

r19 ran the repair on r11's routed database through ``make run``. On the
flow's extraction it found one endpoint below 8 ps, the divider's scan hop
at +2.2 ps, and inserted one cell. Its detailed route over the kept wires
then reported 720,145 violations a third of the way through the first pass,
against 3,729 at the same point of r11's own first pass, and was stopped. A
second try with ``-no_pin_access`` stopped on an assertion in the router's
guide processor::

    Assertion '__n < this->size()' failed.
    drt::io::GuideProcessor::coverPins(drt::frNet*, ...)

A repair on the routed design therefore costs a full detailed route from the
guides, about 73 minutes, so r20 cannot rely on one. Its two repairs before
routing cover the largest measured loss instead (16 ps, and 7 ps inside a
leaf), and the check on the routed design stays as a safety net that routes
again only if it finds a miss. r21 shows the cost: 3,195 hold cells after
global routing, against 1,745 in r15. A routed-design repair that routes
incrementally is the way to the 1,500 target, and stays open.

Placement of the edge table's heads and counts
----------------------------------------------

The layout picture of r11 shows the edge table's 896 head and count flops,
their read multiplexers and write decode (4,633 cells) in the south-west
corner, west of edge bank 0, while the rest of the unit sits between the
banks. They were there after the first global placement, before pins and
scan, and stayed. Their paths are not the critical ones. The worst setup
slack through them at SS is +36.4 ps (design +18.0 ps) and the worst hold
slack at FF +9.9 ps. The 110 nets that join them to the rest of the design
have 9.5 mm of routed wire, and moving the cluster next to the banks would
save an estimated 0.7 to 2.8 mm of the design's 340.9 mm. The area next to
the banks is taken by the rest of the table, the sequencer and the stepper.
No placement guide was added, because it would gain neither wire length nor
timing that matters. The figures are from r11's routed database and
sign-off's parasitics.

Release 1.1 (r20)
-----------------

r20 is one ``make signoff`` from a clean clone of commit 58c6776. It ran
from 19:56 to 21:54, sharing the machine with r21 and a CI run for its first
35 minutes. Its tree stage and global route repeated r21's hold cells (3,032
and 163), because placement was r11's. The check on the routed design found
no endpoint below 1 ps::

    [INFO FLW-1000] Hold repair: 1 ps margin, 1 ps on 8321 scan hops inside a leaf
    [INFO RSZ-0033] No hold violations found.
    [INFO FLW-1010] Hold repair after routing: 0 cells

Sign-off ended with ``SIGNOFF PASS spinebill_rast: 29 passed`` (not
applicable: frozen, antenna, rebuilt, levels, record). After ``make handoff
RUN=r20`` (``check_handoff: PASS``), the release run on r20 ended with
``SIGNOFF PASS spinebill_rast: 30 passed`` (not applicable: frozen, antenna,
rebuilt, levels), with the planted fault in the hand-off views. The own scripts passed
but the hold cell count::

    FAIL  hold cells 3194 of 62412 cells, limit 1500

Its hold cells, from ``scripts/hold_census``:

============= ========== ================ ========== =========== =====
Inserted at   Scan input Functional input SRAM input Output port Total
============= ========== ================ ========== =========== =====
Tree stage    763        1,955            313        0           3,031
Global route  19         144              0          0           163
Total         782        2,099            313        0           3,194
============= ========== ================ ========== =========== =====

====================================== ===== ==================== ==========
Scan hop                               Hops  Hops with hold cells Hold cells
====================================== ===== ==================== ==========
One leaf buffer                        8,321 0                    0
One clock gate branch, two leaves      656   198                  200
Two branches                           819   571                  576
From a scan port                       8     6                    6
====================================== ===== ==================== ==========

Before and after. The clean build of release 1.0 is the release check of
issue 12 (commit e4f0470), which gave only the figures listed. Its cells are
r11's, because it repeated r11 through global routing.

=============================== ======================== ==================== ========================
Figure                          r11 (release 1.0)        Clean 1.0 build      r20 (release 1.1)
=============================== ======================== ==================== ========================
Standard cells                  66,033                   66,033               62,412
Hold cells                      6,840                    6,840                3,194
Hold cells on scan inputs       4,822                                         782
Hold cells on functional inputs 1,575                                         2,099
Hold cells on SRAM inputs       367                                           313
Hold cells on output ports      76                                            0
Cell area (sign-off)            9,502.9 um2                                   9,142.9 um2
Workload power                  57.00 mW                 57.0 mW              57.03 mW
Wire length                     340,363 um               340,409 um           352,650 um
Setup, func, SS / TT / FF       +18.0 / +191.8 / +240.4  +10.8 (worst)        +8.5 / +192.8 / +241.6
Hold, func, SS / TT / FF        +30.3 / +19.2 / +2.1     +4.7 (worst)         +22.1 / +14.8 / +5.8
Setup, shift, SS / TT / FF      +5,067 / +5,359 / +5,516                      +5,513 / +5,666 / +5,742
Hold, shift, SS / TT / FF       +30.3 / +19.2 / +2.1                          +17.0 / +10.4 / +3.5
core_clk at SS, skew            248.9 to 322.3, 73.4     249.1 to 323.0, 73.9 250.0 to 323.9, 73.9
core_clk at FF, skew            162.0 to 207.9, 45.9     162.2 to 208.4       162.6 to 209.2, 46.6
cfg_clk at SS, skew             278.3 to 282.9, 4.6                           280.1 to 284.9, 4.8
cfg_clk at FF, skew             159.1 to 163.4, 4.3                           160.0 to 164.4, 4.3
Synthesis                       4:51                                          4:42
Floorplan                       2:01                                          1:30
Placement and stitching         13:00                                         7:29
Clock tree                      7:51                                          5:10
Global route                    13:11                                         9:29
Detailed route                  72:39                                         59:03
Hold check on the routed design none                                          2:00
Finish                          5:52                                          4:36
Sign-off                        21:00                                         18:24
Own checks                      6:00                                          4:22
Whole make signoff              not run in one piece     103:00               118:00
=============================== ======================== ==================== ========================

Slack is in ps, clock arrivals in ps from the core_clk port, and wall times
in minutes. r11's stages up to placement are r10's, which shared the machine
with other runs.

Release 1.1 keeps every target of release 1.0, with setup at SS the thinnest
at +8.5 ps. It misses three of its own targets, which the README lists
under *Open items*. They are not rows of ``signoff/pending``, because
sign-off's lock admits there only rows that name one of its checks. The
release run with them in the file failed its lock check::

    FAIL  lock         2 of 3 items passed, 0 s
            fail pending: 3 pending rows are not on the locked list: hold_cells, workload_power, cell_reduction

The three misses:

- Hold cells, 3,194 against at most 1,500. The margins that a repair before
  routing needs, without a repair on the routed design, cost about 1,900
  cells against r18.
- Workload power, 57.03 mW against below 57.0 mW. The hold cells took
  0.088 mW off the combinational power. The 21 more balancing buffers and 11
  branches fed higher added 0.063 mW of clock power, and the longer scan hops
  (38.8 mm against 28.3 mm, 58.8 pF of wire against 56.3 pF) added 0.055 mW
  of sequential and 0.033 mW of switching power.
- Cells and cell area, which fell by 3,621 cells and 360.0 um2 against the
  3,646 hold cells and 363.2 um2 removed, short by 25 cells and 3.2 um2. The
  21 more balancing buffers are most of it.
