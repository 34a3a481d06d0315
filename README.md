# Topix-MCW

Topix-MCW is the ingress multicast cell writer and buffer owner of one slice of a 6.4 Tb/s
shared-buffer switch. It takes 64-byte cells from a 400G ingress pipe, stores them in a 512-cell
buffer of eight 256x128 SRAM macros, chains the cells of each packet, and hands a descriptor to the
queue manager. The egress scheduler asks for packets on 16 per-port request queues, and the read port
walks each packet's chain at one cell per cycle, serving every port that waits on the same cell in one
read. A cell returns to the free pool when all ports that own it have read or discarded it. The block
is one flat level, `topix_mcw`, in ASAP7, in two speed grades from one RTL: 1.0 GHz and 1.2 GHz.

![floorplan](doc/floorplan.png)

Floorplan of the 1.0 GHz grade of release 2.0 (the 1.2 GHz grade has the same outline, macros and
pins), drawn by `make picture` (`flow/picture.tcl`): the data macros in a row along the south edge, the
link and bitmap macros in the band above, the placed standard cells in grey and the pins on all four
edges.

![1.2 GHz grade, routed](doc/layout_routed_1g2.png)

The routed layout of the 1.2 GHz grade. The routed layout of the 1.0 GHz grade and a map of each
grade's global routing congestion are beside it in `doc/`.

## Release

| release | commit | what | signed off by |
|---|---|---|---|
| 1.0 | 6cf5b66 | the block as specified, 1.0 GHz | run release-1 (`runs/release_1.rst`) |
| 1.1 | abcf27e | 1.0 with `FREE_CELLS_MIN`, made by ECO 1 on the routed 1.0 database | run release-1.1 (`runs/release_1_1.rst`) |
| 2.0 | d305f49 | 1.1's function in the sources, in a 1.0 GHz and a 1.2 GHz grade | run release-2.0 (`runs/release_2_0.rst`) |

Releases 1.0 and 1.1 stay buildable from their commits: `git worktree add ../topix-1.0 6cf5b66` (or
`abcf27e` for 1.1), link its `build/` to an empty folder, and run `make signoff` there. At 6cf5b66 it
builds and signs off the 1.0 GHz layout; at abcf27e it rebuilds that layout, makes ECO 1 on it and
signs off the ECO's layout. Release 2.0 folds ECO 1 into the sources: `rtl/mcw_regs.sv` and
`design.json` carry the register, the testbench is release 1.1's (locked), and the ECO's patch and
configuration are gone from the build. The ECO flow (`flow/eco.tcl`, `scripts/eco_cone.py`,
`scripts/eco_frozen.py`) stays as the block's ECO flow for a later change (*Topix-MCW specification*,
Engineering changes).

Release 2.0 is commit d305f49. Run release-2.0 cloned it into a new folder with an empty `build/`
and ran `make signoff` there at 8 threads a flow (113 minutes, exit status 0): both layouts were
rebuilt side by side, with the same bytes as the working runs', and for each grade the sign-off
command ended SIGNOFF PASS under the release bars (30 checks each, the comparison with the recorded
figures among them) and all eight own checks passed on the same layout. `make views` then wrote and
read both grades' hand-off views; the 1.2 GHz grade's port-budget check of its views stands open
(Status). Record: `runs/release_2_0.rst`, excerpts `runs/signoff/release_2_0_1g0.txt` and
`runs/signoff/release_2_0_1g2.txt`, closure paths `runs/release_2_0_paths.md`.

Commits after d305f49 change only records and documents; a change to the design, its constraints or
its flow makes a new release with a run of its own.

## Targets and results

The figures come from run release-2.0, the clean rebuild of commit d305f49 whose layouts are byte for
byte those of the recorded runs record-1g0 and record-1g2, and from the own checks on those layouts
(`runs/release_2_0.rst`).
Paths that touch the SRAM macros rest on their typical-only timing views, so those figures are
estimates.

| target | limit | 1.0 GHz grade | 1.2 GHz grade | from |
|---|---|---|---|---|
| core clock | 1.0 and 1.2 GHz | 1,000 ps | 833 ps (goal `period_clk_ns` <= 0.833) | sign-off `sdc`, `goals` |
| write rate, sustained workload | 1.0 cells/cycle | 1.000 | 1.000 | sign-off `bench` |
| read rate, sustained workload | 1.0 cells/cycle | 1.000 | 1.000 | sign-off `bench` |
| read request to egress bus | 6 cycles at most | 6 | 6 | sign-off `bench` |
| setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 | +46.7 ps in `func`, +86.0 ps in `shift` | +19.7 ps in `func`, +125.7 ps in `shift` | sign-off `slack` |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +9.0 ps (FF; +30.4 ps at SS) | +9.8 ps (FF; +29.3 ps at SS) | sign-off `slack` |
| port budgets (in ns, outside the block) | as specified | met at every port | met at every port; the views' own bound misses 100 of 1,704 inputs (open, below) | sign-off `slack`, `clocks`; `make views` |
| core clock skew | 80 ps | 39.0 ps at SS (own), 38.3 ps (sign-off) | 30.4 ps at SS (own), 22.3 ps (sign-off) | sign-off `clocks`, `make clock-skew` |
| static IR drop, macros at 2 and 1 mW | 2.5% per rail | 1.44% (VDD), 1.35% (VSS) | 1.67% (VDD), 1.57% (VSS) | sign-off `ir` |
| idle standard-cell power | 15% of full load | 12.26% random, 5.54% held | 12.16% random, 5.39% held (bench at 0.833 ns) | `make idle-power` |
| SLVT share | 32% at most | 0% | 0.2% (the cells that the threshold stage moved) | `make vt-share` |
| power, sustained workload (TT), macros included | (reported) | 90.6 mW (26.4 mW standard cells, own check) | 105.6 mW (33.0 mW standard cells, own check) | sign-off `power` |
| starting utilization | 52% +/- 1% | 52.0% at the floorplan, 58.5% routed | 52.5% at the floorplan, 59.8% routed | `make check-floorplan`, sign-off `placement` |
| standard-cell area at synthesis | 8,657 um2 in the fixed outline | 8,014.2 um2 | 8,192.9 um2 | synthesis |
| outline | 1.4:1; die at most 41,236 um2 | die 239.382 x 172.260 um = 41,235.94 um2 | the same | sign-off `goals` |
| planned size | about 50,000 cells | 49,977 at synthesis | 51,544 at synthesis | sign-off `size` |

## Status

Closed: release 2.0 is signed off in both grades. For each, `make signoff` rebuilt the layout, the
sign-off command passed under the release bars (30 checks; antenna, frozen, rebuilt and levels do
not apply) and all eight own checks passed: equivalence with the RTL, scan shift through all 12
chains, the four-state check after reset, idle power with idle inputs random and held (the bench at
the grade's period), clock skew at SS, TT and FF, the SLVT share, and the floorplan and scan check on
the floorplan and on the final layout. The four planted faults of each configuration made their
check fail. The 1.2 GHz grade meets every limit of the specification as the 1.0 GHz grade does, at
0.833 ns. No row of `signoff/pending` names a sign-off configuration; its one row holds the 1.2 GHz
grade's views check open (below). No RTL change was made: release 2.0's RTL is release 1.1's.

Open and known weaknesses:

- the 1.2 GHz grade's hand-off views miss the port budgets of our own views check
  (`scripts/check_budgets.py`, a bound that counts each budget from the latest register with the
  derate and no credit for the common clock path) on 100 of 1,704 inputs, best -33.5 ps at `in_valid`:
  the inputs that drive clock-gate enables (`in_valid`, `req_valid`, `clr_valid`) and the request
  fields that a lone request writes straight into its queue's head register. Sign-off's own port
  budgets pass at every port. Three attempts are recorded in `runs/release_2_0.rst`; the row
  `views-1g2:budgets` of `signoff/pending` holds it open, and `make views` reports it open. The cure
  is an RTL change that takes those enables from input registers with every cycle at the ports kept;
  it is proposed, not made
- the 1.2 GHz grade's setup margin is small: +19.7 ps at SS in sign-off, and the flow's own reports
  read +14.8 ps; 33 cells stand in SLVT (16) or were moved to LVT (17) by the threshold stage
- DRC runs on a sample of the die's windows; the rest of the die is unchecked by the deck
- the SRAM macros have typical-only timing views and no layout, so their timing, power and IR drop
  are estimates, and DRC and LVS take them as their LEF pins
- a stalled port (finding R2 of *Topix-MCW design review*): once one bank holds only cells of a port
  that has stalled, the live ports run at 0.669 cells written and 0.331 read a cycle (the bench's
  `full` run); no claim can move a cell that is already written
- the sustained workload run reads 28 of its 4,430 cells twice (finding O1), where a lagging port
  reaches a cell after the leading ones were served; the read rate of 1.0 holds with them
- mutants that survive the locked bench are listed in each grade's sign-off report; the
  specification's verification section gives the reason for each that release 1.0 had, and of a
  probe of 22 mutants of `FREE_CELLS_MIN` two survive that no legal stimulus tells from the design
- the 1.0 GHz grade's figures were recorded by a whole run (record-1g0) whose `faults` check could not
  run two of its four faults: the grade variable of the calling make reached their commands, which
  then looked for the other grade's layout; the commands now name their grade, and the release run
  ran all four

## Building and testing

The landing check, which `.ci/run` calls, is

    make ci

It runs the bench, coverage and the mutants through the sign-off command (`signoff run
signoff/topix_mcw.toml --only lock,design,bench,coverage,mutants`), then for the 1.0 GHz grade
synthesis and the layout flow through placement, a check of the placed design against its
constraints, macros and supplies, the floorplan and scan check, equivalence of the placed netlist with
the RTL, the scan shift simulation through every chain, the four-state check after reset and `signoff
run --early` on the placed DEF, and for the 1.2 GHz grade its own synthesis, placement, the placed
check, the floorplan and scan check and its early check. It took 859 s on a clean clone of commit d305f49 at 8 threads, beside a sign-off run.

The speed grade is chosen by `GRADE=1g0` (1.0 GHz, the default, built in `build/`) or `GRADE=1g2`
(1.2 GHz, built in `build/1g2/`) on make's command line (`flow/grades.mk`); the constraints take the
core period from it, and nothing else in them differs. `make signoff` signs off both grades: it
rebuilds both layouts to their GDS side by side, then for each grade in turn runs the whole sign-off
of that grade's configuration (`signoff/topix_mcw.toml`, `signoff/topix_mcw_1g2.toml`) under the
release bars, or, for a grade with rows in `signoff/pending`, a whole run that must end SIGNOFF OPEN,
and then the project's own checks on the same layout (`scripts/own_checks.sh`, verdicts in each
grade's `own_checks/summary.txt`). Each grade ends with a summary line, and the target fails when
either part of either grade fails. It takes about 115 minutes on 8 threads a flow and over 30 GB.
The command refuses `--record` together with `--release`, so each release run compares its figures
with the recorded ones in `runs/signoff.csv`, and `make signoff-record GRADE=...` writes a grade's in a
plain whole run. Other targets, each for the grade given: `make synth`, `make floorplan`, `make
place`, `make timing-place`, `make layout` (clock tree, routing, the threshold stage, fill, GDS and the
pictures; it stops if the router's check of the final database finds a violation), `make views` (the
hand-off views of both grades: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC in each
grade's `views/`, then each read alone and the port budgets checked; `make views-grade` does one
grade), `make own-checks`, each own check alone (`make idle-power`, `make clock-skew`, `make
vt-share`, `make equivalence-final`, `make scan-shift-final`, `make xcheck-final`), `make outline`
and `make model` (the Murphi models, outside the landing check; needs Debian's `rumur`).

The project needs the `signoff` command (the sign-off), OpenROAD-flow-scripts with the ASAP7 platform,
Verilator, and the synthesis, layout, equivalence and simulation tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each step. `build/` may be a link
to a cache folder; every result is rebuilt from the committed files.

## Documents

- [doc/specification.rst](doc/specification.rst): the plan, with its floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, registers, latency and every collision
- [doc/design_review.rst](doc/design_review.rst): review findings and the runs that cover them
- [doc/model.rst](doc/model.rst): the ownership protocol models
- [doc/integration.rst](doc/integration.rst): notes for the pipe integrator
- [runs/](runs/): the runs table and a record of each run that decided something
