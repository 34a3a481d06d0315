Release 2.4: standard-cell power at full load down by 10% in both grades
========================================================================

Release 2.4 folds ECO 2 into the sources and takes at least 10% of the standard-cell power at the
sustained workload back in each grade (*Topix-MCW specification*, Power recovery (release 2.4)),
with release 2.3's function and every other target kept. This record gives the runs that decided
something, in order, failed ones too. Times are in ps, setup at SS 0.63 V 100 C with 5% OCV and
30 ps of uncertainty, hold at FF. "Flow" figures are the flow's own stage reports
(``flow/report_stage.tcl``), "sign-off" figures the sign-off command's. Standard-cell power is the
sum of the power check's clock, sequential and combinational figures at TT over the workload's
window.

Fold of ECO 2 (commit 6028942)
------------------------------

``rtl/mcw_regs.sv`` takes ECO 2's change (``ID`` 0x4D435702, ``ADMIT_THRESHOLD`` resets to 192, a
write to ``ID``, ``FREE_CELLS`` or ``STATUS`` ends with ``pslverr``) and ``tb/`` takes release 2.3's
bench, which is locked for this release. The patch, its make targets and ECO 2's configurations
went; the metal-only scripts stay as the method for a later change. Runs fold-1g0 and fold-1g2
(``signoff run --only lock,design,bench``): lock 3 of 3 and 2 of 2, design 14 of 14 and bench 16 of
16 in both grades.

Breakdown of release 2.3 (commit 3c55142)
------------------------------------------

``make power-breakdown`` on run release-2.3's sign-off of ECO 2 in each grade:
``runs/power/release_2_3_1g0.txt`` and ``runs/power/release_2_3_1g2.txt``. The classes sum to the
sign-off figures (25.870 and 32.342 mW) within 0.001%. The script was seen to fail on a power table
with 500 rows dropped ("500 instances of the netlist have no row in the power table") and on a
report whose clock power was raised by 1 mW ("the classes sum to 25.870 mW against 26.870 mW").
Its findings: the flops and clock buffers are RVT already; the 1,984 counter flops are clocked every
cycle for 25 that change (2.16 mW of clock pins at 1.0 GHz), the free vectors 476.5 a cycle for 2.0,
the descriptor FIFO 208 for 4.7.

RTL measures P1 to P3, their review and the function group
----------------------------------------------------------

The first version of the measures (a gate per counter half, per group and per FIFO entry, all on the
free-running clock) passed lock, design, bench, coverage and mutants in both grades (run m1-bench:
27 of 30, 15 of 20 in control logic, bars 26 and 14). The reviewer's findings R24-1 to R24-9
(*Topix-MCW design review*, Power recovery (release 2.4)) changed them before any layout was built:
each new gate below its unit's gate of release 2.3 (idle), one gate per 32-bit counter (mutants),
each group's own 16-to-1 accept (timing), a register of its own per counter and entry (synthesis),
no reset term at the FIFO entries. The measures as built (commit 354f307) passed run m2-bench in both
grades: lock, design 14 of 14, bench 16 of 16, coverage 3 of 3, mutants 27 of 30 (90%) and 16 of 20 in
control logic (80%), as release 2.3. Survivors: 9, 11 and 20 (all), 96, 100, 106 and 107 (control);
106 is the new free-vector gate's accept stuck at 0 in group 9 of pool 1, which loses the freed cells
of that group from the vector while the count still counts them; the locked bench never runs a pool
dry, so it cannot tell, and no test can be added while the bench is locked.

Trial p24 (commit 354f307)
--------------------------

Both grades from the measures, with the flow of release 2.3.

- 1.0 GHz: flow final +59.0 ps setup, +12.8 ps hold, skew 47.8 ps at SS. Sign-off ``power``:
  22.449 mW of standard cells (25.870 in release 2.3), 87.149 mW in all. Sign-off ``slack`` and
  ``clocks``: +69.0 ps setup, +12.6 ps hold at FF (under the floor of +13.0 ps, on flop-to-flop paths
  with no cell between them and 31 ps between their clocks), skew 44.4 ps. ``make power-breakdown``:
  the register unit from 3.577 to 1.139 mW, the free pools from 1.229 to 0.652 mW.
- 1.2 GHz: the global route ended with two tracks of overflow on two gcell edges in the read arbiter
  beside the link macros (-39.2 ps), and the route stage refused it. The clock tree's insertion
  delay rose by about 21 ps at SS with the gate level below the units' gates.

Fix for the hold floor: the route repair keeps 14 ps of hold (commit 7883336, was 11).

Trials p24b and t2-dens: the 1.2 GHz grade's global route
---------------------------------------------------------

- p24b (commits 7883336 and 80480b3): M2 to M5 keeping back 23% of their tracks instead of 25%: the
  global route still ended one track over at the same edge (-39.3 ps). A fresh global route of that
  placement, outside the flow, ended one or two tracks over too, so the hot spot comes from the
  placement; the change was reverted (commit 9a2aa49).
- t2-dens (commit 9a2aa49 with the 1.2 GHz grade placed at density 0.60 instead of 0.62): the global
  route ended with no overflow at -33.8 ps; the routed layout had +14.2 ps of flow setup, +15.0 ps of
  hold and 36.8 ps of skew at SS, and sign-off ``power`` read 28.465 mW of standard cells (clock
  5.688, sequential 11.488, combinational 11.289 mW; 32.342 mW in release 2.3). ``make views-grade``
  on it passed the port budgets at all 1,704 ports. Adopted (commit 1dc4c23). The same trial's
  1.0 GHz layout with the hold margin of 14 ps: flow +59.0 ps setup and +14.1 ps hold.

Spare groups (commit b5291e1)
-----------------------------

Two groups in each channel, at one and three quarters of its height, and a group at the APB pins
(*Topix-MCW specification*, Spare cells and the revision field). Placed trials spares-1g0 and
spares-1g2: 40 groups, 577 cells, 72.6 um2 (35, 514 and 64.5 um2 in release 2.2); the channel
registers at most 21.3 um from a group in both grades (42.2 and 42.1 um before); 52.2% and 52.4% at
the floorplan; scan shift, floorplan and scan check, placed-design check and early sign-off pass.

Layouts f24 and runs record24-1g0 and record24-1g2 (commit b5291e1)
-------------------------------------------------------------------

Both grades from commit b5291e1 (``make layout`` at 8 threads a grade, side by side). The flow's
final reports: 1.0 GHz +45.7 ps setup, +15.1 ps hold, skew 38.4 ps at SS; 1.2 GHz (global route with
no overflow, -33.9 ps) +12.3 ps, +15.0 ps and 51.4 ps. The whole sign-off run of each, with
``--record`` (``make signoff-record``), ended SIGNOFF PASS with 29 checks (frozen, antenna, rebuilt,
levels and record not applicable) and wrote the figures of ``runs/signoff.csv`` (commit a06dac3). All
eight own checks passed on both (``make signoff-own``), and ``make views-grade`` passed the port
budgets at all 1,704 ports of each. ``make power-breakdown`` on the two runs:
``runs/power/release_2_4_1g0.txt`` and ``runs/power/release_2_4_1g2.txt``.

Release 2.4 against release 2.3
-------------------------------

Release 2.3 is run release-2.3's sign-off of ECO 2 on each grade and its own checks; release 2.4 is
runs record24-1g0 and record24-1g2 and the own checks and views on the same layouts. Power in mW at
TT over the workload's window; standard-cell classes and units from the breakdown tables.

================================ ===================== ===================== ===================== =====================
figure                           2.3, 1.0 GHz          2.4, 1.0 GHz          2.3, 1.2 GHz          2.4, 1.2 GHz
================================ ===================== ===================== ===================== =====================
standard cells (goal)            25.870                22.677 (23.28)        32.342                28.113 (29.10)
clock / sequential / comb.       5.04 / 12.11 / 8.72   4.40 / 9.51 / 8.77    6.24 / 14.86 / 11.23  5.46 / 11.58 / 11.07
clock tree buffers               4.457                 3.673                 5.553                 4.649
clock gates                      0.581                 0.724                 0.692                 0.807
flop clock pins                  7.805                 5.351                 9.524                 6.530
flop data                        4.261                 4.112                 5.288                 4.995
hold cells                       1.403                 1.579                 1.933                 2.083
repair buffers                   3.736                 3.662                 4.775                 4.298
logic                            3.583                 3.526                 4.526                 4.692
spare cells                      0.043                 0.049                 0.051                 0.058
unit ``u_regs``                  3.577                 1.155                 4.399                 1.454
unit ``u_pool``                  1.229                 0.579                 1.453                 0.702
unit ``u_slice``                 4.367                 4.590                 5.471                 5.568
unit ``u_writer``                2.809                 2.702                 3.634                 3.394
unit ``u_read_arb``              2.765                 2.775                 3.617                 3.606
unit ``u_queue``                 2.398                 2.288                 2.912                 2.936
unit ``u_ingress``               2.268                 2.276                 2.711                 2.704
unit ``u_read_out``              2.116                 2.174                 3.267                 3.040
ports (inserted cells)           3.562                 3.383                 4.008                 3.835
macros                           64.72                 64.70                 73.32                 73.33
total                            90.59                 87.38                 105.66                101.44
idle, random / held              11.18% / 6.35%        13.13% / 7.79%        11.11% / 6.50%        12.44% / 7.45%
setup SS ``func`` / ``shift``    +56.6 / +68.2 ps      +59.0 / +148.4 ps     +23.4 / +69.9 ps      +19.1 / +138.3 ps
hold FF                          +13.0 ps              +14.5 ps              +12.2 ps              +14.6 ps
skew SS own / sign-off           44.0 / 42.6 ps        38.4 / 35.7 ps        40.5 / 42.0 ps        51.4 / 50.3 ps
IR VDD / VSS                     1.44% / 1.35%         1.44% / 1.34%         1.67% / 1.57%         1.65% / 1.60%
SLVT                             0.0%                  0.0%                  1.7%                  2.0%
leakage, standard cells          20.3 uW               24.5 uW               46.2 uW               47.6 uW
cells placed / synthesis         66,373 / 49,794       69,529 / 50,356       72,330 / 51,128       73,351 / 51,325
utilization floorplan / routed   52.1% / 59.0%         52.2% / 59.4%         52.5% / 60.2%         52.4% / 60.2%
router markers                   0                     0                     0                     0
views: ports missing budgets     0 of 1,704            0 of 1,704            0 of 1,704            0 of 1,704
spares: groups, cells            35, 514               40, 577               35, 514               40, 577
farthest channel register        42.2 um               21.3 um               42.1 um               21.2 um
================================ ===================== ===================== ===================== =====================

The 1.2 GHz grade's release-2.3 units come from ``runs/power/release_2_3_1g2.txt``. Routed
utilization is the sign-off ``placement`` figure (cells, taps and macros over the core). Release 2.3's
skew and setup in ``shift`` are ECO 2's (its base layout read +105.9 and +119.3 ps in ``shift``).
Leakage is the own idle-power check's workload run.

Run release-2.4 (commit a06dac3)
--------------------------------

A clean clone of commit a06dac3 (the records of runs record24-1g0 and record24-1g2 in
``runs/signoff.csv``) with an empty ``build/`` linked to a cache folder, and ``make signoff
THREADS=8`` there with an empty ``HOME``: 71 minutes (22:27 to 23:38), exit status 0. Both grades'
layouts were rebuilt side by side with the same bytes as the f24 layouts (``cmp`` of ``6_final.def``,
``6_final.odb`` and ``6_final.v`` in both grades). The sign-off command ended SIGNOFF PASS under
``--release`` on both, 30 checks each (frozen, antenna, rebuilt and levels not applicable), the
comparison with the recorded figures (``record``, 23 items) and the goals among them; every figure of
both reports equals that of runs record24-1g0 and record24-1g2 but the RTL simulation's run time.
All eight own checks passed on each layout (idle power 13.13% and 12.44% of full load with random idle
inputs, 7.79% and 7.45% held; skew at SS 38.4 and 51.4 ps; SLVT 0.0% and 2.0%). Excerpts:
``runs/signoff/release_2_4_1g0.txt``, ``release_2_4_1g2.txt`` (the command's reports) and
``release_2_4_own_1g0.txt``, ``release_2_4_own_1g2.txt`` (the own checks). CI on a clean clone of
the same commit, beside the run's first sign-off: 16 passed in 909 s.

``make views`` on the same build (23:42 to 23:48) wrote the hand-off views of both layouts, each
timing view in a session of its own: each read alone within 1 ps of the flow's final report (10
items each), and the port budgets pass at all 1,704 ports of each.
