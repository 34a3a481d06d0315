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

Floorplan of the 1.0 GHz grade of release 2.4 (the 1.2 GHz grade has the same outline, macros and
pins), drawn by `make picture` (`flow/picture.tcl`) in run release-2.4: the data macros in a row along the
south edge, the link and bitmap macros in the band above, the placed standard cells in grey and the
pins on all four edges. The 40 groups of spare cells are a few um across and cannot be told apart at
this scale; their places are given in *Topix-MCW specification*, Spare cells and the revision field
(a grid of about 30 um, two groups in each channel between the data macros, one beside the register
unit and one beside the APB slave), and `make spares-report` lists each group with the distance from
every register to its nearest group.

![portrait derivative, floorplan](doc/floorplan_portrait.png)

Floorplan of the portrait derivative of release 2.5 (`GRADE=portrait`), drawn by `make layout` at
commit 9249db6 (trial p25-5, whose layout runs release-2.5a and release-2.5b rebuilt with the same
bytes): the data
macros in two rows of two slice pairs at the south, each slice's channel one corridor through both
rows, the bitmap and link macros in the band above, the ingress pins west, read data east from above
row A's read pins, requests north and APB and test south-west.

![portrait derivative, routed](doc/layout_routed_portrait.png)

The routed layout of the portrait derivative (the same run); its global-route congestion map is
`doc/congestion_grt_portrait.png`.

![1.2 GHz grade, routed](doc/layout_routed_1g2.png)

The routed layout of the 1.2 GHz grade of release 2.4 (run release-2.4). The routed layout of the 1.0 GHz
grade and a map of each grade's global routing congestion are beside it in `doc/`. `doc/eco2_layout.png`
and `doc/eco2_layout_1g2.png` show ECO 2 (release 2.3) on each grade's release-2.2 layout, drawn in run
release-2.3 at commit 18ab441.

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

Releases 1.0 to 2.4 stay buildable from their commits: `git worktree add ../topix-2.3 18ab441` (or
`6cf5b66` for 1.0, `abcf27e` for 1.1, `d305f49` for 2.0, `fed9a98` for 2.1, `45cc2e6` for 2.2,
`a06dac3` for 2.4), link
its `build/` to an empty folder, and run `make signoff` there. At 6cf5b66 it builds and signs off the
1.0 GHz layout; at abcf27e it rebuilds that layout, makes ECO 1 on it and signs off the ECO's layout.
Release 2.0 folds ECO 1 into the sources. At 45cc2e6 `make signoff` signs off release 2.2's two
layouts and ends with exit status 2 on ECO 2's idle-power check; at 18ab441 it rebuilds release
2.2's two layouts, makes ECO 2 on each in metal only and signs off all four (release 2.3 is ECO 2's
layouts). Release 2.4 folds ECO 2 into the sources, as 2.0 folded ECO 1, and keeps release 2.3's
function, so `ID` reads 0x4D435702 in both (*Topix-MCW integration notes*). The ECO flows stay as
methods for a later change after masks, reached by no make target: release 1.1's, which adds cells
(`flow/eco.tcl`, `scripts/eco_cone.py`, `scripts/eco_frozen.py`), and ECO 2's in metal only
(`flow/eco2.tcl`, `flow/eco2_route.tcl`, `flow/eco2_load.tcl`, `flow/eco2_paths.tcl`,
`scripts/def_splice.py`; *Topix-MCW specification*, Engineering changes). Releases 2.2 and 2.3 are
recorded in `runs/release_2_2.rst`.

Release 2.4 is commit a06dac3. Run release-2.4 cloned it into a new folder with an empty `build/` and
ran `make signoff` there at 8 threads a flow (71 minutes, exit status 0). Both grades' layouts
were rebuilt side by side with the same bytes as those that runs record24-1g0 and record24-1g2
recorded (`cmp` of the final DEFs, databases and netlists), and the command ended SIGNOFF PASS under
the release bars on both (30 checks each, the comparison with the recorded figures among them, and
the goals on standard-cell power: 22.68 mW against 23.28 and 28.11 mW against 29.10). All eight own
checks passed on each layout. `make views` on the same build wrote, read and checked the views of
both layouts, each timing view in a session of its own: each read alone within 1 ps of the flow's final report, and the port budgets pass at all 1,704 ports of each. Record: `runs/release_2_4.rst`,
excerpts in `runs/signoff/release_2_4_*.txt`.

Release 2.5 is commit e79cb39. Run release-2.5c cloned it into a new folder with an empty `build/` and
ran `make signoff` there at 8 threads a flow (108 minutes, exit status 0). The three layouts were rebuilt side by side, both landscape layouts with the bytes of release 2.4's final DEFs, databases and netlists and the derivative's with those of run record25-portrait (`cmp`). The command ended SIGNOFF PASS under the release bars on all three (30 checks each, the comparison with the recorded figures and the goals among them), and all nine own checks passed on each. `make views` on the same build wrote, read and checked the views of all three, each timing view in a session of its own: each read alone within 1 ps of the flow's final report, and the port budgets pass at all 1,704 ports of each. Runs release-2.5a (commit 1549704, out of memory with three layouts' own checks side by side) and release-2.5b (commit e79cb39, a leftover of the stopped run 2.5a in the derivative's sign-off folder) did not end so and are recorded.
Record: `runs/release_2_5.rst`, excerpts in `runs/signoff/release_2_5_*.txt`.

Commits after e79cb39 change only records and documents; a change to the design, its constraints
or its flow makes a new release with a run of its own.

## Targets and results

The speed grades' figures come from runs record24-1g0 and record24-1g2, the whole sign-off runs of
both grades' release-2.4 layouts at commit b5291e1, whose layouts runs release-2.4 and release-2.5a to
release-2.5c rebuilt with the same bytes, and from the own checks on those layouts (`runs/release_2_4.rst`, which
also gives release 2.4 against release 2.3 class by class and unit by unit); the mutant scores are
release 2.5's bench's (runs bench25-1g0 and bench25-1g2, and run release-2.5b's whole runs). Release 2.3's figures are run release-2.3's (ECO 2's
layouts). Paths that touch the SRAM macros rest on their typical-only timing views, so those figures
are estimates.

| target | limit | 1.0 GHz grade | 1.2 GHz grade | from |
|---|---|---|---|---|
| core clock | 1.0 and 1.2 GHz | 1,000 ps | 833 ps (goal `period_clk_ns` <= 0.833) | sign-off `sdc`, `goals` |
| write rate, sustained workload | 1.0 cells/cycle | 1.000 | 1.000 | sign-off `bench` |
| read rate, sustained workload | 1.0 cells/cycle | 1.000 | 1.000 | sign-off `bench` |
| read request to egress bus | 6 cycles at most | 6 | 6 | sign-off `bench` |
| standard-cell power, sustained workload (TT; clock + sequential + combinational) | at most 90% of release 2.3's: 23.28 mW and 29.10 mW (goal `std_cell_power_mw`) | 22.68 mW (4.40 + 9.51 + 8.77), 12.3% under release 2.3's 25.87 mW | 28.11 mW (5.46 + 11.58 + 11.07), 13.1% under release 2.3's 32.34 mW | sign-off `power`, `goals` |
| macro power, sustained workload (TT) | (reported) | 64.70 mW (64.72 in release 2.3) | 73.33 mW (73.32) | sign-off `power` |
| setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | +15 ps in `func`, 0 in `shift` | +59.0 ps in `func`, +148.4 ps in `shift` | +19.1 ps in `func`, +138.3 ps in `shift` | sign-off `slack` |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0, and no less than release 2.1's +13.0 / +11.9 ps | +14.5 ps (FF; +34.4 ps at SS) | +14.6 ps (FF; +34.5 ps at SS) | sign-off `slack` |
| port budgets (in ns, outside the block) | as specified | met at every port; the views' own bound met at all 1,704 ports | met at every port; the views' own bound met at all 1,704 ports | sign-off `slack`, `clocks`; `make views` |
| core clock skew | 80 ps at SS, TT and FF | 38.4 / 29.6 / 25.3 ps at SS / TT / FF (own), 35.7 ps (sign-off) | 51.4 / 40.1 / 36.6 ps (own), 50.3 ps (sign-off) | sign-off `clocks`, `make clock-skew` |
| static IR drop, macros at 2 and 1 mW | 2.5% per rail | 1.44% (VDD), 1.34% (VSS) | 1.65% (VDD), 1.60% (VSS) | sign-off `ir` |
| idle standard-cell power | 15% of full load | 13.13% random, 7.79% held (full load 23.11 mW by the check's own run) | 12.44% random, 7.45% held (28.71 mW; bench at 0.833 ns) | `make idle-power` |
| SLVT share | 32% at most | 0.0% of 69,529 cells | 2.0% of 73,351 cells (moved by the threshold and port-path stages) | `make vt-share` |
| leakage, standard cells (TT, workload run) | (reported) | 24.5 uW (20.3 in release 2.3) | 47.6 uW (46.2) | `make idle-power` |
| power, sustained workload (TT), macros included | (reported) | 87.4 mW (90.6 in release 2.3) | 101.4 mW (105.7) | sign-off `power` |
| starting utilization | 52% +/- 1% | 52.2% at the floorplan (the spares come at placement), 59.4% routed (sign-off `placement`, macros included) | 52.4% at the floorplan, 60.2% routed | `make check-floorplan`, sign-off `placement` |
| spare cells and revision ties | (release 2.2, checked on every database) | 40 groups, 577 cells, 72.6 um2; every register within 21.3 um of a group (channels 21.3 um, 42.2 in release 2.3) | the same; channels 21.2 um (42.1) | `make spares-report` |
| outline | 1.4:1; die at most 41,236 um2 | die 239.382 x 172.260 um = 41,235.94 um2 | the same | sign-off `goals` |
| planned size | about 50,000 cells | 50,356 at synthesis | 51,325 at synthesis | sign-off `size` |
| mutants | 26 of 30, 14 of 20 in control logic | 27 of 30, 17 of 20 (16 of 20 with release 2.4's bench) | 27 of 30, 17 of 20 (16) | sign-off `mutants` |
| router markers | none | 0 | 0 | sign-off `routing`, `drc` |

The portrait derivative's figures come from run record25-portrait, the whole sign-off run of its
layout at commit 9249db6 (trial p25-5), which runs release-2.5a and release-2.5b rebuilt with the same
bytes, from the own
checks on that layout and from `make views-grade GRADE=portrait` (`runs/release_2_5.rst`, which also
gives the derivative against the 1.0 GHz grade class by class and unit by unit; *Topix-MCW
specification*, Portrait derivative (release 2.5)).

| target | limit | portrait derivative (1.0 GHz) | from |
|---|---|---|---|
| outline | 1:1.4 north-south (goal 1.39 to 1.41); die at most 41,236 um2 | die 171.558 x 240.030 um = 41,179.1 um2, height over width 1.3991; core 3,097 sites by 873 rows | sign-off `goals`, floorplan check |
| setup at SS, 5% OCV, 30 ps uncertainty | +15 ps in `func`, 0 in `shift` | +58.1 ps in `func`, +142.4 ps in `shift` | sign-off `slack` |
| hold at FF | +13.0 ps | +15.5 ps (+40.6 ps at SS) | sign-off `slack` |
| port budgets | as specified | met at every port; the views' own bound met at all 1,704 ports | sign-off `slack`, `clocks`; `make views` |
| core clock skew | 80 ps at SS, TT and FF | 33.4 / 27.5 / 25.8 ps (own), 33.3 ps (sign-off); insertion 339.2 ps at SS | sign-off `clocks`, `make clock-skew` |
| standard-cell power, sustained workload (TT) | 23.28 mW (goal `std_cell_power_mw`) | 21.60 mW (4.51 + 9.32 + 7.77); macros 64.75 mW | sign-off `power`, `goals` |
| idle standard-cell power | 15% of full load | 14.13% random, 8.25% held (full load 22.02 mW by the check's own run) | `make idle-power` |
| static IR drop | 2.5% per rail | 1.53% (VDD), 1.62% (VSS) | sign-off `ir` |
| SLVT share | 32% at most | 0.0% of 69,666 cells | `make vt-share` |
| read latency; rates | 6 cycles; 1.0 cells/cycle written and read | 6; 1.000 and 1.000 | sign-off `bench` |
| utilization | 52% +/- 1% at the floorplan | 52.3% at the floorplan, 59.6% routed | floorplan check, sign-off `placement` |
| spare cells and revision ties | every register within 25 um of a group | 43 groups, 622 cells; at most 22.6 um | `make spares-report`, own check `spares` |
| longest buses | one cycle | write bus 175.6 um of wire, read bus 232.2 um | `make bus-report` |
| router markers | none | 0 | sign-off `routing`, `drc` |

## Status

Closed: release 2.5 is signed off in all three layouts (run release-2.5c). `make signoff` rebuilt the 1.0 and 1.2 GHz layouts and the portrait derivative; for each the sign-off command passed under the release bars (30 checks, where frozen, antenna, rebuilt and levels do not apply) and all nine own checks passed: equivalence with the RTL, scan shift through all 12 chains, the four-state check after reset, idle power with idle inputs random and held, clock skew at SS, TT and FF, the SLVT share, the floorplan and scan check on the floorplan and on the final layout, and the spares check. The planted faults of each configuration made their check fail (four in each speed grade's, eight in the derivative's). Every target of the specification is met in all three layouts, the derivative's goals among them (*Topix-MCW specification*, Portrait derivative (release 2.5)).

- The bench is the project's own again (the lock holds only the limits): the `full` run refills the
  emptied buffer after both pools ran dry, and catches release 2.4's surviving mutant 106 (a
  free-vector group's accept stuck at 0); mutants 27 of 30 and 17 of 20 in control logic in both
  landscape configurations (runs bench25-1g0 and bench25-1g2), the other survivors as before.
- The portrait derivative (`GRADE=portrait`, `signoff/topix_mcw_portrait.toml`, `build/portrait`):
  the slot's fixed outline (`flow/outline_portrait.mk`), the data macros in two rows with each slice's
  channel one corridor, every floorplan choice taken from the outline's shape by the flow's scripts,
  so the landscape layouts rebuild with the same bytes; the floorplan check takes the derivative's
  own items (outline north-south, two data rows at their exact height), each seen to fail on a planted
  fault. Its specification section was reviewed before the first detailed route (findings X4 to X13
  of *Topix-MCW design review*, with the plan's X1 to X3), and every finding is closed with its run.
- The derivative's own flow settings, each from a trial's report: the south-east soft blockage and
  the read-data pins above row A's read pins (trials p25-1 to p25-3: global route one track over,
  then none), a spare site moved to the band's south edge (a register 25.2 um from a group), the tree
  builder's leaf clusters bounded at 60 um (trial p25-4's idle power was 15.40%, its free-running tree
  408 cells against 205; now 142 and 14.13%) and a route-repair hold margin of 16 ps (trial p25-4
  read +12.8 ps of hold in sign-off; now +15.5 ps).
- A ninth own check on every layout, `spares`: every register within 25 um of a spare group and
  every spare and revision tie as built (`flow/report_spares.tcl`).

Open: no target of release 2.5 is open; `signoff/pending` holds no row. The known weaknesses
follow.

Known weaknesses:

- the 1.2 GHz grade's setup margin is +19.1 ps at SS in sign-off against the floor of +15 ps (+25.2 ps
  in release 2.3); its worst path is a counter's own 32-bit increment, whose launch clock arrives
  52 ps after its capture clock below the counter's gate
- the portrait derivative's idle power is 14.13% of full load against the limit of 15%, and it holds
  only with the derivative's own bound on the tree's leaf clusters; its tree still has 712 cells
  against 698, and insertion delay 339.2 ps at SS against 323.0 ps
- the derivative's tree bound and route-repair hold margin are chosen by `GRADE` (flow settings of
  the layout, as the 1.2 GHz grade's placement density), not by query of the outline
- in the derivative the pin placer orders the read-data pins by their output registers, not by
  slice, and the placer spreads the write-data and read registers beyond their corridors (so in the
  landscape block); the plan's bus estimates assumed otherwise, and the measured buses are given
- the south-east blockage is soft: 24 cells stand in it in the derivative, 23 in the landscape block
- the derivative's APB-pins group lies 83.7 um from the APB slave's farthest register (the core reset
  synchronizer by the north reset pin), though every register is within 22.6 um of some group
- the reference model's free-cell estimate holds only when the buffer is quiet; the refill test
  compares each bank with the model's cells that have a descriptor instead
- `make outline GRADE=portrait` derives no outline: it gives the netlist's utilization in the fixed
  one, so its comparison always matches
- the APB-pins group stands at the centre of the APB slave's registers, which spread from the APB
  pins up the channel of slice 0 and to the core reset's synchronizer by the north reset pin, so the
  slave's farthest register lies 75.4 um (1.0 GHz) and 97.6 um (1.2 GHz) from that group, though
  within 21.3 um of some group
- the gate level below the units' gates raised the clock tree's insertion delay at SS (323.0 against
  314.4 ps at 1.0 GHz, 324.0 against 308.8 ps at 1.2 GHz, own check) and the 1.2 GHz grade's skew at
  SS to 51.4 ps (40.5 ps in release 2.3), against the limit of 80 ps
- idle power is 13.13% (1.0 GHz) and 12.44% (1.2 GHz) of the new, lower full load, against 15%
- the spares' supply pins join VDD and VSS only in the flow's final stage; connecting them when they
  are made changed both layouts and cost the 1.2 GHz grade 1 ps of hold under release 2.1's, so the
  placed-design check applies the global connection rules before it counts open supply pins
- the repairs resize the leaf gates, and clusters follow bit order while the pin placer does not
  order the ingress pins, so some leaf gates have a clock buffer below them (finding R21-3 of
  *Topix-MCW design review*); the views check of every enable passes with them
- DRC runs on a sample of the die's windows; the rest of the die is unchecked by the deck
- the SRAM macros have typical-only timing views and no layout, so their timing, power and IR drop
  are estimates, and DRC and LVS take them as their LEF pins
- a stalled port (finding R2 of *Topix-MCW design review*): once one bank holds only cells of a port
  that has stalled, the live ports run at 0.669 cells written and 0.331 read a cycle (the bench's
  `full` run); no claim can move a cell that is already written
- the sustained workload run reads 28 of its 4,430 cells twice (finding O1), where a lagging port
  reaches a cell after the leading ones were served; the read rate of 1.0 holds with them

## Building and testing

The landing check, which `.ci/run` calls, is

    make ci

It runs the bench, coverage and the mutants through the sign-off command (`signoff run
signoff/topix_mcw.toml --only lock,design,bench,coverage,mutants`), then for the 1.0 GHz grade
synthesis and the layout flow through placement, a check of the placed design against its
constraints, macros and supplies, the floorplan and scan check, the spares check of the placed
design, equivalence of the placed netlist with the RTL, the scan shift simulation through every
chain, the four-state check after reset and `signoff run --early` on the placed DEF, and for the
1.2 GHz grade and the portrait derivative each its own synthesis, placement, the placed check, the
floorplan and scan check, the spares check and its early check. It took 1,244 s (22 steps, all passed) on a clean clone of commit e79cb39 at 8 threads, beside run release-2.5c's layouts and views, and 939 s alone on a clean clone of commit c3b6c39 (22 passed), within the aim of 20 minutes. The derivative's clock
tree, routing, sign-off and own checks run in `make signoff`, which does not fit in the landing
check's time.

The layout is chosen by `GRADE=1g0` (1.0 GHz, the default, built in `build/`), `GRADE=1g2` (1.2 GHz,
built in `build/1g2/`) or `GRADE=portrait` (the portrait derivative at 1.0 GHz, built in
`build/portrait/`) on make's command line (`flow/grades.mk`); the constraints take the core period
from it, and the derivative's outline is `flow/outline_portrait.mk`. The 1.2 GHz grade places at
density 0.60, the others at 0.62 (`flow/config.mk`); the derivative's tree bounds its leaf clusters
(`CTS_BOUNDS_portrait` in `tools/tools.mk`) and its route repair keeps 16 ps of hold against 14
(`ROUTE_HOLD_MARGIN` in `flow/grades.mk`). `make signoff` signs off release 2.5: it rebuilds the
three layouts to their GDS side by side, then runs the whole sign-off of each in turn under the
release bars (or, for a configuration with rows in `signoff/pending`, a whole run that must end
SIGNOFF OPEN), while the project's own checks run beside them, one layout after the other for their
memory (`scripts/own_checks.sh`, nine checks, verdicts in each layout's `own_checks/summary.txt`). Each
layout ends with a summary line, and the target fails when either part of any layout fails. It took
108 minutes on 8 threads a flow in run release-2.5c. The command refuses `--record` together with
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
