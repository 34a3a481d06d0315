Topix-MCW interface
===================

Topix-MCW is one level, ``topix_mcw``, with one core clock (``clk``) and one APB clock (``pclk``).
This document gives everything that is seen at the ports and registers, with the outcome of every case
in which requests meet on one address or resource. A cycle is one period of ``clk``. An input is sampled
at a rising edge of its clock, and "cycle t" is the cycle that ends with the edge at which the input is
sampled. Every input and output is registered at the block edge, so a registered output changes one
edge after the cause that the tables name.

Parameters
----------

============= ======= ====================================================================
parameter     value   meaning
============= ======= ====================================================================
``REQ_DEPTH`` 17      entries of each per-port request queue (accepted range 8 to 24)
============= ======= ====================================================================

Buffer, cells and sequence numbers
----------------------------------

The buffer holds 512 cells of 64 bytes. A cell number is 9 bits. Bank 0 holds cells 0 to 255 and
bank 1 holds cells 256 to 511, so bit 8 of a cell number is its bank. Every written cell takes the next
value of a 10-bit write sequence number, which starts at 0 after reset and wraps. The cells of one
packet have consecutive sequence numbers, so cell i of a packet has sequence ``desc_seq + i`` (modulo
1024). Each cell carries a 16-bit ownership bitmap, bit p for egress port p. A cell is allocated at its
write, and returns to the free pool when a clear turns its nonzero bitmap into zero.

Ports
-----

A data input is free (don't care) while the valid that qualifies it is low. The source may drive any
value on it and change it at any edge, and no output, register or later transfer of the block depends
on it. A source can therefore hold its bus when idle or leave it toggling.

Input registers at the block edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every input of ``clk`` is sampled by a register at the edge that ends its cycle, and a pin drives
only the D pins of its input registers, or the enable of a leaf clock gate of its own group. A leaf
gate sits beside its cluster of registers and drives them with no buffer below it, so its clock pin
is reached close to its registers' clock. The reset opens every leaf gate through its test enable,
and ``scan_en`` opens it for shift. The groups, and what each gate opens on:

=================================== ================================= ============================================
inputs                              first register                    clock
=================================== ================================= ============================================
``in_*`` inputs but ``in_valid``    the ingress entry that the next   30 leaf gates an entry (at most 18 registers
                                    accepted cell is written into     each), open on ``in_valid`` and the entry's
                                    (two entries of 536 bits, in      select, a register term that is high when
                                    turn)                             ``in_ready`` is high and the entry is next
``in_valid``                        ``in_ready``, the entry valid     free-running; the leaf gates' enables above
                                    bits and the write pointer
fields of port p (``req_head``,     the request input register of     two leaf gates a port (14 registers each),
``req_cells``, ``req_seq``)         port p (28 bits)                  open on ``req_valid[p]``
``req_valid[p]``                    the input register's valid flags  free-running; the leaf gates' enables above
                                    and the accepted pulse of port p
``clr_*`` inputs but ``clr_valid``  the discard input register        three leaf gates (15, 15 and 14 registers),
                                    (44 bits)                         open on ``clr_valid`` and the register behind
                                                                      ``clr_ready``
``clr_valid``                       the discard valid and             free-running; the leaf gates' enables above
                                    ``clr_ready`` registers
``desc_credit``                     the descriptor credit input       free-running
                                    register
APB inputs                          the APB bridge's registers        ``pclk``
=================================== ================================= ============================================

No input reaches a clock gate at the top of a subtree, and no input reaches a register beyond its
first one in the same cycle. A request that finds its queue empty is shown as the queue's head from
the request input register in the next cycle, and the queue's head register takes it from there one
edge later unless it has already been served; every cycle at the ports stays as before (Read
latency).

Core clock and reset
~~~~~~~~~~~~~~~~~~~~

========== ===== =====================================================================
port       dir   function
========== ===== =====================================================================
``clk``    in    core clock, 1.0 or 1.2 GHz in ``func`` by speed grade, 100 MHz in ``shift``
``rst_n``  in    core reset, active low, asynchronous assertion, at least 40 ns long
========== ===== =====================================================================

Ingress stream (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~

A cell is transferred at a rising edge of ``clk`` with ``in_valid`` and ``in_ready`` both high.

=================== ===== =================================================================
port                dir   function
=================== ===== =================================================================
``in_valid``        in    a cell is offered
``in_ready``        out   the block takes a cell at this edge if ``in_valid`` is high
``in_data[511:0]``  in    cell data, byte 0 in bits 7:0
``in_sop``          in    first cell of a packet
``in_eop``          in    last cell of a packet (a one-cell packet has both)
``in_bytes[5:0]``   in    valid bytes of an ``in_eop`` cell, 0 meaning 64; read only with ``in_eop``
``in_bitmap[15:0]`` in    egress ports of the packet; read only with ``in_sop``
=================== ===== =================================================================

``in_ready`` is registered, and it may fall while ``in_valid`` is high. The source may raise or drop
``in_valid`` at any edge, and may change the offered cell while it is not taken. ``in_data``, ``in_sop``,
``in_eop``, ``in_bytes`` and ``in_bitmap`` are free while ``in_valid`` is low.

Packet requests (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Port p uses ``req_valid[p]``, ``req_head[9p+8:9p]``, ``req_cells[9p+8:9p]``, ``req_seq[10p+9:10p]`` and
``req_credit[p]``. A request is taken at every edge at which ``req_valid[p]`` is high (there is no ready),
and it names one packet by its descriptor.

==================== ===== ===============================================================
port                 dir   function
==================== ===== ===============================================================
``req_valid[15:0]``  in    a request of port p at this edge
``req_head[143:0]``  in    first cell of the packet (``desc_head``)
``req_cells[143:0]`` in    cells of the packet, 1 to 256
``req_seq[159:0]``   in    sequence number of the first cell (``desc_seq``)
``req_credit[15:0]`` out   one pulse returns one request credit of port p
==================== ===== ===============================================================

The scheduler starts with no credits. The block leaves reset two or three cycles after ``rst_n`` rises
(its reset synchronizer). With E the ``clk`` edge at which the core leaves reset, it pulses each
``req_credit[p]`` in the ``REQ_DEPTH`` consecutive cycles from cycle E+17. After that it pulses
``req_credit[p]`` once for every request of port p that its walker takes. The scheduler sends a request only while it holds a credit
of that port. A request that arrives while the queue of its port is full is dropped and counted in
``REQ_OVERFLOW``; this happens only when the scheduler breaks the credit rule. The sixteen-cycle wait
lets a scheduler that leaves reset up to twelve cycles after the block take every initial credit.

While ``req_valid[p]`` is low, the fields of port p in ``req_head``, ``req_cells`` and ``req_seq`` are
free. The requests of one port are served in the order in which they arrive. A port must request only
packets that it owns, and must not discard a packet that it has requested.

Discards (north edge)
~~~~~~~~~~~~~~~~~~~~~

A discard is transferred at a rising edge with ``clr_valid`` and ``clr_ready`` both high. It names one
packet, and the ports in ``clr_mask`` give up their ownership of its cells without reading them.

==================== ===== ===============================================================
port                 dir   function
==================== ===== ===============================================================
``clr_valid``        in    a discard is offered
``clr_ready``        out   the block takes a discard at this edge if ``clr_valid`` is high
``clr_head[8:0]``    in    first cell of the packet
``clr_cells[8:0]``   in    cells of the packet, 1 to 256
``clr_seq[9:0]``     in    sequence number of the first cell
``clr_mask[15:0]``   in    ports that drop the packet
==================== ===== ===============================================================

``clr_head``, ``clr_cells``, ``clr_seq`` and ``clr_mask`` are free while ``clr_valid`` is low.
The source may change an offered discard while it is not taken.
The discard queue holds four packets besides the one that the discard walker walks. A new discard whose
head equals the head of a queued discard is merged into it (its mask is ORed in) and takes no entry. A
discard of a packet whose walk has already started, or starts at the same edge, is not merged and is
walked again later. A discard waits one cycle in the input register and is merged or queued at the next
edge. An idle discard walker takes a queued discard at the edge after that and competes in the cycle
that this edge ends (the second cycle after the transfer), so a second discard of the same head taken
one cycle after the first is not merged. ``clr_ready`` is registered and is low while the queued
discards and the one taken at the edge before, whether it will merge or not, number four, or while the
core is in reset.

Descriptors (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~

A descriptor is sent in every cycle in which ``desc_valid`` is high, and each one uses one descriptor
credit. The queue manager grants a credit by a one-cycle pulse on ``desc_credit``.

===================== ===== ==============================================================
port                  dir   function
===================== ===== ==============================================================
``desc_valid``        out   a descriptor is sent in this cycle
``desc_head[8:0]``    out   first cell of the packet
``desc_length[15:0]`` out   length in bytes, 1 to 16384
``desc_seq[9:0]``     out   sequence number of the first cell
``desc_bitmap[15:0]`` out   egress ports (``in_bitmap`` of the first cell)
``desc_error``        out   the packet was ended early (see Packets and errors)
``desc_credit``       in    one pulse grants one descriptor credit
===================== ===== ==============================================================

The credit count is 0 after the core reset, and the block counts up to 63 credits. The block takes
credits from its first cycle out of reset. The queue manager must grant its first credits no earlier than
sixteen cycles after it leaves reset itself, and must keep at most 63 outstanding, so a block that leaves
reset up to twelve cycles after the queue manager loses no credit. A descriptor leaves only after all of its cells and their bitmaps are written, so a
request for it in the cycle after ``desc_valid`` reads correct data. Descriptors leave in the order of
their packets' first cells. ``desc_credit`` carries no data. The descriptor fields are meaningful only
with ``desc_valid``, and the queue manager must not depend on them in other cycles.

Read data (east edge)
~~~~~~~~~~~~~~~~~~~~~

================== ===== ==================================================================
port               dir   function
================== ===== ==================================================================
``rd_valid``       out   a cell is on the egress bus in this cycle
``rd_data[511:0]`` out   cell data, as written
``rd_mask[15:0]``  out   ports served by this read
``rd_eop``         out   the cell is the last cell of its packet
================== ===== ==================================================================

``rd_data`` carries all 64 bytes of the cell as written, including bytes past ``in_bytes`` of the
last cell. ``rd_mask``, ``rd_data`` and ``rd_eop`` are meaningful only with ``rd_valid``.

APB (south edge)
~~~~~~~~~~~~~~~~

An APB3 slave on ``pclk`` (100 MHz). Every access takes wait states while it crosses to the core clock.
``paddr``, ``pwrite`` and ``pwdata`` are free while ``psel`` is low, and ``pwdata`` is also free in a read.

==================== ===== ================================================================
port                 dir   function
==================== ===== ================================================================
``pclk``             in    APB clock, asynchronous to ``clk``
``presetn``          in    APB reset, active low, asynchronous assertion, at least 40 ns long
``paddr[11:0]``      in    byte address; bits 1:0 are ignored
``psel``             in    select
``penable``          in    access phase
``pwrite``           in    write
``pwdata[31:0]``     in    write data
``prdata[31:0]``     out   read data, valid with ``pready`` of a read
``pready``           out   the access ends in this cycle
``pslverr``          out   the access failed, valid with ``pready`` and low while ``pready`` is low
==================== ===== ================================================================

Test
~~~~

==================== ===== ================================================================
port                 dir   function
==================== ===== ================================================================
``scan_en``          in    1 shifts the scan chains and opens every clock gate
``test_mode``        in    1 bypasses both reset synchronizers
``scan_in[11:0]``    in    scan chain inputs; chain 11 holds the ``pclk`` flops
``scan_out[11:0]``   out   scan chain outputs
==================== ===== ================================================================

In ``func`` both are 0. In ``shift`` both are 1, both clocks run at 100 MHz, and the macros' chip enables
and write enables are held low so that shifting leaves the memories unchanged.

Read latency
------------

A request that port p presents in cycle t, with its walker idle, its queue empty and no other request
or discard active, puts the packet's first cell on the egress bus in cycle t+6 (``rd_valid`` high in
the sixth cycle after the request). Each further cell of the packet follows in the next cycle, so a
packet of n cells occupies cycles t+6 to t+5+n. The only event that can delay a lone request is a slot
that the writer claims in the request's bank (see Write and read slots), which costs one cycle.

=========== ==============================================================
edge ending register loaded
=========== ==============================================================
t           request input register of port p
t+1         arbitration winner (cell, ports served)
t+2         data macro address, chip enable and write enable
t+3         data macros sample (the slot of the read)
t+4         slice read register after the bank select
t+5         output register, ``rd_*``
=========== ==============================================================

Each data macro has a one-cycle read latency, and a read register samples its bank's output exactly
one cycle after the slot.

Read arbitration
----------------

Each port has a walker that walks one requested packet at a time, and a seventeenth walker walks
discards. In every cycle the arbiter serves the active walker whose current cell is the oldest by
sequence number (modular 10-bit compare). Ties go to the lower port number, and the discard walker comes
after every port. When the active walkers' cells form a cycle of the age order, so that no walker is
older than every other (cells more than 511 sequence numbers apart, see below), the arbiter serves the
lowest-numbered walker, the discard walker counting after every port, and the read is made in that
cycle as in any other. Every walker whose current cell equals the winner's cell is served by the same read:
the read ports appear in ``rd_mask``, and the ports of the discard walker clear their bits without data.
A served walker moves to the next cell of its packet in the next cycle, so a chain is walked at one cell
per cycle. A walker whose packet ends takes its next request in the same cycle. A read in which only
the discard walker is served puts nothing on the egress bus.

A walker that has lost 1024 reads in a row (cycles with a read that did not serve it) is served first
until its packet ends. Among walkers
with that priority the age order applies, and where their cells form a cycle of it the lowest of them is
served. Cells are freed out of write order, so a cell that a stalled
port holds can fall more than 511 sequence numbers behind newer cells and then compare as younger. Such a
walker waits for at most about 512 cycles before the newer cells' numbers pass it again, and the
1024-read rule bounds every other wait. Slots cancelled by writer claims add to a wait in cycles, so
with a balance claim in every other slot a walker can wait about twice as many cycles. The limit stays
above the 512 reads that a full buffer needs, so it never breaks the oldest-first order of a correct
workload and never makes a cell be read twice.

Write and read slots
--------------------

Each bank of data macros is single-port, so in each cycle one bank can be read and the other written.
The read always has the slot, and the writer writes its cell to the other bank. With no read in a slot,
the writer takes the bank with more free cells (bank 0 when equal), by the free counts of the cycle
before, so a cell allocated in that cycle is not yet counted. When the only bank with a free cell
is the read bank, the writer waits. The writer claims a slot in one bank, and the arbiter then does not
read that bank in that slot, in two cases: after it has waited 8 slots in a row, and while the free
counts of the two banks differ by more than ``BALANCE_LIMIT``, when it claims the bank with more free
cells. A balance claim is made in at most every other slot. A claim costs a read only when the winner of
that slot is in the claimed bank; that read is then made in the next slot, so a lone request is delayed by
one cycle at most. The writer claims only while it holds a cell to write.

Packets and errors
------------------

``in_bitmap`` is taken with ``in_sop`` and applies to the whole packet. A packet is admitted at its first
cell if the free cells of both banks together are at least ``ADMIT_THRESHOLD``, by the free counts of
the cycle before, so a cell allocated in that cycle is not yet counted, and is otherwise dropped whole.
A written packet ends in a descriptor. The cases below are counted in the registers named.

================================================= ===============================================================
case                                              outcome
================================================= ===============================================================
first cell, admitted                              written, counted in ``CELLS_WRITTEN``
first cell, free cells below the threshold        packet dropped to its last cell, ``PACKETS_DROPPED``
first cell with ``in_bitmap`` = 0                 packet taken and dropped, no cell used, no descriptor,
                                                  ``PACKETS_ZERO_BITMAP`` (checked before admission)
cell without ``in_sop`` outside a packet          dropped, ``CELLS_NO_SOP``
``in_sop`` inside an open written packet          the open packet ends with ``desc_error`` = 1 (its cells so
                                                  far), ``ERR_SOP_IN_PACKET``; the new packet starts with
                                                  this cell, one cycle later
``in_sop`` inside a packet that is being dropped  the new packet starts with this cell, and no error
(below the threshold, zero bitmap, or past 256    is counted
cells)
257th cell of a written packet                    the packet ends at 256 cells with ``desc_error`` = 1,
                                                  ``ERR_TOO_LONG``; its remaining cells are dropped (a
                                                  dropped packet counts no ``ERR_TOO_LONG``)
every cell not written                            also counted in ``CELLS_DROPPED``
no free cell in either bank                       the writer takes no cell, dropped cells included, and
                                                  ``in_ready`` falls once the skid buffer is full
================================================= ===============================================================

``desc_length`` is 64 bytes for every cell but the last, plus ``in_bytes`` (0 meaning 64) for the last.
A packet ended by an error has no valid last cell, so all of its cells count 64 bytes.

Ownership and clears
--------------------

A cell's bitmap is written at its write with the packet's bitmap. A read clears the bits in ``rd_mask``,
and a discard walk clears the bits of its mask. A clear that meets a read of the same cell joins that read
and costs no slot. A clear turns the bitmap into ``old & ~mask``. If ``old`` is nonzero and the result is
zero, the cell is freed. If some bit of ``mask`` is already clear in ``old``, ``ERR_CLEAR_CLEAR`` counts
one, and the other bits are cleared as usual. A free is refused and counted in ``ERR_FREE_REFUSED``
when its cell is already free, waits in the free pool's prefetch, or was taken by the writer at either
of the two edges before the free arrives. The last rule closes the case of a stale clear, made after a
core reset, whose free would otherwise arrive after the writer has taken the same cell again.

A clear of a cell that is free clears its stale bits like any clear. A nonzero result frees nothing,
and a zero result is refused by the pool. The init of the next write overwrites the bitmap without an
error. A request or discard of a cell that has since been allocated again changes the new packet's
bitmap. The block cannot detect this, and that packet's data and ownership are then undefined, but
the free pool stays consistent. A read clear and a discard of one cell in different slots apply in
slot order, each seeing the result of the one before, so exactly one of them frees the cell.

Requests that meet
------------------

================================================ ==================================================================
case                                             outcome
================================================ ==================================================================
read and write in one bank and slot              never happens; the write goes to the other bank or waits
read clear and discard on one cell               one slot, one clear with both masks ORed
reads or clears of one cell in back-to-back      each sees the result of the one before (the bitmap pipeline
cycles                                           forwards it), so every cycle can clear the same cell
clears of two cells of one bitmap word           each changes only its own 16-bit lane
two requests of one port in back-to-back cycles  both queued, served in order
a request to a full queue                        dropped, ``REQ_OVERFLOW`` of that port counts one
a discard with the head of a queued discard      merged, ``DISCARDS_MERGED`` counts one
a discard while the queue is full                not taken (``clr_ready`` low)
the writer waiting on the read bank              see Write and read slots
a free of a cell already free                    refused, ``ERR_FREE_REFUSED``
a counter event in the cycle of a write to it    the write wins, and the counter reads 0
an APB access during the core reset              ends with ``pslverr``, no register changes
an APB access during the APB reset               abandoned (the APB side is in reset); a write whose
                                                 request had already crossed may take effect
================================================ ==================================================================

Resets
------

Both resets assert asynchronously and release through a two-flop synchronizer in their own clock domain.
Each must stay low for at least 40 ns (four ``pclk`` periods), with both clocks running.

============================ ===================================================================
reset                        outcome
============================ ===================================================================
core reset (``rst_n``) alone empties the buffer (every cell free), the request queues, the walkers, the
                             discard queue and the descriptor FIFO, clears the credit counts and the
                             registers to their defaults, holds ``in_ready``, ``clr_ready``,
                             ``req_credit``, ``desc_valid`` and ``rd_valid`` at 0 from the assertion on,
                             and makes the APB slave end every access with ``pslverr``, an access in
                             flight when the reset began included. The core reset reaches the APB
                             side through a synchronizer, so an access whose ``pready`` edge falls
                             less than three ``pclk`` periods (30 ns) after the reset began may still
                             end normally with the answer that the core gave before its reset. The bitmap and link memories keep
                             their contents, and so do the data macros.
APB reset (``presetn``)      abandons the access in flight (``pready`` and ``pslverr`` low from the assertion on). The core
alone                        finishes its side of the crossing and keeps running; traffic is not
                             disturbed. Whatever the phase of ``pclk`` at which ``presetn`` falls,
                             the core carries out no access or exactly the one that software
                             presented, never an earlier or a mixed one.
both                         each side as above
============================ ===================================================================

The queue manager and the egress scheduler must be reset with the core. A cell or discard presented
in the first cycle after the core reset ends is not taken (``in_ready`` and ``clr_ready`` are still 0).
The scheduler holds no request credit before the initial pulses, so it sends no request in that cycle.
The first access after the APB reset ends is served normally.

Registers
---------

All registers are 32 bits at word addresses. Reads of unused bits return 0. An access to an address not
listed ends with ``pslverr`` and changes nothing, and so does a write to a read-only register (Writes
and the core reset). Counters are 32 bits, wrap, and are read from a copy taken in the core clock in
the cycle in which the access reaches the core, so a read is never torn. A write of any value to a
counter clears it.

======= ======================= ====== ========== ===========================================================
address name                    access reset      function
======= ======================= ====== ========== ===========================================================
0x000   ``ID``                  RO     0x4D435702 [31:8] the block's name, 0x4D4357 (``MCW`` in ASCII),
                                                  [7:0] the revision, 0x02
0x004   ``ADMIT_THRESHOLD``     RW     192        [9:0] free cells needed to admit a packet
0x008   ``BALANCE_LIMIT``       RW     64         [8:0] free-count difference above which the writer claims
0x00C   ``FREE_CELLS``          RO     256, 256   [8:0] free cells of bank 0, [24:16] of bank 1
0x010   ``STATUS``              RO     0          [5:0] descriptor credits held, [10:8] descriptor FIFO level,
                                                  [14:12] discard queue level, [16] a written packet is open; the
                                                  FIFO level counts its output register too and reads 0 to 4;
                                                  the discard queue level counts the queued discards and one
                                                  in the input register, not the walked one
0x014   ``FREE_CELLS_MIN``      RL     256, 256   [8:0] lowest free count of bank 0, [24:16] of bank 1, since the core
                                                  reset or the last write; a write of any value loads the current
                                                  counts (from release 1.1; below)
0x040   ``CELLS_WRITTEN``       RC     0          cells written into the buffer
0x044   ``CELLS_READ``          RC     0          cells put on the egress bus
0x048   ``PACKETS_WRITTEN``     RC     0          descriptors queued
0x04C   ``PACKETS_DROPPED``     RC     0          packets refused at admission
0x050   ``PACKETS_ZERO_BITMAP`` RC     0          packets with a zero bitmap
0x054   ``CELLS_NO_SOP``        RC     0          cells without ``in_sop`` outside a packet
0x058   ``ERR_SOP_IN_PACKET``   RC     0          packets ended by a new ``in_sop``
0x05C   ``ERR_TOO_LONG``        RC     0          packets ended at 256 cells
0x060   ``CELLS_DROPPED``       RC     0          cells taken and not written, for any reason
0x064   ``ERR_CLEAR_CLEAR``     RC     0          clears that found a bit already clear
0x068   ``ERR_FREE_REFUSED``    RC     0          frees refused by a free pool (both banks)
0x06C   ``DISCARDS``            RC     0          discards taken
0x070   ``DISCARDS_MERGED``     RC     0          discards merged into a queued one
0x074   ``WRITER_CLAIMS``       RC     0          slots claimed by the writer
0x100   ``PORT_CELLS_READ[p]``  RC     0          at 0x100 + 4p: cells read with bit p of ``rd_mask``
0x140   ``PORT_REQUESTS[p]``    RC     0          at 0x140 + 4p: requests of port p taken into its queue
0x180   ``REQ_OVERFLOW[p]``     RC     0          at 0x180 + 4p: requests of port p dropped at a full queue
======= ======================= ====== ========== ===========================================================

RO is read-only, RW read and write, RC read and cleared by a write, RL read and loaded by a write.
Release 1.0 ends an access to 0x014 with ``pslverr``; release 1.1 adds ``FREE_CELLS_MIN`` there.
Release 2.2 and earlier differ in ``ID``, in the reset value of ``ADMIT_THRESHOLD`` and in writes to the
read-only registers (Release 2.3 (ECO 2)).

Lowest free counts
~~~~~~~~~~~~~~~~~~

``FREE_CELLS_MIN`` tells software how low each bank's free pool fell between two of its reads, which
``FREE_CELLS`` alone cannot, since it gives the count at the moment of the read. Its terms, for each
bank b and core clock cycle t:

- c_b(t) is the bank's free count in cycle t, the value that ``FREE_CELLS`` returns for an access
  that reaches the core in cycle t. It falls by one at the end of a cycle in which the bank hands a cell to the
  writer (an allocation), rises by one at the end of a cycle in which the bank accepts a free, and
  stays when both happen in one cycle. A refused free does not change it.
- m_b(t) is the register's field in cycle t. At the end of cycle t it becomes 256 under the core
  reset; c_b(t) if a write to ``FREE_CELLS_MIN`` reaches the core in cycle t; and otherwise the lower
  of m_b(t) and c_b(t).
- A read of ``FREE_CELLS_MIN`` that reaches the core in cycle t returns, in each field, the lower of m_b(t)
  and c_b(t).

So a read returns the lowest count of every cycle from the last write's cycle, or from the first
cycle after the core reset, up to and including the read's own cycle, and never more than a read of
``FREE_CELLS`` in the same cycle would. Like the counters, the value is taken in the core clock in
the cycle in which the access reaches the core, so both fields come from one cycle and a read is never
torn. The field's clock runs only in the cycles in which a count falls below the field, a write to
the register reaches the core, or the core is in reset.

==================================================== ==============================================================
case                                                 outcome
==================================================== ==============================================================
core reset                                           both fields 256; the counts are 256 too
read in the first cycle after a core reset           256 and 256; an APB access reaches the core only after the core
                                                     reset has crossed to the APB side, so the first access after
                                                     a core reset comes some cycles later and reads 256 and 256 if
                                                     no cell was taken in between
allocations of bank b in a burst                     field b follows the count down, one a cycle, and holds its
                                                     lowest value once frees raise the count again
write in the same cycle as an allocation of bank b   field b is loaded with the count before the allocation; a
                                                     read from the next cycle on returns the count after it, so
                                                     the allocation is not lost
write in the same cycle as a free of bank b          field b is loaded with the count before the free; the higher
                                                     count that follows does not change it
a free and an allocation of one bank in one cycle    the count stays, and so does the field
write while the other bank allocates or frees        each field follows its own bank; both are loaded by the write
write during the core reset                          ends with ``pslverr`` and changes nothing (as every access
                                                     during the core reset)
==================================================== ==============================================================

Writes and the core reset
~~~~~~~~~~~~~~~~~~~~~~~~~

The table below gives the outcome of a write to each kind of register, alone
and where it meets a core reset. The read-only registers are ``ID``, ``FREE_CELLS`` and ``STATUS``, and
reads of them end without an error. Only the core reset sets ``ADMIT_THRESHOLD`` to its reset value.

Writes that meet a core reset follow the crossing of the APB slave. The APB side learns of the core
reset through a two-flop synchronizer on ``pclk``. It acts on the reset from the third ``pclk`` edge
after ``rst_n`` falls up to and including the second ``pclk`` edge after the core leaves reset, and
the core leaves reset at the second ``clk`` edge after ``rst_n`` rises. An access whose setup phase
ends at one of these edges is refused: it ends with ``pslverr`` in the first cycle of its access phase,
without wait states, and never reaches the core. With a ``clk`` period of T, an access whose setup
phase ends no later than 10 ns + T after ``rst_n`` rises is always refused, and one whose setup phase
ends later than 20 ns + 2T after it is always served.

An access that started before the APB side acted on the reset is in flight. It ends with the core's
answer if that answer crossed first, which can happen only if its ``pready`` edge falls less than
30 ns after the reset began, and otherwise with ``pslverr``. The core carries out a write in the cycle
after it takes the request. If the core is in reset at the edge that ends that cycle, the reset wins,
the write is lost and the core gives no answer. A write that the core carried out before the reset is
overwritten by it. In every case the written register holds its reset value after the core reset.

In the table, a write during the core reset is one in flight when the reset begins or one started
while the APB side acts on it, and a write just after the core reset is the first write after
``rst_n`` rises.

====================================================== ===================================================
case                                                   outcome
====================================================== ===================================================
read of ``ID``                                         0x4D435702
``ADMIT_THRESHOLD`` after a core reset alone           192
``ADMIT_THRESHOLD`` after an APB reset alone           the value before the reset
``ADMIT_THRESHOLD`` after both resets                  192
write to ``ID``                                        ``pslverr``, nothing changes
write to ``FREE_CELLS``                                ``pslverr``, nothing changes
write to ``STATUS``                                    ``pslverr``, nothing changes
write to ``ADMIT_THRESHOLD``                           no error, bits 9:0 written
write to ``BALANCE_LIMIT``                             no error, bits 8:0 written
write to ``FREE_CELLS_MIN``                            no error, loaded with the counts of its cycle
write to a counter (``CELLS_WRITTEN``)                 no error, cleared
write to an unmapped word (0x018)                      ``pslverr``, nothing changes
write to ``ID`` during the core reset                  ``pslverr`` in every case; the register is unchanged
write to ``FREE_CELLS`` during the core reset          as for ``ID``
write to ``STATUS`` during the core reset              as for ``ID``
write to ``ADMIT_THRESHOLD`` during the core reset     refused or ``pslverr``, or no error if the core
                                                       answered before the reset; the register holds its
                                                       reset value (192) after the reset
write to ``BALANCE_LIMIT`` during the core reset       as for ``ADMIT_THRESHOLD`` (reset value 64)
write to ``FREE_CELLS_MIN`` during the core reset      as for ``ADMIT_THRESHOLD`` (reset value 256 and 256)
write to a counter during the core reset               as for ``ADMIT_THRESHOLD`` (reset value 0)
write to an unmapped word during the core reset        refused or ``pslverr``; nothing changes
write to ``ID`` just after the core reset              refused, or once served ``pslverr`` after the
                                                       crossing; the register is unchanged
write to ``FREE_CELLS`` just after the core reset      as for ``ID``
write to ``STATUS`` just after the core reset          as for ``ID``
write to ``ADMIT_THRESHOLD`` just after the core reset refused (the register keeps 192), or once served
                                                       written without error
write to ``BALANCE_LIMIT`` just after the core reset   refused (the register keeps 64), or once served
                                                       written without error
write to ``FREE_CELLS_MIN`` just after the core reset  refused, or once served loaded with the counts of
                                                       its cycle without error
write to a counter just after the core reset           refused, or once served cleared without error
write to an unmapped word just after the core reset    refused, or once served ``pslverr`` after the
                                                       crossing; nothing changes
====================================================== ===================================================

The testbench checks every row in its ``registers`` test, which the ``errors`` run includes. It makes
each write with no reset near it, with cells held in the buffer so that ``FREE_CELLS``, ``STATUS`` and
the counter are not at their reset values. It then makes each write against a core reset that begins
20 or 30 ns before the access, at every 1 ns from 0 to 30 ns after the access starts, and 40 ns after
it, so that one step puts the first cycle of the reset on the cycle in which the core carries out the
write. Finally it starts each write 0 to 30 ns after ``rst_n`` rises in steps of 2.5 ns, which gives
both refused and served writes, told apart by their wait states. After each write it reads the
register back.

Release 2.3 (ECO 2)
-------------------

Release 2.2 and earlier read ``ID`` as 0x4D435701, reset ``ADMIT_THRESHOLD`` to 160, and ignored a
write to ``ID``, ``FREE_CELLS`` or ``STATUS`` without an error. Release 2.3 made these three changes in
metal only (ECO 2), and from release 2.4 the sources hold them. Every other cycle at the ports is as
in release 2.2. Release 2.4 keeps release 2.3's function, so its ``ID`` also reads 0x4D435702.
