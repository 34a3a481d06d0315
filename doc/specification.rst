Topix-MCW specification
=======================

Topix-MCW is the ingress multicast cell writer and buffer owner of one slice of a 6.4 Tb/s
shared-buffer Ethernet switch, which carries 16 such slices, one for each 400G ingress pipe. The block
takes 64-byte cells from its pipe, stores them in a buffer of 512 cells, chains the cells of each
packet and sends a descriptor of the packet to the queue manager. The egress scheduler then asks for
whole packets on 16 per-port request queues. The read port walks each requested packet's chain at one
cell per cycle, and one read serves every port whose walk stands on that cell. Each cell carries a
16-bit ownership bitmap and goes back to the free pool when every port that owned it has read or
discarded it. The block sustains one cell written and one cell read per cycle at any fan-out.

We close the block flat in ASAP7 at 1.0 GHz, and from release 2.0 also at 1.2 GHz (Speed grades), as
one level named ``topix_mcw``, with about 50,000 standard cells and 12 SRAM macros. Its ports and registers, and the outcome wherever requests meet on
one resource, are specified in *Topix-MCW interface*, which this document does not repeat. Here we
describe how the block works inside, how it is laid out and clocked, the budgets that follow from
that, and how it is verified.

Normal operation
----------------

Cells pass a two-entry skid buffer on their way to the writer. The writer admits a packet at its first
cell, takes a free cell from the free pool of the bank that it is going to write, and writes the cell
in the slot that the read port leaves to it (see Write and read slots). For every cell but the first it
also writes the link of the packet's previous cell, and for every cell it writes the bitmap with the
packet's ports. Each written cell takes the next value of a 10-bit write sequence number, so the cells
of one packet are numbered consecutively. Once the last cell and its bitmap are written, the
descriptor waits in a four-entry FIFO until a descriptor credit is held.

The egress scheduler later sends the descriptor's head, cell count and sequence number back as a
request on each port that is to read the packet. Each port has a walker that holds its current cell, that cell's
sequence number and the cells left. In every cycle the arbiter chooses the walker whose current cell
is the oldest and reads that cell once for every walker standing on it. The link memory gives the next
cell of the chain in the following cycle, and the served walkers move to it at once, without waiting
for the egress bus. The read clears the served ports' bits in the cell's bitmap, and the cell is freed
when its bitmap reaches zero.

A three-cell multicast packet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Take a packet of cells 17, 300 and 42 (banks 0, 1 and 0) with sequence numbers 100 to 102 and bitmap
0x0005, owned by ports 0 and 2. Both ports request it in cycle t, with their walkers idle and their
queues empty. The table gives what the arbiter decides in each cycle and what is loaded or sampled at
the edge that ends the cycle.

.. list-table::
   :header-rows: 1
   :widths: 7 31 31 21 10

   * - cycle
     - arbiter
     - data path
     - bitmaps
     - egress bus
   * - t
     - both requests enter their input registers
     -
     -
     -
   * - t+1
     - walkers 0 and 2 stand on 17, which wins for both, and the link macro samples 17
     -
     -
     -
   * - t+2
     - the link macro gives 300, which wins
     - read address of 17 loaded beside bank 0
     -
     -
   * - t+3
     - the link macro gives 42, which wins as the last cell of both walks
     - bank 0 reads 17 (its slot), read address of 300 loaded beside bank 1
     - bank 0 reads the word of 17
     -
   * - t+4
     - walkers 0 and 2 are free to take their next requests
     - bank 1 reads 300, read register takes 17, read address of 42 loaded
     - 17 goes from 0x0005 to 0, is written back and freed, and bank 1 reads the word of 300
     -
   * - t+5
     -
     - bank 0 reads 42, read register takes 300, output register takes 17
     - 300 written back and freed, and bank 0 reads the word of 42
     -
   * - t+6
     -
     - read register takes 42, output register takes 300
     - 42 written back and freed
     - 17, mask 0x0005
   * - t+7
     -
     - output register takes 42
     -
     - 300, mask 0x0005
   * - t+8
     -
     -
     -
     - 42, mask 0x0005, ``rd_eop``

In cycles t+2 to t+4 the writer sees the read banks 0, 1 and 0, and it writes any cells it holds into
banks 1, 0 and 1 in the same three slots. Both walkers took their requests straight from the input
registers in cycle t+1, so ``req_credit[0]`` and ``req_credit[2]`` pulse in cycle t+2. Cell 17 enters
its free pool one edge after its write-back and can be allocated again from the next prefetch.

Had port 2 asked one cycle later, port 0 would have read cell 17 alone in cycle t+1. In cycle t+2
port 2's walker stands on 17 (sequence 100) and port 0's on 300 (sequence 101), so 17 is the older
cell and is read again for port 2 while port 0 waits. From cycle t+3 both walkers stand on 300 and
the rest of the packet is read once for both. The port that runs ahead waits for the late one, and
this is what keeps staggered multicast at one read a cell.

Units
-----

================================ ======================================================================== ============= ===============
unit                             function                                                                 planned cells first synthesis
================================ ======================================================================== ============= ===============
``mcw_ingress``                  two-entry skid buffer on the ingress stream, registered ``in_ready``     1,800         1,093
``mcw_writer``                   admission, bank choice, write staging, chaining, sequence and byte       3,000         2,383
                                 count, descriptor FIFO and credits
``mcw_free_pool`` (2)            one a bank: 256-bit free vector, find-first allocator with a two-entry   2,400         3,328
                                 prefetch, free count, double-free guard
``mcw_slice`` (4)                one 128-bit slice of both banks: write-data register, address            2,800         2,779
                                 registers, 2:1 bank select, read register
``mcw_read_out``                 output register of the egress bus                                        1,000         1,178
``mcw_req_queue`` (16)           per-port FIFO of ``REQ_DEPTH`` packet requests (28 bits each), empty     20,000        15,456
                                 bypass, credit return
``mcw_read_arb``                 17 walkers, oldest-cell-first choice, same-cell merge, link hop,         6,000         5,820
                                 claims
``mcw_discard_queue``            four packet discards, merged by head                                     500           659
``mcw_link``                     chain write and next-cell read                                           400           52
``mcw_ownership``                two bitmap read-modify-write pipelines and the free push                 1,500         542
``mcw_regs``                     thresholds, status, per-port and global counters (core clock)            5,500         10,489
``mcw_apb_bridge``               APB slave and request/acknowledge crossing (APB clock)                   400           110
wrappers                         SRAMs, clock gates, reset and bit synchronizers                          200           3
================================ ======================================================================== ============= ===============

The planned counts cover all instances of a unit and sum to about 45,500 logic cells, before scan, the
clock tree and hold repair. The first synthesis counted 49,447 cells by unit at ``REQ_DEPTH`` 16, in a
build that keeps the units apart, so that some logic (5,555 cells) lands at the top level and the
wrappers keep only the reset synchronizers' cells. The register file is twice its plan, because its
62 counters of 32 bits with their clear and read multiplexer were underestimated, and the queues come
out at three quarters of theirs. The plan's estimate of 7,800 um2 of standard cells, from which the
floorplan is derived, allows for those later cells as well. ``REQ_DEPTH`` (planned 16, accepted 8 to
24) moves the size most and has no effect on throughput. A step costs 330 to 980 cells rather than
the planned 1,250. ``REQ_DEPTH`` is set to 17, which gives 49,719 cells in the flat synthesis, the
nearest of the measured depths to the planned 50,000 (16 gives 49,391 and 18 gives 50,702). The planned
size of 50,000 cells therefore stands. No logic is added to reach a size.

Memories
--------

============= ======================== ===== =====================================================================
memory        macro                    count organisation
============= ======================== ===== =====================================================================
cell data     ``fakeram_256x128``      8     bank 0 holds cells 0 to 255 and bank 1 cells 256 to 511, each bank
                                             four macros wide, one 128-bit slice a macro
links         ``fakeregfile_128x64``   2     one a bank, word ``cell[7:1]``, 32-bit lane ``cell[0]`` holding the
                                             next cell (9 bits), written with the lane mask
bitmaps       ``fakeregfile_64x64``    2     one a bank, word ``cell[7:2]``, 16-bit lane ``cell[1:0]``, written
                                             with the lane mask
============= ======================== ===== =====================================================================

The memory release withdraws the 256x256 single-port macro, in four of which the original architecture
held the cell data. The buffer moves to eight 256x128 macros at the same one-cycle read latency, so
the read pipeline and its six cycles do not change. The cost is in the floorplan, since rows four
macros wide double the span of the write and read buses compared with the old banks. Setup makes a
run-time copy of the ASAP7 platform without ``fakeram7_256x256``, and every step of the flow reads that
copy.

All three macros have a typical view only (218 ps clock to output, 50 ps setup and hold). Timing
against them carries a 10% derate, which gives 240 ps and 55 ps, and every figure that rests on them is
an estimate. The 1R1W macros have both their read and write clocks on ``clk``. Each macro is reached
only through its wrapper (``mcw_cell_sram``, ``mcw_link_sram``, ``mcw_bitmap_sram``). Our behavioural
models of the macros return the old word when a word is read at the edge that writes it, and the design
never relies on that case.

Write and read slots
--------------------

Each cell-data bank is single-port, so in every cycle one bank can be read and the other written. We
call the clock edge at which the data macros sample their address the slot. The arbiter fixes the read
bank at its winner edge, two cycles before the slot. The writer allocates in the next cycle and writes
its cell into the other bank in the same slot, so a read and a write never meet in one bank.

The read always has the slot. With no read in a slot the writer takes the bank with more free cells
(bank 0 when equal), and when only the read bank has a free cell the writer waits. In two cases the
writer claims a bank for a slot, one cycle before the arbiter decides that slot:

* after it has waited 8 slots in a row, counting the allocation in flight, it claims a bank that has
  a free cell
* while the free counts of the two banks differ by more than ``BALANCE_LIMIT`` (default 64), it claims
  the bank with more free cells, in at most every other slot, so that a lone request loses one cycle
  at most

When the winner of a claimed slot stands in the claimed bank, the read is cancelled. No walker is
served or moves, and the read comes again in the next slot. A winner in the other bank is not
affected. The writer then writes the claimed bank.

The balance rule is there for a stalled port. Suppose one-cell packets alternate between a stalled
port and a live one. The live port's reads keep pushing the stalled port's cells into the same bank
until it is full, while the total of free cells stays above the admission threshold. From then on the
live port needs the other bank for every read and every write and gets half the rate. Claiming the
emptier bank keeps the stalled cells spread over both banks.

Each claim costs at most one read in the claimed bank. Claims go on, in every other slot, for as long
as the difference stays above the limit. In steady traffic the difference moves by at most two cells a slot
(one write and one free), so one or two claims bring it back. After the ingress has paused while reads
drained one bank, the difference can stand far above the limit, and the next burst then claims every
other slot until it is back, and reads in the bank with more free cells lose every second slot through
that run. The fullbank run measures the longest one.

Read pipeline
-------------

A read requested at the port in cycle t reaches the egress bus in cycle t+6.

=============== ================================================================ ========================
edge ending     register loaded                                                  where
=============== ================================================================ ========================
t               request input register of the port                               north, beside the pins
t+1             winner (cell, bank, ports served), link macro samples the cell   north centre
t+2             slice address registers of both banks (read address in the read  each channel
                bank, write address and data in the other)
t+3             the slot, data macros sample address, chip enable, write enable  macro row
t+4             slice read register after the 2:1 bank select                    each channel
t+5             output register (``rd_valid``, ``rd_data``, ``rd_mask``,         east edge
                ``rd_eop``)
=============== ================================================================ ========================

The six cycles are the latency that the original architecture fixed, and they hold after the memory
release because each 256x128 macro has the same one-cycle read latency. Every register of the path
sits where its wires are shortest: the request registers at the pins, the slice registers at the
macro pins, and the output register at the east edge. The only event that can delay a lone request is
a writer claim in its bank, and each claimed slot costs it one cycle.

Read arbiter
------------

The arbiter holds 17 walkers, one for each port and one for discards. An idle walker takes the head of
its queue, or the request input register when the queue is empty, so a lone request competes in the
cycle after it arrives. Each walker holds its current cell, its sequence number, the cells left, a
count of the reads it has lost in a row and a priority flag.

In every cycle the arbiter serves the walker whose current cell is the oldest by sequence number. A is
older than B when (B - A) mod 1024 lies between 1 and 511. Ties go to the lower port, and the discard
walker comes after every port. Cells more than 511 apart can form a cycle of that order, in which no
walker is older than every other; the arbiter then serves the lowest walker in the same cycle (the
lowest of those with priority, if any has it), so no slot is left without a read for want of a
winner. The fallback depends on registers alone and joins each use of the winner after the age
compare, one gate level on the link hop. Every walker on the winner's cell is served by the same read. The link
macro samples the winner's cell at the winner edge, and in the next cycle the served walkers take the
next cell straight from the macro output, with a sequence number one higher and one cell fewer to go.
A walker served on its last cell takes its next request in the following cycle, so back-to-back
packets of one port follow each other without a gap.

The ages and same-cell compares of the walkers that were not served come from registered matrices.
Only the new cell of the served walkers arrives late in the cycle, from the link macro, and that loop
(the link hop) sets the arbiter's timing.

A walker that has lost 1024 reads in a row is served first until its packet ends. Slots cancelled by
writer claims do not count and add to its wait in cycles, so with a balance claim in every other slot
the 1024-read rule lets a walker wait about twice as many cycles. The limit lies above the 512 slots
needed to read a full buffer, so it does not break up the merging of walks that the age order brings
together. Keeping the priority to the end of the packet means that a walker which reaches the limit
does not split its packet again at every cell. Among walkers with priority the age order applies as
usual.

``req_credit[p]`` pulses when port p's walker takes a request, so a credit comes back about five cycles
after the request that used it. A depth of 8 already covers that loop, which is why ``REQ_DEPTH`` can
be chosen for size alone.

Ownership and clears
--------------------

Each bitmap macro has one read-modify-write pipeline. An operation reads its word at the slot and
writes its 16-bit lane back at the next edge, after the lane select, the bypass, the mask merge and the
zero detect in that cycle. A slot carries at most two operations: the clear of that slot's read, in the
read bank, and the initial write of the cell written in that slot, in the write bank. These always
fall in different banks, so each bitmap macro sees at most one read and one write a cycle.

A clear turns the bitmap into ``old & ~mask``, where the mask holds the ports served by the read and
the ports of a discard on the same cell. The cell is freed when a clear turns a nonzero bitmap into
zero. Back-to-back operations on one cell meet the macro's read-during-write case, so the pipeline
compares each operation's cell with the previous operation of its bank and takes that result from its
own register instead of the macro. Operations on other cells of the same word write only their own
lane and need no bypass. A clear of the same cell can therefore be accepted in every cycle.

A discard names a packet (head, cells, sequence number) and the ports that drop it. The discard queue
holds four, and a new discard with the head of a queued one is merged into it. The discard walker walks
a discard under the same age rule, but its reads put nothing on the egress bus. When it stands on the
winner's cell its mask joins that read's clear at no cost, and otherwise it takes a read slot of its
own. Discards therefore never need a third bitmap operation in a slot.

A core reset frees every cell but leaves the bitmap macros as they were, so a stale clear can find an
old nonzero bitmap in a free cell. The free pool refuses a cell that is already free or waiting in its
prefetch, and the refusal is counted, so no cell is ever allocated twice. The 1R1W write enables are
held low in shift, so that shifting cannot write random bitmaps or links.

The ownership protocol is model-checked in Murphi before its RTL is written, in two small models at two
cells in one bitmap word, two ports and one bank. ``model/ownership_messages.m`` holds the messages
(write, init, descriptor, request, read clear, discard, free), and a message that a state does not
expect is an error. ``model/ownership_pipeline.m`` follows the walk and bitmap pipelines cycle by
cycle, with all their tables and only the stalls and bypasses stated here. Both check ownership, data,
order and deadlock. With one bank they leave out the bank choice and the claims, which the fullbank
run covers. Their findings, the choices made in writing them and anything more that they leave out
are recorded in this section as they are run, and each counterexample becomes a directed test.

Packets and errors
------------------

Admission, malformed packets and their counters are specified in *Topix-MCW interface*, section
Packets and errors. Inside, the writer decides admission once, at the first cell, from the free counts
of both pools with their prefetch. An admitted packet is written to its end even when the buffer runs
out, since ``in_ready`` then holds the stream until a cell is freed. A packet with a zero bitmap uses
no cell. A packet ended by an error gets its descriptor with ``desc_error`` set, and its cells are read
or discarded like any others.

Clocks, resets and modes
------------------------

======== ========= ======== ========= ==============================================
clock    port      func     shift     domain
======== ========= ======== ========= ==============================================
``clk``  ``clk``   1.0 ns   10 ns     everything but the APB slave (0.833 ns in ``func``
                                      in the 1.2 GHz grade)
``pclk`` ``pclk``  10 ns    10 ns     APB slave, asynchronous to ``clk``
======== ========= ======== ========= ==============================================

There are two modes. In ``func`` both ``scan_en`` and ``test_mode`` are 0. In ``shift`` both are 1 and
both clocks run at 100 MHz. Setup uncertainty is 30 ps and hold uncertainty 8 ps in every mode, OCV is
5%, and the core clock's skew is at most 80 ps.

The APB slave crosses into the core with a four-phase request and acknowledge handshake through
two-flop synchronizers. The held address, write data and direction on the APB side and the read data
on the core side have no reset, and each loads only in the phase of the handshake in which the other
side does not look at it. The APB side raises its request from a launch register one ``pclk`` edge
after the held registers load, never at the edge of the load: the APB reset asserts asynchronously
and may reach the hold gate and the request's registers differently at the edge at which it arrives,
and at the next edge it has settled and holds the request low. Neither reset can then change a value
that the other side is about to use, and under an APB reset the core carries out no access or
exactly the one that software presented.
Counters are read from a copy taken in the core clock, so a read is never torn. Every path between
the clocks ends at a synchronizer or starts at a held register. Each gets a maximum delay of 1,000 ps
rather than a false path, so that a held value settles before the synchronized request or
acknowledge that qualifies it. The bound is 1,000 ps in both speed grades, not the core period: the
core samples the held word no earlier than three core periods after the request reaches its
synchronizer (the two synchronizer stages and the access register come first), which is 2.5 ns at
0.833 ns, and 1,000 ps is within the specification's longest bound.

Speed grades
~~~~~~~~~~~~

From release 2.0 the block comes in two speed grades from one RTL: 1.0 GHz and 1.2 GHz. They differ
only in the core clock's period in ``func`` (1,000 and 833 ps), which the functional constraints take
from ``CORE_PERIOD_PS`` (``flow/grades.mk``, and each grade's sign-off configuration); scan shift and
``pclk`` stay at 100 MHz. Each grade has its own synthesis at its period, its own layout in the fixed
outline and its own sign-off configuration (``signoff/topix_mcw.toml`` and
``signoff/topix_mcw_1g2.toml``), which include the same locked limits; the 1.2 GHz grade adds the goal
``period_clk_ns`` at most 0.833. Every other target is the same in both. The port budgets are delays
outside the block in ns and do not scale, so at 0.833 ns the block has 403 ps inside for ``in_*``,
353 ps for ``req_*``, ``clr_*`` and ``desc_*`` and 253 ps for ``rd_*``, counted from the mean clock
arrival. The power runs of each grade run the testbench at its period.

From release 2.6 the 1.2 GHz grade's repairs from the clock tree on may use SLVT, and its global
placer pads each cell by one site on either side (``flow/config.mk``). The arbiter's fallback (Read
arbiter) adds a gate level to the link hop, which at 833 ps the repairs could not absorb in LVT and
RVT, and their buffers and sized-up cells crowded the arbiter beside the link macros until its global
route overflowed (``runs/release_2_6.rst``).

Resets
~~~~~~

Both resets assert asynchronously and release through a two-flop synchronizer in their own domain.
Every other flop uses a synchronous reset, because ASAP7's scan flops have no reset pin, and the
synchronized core reset also forces every clock gate open so that gated state sees it. What each reset
does alone and together is given in *Topix-MCW interface*, section Resets.

The minimum length of 40 ns (four ``pclk`` periods) comes from the crossing. When the core enters
reset, the APB side learns it through a two-flop synchronizer (two ``pclk`` edges), ends the access in
flight with ``pslverr`` at the next edge and drops its request. The core must see that request low
through its own synchronizer (two ``clk`` edges) before it leaves reset, or it would serve a stale
access. That takes at most about 32 ns, and well inside it the core's pipelines, six stages at most,
are cleared behind their open gates. An APB reset needs less, because the core only has to see the
request fall and drop its acknowledge, which takes a few core cycles. We keep 40 ns for both.

The block, the queue manager and the egress scheduler are reset together, but each releases through its
own synchronizer, so their first cycles out of reset can differ. The block therefore starts its
``REQ_DEPTH`` initial pulses on each ``req_credit`` sixteen cycles after its own reset release, and
the queue manager grants its first descriptor credits no earlier than sixteen cycles after its own
release. The release of each side comes two or three cycles after the reset pin rises, so neighbours
that leave reset up to twelve cycles apart lose no credit. The wait is counted in every cycle, since
the credit gate of each queue stays open until the count ends.

Clock gating
~~~~~~~~~~~~

Idle standard-cell power must be at most 15% of full load, and that limit is below what leaf-level
gating leaves in this clock tree, because the tree's buffers keep toggling above the gated leaves.
Each wide register group therefore sits behind its own ``ICGx*`` gate placed at the top of its
subtree, so that the whole subtree, buffers included, stops when the group is idle. The groups are the
ingress data, the write staging, the slice registers, the output register, each request queue, the
walkers, the ownership pipelines, the free pools and the counters. Enables are taken one pipeline stage
early wherever the pipeline allows, so that a gate is open in the cycle that needs it. Only the input
valid registers, the gate enables, the synchronizers and, from release 2.2, the spare flops (see Spare
cells and the revision field) stay on the free-running tree.

Gates that would each be a sink of the free-running tree are grouped behind a gate of their own where a
group has many of them. In each request queue the sixteen FIFO entry gates hang below one store gate,
and the credit registers sit behind a gate that is open while credits are owed, the start count runs,
a request is in flight or a pulse must be cleared. An idle queue then costs the free-running tree
four gate clock pins instead of nineteen gates and twelve flops. The routed route-2 layout had 351
gates and 328 flops on that tree, whose 323 running buffers drew 2.2 mW of the 4.39 mW idle figure.

The tree is built below each gate and balanced together with the free-running branches, so the gated
branches meet the same 80 ps skew. Every gate passes the clock while ``scan_en`` is 1, and every gate
is forced open during the core reset.

Port-fed groups (release 2.1)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A gate at the top of a subtree is reached about one subtree (three or four buffer stages) before the
registers' mean clock arrival, from which an outside budget counts, so an enable that comes from a pin
loses that time. Up to release 2.0, ``in_valid`` reached the two ingress entry gates, ``req_valid``
the request, head, control and credit gates of each queue, and ``clr_valid`` the discard gate, and a
lone request was written from the pins straight into its queue's head register; the 1.2 GHz grade's
hand-off views then missed the port budgets at those pins (*Topix-MCW design review*, findings P1 to
P3). From release 2.1 a pin drives only the D pins of its input registers and the enables of leaf
gates of its own group (*Topix-MCW interface*, Input registers at the block edge):

- Leaf gates. The clock-gate wrapper takes a drive size (``DRIVE``, 2 or 4). A leaf gate is an
  ``ICGx4`` beside its cluster, driving it with no buffer below it; the sign-off slew limit on clock
  pins holds a cluster to about 18 registers. Each ingress entry (536 registers) has 30 leaf gates
  of at most 18, each request input register (28) two of 14, and the discard input register (44)
  three of 15, 15 and 14. The enable is the pin, buffered as a tree from the pin's edge, and for the
  ingress and the discard register one AND with a select of registers; the reset opens a leaf gate
  through its test enable (``scan_en | rst``), so that no OR stands between the pin and the enable.
  The flow bars the ``DC`` clock gates, whose enable setup at SS is 85 to 95 ps against 45 to 55 ps
  for ``ICGx2`` to ``ICGx5``.
- Requests. Every request is written into its queue's input register. A request that finds the queue
  empty sets a registered flag, ``shown``, and in the next cycle the queue shows its input register as
  the head (the walker takes it then, as before); at the following edge the head register takes it
  from the input register unless it popped. The head register loads only from the input register or
  the FIFO. The valid flags of the input register (``request_valid``, ``shown``) and the accepted
  pulse are on the free-running clock, and ``req_valid`` left the enables of the control and credit
  gates. Every cycle at the ports is as before; the read latency stays 6 cycles, since the shown head
  is seen in the same cycle as the head register was before. The select on ``shown`` lies on the path
  from the queue's head into the arbiter's walkers.
- Cost. Against release 2.0 the choice adds 58 leaf gates at the ingress, 16 at the request queues
  and 2 at the discard register, 76 gate clock pins on the free-running tree, and 48 flags on the
  free-running clock (16 of them new). The plan's figure of about 5 uW a gate pin at 1.0 GHz puts
  that near 0.4 mW against the 1.0 GHz grade's idle margin of about 0.7 mW. Measured (run
  release-2.1), the idle ratio is 11.84% random and 7.01% held in the 1.0 GHz grade (release 2.0: 12.26 and 5.54%) and 10.57 and 6.00% in the 1.2 GHz grade (*Topix-MCW design review*, P2).

A later clock for a port-fed group by useful skew, the other means that the plan allows, was not
tried in this release: the leaf gates carried every input that drives a clock-gate enable (the runs
are in the release 2.1 record, ``runs/release_2_1.rst``). The 1.2 GHz grade's views check still
misses six request-field inputs, D-pin paths into the request input registers, by at most 2.6 ps.

Scan
~~~~

Full scan uses ASAP7's ``SDFH`` flops in 12 chains. Chains 0 to 10 hold the ``clk`` flops and are
balanced in length. Chain 11 holds the ``pclk`` flops alone, because a lockup latch between the two
asynchronous clocks would corrupt a mixed chain whenever ``pclk`` runs well behind ``clk``. The chains
are stitched by placement after a first global placement, and from release 2.2 the spare flops,
created just before, are stitched with the rest (see Spare cells and the revision field).
``test_mode`` bypasses both reset synchronizers, so that the tester drives the resets directly, and
the synchronizers' own flops, which need an asynchronous reset that no ASAP7 scan flop has, stay off
the chains. In ``shift`` the clock gates pass the clock and the wrappers hold every macro's chip
enable and write enable low, so shifting leaves the memories as they were. The shift runs at
100 MHz, with the scan ports timed at 40% of the period.

Floorplan
---------

The floorplan follows the data flow. Cells come in on the west edge, the data macros form one row
along the south edge, requests, discards and descriptors meet the arbiter under the north edge, and
read data leaves on the east edge. The plan derived every size below from an estimate of 7,800 um2
of standard cells. The first synthesis at ``REQ_DEPTH`` 17 measured 8,244 um2 (49,762 cells, before
scan, taps and repair), and the flow derived the outline from that area (``flow/outline.tcl``) until
RTL freeze, which fixed it (see Status).

=============================== ============== ================= =====================================================
size                            planned        first synthesis   derivation
=============================== ============== ================= =====================================================
standard-cell area              7,800 um2      8,244 um2         the plan's estimate, then the synthesized area
macro area                      12,266 um2     12,266 um2        8 x 16.72 x 84.00 + 2 x 8.36 x 33.60 + 2 x 8.36 x 28.00
core area                       38,590 um2     39,467 um2        (standard cells + macros) / 0.52, snapped to rows
core outline                    232 x 166 um   235.008 x 167.940 the core area at 1.4:1 east-west
die outline                                    239.328 x 172.260 the core and 2.16 um for pins on each side
macro row                       184 x 84 um    183.8 x 84 um     four pairs of 16.72 + 11 + 16.72 um, 2 um apart
channel width                   11 um          11 um             wiring of one slice (see below)
west and east margins           24 um each     25.6 um each      (232 - 184) / 2
control band                    232 x 82 um    235 x 83.9 um     166 - 84
standard-cell density           30%            30.9%             7,800 / (38,590 - 12,266 - 504), the 504 um2 being the gaps between pairs
longest read path               230 um                           slice 0 read register to its bit of the output register
longest write path              210 um                           write staging to the write-data register of slice 3
=============================== ============== ================= =====================================================

The 52% utilization counts the macros, as the floorplan tool does, so the standard cells fill only
about 30% of the area left to them. That room goes to the hold delay cells, the read bus repeaters and
the routing of the two 512-bit buses.

From release 2.1 the south-east corner beside the macro row keeps no cells in its lowest 10 um (a soft
placement blockage from the row's east end to the core's edge, ``flow/macros.tcl``). Output registers
placed there, some 80 um under the read pins, drew read-bus wires along the die's south edge under the
row, where the global route of release 2.1's first layouts ended with one track over the reserve at
single gcell edges; with the blockage both grades' global routes end without overflow.

The data macros have all their pins on one long edge, with read data in the lower 37 um, write data
above it, and address, enables and clock at the top. The western macro of each pair is mirrored so that
both pin edges face a shared channel. The channel holds that slice's write-data register, which serves
both banks, its address registers, the 2:1 bank select and the read register, each beside the pins it
drives or reads, and the hold delay cells of those pins. Its width is set by wiring rather than cells.
The 128 write-data nets and 20 address and enable nets come down from the band on M5, which has 229
tracks in 11 um, and the remaining tracks take the local wiring to both pin edges. The slice's cells
(about 700) and its delay cells fill about a sixth of the channel's 924 um2. Rows in a channel are
only 11 um long between two macros, and the flow's tap insertion skips rows that short beside a macro,
so the floorplan script places the channels' tap cells itself.

The band above the row holds the control logic:

* west: ingress skid buffer, writer and both free pools, next to the ingress pins
* north middle: request input registers and queues under the request pins, with the arbiter and the
  two link macros at their centre
* centre west: ownership with the two bitmap macros, between the writer and the arbiter
* east margin above the macro row: output register beside the read-data pins
* south of the band, at the west end: APB slave and counters

The write bus runs east through the band from the write staging and down each channel to its
write-data register, beside the write-data pins. The farthest, slice 3 at about x 186 um, is about
210 um away. The read bus runs east from each channel over the row on M6, with repeaters in the
channels it passes, to the output register. Over the last macro of the row all 512 bits run together
and take 33 um of the row's 84 um of M6 tracks. Slice 0's read register, at about x 46 um and y 18 um, is the farthest,
about 180 um east and up to 50 um north of its output bit. To keep every read path within about
230 um, the plan ordered the read-data pins by slice from the south end of the east edge. The first
layouts moved them up. With the pins beside the macro row, the output register and the whole read bus
were pulled into the south-east corner, and global routing overflowed by 43 tracks in the strip under
the macros. The read-data pins now sit on the east edge above the row, the bus crosses the row on M5
and M6, and global routing has no overflow.

========= ============================================= ====== ================================
edge      ports                                         pins   mean spacing over the edge
========= ============================================= ====== ================================
west      ingress                                       538    0.31 um
north     requests, discards, descriptors, clock, reset 582    0.40 um
east      read data                                     530    0.31 um
south     APB and test                                  109    2.1 um
========= ============================================= ====== ================================

Signals use M1 to M7, and M8 and M9 carry only power. The macros obstruct M1 to M4, so the APB and
scan pins on the south edge, grouped at its west end, reach the band over the row on M5 and M7. The
core clock enters at the middle of the north edge, above the arbiter. The data macros' clock pins lie
at the top of their pin edges, where the channels meet the band, so their branches stay short.

Timing budgets
--------------

Setup is budgeted at SS (0.63 V, 100 C) in a 1,000 ps cycle with 30 ps of uncertainty and 5% OCV,
and hold at FF (0.77 V, 0 C) with 8 ps of uncertainty. The budgets below are the 1.0 GHz grade's; in
the 1.2 GHz grade each cycle is 167 ps shorter, and so is the time inside the block on each port
path (Speed grades). Port budgets count from the mean clock arrival at the registers, and sign-off
also checks the skew at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - path
     - budget
   * - link hop
     - 240 ps of link macro, then the walker select, the same-cell compare of the new cell, the winner
       and the link address mux, then 55 ps of macro setup. The logic has 1,000 - 30 - 240 - 55 =
       675 ps, about 640 ps after OCV.
   * - bitmap read-modify-write
     - 240 ps of bitmap macro, then the lane select, the bypass mux, the mask merge and the 16-bit zero
       detect, then 55 ps of macro setup, which leaves the same 675 ps for the logic.
   * - arbiter
     - registered age and same-cell matrices over 17 walkers, then winner, served mask and queue pop
       within the cycle.
   * - data macro to slice read register
     - 240 ps of macro and the 2:1 select inside the channel, with most of the cycle to spare.
   * - slice read register to output register
     - one cycle across up to 230 um, about 170 ps of wire with repeaters at SS, which leaves about
       800 ps for the flops and the repeaters' own delay.
   * - write staging to slice write-data register
     - one cycle across up to 210 um, shorter than the read path.
   * - output register to ``rd_*`` pins
     - 1,000 - 550 - 30 = 420 ps for clock to output and the way to the pin, so the register stands
       at the east edge.
   * - input ports to their registers
     - 570 ps from the ingress pins (400 ps outside) and 520 ps from the request, discard and
       ``desc_credit`` pins (450 ps outside), each to a register at its own edge.
   * - hold into the macros
     - data must arrive 63 ps after the macro clock at FF (55 ps of derated hold and 8 ps of
       uncertainty), while an ``SDFHx1`` gives 35 to 43 ps. About 1,000 macro input nets, 592 of
       them on the data macros, need 2 to 5 delay cells each, placed in the channels and beside the
       1R1W macros.

Power, IR drop and threshold voltages
-------------------------------------

Idle standard-cell power must be at most 15% of its value at full load. Both values come from the
routed netlist with the activity of the idle run and of the sustained workload run, and their ratio is
the idle-to-load figure handed to the pipe integrator. The clock gating above is designed for it.

Static IR drop is at most 2.5% on each rail. For the analysis each 256x128 macro draws 2 mW and each
1R1W macro 1 mW, 20 mW in all, and the standard cells draw their power from the workload run. The data
macros' 16 mW sit in the one row along the south edge, and their supply pins are M4 stripes across the
full width of each macro. The grid therefore has to reach down over the row through the layers that
the read bus and the south pins also use.

SLVT cells are at most 32% of the cells, and LVT is unrestricted. We expect the link hop and the
bitmap pipeline to need SLVT and the rest to close in LVT and RVT. SLVT also leaks most, and leakage
counts in the idle figure, so it is kept to the paths that need it.

Spare cells and the revision field
----------------------------------

From release 2.2 the layout carries spare cells, so that a change after masks can be made in metal
only. The base layers (diffusion, poly, the cells and their places, fill included) then stay as they
are, and the change rewires cells that are already there. Up to release 2.1 the block had no cell to
rewire, so any change after hand-off would have needed a full set of masks. The spares are created by
the layout flow and are not RTL, since the RTL holds only cells that serve the function. The ID
register's revision field is built for the same kind of change.

Spare groups
~~~~~~~~~~~~

The spares stand in groups of four kinds:

========= ====================================================================== ===================
group     place                                                                  instances
========= ====================================================================== ===================
grid      on a regular grid about 30 um apart over the standard-cell area, which ``spare_gNN_*``
          skips the macros and their halos and the row of data macros
channel   two in each channel between two data macros, at mid-width and at one   ``spare_cNN_*``
          and three quarters of its height
APB       centred on the register unit's registers other than its event          ``spare_apb_*``
          registers and counters
APB pins  beside the APB slave by the APB pins, centred on the APB slave's       ``spare_apbpins_*``
          registers
========= ====================================================================== ===================

The grid divides the core into cells of about 30 um (8 columns and 6 rows of 29.4 by 28.0 um in the
fixed outline) and puts a group at the centre of each. A centre that falls within 2 um of a macro
moves up to 10 um to leave it; one in the row of data macros, or with no free place that near, is
skipped, since the channels have groups of their own. The channels are as deep as the macro row
(84 um), so one group at mid-height would leave the registers at their ends about 42 um from it. Two
groups, each at the middle of one half of the channel, bring every channel register within about
21 um of one. A channel group holds one gate of each kind of the mix.

The APB group stands where most late changes are expected, in the register and APB logic. Its place
is the centre of the register unit's registers other than its event registers and counters
(``u_regs.event_q`` and ``u_regs.g_counter``), which spread over the west of the die. The APB slave
(``u_apb_bridge``) is placed apart from the register unit, mostly in the channel of slice 0 above the
APB pins, so it has a group of its own at the centre of its registers. The APB-pins group is a full
group with a flop on ``clk`` only, since the stitcher puts no ``pclk`` flop but the APB group's into
chain 11. Both groups take a first place after the global placement without pins, and move to their
centres again after the global placement with pins (``flow/spares_apb.tcl``), when the register unit
and the APB slave stand where they will stay. A group's cells fill rows of up to 3.6 um from its
centre.

The flow records the distance from every register to the centre of its nearest group at placement
(``make spares-place``). The placed trials spares-1g0 and spares-1g2 gave 40 groups (30 grid,
8 channel, the APB group and the APB-pins group) and 577 spare cells, 41 of them flops, in 72.6 um2
in each grade. In release 2.2, with one group in each channel and no APB-pins group, run release-2.2
had 35 groups, 514 cells and 64.5 um2, and its channel registers lay up to 42.2 um (1.0 GHz) and
42.1 um (1.2 GHz) from a group.

.. list-table:: Distance from each register to the centre of a group: median, p95 and max (um), and
   the registers over 20 um
   :header-rows: 1
   :widths: 22 18 30 30

   * - registers
     - group
     - 1.0 GHz (spares-1g0)
     - 1.2 GHz (spares-1g2)
   * - channels
     - nearest
     - 14.2, 20.0, 21.3; 49 of 1,009
     - 13.4, 19.6, 21.3; 39 of 1,071
   * - standard-cell area
     - nearest
     - 10.7, 16.8, 21.2; 11 of 15,259
     - 10.8, 16.5, 21.2; 9 of 15,197
   * - register unit
     - APB
     - 19.1, 24.0, 35.6; 31 of 75
     - 19.7, 27.0, 36.8; 34 of 75
   * - APB slave
     - APB pins
     - 13.3, 41.3, 75.4; 15 of 62
     - 9.9, 45.1, 82.5; 20 of 62

One group cannot hold the whole APB slave within 20 um. Most of its registers lie in the channel of
slice 0, from the APB pins up to about 75 um, with the read-data register in the upper half. Its
``presetn`` synchronizer stands in the channel of slice 1, and the first stage of its core-reset
synchronizer near the reset pin on the north edge, which is its farthest register in both grades.
Like every other register, each of them lies within 21.3 um of some group (the first two rows), and a
change in metal only may take its spares from any group.

Every group holds:

- the gate mix (one gate of each kind in a channel group), each gate named
  ``spare_<group>_<kind>_<n>``
- one scan flop (``SDFHx1``) on ``clk``, named ``spare_<group>_dff``; the APB group has a second one on
  ``pclk``, ``spare_apb_dff_pclk``, for a change in the APB slave
- one tie-low and one tie-high cell, named ``spare_<group>_tielo`` and ``spare_<group>_tiehi``, on the
  nets ``spare_<group>_lo`` and ``spare_<group>_hi``

The mix follows the control logic, where a late change is most likely to land.
``scripts/spare_mix.py`` reads the synthesized netlist and takes the combinational cells in the
fan-in cones of the control registers, traced back to registers, ports and ties: a control register
belongs to a field of at most 16 registers (flags, state, small counters and pointers), so that the
wide fields of the data paths, the queues' storage and the event counters stay out. It ranks the kinds
by count and fills a group of twelve gates: one of each of the nine kinds used most, and a second of
the first three. Each kind takes its smallest size that the flow does not bar (no ``*xp*`` or ``x1p``
size), in the RVT flavor. From the 1.0 GHz grade's netlist of release 2.2 (9,636 cells in the cones of
509 registers) the mix is two each of ``AO32``, ``INV`` and ``AO221`` and one each of ``OA332``,
``AO33``, ``OA222``, ``OA22``, ``AND2`` and ``OR2``; both grades use it. The generated file is
committed with its generator, and the complex kinds serve as simpler ones with an input tied.

Every input of a spare gate is tied to the group's tie-low or tie-high cell, alternately by pin
order, and the outputs are left unconnected. No input floats, and every spare gate rests in a fixed
state.

The spare flop is a scan flop like every other. Its D is tied to the group's tie-low and its SE is on
``scan_en``. Its clock pin is on ``clk``, a sink of the free-running tree that the tree builder
balances with the other sinks, and the location stitcher puts it into the scan chain of its region.
The APB group's ``pclk`` flop is a sink of the ``pclk`` tree and is stitched into chain 11 with the
APB slave's flops.
A flop that a later change takes is therefore already clocked and scanned, and the scan shift
simulation shifts through every spare flop. Its clock pin costs idle power, and the idle-power check
measures the layout with the spares in it.

The spare gates and tie cells are placed FIXED and carry dont_touch, on the instances and on the tie
nets, so that no repair, buffer removal or tie repair touches them. The spare flop is placed FIXED
only. The database refuses a pin connection on a dont_touch instance, and scan stitching connects the
flop's SI and QN and the tree builder moves its clock pin to a leaf net, so a dont_touch flop would
stop the flow.

``flow/spares.tcl`` creates the groups in the layout flow, right after the first global placement
(the one made before the pins are placed) and before scan stitching, so that the stitcher and the
tree builder take the spare flops as they take every other flop. It finds the standard-cell area, the
macros with their halos, the channels, the register unit's registers and the APB slave's registers
by query.

The spares are in the netlist but not in the RTL. They need no entry in the sign-off configuration
unless a check reports one, and a spare that a check reports is listed there with its reason and is
never removed.

Taking a spare
~~~~~~~~~~~~~~

A later change in metal only takes the spares nearest to the logic that it changes. Its ECO script
finds them by query and clears dont_touch on each one that it rewires. It then reconnects pins. The
inputs that the change needs leave the tie nets for the change's nets, and the output drives the
changed load. A spare flop is taken the same way, with its D moved off the tie-low, and it keeps its
place in the scan chain and on the clock tree. No cell is added, removed, moved or resized, and only
the changed nets are routed, by the held-net method (see Engineering changes, Changes in metal only
(ECO 2)).

Revision field
~~~~~~~~~~~~~~

``ID[7:0]`` holds the revision, 0x02 from release 2.3 (0x01 in release 2.2), below the block's name
in ``ID[31:8]`` (*Topix-MCW interface*, Registers). The revision names the function that software
sees, so release 2.4, which keeps release 2.3's function, keeps 0x02. The field comes from
``mcw_revision``, a wrapper of eight bit cells in the register unit, whose parameter ``VALUE`` gives
the revision. Each bit is one tie cell
instantiated in the RTL, a ``TIEHIx1_ASAP7_75t_R`` for a 1 and a ``TIELOx1_ASAP7_75t_R`` for a 0,
named ``u_regs.u_revision.g_bit[i].g_one.u_tie`` or ``u_regs.u_revision.g_bit[i].g_zero.u_tie``,
and each drives one input of the register read multiplexer.

Synthesis keeps the eight tie cells (dont_touch), so the multiplexer reads real inputs rather than
constants folded into its logic. The layout flow reads the netlist without that attribute and sets
dont_touch on the tie cells again before the floorplan stage's tie repair (``flow/pre_floorplan.tcl``),
which would otherwise replace each tie with a new one beside its load. Each bit thus stays a cell of
its own beside the multiplexer.

A later revision made in metal only changes only the bits that differ. The loads of each such bit
move to the tie of the other polarity in the spare group nearest the load, so that only vias and wires change, and the
old tie cell stays in place on its net, which keeps no load and no wire. One tie a bit is enough,
because every group has both polarities at hand. A pair of ties a bit would not help, since the tie repair leaves an unloaded tie without a
net, placed anywhere (*Topix-MCW design review*, S3).

Verification
------------

This specification and a SystemVerilog reference model come before the RTL. The model keeps the
buffer as *Topix-MCW interface* describes it: cells, bitmaps, free pools, request and discard queues,
and the walkers with their arbitration. The self-checking testbench is written from the specification,
separately from the RTL. Its scheduler and queue manager models request, discard and grant credits
only as the interface allows. It compares every cell on the egress bus (data, mask and end of packet),
every descriptor and every counter with the model. One testbench runs every case below, chosen with
``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - run
     - traffic
     - checks
   * - workload
     - sustained traffic at fan-outs 1 to 16, one-cell and multi-cell packets, ports that start each
       packet in different cycles
     - prints ``FIGURE write_cells_per_cycle`` and ``FIGURE read_cells_per_cycle``, both 1.0, and
       gives the activity for power
   * - idle
     - no traffic and no APB access after the buffer has drained, clocks running
     - gives the activity for the idle figure; after the idle window, the whole ``ID`` word against
       the reference model's name and revision field
   * - latency
     - lone requests in each bank, with and without a writer claim; from release 2.6, three packets
       written 341 sequence numbers apart and four 256 apart, the first also to a second port,
       requested in one cycle, so that their cells form a cycle of the age order, and the three
       again while the writer streams one-cell packets and claims slots
     - prints ``FIGURE read_latency_cycles``, at most 6, and checks every stage of the read pipeline
       and the macros' one-cycle latency cycle by cycle; for the age-order cycles, a read in every
       cycle from the sixth after the requests and each packet's reads in the cycles that the rule
       of Read arbiter gives
   * - clears
     - read clears of one cell in every cycle, discards at full load, discards that meet reads and
       queued discards, and (from release 2.2) second discards that merge into each waiting entry of
       a discard queue held full behind a 256-cell discard walk
     - bitmaps and frees against the model, rates of reads, writes and accepted discards; for the
       merges the full queue's level, ``DISCARDS_MERGED``, the cells that the ports outside the
       merged masks keep, and their reads
   * - full
     - a full buffer, one full bank with a lone request, a stalled port beside a live one with
       alternating one-cell packets, a burst after reads have drained one bank; from release 2.5,
       after the first fill has run both pools dry and every cell has come back, a refill with 520
       one-cell packets, eight more than the buffer holds
     - latency of the lone request, the writer's progress, the live port's rate, the longest run of
       claimed slots; in the refill, 512 descriptors with each of the 512 cells written exactly once,
       ``in_ready`` low and no cell taken while packets wait, ``FREE_CELLS`` 0 and 0 and then each
       bank against the model's cells, every cell read back against the model
   * - errors
     - every protocol error of the interface, stale clears after a core reset
     - counters, refused frees, no cell allocated twice
   * - resets
     - each reset alone and both together, in mid-traffic and from idle with cells held, at the
       40 ns minimum, from a random start state, in each cycle of an APB read and write, with the
       neighbours leaving reset up to twelve cycles before and after the block
     - state after reset, credits, ``pslverr``, an access in the first cycle after each reset ends
   * - free_min
     - (from release 1.1) one traffic window after a core reset, repeated with an APB access moved
       one core cycle further each time: bursts of allocations in each bank, frees that raise the
       counts again, writes of ``FREE_CELLS_MIN`` in the same cycle as an allocation or a free of
       either bank or while only the other bank moves, a free and an allocation of one bank in one
       cycle, a write during a core reset
     - the counts of every cycle from reads of ``FREE_CELLS``, each field computed from them by the
       interface's definition, and every read of ``FREE_CELLS_MIN`` against it; a read after each
       window shows that reads load nothing; the test fails if a same-cycle case never occurs. The
       other runs read the register at every settle against the model's bounds, and write it when
       nothing moves
   * - order
     - requests of one port back to back, a long packet to one port followed by a multicast packet
       to it and another, a port that resumes after more than 512 cells have been written since its
       oldest cell
     - order per port, each cell read once where walks meet, waits below the starvation limit
   * - random
     - three seeds, each with one of three mixes (long packets near a high admission threshold, long
       packets at the default threshold, or short packets that most owners discard), gaps at the
       ingress, a slow queue manager and a port stalled for a while
     - every cell, descriptor and counter against the model, and counters read during traffic
       between the model's bounds

From release 2.6 the APB slave also has a bench of its own, ``tests/apb/apb_reset_tb.sv`` (``make
apb-reset``, in the landing check): it holds the hold gate's enable low at the edge that starts an
access, as if the APB reset had reached the gate first, drops ``presetn`` just after that edge, and
checks that a model of the register unit's handshake carries out no access then, and no access but
the presented one when the reset falls an edge later (see Clocks, resets and modes).

The two Murphi models run under ``make model``, outside CI (see Ownership and clears). Mutant runs start
once the testbench first passes, and a mutant that survives gets a better test. Coverage is
collected from RTL freeze on.

The mutant run on the RTL of RTL freeze left the first five survivors below, release 2.1's RTL
added the next two, and release 2.6's RTL the last two. No legal stimulus at the ports tells any of the
first seven from the design. Three of them differ only while ``scan_en`` is 1, which the RTL bench holds at 0 as ``func`` does.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - why it survives
   * - a bitmap macro's read enable keeps ``ren`` while ``scan_en`` is 1
     - The RTL bench never shifts. The scan shift simulation of the netlist checks that every macro
       enable stays at 0 while ``scan_en`` is 1, and fails when one is tied to ``scan_en``.
   * - a walker's registers take their candidate branch without the reset or a candidate
     - Their gate opens only with a candidate or the reset, so the hold branch is reached only in
       shift. It is also the one branch that coverage does not reach.
   * - the APB bridge takes a new access while one is outstanding
     - The held address and data are taken again unchanged, since APB keeps them stable through the
       access, and the outstanding request ends as before.
   * - a slice's read pipeline bit, or the writer's first sequence number, ignores the reset
     - The core reset lasts at least 40 ns, and both registers are zero or rewritten before use
       once their inputs have been in reset for two cycles.
   * - a request queue's input register gate with its test enable (``scan_en | rst``) inverted
     - The gate is then always open in function. The input register is read only in the cycle after
       it loads, by the flags that the pins load at the same edge, so a gate that loads it every
       cycle costs only power (finding R21-5 of *Topix-MCW design review*).
   * - the discard queue's merge into its last entry (entry 3) with bit 11 of the merged mask
       forced to 1
     - The queue's storage clock runs for a discard in the input register, a pop or the reset, and
       while ``scan_en`` is 1. ``clr_ready`` takes a discard only while the queue and the input
       register together will hold at most three, so the input register is empty whenever entry 3
       is valid, and a full queue is clocked only by a pop. The pop empties entry 3 and moves its
       mask to entry 2 through entry 2's own merge logic, so the forced bit is written only into an
       empty entry, which a push overwrites before it is read. With ``scan_en`` at 1 the clock runs
       without a pop, and the full queue's last mask gains port 11.
   * - (release 2.6) the arbiter's conflict test of the fallback walker takes that walker's bank as
       bank 0
     - The fallback serves only while the walkers' cells form a cycle of the age order, and the
       mutant then defers a read that the writer's claim did not need, or reads a claimed bank
       beside the write. The writer moves its write to the other bank when it cannot claim, so no
       collision was seen, and the ports show neither the claimed bank nor the slot of a write: the
       ``latency`` run's case with claims reads every cell correctly on the mutant too, only 14
       cycles later (47 claims against 7). The mutant is a listed weakness.
   * - (release 2.6) the served walkers' term of the fallback holds the operand of
       ``~fallback_conflict`` at 1
     - Not analysed further. A copy of the RTL with it passes every run of the bench, the claims
       case included, with the RTL's figures; a copy whose served walkers ignore the fallback's
       conflict fails the claims case. It is a listed weakness.

For release 1.1 the sign-off mutant draw on the patched RTL held no mutant in the new logic (28 of
30 caught, 17 of 20 in control logic, the same five survivors as above). A probe of 22 mutants of the
new logic, each run through the whole bench in a scratch copy outside the build, found one gap, a load
on any access rather than on a write, which the ``free_min`` test now catches. Two of those mutants
survive, and no legal stimulus tells them from the design: a fall test of ``<=`` for ``<`` only opens
the register's clock gate more often, and a reset value above 256 reads as 256, since a read returns
the lower of the field and the count, which is 256 after a reset.

For release 2.1 the sign-off mutant draw on the changed RTL (``make bench`` on commit 221fb0f: 51
mutants, the mutants check passed) left seven survivors: the five above and two new ones. The request input register's gate with its test enable (``scan_en | rst``)
inverted is always open in function, and no port tells it from the design: the input register is
read only in the cycle after it loads, by the flags that the pins load in the same edge, so a gate
that loads it every cycle costs only power (finding R21-5 of *Topix-MCW design review*). A stuck bit
in the discard queue's merge of a mask into a queued entry (the mask's bit 11 forced to 1), logic
that the release did not change, also survived; it was not analysed further, and the bench, which was
locked, gained no test for it, so it stood as a listed weakness.

For release 2.2 the bench is open again (below). The sign-off mutant draw on the RTL with the
revision field, ``signoff run signoff/topix_mcw.toml --only lock,design,bench,coverage,mutants -j 4
--out build/signoff/bench`` on commit acaffff, drew 50 mutants, 30 over all modules and 20 in control
logic, and caught 43 of them (27 of 30 and 16 of 20). None was proved equivalent, because the command
does not try survivors on a design of this size. The seven survivors are those of the table above, and
the mutants check passed. The same run gave 100% of lines (620 of 620) and 99.6% of branches (229 of
230, the walker's hold branch) in coverage.

We analysed the survivor in the discard merge for this release. It is the copy of the merge logic
for entry 3, the last, and no stimulus with ``scan_en`` at 0 reaches it (table above). A proof with
SymbiYosys (abc pdr, run in a scratch folder and not kept) of the discard queue against its mutated
copy, with ``scan_en`` at 0 and pops only of a valid head, showed every output equal from reset. The
same miter found a difference within 11 cycles with the bit forced in entry 2's copy instead, and
within 13 cycles for entry 3's copy once ``scan_en`` was left free. The queued-merge case of the
clears run fails with the bit forced in the copy of entry 0, 1 or 2 (``FREE_CELLS`` after the walks,
then ``ERR_CLEAR_CLEAR``), as the run's older discard-merge case does, and passes with the drawn
copy of entry 3. We ran each of those on a scratch copy of the RTL with the mutated file, with the
bench built in Verilator, once with the whole clears run and once with only the new case.

For release 2.4 the bench is release 2.3's, locked. The sign-off mutant draw on the RTL with the
power measures (run m2-bench, commit 354f307, both grades) caught 27 of 30 and 16 of 20 in control
logic, as release 2.3's. Survivors 9, 11, 20, 96, 100 and 107 are kinds of the table above: a
slice's read pipeline bit and the writer's first sequence number ignoring the reset, the discard
merge's bit 11, a bitmap macro's read enable in shift, the APB bridge's new access and a walker's
candidate branch. Survivor 106 is
new: a free-vector group's accept stuck at 0 in ``mcw_free_pool`` loses that group's freed cells from
the vector while the free count and the group's free flag still count them; the bench of release 2.4
never ran a pool dry after its cells had come back, so no port showed it, and while the bench was
locked no test could be added.

For release 2.5 the lock no longer holds the bench, and the ``full`` run gains the refill above
(``refill_check`` in ``tb/topix_mcw_tb.sv``): after the run's first fill has taken every cell and the
settle has freed them all, 520 one-cell packets fill the buffer again, and every cell of both banks
must be written exactly once. On a scratch copy of the RTL with a group's accept stuck at 0 the run
ends with 496 descriptors and 16 cells of bank 1 never written again, and so with the fault in any of
the 32 groups; on the RTL all twelve runs pass. The sign-off mutant draw (``signoff run --only
lock,design,bench,coverage,mutants`` on commit 46c7c13, runs bench25-1g0 and bench25-1g2, both
configurations of the landscape block; the derivative's RTL and bench are the same) catches mutant 106
and 27 of 30 over all modules and 17 of 20 in control logic (16 in release 2.4); survivors 9, 11, 20,
96, 100 and 107 stand as the table above gives them, and no other survivor changes. Coverage gives
100% of lines (613 of 613) and 227 of 228 branches (the walker's hold branch). The ``full`` run grows
from 12,798 to 15,638 cycles.

The bench checks ``FREE_CELLS_MIN`` at the ports alone, so some of its cases are seen only in part:
whether a write in the cycle of an allocation loads the count before or after it gives the same reads
from the next cycle on (only the free case tells them apart); a free and an allocation of one bank in
one cycle leave the count as it is, so the test proves from its totals that such cycles occurred but
not which; the reset value reads only as at least 256; the sweep takes the crossing to be as long for
a write as for a read; and the register's clock gate, which only saves power, is not seen.

The block signs off with the sign-off command at its one level. The design is flat, with no hardened
partition inside, so the flat timing of the routed netlist with its extracted parasitics, in
``func`` and ``shift`` at SS, TT and FF, is the level's own timing. Short scripts of our own cover what
that command does not: a scan shift simulation through every chain, a four-state simulation in which
no control output is unknown after reset, and any target above that the command does not measure. CI
runs the bench, coverage and the mutants, and for each layout (both speed grades and, from release
2.5, the portrait derivative) the flow through placement with a check of the placed design, the
floorplan and scan check, the spares check and the early sign-off check; for the 1.0 GHz grade also
the equivalence proof of the placed netlist, the scan shift and the four-state check. ``make
signoff`` rebuilds every layout from a clean checkout, side by side: for each, the layout to its GDS,
the whole sign-off of its configuration, which compares its figures with those recorded in
``runs/signoff.csv``, and the project's own checks on the same layout. A layout with no pending row
runs under the release bars; one with pending rows gets a whole run that must end SIGNOFF OPEN, on
those rows only. ``make signoff-record GRADE=...`` records a layout's figures in a plain whole run.

The testbench was locked for releases 2.0 and 2.1 (it was release 1.1's), so an RTL change in those
releases was adopted only when coverage, the mutants and the gate-level bench passed with it as it
stood. Release 2.2 opens it again. The bench keeps the command's limit of twelve runs, so new cases
join an existing run. The clears run gained the queued-merge case, which lengthens it from about
17,000 to 21,000 cycles, and the idle run checks the whole ``ID`` word after its idle window. The
expected name and revision field stand once, in the reference model (``ID_NAME`` and
``ID_REVISION``), so a new revision changes one line there. With the revision field's tie cells at
0x02 in a scratch copy of the RTL, the idle run fails on both of its reads of ``ID``. In the sign-off
run above, the twelve runs took 6.9 s of simulation together. In release 2.4 the testbench was
release 2.3's, the one that ECO 2 brought (Engineering changes, Changes in metal only (ECO 2)), and it
was locked again; from release 2.5 it is the project's own again and gains the refill case.

Engineering changes
-------------------

A change after hand-off can be made as an ECO on the routed database of the release before it, so
that the rest of the layout, already signed off, stays as it is. The block's ECO flow is three
scripts: ``scripts/eco_cone.py``, which finds the change in two synthesis netlists, ``flow/eco.tcl``,
which makes it on a routed database, and ``scripts/eco_frozen.py``, which writes the ``[frozen]`` table
that the sign-off command compares the ECO's layout with.

ECO 1 made release 1.1: it added the register ``FREE_CELLS_MIN`` (*Topix-MCW interface*, Registers)
on the routed database of release 1.0, as a patch applied to a copy of the sources, and its run record
is ``runs/release_1_1.rst``. From release 2.0 on the register is in the sources, the patch and its
configuration are gone from the build, and commit abcf27e keeps the make targets that ran each step.
A later ECO starts from the routed database of a later release, and from each speed grade's database
apart, since the grades share the RTL but not the layout. Its steps:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - step
     - what it does
   * - patched sources
     - the change as a patch against the release's commit (RTL, testbench, model and bench list),
       applied to a copy of the sources under ``build/``
   * - synthesis
     - the patched RTL with the release's synthesis script, at the grade's period
   * - patch of the database
     - ``scripts/eco_cone.py --old``, ``--new`` and ``--final`` (the release's synthesis netlist, the
       new one and the routed netlist of the grade), ``--lef`` (the cells), ``--registers`` (regular
       expressions over the names of the registers that the change touches) and ``--prefix``. It
       compares the two netlists by structural signatures (ports, register outputs by register
       name, and each gate's function over its inputs, buffers passed through), finds the new
       registers and the input pins of the named registers whose logic changed, and copies each such
       pin's fan-in cone whole from the new netlist, down to register, clock gate and macro outputs
       and input ports, which it names by the routed database's cell pin or port. Cones stop only at
       registers and ports: the layout flow's repair rebuilds logic between registers, so an inner
       net's name does not keep its signal (ECO 1's first attempt failed equivalence on 37 registers
       for that reason)
   * - ECO on the routed database
     - ``flow/eco.tcl`` with ``ODB`` (the grade's ``6_final.odb``), ``PATCH``, ``OUT`` (a results
       folder of its own, so that the release database stays as built) and the margins, cells and
       router options in the environment: the filler cells leave; the cone's gates and nets are
       created, the changed registers take their new next state, and gates left without a load are
       removed, repeatedly; each new flop becomes its SDFH scan twin and joins the scan chain of the
       flop nearest to it, so that there are still 12 chains; a new clock gate takes its clock from a
       tree net of its unit; the new cells are placed beside the cells they connect to and legalised
       with every other cell locked; the new logic is repaired at both corners with the start's cells
       kept as they are; only the nets whose pins changed lose their wires and are routed again; the
       fill goes back
   * - final report and GDS
     - the flow's final report, DEF, netlist, parasitics and GDS for the ECO's results folder
   * - [frozen] table and sign-off
     - ``scripts/eco_frozen.py --start`` (the release's ``6_final.def``), ``--removed`` and ``--patch``
       write the removed cells and the new registers as the exceptions of the ECO's ``[frozen]``
       table. The ECO's sign-off configuration includes the locked limits and that table, points the
       design, bench and synthesis netlist at the patched copy, and bounds by goals the cells added,
       removed, resized and moved and the nets routed again

The goals come from the size of the synthesized patch: cells added at most the patch's cells plus a
tenth for the repair of its paths; cells removed at most the gates of the routed netlist's fan-in
cones of the changed pins, the most that the change can leave dead; no start cell moved or resized;
nets routed again at most those that the patch creates or reads, those of the old cones, and a few of
the clock tree and the scan chain.

Changes in metal only (ECO 2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

ECO 2 made release 2.3 on each grade's routed release-2.2 database and changed only metal and vias,
by rewiring the spare cells and the revision field (see Spare cells and the revision field). It set
the revision to 0x02, changed the reset value of ``ADMIT_THRESHOLD`` from 160 to 192 in bits 5 and 6,
and ended a write to a read-only register with ``pslverr`` (*Topix-MCW interface*,
Release 2.3 (ECO 2)). Every other cycle at the ports stayed that of release 2.2.

From release 2.4 the sources hold the change, as release 2.0 took in ECO 1: the RTL, the reference
model and the testbench are those that ECO 2's patch made, and make builds both grades from them with
no patch applied. The patch, the make targets that applied it and built the ECO's layouts, and the
ECO's sign-off configurations are gone. The ECO scripts stay as the method for the next change after
masks, and no make target reaches them: the three scripts above, and for a change in metal only
``flow/eco2.tcl``, ``flow/eco2_route.tcl``, ``flow/eco2_load.tcl``, ``flow/eco2_paths.tcl`` and
``scripts/def_splice.py``, described below as ECO 2 used them. Release 2.3's ECO layouts are rebuilt
from commit 18ab441 (check it out, then ``make signoff``).

In release 2.3, as for ECO 1, the change to the RTL, the model and the testbench was a patch that
make applied to a copy of the sources. The bench list kept its twelve runs, the sign-off command's
limit: the copy's ``errors`` run expects ``pslverr`` on its writes to the read-only registers and ends
with a ``registers`` test, which reads the revision and the threshold after each reset alone and both,
and writes every register in the cycles of a core reset swept across the write and right after it,
each case of *Topix-MCW interface*, Writes and the core reset. In run release-2.3 that bench passed
with coverage and the mutants in the sign-off of each grade's ECO layout (27 of 30 and 16 of 20
caught). It fails on release 2.2's RTL (the ID, the threshold after a core reset and the read-only
write's ``pslverr``). The copy was synthesized for the equivalence checks of the ECO's layout.

The layout change is not made by the steps above, which add and place cells and take the fill out.
``flow/eco2.tcl`` opens the grade's routed release-2.2 database, finds every object by query, clears
dont_touch on each spare that it rewires, and reconnects pins of spare gates, tie cells and existing
logic. The registers come by name, their nets by pin, the core reset's nets by tracing its tree from
the reset synchronizer's bypass cell (of those near the register, the one with the fewest loads,
since each tapped net is routed again whole), and a register's true value from an inverter that its
output already drives within 20 um, else from a spare inverter. Each spare gate is the free one of its
kind that adds the least wire: the Manhattan distance from its group to the load that it serves and
to the nearest pin of each net that it joins, within 60 um of the load. The loads of revision bit 0
move to the tie-low, and those of bit 1 to the tie-high, of the group nearest each load; the two old
tie cells stay in place on their nets, which keep no load and no wire. The gate-level change:

========================= ===========================================================================
change                    gates (spare kinds)
========================= ===========================================================================
``ADMIT_THRESHOLD[6]``    D = D' OR rst (``OR2``), where D' is the old data pin's net, rst ? 0 : next
``ADMIT_THRESHOLD[5]``    D = D' AND NOT rst (``AND2`` on a net of the reset tree of the other
                          polarity), where D' is rst ? 1 : next
write to a read-only word the error register's D = ~mapped OR (w[9:7] all 0 AND w[6:4] all 0 AND
                          NOT w[3] AND ((NOT w[2] AND w[1] AND w[0]) OR (NOT w[1] AND NOT w[0])) AND
                          bus_write), in one ``AO32`` each for the low decode and the final OR, one
                          ``OA222`` and one ``AO33`` as three-input ANDs, one ``OA332`` for the write
                          term and up to three ``INV`` for the true values of w[0], w[1] and bus_write
========================= ===========================================================================

No instance is added, removed, moved or resized, and the fill stays as it is. The ECO's database is
read back from the spliced DEF, which carries no dont_touch: ``flow/eco2_load.tcl`` sets it again on the
free spares, their tie nets and the revision ties. In release 2.3 the spares check
(``flow/report_spares.tcl``) on the ECO's database held the taken spares free of it and the rest as
release 2.2 left them.

When the router routes a few nets on a routed database, it also moves neighbouring wires and clock
trunks, whatever their wire type, and in metal only a hold or clock loss cannot be repaired with
cells (*Topix-MCW design review*, S2). ECO 2 therefore routes only the changed nets, by the held-net
method. In a scratch session read from the DEF, every other net is made special with its shapes, so
that the router keeps it as it is, the changed nets are routed, and their new wiring is spliced into
the patched DEF (``flow/eco2_route.tcl``, ``scripts/def_splice.py``, which stops when a net's
connections differ between the two files or a net of two pins or more has no wiring). In release
2.3 the build held the goal on ``nets_rerouted`` to the number of nets that the ECO lists, and
``flow/eco2_paths.tcl`` read the slack through every changed net before and after, in both modes.

In release 2.3 each grade had a sign-off configuration of its own for the ECO. Each included the same
locked limits and a ``[frozen]`` table that keeps the base layers, ports, pins, pin order, outline
and clock tree, each with its reason. Its goals were zero on ``cells_added``, ``cells_removed``,
``cells_moved`` and ``cells_resized``, and at most the number of nets that the ECO changes on
``nets_rerouted``, so that a moved neighbour fails the run. The sign-off command's frozen check
judged the metal-only rule. A later change in metal only gets a configuration of the same kind.

A change that cannot be made in metal, because no spare of the needed kind is near enough or because
only a resize would meet timing, is recorded with its case, and the gate mix or the grid of a later
base is changed from it. Such a change is not made with new cells under the metal-only name.

Power recovery (release 2.4)
----------------------------

Release 2.4 takes at least 10% of the standard-cell power at the sustained workload back in each grade
(the sum of the power check's clock, sequential and combinational figures at TT): to at most 23.28 mW
at 1.0 GHz and 29.10 mW at 1.2 GHz, from 25.87 and 32.34 mW in release 2.3 (run release-2.3), with
release 2.3's function and every other target kept. The target is a goal on that sum in each grade's
sign-off configuration.

Breakdown
~~~~~~~~~

``make power-breakdown`` (``scripts/power_breakdown.py``) splits a sign-off run's power by unit, cell
class and threshold flavor. The power check's instance table gives one total an instance, so the
script reads the workload's activity over the same window: a flop's clock pin is priced from its CLK
toggles and the Liberty clock-pin energy of its cell and flavor (1.09 fJ a cycle for ``SDFHx1`` in
RVT, 1.13 fJ in LVT, at TT and a 20 ps slew), and the rest of the flop is its data power. A cell that
the flow inserted or that synthesis named by number belongs to the unit of the registers, gates and
macros that it drives. The classes sum to the sign-off figures within 0.001% on both release-2.3
layouts; the tables are ``runs/power/release_2_3_1g0.txt`` and ``runs/power/release_2_3_1g2.txt``.

=========================== ========== ==========
class (mW, run release-2.3) 1.0 GHz    1.2 GHz
=========================== ========== ==========
clock tree buffers          4.457      5.553
clock gates                 0.581      0.692
flop clock pins             7.805      9.524
flop data                   4.261      5.288
hold cells                  1.403      1.933
repair buffers              3.736      4.775
logic                       3.583      4.526
spare cells                 0.043      0.051
total                       25.870     32.342
=========================== ========== ==========

The flops are RVT already (15,726 RVT and 542 LVT at 1.0 GHz; 14,509, 1,739 and 20 SLVT at 1.2 GHz,
where the threshold and port-path stages made them faster for timing), and so are all clock tree
buffers, so the flavor of clocked cells has little left to give. The registers that are clocked in
cycles where they load nothing are the lever (1.0 GHz, flops a cycle):

============================================ ====== ======= ======= ================
register                                     flops  clocked changed clock pins (mW)
============================================ ====== ======= ======= ================
event counters (``u_regs.count``)             1,984 1,984.0    25.0 2.164
free vectors (``u_pool.free_cells``)            512   476.5     2.0 0.520
descriptor FIFO (``u_writer.fifo_record``)      208   208.0     4.7 0.227
write, read and output data, staging          2,048 2,048.0 1,023.0 2.242
============================================ ====== ======= ======= ================

The data registers load new data every cycle at full load, so a gate saves nothing there. The counters
shared one gate that opens on any event, and at full load some event comes every cycle; about 12.5 of
the 62 counters count in a cycle. The free vector of a pool opens with the pool's gate, 0.93 of
cycles, for one or two bits that change. The FIFO's entries load on the write of one of them.

Measures
~~~~~~~~

Each measure below has its expected saving at 1.0 GHz (about 1.2 times as much at 1.2 GHz), its cost
and the run that checks it. The two RTL measures keep every cycle at the ports of release 2.3, each
new gate is the register's load condition in place of a hold multiplexer (a gate stuck open loads new
data), and each new gate hangs below the unit's gate of release 2.3, which stays as it was, so that in
idle the parents stay shut and the free-running tree keeps its pins.

P1, gates for the counters and configuration registers (``mcw_regs``): one gate for each counter below
the counters' gate, enabled on its event, a write to it and reset, and one for each configuration
register, enabled on a write to it and reset. Expected saving: about 1.7 mW of counter clock pins and
about 0.6 mW of the tree below the counters' gate, less about 0.1 mW for the new gates' clock pins,
about 2.2 mW. Cost: 62 ``ICGx2`` and 2 ``ICGx4`` (17.8 um2); a gate level below ``u_count_gate`` on
those branches (skew at SS within the 36 ps and 39.5 ps of headroom, no offset is taken); the enables
come from registers (``event_q``) or the register crossing's held word, qualified by ``access``; idle
power unchanged. Run: trial p24 of both grades (power, setup and hold, the own skew check at SS, TT and
FF, views), then the release run.

P2, gates for the free vectors (``mcw_free_pool``): one gate for each group of sixteen bits below the
pool's gate, enabled when the group is moved out, a freed cell of the group is accepted, or in reset.
Each group judges a free into it from its own sixteen bits (the same function as the pool's accept, a
16-to-1 read in place of the 256-to-1), since an enable needs about 45 to 68 ps of setup against 16 to
26 ps at a flop. Expected saving: about 0.5 mW of clock pins and part of the pool's 0.29 mW of tree.
Cost: 32 ``ICGx4`` (9.8 um2), less the vector's hold multiplexers. Run: as P1.

P3, gates for the descriptor FIFO's entries (``mcw_writer``): one gate for each of the four entries
below the descriptor gate, enabled on a write into it; the entries hold no reset state, since an
entry is read only after its next write. Expected saving: about 0.2 mW. Cost: 4 ``ICGx2``, less 208
hold multiplexers (about 27 um2). Run: as P1.

The three measures were reviewed before the layout was built (findings R24-1 to R24-9 in *Topix-MCW
design review*, Power recovery (release 2.4)), and ``signoff run --only
lock,design,bench,coverage,mutants`` passes on them in both grades before they are adopted. Their
sum, about 2.9 mW at 1.0 GHz and 3.5 mW at 1.2 GHz, is 11% of release 2.3's figures; the margin is
thin, and a power-driven flavor swap on the routed database (LVT cells with setup room back to RVT,
before the threshold and port-path stages, port paths excluded) is the next measure if a grade falls
short.

Not taken:

- A write-data register per bank or isolation at the bank that is not written: at most about 0.31 mW
  (0.38 mW at 1.2 GHz) from the macro pins, for 512 scan flops and about 190 um2, which takes the
  1.2 GHz grade to about 53.0% at the floorplan. The read path has no idle cycle in the sustained
  window, so holding it saves nothing.
- The flavor of flops and clock buffers: RVT already, above.
- Hold padding and the clock tree: the hold cells draw 1.40 and 1.93 mW, but an offset that replaces
  delay cells costs about 1.8 ps of SS skew for each ps of FF hold, and the SS headroom is kept for the
  measures above.

Results
~~~~~~~

The release-2.4 layouts (runs record24-1g0 and record24-1g2 at commit b5291e1, rebuilt by the release
run) carry P1 to P3 with two flow changes that closing them needed (*Topix-MCW design review*, Power
recovery (release 2.4); ``runs/release_2_4.rst``): the route repair keeps 14 ps of hold, since the
1.0 GHz grade's first layout ended at +12.6 ps against the floor of +13.0 ps, and the 1.2 GHz grade
places at density 0.60, since at 0.62 its global route kept one or two tracks of overflow in the read
arbiter. The power-driven flavor swap was not needed.

============================== ================= =================
standard cells (mW)            1.0 GHz           1.2 GHz
============================== ================= =================
release 2.3 (run release-2.3)  25.870            32.342
release 2.4                    22.677 (-12.3%)   28.113 (-13.1%)
goal                           23.28             29.10
clock tree buffers             4.457 to 3.673    5.553 to 4.649
clock gates                    0.581 to 0.724    0.692 to 0.807
flop clock pins                7.805 to 5.351    9.524 to 6.530
flop data                      4.261 to 4.112    5.288 to 4.995
hold cells                     1.403 to 1.579    1.933 to 2.083
repair buffers                 3.736 to 3.662    4.775 to 4.298
logic                          3.583 to 3.526    4.526 to 4.692
register unit (``u_regs``)     3.577 to 1.155    4.399 to 1.454
free pools (``u_pool``)        1.229 to 0.579    1.453 to 0.702
============================== ================= =================

The counters are now clocked 400 flops a cycle for the same 25 that change (1,984 before), the free
vectors 18.2 for 2.0 (476.5) and the FIFO entries 12.8 for 4.7 (208). The costs came out as
expected: setup at SS in ``func`` +59.0 and +19.1 ps (+56.6 and +25.2 ps in release 2.3; the 1.2 GHz
grade's worst path is a counter's own increment below its gate), hold at FF +14.5 and +14.6 ps, skew
at SS 38.4 and 51.4 ps (own check), idle power 13.13% and 12.44% of the new full load with random
idle inputs, 50,356 and 51,325 cells at synthesis, 52.2% and 52.4% at the floorplan. The hold cells
grew with the margin of 14 ps; the 1.2 GHz grade's lower density moved repair buffers to logic.

Portrait derivative (release 2.5)
---------------------------------

A derivative switch die places the slice in a slot that is taller than it is wide, 1:1.4 north-south,
with the same neighbours on the same sides: the adjacent pipe west, the crossbar east, the egress
scheduler and the queue manager north, APB and test south. Release 2.5 adds that layout of release
2.4's block at 1.0 GHz, beside the two landscape layouts, with every target of this specification and
the same sign-off. ``GRADE=portrait`` selects it (``flow/grades.mk``): build folder ``build/portrait``,
sign-off configuration ``signoff/topix_mcw_portrait.toml``.

Base
~~~~

The RTL, the constraints and the port budgets are release 2.4's, and so is the netlist: the
derivative's synthesis at 1,000 ps gives the same bytes as the 1.0 GHz grade's. ``ID`` reads
0x4D435702, and the spare groups and the revision ties are built as in release 2.4. A change to the RTL
would need a reason from a report of the derivative, keep the function and the cycle at every port,
and rebuild and sign off all three layouts; none was made. The derivative differs only in its outline,
``flow/outline_portrait.mk``, and the flow's scripts take every choice of its floorplan from the
outline's shape (a core taller than wide) and the macro masters, so that the two landscape layouts
rebuild with the same bytes; the release run compares their final DEFs, databases and netlists with
release 2.4's (``runs/release_2_5.rst``). The free-pool test that the bench gains for release 2.5 is in
Verification.

Outline
~~~~~~~

The slot allows a die of at most 171.6 x 240.3 um, and the locked limits a die of at most 41,236 um2.
The outline script's own derivation at 52% and 1.4:1 north-south gives 3,109 sites by 871 rows and a
die of 41,241.6 um2, over the limit, and a core of 167.3 x 236.0 um rounds to 1:1.411, outside the
floorplan check's 1.4 +/- 0.01 (finding X1 of *Topix-MCW design review*). The outline is therefore
fixed by the slot before the first layout, in the same 2.16 um pin margin as the landscape block:

========== ====================== ===================================================
outline    size                   derivation
========== ====================== ===================================================
core       167.238 x 235.710 um   3,097 sites by 873 rows, 1:1.409 north-south
die        171.558 x 240.030 um   the core and 2.16 um for pins on each side, 41,179 um2, 1:1.399
========== ====================== ===================================================

``make outline GRADE=portrait`` gives release 2.4's netlist (50,356 cells, 8,329 um2, with 12,266 um2
of macros) 52.2% of that core; the floorplan check reads 52.3% on the floorplan stage's database. For
the derivative that target prints the utilization in the fixed outline and derives none.

Floorplan
~~~~~~~~~

The sizes below are those of the derivative's floorplan, whose outline and macros have not moved
since the first one (trial p25-1, ``runs/release_2_5.rst``; the south-east blockage and the read-pin
extent below came with trials p25-2 and p25-3), and the densities those of the placement of trial
p25-4, which trial p25-5, the layout that was signed off, has with the same bytes. Four slice pairs of
16.72 + 11 + 16.72 um do not fit one row in 167 um, so the data macros form two rows of two pairs at
the south of the core (``flow/macros.tcl``, ``flow/data_block.tcl``):

=============================== ======================== ===================================================
item                            floorplan                derivation
=============================== ======================== ===================================================
row A (slices 0 and 1)          y 2.16 to 86.16 um       on the core's south edge
row B (slices 2 and 3)          y 88.56 to 172.56 um     86.4 um above the core's edge: the macro height and
                                                         the two 1 um keep-outs, rounded up to the 2.16 um
                                                         macro grid
block of data macros            x 46.49 to 137.41 um     two pairs and the gap between them (1.91 um once the
                                                         macros step off the M5 tracks over their pins),
                                                         90.9 um; each row B pair at the x of the row A pair
                                                         below it
west margin                     44.3 um                  58% of the width left beside the block
east margin                     32.0 um                  the other 42%
corridors                       10.93 and 11.20 um wide  slice 0 and 2's channel, slice 1 and 3's, each one
                                                         corridor 170.4 um tall from the south edge to row B's
                                                         top
band above row B                63.3 um tall             from row B's keep-out to the core's north edge
link macros                     x 72.47 and 90.88 um,    at the north centre, 12 um under the core's edge for
                                y 192.24 um              the request input registers
bitmap macros                   x 24.08 and 42.17 um,    midway between the core's west edge and the link
                                y 192.24 um              macros, at the band's middle height, so that the
                                                         arbiter keeps its room beside the links
=============================== ======================== ===================================================

The 2.4 um between the rows holds one row of sites, cut where the macros' keep-outs cover it, so no
cell stands between a row A macro and the row B macro above it, and a corridor runs on unbroken. Each
corridor segment holds its own slice's registers, bank select and hold cells beside its pins, as a
channel of the landscape block does; the placer spreads the write-data and read registers beyond
their corridors, as it does in the landscape block. Row A's write-data and address nets pass row B
over its macros on M5 and M7. The band above row B holds the request input registers and queues under
the north pins, the arbiter and the link macros at their centre, and ownership with the bitmap macros
toward the west; it is the tightest region, with 4,661 um2 of cells in the 9,725 um2 left beside its
macros (47.9%). The west margin (40.1%) holds the ingress skid buffer, the writer and both free pools
beside the ingress pins, and the APB slave and counters at its south end beside the APB and scan pins;
the east margin (32.0%) holds the output register beside the read-data pins. The corridors are at
23.5% and 29.2%.

========= ============================================= ====== ================= ==================
edge      ports                                         pins   region            mean spacing
========= ============================================= ====== ================= ==================
west      ingress                                       538    the whole edge    0.45 um
north     requests, discards, descriptors, clock, reset 582    the whole edge    0.29 um
east      read data                                     530    y 42.8 to 236.0   0.36 um
south     APB and test                                  109    x 0 to 45.44      0.42 um
========= ============================================= ====== ================= ==================

The clock and the core reset stand at the middle of the north edge, as in the landscape block. The APB
and test pins take the south edge west of the data macros, which stand on the core's south edge
(``flow/pins.tcl``, which finds the block's west edge from the outline and the macro master, since the
pins are constrained before the macros are placed). The read-data pins start 4 um above row A's
read-data pins (the macro master's ``rd_out`` pins, in its lower 37 um), and the south-east corner
beside row A keeps the global placer out of its lowest 10 um (a soft blockage, which legalization and
repair may still use: 24 cells stand in it after placement, 23 in the landscape block's). With the
pins down to the corner, trial p25-1 placed output registers and some of slice 0's read registers in
that corner, and read-bus wires ran under row A's last macro in the pin margin: its global route ended
one track over there. The blockage alone (trial p25-2) still left one track over, at the macro's east
edge 10 um up; with the pins above row A's read pins as well (trial p25-3) the global route ends with
no overflow. The pin placer orders the read-data pins by the placement of their output registers, not
by slice; in the signed-off layout they stand between y 42.8 and 210.2 um.

The write bus runs from the writer's staging register in the west margin east over the block on M6
and into the corridors, and the read bus from each slice's read registers east over the block on M6
to the output register in the east margin. Row A's read buses cross the macros east of their corridor
on M6 alone, since the macros obstruct M1 to M4 and M5 and M7 run north-south. ``make bus-report``
(``flow/report_buses.tcl``) traces each bit from its launching register through buffers and inverters
and gives the routed wire of its nets (with their other branches, the scan chain's among them) and the
distance between the two registers. On the signed-off layout the longest write-bus bit has 175.6 um of
wire (100.2 um between its registers, slice 1), and the longest read-bus bit 232.2 um (167.8 um,
slice 2's read register to its output bit), against 121.0 and 272.4 um (118.7 and 214.4 um) in the
1.0 GHz landscape layout of release 2.4. The plan's estimates of about 160 um for the write bus and
about 200 um for the read bus (finding X2) assumed registers beside their macros and pins in slice
order; the measured paths are within the one-cycle budgets of Timing budgets.

The clock root stays at the middle of the north edge (``clk`` at x 82.9 um). The farthest clock sinks
are the ingress flops by the lowest ingress pins in the south-west corner, 315.5 um from the root
(Manhattan distance), against 270.8 um in the landscape block (finding X3), and the corner registers
are among the late sinks. With the landscape block's tree bounds, trial p25-4's tree took 993 cells
against 698, with a depth of 7 to 9 levels against 6 to 8: the nearer sinks are padded to the latency
of the taller core. The padding sits largely in the tree's free-running part, from the root to the
clock gates and the ungated registers, which runs in idle: 408 cells against 205, 5,565 um of wire
against 4,864. The own idle-power check read 15.40% of full load with random idle inputs, over the
limit of 15%, with the clock tree at 1.83 mW in idle against 1.49 mW in the 1.0 GHz landscape layout.
The derivative's tree therefore bounds the span of a leaf cluster at 60 um (``CTS_BOUNDS_portrait`` in
``tools/tools.mk``), which at the clock tree stage gave 712 cells and 142 in the free-running part,
skew 29.0 ps and setup +40.3 ps (trial p25-d); bounds of skew of 60 and 70 ps changed nothing, and a
longer distance between buffers or larger clusters gave less. The signed-off layout (trial p25-5)
has that tree: 142 cells and 5,457 um of wire in its free-running part, and registers at 322 to 356 ps
at SS after the route (skew 33.4 ps), against 301 to 340 ps (38.4 ps) in the 1.0 GHz landscape
layout. The skew and the port budgets are judged by the own skew check at SS, TT and FF and by
sign-off ``clocks`` and ``slack``.

Trial p25-4's route also ended at +14.2 ps of hold at FF in the flow and +12.8 ps in sign-off, on a
slice's write-data register into its macro, under the floor of +13.0 ps, so the derivative's route
repair keeps 16 ps of hold (``ROUTE_HOLD_MARGIN`` in ``flow/grades.mk``; 14 ps in the landscape
block).

The power grid is the landscape block's (Power, IR drop and threshold voltages): rails on M1 and M2,
straps on M5 to M7 and the mesh on M8 and M9 at 21.6 um, laid over the taller core by pitch and
offset from its edge, with the link and bitmap macros' own M5 straps. The eight data macros sit under
about as many M8 and M9 crossings as in the landscape block. The tap cells are the flow's, by rows;
every row segment has one, the corridors' 8.9 and 9.1 um segments included. Scan stitching takes
strips of equal count from west to east and a serpentine of 5 um bands in each, as in the landscape
block, so the eleven core chains of 1,476 or 1,477 flops run north-south; the pclk chain is the APB
slave's.

The spare grid is the landscape block's 30 um grid over the core's 167 x 236 um, with two channel
groups in each corridor segment (eight in all) at one and three quarters of the segment's height, the
APB group and the APB-pins group. A grid site that falls inside the data macros' area within half a
grid step of its north keep-out moves just north of it: in the derivative the three sites 10 um under
row B's keep-out move to the band's south edge, where the request queues' registers were 25.1 to
25.2 um from a group without them (trials p25-1 to p25-3), and in the landscape block no site is that
close (the nearest lies 16 um under the row's keep-out, against a half step of 14 um). That gives 43
groups and 622 cells (40 and 577 in the landscape block), and every register within 22.6 um of a
group. The spares report fails a register of the channels or the standard-cell area farther than
25 um from its nearest group, and is an own check of every layout (``own-spares``).

The floorplan check (``scripts/check_floorplan.tcl``, ``SHAPE`` from ``flow/grades.mk``) takes the
derivative's own items: the outline at 1.4 +/- 0.01 north-south, and the data macros in two rows, row
A's four on the core's south edge with slices 0 and 1, row B's four at one height with slices 2 and
3, that height being the macro's and both keep-outs rounded up to the macro grid, and each row B macro
above the same bank of the slice two below. The derivative's sign-off configuration plants faults for
them: a core 20 rows short (``portrait_short_core``), a row B macro 2.16 um above the others
(``portrait_row_b_shifted``), row B 10.8 um higher (``portrait_row_b_raised``), and a channel spare
group removed (``spare_group_removed``) for the spares check.

Targets
~~~~~~~

The derivative at 1.0 GHz meets every target of the 1.0 GHz grade: setup at SS in ``func`` at least
+15 ps and in ``shift`` at least 0, hold at FF at least +13.0 ps, the port budgets in sign-off and the
views check at all 1,704 ports, core skew at most 80 ps at SS, TT and FF and in sign-off, idle
standard-cell power at most 15% of full load with idle inputs random and held, SLVT at most 32%, IR drop
at most 2.5% per rail, read latency 6 cycles, one cell written and one read per cycle, 52% +/- 1% at
the floorplan, a die of at most 41,236 um2, no router marker, every register within 25 um of a spare
group and the revision ties present. Its sign-off configuration adds two goals: standard-cell power at
the sustained workload at most 23.28 mW (release 2.4's goal of the 1.0 GHz grade), and the die's
height over its width at 1.4 +/- 0.01. Before the first routed layout the power goal looked at risk:
the derivative's tree had about 12% more buffers and its global route about 14% more hold cells, some
0.65 mW against the 0.60 mW of room that the 1.0 GHz grade left (finding X8); the result is below.

Results
~~~~~~~

The signed-off layout of release 2.6 is trial t26-3 (commit 42d0e29), read by the whole sign-off run
of the release run, release-2.6b (the goals and the planted faults among its checks), and the own
checks (9 of 9); release 2.5's was trial p25-5 (``runs/release_2_5.rst``):

======================================== =========================== ===========================
target                                   limit                       portrait derivative
======================================== =========================== ===========================
setup at SS, ``func`` / ``shift``        +15 ps / 0                  +47.7 / +162.9 ps
hold at FF                               +13.0 ps                    +13.5 ps
core skew at SS / TT / FF; sign-off      80 ps                       31.8 / 24.7 / 22.8; 31.5 ps
port budgets; views                      every port; 1,704 ports     met; 0 short
standard-cell power, workload            23.28 mW                    21.68 mW
idle power, random / held inputs         15% of full load            14.20% / 8.60%
SLVT                                     32%                         0%
IR drop, VDD / VSS                       2.5%                        1.52% / 1.39%
read latency; cells a cycle              6; 1.0 written and read     6; 1.000 and 1.000
utilization at the floorplan             52% +/- 1%                  52.4%
die; height over width                   41,236 um2; 1.4 +/- 0.01    41,179.1 um2; 1.3991
router markers                           none                        0
spare groups                             every register within 25 um 22.6 um at most, 43 groups
``ID``                                   0x4D435702                  0x4D435702 (bench ``idle``)
======================================== =========================== ===========================

In release 2.5, against the 1.0 GHz landscape layout of release 2.4, the derivative drew 1.08 mW less
at full load: its repair buffers drew 1.21 mW less and its buses were shorter, its hold cells 0.46 mW
more (the route repair's margin of 16 ps) and its clock tree 0.13 mW more. The full comparison, class by class and unit
by unit, is in ``runs/release_2_5.rst``.

Status
------

RTL freeze is declared at commit 92c7afb, the last RTL change, which took the idle request queues off
the free-running clock tree. Synthesis of that RTL gives 49,970 standard cells (8,258 um2 at
``REQ_DEPTH`` 17), and the outline derived from it at 52% utilization and 1.4:1 is fixed from then on
(``flow/outline.mk``):

========== ====================== =====================================
outline    size                   derivation
========== ====================== =====================================
core       235.062 x 167.940 um   (8,258 + 12,266) / 0.52 = 39,468 um2 at 1.4:1, snapped to 4,353
                                  sites and 622 rows
die        239.382 x 172.260 um   the core and 2.16 um for pins on each side
========== ====================== =====================================

From freeze on, an RTL change needs a reason from a report, a review or a failing test, and CI runs
coverage with the bench and the mutants. ``make outline`` derives the outline again from the current
netlist and says whether it still matches.

The routed layout of that RTL (run route-3) passed the whole sign-off run at commit a24e5f1, with
setup slack +86.2 ps at SS, hold slack +7.2 ps at FF, 33.9 ps of clock skew and 2.26% of IR drop, and
its idle standard-cell power is 11.50% of full load.

Release 1.0 is commit 6cf5b66: its ``make signoff`` from a clean clone with an empty build (run
release-1) rebuilt the same layout, passed the whole sign-off with the release bars and every own
check, and gave the same figures, with the idle power 5.48% of full load when idle inputs are held.
The locked limits hold the die to at most 41,236 um2, and that run met it at 41,235.94 um2.

Release 1.1 adds ``FREE_CELLS_MIN`` by ECO 1 on the routed database of release 1.0 (see Engineering
changes). Its run eco-1 passed the whole sign-off of the ECO's layout, ``frozen`` against the
release-1.0 database included, and every own check. Release 1.1 is commit abcf27e: its ``make
signoff`` from a clean clone with an empty build (run release-1.1, ``runs/release_1_1.rst``) rebuilt
the release-1.0 database with the same bytes, made the ECO with the same bytes, and passed the whole
sign-off of the ECO's layout under the release bars and every own check.

Release 2.0 folds ECO 1 into the sources and adds the 1.2 GHz grade (Speed grades). Release 2.0 is
commit d305f49: its ``make signoff`` from a clean clone with an empty build (run release-2.0,
``runs/release_2_0.rst``) rebuilt both grades' layouts and passed the whole sign-off of each under
the release bars and every own check; the 1.2 GHz grade's setup slack at SS is +19.7 ps, and its
views' port-budget check stands open on the inputs into clock-gate enables.

Release 2.1 registers every input at the block edge (Port-fed groups). Release 2.1 is commit
fed9a98: its ``make signoff`` (run release-2.1, ``runs/release_2_1.rst``) passed the whole sign-off
of both grades under the release bars and every own check, with the 1.2 GHz grade's views open on six
request inputs, at most 2.6 ps.

Release 2.2 is commit 45cc2e6: it adds the spare groups and the revision field (Spare cells and
the revision field) and closes the 1.2 GHz grade's views with a stage on the routed database. Its
``make signoff`` (run release-2.2, ``runs/release_2_2.rst``) rebuilt both grades' layouts with the same
bytes as the recorded ones and passed the whole sign-off of each under the release bars and every own
check; setup at SS is +56.6 ps and +25.2 ps,
hold at FF +13.0 ps and +12.1 ps (1.0 and
1.2 GHz), and the views pass the port budgets at every port. The same run made ECO 2 (release 2.3,
Engineering changes) on both layouts, and the sign-off command passed on both under the release bars;
the own idle-power check of the ECO layouts ran release 2.2's bench and failed on the changed ID and
threshold, and with the patched copy's bench (commit b8e004d) it passed.

Release 2.3 is commit 18ab441, the first after that fix: its ``make signoff`` (run release-2.3,
``runs/release_2_2.rst``) rebuilt both grades' release-2.2 layouts and ECO 2 on each with the same
bytes as run release-2.2's, and passed the whole sign-off of each of the four layouts under the
release bars and all eight own checks on each; ECO 2 reads +56.6 ps and +23.4 ps of setup at SS in
``func`` and +13.0 ps and +12.2 ps of hold at FF (1.0 and 1.2 GHz), with no cell added, removed,
moved or resized.

Release 2.4 is commit a06dac3. Commit 6028942 folds ECO 2 into the sources (Engineering changes,
Changes in metal only (ECO 2)), and the power measures P1 to P3 (Power recovery (release 2.4)) take
standard-cell power at full load to 22.68 mW at 1.0 GHz and 28.11 mW at 1.2 GHz, 12.3% and 13.1%
under release 2.3's. Its ``make signoff`` (run release-2.4, ``runs/release_2_4.rst``) rebuilt both
grades' layouts with the same bytes as the recorded ones and passed the whole sign-off of each under
the release bars and all eight own checks; setup at SS in ``func`` is +59.0 ps and +19.1 ps, hold at
FF +14.5 ps and +14.6 ps, and the views pass the port budgets at every port.

Release 2.5 is commit e79cb39. It adds the portrait derivative (Portrait derivative (release 2.5))
and the bench's refill test (Verification). Its ``make signoff`` (run release-2.5c,
``runs/release_2_5.rst``) rebuilt both landscape layouts with release 2.4's bytes and the
derivative's with run record25-portrait's, and passed the whole sign-off of each under the release
bars and all nine own checks; the derivative reads +58.1 ps of setup at SS in ``func``, +15.5 ps of
hold at FF, 21.60 mW of standard-cell power at the sustained workload and 14.13% of it in idle, and
the views of all three layouts pass the port budgets at every port.

Release 2.6 is commit 82b4d02. The arbiter serves the lowest walker when the active walkers' cells
form a cycle of the age order (Read arbiter), and the APB slave raises its request one ``pclk`` edge
after the held registers load (Clocks, resets and modes); the 1.2 GHz grade's flow takes SLVT in its
repairs from the tree on, pads its cells in global placement and keeps its slew buffers through the
route repair (Speed grades). Its ``make signoff`` (run release-2.6b, ``runs/release_2_6.rst``)
rebuilt all three layouts with the bytes of the trials that the record runs read and passed the
whole sign-off of each under the release bars and all nine own checks; setup at SS in ``func`` is
+43.1 ps, +22.9 ps and +47.7 ps (1.0 GHz, 1.2 GHz, portrait), hold at FF +13.6 ps, +14.7 ps and
+13.5 ps, and the views of all three layouts pass the port budgets at every port.
