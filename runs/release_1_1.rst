ECO 1 and release 1.1: the FREE_CELLS_MIN register on the routed release-1.0 database
=====================================================================================

Two runs: eco-1, the whole sign-off run of the ECO's layout that wrote its figures into
``runs/signoff.csv``, and release-1.1, the clean rebuild whose ``make signoff`` signs off release 1.1.

The change
----------

``FREE_CELLS_MIN`` at 0x014 (*Topix-MCW interface*, Registers, Lowest free counts). The patch,
``eco/eco1.patch``, holds 509 changed lines: 36 added lines of RTL in ``mcw_regs`` (the register, its
clock gate, the read case and the decode of word 5), the reference model's bounds on the register, a
directed test (``+test=free_min``) that checks it at the ports cycle by cycle, the register in the
other tests' reads and writes, the unmapped-address check moved from 0x014 to 0x018, and the test's
line in the bench list. No port, pin, macro, clock or outline changes.

The patch of the routed database
--------------------------------

``scripts/eco_cone.py`` compared the release's synthesis netlist (49,970 cells) with the synthesis of
the patched RTL (49,965 cells). Of the registers that ``eco/eco1.mk`` names as touched by the
change, 19 have a changed input (``u_regs.bus_rdata`` bits 0 to 8 and 16 to 24 and ``u_regs.bus_err``,
each at D), and 19 are new (the 18 flops of ``u_regs.free_min`` and the clock gate
``u_regs.u_min_gate.u_icg``). Synthesis mapped 5,855 other registers' logic differently from the
release's synthesis although their RTL did not change; those are left as they are, and the
equivalence checks prove them. The patch copies 777 gates and creates 796 nets; its cones read
1,178 pins of registers, clock gates, macros and ports of the routed database.

The bounds of the ECO's goals in ``signoff/topix_mcw_eco1.toml`` follow from these counts:

================ ===== ======================================================================= ======
figure           bound derivation                                                              eco-1
================ ===== ======================================================================= ======
cells_added      876   the patch's 777 gates and 19 registers, and a tenth of those for repair 846
cells_removed    803   the gates of the routed netlist's fan-in cones of the 19 moved pins     579
cells_moved      0     no start cell may move                                                  0
cells_resized    0     no start cell may change size                                           0
nets_rerouted    4,028 the 1,974 nets that the patch creates or reads, the 1,974 nets of the   2,865
                       routed cones, and a tenth of the patch's cells for repair
================ ===== ======================================================================= ======

Of the 803 gates in the old cones, 579 fed only the moved pins and were removed; the rest also feed
registers that did not change. The ECO itself routed 2,167 nets again (``eco_nets.txt`` of the ECO's
results); sign-off counts 2,865 nets whose wiring differs from the release's, since the detailed router
also moves wires of neighbouring nets to make room.

The ECO (``flow/eco.tcl``)
--------------------------

From its log (``build/flow/logs/asap7/topix_mcw/eco1/6_0_eco.log``)::

   eco: 96135 filler and decap cells taken out
   eco: scan enable from u_regs.bus_err$_DFF_P_, clock from u_regs.u_read_gate.u_icg/CLK
   eco: 579 dead gates removed, 579 nets left empty and removed
   eco: 18 flops stitched into the chain ahead of g_slice\[0\].u_slice.read_data\[80\]$_DFF_P_
   eco: placed, before repair, setup -239.9 ps, hold 10.0 ps
   eco: placed, after repair, setup 51.2 ps, hold 10.0 ps
   eco: 846 cells added (796 by the patch, the rest by repair), 0 cells of the start moved
   eco: 2167 nets to route again
   eco: at global route, setup 51.1 ps, hold 10.1 ps

The synthesized decode of the new word drives 73 gates without a buffer, which left setup 240 ps short
at placement; repair of the new cells alone (50 buffers, and new cells resized) closed it. The
router ended with no violation, and its check of the final database, fill included, found none. The
ECO takes 15 seconds, its final report and GDS about a minute. Two runs of it on the same inputs wrote
the same DEF, byte for byte.

Sign-off of the ECO's layout (eco-1)
------------------------------------

The files of commit 3dac039 with the patch's RTL and an earlier state of its testbench (the final
patch adds checks to the testbench and the model only; the RTL part, and so the layout, is the same),
in the working build, whose release-1.0 database was unchanged (its DEF has the bytes of release-1's)::

   signoff run signoff/topix_mcw_eco1.toml --record

(via ``make signoff-record``, 35 minutes). It ended SIGNOFF PASS: 30 checks passed, and antenna,
rebuilt, levels and record did not apply (the run wrote 20 figures into ``runs/signoff.csv``, under
the configuration's name ``topix_mcw_eco1``, beside release 1.0's). ``frozen`` passed all seven items,
with ``frozen.except`` allowing the 579 removals and the 19 new cells on the clock tree; ``equiv``
proved the ECO's netlist equal to the patched RTL's synthesis, and ``rtl`` to the patched RTL.

Before and after
----------------

Release 1.0 from run release-1, release 1.1 from run eco-1 (sign-off figures) and from the own checks
on the same layout:

=================================== ============== ==============
figure                              release 1.0    release 1.1
=================================== ============== ==============
setup, ``func``, SS                 +86.2 ps       +86.2 ps
setup, ``shift``, SS                +148.0 ps      +132.2 ps
hold, FF (both modes)               +7.2 ps        +5.8 ps
clock skew, sign-off                33.9 ps        35.0 ps
clock skew, own check at SS         32.0 ps        34.4 ps
static IR drop                      2.26%          2.26%
idle power, random idle inputs      11.50%         11.50%
idle power, held idle inputs        5.48%          5.49%
cells at synthesis                  49,970         49,965
placed standard cells               66,016         66,283
standard-cell area                  10,746.1 um2   10,774.1 um2
router markers, sign-off DRC        0, 0           0, 0
power, sustained workload           90.48 mW       90.51 mW
mutants killed (all, control)       93.3%, 85%     93.3%, 85%
=================================== ============== ==============

The worst ``func`` setup path is still +86.2 ps (now ``g_pool[0].u_pool.free_count[0]`` to
``u_writer.claim_valid``, with ``u_regs.event_q[54]`` to ``u_regs.count[54][31]`` at +87.1 ps). The
worst ``shift`` setup paths are the ECO's new read cones, from ``u_apb_bridge.hold_word[9]`` to
``u_regs.bus_rdata`` under the 1 ns bound of the crossing, at +132.1 ps. The worst hold path is now
``g_slice[0].u_slice.write_data[0]`` into the cell macro of slice 0, bank 0, at +5.8 ps: the macro's
clock arrives 3 ps later (190 ps against 187 at FF) than in release 1.0, where that path had +8.2 ps.
The release's worst hold path (``req_cells[13]``, +7.2 ps) is no longer among the worst three.
Closure tables of the run: ``release_1_1_paths.md``, written by ``scripts/closure_paths.py``.

The own checks on the ECO's layout (``LAYOUT=eco1 scripts/own_checks.sh``) all passed: equivalence
with the patched RTL (3,479 of 3,479 compare points), scan shift through 12 chains with 16,248 flops
(18 more than release 1.0), the four-state check, idle power, clock skew at SS, TT and FF (34.4, 26.2
and 23.4 ps), SLVT 0.0% of 66,283 cells, and the floorplan and scan check at the floorplan and on the
final layout. ``make views`` on the ECO's layout wrote the views and read each alone within 1 ps of the
flow's final report, and all 1,704 budgeted ports kept their budgets.

What failed on the way
----------------------

- The first patch stopped its cones at any net of the routed database whose name an old net of the
  same structural signature had. Sign-off found 37 registers whose next state differed from the new
  synthesis and from the RTL, and the gate-level benches failed (wrong identifier bits, ``pslverr``
  on mapped reads). The layout flow's repair rebuilds logic between registers, so an inner net keeps
  its name but not its signal; the cones now stop only at register, clock gate and macro pins and at
  ports, which the patch names by the routed database's cell and pin.
- The new flops were first created under names with bare brackets, where the database escapes them;
  sign-off's extraction then gave 39 nets no or partial parasitics. They are now created with the
  database's escaped names.
- The first ECO session applied no list of barred cells, and repair used ``INVxp33``; it now bars the
  same cells as the flow after the clock tree.
- Repair inside the ECO first moved 5 start cells by one site; the start cells are now locked through
  repair as well as through legalisation.
- The clock gate as synthesized (``ICGx2``) drove its 18 flops with 99 ps of clock slew at SS, and the
  core skew at SS rose to 45.8 ps; as ``ICGx4`` the worst clock slew is 62.0 ps and the skew 34.4 ps.

Release 1.1 (release-1.1)
-------------------------

Commit abcf27e. The project was cloned into a new folder, its ``build/`` pointed at a new, empty
folder under the cache, and two commands ran there one after the other at a pinned thread count::

   make signoff THREADS=8
   make views THREADS=8

``make signoff`` rebuilt the release-1.0 layout from the committed files (about 5 minutes), made
ECO 1 on it (the patched copy, its synthesis, the patch, the ECO, the final report, GDS and pictures:
about 2 minutes), ran ``signoff run signoff/topix_mcw_eco1.toml --release`` on the ECO's layout
(32 minutes) and then the own checks on the same layout (29 minutes, 27 of them the idle power
runs). It took 68 minutes and ended with exit status 0::

   SIGNOFF PASS topix_mcw_eco1: 31 passed; not applicable: antenna, rebuilt, levels
   own checks: PASS, 8 of 8 passed on the eco1 layout
   make signoff: the command passed, the own checks passed on the eco1 layout

Every check of the command passed under the release bars, ``frozen`` (7 of 7, with the 579 removals
and 19 new cells on the tree allowed by its exceptions), the ECO's goals (9 of 9 with the bench and
outline goals) and ``record`` (22 of 22 within tolerance of eco-1's figures) among them. There is no
pending row and no fault is marked for release; the four faults of the configuration were planted and
each made its check fail. Excerpt: ``signoff/release_1_1.txt``.

The rebuild repeated the working build byte for byte: the release-1.0 database (``6_final`` DEF, netlist,
SPEF and odb) has the same bytes as release-1's, so ``make layout`` still rebuilds release 1.0
unchanged, and the ECO's ``6_1_fill.odb`` and its final DEF, netlist and SPEF have the same bytes as
those of eco-1. The generated ``[frozen]`` table of the build equals the committed one. Every figure of
the before-and-after table above came out the same.

The own checks' verdict lines, as ``build/own_checks_eco1/summary.txt`` of this run quotes them::

   equivalence: PASS on build/flow/results/asap7/topix_mcw/eco1/6_final.v, EQUIVALENT, 3479 of 3479 compare points, 635 outputs, 0 differences
   scan shift: PASS on build/flow/results/asap7/topix_mcw/eco1/6_final.v, 12 chains, 16248 flops, 19392 bits shifted and compared, macro enables: 3103 cycles checked, 0 with an enable not at 0 in 10 s
   xcheck: PASS on eco1_final, 3 seeds, 2199 core and 219 APB cycles checked after reset, 0 unknowns, in 1 s
   idle power: PASS, 11.50% of full load (limit 15%), the worse of 11.50% with random idle inputs and 5.49% with held ones, in 1606 s
   clock skew: PASS at SS, clk skew 34.4 ps (limit 80 ps), insertion clk 307.3 ps and pclk 169.0 ps
   clock skew: PASS at TT, clk skew 26.2 ps (limit 80 ps), insertion clk 219.9 ps and pclk 113.6 ps
   clock skew: PASS at FF, clk skew 23.4 ps (limit 80 ps), insertion clk 170.6 ps and pclk 82.9 ps
   vt share: PASS, SLVT 0.0% of 66283 cells (limit 32%)
   floorplan check: PASS at floorplan, 2 items
   floorplan check: PASS at final, 25 items

``make views`` then wrote the hand-off views of the ECO's layout and read each alone (exit status 0):
10 items within 1 ps of the flow's final report, and 1,704 ports within their budgets. Its
information line that quotes the recorded sign-off figures printed both configurations' figures run
together (``setup 86.286.2 ps``), since ``runs/signoff.csv`` now holds two; the line is not checked,
and ``scripts/read_views.sh`` now quotes only the figures of the layout's own configuration.

This run is release 1.1. CI on a clean clone of the same commit passed (10 steps, 665 seconds, with
the ECO configuration's lock, design and bench among them).
