Release 2.0: the 1.2 GHz grade beside the 1.0 GHz grade, from one RTL
======================================================================

Release 2.0 folds ECO 1 into the sources (release 1.1's function) and builds two speed grades from
that one RTL: 1.0 GHz (``GRADE=1g0``, ``signoff/topix_mcw.toml``) and 1.2 GHz (``GRADE=1g2``,
``signoff/topix_mcw_1g2.toml``). This record gives the runs that decided something, in order. Times
are in ps, setup at SS 0.63 V 100 C in ``func`` with 5% OCV and 30 ps of uncertainty, hold at FF.
"Flow" figures are the flow's own stage reports; "sign-off-like" figures read the routed database
with extracted wires and the constraints read after them, as the sign-off command reads them
(the port budgets then count from the register nearest the mean clock arrival with wires).

Folded sources
--------------

``rtl/mcw_regs.sv`` and ``design.json`` take ECO 1's change, and ``tb/`` equals the locked testbench
of release 1.1. The function group (lock, design, bench: 16 bench runs) passed on the folded sources
before any layout work. Synthesis of the folded RTL at 1,000 ps gives 49,977 cells (20,280.0 um2 with
the macros, 8,014.2 um2 of standard cells); the release-1.1 ECO netlist had 49,965.

Run x833: the first placement and route at 0.833 ns
---------------------------------------------------

A scratch copy with the core period at 833 ps and the grade's own synthesis at that period:

============ ============================================================================
synthesis    51,544 cells, 20,458.7 um2 with the macros, so 8,192.9 um2 of standard cells
             against the cap of 8,657 um2 that the floorplan check's band leaves (finding G2);
             52.5% utilization at the floorplan (band 51 to 53%)
placement    +28.3 ps, ideal clocks and estimated wires; 31.4% LVT, no SLVT
global route -15.0 ps, TNS -615.3 ps, no overflow; 10,913.7 um2
final (flow) -12.1 ps, TNS -19.1 ps, hold +9.1 ps at FF
============ ============================================================================

The worst paths at global route, read by unit and cause:

- read arbiter walkers (``u_read_arb.g_walker[*].walker_seq``, ``walker_left``, ``walker_losses``):
  about 20 levels of logic from ``walker_active``, -12 ps; at the final layout -2.0 ps
  (sign-off-like), where the launching walker is clocked 72 ps after the capturing one once the
  derates are applied, 14 ps of which the common clock path gives back
- event counters (``u_regs.count[*][31]``): the 32-bit increment as a chain of 18 OR and AND gates,
  -14 ps at global route, +1.9 ps at the final layout
- ``rd_valid``: from the core reset synchronizer's flop (``DFFASRHQNx1``, the only size) through the
  test-mode bypass (kept from synthesis) and the output gating to the pin, every cell already at its
  largest size; -14.8 ps at global route
- ``rd_data[44]``: clock-to-output and four repeaters, -14.0 ps at global route

The flow's final figure (-12.1 ps) and the sign-off-like figure (-2.0 ps) differ on ``rd_valid``:
the flow's hooks read the constraints before any wires were annotated, so its port budgets counted
from a register whose clock arrives 21 ps under the mean with extracted wires. Its repair after
detailed routing then stopped on ``rd_valid`` (-11.0 ps to it, +10.5 ps to sign-off) and left the
walker paths. The whole sign-off run of x833's layout (``signoff run signoff/topix_mcw_1g2.toml``,
not recorded) read setup at +1.7 ps and hold at +8.0 ps, and failed only ``ir`` (2.62% on VDD at
``u_ownership.g_bank[1].u_sram.u_macro``, over the 2.5% limit) and ``record`` (no row yet); every
other check passed, port skew and the power at the grade's period among them.

Fixes put into the flow
-----------------------

- Budgets read with wires. The clock-tree and global-route hooks estimate wires before they read the
  constraints, and the repair after detailed routing reads both modes again on its extracted wires
  and repairs once more (``flow/repair_cts.tcl``, ``flow/global_route.tcl``,
  ``tools/repair_route.tcl``). Run main-1: flow -8.9 ps at the final layout, sign-off-like -6.0 ps
  on ``rd_valid``, the rest at or above -0.4 ps.
- Threshold closure (``flow/vt_swap.tcl``), after detailed routing and before the fill: cells on
  paths below 10 ps (30 ps on port paths) move one flavor faster, RVT to LVT and, in the 1.2 GHz grade,
  LVT to SLVT, keeping hold at FF. ``rd_valid``'s path was all LVT at its largest sizes, so only SLVT
  can speed it; flavors share footprint and pins, so no wire changes. The flow's own repairs are
  meant to keep SLVT barred (``*_ASAP7_75t_SL`` in ``DONT_USE_CELLS``), but the placement repair of
  the 1.2 GHz grade put 132 SLVT cells in (``OR3x1``, ``AND2x4``, ``AND4x2`` and others, 11 of them
  ``*xp*`` cells that the same list bars); 124 SLVT cells stand in the final layout, 16 of them from
  this stage. Why the bar did not hold there was not found.
- Supply to the register-file macros. The IR map of x833 put the worst drop on the bitmap macros
  (18.3 mV), 7 mV below the cells around them: their 18 M4 supply stripes were crossed by a single
  VDD strap of the core's M5 in 5.4 um. A macro grid of their own adds M5 straps every 1.08 um over
  the bitmap and link macros (``flow/pdn.tcl``). This applies to both grades.

Run main-2: the layouts that the release is built from
------------------------------------------------------

Both grades with every fix above, at commit 7970568 (the layout scripts and settings that the
release keeps):

============================= ===================== =====================
stage (flow)                  1.0 GHz               1.2 GHz
============================= ===================== =====================
clock tree                    +38.4                 -28.2 (TNS -89.3)
global route                  +29.9, no overflow    +0.1, no overflow
threshold closure             none moved (+39.7)    33 cells: 16 to SLVT, 17 to LVT;
                                                    +13.3 to +14.9 sign-off-like
final                         +39.4, hold +9.9      +14.8, hold +10.0
standard cells                64,906, 10,637.0 um2  69,034, 11,164.7 um2
============================= ===================== =====================

The 1.2 GHz grade's own checks on that layout all passed: equivalence (3,479 compare points),
scan shift through 12 chains, the four-state check, idle power 12.16% of full load with random idle
inputs and 5.39% with held ones (the bench at 0.833 ns), clock skew 30.4 ps at SS (insertion
318.7 ps), SLVT 0.2% of 69,034 cells (124; LVT 27.9%), and the floorplan and scan check at the floorplan (52.5%) and
at the final layout.

The grade's views check: three attempts at the port budgets
-----------------------------------------------------------

``make views-grade GRADE=1g2`` writes the hand-off views and checks the specification's port budgets
against the Liberty views (``scripts/check_budgets.py``). That check is a bound below the netlist's
port slack: the views carry no on-chip variation, so it counts every budget from the latest register
with the late derate (or the earliest with the early one) and gives no credit for the common clock
path. On these layouts it reads about 20 ps below the flat port slack on outputs and up to 85 ps below it
on inputs into clock-gate enables.

============== ============================================ ======================================
attempt        what changed                                 worst setup margins in the views check
============== ============================================ ======================================
1 (main-1)     the grade's synthesis and flow, no threshold ``req_valid[7]`` -52.0, ``in_valid``
               closure                                      -27.6, ``rd_valid`` -28.6,
                                                            ``req_credit[2]`` -22.8; 230 problems in
                                                            1,704 ports
2 (main-2)     threshold closure at 30 ps on port paths     ``in_valid`` -33.5, ``req_head[68]``
                                                            -26.5, ``req_valid[9]`` -18.4,
                                                            ``clr_valid`` -0.0; every output passes
                                                            (``rd_data[289]`` +7.9); 100 problems
3 (scratch)    the same at 75 ps on port paths: 1,185 cells ``in_valid`` -33.5, ``req_cells[34]``
               moved, 866 of them to SLVT                   -24.4, ``req_valid[13]`` -20.8;
                                                            39 problems
============== ============================================ ======================================

What is left are the inputs that drive a clock gate's enable (``in_valid`` into the ingress entry
gates, ``req_valid`` into the request, head and control gates of each queue, ``clr_valid`` into the
discard gate) and the request fields that a lone request writes straight into the head register.
The enable of a clock gate is checked at the gate's clock pin, which the tree reaches earlier than the
registers, and every cell on those paths that may move is already SLVT or is held by hold at FF.
The release keeps attempt 2 (16 cells moved to SLVT, where sign-off needs them; 0.2% SLVT in all);
the views check
of the 1.2 GHz grade stays open with its best figure, -33.5 ps at ``in_valid``, and a pending row.
The cure is an RTL change that takes those enables from input registers while every cycle at the
ports stays as it is; it is not made in this release, since it would change the idle power of every
queue and needs a review of its own.

Records and the release run
---------------------------

Run record-1g2 (``make signoff-record GRADE=1g2`` on main-2's layout) ended SIGNOFF PASS with 29
checks and wrote the grade's figures into ``runs/signoff.csv`` (excerpt ``signoff/record_1g2.txt``).
The 1.0 GHz grade's rows come from run record-1g0, the whole run with ``--record`` of main-2's 1.0 GHz
layout. That run was started by ``make signoff-record GRADE=1g2`` when a later assignment in the
Makefile still overrode the grade's configuration, so it signed off the 1.0 GHz configuration with the
1.2 GHz grade in the environment: 28 checks passed, and ``faults`` could not run two of its four
faults, whose commands then looked for the other grade's layout. Its figures are the 1.0 GHz layout's
own (the release run below compared with them within 2%, ``record`` 22 of 22); the Makefile and the
fault commands were fixed in commit 8170429, and the release run ran all four faults.

Run release-2.0 cloned commit d305f49 into a new folder with an empty ``build/`` and ran ``make
signoff`` there at 8 threads a flow (113 minutes, exit status 0): both layouts were rebuilt side by
side, with 6_final.def files byte for byte those of main-2, then each grade was signed off in turn.
``make views`` then wrote and read both grades' views (each read alone within 1 ps of the flow's
final report); the 1.0 GHz grade's port budgets passed at all 1,704 ports, and the 1.2 GHz grade's
were reported open on its pending row, with the same 100 misses as attempt 2. The own checks'
summaries are ``signoff/release_2_0_own_1g0.txt`` and ``signoff/release_2_0_own_1g2.txt``.

================================ =========================== ===========================
release run                      1.0 GHz grade               1.2 GHz grade
================================ =========================== ===========================
sign-off command                 SIGNOFF PASS under          SIGNOFF PASS under
                                 ``--release``, 30 checks    ``--release``, 30 checks
own checks                       8 of 8 passed               8 of 8 passed
setup, SS, ``func`` / ``shift``  +46.7 / +86.0 ps            +19.7 / +125.7 ps
hold, FF (SS)                    +9.0 (+30.4) ps             +9.8 (+29.3) ps
clock skew, sign-off / own SS    38.3 / 39.0 ps              22.3 / 30.4 ps
static IR drop, VDD / VSS        1.44 / 1.35%                1.67 / 1.57%
idle to full load, random / held 12.26 / 5.54%               12.16 / 5.39%
SLVT cells                       0                           124 (0.2%)
leakage, sign-off (TT, all)      1.564 mW                    1.580 mW
power, workload (TT)             90.6 mW                     105.6 mW
standard cells placed            64,906, 10,637.0 um2        69,034, 11,164.7 um2
utilization, floorplan / routed  52.0 / 58.5%                52.5 / 59.8%
router markers                   0                           0
================================ =========================== ===========================

Against release 1.1 (run release-1.1, 1.0 GHz): setup +86.2 and +132.2 ps (``func``, ``shift``), hold
+5.8 ps at FF, skew 35.0 ps, IR 2.26%, idle 11.50% random and 5.49% held, no SLVT, 90.5 mW,
66,283 cells and 10,774.1 um2, 58.9% routed, 0 markers. The 1.0 GHz grade of release 2.0 is a new
layout of the same function, from a new synthesis with the new M5 straps over the register-file
macros and the hooks that read budgets with wires: it gives up 39.5 ps of setup, gains 3.2 ps of hold
and 0.82 points of IR drop, and its idle ratio rises 0.76 points; how much of each change comes from
which cause was not separated. The leakage figures are sign-off's for the whole block, macros included (1.547 mW of them);
the standard cells' own leakage at TT is 17.6 uW in the 1.0 GHz grade and 32.8 uW in the 1.2 GHz
grade (the own idle-power check's workload run), where synthesis at 0.833 ns used more LVT (27.9%
of the final cells against 12.6%).

The closure tables of the release run: ``release_2_0_paths.md``, written by
``scripts/closure_paths.py``; excerpts ``signoff/release_2_0_1g0.txt`` and
``signoff/release_2_0_1g2.txt``.
