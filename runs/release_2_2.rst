Releases 2.2 and 2.3: spare cells in both grades, then ECO 2 in metal only
==========================================================================

Release 2.2 designs spare cells and a metal-programmable revision field into both grades
(*Topix-MCW specification*, Spare cells and the revision field); release 2.3 is ECO 2, made in metal
only on each grade's routed release-2.2 database (*Topix-MCW specification*, Engineering changes,
Changes in metal only (ECO 2); *Topix-MCW interface*, Release 2.3 (ECO 2)). This record gives the
runs that decided something, in order. Times are in ps, setup at SS 0.63 V 100 C with 5% OCV and 30 ps
of uncertainty, hold at FF. "Flow" figures are the flow's own stage reports (``flow/report_stage.tcl``),
"sign-off" figures the sign-off command's.

The RTL change
--------------

The only RTL change is the revision field (commit 02a7595): ``mcw_revision``, one tie cell a bit,
``ID`` = {0x4D4357, revision}. Synthesis keeps the eight tie cells (dont_touch), each with one load in
the register read multiplexer; the floorplan stage sets dont_touch on them again before its tie
repair (``flow/pre_floorplan.tcl``: "revision field: 8 tie cells dont_touch" in both grades' logs).

The bench (no longer locked) gained a check of the whole ID word with its revision field, a test of a
second discard merging into each waiting entry of a held discard queue, and the release-2.2 mutant
draw: 50 mutants, 43 caught, 7 survivors with their reasons (*Topix-MCW specification*,
Verification). The discard merge's survivor is entry 3's copy, which no legal stimulus reaches; a
formal proof of the queue against its mutated copy backs the reason.

Trial t22-1: spares on placed and routed layouts of both grades (commit 6de8027)
---------------------------------------------------------------------------------

``flow/spares.tcl`` after the first global placement made 35 groups (30 grid, 4 channel, 1 APB),
513 cells, 64.1 um2; ``placement repair: 0 barred cells`` in both grades. The layouts went to GDS
(the 1.2 GHz grade's global route came in at -50.3 ps, past the bar of -50 ps, and was routed by
hand past it: final +11.5 ps setup, +12.9 ps hold, so the bar became -60 ps, commit 2389d07). The
sign-off command's checks on the trial layouts (``--only structure,equiv,rtl,gatesim,placement,lvs``):

========= ========= ======== ======= ======= ========= ======= ====================================
grade     structure equiv    rtl     gatesim placement lvs     notes
========= ========= ======== ======= ======= ========= ======= ====================================
1.0 GHz   7/7 pass  6/6 pass 6/6     24/24   4/4 pass  7/7     spare flops compared with scan_en 0
1.2 GHz   7/7 pass  6/6 pass 6/6     24/24   4/4 pass  7/7
========= ========= ======== ======= ======= ========= ======= ====================================

No spare was reported by any check, so the configurations list none. The own checks of the 1.0 GHz
trial layout passed 8 of 8 (equivalence, scan shift through 12 chains and 16,299 flops, the
four-state check, idle power 11.77% random and 6.94% held, skew 29.3 ps at SS, SLVT 0%, the
floorplan check at the floorplan, 52.1%, and on the final layout).

Trial t22-2 and t22-3: the 1.2 GHz grade's views
------------------------------------------------

The fourth attempt at the views' port budgets is a stage on the routed database, not a flow-wide
setting: ``flow/port_paths.tcl`` after the threshold stage moves cells of the failing ports' worst
paths a flavor faster, one at a time, where the port keeps its hold and no path's hold falls below
the block's starting hold (same footprint, no wire changes). On release 2.1's database it moved 26
hold and input buffers RVT to LVT and closed all six misses (``req_seq[88]`` -2.6 to +6.4 ps); sign-off
``slack`` on that database read +18.9 ps setup and +11.9 ps hold, release 2.1's. On release 2.2's first
layout the inputs passed and two outputs missed (``rd_valid`` -10.4, ``rd_data[76]`` -2.7 ps); the stage
then took outputs too (margin 2 ps, calibrated against the views' model, which reads 1.7 to 2.4 ps
more than its bound): ``make views-grade GRADE=1g2`` passed at all 1,704 ports, and the row
``views-1g2:budgets`` left ``signoff/pending``. In the 1.0 GHz grade the stage found nothing to move.

Review of the built change (findings R22-1 to R22-4)
----------------------------------------------------

A reviewer who had no part in the change read the requirements, the specification and the committed
scripts with the trial outputs (*Topix-MCW design review*, Spare cells and a metal-only ECO). Fixes:

- R22-1: ``flow/report_spares.tcl`` checks every spare and the revision ties on the placed and final
  databases and on the ECO's (taken spares free of dont_touch, free ones dont_touch on their group's
  ties, masters and FIXED places kept); seen to fail on the first ECO trial database (478 spares
  without dont_touch) and then on one without the revision ties' dont_touch (16 problems).
- R22-2: a spare is chosen by the Manhattan wire that it adds, the reset net with the fewest loads
  near the register, and the touched paths are read in both modes in both grades (``make eco2-paths``).
- R22-3: the APB group has a second flop, on ``pclk``, stitched into chain 11; the scan shift
  simulation and the floorplan and scan check place it there.
- R22-4: the APB group moves beside the register unit's registers after the global placement with
  pins, and each revision load takes the tie of the group nearest it.

Trial t22-4: the supply pins of the spares
------------------------------------------

The landing check's check of the placed design found 1,028 supply pins of the spares open: the flow
applies the floorplan's global connection rules to new cells only in its final stage, so the spares
join VDD and VSS there (sign-off ``grid`` and ``lvs`` passed on every routed layout). Connecting them
when ``flow/spares.tcl`` makes them (commit 511a9bb, reverted in 5d2d956) changed both layouts from
the placement on: the 1.0 GHz grade read +59.5 ps of setup and +13.1 ps of hold, but the 1.2 GHz grade
read +18.7 ps and +11.0 ps of hold, under release 2.1's +11.9 ps (``--only
size,placement,routing,power,slack`` on the trial layouts). The release keeps the layouts that the
records read, and the placed-design check applies the global connection rules before it counts the
open supply pins (commit 45cc2e6), so that a pin that no rule reaches still fails.

Layouts of release 2.2 (run release-2.2, commit 45cc2e6)
--------------------------------------------------------

The release run rebuilt both layouts and both ECO layouts with the same bytes as the working layouts
that runs record22-1g0, record22-1g2, eco2-1g0 and eco2-1g2 read (``cmp`` of the four final DEFs).

======================================= ================== ==================
figure                                  1.0 GHz            1.2 GHz
======================================= ================== ==================
spare groups (grid, channel, APB)       35 (30, 4, 1)      35 (30, 4, 1)
spare cells (flops), area               514 (36), 64.5 um2 514 (36), 64.5 um2
utilization at the floorplan (the       52.1%              52.5%
spares come at placement)
routed utilization (standard cells and  58.5%              59.7%
macros, flow)
register to nearest group, channels     median 21.9,       median 22.1,
(um)                                    max 42.2           max 42.1
register to nearest group, standard-    median 10.9,       median 10.8,
cell area (um)                          max 20.7 (5 over   max 20.9 (12 over
                                        20 um)             20 um)
APB slave and register unit to the APB  median 20.3,       median 30.9,
group (um)                              max 79.9           max 65.9
global route setup (flow)               +36.3              -23.5
final setup / hold (flow)               +46.2 / +13.1      +14.1 / +12.8
threshold stage                         0 cells            1,254 (1,219 to
                                                           SLVT)
port-path stage                         0 cells            3 cells
======================================= ================== ==================

The spare flops' clock pins cost 0.042 mW at 1.0 GHz in each idle run of trial t22-1 (35 flops; the
idle-power report gives ``spare_flops_mw``), about 1.4% of the idle standard-cell power.

ECO 2 (release 2.3) on each grade's routed release-2.2 database
---------------------------------------------------------------

``make eco2-layout`` (run release-2.2): ``flow/eco2.tcl`` (connections), ``flow/eco2_route.tcl`` (the
34 changed nets routed alone, with 68,368 other nets at 1.0 GHz and 74,313 at 1.2 GHz held as special
wiring, 1.33 and 1.41 million shapes), ``scripts/def_splice.py`` (34 nets spliced),
``flow/eco2_load.tcl``, then the flow's final report and GDS of the eco2 variant.
The spares taken and the wire they add (distance of the group from the load that it serves, and the
Manhattan estimate of the wire added):

=================== ================================= =================================
function            1.0 GHz: spare (group from its    1.2 GHz
                    load, estimated wire added)
=================== ================================= =================================
ID[0], ID[1]        ``spare_g07`` tie-low and         ``spare_g07`` tie-low and
                    tie-high, 2.9 and 4.6 um from     tie-high, 9.8 and 9.3 um
                    their loads
ADMIT_THRESHOLD[5]  ``g07_and2_0`` (5.3 um, 37.2 um)  ``g07_and2_0`` (9.1, 36.5)
ADMIT_THRESHOLD[6]  ``g07_or2_0`` (7.6, 27.0)         ``g07_or2_0`` (6.6, 51.3)
low decode          ``apb_ao32_0`` (19.6, 84.3)       ``c00_ao32_0`` (2.9, 96.5)
w[9:7] all 0        ``c00_oa222_0`` (14.6, 110.5)     ``c00_oa222_0`` (2.9, 81.3)
w[6:4] all 0        ``c00_ao33_0`` (14.6, 40.1)       ``c00_ao33_0`` (2.9, 66.3)
write term          ``apb_oa332_0`` (19.6, 35.9)      ``c00_oa332_0`` (2.9, 53.9)
error D (AND-OR)    ``c00_ao32_0`` (14.6, 70.6)       ``apb_ao32_0`` (32.4, 165.4)
true w[0], w[1],    ``c00_inv_0``, ``apb_inv_0``,     ``c00_inv_0``, ``apb_inv_0``,
bus_write           ``apb_inv_1``                     ``apb_inv_1``
=================== ================================= =================================

The router laid 737 um of wire and 746 vias for the 34 nets at 1.0 GHz, and 774 um and 599 vias at
1.2 GHz, with no violation. Ten spares a grade, 34 nets changed in each (the two old revision nets
keep only their ties and lose their wires). The sign-off trial of the first 1.0 GHz ECO (``--only frozen,equiv,structure,rtl``)
passed with ``cells_added`` 0, ``cells_resized`` 0, ``cells_moved`` 0; it read ``cells_removed`` 2
while the old revision ties had no net, and the ECO now keeps their nets. The whole runs eco2-1g0 and
eco2-1g2 (``--record``, on the release's ECO layouts) ended SIGNOFF PASS, 30 checks each: ``frozen``
6 of 6 (base layers, ports, pins, pin order, outline, clock tree unchanged), ``goals`` with
``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` 0 and ``nets_rerouted`` 34
(at most 34), ``equiv`` proving the ECO netlist equal to the synthesized patched RTL (16,303
registers, 635 outputs), and the planted faults 4 of 4.

Touched paths, flow figures before (release 2.2) and after (``make eco2-paths``):

======== ====== ================================== =================================================
grade    mode   design worst setup / hold (ps)     worst setup through a changed net (ps)
======== ====== ================================== =================================================
1.0 GHz  func   +46.2 / +13.1 -> +46.2 / +13.1     +52.8 (``hold_word[7]`` output, was +120.3)
1.0 GHz  shift  +93.3 / +13.1 -> +52.8 / +13.1     the same path
1.2 GHz  func   +14.1 / +12.8 -> +14.0 / +12.8     +53.8 (``hold_word[4]`` output, was +108.7)
1.2 GHz  shift  +107.7 / +12.8 -> +53.8 / +12.8    the same path
======== ====== ================================== =================================================

The ECO gives no hold away, and setup only on the paths of its own nets: the decode's loads on the
APB slave's address register outputs, which keep more than 50 ps. A first choice of spares by the
box of their group with the drivers they join put the low decode in the APB group, 65 um from
``hold_word[0]``, whose output then lost 154 ps and set the 1.2 GHz grade's worst setup at +7.9 ps;
the choice by added wire keeps it at +14.0 ps.

The own equivalence check could not pair the two threshold registers of the 1.0 GHz ECO, whose
synthesized names differ from the layout's only in their cell kind (a set on reset became a clear),
and ended undecided after 13 minutes; the check's wrapper in ``tools/`` now gives the netlist copy the
synthesized name of such a register, and the check passes in 23 s. The 1.2 GHz grade's synthesis
named both registers alike and passed before and after.

Run release-2.2: releases 2.2 and 2.3
-------------------------------------

Commit 45cc2e6 was cloned into a new folder with an empty ``build/``, and ``make signoff`` ran
there at 8 threads a flow (154 minutes, exit status 2, on the ECO layouts' idle-power check). Both grades' layouts and ECO 2 on
each took 10 minutes side by side, and the four final DEFs have the same bytes as
the working layouts that runs record22-1g0, record22-1g2, eco2-1g0 and eco2-1g2 read. Each layout's
sign-off ended SIGNOFF PASS under the release bars, 30 checks each and 31 on the ECO's with
``frozen`` (the comparison with the recorded figures among them). All eight own checks passed on both
release-2.2 layouts. On the ECO's, seven passed and idle power failed: the check ran release 2.2's
bench on the ECO's netlist, which found the changed ID and threshold (``ID reads 0x4d435702, expected
0x4d435701``, ``ADMIT_THRESHOLD reads 192, expected 160``), so the make target ended with exit status 2
on the ECO's part. Commit b8e004d gives the check the patched copy's bench; run on the same
two ECO layouts from a clone of that commit, it passed (11.18% and 11.11% of full load with random idle inputs, 6.35% and 6.50% held). Release 2.2 is declared on
this run; release 2.3 waits for a clean ``make signoff`` of a commit with the fix. Excerpts:
``runs/signoff/release_2_2_*.txt``. ``make views`` on the same build wrote, read and
checked the views of the four layouts: each read alone within 1 ps of the flow's final report, and
the port budgets pass at all 1,704 ports of each. The landing check on a clean clone of
45cc2e6 passed 17 steps in 967 s, beside the run's layouts.

Release 2.2 against release 2.1 (sign-off figures unless named; own checks for idle power, skew "own",
SLVT and leakage):

=================================== ============== ============== ============== ==============
figure                              2.1, 1.0 GHz   2.2, 1.0 GHz   2.1, 1.2 GHz   2.2, 1.2 GHz
=================================== ============== ============== ============== ==============
setup SS ``func`` (ps)              +55.3          +56.6          +18.9          +25.2
setup SS ``shift`` (ps)             +97.1          +105.9         +169.6         +119.3
hold FF (ps)                        +13.0          +13.0          +11.9          +12.1
clock skew, sign-off / own SS (ps)  26.1 / 31.5    42.6 / 44.0    42.9 / 41.5    42.0 / 40.5
IR drop VDD / VSS (%)               1.43 / 1.34    1.44 / 1.35    1.67 / 1.57    1.67 / 1.57
idle, random / held (%)             11.84 / 7.01   11.18 / 6.35   10.57 / 6.00   11.11 / 6.50
SLVT                                0%             0.0%           2.0%           1.7%
leakage, standard cells TT (uW)     18.4           20.3           46.3           46.2
power, workload TT (mW)             90.3           90.6           105.2          105.7
placed cells                        64,773         66,373         70,929         72,330
utilization floorplan / routed (%)  52.1 / 58.5    52.1 / 58.5    52.4 / 59.8    52.5 / 59.7
router markers                      0              0              0              0
views misses (of 1,704 ports)       0              0              6              0
=================================== ============== ============== ============== ==============

ECO 2 (release 2.3) on those layouts, with the run's own figures:

=================================== ================================= =================================
figure                              1.0 GHz                           1.2 GHz
=================================== ================================= =================================
sign-off under the release bars     PASS, 31 checks                   PASS, 31 checks
cells added, removed, moved,        0, 0, 0, 0                        0, 0, 0, 0
resized
nets rerouted (goal: at most 34)    34                                34
setup SS ``func`` / ``shift`` (ps)  +56.6 / +68.2 (release 2.2:       +23.4 / +69.9 (release 2.2:
                                    +56.6 / +105.9)                   +25.2 / +119.3)
hold FF (ps)                        +13.0 (release 2.2: +13.0)        +12.2 (release 2.2: +12.1)
own checks in the run               7 of 8 (idle power ran release    7 of 8 (the same)
                                    2.2's bench)
idle power with the patched bench,  11.18% random, 6.35% held         11.11% random, 6.50% held
rerun at b8e004d
=================================== ================================= =================================

Run release-2.3: releases 2.2 and 2.3 from commit 18ab441
---------------------------------------------------------

Commit 18ab441 (the first after b8e004d, whose own idle-power check takes the patched copy's bench on
ECO 2's layouts) was cloned into a new folder with an empty ``build/``, and ``make signoff`` ran there
at 8 threads a flow: 140 minutes, exit status 0 (largest process 14 GB). Both grades' layouts and
ECO 2 on each took 10 minutes side by side; the four final DEFs and databases have the same bytes as
run release-2.2's (``cmp``). The four sign-offs ran one after the other, 26 to 40 minutes each,
while the own checks ran beside them.

================================ ================= ================= ================= =================
check                            1.0 GHz, 2.2      1.2 GHz, 2.2      1.0 GHz, ECO 2    1.2 GHz, ECO 2
================================ ================= ================= ================= =================
sign-off under the release bars  PASS, 30 checks   PASS, 30 checks   PASS, 31 checks   PASS, 31 checks
                                                                     (with frozen)     (with frozen)
own checks                       8 of 8            8 of 8            8 of 8            8 of 8
idle power, random / held        11.18% / 6.35%    11.11% / 6.50%    11.18% / 6.35%    11.11% / 6.50%
own clock skew at SS             44.0 ps           40.5 ps           44.0 ps           40.5 ps
================================ ================= ================= ================= =================

Every figure of the four sign-off reports equals run release-2.2's, but the RTL simulation's run
time; so the tables above of run release-2.2 (release 2.2 against release 2.1, and ECO 2) hold for
this run, and the own idle-power check on ECO 2's layouts reads what the rerun at b8e004d read.
``make views`` on the same build wrote, read and checked the views of the four layouts (a session for each corner's
timing view): each read alone within 1 ps of the flow's final report, and the port budgets pass at
all 1,704 ports of each.
The landing check on a clean clone of 18ab441 passed 17 steps in 958 s, beside this run's layouts and
first sign-off. Release 2.3 is declared on this run, and release 2.2 is signed off again by it.
Excerpts: ``runs/signoff/release_2_3_*.txt`` (the four reports and the four own checks' summaries).
