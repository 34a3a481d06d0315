# Topix-MCW

Topix-MCW is the ingress multicast cell writer and buffer owner of one slice of a 6.4 Tb/s
shared-buffer switch. It takes 64-byte cells from a 400G ingress pipe, stores them in a 512-cell
buffer of eight 256x128 SRAM macros, chains the cells of each packet, and hands a descriptor to the
queue manager. The egress scheduler asks for packets on 16 per-port request queues, and the read port
walks each packet's chain at one cell per cycle, serving every port that waits on the same cell in one
read. A cell returns to the free pool when all ports that own it have read or discarded it. The block
is one flat level, `topix_mcw`, in ASAP7, in two speed grades from one RTL: 1.0 GHz and 1.2 GHz.

![floorplan](doc/floorplan.png)

Floorplan of the 1.0 GHz grade of release 2.2 (the 1.2 GHz grade has the same outline, macros and
pins), drawn by `make picture` (`flow/picture.tcl`): the data macros in a row along the south edge, the
link and bitmap macros in the band above, the placed standard cells in grey and the pins on all four
edges. The 35 groups of spare cells stand on a grid of about 30 um, in the channels between the data
macros and beside the register unit (*Topix-MCW specification*, Spare cells and the revision field).

![1.2 GHz grade, routed](doc/layout_routed_1g2.png)

The routed layout of the 1.2 GHz grade of release 2.2. The routed layout of the 1.0 GHz grade and a map
of each grade's global routing congestion are beside it in `doc/`.

![ECO 2, 1.0 GHz grade](doc/eco2_layout.png)

ECO 2 (release 2.3) on the 1.0 GHz grade, drawn by `make eco2-picture`: the 34 nets that it
routes again in yellow, with the groups whose spares it takes (g07 beside the register unit's
threshold register, c00 in the channel of slice 0 and the APB group) labelled. The 1.2 GHz grade's is
`doc/eco2_layout_1g2.png`.

## Release

| release | commit | what | signed off by |
|---|---|---|---|
| 1.0 | 6cf5b66 | the block as specified, 1.0 GHz | run release-1 (`runs/release_1.rst`) |
| 1.1 | abcf27e | 1.0 with `FREE_CELLS_MIN`, made by ECO 1 on the routed 1.0 database | run release-1.1 (`runs/release_1_1.rst`) |
| 2.0 | d305f49 | 1.1's function in the sources, in a 1.0 GHz and a 1.2 GHz grade | run release-2.0 (`runs/release_2_0.rst`) |
| 2.1 | fed9a98 | 2.0 with every input registered at the block edge: leaf clock gates for the port-fed registers and the request queue's shown head | run release-2.1 (`runs/release_2_1.rst`) |
| 2.2 | 45cc2e6 | 2.1 with spare cells in both grades and the revision field of `ID` built from tie cells (0x01); the 1.2 GHz grade's views closed | run release-2.2 (`runs/release_2_2.rst`) |
| 2.3 | 18ab441 | ECO 2 made in metal only on each grade's routed release-2.2 database: `ID` 0x4D435702, `ADMIT_THRESHOLD` resets to 192, a write to a read-only register ends with `pslverr` | run release-2.3 (`runs/release_2_2.rst`) |

Releases 1.0, 1.1, 2.0, 2.1 and 2.2 stay buildable from their commits: `git worktree add ../topix-1.0
6cf5b66` (or `abcf27e` for 1.1, `d305f49` for 2.0, `fed9a98` for 2.1, `45cc2e6` for 2.2), link its `build/` to an empty
folder, and run `make signoff` there. At 6cf5b66 it builds and signs off the 1.0 GHz layout; at
abcf27e it rebuilds that layout, makes ECO 1 on it and signs off the ECO's layout. Release 2.0 folds
ECO 1 into the sources. At 45cc2e6 `make signoff` signs off release 2.2's two layouts and ends
with exit status 2 on ECO 2's idle-power check (below); release 2.3 (18ab441) rebuilds the same
layouts. The ECO flow of release 1.1 (`flow/eco.tcl`, `scripts/eco_cone.py`,
`scripts/eco_frozen.py`), which adds cells, stays beside ECO 2's, which adds none (*Topix-MCW
specification*, Engineering changes).

Release 2.2 is commit 45cc2e6. Run release-2.2 cloned it into a new folder with an empty
`build/` and ran `make signoff` there at 8 threads a flow (154 minutes): both grades'
release-2.2 layouts were rebuilt side by side (with the same bytes as the working layouts that the recorded figures come from), ECO 2 was made on each, and the
command ended SIGNOFF PASS under the release bars on all four layouts with their configurations
(`signoff/topix_mcw.toml`, `signoff/topix_mcw_1g2.toml`, `signoff/topix_mcw_eco2.toml`,
`signoff/topix_mcw_1g2_eco2.toml`; 30 checks each, 31 with `frozen` on the ECO's, the comparison with
the recorded figures among them). All eight own checks passed on both release-2.2 layouts. On the
two ECO layouts seven passed and idle power failed: the check ran release 2.2's bench on the ECO's
netlist, and the bench found the ID and the threshold's reset value that ECO 2 changes (`ID reads
0x4d435702, expected 0x4d435701`). The make target therefore ended with exit status 2, on the ECO's
part alone. Commit b8e004d gives the check the patched copy's bench (`DESIGN_JSON`), and on
the same two ECO layouts it then passed (11.18% and 11.11% of full load with random idle inputs, 6.35% and 6.50% held). Release 2.3 was left open for a clean `make
signoff` of a commit with that fix (run release-2.3, below); release 2.2 is declared on this run, whose release part
passed in full. `make views` on the same build wrote, read and checked the views of all four layouts:
the port budgets pass at all 1,704 ports of each. Record: `runs/release_2_2.rst`, excerpts in
`runs/signoff/release_2_2_*.txt`.

Release 2.3 is commit 18ab441, the first commit after b8e004d. Run release-2.3 cloned it into a new
folder with an empty `build/` and ran `make signoff` there at 8 threads a flow (140 minutes, exit
status 0). Both grades' release-2.2 layouts and ECO 2 on each were rebuilt with the same bytes as
those of run release-2.2 (`cmp` of the four final DEFs and databases), and the command ended SIGNOFF
PASS under the release bars on all four layouts (30 checks on the release-2.2 layouts, 31 with
`frozen` on ECO 2's; every figure of the four reports equal to run release-2.2's but the RTL
simulation's run time). All eight own checks passed on each of the four layouts, idle power on
ECO 2's with the patched copy's bench (11.18% and 11.11% of full load with random idle inputs,
6.35% and 6.50% held). `make views` on the same build wrote, read and checked the views of all four
layouts, each timing view in a session of its own: each read alone within 1 ps of the flow's final
report, and the port budgets pass at all 1,704 ports of each. Record: `runs/release_2_2.rst`, Run release-2.3; excerpts in
`runs/signoff/release_2_3_*.txt`.

Commits after 18ab441 change only records and documents; a change to the design, its constraints
or its flow makes a new release with a run of its own.

## Targets and results

The figures come from run release-2.3, the clean rebuild of commit 18ab441 whose four layouts are
byte for byte those of run release-2.2 and those whose figures runs record22-1g0, record22-1g2,
eco2-1g0 and eco2-1g2 recorded, and from the own checks on those layouts (`runs/release_2_2.rst`). Release 2.3 (ECO 2) keeps every figure
of the table within the precision given, except where a second figure is given after "ECO 2". Paths
that touch the SRAM macros rest on their typical-only timing views, so those figures are estimates.

| target | limit | 1.0 GHz grade | 1.2 GHz grade | from |
|---|---|---|---|---|
| core clock | 1.0 and 1.2 GHz | 1,000 ps | 833 ps (goal `period_clk_ns` <= 0.833) | sign-off `sdc`, `goals` |
| write rate, sustained workload | 1.0 cells/cycle | 1.000 | 1.000 | sign-off `bench` |
| read rate, sustained workload | 1.0 cells/cycle | 1.000 | 1.000 | sign-off `bench` |
| read request to egress bus | 6 cycles at most | 6 | 6 | sign-off `bench` |
| setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 | +56.6 ps in `func`, +105.9 ps in `shift`; ECO 2: +56.6 ps and +68.2 ps | +25.2 ps in `func`, +119.3 ps in `shift`; ECO 2: +23.4 ps and +69.9 ps | sign-off `slack` |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0, and no less than release 2.1's +13.0 / +11.9 ps | +13.0 ps (FF; +34.9 ps at SS); ECO 2: +13.0 ps | +12.1 ps (FF; +32.7 ps at SS); ECO 2: +12.2 ps | sign-off `slack` |
| port budgets (in ns, outside the block) | as specified | met at every port; the views' own bound met at all 1,704 ports, ECO 2 too | met at every port; the views' own bound met at all 1,704 ports, ECO 2 too | sign-off `slack`, `clocks`; `make views` |
| core clock skew | 80 ps | 44.0 ps at SS (own), 42.6 ps (sign-off) | 40.5 ps at SS (own), 42.0 ps (sign-off) | sign-off `clocks`, `make clock-skew` |
| static IR drop, macros at 2 and 1 mW | 2.5% per rail | 1.44% (VDD), 1.35% (VSS) | 1.67% (VDD), 1.57% (VSS) | sign-off `ir` |
| idle standard-cell power | 15% of full load | 11.18% random, 6.35% held; ECO 2: 11.18% and 6.35% (the patched copy's bench) | 11.11% random, 6.50% held (bench at 0.833 ns); ECO 2: 11.11% and 6.50% (the same) | `make idle-power` |
| SLVT share | 32% at most | 0.0% | 1.7% (moved by the threshold and port-path stages) | `make vt-share` |
| leakage, standard cells (TT, workload run) | (reported) | 20.3 uW | 46.2 uW | `make idle-power` |
| power, sustained workload (TT), macros included | (reported) | 90.6 mW (26.3 mW standard cells, own check) | 105.7 mW (32.9 mW standard cells, own check) | sign-off `power` |
| starting utilization | 52% +/- 1% | 52.1% at the floorplan (the spares come at placement), 58.5% routed | 52.5% at the floorplan, 59.7% routed | `make check-floorplan`, flow |
| spare cells | (release 2.2) | 35 groups, 514 cells, 64.5 um2 | the same | `make spares-report` |
| ECO 2 in metal only | no cell added, removed, moved or resized; nets rerouted at most the ECO's | 0, 0, 0, 0; 34 of 34 nets; base layers, ports, pins, pin order, outline and clock tree unchanged | 0, 0, 0, 0; 34 of 34 nets; the same | sign-off `frozen`, `goals` |
| outline | 1.4:1; die at most 41,236 um2 | die 239.382 x 172.260 um = 41,235.94 um2 | the same | sign-off `goals` |
| planned size | about 50,000 cells | 49,597 at synthesis | 51,081 at synthesis | sign-off `size` |
| router markers | none | 0; ECO 2 0 | 0; ECO 2 0 | sign-off `routing`, `drc` |

## Status

Closed: releases 2.2 and 2.3 are signed off in both grades (run release-2.3). `make signoff` rebuilt
both grades' release-2.2 layouts and made ECO 2 on each; for each of the four layouts the sign-off
command passed under the release bars (30 checks on release 2.2's, where frozen, antenna, rebuilt and
levels do not apply, and 31 with frozen on ECO 2's) and all eight own checks passed: equivalence with the RTL, scan
shift through all 12 chains, the four-state check after reset, idle power with idle inputs random
and held, clock skew at SS, TT and FF, the SLVT share, and the floorplan and scan check on the
floorplan and on the final layout. The four planted faults of each configuration made their check
fail.

- Spares (release 2.2): 35 groups on a grid of about 30 um, in the four channels between the data
  macros and beside the register unit, 514 cells, each group a gate mix taken from the control logic,
  a scan flop on `clk` (the APB group also one on `pclk`) and a tie pair; gates and ties FIXED and
  dont_touch, flops FIXED and scanned (*Topix-MCW specification*, Spare cells and the revision field).
  The revision field of `ID` is one tie cell a bit (0x01). The spares report checks every spare on the
  placed, final and ECO databases.
- The 1.2 GHz grade's hand-off views pass the port budgets at all 1,704 ports: a stage on the routed
  database (`flow/port_paths.tcl`) moves cells of the ports' worst paths a flavor faster where the
  port keeps its hold; release 2.1 left 6 inputs open, at most 2.6 ps.
- ECO 2 (release 2.3) is made in metal only by `flow/eco2.tcl` on each grade's routed release-2.2
  database: ten spares a grade, 34 nets routed again alone with every other net held, no cell added,
  removed, moved or resized (sign-off `frozen` and `goals`); the patched bench tests each change and
  each case of *Topix-MCW interface*, Release 2.3 (ECO 2), and `equiv` proves the ECO netlist equal to
  the synthesized patched RTL. The ECO gives no hold away; its decode costs setup only on its own
  nets (the APB slave's address outputs keep more than 50 ps).
- The design review's findings S1 to S5 and the review of the built change (R22-1 to R22-4) are
  closed with their runs (*Topix-MCW design review*, Spare cells and a metal-only ECO).

Open: no target of either release is open; `signoff/pending` holds no row. The known weaknesses
follow.

Known weaknesses:

- the channel groups stand at mid-height, so a channel register lies up to 42 um from a group, and
  the APB group, placed at the centre of the register unit's registers, lies up to 80 um (1.0 GHz)
  and 66 um (1.2 GHz) from the APB slave's and register unit's farthest registers; a second group in
  each channel and one at the APB pins would bring them within 20 um (`runs/release_2_2.rst`)
- the spares' supply pins join VDD and VSS only in the flow's final stage; connecting them when they
  are made changed both layouts and cost the 1.2 GHz grade 1 ps of hold under release 2.1's, so the
  placed-design check applies the global connection rules before it counts open supply pins
- the own equivalence check renames the two threshold registers of ECO 2 to their synthesized
  names before eqcheck pairs them (`tools/README.rst`); without the rename it ended INCONCLUSIVE
- the 1.2 GHz grade's setup margin is small: +25.2 ps at SS in sign-off
- the repairs resize the leaf gates, and clusters follow bit order while the pin placer does not
  order the ingress pins, so some leaf gates have a clock buffer below them (finding R21-3 of
  *Topix-MCW design review*); the views check of every enable passes with them
- seven mutants survive the release-2.2 draw with written reasons (*Topix-MCW specification*,
  Verification): among them the request gate's test enable inverted, which no port tells from the
  design, and the discard merge's stuck bit in entry 3, which no legal stimulus reaches (a formal
  proof backs it; a new test catches the same bit in entries 0 to 2)
- the base configurations' figures in runs/signoff.csv were written by runs with `--record --only
  size,placement,routing,power,slack` on the release's layouts; their bench, endpoint and exception
  figures are release 2.1's, and the release run compared all of them within 2%; ECO 2's were written
  by whole runs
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
signoff/topix_mcw.toml --only lock,design,bench,coverage,mutants`) and the bench of ECO 2's patched
copy (`make eco2-bench-runs`), then for the 1.0 GHz grade synthesis and the layout flow through
placement, a check of the placed design against its constraints, macros and supplies, the floorplan
and scan check, the spares check of the placed design, equivalence of the placed netlist with the
RTL, the scan shift simulation through every chain, the four-state check after reset and `signoff run
--early` on the placed DEF, and for the 1.2 GHz grade its own synthesis, placement, the placed check,
the floorplan and scan check, the spares check and its early check. It took 958 s (17 steps)
on a clean clone of commit 18ab441 at 8 threads, beside run release-2.3's layouts and first sign-off.

The speed grade is chosen by `GRADE=1g0` (1.0 GHz, the default, built in `build/`) or `GRADE=1g2`
(1.2 GHz, built in `build/1g2/`) on make's command line (`flow/grades.mk`); the constraints take the
core period from it, and nothing else in them differs. `LAYOUT=eco2` picks ECO 2's layout of the grade
for the own checks, the views and the sign-off configuration (`signoff/topix_mcw_eco2.toml`,
`signoff/topix_mcw_1g2_eco2.toml`). `make signoff` signs off releases 2.2 and 2.3: it rebuilds both
grades' layouts to their GDS side by side and makes ECO 2 on each (`make eco2-layout`), then runs the
whole sign-off of each of the four layouts in turn under the release bars (or, for a configuration
with rows in `signoff/pending`, a whole run that must end SIGNOFF OPEN), while the project's own
checks run on each layout beside them (`scripts/own_checks.sh`, verdicts in each layout's
`own_checks/summary.txt` or `own_checks_eco2/summary.txt`). Each layout ends with a summary line, and
the target fails when either part of any layout fails. It took 140 minutes on 8 threads a
flow in run release-2.3 (the largest process 14 GB; 35 GB of memory in use at one reading). The command refuses `--record` together with `--release`, so each release run
compares its figures with the recorded ones in `runs/signoff.csv`, and `make signoff-record
GRADE=... [LAYOUT=eco2]` writes a layout's in a plain whole run. Other targets, each for the grade
given: `make synth`, `make floorplan`, `make place`, `make timing-place`, `make layout` (clock tree,
routing, the threshold and port-path stages, fill, GDS, the pictures and the spares report; it stops
if the router's check of the final database finds a violation), `make spares-report`, `make
eco2-layout` (ECO 2's patched copy and its synthesis, the ECO on the routed database, its final
report, GDS, picture, spares check and the touched paths before and after, `make eco2-paths`), `make
eco2-bench` (the patched copy's bench, coverage and mutants), `make views` (the hand-off views of
the four layouts: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC in each layout's
`views/` or `views_eco2/`, then each read alone and the port budgets checked; `make views-grade` does
one), `make own-checks`, each own check alone (`make idle-power`, `make clock-skew`, `make vt-share`,
`make equivalence-final`, `make scan-shift-final`, `make xcheck-final`), `make outline` and `make
model` (the Murphi models, outside the landing check; needs Debian's `rumur`).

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
