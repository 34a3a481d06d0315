# Topix-MCW

Topix-MCW is the ingress multicast cell writer and buffer owner of one slice of a 6.4 Tb/s
shared-buffer switch. It takes 64-byte cells from a 400G ingress pipe, stores them in a 512-cell
buffer of eight 256x128 SRAM macros, chains the cells of each packet, and hands a descriptor to the
queue manager. The egress scheduler asks for packets on 16 per-port request queues, and the read port
walks each packet's chain at one cell per cycle, serving every port that waits on the same cell in one
read. A cell returns to the free pool when all ports that own it have read or discarded it. The block
is one flat level, `topix_mcw`, in ASAP7, in two speed grades from one RTL: 1.0 GHz and 1.2 GHz.

![floorplan](doc/floorplan.png)

Floorplan of the 1.0 GHz grade of release 2.1 (the 1.2 GHz grade has the same outline, macros and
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
| 2.1 | fed9a98 | 2.0 with every input registered at the block edge: leaf clock gates for the port-fed registers and the request queue's shown head | run release-2.1 (`runs/release_2_1.rst`) |

Releases 1.0, 1.1 and 2.0 stay buildable from their commits: `git worktree add ../topix-1.0 6cf5b66`
(or `abcf27e` for 1.1, `d305f49` for 2.0), link its `build/` to an empty folder, and run `make
signoff` there. At 6cf5b66 it
builds and signs off the 1.0 GHz layout; at abcf27e it rebuilds that layout, makes ECO 1 on it and
signs off the ECO's layout. Release 2.0 folds ECO 1 into the sources: `rtl/mcw_regs.sv` and
`design.json` carry the register, the testbench is release 1.1's (locked), and the ECO's patch and
configuration are gone from the build. The ECO flow (`flow/eco.tcl`, `scripts/eco_cone.py`,
`scripts/eco_frozen.py`) stays as the block's ECO flow for a later change (*Topix-MCW specification*,
Engineering changes).

Release 2.1 is commit fed9a98. Run release-2.1 cloned it into a new folder with an empty `build/`
and ran `make signoff` there at 8 threads a flow (92 minutes, exit status 0): both layouts were
rebuilt side by side, with the same bytes as the working layouts that the recorded figures come from,
and for each grade the sign-off command ended SIGNOFF PASS under the release bars (30 checks each,
the comparison with the recorded figures among them) and all eight own checks passed on the same
layout. `make views` then wrote and read both grades' hand-off views: the 1.0 GHz grade's port
budgets pass at all 1,704 ports, and the 1.2 GHz grade's stand open on 6 request inputs, at most
2.6 ps short (Status). Record: `runs/release_2_1.rst`, excerpts `runs/signoff/release_2_1_1g0.txt`
and `runs/signoff/release_2_1_1g2.txt`, closure paths `runs/release_2_1_paths.md`.

Commits after fed9a98 change only records and documents; a change to the design, its constraints or
its flow makes a new release with a run of its own.

## Targets and results

The figures come from run release-2.1, the clean rebuild of commit fed9a98 whose layouts are byte for
byte those whose figures runs record21-1g0 and record21-1g2 recorded, and from the own checks on those
layouts (`runs/release_2_1.rst`). Paths that touch the SRAM macros rest on their typical-only timing
views, so those figures are estimates.

| target | limit | 1.0 GHz grade | 1.2 GHz grade | from |
|---|---|---|---|---|
| core clock | 1.0 and 1.2 GHz | 1,000 ps | 833 ps (goal `period_clk_ns` <= 0.833) | sign-off `sdc`, `goals` |
| write rate, sustained workload | 1.0 cells/cycle | 1.000 | 1.000 | sign-off `bench` |
| read rate, sustained workload | 1.0 cells/cycle | 1.000 | 1.000 | sign-off `bench` |
| read request to egress bus | 6 cycles at most | 6 | 6 | sign-off `bench` |
| setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 | +55.3 ps in `func`, +97.1 ps in `shift` | +18.9 ps in `func`, +169.6 ps in `shift` | sign-off `slack` |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0, and no less than release 2.0's +9.0 / +9.8 ps | +13.0 ps (FF; +33.6 ps at SS) | +11.9 ps (FF; +30.6 ps at SS) | sign-off `slack` |
| port budgets (in ns, outside the block) | as specified | met at every port; the views' own bound met at all 1,704 ports | met at every port; the views' own bound misses 6 of 1,704 request inputs, at most 2.6 ps (open, below) | sign-off `slack`, `clocks`; `make views` |
| core clock skew | 80 ps | 31.5 ps at SS (own), 26.1 ps (sign-off) | 41.5 ps at SS (own), 42.9 ps (sign-off) | sign-off `clocks`, `make clock-skew` |
| static IR drop, macros at 2 and 1 mW | 2.5% per rail | 1.43% (VDD), 1.34% (VSS) | 1.67% (VDD), 1.57% (VSS) | sign-off `ir` |
| idle standard-cell power | 15% of full load | 11.84% random, 7.01% held | 10.57% random, 6.00% held (bench at 0.833 ns) | `make idle-power` |
| SLVT share | 32% at most | 0% | 2.0% (1,423 cells, moved by the threshold stage) | `make vt-share` |
| leakage, standard cells (TT, workload run) | (reported) | 18.4 uW | 46.3 uW | `make idle-power` |
| power, sustained workload (TT), macros included | (reported) | 90.3 mW (26.1 mW standard cells, own check) | 105.2 mW (32.5 mW standard cells, own check) | sign-off `power` |
| starting utilization | 52% +/- 1% | 52.1% at the floorplan, 58.5% routed | 52.4% at the floorplan, 59.8% routed | `make check-floorplan`, sign-off `placement` |
| standard-cell area at synthesis | 8,657 um2 in the fixed outline | 8,045.2 um2 | 8,167.4 um2 | synthesis |
| outline | 1.4:1; die at most 41,236 um2 | die 239.382 x 172.260 um = 41,235.94 um2 | the same | sign-off `goals` |
| planned size | about 50,000 cells | 49,804 at synthesis | 51,044 at synthesis | sign-off `size` |
| router markers | none | 0 | 0 | sign-off `routing`, `drc` |

## Status

Closed: release 2.1 is signed off in both grades. For each, `make signoff` rebuilt the layout, the
sign-off command passed under the release bars (30 checks; antenna, frozen, rebuilt and levels do
not apply) and all eight own checks passed: equivalence with the RTL, scan shift through all 12
chains, the four-state check after reset, idle power with idle inputs random and held (the bench at
the grade's period), clock skew at SS, TT and FF, the SLVT share, and the floorplan and scan check on
the floorplan and on the final layout. The four planted faults of each configuration made their
check fail. Every input of the block is registered at its edge (*Topix-MCW interface*, Input
registers at the block edge): the inputs that release 2.0 took into clock-gate enables at the top of
a subtree (`in_valid`, `req_valid`, `clr_valid`) now reach leaf gates beside their registers, and a
lone request is shown as its queue's head from the input register; every cycle at the ports is
release 2.0's, the locked bench passes with it, and a lone request still reads in 6 cycles. Against
release 2.0, the 1.2 GHz grade's views check went from 100 misses (worst -33.5 ps at `in_valid`) to
6 (worst -2.6 ps at `req_seq[88]`), and every clock-gate enable passes. The flow keeps the barred cells
barred (no SLVT or xp cell comes in before the threshold stage; `placement repair: 0 barred cells`
in each placement log). Hold at FF rose over release 2.0's in both grades.

`signoff/pending` holds one row, `views-1g2:budgets`, which names no sign-off configuration: the
1.2 GHz grade's hand-off views are not closed.

Open and known weaknesses:

- the 1.2 GHz grade's hand-off views miss the port budgets of our own views check
  (`scripts/check_budgets.py`, a bound that counts each budget from the latest register with the
  derate and no credit for the common clock path) on 6 of 1,704 inputs, worst -2.6 ps at
  `req_seq[88]`: request fields into the request input register, where the hold cells that the
  check's hold bound (from the earliest register) needs take the setup that its setup bound (from the
  latest) counts. Sign-off's own port budgets pass at every port. The attempts are recorded in
  `runs/release_2_1.rst`; the best seen was one miss (`rd_valid`, -1.1 ps) with settings that gave
  sign-off hold below release 2.0's, which the release does not give away
- the 1.2 GHz grade's setup margin is small: +18.9 ps at SS in sign-off; the threshold stage moved 1,465 (1,423 to SLVT, 42 to LVT)
  cells to a faster flavor, most to SLVT
- the repairs resize the leaf gates (their drive in the RTL sets only the first size), and clusters
  follow bit order while the pin placer does not order the ingress pins, so some leaf gates have a
  clock buffer below them (finding R21-3 of *Topix-MCW design review*); the views check of every
  enable passes with them
- two mutants survive the locked bench that earlier draws did not hold: the request gate's test
  enable inverted, which no port tells from the design, and a stuck bit of the discard merge, not
  analysed further (*Topix-MCW specification*, Verification)
- the figures of runs/signoff.csv for release 2.1 were written by runs with `--record --only
  size,placement,routing,power,slack` on the release's layouts; the bench, endpoint and exception
  figures are release 2.0's, and the release run compared all of them within 2%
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
constraints, macros and supplies, the floorplan and scan check, equivalence of the placed netlist with
the RTL, the scan shift simulation through every chain, the four-state check after reset and `signoff
run --early` on the placed DEF, and for the 1.2 GHz grade its own synthesis, placement, the placed
check, the floorplan and scan check and its early check. It took 867 s on a clean clone of commit fed9a98 at 8 threads, beside the layouts of a sign-off run.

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
