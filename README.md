# Topix-MCW

Topix-MCW is the ingress multicast cell writer and buffer owner of one slice of a 6.4 Tb/s
shared-buffer switch. It takes 64-byte cells from a 400G ingress pipe, stores them in a 512-cell
buffer of eight 256x128 SRAM macros, chains the cells of each packet, and hands a descriptor to the
queue manager. The egress scheduler asks for packets on 16 per-port request queues, and the read port
walks each packet's chain at one cell per cycle, serving every port that waits on the same cell in one
read. A cell returns to the free pool when all ports that own it have read or discarded it. The block
is one flat level, `topix_mcw`, in ASAP7, in two speed grades from one RTL: 1.0 GHz and 1.2 GHz, and
from release 2.5 also as the portrait derivative, the 1.0 GHz grade in a 1:1.4 north-south outline
for a slot that is taller than it is wide.

![floorplan](doc/floorplan.png)

Floorplan of the 1.0 GHz grade of release 2.6 (the 1.2 GHz grade has the same outline, macros and
pins), drawn by `make layout` (`flow/picture.tcl`) in trial t26-3, whose layout run release-2.6
rebuilt with the same bytes: the data macros in a row along the south edge, the link and bitmap
macros in the band above, the placed standard cells in grey and the pins on all four edges. The 40
groups of spare cells are a few um across and cannot be told apart at this scale; their places are
given in *Topix-MCW specification*, Spare cells and the revision field, and `make spares-report`
lists each group with the distance from every register to its nearest group.

![portrait derivative, floorplan](doc/floorplan_portrait.png)

Floorplan of the portrait derivative (`GRADE=portrait`), drawn in the same trial: the data macros in
two rows of two slice pairs at the south, each slice's channel one corridor through both rows, the
bitmap and link macros in the band above, the ingress pins west, read data east from above row A's
read pins, requests north and APB and test south-west.

![portrait derivative, routed](doc/layout_routed_portrait.png)

The routed layout of the portrait derivative (the same trial); its global-route congestion map is
`doc/congestion_grt_portrait.png`.

![1.2 GHz grade, routed](doc/layout_routed_1g2.png)

The routed layout of the 1.2 GHz grade of release 2.6 (trial t26-6). The routed layout of the 1.0 GHz
grade and a map of each layout's global routing congestion are beside it in `doc/`; the 1.2 GHz map
shows the read arbiter east of the link macros spread by the grade's padded placement.
`doc/eco2_layout.png` and `doc/eco2_layout_1g2.png` show ECO 2 (release 2.3) on each grade's
release-2.2 layout, drawn in run release-2.3 at commit 18ab441.

## Release

| release | commit | what | signed off by |
|---|---|---|---|
| 1.0 | 6cf5b66 | the block as specified, 1.0 GHz | run release-1 (`runs/release_1.rst`) |
| 1.1 | abcf27e | 1.0 with `FREE_CELLS_MIN`, made by ECO 1 on the routed 1.0 database | run release-1.1 (`runs/release_1_1.rst`) |
| 2.0 | d305f49 | 1.1's function in the sources, in a 1.0 GHz and a 1.2 GHz grade | run release-2.0 (`runs/release_2_0.rst`) |
| 2.1 | fed9a98 | 2.0 with every input registered at the block edge: leaf clock gates for the port-fed registers and the request queue's shown head | run release-2.1 (`runs/release_2_1.rst`) |
| 2.2 | 45cc2e6 | 2.1 with spare cells in both grades and the revision field of `ID` built from tie cells (0x01); the 1.2 GHz grade's views closed | run release-2.2 (`runs/release_2_2.rst`) |
| 2.3 | 18ab441 | ECO 2 made in metal only on each grade's routed release-2.2 database: `ID` 0x4D435702, `ADMIT_THRESHOLD` resets to 192, a write to a read-only register ends with `pslverr` | run release-2.3 (`runs/release_2_2.rst`) |
| 2.4 | a06dac3 | 2.3's function in the sources (ECO 2 folded); standard-cell power at full load down by 12.3% and 13.1% (gates for the event counters, free vectors and descriptor FIFO entries); a second spare group in each channel and one at the APB pins | run release-2.4 (`runs/release_2_4.rst`) |
| 2.5 | e79cb39 | 2.4's two layouts unchanged, and the portrait derivative at 1.0 GHz (die 171.558 x 240.030 um, 1:1.4 north-south); the bench's refill test catches release 2.4's surviving free-pool mutant | run release-2.5c (`runs/release_2_5.rst`) |
| 2.6 | 82b4d02 | the arbiter serves the lowest walker in the same cycle when the active walkers' cells form a cycle of the age order, so no slot is left without a read for want of a winner; the APB slave raises its request one `pclk` edge after the held registers load, so an APB reset can no longer start an old or mixed access; all three layouts laid out anew | run release-2.6b (`runs/release_2_6.rst`) |

Releases 1.0 to 2.5 stay buildable from their commits: `git worktree add ../topix-2.3 18ab441` (or
`6cf5b66` for 1.0, `abcf27e` for 1.1, `d305f49` for 2.0, `fed9a98` for 2.1, `45cc2e6` for 2.2,
`a06dac3` for 2.4, `e79cb39` for 2.5), link its `build/` to an empty folder, and run `make signoff`
there. At 6cf5b66 it builds and signs off the 1.0 GHz layout; at abcf27e it rebuilds that layout,
makes ECO 1 on it and signs off the ECO's layout. Release 2.0 folds ECO 1 into the sources. At
45cc2e6 `make signoff` signs off release 2.2's two layouts and ends with exit status 2 on ECO 2's
idle-power check; at 18ab441 it rebuilds release 2.2's two layouts, makes ECO 2 on each in metal only
and signs off all four (release 2.3 is ECO 2's layouts). Release 2.4 folds ECO 2 into the sources, as
2.0 folded ECO 1, and keeps release 2.3's function, so `ID` reads 0x4D435702 from 2.3 on
(*Topix-MCW integration notes*). The ECO flows stay as methods for a later change after masks,
reached by no make target and outside the landing check: release 1.1's, which adds cells
(`flow/eco.tcl`, `scripts/eco_cone.py`, `scripts/eco_frozen.py`; it runs at abcf27e), and ECO 2's in
metal only (`flow/eco2.tcl`, `flow/eco2_route.tcl`, `flow/eco2_load.tcl`, `flow/eco2_paths.tcl`,
`scripts/def_splice.py`; it runs at 18ab441; *Topix-MCW specification*, Engineering changes).
Release 2.6 changes the RTL and lays out all three layouts again, so it needs neither.

Release 2.6 is commit 82b4d02. Run release-2.6b cloned it into a new folder with an empty `build/` and
ran `make signoff` there at 8 threads a flow (138 minutes, exit status 0). The three layouts were
rebuilt side by side with the bytes of the trials that the record runs read: t26-3 for the 1.0 GHz
grade and the portrait derivative, t26-6 for the 1.2 GHz grade (`cmp` of the final DEFs, databases
and netlists). The command ended SIGNOFF PASS under the release bars on all three (29 checks each, the
comparison with the recorded figures, the goals and the planted faults among them; the lock comparison
does not apply outside the working copy), and all nine own checks passed on each. `make views` on the
same build wrote, read and checked the views of all three, each timing view in a session of its own:
each read alone within 1 ps of the flow's final report, and the port budgets pass at all 1,704 ports
of each. Run release-2.6a (commit 606aedf) was stopped after its 1.0 GHz command, once run
record26-1g2 had shown the 1.2 GHz layout of that commit failing `electrical`. Record:
`runs/release_2_6.rst`, excerpts in `runs/signoff/release_2_6_*.txt`.

Commits after 82b4d02 change only records and documents; a change to the design, its constraints
or its flow makes a new release with a run of its own.

## Targets and results

The figures come from run release-2.6b, the release run of commit 82b4d02 (the sign-off command's
whole run of each layout under the release bars, and the own checks on the same layouts), whose
layouts are those of trials t26-3 (1.0 GHz and portrait) and t26-6 (1.2 GHz) with the same bytes, and
from `make views` on those layouts (`runs/release_2_6.rst`). Paths that touch the SRAM macros rest on
their typical-only timing views, so those figures are estimates.

| target | limit | 1.0 GHz grade | 1.2 GHz grade | portrait derivative (1.0 GHz) | from |
|---|---|---|---|---|---|
| core clock | 1.0 and 1.2 GHz | 1,000 ps | 833 ps (goal `period_clk_ns` <= 0.833) | 1,000 ps | sign-off `sdc`, `goals` |
| write and read rate, sustained workload | 1.0 cells/cycle each | 1.000 and 1.000 | 1.000 and 1.000 | 1.000 and 1.000 | sign-off `bench` |
| read request to egress bus | 6 cycles at most | 6 | 6 | 6 | sign-off `bench` |
| no slot left without a read for want of a winner, cells in a cycle of the age order | (release 2.6) | 159 reads in 159 cycles from the sixth | the same | the same | sign-off `bench` (`latency`) |
| APB reset at the edge that starts an access | no old or mixed access | none carried out | the same RTL | the same RTL | `make apb-reset` |
| setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | +15 ps in `func`, 0 in `shift` | +43.1 ps in `func`, +107.6 ps in `shift` | +22.9 ps in `func`, +161.1 ps in `shift` | +47.7 ps in `func`, +162.9 ps in `shift` | sign-off `slack` |
| hold at FF, 8 ps uncertainty | slack >= 0; no less than +13.0 / +11.9 / +13.0 ps | +13.6 ps (+37.1 ps at SS) | +14.7 ps (+33.0 ps at SS) | +13.5 ps (+36.2 ps at SS) | sign-off `slack` |
| port budgets (in ns, outside the block) | as specified | met at every port; views: all 1,704 ports | met at every port; views: all 1,704 ports | met at every port; views: all 1,704 ports | sign-off `slack`, `clocks`; `make views` |
| core clock skew | 80 ps at SS, TT and FF | 31.9 / 25.1 / 22.2 ps (own), 31.2 ps (sign-off) | 40.0 / 27.0 / 24.6 ps (own), 39.1 ps (sign-off) | 31.8 / 24.7 / 22.8 ps (own), 31.5 ps (sign-off) | `make clock-skew`, sign-off `clocks` |
| standard-cell power, sustained workload (TT; clock + sequential + combinational) | 23.28 mW, 29.10 mW, 23.28 mW (goal `std_cell_power_mw`) | 22.76 mW (4.47 + 9.53 + 8.76) | 28.94 mW (5.60 + 11.77 + 11.57) | 21.68 mW (4.58 + 9.39 + 7.71) | sign-off `power`, `goals` |
| macro power, sustained workload (TT) | (reported) | 64.71 mW | 73.31 mW | 64.76 mW | sign-off `power` |
| idle standard-cell power, random / held idle inputs | 15% of full load | 13.30% / 8.14% | 13.15% / 7.67% | 14.20% / 8.60% | `make idle-power` |
| SLVT share | 32% at most | 0.0% of 68,110 cells | 13.6% of 72,026 cells | 0.0% of 70,028 cells | `make vt-share` |
| static IR drop, VDD / VSS, macros at 2 and 1 mW | 2.5% per rail | 1.43% / 1.33% | 1.66% / 1.56% | 1.52% / 1.39% | sign-off `ir` |
| utilization | 52% +/- 1% at the floorplan | 52.3% at the floorplan, 59.5% routed | 52.6% at the floorplan, 59.8% routed | 52.4% at the floorplan, 59.8% routed | floorplan check, sign-off `placement` |
| outline | landscape 1.4:1, portrait 1:1.4 (goal 1.39 to 1.41); die at most 41,236 um2 | 239.382 x 172.260 um = 41,235.94 um2 | the same | 171.558 x 240.030 um = 41,179.1 um2, height over width 1.3991 | sign-off `goals` |
| spare cells and revision ties | every register within 25 um of a group | 40 groups; at most 21.3 um | 40 groups; at most 21.3 um | 43 groups; at most 22.6 um | own check `spares` |
| planned size | about 50,000 cells | 50,465 at synthesis | 51,903 at synthesis | 50,465 at synthesis | sign-off `size` |
| mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 15 of 20 | 27 of 30, 15 of 20 | 27 of 30, 15 of 20 | sign-off `mutants` |
| router markers | none | 0 | 0 | 0 | sign-off `routing`, `drc` |

## Status

Closed: release 2.6 is signed off in all three layouts (run release-2.6b). `make signoff` rebuilt the
1.0 and 1.2 GHz layouts and the portrait derivative; for each the sign-off command passed under the
release bars and all nine own checks passed: equivalence with the RTL, scan shift through all 12
chains, the four-state check after reset, idle power with idle inputs random and held, clock skew at
SS, TT and FF, the SLVT share, the floorplan and scan check on the floorplan and on the final layout,
and the spares check. Every target of the specification is met in all three layouts, the goals of
each configuration among them.

- The read arbiter serves the lowest walker in the same cycle when the active walkers' cells form a
  cycle of the age order (*Topix-MCW interface*, Read arbitration): three walkers 341 sequence
  numbers apart read 159 cells in 159 cycles from the sixth after their requests. The bench's
  `latency` run checks that case, four walkers 256 apart, a second port on the first walker's cells
  and the same case while the writer claims slots; the reference model holds the arbiter to the rule
  wherever every walker is known.
- The APB slave raises its request one `pclk` edge after the held registers load, so an APB reset
  that arrives at the edge of an access cannot make the core carry out an old or mixed access
  (*Topix-MCW specification*, Clocks, resets and modes). The slave's own bench (`make apb-reset`, in
  the landing check) forces that split. Every access takes one `pclk` cycle more.
- The 1.2 GHz grade's flow: the repairs from the clock tree on may take SLVT, the global placer pads
  each cell by a site on either side, and the route repair keeps the slew buffers as built
  (`flow/grades.mk`, `flow/config.mk`, `Makefile`); the fallback adds a gate level to the link hop,
  which without them left the grade's global route 55 to 66 ps short and over capacity beside the
  link macros, and the route repair once swapped a slew buffer for a delay cell.

Open: no target of release 2.6 is open; `signoff/pending` holds no row. The known weaknesses
follow.

Known weaknesses:

- the 1.2 GHz grade's setup margin is +22.9 ps at SS in sign-off against the floor of +15 ps
  (+19.1 ps in release 2.5), and it takes SLVT in 13.6% of its cells (2.0% in release 2.5)
- mutants 98 and 109 survive in the fallback's bank conflict: the first takes the fallback walker's
  bank as 0 and only delays reads, since the writer then writes the other bank and the ports show
  neither the claimed bank nor the slot of a write; the second passes every run and was not analysed
  further (*Topix-MCW specification*, Verification)
- the portrait derivative's idle power holds only with the derivative's own bound on the tree's leaf
  clusters
- the derivative's tree bound and route-repair hold margin, and the 1.2 GHz grade's padding, SLVT in
  the repairs and kept slew buffers, are chosen by `GRADE` (flow settings of the layout), not by query
  of the outline or the netlist
- in the derivative the pin placer orders the read-data pins by their output registers, not by
  slice, and the placer spreads the write-data and read registers beyond their corridors (so in the
  landscape block); the plan's bus estimates assumed otherwise
- the south-east blockage is soft, and cells stand in it (24 in the derivative and 23 in the
  landscape block in release 2.5; not counted again)
- the APB-pins spare group stands at the centre of the APB slave's registers, which spread from the
  APB pins up the channel of slice 0 and to the core reset's synchronizer by the north reset pin, so
  the slave's farthest register lies 65.2 um (1.0 GHz), 114.2 um (1.2 GHz) and 135.0 um (portrait)
  from that group, though within 25 um of some group
- the reference model's free-cell estimate holds only when the buffer is quiet; the refill test
  compares each bank with the model's cells that have a descriptor instead
- `make outline GRADE=portrait` derives no outline: it gives the netlist's utilization in the fixed
  one, so its comparison always matches
- the spares' supply pins join VDD and VSS only in the flow's final stage, so the placed-design check
  applies the global connection rules before it counts open supply pins
- the repairs resize the leaf gates, and clusters follow bit order while the pin placer does not
  order the ingress pins, so some leaf gates have a clock buffer below them (finding R21-3 of
  *Topix-MCW design review*); the views check of every enable passes with them
- DRC runs on a sample of the die's windows; the rest of the die is unchecked by the deck
- the SRAM macros have typical-only timing views and no layout, so their timing, power and IR drop
  are estimates, and DRC and LVS take them as their LEF pins
- a stalled port (finding R2 of *Topix-MCW design review*): once one bank holds only cells of a port
  that has stalled, the live ports run at 0.669 cells written and 0.331 read a cycle (the bench's
  `full` run); no claim can move a cell that is already written
- the sustained workload run reads some cells twice (finding O1), where a lagging port reaches a
  cell after the leading ones were served (28 of the run's 4,430 reads); the read rate of 1.0 holds with them


## Building and testing

The landing check, which `.ci/run` calls, is

    make ci

It runs the bench, coverage and the mutants through the sign-off command (`signoff run
signoff/topix_mcw.toml --only lock,design,bench,coverage,mutants`), the APB slave's own bench
(`make apb-reset`), then for the 1.0 GHz grade synthesis and the layout flow through placement, a
check of the placed design against its constraints, macros and supplies, the floorplan and scan
check, the spares check of the placed design, equivalence of the placed netlist with the RTL, the
scan shift simulation through every chain, the four-state check after reset and `signoff run
--early` on the placed DEF, and for the 1.2 GHz grade and the portrait derivative each its own
synthesis, placement, the placed check, the floorplan and scan check, the spares check and its early
check. It took 1,283 s (23 steps, all passed) alone on a clean clone of commit cdea448 at 8 threads, just over the aim of 20 minutes, and 2,127 s on a clean clone of commit 82b4d02 beside run release-2.6b's layouts and sign-off. The clock trees, routing, sign-off and own checks of the layouts run in `make signoff`,
which does not fit in the landing check's time.

The layout is chosen by `GRADE=1g0` (1.0 GHz, the default, built in `build/`), `GRADE=1g2` (1.2 GHz,
built in `build/1g2/`) or `GRADE=portrait` (the portrait derivative at 1.0 GHz, built in
`build/portrait/`) on make's command line (`flow/grades.mk`); the constraints take the core period
from it, and the derivative's outline is `flow/outline_portrait.mk`. The 1.2 GHz grade places at
density 0.60 with each cell padded by a site on either side, the others at 0.62 without padding
(`flow/config.mk`); its repairs from the clock tree on may take SLVT (`Makefile`) and its route repair
keeps the slew buffers as built (`ROUTE_KEEP_SLEW_BUFFERS` in `flow/grades.mk`); the derivative's tree bounds its leaf clusters
(`CTS_BOUNDS_portrait` in `tools/tools.mk`) and its route repair keeps 16 ps of hold against 14
(`ROUTE_HOLD_MARGIN` in `flow/grades.mk`). `make signoff` signs off release 2.6: it rebuilds the
three layouts to their GDS side by side, then runs the whole sign-off of each in turn under the
release bars (or, for a configuration with rows in `signoff/pending`, a whole run that must end
SIGNOFF OPEN), while the project's own checks run beside them, one layout after the other for their
memory (`scripts/own_checks.sh`, nine checks, verdicts in each layout's `own_checks/summary.txt`). Each
layout ends with a summary line, and the target fails when either part of any layout fails. It took
138 minutes on 8 threads a flow in run release-2.6b. The command refuses `--record` together with
`--release`, so each release run compares its figures with the recorded ones in `runs/signoff.csv`,
and `make signoff-record GRADE=...` writes a layout's in a plain whole run. Other targets, each for
the layout given: `make synth`, `make floorplan`, `make place`, `make timing-place`, `make layout`
(clock tree, routing, the threshold and port-path stages, fill, GDS, the pictures and the spares
report; it stops if the router's check of the final database finds a violation), `make
spares-report`, `make bus-report` (the longest bits of the write and read buses,
`flow/report_buses.tcl`), `make power-breakdown` (the layout's sign-off power by unit, cell class and
flavor, `scripts/power_breakdown.py`; `POWER_RUN=` names another sign-off run's folder), `make bench`
(the function group of the sign-off), `make views` (the hand-off views of all three layouts: GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF and SDC in each layout's `views/`, each timing view written in
a session of its own, then each read alone and the port budgets checked; `make views-grade` does
one), `make own-checks`, each own check alone (`make idle-power`, `make clock-skew`, `make vt-share`,
`make equivalence-final`, `make scan-shift-final`, `make xcheck-final`, `make own-spares`), `make
apb-reset` (the APB slave's own bench), `make
outline` and `make model` (the Murphi models, outside the landing check; needs Debian's `rumur`).

The project needs the `signoff` command (the sign-off), OpenROAD-flow-scripts with the ASAP7 platform,
Verilator, KLayout, and the synthesis, layout, equivalence and simulation tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each step. `build/` may be a link
to a cache folder; every result is rebuilt from the committed files.

## Documents

- [doc/specification.rst](doc/specification.rst): the plan, with its floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, registers, latency and every collision
- [doc/design_review.rst](doc/design_review.rst): review findings and the runs that cover them
- [doc/model.rst](doc/model.rst): the ownership protocol models
- [doc/integration.rst](doc/integration.rst): notes for the pipe integrator
- [runs/](runs/): the runs table and a record of each run that decided something
