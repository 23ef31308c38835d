Runs
====

Each row is one run of the flow on the full-size design. Slack is the worst
setup slack at the slow corner (SS, 5% derates, 30 ps uncertainty), from
OpenSTA on the stage's database with estimated parasitics and ideal clocks.
Hold is not judged before the clock tree. Cells are standard cells without
taps; ties are the constant drivers of the unstitched scan inputs and are
left out of the logic count.

=== ========== =============== ============ ======== ======== ====== ========= ====== ======= ============
Run Commit     Stage reached   W, mapping   WNS (ps) TNS (ps) Hold   Overflow  DRC    Cells   Core (um)
=== ========== =============== ============ ======== ======== ====== ========= ====== ======= ============
r01 8d31b69+   global place    64, -noabc   +27      0        n/a    n/a       n/a    75,273  230.7 x 144.2
r02 8c4c6a2-   global place    32, -noabc   +29      0        n/a    n/a       n/a    60,614  216.9 x 135.5
r03 8c4c6a2-   global place    32, ABC      +58      0        n/a    n/a       n/a    56,912  214.3 x 133.9
r04 8c4c6a2    global place    32, ABC      +58      0        n/a    n/a       n/a    56,912  214.3 x 133.9
r05 b57edea    clock tree      32, ABC      -359     -68,188  -861   n/a       n/a    n/a     214.3 x 133.9
r06 d849a0b-   global route    32, ABC      +11      0        -74    0         n/a    n/a     214.3 x 133.9
r07 d849a0b    detailed route  32, ABC      +3       0        -0.2   0         n/a    n/a     214.3 x 133.9
r08 3fd20ad    GDS, sign-off   32, ABC      +8.9     0        +4.2   0         0      65,794  214.3 x 133.9
r09 962557b    detailed route  32, ABC      +1.7     0        +15.0  0         n/a    n/a     214.3 x 133.9
r10 25d651d    GDS, sign-off   32, ABC      +18.1    0        +2.2   0         0      66,033  214.3 x 133.9
r11 fdfcab9    GDS, sign-off   32, ABC      +18.0    0        +2.2   0         0      66,033  214.3 x 133.9
r12 6452206-   clock tree      32, ABC      +6.8     0        +6.9   n/a       n/a    n/a     214.3 x 133.9
r13 6452206    global route    32, ABC      +7.3     0        +4.4   0         n/a    n/a     214.3 x 133.9
r14 6452206+   clock tree      32, ABC      n/a      n/a      n/a    n/a       n/a    n/a     214.3 x 133.9
r15 fa0c079-   global route    32, ABC      +7.3     0        -3.9   0         n/a    n/a     214.3 x 133.9
r16 fa0c079-   clock tree      32, ABC      +0.9     0        -2.6   n/a       n/a    n/a     214.3 x 133.9
r17 fa0c079-   clock tree      32, ABC      +12.9    0        -3.3   n/a       n/a    n/a     214.3 x 133.9
r18 fa0c079    clock tree      32, ABC      +12.9    0        -3.3   n/a       n/a    n/a     214.3 x 133.9
r19 fa0c079    detailed route  32, ABC      n/a      n/a      n/a    n/a       n/a    n/a     214.3 x 133.9
r20 58c6776    GDS, sign-off   32, ABC      +8.5     0        +5.8   0         0      62,412  214.3 x 133.9
r21 37e9333    global route    32, ABC      +24.4    0        +9.9   0         n/a    n/a     214.3 x 133.9
r22 4a6c548    GDS, sign-off   32, ABC      +13.0    0        +5.2   0         0      62,412  214.3 x 133.9
r23 4e86535    detailed route  32, ABC      n/a      n/a      n/a    0         n/a    n/a     214.3 x 133.9
r24 a221d45    GDS, sign-off   32, ABC      +16.5    0        +4.9   0         0      62,412  214.3 x 133.9
r25 c6e2244    GDS, sign-off   32, ABC      +13.3    0        +4.8   0         0      62,412  214.3 x 133.9
r26 062d053-   detailed route  32, ABC      n/a      n/a      n/a    n/a       8      n/a     214.3 x 133.9
r27 e131284    GDS, sign-off   32, ABC      +24.3    0        +8.3   0         0      65,792  214.3 x 133.9
r28 727936a    GDS, sign-off   32, ABC      +28.9    0        +7.6   0         0      65,907  214.3 x 133.9
r29 f7ca785    GDS, sign-off   32, ABC      +4.4     0        +7.1   0         0      n/a     214.3 x 133.9
=== ========== =============== ============ ======== ======== ====== ========= ====== ======= ============

From r06 on, the run is stitched for scan, the tree stage repairs hold, and
its figures come from the clock tree database with propagated clocks (hold at
FF, 15 ps hold margin in the flow). r06 was stopped during global routing's
hold repair, and r07 during detailed routing, to free memory for r08. r08's
figures are sign-off's on the routed database (extracted parasitics, worst of
all modes and corners; hold at FF), its DRC count is the router's, and its
cells are standard cells without taps, fillers and ties.

r12 to r19 and r21 start from r11's placement, which the commits after r11
do not change, and their figures are from the tree stage's database (single
corner sessions, placement parasitics, hold at FF). r14 was stopped during
global routing and r19 is a repair of r11's routed database, so neither has
figures of its own. r20 is one ``make signoff`` of commit 58c6776 from a clean
clone, and r21 repeats its tree stage and global route from r11's placement.
The record *Hold repair and scan order* gives each run's hold cells. r22 is
one ``make signoff`` of commit 4a6c548 from a clean clone, the rebuilt base
of release 1.2, and its row gives that base. r22's ECO stage and
``spinebill_rast_eco1``'s sign-off ran later in the same tree at later
commits, and r23, a clean ``make signoff`` meant to hold both, was stopped
in detailed routing (record *Release 1.2 ECO*). r24 is one ``make signoff``
of commit a221d45 from a clean clone, a new base of release 1.2, and its row
gives that base. Its ECO stages ran in the same tree at later commits
(record *Release 1.2 ECO on r24*).

r25 is ``make finish`` of commit c6e2244 from a clean clone and its
sign-off, a new base. r26 is the ECO stage on r25's base with the skip
patch alone, stopped in its scratch route at 8 violations (its DRC column).
r27 and r28 lay out release 1.2's patched RTL in r25's tree with
``make patched-finish`` at the commits given, and r28 is release 1.2 (record
*Release 1.2 on r25 to r28*). r29 does the same in a tree of its own at
f7ca785, from r25's base. Their figures are sign-off's, and r29's own checks
did not run.

Records, by title: *Trial synthesis and the choice of FILL_COLUMNS* (r01 to
r03), *Placed timing of the trial netlist* (r04), *First clock tree* (r05),
*Clock tree rework* (r06, r07), *First full pass* (r08), *Closure runs*
(r09 to r11), *Hold repair and scan order* (r12 to r21), *Release 1.2
ECO* (r22, r23), *Release 1.2 ECO on r24* (r24) and *Release 1.2 on r25 to
r28* (r25 to r29).

Verification runs on the RTL (bench, mutants, four-state run) are recorded in
*Bench, mutants and the four-state run*, the scan shift simulation in *Scan
shift simulation*, and the own checks of clock tree, cells and chains in *Own
checks of the clock tree, cell mix and scan chains*.
