Topix-MCW integration notes
===========================

Topix-MCW (``topix_mcw``) is a hard block placed once for each 400G ingress pipe, 16 times in the
switch. These notes are for the pipe integrator. They list what is handed over and the rules that the
block's neighbours must keep. The ports and registers are specified in *Topix-MCW interface*, and the
design, floorplan and budgets in *Topix-MCW specification*.

Hand-off
--------

================ ==========================================================================================
view             content
================ ==========================================================================================
GDS              the routed block, merged with the standard-cell layouts
netlist          the scan-inserted Verilog netlist, with the SRAM macros as instances
abstract         LEF of the outline, pins, supply shapes and obstructions
Liberty          timing model of the block in ``func`` at SS (0.63 V, 100 C), TT and FF (0.77 V, 0 C)
SPEF             parasitics of the routed block, from the flow's extraction
SDC              constraints of the block in ``func`` and ``shift``
================ ==========================================================================================

The kit's memory macros have no layout, only an abstract and a typical timing model, so the GDS does
not contain the insides of the 12 macros. Timing against them carries
a 10% derate, and every timing figure that rests on them is an estimate. The outline is fixed at RTL
freeze: the die is 239.382 x 172.260 um around a core of 235.062 x 167.940 um.

``make views`` writes every view into ``build/views`` from the routed layout. Each timing model is
written in a session that loads only its own corner, and from constraints without the input driving
cell, which the model would otherwise count into every arc.

Resets and credits
------------------

The block's neighbours must keep these rules:

* The queue manager and the egress scheduler are reset with the core, from the same source as
  ``rst_n``. Each may release through its own synchronizer, and the three may leave reset up to
  sixteen cycles apart.
* ``rst_n`` and ``presetn`` stay low for at least 40 ns, with both clocks running.
* The scheduler starts with no request credits. The block pulses each ``req_credit[p]``
  ``REQ_DEPTH`` times, starting sixteen cycles after its core reset ends, and then once for every
  request that it takes. The scheduler holds the credits and sends a request on port p only while it
  holds a credit of that port.
* The block's descriptor credit count is 0 after the core reset. The queue manager grants its first
  descriptor credits no earlier than sixteen cycles after the reset ends and keeps at most 63
  outstanding.
* A port requests only packets that it owns and never discards a packet that it has requested.

Ports and budgets
-----------------

Every input and output is registered at the block's edge. A budget is the delay outside the block,
counted from the mean clock arrival at the block's registers, with minimum delays of zero, a
``BUFx2_ASAP7_75t_R`` driver and 5 fF of load. The Liberty model gives the block's clock insertion
delay for the chip's tree to balance.

========================== ======= ====== ============== ==============
ports                      edge    pins   input budget   output budget
========================== ======= ====== ============== ==============
ingress (``in_*``)         west    538    400 ps         400 ps
requests (``req_*``)       north   480    450 ps         450 ps
discards (``clr_*``)       north   46     450 ps         450 ps
descriptors (``desc_*``)   north   54     450 ps         450 ps
read data (``rd_*``)       east    530                   550 ps
APB                        south   83     4 ns           4 ns
test                       south   26     40% of shift   40% of shift
``clk``, ``rst_n``         north   2
========================== ======= ====== ============== ==============

``clk`` and ``rst_n`` (asynchronous) enter at the middle of the north edge, and the APB and test pins are grouped at
the west end of the south edge. Signals use M1 to M7, and M8 and M9 carry only the block's power grid.
The abstract gives the layer and shape of every pin.

Scan
----

The block has 12 scan chains of ``SDFH`` flops, on ``scan_in[k]`` and ``scan_out[k]``. Chains 0 to 10
shift on ``clk`` and chain 11 on ``pclk``. In ``shift`` both ``scan_en`` and ``test_mode`` are 1, both
clocks run at 100 MHz, and the scan ports are timed at 40% of the period. ``test_mode`` bypasses both
reset synchronizers, so the tester drives ``rst_n`` and ``presetn`` directly. The macros' enables are
held low in shift, so shifting leaves the memories unchanged. Chain 11 must not be joined to a chain
on ``clk`` through a lockup latch unless the two test clocks are in phase, because an offset between
them corrupts the joined chain.

Power
-----

The hand-off includes the idle-to-load figure, the ratio of idle to full-load standard-cell power,
taken from the activity of the idle run and of the sustained workload run on the routed netlist. Its
limit is 15%, and the routed layout of RTL freeze gives 11.50% at TT (3.02 mW idle against 26.24 mW,
run route-3). In the idle run every input whose valid is low carries random data, and the figure has
not been measured with the buses held. Static IR drop is at most 2.5% on each rail inside the block, with each 256x128 macro
modelled at 2 mW and each 1R1W macro at 1 mW. That is the block's own share, counted from its supply
pins, and the drop of the chip's grid above it adds to it.

Status
------

The block is signed off on run route-3, the layout of the RTL freeze at commit 92c7afb, whose whole
sign-off run passed at commit a24e5f1. The views that ``make views`` writes from that layout are the
ones handed over. Figures that rest on the macros' typical-only timing views are estimates.
