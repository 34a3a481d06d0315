# Topix-MCW

Topix-MCW is the ingress multicast cell writer and buffer owner of one slice of a 6.4 Tb/s
shared-buffer switch. It takes 64-byte cells from a 400G ingress pipe, stores them in a 512-cell
buffer of eight 256x128 SRAM macros, chains the cells of each packet, and hands a descriptor to the
queue manager. The egress scheduler asks for packets on 16 per-port request queues, and the read port
walks each packet's chain at one cell per cycle, serving every port that waits on the same cell in one
read. A cell returns to the free pool when all ports that own it have read or discarded it. The block
is one flat level, `topix_mcw`, in ASAP7 at 1.0 GHz.

![floorplan](doc/floorplan.png)

Floorplan of run release-1, the layout of commit 6cf5b66, drawn by `make picture`
(`flow/picture.tcl`): the data macros in a row along the south edge, the link and bitmap macros in
the band above, the placed standard cells in grey and the pins on all four edges. The routed layout
and a map of its global routing congestion are beside it in `doc/`.

## Release

Release 1.0 is commit 6cf5b66. Run release-1 cloned it into a new folder with an empty `build/` and
ran `make signoff` there at 8 threads: the layout was rebuilt from the committed files, the sign-off
command ended SIGNOFF PASS under the release bars (`signoff run --release`, 30 checks passed, the
outline goal and the comparison with the recorded figures among them), and all eight of the
project's own checks passed in the same run. `make views` then wrote the hand-off views from the same
build and read each of them alone. Record: `runs/release_1.rst`, with the report excerpt in
`runs/signoff/release_1.txt` and the closure paths in `runs/release_1_paths.md`.

Commits after 6cf5b66 change only records and documents; a change to the design, its constraints or
its flow makes a new release with a run of its own.

## Targets and results

Figures come from run release-1 (commit 6cf5b66, above). Its layout is the same as that of run
route-3, the layout of the RTL freeze at commit 92c7afb: every figure below came out the same, and
the netlists, DEF and parasitics are the same bytes as a second build's. Paths that touch the SRAM
macros rest on their typical-only timing views, so those figures are estimates.

| target | limit | result | from |
|---|---|---|---|
| write rate, sustained workload | 1.0 cells/cycle | 1.000 | sign-off `bench` |
| read rate, sustained workload | 1.0 cells/cycle | 1.000 | sign-off `bench` |
| read request to egress bus | 6 cycles at most | 6, checked cycle by cycle | sign-off `bench` |
| setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 | +86.2 ps in `func`, +148.0 ps in `shift` | sign-off `slack` |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +7.2 ps (FF, both modes) | sign-off `slack` |
| core clock skew | 80 ps | 33.9 ps (sign-off); 32.0 ps at SS over all 16,184 flop and macro clock pins | sign-off `clocks`, `make clock-skew` |
| static IR drop, macros at 2 and 1 mW | 2.5% per rail | 2.26% | sign-off `ir` |
| idle standard-cell power | 15% of full load | 11.50% with random data on idle inputs (3.02 mW idle, 26.24 mW load, TT), 5.48% with idle inputs held | `make idle-power` |
| SLVT share | 32% at most | 0% (LVT 14.5%, RVT 85.5%) | `make vt-share` |
| starting utilization | 52% | 52.0% at the floorplan, 58.8% routed | `make check-floorplan`, sign-off `placement` |
| outline | 1.4:1; die at most 41,236 um2 | core 235.062 x 167.940 um, die 239.382 x 172.260 um = 41,235.94 um2 | `flow/outline.mk`, sign-off `goals` |
| planned size | about 50,000 cells | 49,970 at synthesis (`REQ_DEPTH` 17) | sign-off `size` |

## Status

Closed: the block is signed off at release 1.0. The release run (release-1) passed all 30 sign-off
checks that apply (lock, design, bench, coverage, mutants, gate simulation, size, equivalence, RTL
match, structure, crossings, placement, macros, grid, routing, power, IR drop, DRC, LVS, corners,
parasitics, slack and clocks in `func` and `shift` at SS, TT and FF, electrical, the constraints
(`sdc` and `constrained`), exceptions, goals, faults and the comparison with `runs/signoff.csv`);
frozen, antenna, rebuilt and levels do not apply. The project's own checks passed in the same run on
the routed layout: equivalence with the RTL, scan shift through all 12 chains with the macro enables
held low, the four-state check after reset, idle power with idle inputs random and held, clock skew
at SS, TT and FF, the SLVT share, and the floorplan and scan check on the floorplan and on the final
layout. The sign-off `faults` check plants four faults (a router marker in the final DRC report,
SLVT names on every RVT cell, a macro write enable tied to `scan_en`, a signal wire on M8) and sees
each make its check fail. No item is pending, so there is no `signoff/pending`.

RTL freeze is declared at commit 92c7afb, with the outline above fixed in `flow/outline.mk`. From
then on an RTL change needs a reason from a report, a review or a failing test, and CI runs coverage
with the bench and the mutants.

Open and known weaknesses:

- DRC runs on a sample of 87 of the die's 432 windows. The whole run and three more draws
  (`--only drc --seed 2`, `3` and `4`) found no violation; the draws may overlap, so part of the die
  is still unchecked, and the 53,000 to 57,000 markers in rules that stock blocks break too were not
  judged
- the SRAM macros have typical-only timing views and no layout, so their timing, power and IR drop
  are estimates, and DRC and LVS take them as their LEF pins
- a stalled port (finding R2 of *Topix-MCW design review*): once one bank holds only cells of a port that
  has stalled, the live ports run at 0.669 cells written and 0.331 read a cycle (the bench's `full`
  run); no claim can move a cell that is already written
- the sustained workload run reads 28 of its 4,430 cells twice (finding O1), where a lagging port
  reaches a cell after the leading ones were served; the read rate of 1.0 holds with them
- five mutants survive the RTL bench; the specification's verification section gives the reason for
  each, and the one that needs `scan_en` is covered by the scan shift simulation of the netlist

## Building and testing

The landing check, which `.ci/run` calls, is

    make ci

It runs the bench, coverage and the mutants through the sign-off command (`signoff run
signoff/topix_mcw.toml --only lock,design,bench,coverage,mutants`), synthesis and the layout flow
through placement, a check of the placed design against its constraints, macros and supplies, the
floorplan and scan check, equivalence of the placed netlist with the RTL, the scan shift simulation
through every chain, the four-state check after reset, and `signoff run --early` on the placed DEF.
It takes about 10 minutes on 8 threads.

`make signoff` builds the layout, runs the whole sign-off with the release bars (`signoff run
--release`) and then the project's own checks on the same build (`scripts/own_checks.sh`, which
writes each check's verdict line to `build/own_checks/summary.txt`); it fails when either part fails,
and says which. It takes about an hour on 8 threads and 36 GB. The command refuses `--record` together
with `--release`, so the release run compares its figures with the recorded ones in
`runs/signoff.csv`, and `make signoff-record` writes that file in a plain whole run. Other targets:
`make synth`, `make floorplan`, `make place`, `make timing-place`, `make layout` (clock tree,
routing, fill, GDS and the pictures; it stops if the router's check of the final database finds a
violation), `make views` (the hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and
SDC in `build/views`; it then reads each alone and checks the port budgets, and fails if one does
not read or timing differs from the flow's by more than 1 ps), `make own-checks`, each own check
alone (`make idle-power`, `make clock-skew`, `make vt-share`, `make equivalence-final`,
`make scan-shift-final`, `make xcheck-final`), `make outline` and `make model` (the Murphi models,
outside the landing check; needs Debian's `rumur`).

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
