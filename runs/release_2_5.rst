Release 2.5: the portrait derivative and a test for the free-pool survivor
==========================================================================

Release 2.5 adds the portrait derivative, release 2.4's block at 1.0 GHz in a 1:1.4 north-south
outline (*Topix-MCW specification*, Portrait derivative (release 2.5)), beside release 2.4's two
landscape layouts, and gives the bench a test for release 2.4's surviving free-pool mutant. This
record gives the runs that decided something, in order, failed ones too. Times are in ps, setup at SS
0.63 V 100 C with 5% OCV and 30 ps of uncertainty, hold at FF. "Flow" figures are the flow's own stage
reports (``flow/report_stage.tcl``), "sign-off" figures the sign-off command's. Standard-cell power is
the sum of the power check's clock, sequential and combinational figures at TT over the workload's
window.

The bench (commit 46c7c13)
--------------------------

The ``full`` run gains the refill of the emptied buffer (*Topix-MCW specification*, Verification). On
a scratch copy of the RTL with a free-vector group's accept stuck at 0 (mutant 106 of the sign-off
draw), the run failed with ``full: refill: 496 descriptors after the emptied buffer was filled again,
expected 512`` and ``0 cells of bank 0 and 16 of bank 1 not written again``, and the same with the
fault in each of the 32 groups; release 2.4's bench passed on that copy in all twelve runs, and the new
bench passes on the RTL. A first version of the case compared ``FREE_CELLS`` with the model's
estimate while packets waited at the ingress and failed on the RTL (``expected -3``): the model counts
cells that the ingress has taken and the writer not yet written, and its estimate holds only when the
buffer is quiet. The case compares each bank against the model's cells with a descriptor instead; the
model is unchanged.

Runs bench25-1g0 and bench25-1g2 (``signoff run --only lock,design,bench,coverage,mutants`` with both
landscape configurations): every check passes, mutants 27 of 30 (90%) and 17 of 20 in control logic
(85%; 16 of 20 in release 2.4), mutant 106 caught by ``test=full,seed=5`` in both, survivors 9, 11
and 20 (all) and 96, 100 and 107 (control) as before; lines 613 of 613, branches 227 of 228; the
twelve runs simulate in 11.1 and 9.5 s, the mutants check takes 516 and 518 s.

The derivative's floorplan and its review (commit 3990664)
----------------------------------------------------------

``GRADE=portrait`` builds in ``build/portrait`` from ``flow/outline_portrait.mk``; the flow's scripts
take the derivative's choices from the outline's shape. The derivative's synthesis gives the same
bytes as the 1.0 GHz grade's (``cmp`` of ``topix_mcw.v``).

- Trial p25-1, the first floorplan: data macros in two rows (row B at 86.4 um), block x 46.49 to
  137.41 um, margins 44.3 and 32.0 um, band 63.3 um; 52.2% in the outline (``make outline``), 52.3%
  at the floorplan stage; floorplan check 2 of 2 at the floorplan, 25 of 25 at placement. Placement:
  +67.95 ps at SS with ideal clocks; spares 40 groups, a register 25.2 um from its nearest group.
  Global route: +31.5 ps, one track over on one gcell edge at (136.8, 1.7) um, the south-east corner
  of row A's last macro, where 23 read-bus nets (output registers and some of slice 0's read
  registers placed in the corner under the lowest read pins) ran under the macro in the pin margin.
- Trial p25-2, the south-east corner beside row A kept from the global placer in its lowest 10 um,
  as in the landscape block: global route +31.1 ps, still one track over, at (136.8, 9.7) um, the
  same macro's east edge, where row A's read buses cross on M6 alone. The congestion map showed the
  east margin beside row A nearly empty and the read-data pins low on the east edge.
- Trial p25-3, the read-data pins from 4 um above row A's read-data pins (the macro's ``rd_out``
  pins): global route with no overflow, +31.1 ps; tightest gcell 119% at (100.3, 4.6) um, 0.8% of
  the die above 100%.

The reviewer's findings X4 to X13 (*Topix-MCW design review*, Portrait derivative (release 2.5)) came
on trials p25-1 to p25-3, before any detailed route. They changed the spare grid (a site within half
a step under the data macros' north keep-out moves north of it), the spares report (a register over
25 um from its nearest group fails, own check ``spares``), the floorplan check (row B at its exact
height), the planted faults (the short core also takes the rows off the core area; row B raised; a
channel group removed) and the section's text.

- Trial p25-4, the first routed layout: 43 spare groups (622 cells), every register within
  22.6 um of a group (21.8 um in the standard-cell area); floorplan check 25 of 25 at placement;
  global route +31.0 ps with no overflow; route: flow +35.2 ps setup at SS, +14.2 ps hold at FF,
  skew 40.2 / 25.9 / 24.5 ps at SS / TT / FF with registers at 343 to 383 ps at SS; router check
  clean. The first whole sign-off run of it (run p25-whole, no record) passed every check it reached
  (lock, placement, size, structure, grid, design, bench, crossings, macros, coverage, parasitics,
  electrical, corners, slack, equiv, lvs, rtl, routing, power) and was stopped after 15 minutes for
  the record run, to save its remaining time.


Trial p25-4 against the sign-off (commit 46c7c13)
-------------------------------------------------

The layout of trial p25-4 got a whole run with ``--record`` (run record25-p4, ``signoff run
signoff/topix_mcw_portrait.toml --record``, at commit 46c7c13) and the own checks:

- sign-off: SIGNOFF FAIL, 28 checks passed, ``faults`` failed: the planted fault
  ``spare_group_removed`` could not be built, since the database refuses to destroy a dont_touch cell
  (``ODB-0362``), and the command counts a failed build as no catch. Its figures: setup +41.2 ps at
  SS, hold +12.8 ps at FF (under the floor of +13.0 ps; a slice's write-data register into its
  macro, where the flow read +14.2 ps), standard-cell power 21.86 mW (goal 23.28), die height over
  width 1.3991, wire 515,410 um. The figures that it wrote into ``runs/signoff.csv`` were replaced by
  run record25-portrait's before they were committed. An earlier whole run of the same layout without ``--record`` (run
  p25-whole) passed every check that it reached and was stopped for this one.
- own checks: 8 of 9 passed; idle power failed at 15.40% of full load with random idle inputs (9.61%
  held): 3.43 mW in idle against 22.29 mW at full load, with the clock at 1.83 mW in idle against
  1.49 mW in release 2.4's 1.0 GHz layout (3.04 and 23.11 mW there). The rest of the idle figure is
  within 0.06 mW of the landscape block's; at full load the derivative's combinational power is
  1.05 mW lower and its clock 0.43 mW higher.

The idle clock is the tree's free-running part, from the root to the clock gates and the ungated
registers. Traced on both final databases, it had 408 cells and 5,565 um of wire in the derivative
against 205 and 4,864 um in the landscape block; 205 of the derivative's were single-fanout cells at
the tree's seventh level (87 driving one cell, 118 one sink) against about 70 in the landscape
block. The tree builder had 993 cells (809 leaf buffers, 7 to 9 levels) against 698 (618, 6 to 8),
padding the nearer sinks to the latency of the taller core.

Trials of the tree builder's bounds on trial p25-4's placement (clock tree stage only, scratch
build folders):

=========== ============================================ ====== ====== ============ ========= =======
trial       bounds added to the block's                  cells  leaves free-running skew (ps) setup
=========== ============================================ ====== ====== ============ ========= =======
p25-a       ``-max_skew 70``                             993    809    not traced   28.4      +43.5
p25-b       ``-max_skew 60``                             993    809    not traced   28.4      +43.5
p25-c       ``-apply_ndr half``                          993    809    not traced   28.4      +43.5
p25-d       ``-sink_clustering_max_diameter 60``         712    652    142          27.5      +40.3
p25-e       ``-sink_clustering_size 64`` and diameter 80 729    667    214          37.9      +43.7
p25-f       ``-distance_between_buffers 100``            743    654    155          32.2      +22.9
p25-g       ``-no_insertion_delay``                      607    579    not traced   288.9     -3.5
=========== ============================================ ====== ====== ============ ========= =======

The block's bounds are ``-max_skew 50 -max_slew 60``. Skew is the tree builder's at SS before repair; setup the flow's at SS after the clock tree stage's
repair (+43.5 ps in p25-4). The derivative takes p25-d's bound (``CTS_BOUNDS_portrait``,
``tools/tools.mk``) and keeps 16 ps of hold in the route repair (``ROUTE_HOLD_MARGIN``,
``flow/grades.mk``), both at commits 52e3011 and 9249db6; the landscape block keeps its bounds and
14 ps. Trial p25-d routed in its scratch folder ended at +44.4 ps of setup and +14.2 ps of hold in
the flow (the margin was still 14 ps).

Trial p25-5 (commit 9249db6)
----------------------------

The layout with both changes: placement as p25-4's (43 spare groups, 622 cells, at most 22.6 um from
a register); clock tree 712 cells, its free-running part 142 cells and 5,457 um of wire; flow setup
+40.3 ps at the clock tree, +34.7 ps at the global route with no overflow, +44.4 ps after the route;
hold +16.0 ps at FF; skew 33.4 / 27.5 / 25.8 ps at SS / TT / FF with registers at 322 to 356 ps at
SS; router check clean.

The landscape layouts, rebuilt twice in the main build folder while the derivative's flow grew (after
trial p25-1, and with the flow of commit 9249db6), had the bytes of release 2.4's final DEFs,
databases and netlists in both grades each time (``cmp`` against run release-2.4's files); the
release run compares them again at the release commit.

Run record25-portrait (``signoff run signoff/topix_mcw_portrait.toml --record`` on trial p25-5 at
commit 9249db6): SIGNOFF PASS, 29 checks (frozen, antenna, rebuilt, levels and record do not apply),
the goals (standard-cell power 21.60 mW against 23.28, die height over width 1.3991, die 41,179.1
um2) and all eight planted faults among them; setup +58.1 ps at SS in ``func`` and +142.4 ps in
``shift``, hold +15.5 ps at FF, skew 33.3 ps, IR drop 1.53% on VDD and 1.62% on VSS, 0 router
markers. Excerpt: ``signoff/record25_portrait.txt``; power breakdown: ``power/release_2_5_portrait.txt``.
The own checks on the same layout passed 9 of 9: idle power 14.13% of full load with random idle
inputs and 8.25% with held ones (3.11 and 1.82 mW against 22.02 mW; the idle clock 1.50 mW), clock
skew 33.4 / 27.5 / 25.8 ps at SS / TT / FF, SLVT 0%, the spares within 22.6 um. ``make views-grade
GRADE=portrait`` on the same layout: every view reads alone within 1 ps of the flow's final report,
and the port budgets pass at all 1,704 ports (worst setup margin 78.1 ps at ``in_valid``, worst hold
8.5 ps at ``rd_data[62]``).


The derivative against release 2.4's 1.0 GHz layout
---------------------------------------------------

The derivative is run record25-portrait (trial p25-5 at commit 9249db6) with its own checks and
``make views-grade GRADE=portrait`` on the same layout; the 1.0 GHz landscape layout is release 2.4's,
read by run record24-1g0 and the own checks of run release-2.4 (``release_2_4.rst``,
``signoff/release_2_4_1g0.txt``). The release run rebuilt both with the same bytes (below).

==================================================== ======================== ========================
figure                                               portrait derivative      landscape, 1.0 GHz
==================================================== ======================== ========================
setup at SS, ``func`` / ``shift`` (sign-off)         +58.1 / +142.4 ps        +59.0 / +148.4 ps
hold at FF (sign-off)                                +15.5 ps                 +14.5 ps
skew at SS / TT / FF (own check)                     33.4 / 27.5 / 25.8 ps    38.4 / 29.6 / 25.3 ps
skew in sign-off ``clocks``                          33.3 ps                  35.7 ps
mean insertion delay at SS / TT / FF (own check)     339.2 / 244.6 / 190.9 ps 323.0 / 228.5 / 175.0 ps
IR drop, VDD / VSS                                   1.53% / 1.62%            1.44% / 1.34%
standard-cell power, workload (TT)                   21.60 mW                 22.68 mW
  clock tree buffers                                 3.802 mW                 3.673 mW
  clock gates                                        0.708 mW                 0.724 mW
  flop clock pins                                    5.343 mW                 5.351 mW
  flop data                                          3.925 mW                 4.112 mW
  hold cells                                         2.040 mW                 1.579 mW
  repair buffers                                     2.450 mW                 3.662 mW
  logic                                              3.277 mW                 3.526 mW
  spare cells                                        0.052 mW                 0.049 mW
  slices (``u_slice``)                               4.257 mW                 4.590 mW
  port cells (``ports``)                             2.458 mW                 3.383 mW
  read arbiter (``u_read_arb``)                      2.882 mW                 2.775 mW
  writer (``u_writer``)                              2.787 mW                 2.702 mW
  request queues (``u_queue``)                       2.414 mW                 2.288 mW
  ingress (``u_ingress``)                            2.363 mW                 2.276 mW
  output register (``u_read_out``)                   1.990 mW                 2.174 mW
  other units                                        2.446 mW                 2.488 mW
macro power, workload (TT)                           64.75 mW                 64.70 mW
idle standard-cell power, random / held inputs       14.13% / 8.25%           13.13% / 7.79%
  idle clock (own check)                             1.50 mW                  1.49 mW
SLVT cells                                           0 of 69,666              0 of 69,529
cells at synthesis / placed and routed               50,356 / 69,666          50,356 / 69,529
utilization at the floorplan / routed                52.3% / 59.6%            52.2% / 59.4%
wire length, M2 / M3 / M4 (um)                       67,182 / 135,326 /       68,728 / 132,968 /
                                                     106,383                  117,235
wire length, M5 / M6 / M7 (um)                       88,754 / 79,516 / 36,065 76,864 / 109,548 / 45,511
wire length, total; vias                             513,225 um; 676,444      550,855 um; 683,115
longest write-bus bit, wire (registers apart)        175.6 um (100.2 um)      121.0 um (118.7 um)
longest read-bus bit, wire (registers apart)         232.2 um (167.8 um)      272.4 um (214.4 um)
router markers                                       0                        0
views: ports short of their budget                   0 of 1,704               0 of 1,704
spare groups; farthest register, channels /          43; 22.6 / 21.8 um       40; 21.3 / 21.2 um
standard-cell area
die; height over width                               41,179.1 um2; 1.399      41,235.9 um2; 0.720
==================================================== ======================== ========================

The derivative's buses are shorter where the data macros stand closer to the writer and the output
register (two pairs wide instead of four), and its repair buffers fall by 1.2 mW, most of it on the
ports' paths; its hold cells rise by 0.46 mW, from the route repair's margin of 16 ps against 14 ps.
Its clock tree buffers draw 0.13 mW more at full load, and the idle clock is within 0.01 mW of the
landscape block's with the derivative's tree bounds (trial p25-4 drew 1.83 mW without them).

Release runs
------------

Run release-2.5a cloned commit 1549704 into a new folder with an empty ``build/`` and ran ``make
signoff`` there with an empty HOME. The three layouts were rebuilt side by side, both landscape
layouts with the bytes of release 2.4's final DEFs, databases and netlists and the derivative's with
those of run record25-portrait (``cmp``). ``make views`` on that build wrote, read and checked the views
of all three (each read alone within 1 ps of the flow's final report, the port budgets pass at all
1,704 ports of each). The sign-off part then ran out of memory: the three layouts' own checks ran side
by side beside the command, and their three idle-power netlist builds (a compiler process of about
3 GB for each of 8 jobs) and the command's own run of the 1.0 GHz layout filled the machine's 47 GB;
the system killed the command (exit 137) and one compiler of each build, so every idle-power check
failed. The run was stopped during the 1.2 GHz layout's command. Commit e79cb39 runs the own checks
one layout after the other beside the commands, as one layout's own checks ran beside the command in
run record25-portrait.

Run release-2.5b cloned commit e79cb39 in the same way (a new folder and an empty ``build/``, ``make
signoff`` with an empty HOME, 8 threads a flow). The three layouts were rebuilt with the same bytes as
before (both landscape layouts with release 2.4's, ``cmp`` of the final DEFs, databases and
netlists). The command passed under the release bars on the 1.0 GHz layout (SIGNOFF PASS, 30 checks;
setup +59.0 ps, hold +14.5 ps, standard-cell power 22.68 mW) and on the 1.2 GHz layout (SIGNOFF PASS,
30 checks; +19.1 ps, +14.6 ps, 28.11 mW), every figure as recorded, and the own checks passed 9 of 9
on both (idle power 13.13% and 12.44%). On the derivative the command refused to start (``SIGNOFF
ERROR: ... holds files that signoff did not write; give another --out``, exit 2): when run
release-2.5a was stopped, its make loop went on to the derivative's command, which began after that
build folder had been deleted and a new one made at the same path, and left its files in
``build/portrait/signoff/release`` there. The run was then stopped, to start run release-2.5c; the
derivative's own checks were killed in its idle-power check (exit 143, no verdict), and the other
eight had passed. Excerpts:
``signoff/release_2_5b_1g0.txt`` and ``signoff/release_2_5b_1g2.txt``.

Run release-2.5c cloned commit e79cb39 into a new folder with an empty ``build/`` and ran ``make
signoff`` there with an empty HOME, 8 threads a flow: 108 minutes, exit status 0. The three layouts
were rebuilt side by side, both landscape layouts with the bytes of release 2.4's final DEFs,
databases and netlists and the derivative's with those of run record25-portrait (``cmp``). The
command ended SIGNOFF PASS under the release bars on all three (30 checks each; frozen, antenna,
rebuilt and levels do not apply), every figure within the record's bounds, and all nine own checks
passed on each. ``make views`` on the same build wrote, read and checked the views of all three: each
read alone within 1 ps of the flow's final report, and the port budgets pass at all 1,704 ports of
each. Release 2.5 is declared at commit e79cb39 on this run. Excerpts:
``signoff/release_2_5_1g0.txt``, ``signoff/release_2_5_1g2.txt``, ``signoff/release_2_5_portrait.txt``
and the own checks' summaries ``signoff/release_2_5_own_*.txt``.
