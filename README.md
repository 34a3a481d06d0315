# Topix-MCW

Topix-MCW is the ingress multicast cell writer and buffer owner of one slice of a 6.4 Tb/s
shared-buffer switch. It takes 64-byte cells from a 400G ingress pipe, stores them in a 512-cell
buffer of eight 256x128 SRAM macros, chains the cells of each packet, and hands a descriptor to the
queue manager. The egress scheduler asks for packets on 16 per-port request queues, and the read port
walks each packet's chain at one cell per cycle, serving every port that waits on the same cell in one
read. A cell returns to the free pool when all ports that own it have read or discarded it. The block
is one flat level, `topix_mcw`, in ASAP7 at 1.0 GHz.

![floorplan](doc/floorplan.png)

Floorplan of run release-1, the layout of release 1.0, drawn by `make picture`
(`flow/picture.tcl`): the data macros in a row along the south edge, the link and bitmap macros in
the band above, the placed standard cells in grey and the pins on all four edges. The routed layout
and a map of its global routing congestion are beside it in `doc/`.

![ECO 1 cells](doc/eco1_cells.png)

The layout of release 1.1, drawn by `make eco-picture`: the cells that ECO 1 added (the register's
cones and flops, its clock gate) are highlighted on the placement of release 1.0, which the ECO kept.

## Release

| release | commit | what | run |
|---|---|---|---|
| 1.0 | 6cf5b66 | the block as specified | release-1 (`runs/release_1.rst`) |
| 1.1 | abcf27e | 1.0 with `FREE_CELLS_MIN`, made by ECO 1 on the routed 1.0 database | release-1.1 (`runs/release_1_1.rst`) |

Release 1.1 adds the register `FREE_CELLS_MIN` at 0x014, the lowest free count of each bank since
the core reset or the last write (*Topix-MCW interface*, Registers). It was made after hand-off, as a
functional ECO on the routed database of release 1.0: the RTL, testbench, constraints and layout
scripts of release 1.0 stay as they were, `make layout` still rebuilds the release-1.0 database
byte for byte, and the change is the patch `eco/eco1.patch` with the ECO script `flow/eco.tcl`
(*Topix-MCW specification*, Engineering changes). No port, pin, macro, clock or outline changed.

Release 1.1 is commit abcf27e. Run release-1.1 cloned it into a new folder with an empty `build/` and
ran `make signoff` there at 8 threads (68 minutes, exit status 0): the release-1.0 layout was rebuilt
with the same bytes as release-1's, ECO 1 was made on it, the sign-off command ended SIGNOFF PASS
under the release bars on the ECO's layout (31 checks passed, `frozen` against the release-1.0
database and the comparison with the recorded figures among them), and all eight own checks passed
on the same layout. `make views` then wrote and read the hand-off views of the ECO's layout. Record:
`runs/release_1_1.rst`, excerpt `runs/signoff/release_1_1.txt`, closure paths
`runs/release_1_1_paths.md`.

Commits after abcf27e change only records, documents and the information line of the views' check;
a change to the design, its constraints or its flow makes a new release with a run of its own.

## Targets and results

Figures of release 1.1 come from run eco-1, the whole sign-off run of the ECO's layout (the layout
of commit 3dac039's RTL, ECO and flow, which later commits keep; `runs/release_1_1.rst`), and from
the own checks on that layout; run release-1.1 at commit abcf27e rebuilt the same layout byte for byte
and gave the same figures. Release 1.0's figures, from run release-1, are beside them where they differ. Paths that
touch the SRAM macros rest on their typical-only timing views, so those figures are estimates.

| target | limit | release 1.1 | from |
|---|---|---|---|
| write rate, sustained workload | 1.0 cells/cycle | 1.000 | sign-off `bench` |
| read rate, sustained workload | 1.0 cells/cycle | 1.000 | sign-off `bench` |
| read request to egress bus | 6 cycles at most | 6, checked cycle by cycle | sign-off `bench` |
| setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 | +86.2 ps in `func`, +132.2 ps in `shift` (1.0: +148.0) | sign-off `slack` |
| hold at SS, TT and FF, 8 ps uncertainty | slack >= 0 | +5.8 ps (FF, both modes; 1.0: +7.2) | sign-off `slack` |
| core clock skew | 80 ps | 35.0 ps (sign-off; 1.0: 33.9); 34.4 ps at SS over all 16,202 flop and macro clock pins | sign-off `clocks`, `make clock-skew` |
| static IR drop, macros at 2 and 1 mW | 2.5% per rail | 2.26% | sign-off `ir` |
| idle standard-cell power | 15% of full load | 11.50% with random data on idle inputs, 5.49% with idle inputs held (1.0: 5.48%) | `make idle-power` |
| SLVT share | 32% at most | 0% | `make vt-share` |
| starting utilization | 52% | 52.0% at the floorplan, 58.9% routed (1.0: 58.8%) | `make check-floorplan`, sign-off `placement` |
| outline | 1.4:1; die at most 41,236 um2 | core 235.062 x 167.940 um, die 239.382 x 172.260 um = 41,235.94 um2 | `flow/outline.mk`, sign-off `goals` |
| planned size | about 50,000 cells | 49,965 at synthesis of the patched RTL (1.0: 49,970) | sign-off `size` |
| ECO 1 against release 1.0 | goals of `signoff/topix_mcw_eco1.toml` | 846 cells added, 579 removed, none moved or resized, 2,865 nets rerouted | sign-off `frozen`, `goals` |

## Status

Closed: release 1.1 is signed off. `make signoff` rebuilt the release-1.0 layout, made ECO 1 on it,
and on the ECO's layout the sign-off command passed under the release bars (31 checks passed; antenna,
rebuilt and levels do not apply) and all eight own checks passed: equivalence with the patched RTL,
scan shift through all 12 chains with the 18 new flops in them, the four-state check after reset,
idle power with idle inputs random and held, clock skew at SS, TT and FF, the SLVT share, and the
floorplan and scan check on the floorplan and on the final layout. The `frozen` check compared the
ECO's layout with the release-1.0 database and passed: ports, pins, pin order, outline, placement and
clock tree are kept, with the 579 removed gates and the 19 new cells on the clock tree listed as its
exceptions. The four planted faults of the configuration each made their check fail. No item is
pending, so there is no `signoff/pending`. Release 1.0 stays signed off by `make signoff-base`.

Open and known weaknesses:

- DRC runs on a sample of 87 of the die's 432 windows; the rest of the die is unchecked by the deck,
  and the 53,000 to 57,000 markers in rules that stock blocks break too were not judged
- the SRAM macros have typical-only timing views and no layout, so their timing, power and IR drop
  are estimates, and DRC and LVS take them as their LEF pins
- a stalled port (finding R2 of *Topix-MCW design review*): once one bank holds only cells of a port
  that has stalled, the live ports run at 0.669 cells written and 0.331 read a cycle (the bench's
  `full` run); no claim can move a cell that is already written
- the sustained workload run reads 28 of its 4,430 cells twice (finding O1), where a lagging port
  reaches a cell after the leading ones were served; the read rate of 1.0 holds with them
- five mutants of release 1.0 survive the RTL bench; the specification's verification section gives
  the reason for each, and the one that needs `scan_en` is covered by the scan shift simulation of
  the netlist
- the sign-off mutant draw held no mutant in the register of release 1.1; of a probe of 22 mutants
  of it, two survive that no legal stimulus tells from the design (a fall test of `<=`, which only
  opens its clock gate more often, and a reset value above 256, which reads as 256), and the bench
  sees some same-cycle cases of the register only in part (*Topix-MCW specification*, Verification)
- ECO 1 cost the worst hold path 1.4 ps: the cell macro of slice 0, bank 0, now takes its clock
  3 ps later at FF, and its write-data path keeps +5.8 ps
- the changed registers of an ECO are named by hand (`eco/eco1.mk`); a register that the change
  touches and that is not named keeps its old logic, which only the equivalence checks would show

## Building and testing

The landing check, which `.ci/run` calls, is

    make ci

It runs the bench, coverage and the mutants through the sign-off command (`signoff run
signoff/topix_mcw.toml --only lock,design,bench,coverage,mutants`), the lock, design and bench of the
ECO configuration on the patched copy (`make eco-bench`), synthesis and the layout flow
through placement, a check of the placed design against its constraints, macros and supplies, the
floorplan and scan check, equivalence of the placed netlist with the RTL, the scan shift simulation
through every chain, the four-state check after reset, and `signoff run --early` on the placed DEF.
It takes about 10 minutes on 8 threads.

`make signoff` signs off the current release, 1.1: it builds the release-1.0 layout, makes ECO 1 on
it (`make eco-layout`: the patched copy of the sources, its synthesis, the patch of the database, the
ECO, the final report, GDS and pictures), runs the whole sign-off of the ECO's layout with the release
bars (`signoff run signoff/topix_mcw_eco1.toml --release`) and then the project's own checks on the
same layout (`LAYOUT=eco1 scripts/own_checks.sh`, verdicts in `build/own_checks_eco1/summary.txt`);
it fails when either part fails, and says which. It takes about 70 minutes on 8 threads and 36 GB.
`make signoff-base` does the same for the release-1.0 layout with `signoff/topix_mcw.toml` (verdicts in
`build/own_checks/summary.txt`). The command refuses `--record` together with `--release`, so each
release run compares its figures with the recorded ones in `runs/signoff.csv`, and `make
signoff-record` and `make signoff-base-record` write them in a plain whole run. Other targets:
`make synth`, `make floorplan`, `make place`, `make timing-place`, `make layout` (clock tree,
routing, fill, GDS and the pictures of release 1.0; it stops if the router's check of the final
database finds a violation), `make eco-src`, `make eco-synth`, `make eco`, `make eco-final`,
`make eco-gds`, `make eco-frozen` (writes the ECO's `[frozen]` table, which the final stage checks),
`make eco-bench` (the ECO configuration's lock, design and bench), `make views` (the hand-off views of
the ECO's layout: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC in `build/views_eco1`; it
then reads each alone and checks the port budgets, and fails if one does not read or timing differs
from the flow's by more than 1 ps; `VIEWS_LAYOUT=base` gives release 1.0's), `make own-checks`, each
own check alone (`make idle-power`, `make clock-skew`, `make vt-share`, `make equivalence-final`,
`make scan-shift-final`, `make xcheck-final`, each on `LAYOUT=eco1` or on the release-1.0 layout by
default), `make outline` and `make model` (the Murphi models, outside the landing check; needs
Debian's `rumur`).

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
