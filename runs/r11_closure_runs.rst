Closure runs (r09 to r11)
=========================

r11 is the signed-off layout. It differs from r08 in four ways. The RTL gates
the reset handshakes (see *Design review*, cases L5 and L6), packs its small
register arrays so that synthesis keeps their names, and restarts the divider
from behind the second synchronizer stage. The outline is fixed in the
settings. Each SRAM has a supply grid of its own. The clock tree is balanced
after it is built. Every stage ran at the thread count that the Makefile
fixes.

r09 (commit 962557b) had all of this except the packed register arrays and
the balancing of the ungated leaves. It was stopped 40 minutes into detailed
routing so that r10 had the machine to itself. r10 (commit 25d651d, one
``make signoff`` from a clean clone) named each balancing buffer and its net
alike, which sign-off's netlist readers refuse (below). r11 is r10 rebuilt
from the clock tree on with the nets renamed (commit fdfcab9). Its synthesis,
floorplan and placement are r10's database files. Its clock tree and global
route repeated r10's figures exactly (131 and 304 hold buffers, +1.96 ps of
setup slack at global route), and its later commits change only comments and
documents.

r11 is therefore not what a clean build of the release commit gives. The
release check of 1.0 (issue 12) ran one ``make signoff`` from a clean checkout
of commit e4f0470 and ended with ``SIGNOFF PASS spinebill_rast: 29 passed``
and every own script passing. It repeated r11 through global routing (304 hold
buffers, +1.96 ps of setup slack) and parted in detailed routing, whose first
pass left 19,625 violations against r11's 19,645. Sign-off then read setup
+10.8 ps (r11 +18.0) and hold +4.7 ps (r11 +2.2), 57.0 mW, 340,409 um of wire,
and core_clk from 249.1 to 323.0 ps at SS (skew 73.9 ps) and from 162.2 to
208.4 ps at FF. A fixed thread count makes synthesis, placement, the tree and
global routing repeat exactly, and detailed routing at 14 threads does not.

Supply of the SRAMs
-------------------

r08 missed the drop limit at the row heads SRAM on the south edge::

    fail drop/VDD: 3.964 % (at most 3), 27.7 mV at u_row_heads/u_macro (154.841, 4.224)

The SRAM draws its current through M4 pins 0.096 um wide, and in r08 the only
straps over it were the core grid's M5 straps (0.12 um at a 5.4 um pitch).
Their current reached M8 through the M7 straps at the ends of the SRAM,
because the nearest VDD strap on M8 ran past its north edge. Each SRAM now has
a grid of its own (M5 and M6 straps at 2.16 um, M7 straps at 5.4 um, joined to
the core grid's M8), and the core grid's M8 straps start 1.0 um into the core
so that a pair lies over the row heads SRAM.

The grids were compared on the placed database with ``scripts/ir_estimate``
(``analyze_power_grid`` with the kit's resistances, the cell power spread by
area to 20.6 mW and 5 mW for each SRAM, which reproduces r08's sign-off
figure within 0.1 point):

========================= ============== ============== ========== ==========
SRAM                      r08 grid VDD   r08 grid VSS   new VDD    new VSS
========================= ============== ============== ========== ==========
row heads                 27.2 mV        26.0 mV        11.2 mV    9.8 mV
active list               18.3 mV        16.3 mV        11.1 mV    7.9 mV
edge bank 0               7.1 mV         6.8 mV         4.5 mV     4.8 mV
edge bank 1               7.1 mV         7.7 mV         3.3 mV     3.7 mV
row buffer 0              5.3 mV         5.6 mV         1.9 mV     1.9 mV
row buffer 1              6.1 mV         5.7 mV         1.9 mV     1.9 mV
die table                 4.0 mV         3.6 mV         1.4 mV     1.7 mV
worst cell                7.9 mV         6.9 mV         3.8 mV     4.4 mV
worst of the rail         3.89%          3.71%          1.61%      1.40%
========================= ============== ============== ========== ==========

Clock tree
----------

r08's core_clk sinks spread over 94.9 ps at SS. On the trees of this work the spread came from the branches behind the 109 clock gates and the
SRAM buffers, which the tree builder balances only coarsely. Behind each gate
the tree builder had built a subtree of one to three levels, and it had put
delay buffers ahead of some gates and not of others. On a trial tree built at the
start of this work (estimated from placement at SS, clock wires on M5), the registers of ``u_edge_setup``'s bundle gate were
clocked at 266 ps and those of ``u_stepper``'s history gate at 345 ps.

``flow/clock_balance.tcl`` now runs after the held pins are reconnected. It
measures each branch (a clock gate, an SRAM buffer, or a leaf buffer of the
ungated tree) and gives a branch whose earliest register is more than 12 ps
ahead of the median sink a BUFx4 ahead of its gate. A gated or SRAM branch
more than 30 ps behind the median is fed from the input of the buffer that
drives it, one branch to a net, and is put back if that made it later.
Leaves of the ungated tree are only delayed. Feeding them higher as well
gave no gain on r09's tree (latest sink 342.1 ps against 340.1 ps).

=========================================== ================ ==========
Tree (placement estimate, SS)                core_clk sinks   Spread
=========================================== ================ ==========
trial tree, no balancing                     266 to 345 ps    79 ps
trial tree, gates and SRAM buffers balanced  276 to 342 ps    66 ps
r09, as built (gates and SRAM buffers)       270 to 345 ps    74 ps
r09, leaves balanced as well                 279 to 340 ps    61 ps
r10, as built (gates, SRAM buffers, leaves)  283 to 354 ps    72 ps
=========================================== ================ ==========

Names of the balancing buffers
------------------------------

r10's sign-off stopped in every check that reads its netlist::

    error run: yosys exited with 1: .../layout/final.v:69454: ERROR: Cannot add cell
      `\clock_balance_0' because a signal with the same name was already created
    fail SS: 24 of 66282 loaded nets have no or partial parasitics (unrouted or open?):
      clock_balance_23, clock_balance_22, ...

Each delay buffer of the balancing and its output net were both named
``clock_balance_N``. Verilog keeps instances and nets in one name space, and
the SPEF reader took the nets' inner nodes for pins of the buffers. The nets
are now ``clock_balanced_N``. The checks that do not read the netlist passed on r10, with the same
slack, clock and routing figures as r11 within 1 ps.

Measured with sign-off's parasitics on the routed r11 database
(``scripts/check_clock_tree``), core_clk reaches its 9,411 sinks between 248.9
and 322.3 ps at SS (73.4 ps of skew, r08 94.9 ps), and between 162.0 and
207.9 ps at FF (45.9 ps). The latest sink is a register of
``u_edge_setup``'s right bound divider, the earliest one of ``u_dose_out``.
The balancing added 24 delay buffers and fed eight branches higher. r11 has
5,422 hold buffers. The balancing moves whole branches against their
neighbours in the scan chains, which is the likely reason for the number, but
it was not measured apart from the other changes since r08.

Routing
-------

Global routing had no overflow (16.4% of the M2 to M7 resources), repaired
setup from -41 ps to +2.0 ps with global-route parasitics, and added 304 hold
buffers. Detailed routing ended clean after seven iterations::

    [INFO DRT-0199]   Number of violations = 19645.
    [INFO DRT-0199]   Number of violations = 2270.
    [INFO DRT-0199]   Number of violations = 1354.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.

Stage times
-----------

Wall time of each stage of r10 (through placement) and r11, with the thread
count that the ``Makefile`` fixes. Synthesis, placement, the tree stage and
global routing of r10 shared the machine with r09's detailed routing, and r11's
detailed routing shared it with runs of the bench.

=========================== ========= =======
Stage                       Time      Threads
=========================== ========= =======
synthesis                   4 min 51  4
floorplan, macros, grid     2 min 1   4
placement and scan stitch   13 min 0  4
clock tree and repair       7 min 51  6
global route and repair     13 min 11 6
detailed route              72 min 39 14
fill, report, GDS           5 min 52  14
sign-off (``signoff run``)  21 min    sign-off's own
own checks                  6 min     1 to 4
=========================== ========= =======

Figures
-------

Timing is sign-off's (extracted parasitics, propagated clocks, 5% derates,
one corner per session). SRAM-bound paths rest on typical-only views with a
10% derate, so they are estimates.

=============================== ============== ============== ==============
Figure                          SS             TT             FF
=============================== ============== ============== ==============
Setup slack, func (ps)          +18.0          +191.8         +240.4
Hold slack, func (ps)           +30.3          +19.2          +2.2
Setup slack, shift (ps)         +5,067         +5,359         +5,516
Hold slack, shift (ps)          +30.3          +19.2          +2.2
core_clk insertion (ps)         248.9 to 322.3                162.0 to 207.9
core_clk skew (ps)              73.4                          45.9
cfg_clk insertion (ps)          278.3 to 282.9                159.1 to 163.4
cfg_clk skew (ps)               4.6                           4.3
Port register skew (ps)         17.3           13.5           11.0
=============================== ============== ============== ==============

Static IR drop with the workload's 57.0 mW (36.5 mW in the SRAMs, with 2 mW
added to each) is 2.39% (16.7 mV) on VDD and 1.70% (11.9 mV) on VSS, both
worst at the active list SRAM, against 3.96% and 3.80% in r08. The placed
estimate gave 1.61% there, because it spread the SRAM power evenly, while the
workload reads and writes the active list in most cycles. The drop map of VDD
is ``runs/ir_vdd.png``.

The cells are 66,033 standard cells without taps, fillers and ties (18.1%
SLVT), with 9,804 scan flops, using 55.2% of the core after routing
(``scripts/check_cells``). The scan shift simulation passed on the routed
netlist (all eight chains, 184 s), ``scripts/check_scan`` passed on the
routed database, and the four-state power-on run passed on the RTL.

Worst paths
-----------

The worst path of each kind, mode and corner from ``scripts/worst_paths`` on
sign-off's parasitics. Depth counts the cells between the launching register
(or input port) and the end.

===== ====== ====== ========== ===== ==================================================== ====================================================
Mode  Corner Check  Slack (ps) Depth Start (unit)                                         End (unit)
===== ====== ====== ========== ===== ==================================================== ====================================================
func  SS     setup  +18.0      14    ``multiple_first[2]`` (u_stepper)                    ``wdata_in[12]`` (u_active_list)
func  SS     hold   +29.9      2     ``core_rst_n`` (port)                                ``stage_q[0]`` (u_clock_reset)
func  FF     setup  +244.3     3     ``dose_tready`` (port)                               ``u_out_gate`` enable (u_dose_out)
func  FF     hold   +2.2       3     ``divider_q`` (u_clock_reset)                        ``reset_q`` scan input (u_clock_reset)
shift SS     setup  +5,066.9   15    ``csr_awaddr[3]`` (port)                             ``arready_q`` (u_csr)
shift SS     hold   +31.6      2     ``core_rst_n`` (port)                                ``stage_q[0]`` (u_clock_reset)
shift FF     setup  +5,516.2   15    ``csr_awaddr[3]`` (port)                             ``arready_q`` (u_csr)
shift FF     hold   +2.2       3     ``divider_q`` (u_clock_reset)                        ``reset_q`` scan input (u_clock_reset)
===== ====== ====== ========== ===== ==================================================== ====================================================

The script also times the reset pin into its synchronizer, which sign-off
leaves to its crossings check, so its worst hold at SS (+29.9 ps) is below
sign-off's (+30.3 ps). The thinnest margin is the scan hop from the divider,
which is clocked at the root, into the restart register of the core reset
synchronizer, which is clocked at the end of a branch.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/spinebill_rast.toml --record`` on
r11 and ended with::

    SIGNOFF PASS spinebill_rast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Not checked: DRC ran on 62 of the die's 308 windows, and its 29,183 markers
in the 17 rule classes that stock blocks break too were not judged. LVS traced
metal to the cells' pins, because ASAP7 has no LVS deck, and took the SRAMs as
black boxes. Antenna rules do not exist for ASAP7. The mutant proofs timed out,
so the four survivors were shown equivalent by simulation, as the run record
*Bench, mutants and the four-state run* describes.

Release
-------

``signoff run signoff/spinebill_rast.toml --release`` ran on r11's build with
the hand-off views of ``make handoff RUN=r11`` in place, so that the planted
fault in the SS timing view was judged too. It ended with::

    SIGNOFF PASS spinebill_rast: 30 passed; not applicable: frozen, antenna, rebuilt, levels

r11 is release 1.0.
