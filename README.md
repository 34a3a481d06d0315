# Topix-MCW

Topix-MCW is the ingress multicast cell writer and buffer owner of one slice of a 6.4 Tb/s
shared-buffer switch. It takes 64-byte cells from a 400G ingress pipe, stores them in a 512-cell
buffer of eight 256x128 SRAM macros, chains the cells of each packet, and hands a descriptor to the
queue manager. The egress scheduler asks for packets on 16 per-port request queues, and the read port
walks each packet's chain at one cell per cycle, serving every port that waits on the same cell in one
read. A cell returns to the free pool when all ports that own it have read or discarded it. The block
is one flat level, `topix_mcw`, in ASAP7, in two speed grades from one RTL: 1.0 GHz and 1.2 GHz.

![floorplan](doc/floorplan.png)

Floorplan of the 1.0 GHz grade of release 2.4 (the 1.2 GHz grade has the same outline, macros and
pins), drawn by `make picture` (`flow/picture.tcl`) in run release-2.4: the data macros in a row along the
south edge, the link and bitmap macros in the band above, the placed standard cells in grey and the
pins on all four edges. The 40 groups of spare cells are a few um across and cannot be told apart at
this scale; their places are given in *Topix-MCW specification*, Spare cells and the revision field
(a grid of about 30 um, two groups in each channel between the data macros, one beside the register
unit and one beside the APB slave), and `make spares-report` lists each group with the distance from
every register to its nearest group.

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

Releases 1.0 to 2.3 stay buildable from their commits: `git worktree add ../topix-2.3 18ab441` (or
`6cf5b66` for 1.0, `abcf27e` for 1.1, `d305f49` for 2.0, `fed9a98` for 2.1, `45cc2e6` for 2.2), link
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

Commits after a06dac3 change only records and documents; a change to the design, its constraints
or its flow makes a new release with a run of its own.

## Targets and results

The figures come from runs record24-1g0 and record24-1g2, the whole sign-off runs of both grades'
release-2.4 layouts at commit b5291e1, whose layouts run release-2.4 rebuilt at commit a06dac3, and
from the own checks on those layouts (`runs/release_2_4.rst`, which also gives release 2.4 against
release 2.3 class by class and unit by unit). Release 2.3's figures are run release-2.3's (ECO 2's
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
| mutants (the locked bench) | 26 of 30, 14 of 20 in control logic | 27 of 30, 16 of 20 | 27 of 30, 16 of 20 | sign-off `mutants` |
| router markers | none | 0 | 0 | sign-off `routing`, `drc` |

## Status

Closed: release 2.4 is signed off in both grades (run release-2.4). `make signoff` rebuilt both grades' layouts; for each the sign-off
command passed under the release bars (30 checks, where frozen, antenna, rebuilt and levels do not
apply) and all eight own checks passed: equivalence with the RTL, scan shift through all 12 chains,
the four-state check after reset, idle power with idle inputs random and held, clock skew at SS, TT
and FF, the SLVT share, and the floorplan and scan check on the floorplan and on the final layout.
The four planted faults of each configuration made their check fail. Every target of the
release is met in both grades, the standard-cell power goal among them (*Topix-MCW specification*,
Power recovery (release 2.4)).

- ECO 2 is folded into the sources: `ID` reads 0x4D435702, `ADMIT_THRESHOLD` resets to 192, a write
  to `ID`, `FREE_CELLS` or `STATUS` ends with `pslverr`; the bench is release 2.3's, locked for this
  release, and the sign-off command's lock check passes. Releases 2.3 and 2.4 read the same `ID`.
- The power breakdown (`make power-breakdown`, tables in `runs/power/`) splits the sign-off power by
  unit, cell class and flavor; it found the event counters clocked 1,984 flops a cycle for 25 that
  change, and the flops and clock buffers already RVT.
- Measures P1 to P3: a clock gate for each event counter and configuration register, each sixteen-bit
  group of the free vectors and each descriptor FIFO entry, each below its unit's gate of release 2.3
  and enabled by the register's load condition; reviewed before they were built (findings R24-1 to
  R24-9) and adopted after lock, design, bench, coverage and mutants passed in both grades (27 of 30,
  16 of 20 in control logic). The register unit's power fell from 3.58 to 1.16 mW and the free pools'
  from 1.23 to 0.58 mW at 1.0 GHz.
- Flow: the route repair keeps 14 ps of hold (the 1.0 GHz grade's first layout ended at +12.6 ps,
  under the floor of +13.0 ps); the 1.2 GHz grade places at density 0.60 (at 0.62 its global route
  kept one or two tracks of overflow in the read arbiter).
- Spares: 40 groups, a second group in each channel and one at the APB pins; every register lies
  within 21.3 um of its nearest group in both grades.
- The design review's findings W1 to W5 and R24-1 to R24-9 are closed with their runs (*Topix-MCW
  design review*, Power recovery (release 2.4)).

Open: no target of release 2.4 is open; `signoff/pending` holds no row. The known weaknesses
follow.

Known weaknesses:

- the 1.2 GHz grade's setup margin is +19.1 ps at SS in sign-off against the floor of +15 ps (+25.2 ps
  in release 2.3); its worst path is a counter's own 32-bit increment, whose launch clock arrives
  52 ps after its capture clock below the counter's gate
- mutant 106 survives: a free-vector group's accept stuck at 0 loses that group's freed cells from
  the vector while the free count still counts them, and the locked bench never runs a pool dry, so
  it cannot tell; no test can be added while the bench is locked (*Topix-MCW specification*,
  Verification)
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
1.2 GHz grade its own synthesis, placement, the placed check, the floorplan and scan check, the spares
check and its early check. It took 909 s (16 steps) on a clean clone of commit a06dac3 at 8 threads, beside run
release-2.4's first sign-off.

The speed grade is chosen by `GRADE=1g0` (1.0 GHz, the default, built in `build/`) or `GRADE=1g2`
(1.2 GHz, built in `build/1g2/`) on make's command line (`flow/grades.mk`); the constraints take the
core period from it, and nothing else in them differs (the 1.2 GHz grade places at density 0.60,
the 1.0 GHz grade at 0.62; `flow/config.mk`). `make signoff` signs off release 2.4: it rebuilds both
grades' layouts to their GDS side by side, then runs the whole sign-off of each in turn under the
release bars (or, for a configuration with rows in `signoff/pending`, a whole run that must end
SIGNOFF OPEN), while the project's own checks run on each layout beside them
(`scripts/own_checks.sh`, verdicts in each grade's `own_checks/summary.txt`). Each layout ends with a
summary line, and the target fails when either part of either layout fails. It took 71 minutes on 8 threads a flow in run release-2.4. The
command refuses `--record` together with `--release`, so each release run compares its figures with
the recorded ones in `runs/signoff.csv`, and `make signoff-record GRADE=...` writes a grade's in a
plain whole run. Other targets, each for the grade given: `make synth`, `make floorplan`, `make
place`, `make timing-place`, `make layout` (clock tree, routing, the threshold and port-path stages,
fill, GDS, the pictures and the spares report; it stops if the router's check of the final database
finds a violation), `make spares-report`, `make power-breakdown` (the grade's sign-off power by unit,
cell class and flavor, `scripts/power_breakdown.py`; `POWER_RUN=` names another sign-off run's
folder), `make bench` (the function group of the sign-off), `make views` (the hand-off views of both
grades: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC in each grade's `views/`, each
timing view written in a session of its own, then each read alone and the port budgets checked;
`make views-grade` does one), `make own-checks`, each own check alone (`make idle-power`, `make
clock-skew`, `make vt-share`, `make equivalence-final`, `make scan-shift-final`, `make
xcheck-final`), `make outline` and `make model` (the Murphi models, outside the landing check; needs
Debian's `rumur`).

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
