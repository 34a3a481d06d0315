Topix-MCW integration notes
===========================

Topix-MCW (``topix_mcw``) is a hard block placed once for each 400G ingress pipe, 16 times in the
switch. These notes are for the pipe integrator. They list what is handed over and the rules that the
block's neighbours must keep. The ports and registers are specified in *Topix-MCW interface*, and the
design, floorplan and budgets in *Topix-MCW specification*.

Speed grades
------------

From release 2.0 the block comes in two speed grades from one RTL, each with its own layout in the
same outline, with the same pins and macros: 1.0 GHz and 1.2 GHz (*Topix-MCW specification*, Speed
grades). ``make views`` writes each grade's views into its own folder (``build/views`` and
``build/1g2/views``). The figures below come from the own checks and the views checks of the layouts
that run release-2.1 rebuilt (``runs/release_2_1.rst``); the sections after this one describe
the views of release 1.0's layout (run route-3) and still hold for both grades in kind.

From release 2.1 every input is registered at the block edge (*Topix-MCW interface*, Input registers
at the block edge): no input reaches a clock gate at the top of a subtree, so the input budgets no
longer pay for a gate reached early in the tree. Against release 2.0 the mean insertion delay of
``clk`` at SS changed from 319.7 to 317.4 ps (1.0 GHz) and from 318.7 to 301.4 ps (1.2 GHz).

============================================ ========================= =========================
figure                                       1.0 GHz grade             1.2 GHz grade
============================================ ========================= =========================
core clock period in ``func``                1,000 ps                  833 ps
``clk`` insertion delay, mean, SS / TT / FF  317.4 / 227.1 / 176.0 ps  301.4 / 216.8 / 169.4 ps
``clk`` skew at SS / TT / FF                 31.5 / 18.7 / 20.2 ps     41.5 / 35.4 / 32.1 ps
``pclk`` insertion delay, SS                 149.8 ps                  189.4 ps
standard-cell power, sustained workload (TT) 26.10 mW                  32.5 mW
standard-cell power, idle, random / held     3.09 / 1.83 mW            3.44 / 1.95 mW
idle to full load, random / held             11.84% / 7.01%            10.57% / 6.00%
standard-cell leakage (TT, workload run)     18.4 uW                   46.3 uW
SLVT cells                                   0                         1,423 (2.0%)
============================================ ========================= =========================

The worst setup margin of each group of ports in the views' budget check (``make views``, a bound
below the netlist's port slack; inputs from the slow model, outputs likewise), against release 2.0:

=========== ==== ======================= =======================
ports       dir  1.0 GHz grade           1.2 GHz grade
=========== ==== ======================= =======================
ingress     in   +108.3 ps (2.0: +75.3)  +23.0 ps (2.0: -33.5)
ingress     out  +173.0 ps (2.0: +55.0)  +32.0 ps (2.0: +82.9)
requests    in   +102.0 ps (2.0: +12.3)  -2.6 ps (2.0: -26.5)
requests    out  +91.0 ps (2.0: +58.6)   +0.4 ps (2.0: +16.3)
discards    in   +157.2 ps (2.0: +131.6) +2.5 ps (2.0: -0.0)
discards    out  +162.1 ps (2.0: +126.6) +12.9 ps (2.0: +43.9)
descriptors in   +215.9 ps (2.0: +175.4) +45.5 ps (2.0: +40.7)
descriptors out  +137.6 ps (2.0: +58.8)  +4.5 ps (2.0: +50.1)
read data   out  +84.5 ps (2.0: +34.7)   +3.7 ps (2.0: +7.9)
=========== ==== ======================= =======================

In the 1.2 GHz grade the check misses 6 of 1,704 inputs, request fields into the request input
registers, by at most 2.6 ps; every input that drives a clock-gate enable passes. The block's own flat
timing with its parasitics meets every port budget in both grades (the sign-off command's ``slack``
and ``clocks``), so an integrator who times the block flat, or with the hand-off SPEF and netlist,
sees the budgets met; one who times it from the Liberty views alone, with the 5% derate on the whole
tree and no credit for the common clock path, sees those six inputs short by up to 2.6 ps.

Portrait derivative (release 2.5)
---------------------------------

From release 2.5 the block also comes as the portrait derivative, for a slot that is taller than it
is wide (*Topix-MCW specification*, Portrait derivative (release 2.5)). It is the 1.0 GHz grade's RTL,
netlist, constraints and port budgets in another outline, so its function, registers, ``ID``
(0x4D435702), latency and budgets are those of the 1.0 GHz grade. A slot that is 1.4:1 east-west
takes the landscape layout of either speed grade; a slot that is 1:1.4 north-south, with the adjacent
pipe west, the crossbar east, the egress scheduler and the queue manager north and APB and test south,
takes the derivative. ``make views`` writes its views into ``build/portrait/views``.

============================ ==================================== ====================================
item                         landscape (both speed grades)        portrait derivative (1.0 GHz)
============================ ==================================== ====================================
die                          239.382 x 172.260 um, 41,235.9 um2   171.558 x 240.030 um, 41,179.1 um2
core                         235.062 x 167.940 um                 167.238 x 235.710 um
pin margin                   2.16 um                              2.16 um
data macros                  one row on the south edge            two rows at the south, 2 x 4
============================ ==================================== ====================================

The derivative's pins, from the south-west corner of its die (trial p25-5's layout; the pin
placer puts each pin beside its register, so the order inside an edge is not by bit):

========= ============================================= ====== ================================= ==========
edge      ports                                         pins   extent (um)                       layers
========= ============================================= ====== ================================= ==========
west      ingress (``in_*``)                            538    y 2.32 to 206.99                  M4, M6
north     descriptors (``desc_*``)                      54     x 12.40 to 31.88                  M5, M7
north     discards (``clr_*``)                          46     x 33.42 to 66.44                  M5, M7
north     requests (``req_*``)                          480    x 33.04 to 157.55                 M5, M7
north     ``clk``, ``rst_n``                            2      x 82.86 and 82.83                 M5, M7
east      read data (``rd_*``)                          530    y 42.83 to 210.19                 M4, M6
south     APB                                           83     x 0.78 to 44.84                   M5, M7
south     test (``scan_*``, ``test_mode``)              26     x 2.80 to 45.42                   M5, M7
========= ============================================= ====== ================================= ==========

The supply pins are the M9 straps, 8 for ``VDD`` at x = 5.96 + 21.6 k um and 8 for ``VSS`` at
x = 3.36 + 21.6 k um (k = 0 to 7), each 1.6 um wide and running north to south over the whole core
(y 2.151 to 237.879 um).

The derivative's figures come from run record25-portrait (the sign-off command), its own checks and
``make views-grade GRADE=portrait`` on the same layout, which runs release-2.5a and release-2.5b rebuilt
with the same bytes (``runs/release_2_5.rst``); the 1.0 GHz grade's are release 2.4's, which release 2.5 keeps.

============================================ ========================= =========================
figure                                       portrait derivative       1.0 GHz grade
============================================ ========================= =========================
``clk`` insertion delay, mean, SS / TT / FF  339.2 / 244.6 / 190.9 ps  323.0 / 228.5 / 175.0 ps
``clk`` skew at SS / TT / FF                 33.4 / 27.5 / 25.8 ps     38.4 / 29.6 / 25.3 ps
``pclk`` insertion delay, SS                 139.0 ps                  169.1 ps
standard-cell power, sustained workload (TT) 21.60 mW                  22.68 mW
idle to full load, random / held             14.13% / 8.25%            13.13% / 7.79%
static IR drop, VDD / VSS                    1.53% / 1.62%             1.44% / 1.34%
============================================ ========================= =========================

The derivative's views are those of the landscape block in kind: the abstract reads as a ``BLOCK`` of
171.558 x 240.030 um with 1,759 signal pins and two supply pins, each timing view alone has the same
1,759 ports and 1,083 setup, 1,081 hold and 1,294 clock-to-output arcs, and the netlist with its SPEF
and each mode's hand-off constraints gives the flow's final figures within 1 ps. Every port leaves
its budget; the worst margin of each group in the views' check:

=========== === ===== ====== ============= =============
interface   dir ports budget worst setup   worst hold
=========== === ===== ====== ============= =============
ingress     in  537   400 ps 78.1 ps       14.2 ps
ingress     out 1     400 ps 138.4 ps      28.4 ps
requests    in  464   450 ps 82.5 ps       16.4 ps
requests    out 16    450 ps 104.5 ps      10.2 ps
discards    in  45    450 ps 125.1 ps      16.3 ps
discards    out 1     450 ps 164.0 ps      16.5 ps
descriptors in  1     450 ps 202.1 ps      22.0 ps
descriptors out 53    450 ps 144.3 ps      14.9 ps
read data   out 530   550 ps 88.1 ps       8.5 ps
APB         in  22    4 ns   5641.2 ps     21.7 ps
APB         out 34    4 ns   5663.0 ps     48.4 ps
=========== === ===== ====== ============= =============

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
SDC              constraints of the block in ``func`` and ``shift``, with concrete values
================ ==========================================================================================

The kit's memory macros have no layout, only an abstract and a typical timing model, so the GDS does
not contain the insides of the 12 macros. Timing against them carries
a 10% derate, and every timing figure that rests on them is an estimate. The outline is fixed at RTL
freeze: the die is 239.382 x 172.260 um around a core of 235.062 x 167.940 um.

``make views`` writes every view into ``build/views`` from the routed layout. Each timing model is
written in a session that loads only its own corner, and from constraints without the input driving
cell, which the model would otherwise count into every arc.

Hand-off constraints and timing views
-------------------------------------

The hand-off constraints (``topix_mcw_func.sdc`` and ``topix_mcw_shift.sdc``) are written by
``make views`` from the routed layout and stand alone: they source no file and name no installed
path, and a timer that reads them with the netlist and the SPEF gives the flow's own figures. Each
file says in its first lines that it is generated, and from which commit.

Our own constraints count every port budget from the mean clock arrival at the block's registers,
which is known only once the tree is built. The hand-off constraints give the same budget as a
plain number, counted from the clock pin of one register, the one nearest the mean arrival at SS,
FF and TT together::

   set_input_delay 400.0000 -clock [get_clocks {clk}] -max -add_delay \
     -reference_pin [get_pins {g_queue[1].u_queue.request[0]$_DFF_P_/CLK}] [get_ports {in_data[0]}]

The reference registers are ``g_queue[1].u_queue.request[0]`` for ``clk`` and
``u_apb_bridge.bus_wdata[0]`` for ``pclk``. The budgets themselves are the specification's:

========================== ============== ============== ===========
ports                      input budget   output budget  clock
========================== ============== ============== ===========
ingress (``in_*``)         400 ps         400 ps         ``clk``
requests (``req_*``)       450 ps         450 ps         ``clk``
discards (``clr_*``)       450 ps         450 ps         ``clk``
descriptors (``desc_*``)   450 ps         450 ps         ``clk``
read data (``rd_*``)                      550 ps         ``clk``
APB                        4 ns           4 ns           ``pclk``
========================== ============== ============== ===========

Minimum delays are zero. The outside driver (``BUFx2_ASAP7_75t_R`` on every input, the clocks too)
and the 5 fF load stay in the hand-off constraints, because hold at the inputs depends on them. Read
without the driver, the netlist misses hold at the inputs by 16 ps at SS and 9 ps at FF.
The Liberty views are written from the same constraints without the driver, which the model would
otherwise count into every arc.

With on-chip variation, our timer counts an input budget from the reference register's late arrival
for setup and its early arrival for hold, and an output budget from its early arrival with credit for
the common clock path. Timers differ here. The sign-off command's timer takes the late arrival of
the reference register for output setup, which gives ``rd_data[13]`` 23 ps more slack at FF (273.5
against 250.5 ps on the same parasitics). An integrator who times the block from the hand-off
constraints should expect differences of that size on port paths.

The Liberty views carry no on-chip variation. Their clock-to-output and clock tree arcs match the
netlist without derates exactly (``clr_ready`` 625.5 ps late at SS in both), so a chip timer that
derates the block's cell delays by 5% gets the block's own figures. Setup and hold arcs are timing
checks, which a timer does not derate, so the block's internal input paths enter the chip's timing
without their 5%. The table below allows for that.

Ports against their budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` checks every port of the six interfaces against its budget, from the timing views
alone. The slow view gives the setup arcs of the inputs and the clock-to-output arcs of the
outputs, and the fast view the hold arcs, all looked up with the specification's driver and load.
The block's share of a setup path must leave the outside budget and the 30 ps of uncertainty within
the period, and hold must leave 8 ps. The check applies the 5% derates itself and counts from the
earliest or latest register of the tree (276.6 to 329.0 ps at SS and 153.1 to 186.0 ps at FF for
``clk``), so its margins are a bound that reads 0.3 to 70 ps below the netlist's port slack at the 16
ports compared. The 25 APB inputs that nothing reads (``paddr[1:0]``, ``penable``, ``pwdata[31:10]``)
have no arc and no budget to keep.

The worst port of each group, from the views of run route-3:

=========== === ===== ====== ================= ========= ================= =======
interface   dir ports budget worst setup       margin    worst hold        margin
=========== === ===== ====== ================= ========= ================= =======
ingress     in  537   400 ps ``in_valid``      58.0 ps   ``in_data[271]``  10.4 ps
ingress     out 1     400 ps ``in_ready``      143.1 ps  ``in_ready``      31.9 ps
requests    in  464   450 ps ``req_valid[3]``  36.6 ps   ``req_cells[13]`` 1.5 ps
requests    out 16    450 ps ``req_credit[6]`` 84.2 ps   ``req_credit[9]`` 20.7 ps
discards    in  45    450 ps ``clr_valid``     121.6 ps  ``clr_seq[4]``    13.2 ps
discards    out 1     450 ps ``clr_ready``     119.5 ps  ``clr_ready``     27.3 ps
descriptors in  1     450 ps ``desc_credit``   218.5 ps  ``desc_credit``   21.0 ps
descriptors out 53    450 ps ``desc_valid``    114.7 ps  ``desc_valid``    15.3 ps
read data   out 530   550 ps ``rd_data[262]``  74.6 ps   ``rd_data[463]``  22.8 ps
APB         in  22    4 ns   ``psel``          5563.2 ps ``paddr[3]``      9.4 ps
APB         out 34    4 ns   ``prdata[1]``     5645.5 ps ``pslverr``       44.5 ps
=========== === ===== ====== ================= ========= ================= =======

The netlist itself, read with the hand-off constraints, gives these ports more: ``in_valid`` 124.9 ps
of setup, ``req_valid[3]`` 106.4 ps, ``rd_data[262]`` 110.5 ps, and ``req_cells[13]`` 8.6 ps of hold
at FF. Every figure here rests on the macros' typical-only views and is an estimate.

Views read alone
~~~~~~~~~~~~~~~~

``make views`` also reads every view in a fresh session that loads only the kit, the macros' views
and the views themselves, one corner a session. The abstract reads with the technology LEF (a
``BLOCK`` of 239.382 x 172.260 um with 1,759 signal pins and two supply pins), and each timing view
alone has the same 1,759 ports with 1,083 setup, 1,081 hold and 1,294 clock-to-output arcs. The netlist
with its SPEF and each mode's hand-off constraints gives the figures of the flow's final report
within 1 ps, and the check fails otherwise. Every loaded net is annotated.

=============================== ============ ============ =============
figure                          views        final report sign-off
=============================== ============ ============ =============
setup, ``func``, SS             73.9 ps      73.9 ps      86.2 ps
hold, ``func``, SS              26.0 ps      26.0 ps      20.6 ps
setup, ``func``, FF             257.5 ps     257.5 ps     273.5 ps
hold, ``func``, FF              8.6 ps       8.6 ps       7.2 ps
setup, ``shift``, SS            138.1 ps     138.1 ps     148.0 ps
hold, ``shift``, SS             26.0 ps      26.0 ps      20.6 ps
setup, ``shift``, FF            558.6 ps     558.6 ps     566.3 ps
hold, ``shift``, FF             8.6 ps       8.6 ps       7.2 ps
=============================== ============ ============ =============

The layout is run route-3. The views and both checks were made by ``make views`` on that layout
with the scripts of commit e4f35f4, the final report by the flow at commit 92c7afb, and the sign-off
figures by the whole sign-off runs of route-3 (commits a24e5f1 and 71fd872, which gave the same
figures). Release-1 repeated all three on a clean rebuild at commit 6cf5b66 with the same figures.

The sign-off command extracts its own parasitics. Its SPEF holds 78.5 pF of wire capacitance against
85.7 pF in the flow's, with about the same resistance, and with it the worst setup path at SS
(``u_regs.event_q[54]`` to ``u_regs.count[54][31]``) gains 11.6 ps. It also chooses the reference
register at each corner on its own, where the flow chooses one for all three, and on the worst hold
path (``req_cells[13]`` into ``g_queue[1].u_queue.request[14]``) its choice costs 4.5 ps at SS and
1.0 ps at FF. Read with the sign-off SPEF and its reference registers, the views give 84.6 ps of
setup and 20.6 ps of hold at SS, and 7.2 ps of hold at FF. The rest of the setup difference (1.6 ps at SS) and the
FF setup difference come from the two timers, as described above.

Resets and credits
------------------

The block's neighbours must keep these rules:

* The queue manager and the egress scheduler are reset with the core, from the same source as
  ``rst_n``. Each may release through its own synchronizer, and the three may leave reset up to
  twelve cycles apart.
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

Clocks
------

``clk`` and ``pclk`` each have their own tree inside the block, and the Liberty models carry its
insertion delay in every arc. The chip's tree balances against the mean insertion delay below: the
arrival of the rising edge at each register and macro clock pin, midway between early and late, from
the clock skew check (``make clock-skew``, one corner a session) on the routed layout of run route-3.

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - SS 0.63 V 100 C
     - TT 0.70 V 25 C
     - FF 0.77 V 0 C
   * - ``clk``
     - 16,184, 12 of them macro pins
     - 306.9 ps (292.9 to 324.9)
     - 219.6 ps (209.0 to 235.2)
     - 170.4 ps (160.8 to 184.2)
   * - ``pclk``
     - 62
     - 168.9 ps (156.9 to 170.6)
     - 113.6 ps (104.6 to 115.6)
     - 82.9 ps (75.5 to 85.2)

The spread of ``clk`` at its sinks is 32.0, 26.2 and 23.4 ps at SS, TT and FF, against the
specification's 80 ps.

Scan
----

The block has 12 scan chains of ``SDFH`` flops, on ``scan_in[k]`` and ``scan_out[k]``. Chains 0 to 10
shift on ``clk`` and chain 11 on ``pclk``. In ``shift`` both ``scan_en`` and ``test_mode`` are 1, both
clocks run at 100 MHz, and the scan ports are timed at 40% of the period. ``test_mode`` bypasses both
reset synchronizers, so the tester drives ``rst_n`` and ``presetn`` directly. The macros' enables are
held low in shift, so shifting leaves the memories unchanged. Chain 11 must not be joined to a chain
on ``clk`` through a lockup latch unless the two test clocks are in phase, because an offset between
them corrupts the joined chain.

The chains, as traced and shifted on the routed netlist of run route-3 (``make scan-shift-final``):
chains 0 to 10 hold 1,470 flops each and chain 11 holds the 60 flops of the APB side, 16,230 in all.
No chain inverts: the bit shifted in on ``scan_in[k]`` leaves ``scan_out[k]`` with the same value,
1,470 (or 60) ``clk`` (or ``pclk``) cycles later. All scan ports are on the south edge, on M5 or M7,
in this order from the west corner (x is the pin's offset from the die's west edge):

=========== ================================================================================
x (um)      pins, west to east
=========== ================================================================================
3 to 61     ``scan_in[0]`` 3.3, ``scan_in[1]`` 17.3, ``scan_in[2]`` 45.8, ``scan_in[11]`` 49.8,
            ``scan_in[3]`` 60.2
81 to 92    ``test_mode`` 80.7, ``scan_in[4]`` 91.5
93 to 94    ``scan_out[0]`` 92.7, ``scan_out[10]`` 92.8, ``scan_out[11]`` 92.8, ``scan_out[1]`` 92.9,
            ``scan_out[2]`` 92.9, ``scan_out[4]`` 93.0, ``scan_out[3]`` 93.1, ``scan_out[5]`` 93.1,
            ``scan_out[6]`` 93.4, ``scan_out[7]`` 94.0, ``scan_out[8]`` 94.1, ``scan_out[9]`` 94.2
95 to 96    ``scan_en`` 95.4, ``scan_in[8]`` 95.4, ``scan_in[7]`` 95.5, ``scan_in[6]`` 95.5,
            ``scan_in[5]`` 95.6, ``scan_in[9]`` 95.6, ``scan_in[10]`` 95.7
=========== ================================================================================

The abstract gives each pin's exact shape and layer.

Spare cells and the revision field
----------------------------------

From release 2.2 the layout holds groups of spare cells, so that a later change can be made in metal
only, on the same base layers (*Topix-MCW specification*, Spare cells and the revision field). The
spares are made by the layout flow, not by the RTL, and they are in the handed-over netlist, GDS and
SPEF like every other cell. The abstract, the pins and the supply hook-up do not change with them.

======== ======================================================================= ================
group    place                                                                   instances
======== ======================================================================= ================
grid     a grid about 30 um apart over the standard-cell area, outside the       ``spare_gNN_*``
         macros, their halos and the row of data macros (30 groups)
channel  mid-height in each channel between two data macros (4 groups)           ``spare_cNN_*``
APB      beside the APB slave, the counters and the register read multiplexer    ``spare_apb_*``
         (1 group)
======== ======================================================================= ================

Each group holds a mix of small gates of the kinds that the block's control logic uses most
(``spare_<group>_<kind>_<n>``: two each of ``AO32``, ``INV`` and ``AO221`` and one each of ``OA332``,
``AO33``, ``OA222``, ``OA22``, ``AND2`` and ``OR2``; one of each kind in a channel group), one
``SDFHx1`` scan flop on ``clk`` (``spare_<group>_dff``; the APB group has a second one on ``pclk``,
``spare_apb_dff_pclk``), and a tie-low and a tie-high cell (``spare_<group>_tielo``,
``spare_<group>_tiehi``). In release 2.2 that is 35 groups and 514 cells, 64.5 um2. Every gate input is tied to the
group's tie cells and every gate output is open. In the block's database the gates and tie cells are
FIXED and dont_touch and the flops are FIXED, but the netlist carries no such mark. A chip-level tool
that reads the block's netlist must therefore not remove its logic without a load, or a later change
in metal only has nothing to rewire.

The spare flops are ordinary scan flops. Each has D tied low and SE on ``scan_en``, sits in the scan
chain of its region, and has its clock pin on the free-running tree of ``clk``, balanced with the
other sinks; the APB group's ``pclk`` flop is the last flop of chain 11 and a sink of ``pclk``. They
therefore add to the length of every chain (35 flops in chains 0 to 10, one in chain 11) and to the
sinks of both clocks, and the chain lengths and sink counts above, from run route-3, are those of the
layout before the spares. A spare flop shifts like any other flop, and its captured value
is 0 in function.

A later change takes the spares nearest to the logic that it changes. Its ECO script clears
dont_touch on each spare that it rewires, reconnects its pins to the changed nets, and routes only
those nets, with every other net held as it is. No cell is added, removed, moved or resized, so the
base layers, the abstract and the pins stay those of the release before. A spare flop that a change
takes keeps its place in its chain and on the clock tree.

``ID[7:0]`` holds the revision, 0x02 from release 2.3 (0x01 in release 2.2), below the block's name
0x4D4357 in ``ID[31:8]`` (*Topix-MCW interface*, Registers). Each bit is one tie cell
(``u_regs.u_revision.g_bit[i].g_one.u_tie`` for a 1, ``u_regs.u_revision.g_bit[i].g_zero.u_tie``
for a 0) that drives the register read multiplexer. A revision made in metal only moves the loads of
each bit that changes to the tie of the other polarity in the spare group nearest its load, as
release 2.3 did for bits 0 and 1.

Releases 2.3 and 2.4 read the same ``ID``, 0x4D435702. The revision field names the function that
software sees, and release 2.4 keeps release 2.3's function, so it keeps the revision 0x02. Software
can tell release 2.2 from the later two by ``ID``, but not release 2.3 from release 2.4.

Power
-----

The hand-off includes the idle-to-load figure, the ratio of idle to full-load standard-cell power at
TT, taken from testbench runs on the routed netlist of route-3 with its extracted parasitics, at
commit b094553. The full load is the sustained workload run (seed 1) over its steady window of 2,500
cycles, 1309 to 3809 ns, in which one cell is written and one read every cycle. It draws 26.24 mW.
The idle run (seed 2) has both clocks running, the reset done and no traffic, and is measured over
3,000 cycles, 388 to 3388 ns. The interface leaves a data input free while its valid is low, so the
idle run is made twice with the same traffic. With random data on every such input the block draws
3.02 mW, 11.50% of full load, and with every data input held at its last value it draws 1.44 mW,
5.48%. The limit of 15% applies to the worse of the two. The clock tree draws 1.24 mW in both idle
runs, and the difference comes from the registers and logic behind the toggling inputs.

=========================== ============== ====================== =========== ============
run                         window         inputs with valid low  std. cells  of full load
=========================== ============== ====================== =========== ============
workload, seed 1            1309-3809 ns                          26.24 mW
idle, seed 2                388-3388 ns    random                 3.02 mW     11.50%
idle, seed 2, held inputs   388-3388 ns    held                   1.44 mW     5.48%
=========================== ============== ====================== =========== ============

From release 2.4 the block draws less at full load. Runs record24-1g0 and record24-1g2 (the
sign-off power check at TT over the same workload window, release 2.4's layouts at commit b5291e1)
give 22.68 mW of standard-cell power at 1.0 GHz and 28.11 mW at 1.2 GHz (25.87 and 32.34 mW in
release 2.3), beside 64.70 and 73.33 mW in the macros, 87.38 and 101.44 mW in all. The own idle-power
check on the same layouts gives 13.13% of full load with random idle inputs and 7.79% with held ones
at 1.0 GHz, and 12.44% and 7.45% at 1.2 GHz (the check's own full-load run reads 23.11 and 28.71 mW of
standard cells). The ratio rose from release 2.3's 11.18% because the full load fell, not because
idle power rose (with random inputs 3.04 mW at 1.0 GHz against 2.94 mW in release 2.3, and 3.57 mW
at 1.2 GHz against 3.66 mW). Sixteen slices
at 1.2 GHz draw about 68 mW less standard-cell power than release 2.3's. The function is release
2.3's, and so is ``ID`` (0x4D435702): the revision field names the function that software sees, not
the layout.

Static IR drop is at most 2.5% on each rail inside the block, with each 256x128 macro
modelled at 2 mW and each 1R1W macro at 1 mW; the sign-off run of route-3 read 2.26% on VDD
(15.8 mV) and 1.87% on VSS (13.1 mV), both worst at the east bitmap macro. That is the block's own
share, counted from its supply pins with ideal supplies on them, and the drop of the chip's grid
above it adds to it.

The supply pins are the block's M9 straps: 11 for ``VDD`` and 11 for ``VSS``, each 1.6 um wide and
running north to south over the whole core (y 2.151 to 170.109 um), on a pitch of 21.6 um, ``VDD`` at
x = 5.96 + 21.6 k um and ``VSS`` at x = 3.36 + 21.6 k um (k = 0 to 10), from the die's south-west
corner. The chip's grid connects to these straps; M8 carries the block's own
east-west straps under them, and no signal uses M8 or M9.

Known weaknesses and estimates
------------------------------

These are listed so that the pipe and the chip can allow for them; none of them breaks a limit of
the specification.

* Stalled port (finding R2 of *Topix-MCW design review*). Once one bank holds only cells of a port
  that has stalled, the live ports' traffic runs at 0.669 cells written and 0.331 read a cycle, with
  or without balance claims, because no claim can move a cell that is already written; the bench's
  ``full`` run measures it. From an empty buffer the bank does not fill in that run.
* Cells read twice (finding O1). The sustained workload run reads 28 of its 4,430 cells twice, where
  a lagging port reaches a cell after the leading ones have been served. The read rate of 1.0 cells
  a cycle holds with them.
* DRC is sampled. The sign-off command checks the ASAP7 deck on a draw of 87 of the die's 432
  windows of 10 um a run; each whole run and the extra draws recorded in the runs table found no
  violation, but the draws may overlap, so part of the die has not been checked by the deck. The
  router's own check of the final database, which covers the whole die, found no violation.
* Typical-only macro views. The three SRAM macros of the kit have one typical timing view and no
  layout, so these figures are estimates: every setup and hold path that starts or ends at a macro
  (timed with a 10% derate at SS and FF), the Liberty models' arcs through the macros, the macros'
  64.7 of the 90.5 mW of the sign-off power figure, the IR drop (the macros modelled at 2 and 1 mW),
  and DRC and LVS, which take the macros as their LEF pins.

Release 1.1
-----------

Release 1.1 is release 1.0 with ECO 1, which adds one register; the ports, pins, outline, macros and
clocks are those of release 1.0, so the abstract, the pin placement and the supply hook-up do not
change.

Register map: ``FREE_CELLS_MIN`` at 0x014, read and loaded by a write (*Topix-MCW interface*,
Registers). In release 1.0 an access to 0x014 ended with ``pslverr``; in release 1.1 it ends normally.
Software that probes unused addresses must take 0x018 or another unlisted word instead. A write loads
the current free counts whatever its data, so ``pwdata`` stays without a load above bit 9.

The views of release 1.1 are written from the ECO's layout (``make views``, in
``build/views_eco1``), and read alone as for release 1.0, with the same ports and arc counts:

=============================== ============ ============ =============
figure                          views        final report sign-off
=============================== ============ ============ =============
setup, ``func``, SS             74.8 ps      74.8 ps      86.2 ps
hold, ``func``, SS              26.0 ps      26.0 ps      20.5 ps
setup, ``func``, FF             245.2 ps     245.2 ps     268.0 ps
hold, ``func``, FF              7.7 ps       7.7 ps       5.8 ps
setup, ``shift``, SS            106.1 ps     106.1 ps     132.2 ps
hold, ``shift``, SS             26.0 ps      26.0 ps      20.5 ps
setup, ``shift``, FF            535.8 ps     535.8 ps     548.5 ps
hold, ``shift``, FF             7.7 ps       7.7 ps       5.8 ps
=============================== ============ ============ =============

The views and their checks were made by ``make views`` on the ECO's layout, the final report by the
flow's final step on the ECO's database, and the sign-off figures by run eco-1 (``runs/release_1_1.rst``).
The worst ``shift`` setup paths are the ECO's new read cones from the held APB address into the
read-data register. The worst hold at FF is now a write-data path into the cell macro of slice 0,
bank 0, whose clock arrives 3 ps later than in release 1.0.

All 1,704 budgeted ports keep their budgets. The ECO's flops widen the core tree's register arrivals
at SS to 277.0 to 334.5 ps (329.0 in release 1.0), from which the budget check counts, so the port
margins read up to 27 ps below those of release 1.0 although no port path changed; the worst of each
group:

=========== === ===== ====== ================= ========= ================= =======
interface   dir ports budget worst setup       margin    worst hold        margin
=========== === ===== ====== ================= ========= ================= =======
ingress     in  537   400 ps ``in_valid``      52.0 ps   ``in_data[271]``  9.9 ps
ingress     out 1     400 ps ``in_ready``      116.1 ps  ``in_ready``      32.1 ps
requests    in  464   450 ps ``req_valid[3]``  30.6 ps   ``req_cells[13]`` 1.5 ps
requests    out 16    450 ps ``req_credit[6]`` 76.9 ps   ``req_credit[9]`` 20.8 ps
discards    in  45    450 ps ``clr_valid``     115.6 ps  ``clr_seq[4]``    13.2 ps
discards    out 1     450 ps ``clr_ready``     92.6 ps   ``clr_ready``     28.8 ps
descriptors in  1     450 ps ``desc_credit``   212.7 ps  ``desc_credit``   20.8 ps
descriptors out 53    450 ps ``desc_valid``    87.8 ps   ``desc_valid``    15.4 ps
read data   out 530   550 ps ``rd_valid``      51.6 ps   ``rd_data[463]``  22.8 ps
APB         in  22    4 ns   ``psel``          5545.9 ps ``paddr[3]``      9.3 ps
APB         out 34    4 ns   ``prdata[1]``     5644.5 ps ``pslverr``       44.7 ps
=========== === ===== ====== ================= ========= ================= =======

Idle power of release 1.1 is 11.50% of full load with random idle inputs and 5.49% with held ones
(release 1.0: 11.50% and 5.48%), from the own checks on the ECO's layout.

Status
------

The block is released as release 1.0 at commit 6cf5b66. Run release-1 rebuilt its layout from a
clean clone with an empty build; ``make signoff`` there ended SIGNOFF PASS under the release bars
with every own check passed, and ``make views`` on the same build wrote and read the views that are
handed over. The layout is the same as that of run route-3 (the RTL freeze, commit 92c7afb), and
every figure in these notes that names route-3 came out the same in release-1. Figures that rest on
the macros' typical-only timing views are estimates.

Release 1.1 (ECO 1 on the release-1.0 database) is commit abcf27e, signed off by run release-1.1, the
clean rebuild described in ``runs/release_1_1.rst``; its figures above come from run eco-1, which the
clean rebuild repeated byte for byte, and ``make views`` there wrote and read the views of release 1.1.

Release 2.5 (commit e79cb39, run release-2.5c, ``runs/release_2_5.rst``) keeps release 2.4's two
layouts with the same bytes and adds the portrait derivative (Portrait derivative (release 2.5)
above); ``make views`` wrote, read and checked the views of all three.

Release 2.6 (commit 82b4d02, run release-2.6b, ``runs/release_2_6.rst``) changes two behaviours at
the ports. When the cells of the active walkers form a cycle of the age order, the lowest walker is
served in the same cycle, so no slot is left without a read for want of a winner (*Topix-MCW
interface*, Read arbitration). An APB access takes one ``pclk`` cycle more, and an APB reset at any
phase makes the core carry out no access or exactly the presented one (*Topix-MCW interface*,
Resets). All three layouts were laid out again with the same pins, macros and outlines; ``make
views`` wrote, read and checked the views of all three, and each passes the port budgets at all
1,704 ports. The figures of the earlier sections name the releases whose layouts they were read on.
