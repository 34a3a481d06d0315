release-1: release 1.0, a clean rebuild signed off under the release bars
==========================================================================

Commit 6cf5b66. The project was cloned into a new folder, its ``build/`` pointed at a new, empty
folder under the cache, and two commands ran there one after the other at a pinned thread count::

   make signoff THREADS=8
   make views THREADS=8

``make signoff`` rebuilt everything from the committed files (the platform's run-time copy,
synthesis, floorplan, placement, clock tree, routing, fill, GDS and pictures, about 5 minutes), ran
``signoff run signoff/topix_mcw.toml --release`` on that layout (30 minutes) and then the project's
own checks on the same build (27 minutes, 26 of them the idle power runs). It took 62 minutes and
ended with exit status 0: SIGNOFF PASS, and all eight own checks passed. ``make views`` then wrote
the hand-off views from the same routed layout and read each of them alone (35 seconds, exit
status 0). The excerpt of the sign-off report is ``signoff/release_1.txt``; the closure tables
below are in ``release_1_paths.md``, written from this run's timing reports by
``scripts/closure_paths.py``.

This run is release 1.0.

Sign-off under the release bars
-------------------------------

The command's release mode adds to a whole run: nothing may be open, so every row of
``signoff/pending`` counts as a failure; planted faults that the configuration marks for release
are planted too; and an extra bench no longer counts for the bench and mutant checks. It cannot be
combined with ``--only`` or with ``--record``. None of this fails for this block: there is no
pending row, no fault is marked for release (the four faults of the configuration were planted as in
every whole run, and each was seen to fail), and no extra bench is listed. Run route-3 was
given the same release run before this one (excerpt ``signoff/route_3_release.txt``) with the same
result, so no closure work came from the release bars.

Since the command refuses ``--record`` together with ``--release``, ``make signoff`` runs the release
mode and its ``record`` check compares the run's figures with ``runs/signoff.csv`` (22 of 22 within
their tolerances here), and ``make signoff-record`` writes that file in a plain whole run.

::

   PASS  slack        45 of 45 items passed, 216 s
   PASS  drc          3 of 3 items passed, 722 s
   PASS  ir           2 of 2 items passed, 779 s
   PASS  clocks       16 of 16 items passed, 1777 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       4 of 4 items passed, 30 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS topix_mcw: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The goals include the outline: ``die_area_um2`` is 41,235.94 um2 against the limit of 41,236.

The project's own checks
------------------------

Each line is the check's verdict line as ``build/own_checks/summary.txt`` of this run quotes it::

   equivalence: PASS on build/flow/results/asap7/topix_mcw/base/6_final.v, EQUIVALENT, 3476 of 3476 compare points, 635 outputs, 0 differences
   scan shift: PASS on build/flow/results/asap7/topix_mcw/base/6_final.v, 12 chains, 16230 flops, 19176 bits shifted and compared, macro enables: 3067 cycles checked, 0 with an enable not at 0 in 9 s
   xcheck: PASS on final, 3 seeds, 2199 core and 219 APB cycles checked after reset, 0 unknowns, in 2 s
   idle power: PASS, 11.50% of full load (limit 15%), the worse of 11.50% with random idle inputs and 5.48% with held ones, in 1567 s
   clock skew: PASS at SS, clk skew 32.0 ps (limit 80 ps), insertion clk 306.9 ps and pclk 168.9 ps
   clock skew: PASS at TT, clk skew 26.2 ps (limit 80 ps), insertion clk 219.6 ps and pclk 113.6 ps
   clock skew: PASS at FF, clk skew 23.4 ps (limit 80 ps), insertion clk 170.4 ps and pclk 82.9 ps
   vt share: PASS, SLVT 0.0% of 66016 cells (limit 32%)
   floorplan check: PASS at floorplan, 2 items
   floorplan check: PASS at final, 25 items
   own checks: PASS, 8 of 8 passed

The floorplan check reads utilization on the floorplan's database, and the outline, macros,
keep-outs, pin edges, chains and routing layers on the final layout.

The views
---------

``make views`` wrote the GDS, abstract, netlist, SPEF, both modes' hand-off constraints and a timing
view at SS, TT and FF, and its checks passed::

   timing_func_SS   setup 73.877 ps (flow 73.9), hold 26.040 ps (flow 26.0)
   timing_func_FF   setup 257.508 ps (flow 257.5), hold 8.566 ps (flow 8.6)
   timing_shift_SS  setup 138.121 ps (flow 138.1), hold 26.040 ps (flow 26.0)
   timing_shift_FF  setup 558.571 ps (flow 558.6), hold 8.566 ps (flow 8.6)
   verdict          views read alone: PASS (10 items, within 1 ps of the flow's final report)
   port budgets: PASS, 1704 ports leave their budgets

The sign-off run reads more setup than the views (86.2 against 73.9 ps at SS in ``func``), since it
extracts its own parasitics; the integration notes give the breakdown.

The rebuild against route-3
---------------------------

Every figure of route-3, the layout of commit 92c7afb built on another host, came out the same.

=============================== ============ ============
figure                          route-3      release-1
=============================== ============ ============
setup, SS, ``func`` (sign-off)  +86.2 ps     +86.2 ps
setup, SS, ``shift`` (sign-off) +148.0 ps    +148.0 ps
hold, FF (sign-off)             +7.2 ps      +7.2 ps
setup / hold, flow final report +73.9 / +8.6 +73.9 / +8.6
clock skew (sign-off)           33.9 ps      33.9 ps
clock skew, SS, all sinks       32.0 ps      32.0 ps
IR drop                         2.26%        2.26%
idle to load, random inputs     11.50%       11.50%
idle to load, held inputs       5.48%        5.48%
cells at synthesis              49,970       49,970
placed cells                    66,016       66,016
standard-cell area              10,746.1 um2 10,746.1 um2
router markers                  0            0
total power, workload           90.48 mW     90.48 mW
mutants killed, control         93.3%, 85.0% 93.3%, 85.0%
=============================== ============ ============

A second build of the same layout inputs in another folder gave a synthesized netlist, final
netlist, DEF, SPEF and database byte for byte the same as this run's, and a GDS that differs only in
the time stamps of the library and of its 239 structures. The three pictures in ``doc/`` are the
same bytes as this run's. No input of the layout is left uncommitted or unpinned.

Closure paths
-------------

The tables in ``release_1_paths.md`` give the five worst setup paths at SS in ``func`` and
``shift`` and the five worst hold paths at FF in both modes, from this run's reports.

Setup in ``func`` (+86.2 to +88.8 ps) is limited by two kinds of path inside one unit each. Four of
the five are the 32-bit event counters of the register block: an event's registered strobe, or a
count's low bit, ripples through the increment to bit 31 in 18 to 21 cells, with an OR5 as the
longest stage and no buffers on the way. The fifth is in the read arbiter, from one walker's sequence
number through the arbitration that picks the read's winner to another walker's loss count (23
cells, 27 ps in buffers).

Setup in ``shift`` (+148.0 to +165.7 ps) is led by the bound on the APB crossing: from the bridge's
held address (``hold_word``, on ``pclk``) through the register read multiplexer into the core's read
data register (``bus_rdata``, on ``clk``), against the 1,000 ps delay bound of the crossing. The
register block selects one of its 64 counter words of 32 bits by stages of OA332 and OA222 cells,
the longest at 78 to 98 ps.

Hold at FF (+7.2 to +9.8 ps, the same in both modes) is limited where little logic stands between a
launch and a capture: the request ports into the request queue of port 1 (``req_cells[13]`` and
``req_head[11]``, each behind a hold buffer), an APB address port into the bridge's held word
(``paddr[3]``), and a cell slice's write data register into the data pin of its SRAM macro, where
the macro's typical-only view is derated by 10%.

Exceptions
----------

The run counts 15 exceptions with 8,299 excepted endpoints, grouped here by the constraint that
makes them (the table in ``release_1_paths.md`` gives the line of each):

* Mode settings (4): ``scan_en`` and ``test_mode`` held at 0 in ``func`` and at 1 in ``shift``. They
  remove no path; they select the mode.
* Resets (3, in ``func``, 4 endpoints each): ``rst_n`` and ``presetn`` into the synchronizers' clear
  pins and, through the test bypass, into data pins, bounded at 1,000 ps, and no hold check from
  them. Both assert asynchronously and release through a synchronizer of their own clock.
* Clock crossings (8, four in each mode): delay bounds of 1,000 ps from ``pclk`` registers to ``clk``
  (2,037 endpoints) and from ``clk`` registers to ``pclk`` (35 in ``func``, 34 in ``shift``), and no
  hold check in either direction. The crossing words are held stable while the other side reads
  them, behind a synchronized request and acknowledge.

Every excepted endpoint lies between ``clk`` and ``pclk`` or behind a reset port; no exception
covers a path that starts and ends on one clock, so there is no multicycle or false path inside a
clock to prove.

Left unchecked
--------------

DRC covered the fixed sample of 87 of the die's 432 windows, as in every whole run; 53,174 markers
in 17 rules that stock blocks break too were not judged. The router's own check of the whole final
database found no violation. The three SRAM macros have typical-only timing views and no layout, so
every path that touches them, their 64.7 of the 90.5 mW of power, the IR drop and their part of DRC
and LVS rest on estimates.
