route-3: idle request queues off the free-running tree
======================================================

Commit 92c7afb (the RTL freeze), ``make layout``, ``make idle-power`` and the other own checks, then
the whole sign-off run ``make signoff``.

On route-2 the idle standard-cell power was 15.99% of full load, against the limit of 15%. A
breakdown of the idle window by instance showed where it went: 323 clock buffers of the
free-running tree were running and drew 2.2 mW of the 4.39 mW. They fed 351 clock gates and 328
flops, and 256 of those gates and 192 of those flops sat in the 16 request queues (a gate for each
FIFO entry, and the credit registers on the free clock). Each request queue now hangs its sixteen
entry gates below one store gate and puts its credit registers behind a gate of their own, which is
open only while credits are owed, the start count runs, a request is in flight or a pulse must be
cleared. An idle queue then shows the free-running tree four gate clock pins.

The idle run still drives random data on every input whose valid is low, and that stays, since
the interface does not promise a quiet bus when idle. The input port buffers (0.42 mW) and the hold
buffers (0.46 mW) toggle with that data, and the data pins of the stopped input registers see it
too. (The interface now leaves such inputs free, and the idle figure is measured both ways: with
every idle input held it is 5.48%, measured at commit b094553.)

============================================ ============ ============
idle window, TT, routed netlist              route-2      route-3
============================================ ============ ============
running clock buffers                        323 of 669   130 of 645
clock gates on the free-running tree         351          127
flops on the free-running tree               328          150
clock buffers                                2.196 mW     1.178 mW
clock gates                                  0.175 mW     0.062 mW
flops                                        0.929 mW     0.694 mW
standard cells, idle                         4.39 mW      3.02 mW
standard cells, sustained workload           27.45 mW     26.24 mW
idle to load                                 15.99%       11.50%
============================================ ============ ============

The breakdown by instance comes from a power report with ``-instances`` over the same dump and
parasitics as ``make idle-power``; it is not part of the project's scripts.

The layout kept its timing: the flow's final report reads setup +73.9 ps at SS and hold +8.6 ps at
FF, with no overflow at global route and no violation from the router. Skew of ``clk`` over all
16,184 sinks is 32.0 ps at SS, 26.2 at TT and 23.4 at FF (``make clock-skew``). Equivalence of the
routed netlist with the RTL, the scan shift through all 12 chains (now also checking that no macro
is enabled while ``scan_en`` is 1) and the four-state check pass on the routed netlist.

Whole sign-off run
------------------

``make signoff`` at commit a24e5f1, on the unchanged layout of 92c7afb, took 31 minutes and ended
SIGNOFF PASS with 28 checks passed and six that do not apply (frozen, antenna, rebuilt, levels,
faults and record).

::

   PASS  slack        45 of 45 items passed, 212 s
   PASS  routing      6 of 6 items passed, 566 s
   PASS  ir           2 of 2 items passed, 766 s
   PASS  clocks       16 of 16 items passed, 1861 s
   SIGNOFF PASS topix_mcw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============================= ============ ============
figure (sign-off)             route-1      route-3
============================= ============ ============
setup slack, SS, ``func``     +52.7 ps     +86.2 ps
hold slack, FF                +1.3 ps      +7.2 ps
clock skew                    --           33.9 ps
routing markers               246          0
IR drop                       2.26%        2.26%
total power, workload         91.4 mW      90.5 mW
mutants killed                --           93.3%, control 85.0%
============================= ============ ============

Left unchecked by this run: DRC covered 87 of the die's 432 windows, and 53,174 markers in rules
that stock blocks break too were not judged. Three more draws of 87 windows each (``signoff run
--only drc --seed 2``, ``3`` and ``4``) found no violation either, with 55,477, 55,785 and 57,281
unjudged markers; the draws may overlap. The macros' timing, power and IR drop rest on their
typical-only views and are estimates.

After this run the configuration gained three planted faults for the project's own checks (a router
marker in the final DRC report, SLVT names on every RVT cell, a macro write enable tied to
``scan_en``). A partial run, ``--only faults``, passed: each fault made its check fail, and each check
passed on a clean copy.

A second whole run, ``make signoff`` at commit 71fd872 on the same layout, took 37 minutes and ended
SIGNOFF PASS with 29 checks passed, the faults check among them. Its figures in ``signoff.csv`` are
the same as the first run's; ``signoff/route_3.txt`` is its excerpt.

At commit fc76ae2 the layout was given ``signoff run --release`` as well (excerpt in
``signoff/route_3_release.txt``): SIGNOFF PASS with 30 checks passed, the outline goal and the
comparison with the recorded figures among them. The release bars add no failure for this block.
