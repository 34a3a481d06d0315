Topix-MCW design review
=======================

The plan in *Topix-MCW specification* was reviewed before any design work by reviewers who had no part
in it and were given only the requirements and the plan. They worked concrete cases through it, step
by step, recomputed its budgets and reported only faults that they could show with a failing case.
Findings that two reviewers reached separately are listed once under both names. A second review of
the plan, also from the requirements and the plan alone, added three cases (R1 to R3). The plan was
then fixed, and the specification states every fix below.

A finding is marked covered only when the test or run that covers it exists and passes. Until then it
is open. The statuses below come from the bench runs and checks of commit 257677a (all eleven bench
runs pass), the ownership models, the scan shift and four-state checks on the placed and routed
netlists, and the routed layouts of runs route-1 (commit 4c3f574) and route-3 (the RTL freeze at
commit 92c7afb, whose whole sign-off run passed, bench included).

Two weaknesses remain that the fixes do not remove. In R2, once one bank holds only cells of a stalled
port, the live port's traffic runs at 0.669 cells written and 0.331 read a cycle, with or without
balance claims, because no claim can move a cell that is already written (the ``full`` run measures
it). From an empty buffer the bank does not fill in that run. In O1, the workload run still reads 28 of
4,430 cells twice, where a lagging port reaches a cell after the leading ones have been served.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 28 17 7

   * - finding
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - O1
     - Ports 0 to 7 ask for each cell 16 cycles before ports 8 to 15. Round-robin serves the two groups
       in turn, so every cell is read twice, the buffer fills and writes fall to 0.53 cells a cycle.
     - serious
     - The arbiter serves the oldest current cell by its 10-bit write sequence number, so the ports
       that run ahead wait for the late ones.
     - workload, order
     - covered
   * - O2
     - With one request per cell, the scheduler sees the next pointer on the egress bus at t+6 and asks
       again at t+7 at the earliest, so a 16-way multicast chain reads one cell every 7 cycles.
     - serious
     - Requests name a whole packet and the read port walks the chain itself. The served walkers take
       the link macro's output in the next cycle, one cell a cycle.
     - workload, latency
     - covered
   * - O3 (also L4, B1)
     - At full load, 16 ports each dropping one cell send one clear a cycle. The discard queue fills,
       ``clr_ready`` falls for 12 cycles, and reads and writes stop for about 16 slots.
     - serious
     - A discard names a packet and is walked by a 17th walker. Its mask joins the read clear of its
       slot, and a discard with the head of a queued one is merged into it.
     - clears, ``model/ownership_pipeline.m``
     - covered
   * - O4 (also B2)
     - A writer that takes the last free cell of a bank in the cycle of the arbiter's choice loses the
       next slot. With one bank full for a paused port, bank steering allowed no read at all, and a
       lone request waited 96 to 350 cycles instead of 6.
     - minor as O4, serious as B2
     - The read always has the slot and the writer waits. After 8 waited slots in a row, counting the
       allocation in flight, the writer claims the next one.
     - full
     - covered
   * - L1
     - With the block idle and every clock gate closed, a synchronous reset reaches no gated flop.
       Free vectors, queue pointers and counters keep old values, or stay unknown after power-up.
     - serious
     - The synchronized reset forces every clock gate open.
     - resets, four-state reset simulation
     - covered
   * - L2
     - A request sent in the cycle after ``rst_n`` rises meets an input register still in reset, and
       its credit never returns. A neighbour that is not reset keeps credits for an emptied buffer.
     - serious
     - Every credit is granted by its receiver after its reset, the descriptor credit count resets to
       0, and the queue manager and scheduler are reset with the core.
     - resets
     - covered
   * - L3
     - A core reset leaves the bitmap macros as they were. A late clear of a free cell whose old bitmap
       is nonzero frees it again, so it is allocated twice and the free count reads 257.
     - serious
     - The free pool refuses a cell that is already free or in its prefetch and counts the refusal.
       The 1R1W write enables are held low in shift.
     - errors, ``model/ownership_pipeline.m``, scan shift simulation (every macro enable at 0 while
       ``scan_en`` is 1)
     - covered
   * - L5
     - An APB reset clears the held address and data while the core's synchronized request is about
       to rise, so the core writes reset values. A core reset clears the acknowledge and read data, and
       the APB side can return 0 without an error.
     - serious
     - The held address, data, direction and the core's read data have no reset and load only while
       the other side ignores them. A core reset makes the slave answer ``pslverr``, also for an
       access in flight.
     - resets
     - covered
   * - L6
     - A lockup latch on a chain that mixes ``clk`` and ``pclk`` flops is still open when the next flop
       samples if ``pclk`` runs 6 ns after ``clk``, and the chain is corrupted.
     - minor
     - The ``pclk`` flops form chain 11 of their own.
     - scan shift simulation
     - covered
   * - B3
     - The hold budget into the macros left out the derate. With 10% derate and 8 ps of uncertainty,
       data must arrive 63 ps after the macro clock at FF, while ``SDFHx1`` gives 35 to 43 ps, so about
       1,000 nets need 2 to 5 delay cells each that the estimate did not hold.
     - minor
     - The budget is 63 ps, and the channels keep room for the delay cells.
     - hold after the clock tree, with the delay cells counted (route-1: hold +1.3 ps at FF after
       extraction, 7,731 hold cells in all; route-3: +7.2 ps at FF in the sign-off run)
     - covered
   * - B4
     - Slice 0's read register sits at about x 46 um, y 18 um, about 230 um from the output register at
       the east edge, which is 150 to 180 ps on M6 at SS, more than the plan allowed.
     - minor
     - The budget is 230 um, with the bus over the row on M6 and repeaters in the channels.
     - placed timing of the slice-to-output paths
     - covered (placed and routed)
   * - B5
     - The unit table summed to 31,100 cells at depth 24, short of the planned size, and the outline
       used 7,000 um2, the area of 50,000 cells rather than of the estimate.
     - minor
     - With packet requests the table sums to about 45,500 cells. The outline and margins are derived
       again from the first synthesis before RTL freeze.
     - first synthesis, cell count and area
     - covered
   * - R1
     - The block and its neighbours release reset in different cycles. If the queue manager leaves
       reset first and grants its descriptor credits while the block is still in reset, they are lost.
       With all lost the slice hangs, with one lost the link runs a credit short. The ``req_credit``
       pulses are lost the same way when the scheduler leaves reset after the block.
     - serious
     - The block starts its initial ``req_credit`` pulses sixteen cycles after its own reset release,
       and the queue manager grants its first credits no earlier than sixteen cycles after its own, so
       neighbours that leave reset up to twelve cycles apart lose no credit.
     - resets, with each side released first
     - covered
   * - R2
     - One-cell packets alternate between a stalled port and a live one. The live port's reads push the
       stalled cells into bank 0 until it is full, while 246 free cells keep admission open. At full
       rate the live port then needs bank 1 for every read and write and gets about 0.5 cells a cycle.
     - serious
     - While the free counts differ by more than ``BALANCE_LIMIT`` (default 64), the writer claims the
       bank with more free cells and the arbiter does not read that bank in that slot.
     - full, with a stalled port
     - covered
   * - R3
     - A 100-cell packet goes to port 0, then a 10-cell packet to ports 0 and 1. The 32-cycle
       starvation rule of O1's fix serves port 1 alone after every 32 losses, so port 0 reads two
       cells again, 110 cells take 112 read slots, writes sustain only 0.98 cells a cycle and
       admission starts to drop packets.
     - serious
     - The starvation limit is 1024 cycles, above the 512 slots needed to read a full buffer, and a
       walker that reaches it keeps priority to the end of its packet.
     - order
     - covered

Faster grade at 1.2 GHz (release 2.0)
-------------------------------------

One reviewer read the requirements, the plan for the 1.2 GHz grade and the block's records at
release 1.1, and worked the cases below through them. Each is fixed in the plan of that grade
(*Topix-MCW specification*, Speed grades), and the runs named in the table cover them; the figures
come from the run records in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 28 17 7

   * - finding
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - G1
     - The port budgets are delays outside the block in ns, so at 0.833 ns the block keeps 167 ps less
       inside on every port path. Release 1.1's netlist at 0.833 ns gives ``in_valid`` -41.8,
       ``req_valid[3]`` -60.3 and ``rd_data[262]`` -56.2 ps at SS, and the views' budget check more
       below. The counter and walker paths do not reach the ports, useful skew at port registers is
       held to about 42 ps of the mean by the clock rule, and ``req_valid`` drives clock-gate
       enables directly.
     - serious
     - The port paths are a closure target of their own: the grade's own synthesis at 0.833 ns, the
       flow's repairs against budgets read with wires, and the threshold closure stage at 30 ps of
       margin on every port path. An RTL change that takes a clock-gate enable from an input
       register is not made (see the status).
     - port slacks at SS at placement, sign-off ``slack`` and ``clocks``, the grade's views check
     - open in part: sign-off's ``slack`` and ``clocks`` pass at every port in both grades; the 1.2 GHz
       grade's views check misses inputs into clock-gate enables (best -33.5 ps at ``in_valid``), a
       pending row; the RTL change is proposed, not made
   * - G2
     - The core is 39,476 um2 with 12,266 um2 of macros, and the floorplan check allows 52% +/- 1%,
       so the fixed outline holds about 4.8% more standard-cell area than release 1.1: a netlist
       for 0.833 ns that grows by 5% fails it.
     - serious
     - The grade has its own synthesis at 0.833 ns, and its area is recorded against the cap of
       8,657 um2.
     - the floorplan check of each grade
     - covered: 8,192.9 um2 of standard cells at synthesis, 52.5% at the floorplan
   * - G3
     - The bench is locked and the release bars allow nothing open, so an RTL change that adds logic
       the bench does not exercise (a split counter whose carry shows only after 65,536 events)
       fails the mutants bar for both grades, which share the RTL.
     - serious
     - An RTL change is adopted only when coverage, mutants and the gate-level bench pass with the
       locked bench; a change that would need a new test is not made. No RTL change was needed to
       close either grade, so release 2.0's RTL is release 1.1's.
     - ``coverage``, ``mutants`` and ``gatesim`` of both grades' runs
     - covered
   * - G4
     - A missed 1.2 GHz target would need a pending row, and a pending row makes a release run fail,
       so no commit could pass both grades under ``--release``.
     - wrong result
     - A grade with pending rows gets a whole run that must end SIGNOFF OPEN on those rows only,
       and the README marks it not signed off with its best figure; a grade with none runs under
       ``--release``. ``make signoff`` does so for each grade.
     - the release run of each grade
     - covered: run release-2.0 signed off both grades under ``--release``, since neither has a row
       of its own in ``signoff/pending`` (``runs/release_2_0.rst``)
   * - G5
     - ``u_apb_bridge.hold_word[9]`` to ``u_regs.bus_rdata[3]`` has 835 ps of data under the
       1,000 ps crossing bound, so a bound that followed the core period (833 ps) would fail by
       35 ps in both modes, although the held word is sampled no earlier than three core periods
       after the request reaches its synchronizer.
     - serious if taken
     - The crossing and reset bounds stay at 1,000 ps in both grades, within the specification's
       longest bound, with that reason in the constraint's comment.
     - the exceptions and slack of both modes at 0.833 ns
     - covered: the crossing paths keep +125.7 ps against 1,000 ps at SS in ``func`` at 0.833 ns
       (run record-1g2)

Port inputs into clock-gate enables (release 2.1)
-------------------------------------------------

The plan for release 2.1 (every input registered at the block edge, *Topix-MCW specification*,
Port-fed groups) was reviewed twice. One reviewer worked findings P1 to P3 from the requirements,
the plan and the records of release 2.0, and each is fixed in the plan. A second reviewer, who had no
part in the change, read the requirements, the specification, the interface and the proposed change
with its RTL and the first trial layouts, and reported R21-1 to R21-6. That reviewer simulated the
request queue against release 2.0's at random for about 1.2 million cycles at depth 17 (no
mismatch, resets in mid-traffic included) and proved it equal at its ports at depth 4 with narrowed
data (a run at depth 17 was stopped before it ended); the leaf gates' behaviour in reset and scan
shift was reasoned, not simulated. The statuses come from run release-2.1 (``runs/release_2_1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 28 17 7

   * - finding
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - P1
     - A request on port 3 in cycle t into an empty queue is written from the pins into the head
       register, and ``rd_valid`` rises at t+6. Writing the head from the input register instead puts
       the winner at t+2 and ``rd_valid`` at t+7, which the locked latency run rejects; keeping the
       direct write leaves ``req_head[68]`` at -26.5 ps in the 1.2 GHz grade's views.
     - serious
     - While the head register and FIFO are empty, the queue shows its input register as the head,
       selected by a registered flag (``shown``); the head register loads only from the input
       register or the FIFO. The head-to-winner path carries the select and is a closure item.
     - the locked bench's latency run; the views check at ``req_head``, ``req_cells``, ``req_seq``
     - covered in part: the locked bench's latency run gives 6 cycles in both grades' runs; the views check passes at every request field in the 1.0 GHz grade and misses 6 of them in the 1.2 GHz grade by at most 2.6 ps (open, ``views-1g2:budgets``)
   * - P2
     - An enable taken from a register one cycle early fails the idle limit for ``in_valid`` and
       ``req_valid``: an idle ingress with ``in_ready`` high would open a 536-bit entry every cycle
       (15.2% at 1.2 GHz, 15.4% at 1.0 GHz before data power), and an idle request port has no
       register that predicts a request.
     - wrong result
     - Leaf gates for the ingress entries (60), the request input registers (32) and the discard
       register (3), with the pin as enable; 76 more gate pins and 48 flags on the free-running
       tree than release 2.0, against the 1.0 GHz grade's margin of about 140 gate pins.
     - the idle-power check of both grades, random and held
     - covered: idle 11.84% / 7.01% at 1.0 GHz and 10.57% / 6.00% at 1.2 GHz of full load (random / held) in run release-2.1
   * - P3
     - ``ICGx2`` driving 18 flops gave 99 ps of clock slew at SS and raised the SS skew from 34.4 to
       45.8 ps; ``ICGx4`` gave 62 ps.
     - minor
     - The wrapper takes a drive size; leaf gates are instantiated as ``ICGx4`` with at most 18
       registers. The flow's repair may resize them (the DC family is barred).
     - sign-off ``clocks``; the own skew check at SS, TT and FF
     - covered: sign-off ``clocks`` passes in both grades; own skew 31.5 ps at SS (1.0 GHz) and 41.5 ps (1.2 GHz), sign-off 26.1 and 42.9 ps
   * - R21-1
     - The first trial of the change still missed the 1.2 GHz views check on 113 of 1,704 inputs,
       worst ``req_valid[7]`` -33.9 ps: the pin reaches the valid flags' D pins through three gates
       and three hold cells, while the flat slack of those paths is +33 to +55 ps, so no repair of
       the flow saw the miss.
     - serious
     - The layout flow's constraints (not sign-off's) keep 70 ps more input setup, 40 ps more output
       setup and 9 ps more input hold at the core ports, about the differences that the views check
       read against the flow's slack; the flow and synthesis then aim at the views' bound. The RTL was
       left as it is (one gate from the pin to each flag was proposed); the check passes without it.
     - the views check of both grades
     - open in part: the 1.0 GHz grade's views pass at all 1,704 ports; the 1.2 GHz grade's miss 6 request inputs by at most 2.6 ps, a pending row (run release-2.1)
   * - R21-2
     - The added gates and the free-running tree's 73 to 88 more buffers were estimated at 15.2 to
       16.3% idle at 1.0 GHz, over the limit.
     - serious if so
     - Measured, not estimated: the idle-power check of each grade.
     - ``make idle-power``
     - covered: 11.84% / 7.01% at 1.0 GHz and 10.57% / 6.00% at 1.2 GHz (random / held), run release-2.1
   * - R21-3
     - The repair resizes leaf gates (8 ICGx2, 30 ICGx3 in a trial), and DC gates take 84 to 115 ps
       of enable setup. Clusters follow bit order while the pin placer does not, so 10 of the 60
       ingress leaf gates and one request gate had clock buffers below them.
     - minor
     - The DC family is barred. The clusters stay in bit order; forming them by pin order or after
       placement was not done, since the views check passes with the buffers below those gates.
     - the views check; sign-off ``clocks``
     - open: listed; the views check passes at every enable in both grades
   * - R21-4
     - The head-to-winner path, with the ``shown`` select, is the 1.2 GHz grade's worst before the
       tree's repair (-22.5 ps at the clock tree stage) and keeps +12.2 ps routed against +25.9 ps in
       release 2.0.
     - minor
     - A closure item: read at each stage (``runs/release_2_1_paths.md``).
     - sign-off ``slack`` of both grades
     - covered: sign-off setup +18.9 ps at SS in the 1.2 GHz grade, set by the event counters; no queue-to-walker path is among the five worst (run release-2.1, ``runs/release_2_1_paths.md``)
   * - R21-5
     - A mutant survives that no port can show: the request gate's test enable (``scan_en | rst``)
       inverted. The input register is read only in the cycle after it loads, so a gate that is
       always open costs power and changes no output.
     - minor
     - Listed in the specification's survivors with its reason. Hoisting the ingress and discard
       enables into one signal an entry was proposed, not made.
     - ``mutants``
     - listed: both survivors with their reasons (*Topix-MCW specification*, Verification)
   * - R21-6
     - The specification's clock gating, unit and read arbiter text predates the change.
     - minor
     - The specification's Port-fed groups section states the change; the interface gains Input
       registers at the block edge.
     - the documents
     - covered

Spare cells and a metal-only ECO (releases 2.2 and 2.3)
-------------------------------------------------------

One reviewer read the requirements, the plan for release 2.2 (spare cells and the revision field)
and release 2.3 (ECO 2, in metal only), the block's sources and records at release 2.1 and the
sign-off command's notes on ECOs, and worked the cases below through them. Each is fixed in the plan
(*Topix-MCW specification*, Spare cells and the revision field, and Engineering changes, Changes in
metal only (ECO 2)). The run column names the run that is to decide each finding: the placed trial
t22-1 with the spares in both grades, the clean run release-2.2, and the ECO's runs eco2-1g0 and
eco2-1g2. A finding stays open until its run passes; the status column gives the run that closed it. The built change gets a review of its own, as
release 2.1's did, by a reviewer who had no part in it, and its findings join this table under names
of their own.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 28 17 7

   * - finding
     - failing case
     - severity
     - fix, or reason for none
     - run
     - status
   * - S1
     - The groups were to be dont_touch, flop included, before global placement. Scan stitching
       connects the spare flop's SI and QN, and the database refuses a pin connection on a dont_touch
       instance, so the flow stops at global placement. With the stitching mended, the tree builder
       stops in the same way when it moves the flop's clock pin to a leaf net, and so would a hold
       buffer at SI in ``shift``.
     - serious
     - Spare gates and tie cells are FIXED and dont_touch, the spare flop is FIXED only, and an ECO
       script clears dont_touch on each spare that it rewires.
     - placed trial t22-1 with the scan shift simulation and the floorplan and scan check; the clock
       tree stage of run release-2.2
     - closed: trial t22-1 stitched the spare flops (chain 11 ends on the APB group's pclk flop) and built the tree with them; the scan shift simulation and the floorplan and scan check pass on both grades
   * - S2
     - ECO 1's incremental route (run eco-1, ``runs/release_1_1.rst``) routed 2,167 nets, and
       sign-off counted 2,865 nets with changed wiring. The clock of slice 0's bank-0 cell macro
       arrived 3 ps later at FF, and its write-data path fell from +8.2 to +5.8 ps of hold. The
       ``[frozen]`` table's clock tree item judges the tree's cells, places and sinks, not its wires,
       and in metal only no hold buffer or resize can win such a loss back, so ``slack`` would fail
       with ``frozen`` passing.
     - serious
     - Only the changed nets are routed, by the held-net method: in a scratch session from the DEF
       every other net is made special with its shapes, and the new wiring is spliced into the
       patched DEF. The goal on ``nets_rerouted`` is at most the nets that the ECO changes.
     - runs eco2-1g0 and eco2-1g2 (sign-off ``frozen``, ``goals`` and ``slack``); run release-2.3
     - closed: runs eco2-1g0 and eco2-1g2 (whole sign-off) pass ``frozen`` (6 of 6), ``goals`` (cells added, removed, moved and resized 0; nets rerouted 34 of 34) and ``slack``
   * - S3
     - The revision field's tie pairs do not survive the floorplan stage. Its tie repair replaces each
       loaded tie with a new one at its load and leaves the unloaded partner with no net, placed
       anywhere, so the pair is gone by the time of an ECO and the unloaded ties serve nothing.
     - minor
     - One tie cell a bit, dont_touch through synthesis and again before the tie repair; the other
       polarity is taken from the APB group beside the register read multiplexer.
     - the netlist of placed trial t22-1; the rewiring of ``ID[1:0]`` in runs eco2-1g0 and eco2-1g2
     - closed: the eight ties keep one load each through the floorplan stage (trial t22-1 netlists), and ECO 2 rewires ``ID[1:0]`` to group g07's ties
   * - S4
     - The grid skipped the channels, which are as deep as the macro row (84 um), so the channels'
       registers (slice 0's read register near y 18 um among them) lay 50 to 70 um from the nearest
       group.
     - minor
     - A small group at mid-height in each channel between two data macros.
     - the distance from every register to its nearest group, read at placement on placed trial
       t22-1
     - closed: channel registers lie at most 42.2 um (1.0 GHz) and 42.1 um (1.2 GHz) from a group, against 50 to 70 um without the channel groups (``runs/release_2_2.rst``)
   * - S5
     - Tying every spare input would tie the spare flop's SE, which the scan shift simulation and the
       floorplan and scan check reject. With ``*xp*`` cells barred, a group is about 15 cells and
       1.55 um2 (the review's estimate), not the plan's 12 cells and 1.3 um2.
     - minor
     - SE on ``scan_en`` and D tied low. The larger groups are counted against the 52% +/- 1%
       utilization of the floorplan check.
     - the floorplan check of both grades in placed trial t22-1 and run release-2.2
     - closed: SE on ``scan_en`` passes the floorplan and scan check; a group is 15 cells (12 in a channel, 16 in the APB group), 514 cells and 64.5 um2 in all; 52.1% and 52.5% at the floorplan
   * - R22-1
     - The spares report reads only the placed database (``make spares-report`` on ``3_place.odb``),
       so no check sees the spares after the clock tree, the repairs, the threshold stage on the
       routed database or an ECO. Run on the trial ECO 2 database of the 1.0 GHz grade (the one
       recorded with 32 nets and 9 spares), it fails with all 478 spare gates and ties without
       dont_touch, which an earlier ``flow/eco2_load.tcl`` left and no make target reported. With the
       committed load script on the same spliced DEF, 469 free spares get dont_touch back, but the
       report still fails on the 9 taken ones, because it expects every gate to be dont_touch, and the
       six unchanged revision ties (``ID[7:2]``) and their nets, dont_touch in release 2.2, come out
       without it. A later stage or ECO that resizes, moves, unties or frees a spare passes every
       check.
     - minor
     - Run the report on each grade's ``6_final.odb`` and on the ECO's database, and fail the target.
       In an ECO database a spare is taken when its output has a net and must then be free of
       dont_touch; every other spare keeps dont_touch, its master and place from the placed database,
       each input on its own group's tie net and an open output. The load script and the report also
       keep the revision ties and their nets dont_touch.
     - the spares report on both grades' release-2.2 and ECO databases, seen to fail once on the
       trial ECO database above
     - closed: commits e80756e and 67ad360; the report passes on both grades' placed, final and ECO databases and failed on the two bad ones above
   * - R22-2
     - ``flow/eco2.tcl`` chooses a spare, and bounds it by ``MAX_DISTANCE`` (60 um), by its group's
       distance from the register that it serves, not from the nets that it joins. In ECO 2 at
       1.0 GHz the four decode gates of group c00 are recorded at 11.6 um, but one of them reads
       ``hold_word[7]`` to ``[9]`` near y 13 to 17 um, whose output nets grow from 0.4 to 1.3 um of
       wire to 28 to 32 um (``bus_write``'s from 10.3 to 27.3 um). The slack through
       ``hold_word[9]``'s output, an ``SDFHx1``, falls from 129.1 to 60.0 ps at SS, and the
       design's worst setup in ``shift`` at SS from 124.7 to 60.0 ps (final reports of the two trial
       databases). The ECO's record of touched paths reads ``func`` at 1.0 GHz only, and each
       changed net is routed again whole, so the two reset nets that it taps (32 and 9 sinks before)
       change their wiring to every old sink. In metal only none of this can be repaired with cells.
     - minor
     - Choose and bound a spare by the wire that it adds (the bounding box of its group with the
       drivers and loads of the nets that it joins), record that figure, and tap the reset net with
       the fewest sinks. Read the touched paths in ``func`` and ``shift`` in both grades, before and
       after.
     - the ECO's path record in both modes and grades; sign-off ``slack`` of runs eco2-1g0 and
       eco2-1g2
     - closed: commits 67ad360 and 609d9e7 (the choice by Manhattan wire added); ``make eco2-paths`` reads both modes in both grades: the 1.2 GHz grade's func setup stays +14.0 ps, the first choice had +7.9 ps
   * - R22-3
     - Every spare flop is clocked by ``clk`` and stitched into chains 0 to 10, the APB group's
       included, so the APB slave (its ``pclk`` flops form chain 11) has no spare register. A change
       there that needs one cannot be made in metal: moving a spare flop's clock pin to the ``pclk``
       tree changes the sinks of both trees, which the ECO's ``[frozen]`` clock tree item rejects,
       and leaves a ``pclk`` flop in a ``clk`` chain, which the scan plan forbids (chain 11 holds the
       ``pclk`` flops alone). The stitcher also stops on a ``pclk`` flop outside ``u_apb_bridge``,
       so such a spare cannot simply be added under its own name.
     - minor
     - A second flop in the APB group on the ``pclk`` tree, D tied low and SE on ``scan_en``,
       stitched into chain 11 (the stitcher takes the APB group's flops by their clock).
     - the scan shift simulation through chain 11 and the floorplan and scan check of both grades;
       the idle-power check
     - closed: commit e80756e; chain 11 holds 61 flops, the last ``spare_apb_dff_pclk``; scan shift and the floorplan check pass
   * - R22-4
     - The APB group is placed at the centre of ``u_regs.bus_rdata`` as it stands after the first
       global placement, before the pins are placed. In the trial 1.0 GHz layout it stands in
       channel 0 near (50, 71) um, while the revision field's ties beside the multiplexer inputs
       stand at y 96 to 104 um, 25 to 34 um away, and grid group g07 stands 3 to 6 um from them with
       both polarities. ECO 2 moves ``ID[1:0]`` to the APB group's ties, as the specification
       prescribes, and the group's two tie nets, which now carry them, grow from 5.9 and 5.1 um to
       36.9 and 39.6 um of wire; each later revision bit adds another 25 to 34 um. 63 of the 137
       registers of the APB slave and register unit lie over 20 um from the group, up to 77.5 um (92,
       up to 72.6 um, at 1.2 GHz), so the reason given for one tie a bit, that the APB group has the
       other polarity at hand, does not hold in the layout.
     - minor
     - Take the other polarity from the tie of the group nearest to each load (``flow/eco2.tcl`` and
       the specification's revision rule), and place the APB group from the register unit's
       registers after the global placement with pins.
     - the ECO's record with each moved load's tie and distance; the spares report of both grades
     - closed: commits e80756e and 67ad360; the revision loads take group g07's ties, 2.9 to 9.8 um from them

The reviewer also found that ECO 2's three changes fit the planned gate mix (the bus error on a
write to a read-only register in about four gates, if the decode of the word's range is one net, the
two bits of the threshold's reset value in about eight gates over two groups, and the revision bits
in ties alone), and that ASAP7 has no antenna rules, so no diode is needed. By the review's estimate
the spares leave utilization, idle power, skew and the 1.2 GHz grade's setup margin within their
limits, which the runs above measure. The run time of a ``make signoff`` that builds two bases and two
ECOs was not worked out.

The built change was reviewed separately, from the requirements, the specification, the interface
and the committed scripts of releases 2.2 and 2.3, with the trial outputs of both grades (the spares
reports, the ECO's records, and the touched paths before and after at 1.0 GHz). Findings R22-1 to
R22-4 come from that review. It evaluated the changed registers' input cones in both grades' trial
ECO netlists. The error register's data equals ``~mapped``, or a write to word 0, 3 or 4, for all
1,024 word addresses with and without ``bus_write``. The data pins of ``ADMIT_THRESHOLD[5]`` and
``[6]`` give the bits of the reset value 192 and otherwise the old next value in 2,176 cases over
the reset, ``test_mode``, the access, the write, the data, the register's value and 17 word
addresses. A read of word 0 gives 0x4D435702. The facts that ``flow/eco2.tcl`` relies on hold in
both netlists: the registers that it reads and changes keep their polarity, the reset bypass cell's
output is the active-high reset, and the error register's data pin is ``~mapped``. Against the trial
release-2.2 database of the 1.0 GHz grade only the 32 listed nets and the two removed tie nets
changed, no cell moved or changed master, every changed net is connected in the extracted
parasitics, and the router's check of the ECO's layout found no violation. The review ran no bench,
equivalence check or sign-off on the ECO.

Power recovery (release 2.4)
----------------------------

One reviewer read the requirements, the plan for release 2.4 (power recovery), the block's
specification and records at release 2.3 and the sign-off command's notes on power, and worked the
cases W1 to W5 through them. Each is fixed in the plan (*Topix-MCW specification*, Power recovery
(release 2.4)). The 10% targets (23.28 and 29.10 mW) and the idle ratio after the change (about 12.4%
and 12.3% if the whole cut comes off full load) were recomputed and hold.

The RTL measures P1 to P3 were then reviewed, before the layout was built, by a reviewer who had no
part in them, from the requirements, the plan, the changed sources against release 2.3's, the locked
bench and release 2.3's records. The reviewer read the three changed units, ran a lint of the RTL, a
random comparison of each changed unit with release 2.3's on the same inputs (1.2 million cycles of
the register unit, 2 million of a free pool and 1 million of the writer, every port and changed
register compared at every edge, no mismatch), the locked bench's twelve runs with a probe in the
register unit, an open synthesis of the three units for area, and the comparison again with single
enables edited. The reviewer ran no layout, placed timing, clock tree, idle-power check or sign-off
check, so the timing, skew and power figures of R24-1 to R24-9 are estimates. Findings R24-1 to
R24-9 are that review's, against its first version of the measures; the fixes are in the measures as
built.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 28 17 7

   * - finding
     - failing case
     - severity
     - fix, or reason for none
     - run
     - status
   * - W1
     - In the sustained window both rates are 1.000, so holding the read path saves nothing. On the
       write side the 512 data pins of the bank not written draw about 0.31 mW at 1.0 GHz (0.38 mW at
       1.2 GHz), with at most 0.24 mW more in their delay chains, so a register per bank recovers 1.2
       to 2% for 512 scan flops (about 190 um2), which takes the 1.2 GHz grade to about 53.0% at the
       floorplan, while the flops' and clock buffers' flavor was not measured.
     - serious
     - The read half is dropped; the write half is not taken (it saves less than it costs in area);
       every measure that adds cells is counted against the 1.2 GHz grade's 200 um2; the flavor of
       clocked cells is a measured class (RVT already).
     - the breakdown of run release-2.3; the floorplan check of both grades
     - closed: runs record24-1g0 and record24-1g2; 52.2% and 52.4% at the floorplan
   * - W2
     - An offset of tree buffers that replaces the data macros' hold chains scales with insertion
       delay: 33 to 41 ps at FF becomes 60 to 74 ps at SS, on top of 44.0 ps of skew, past 80 ps.
     - serious
     - The SS skew headroom is budgeted once between offsets and tree changes; the measures take no
       offset, and the headroom goes to the new gate level of P1 to P3.
     - the own skew check at SS, TT and FF and sign-off ``clocks``, both grades
     - closed: runs record24-1g0 and record24-1g2; skew at SS 38.4 and 51.4 ps (own), 35.7 and 50.3 ps (sign-off)
   * - W3
     - A flavor swap or downsize for power held only to the flat floors reverts the port-path buffers
       that the views need, passes the floors and misses the views by up to about 30 ps; trimming a
       port's delay cells to the +11.9 ps hold floor leaves the views' input hold at about -4 to -6 ps.
     - serious
     - Port paths keep the views' margins (50 ps input setup, 2 ps output setup, 18 ps of flat input
       hold); any power resize runs before the threshold and port-path stages; the views check of both
       grades runs with every measure.
     - ``make views`` in both grades
     - closed: no power resize taken; ``make views-grade`` on both f24 layouts passes at all 1,704 ports
   * - W4
     - Release 2.3 catches 27 of 30 mutants (bar 26) and 16 of 20 in control logic (bar 14). A new
       gate enable that a mutant opens more often changes no port, and the locked bench cannot gain a
       test, so two such survivors fail ``mutants`` in both grades.
     - serious
     - An RTL measure is adopted only after lock, design, bench, coverage and mutants pass on it in
       both grades; each new gate is the register's load condition in place of a hold multiplexer.
     - ``signoff run --only lock,design,bench,coverage,mutants``, both grades
     - closed: run m2-bench, both grades 27 of 30 and 16 of 20
   * - W5
     - The power table gives one total an instance: a flop's clock-pin share, how often a register was
       clocked or loaded and the unit of an inserted cell cannot be read from it.
     - moderate
     - The breakdown reads the workload's activity over the same window, prices clock pins with each
       flavor's clock-pin energy and assigns inserted cells through the registers that they drive.
     - ``make power-breakdown``; the tables of run release-2.3 sum to the sign-off figures
     - closed: commit 3c55142, both grades within 0.001%
   * - R24-1
     - All 162 new gates took the free-running clock, so their clock pins toggled in every idle cycle:
       by the reviewer's estimate idle power rose by 0.80 to 0.94 mW, to 15.4 to 16.7% of the new
       full load at 1.0 GHz and 15.2 to 16.4% at 1.2 GHz.
     - serious
     - Each new gate hangs below the unit's gate of release 2.3 (``u_count_gate``, the pool's gate,
       the descriptor gate), whose enable holds the new ones and stays shut in idle.
     - the idle-power check of both grades
     - closed: idle 13.13% and 12.44% random, 7.79% and 7.45% held (own checks on the f24 layouts)
   * - R24-2
     - The mutants run passed with 15 of 20 in control logic against 14; the new survivor was a free
       pool group's accept stuck at 0 (cells lost from the vector while the count still counts them).
       The counters' high halves never step in the locked bench (at most 4,430 counts), so a mutant
       drawn in a high half's own gate or increment survives.
     - moderate
     - Each counter is one 32-bit register behind one gate (``DRIVE`` 2, one buffer level below it),
       so the high half has no logic of its own. The free-vector gates are kept for their saving, and
       the group's accept stuck at 0 stays a listed survivor that the locked bench cannot catch.
     - ``signoff run --only lock,design,bench,coverage,mutants``, both grades
     - closed: run m2-bench; survivor 106 listed (*Topix-MCW specification*, Verification), and caught from release 2.5 by the ``full`` run's refill (runs bench25-1g0 and bench25-1g2)
   * - R24-3
     - An enable needs 44 to 68 ps of setup at a gate against 16 to 26 ps at a flop. At 1.2 GHz the
       free vector's refill and accept terms (+78.0 and +87.8 ps at the flops in release 2.3) and the
       reset into the new gates (+81.6 ps) would land near or below +15 ps at the gates.
     - moderate
     - Each group judges a free into it from its own sixteen bits (16-to-1 in place of 256-to-1). The
       reset keeps its one synchronizer flop; the layout decides whether it needs a copy.
     - setup at SS in ``func`` at global route and sign-off, both grades
     - closed: +59.0 and +19.1 ps in sign-off (runs record24-1g0 and record24-1g2); no worst path ends at a new gate
   * - R24-4
     - The counters and FIFO entries, written as one array from several gated clocks, gave lint
       warnings, and an open synthesis left them as memories with incompatible write clocks.
     - moderate
     - Each counter and each entry is a register of its own in its generate block, assigned to the
       array.
     - synthesis of both grades; ``design`` and ``rtl``
     - closed: both grades synthesize each counter and entry as flops; ``equiv`` and ``rtl`` pass in runs record24-1g0 and record24-1g2
   * - R24-5
     - The FIFO entry's enable held ``~rst``, whose widening changes no port (1,000,000 cycles with 91
       resets), and it was the one new gate that reset closes.
     - minor
     - The enable is the write into the entry alone; the entries hold no reset state.
     - ``mutants``, both grades
     - closed: run m2-bench
   * - R24-6
     - 2,515 flops move to about 160 small clusters, and the gate level below the units' gates takes a
       share of the SS skew headroom (36 and 39.5 ps) that nothing had allotted.
     - minor
     - The measures take the headroom; no offset is taken (W2).
     - the own skew check at SS, TT and FF and sign-off ``clocks``
     - closed: as W2
   * - R24-7
     - None: the gates add about 49 um2 and the logic about 6 um2 net, inside the 1.2 GHz grade's
       200 um2.
     - minor
     - none needed
     - the floorplan check of both grades
     - closed: as W1
   * - R24-8
     - None: every register takes release 2.3's value at every edge where its old clock loaded it, in
       reset, in a refill and accept in one group, in the refused counter's step of two and in a clear
       that meets an event; in scan shift every new gate is open.
     - none
     - none needed
     - ``bench`` and ``crossings``
     - closed: ``bench`` and ``crossings`` pass in runs record24-1g0 and record24-1g2
   * - R24-9
     - The measures had no entry in the specification and no rows here.
     - minor
     - The specification's section on power recovery and this table.
     - this commit
     - closed

Portrait derivative (release 2.5)
---------------------------------

One reviewer read the requirements, the plan with its portrait-derivative section, the block's
specification, flow scripts and records at release 2.4 and the macro and technology LEFs, and worked
the cases X1 to X3 through them. Each is fixed in the plan and in *Topix-MCW specification*, Portrait
derivative (release 2.5). The reviewer also found that the margins add up, every edge's pins fit at two
tracks, a corridor segment keeps its 229 M5 tracks for its own 148 nets while row A's nets pass over
row B's macros on M5 and M7, the latency and port budgets hold, the eight data macros sit under about
as many M8 and M9 crossings as in the landscape block, the ingress entry flops and their leaf gates fit
beside their pins, scan stitching by strips and the pclk chain work in the new shape, and the band
above row B is the tightest region at about 56% local density against the placement density of 0.62.

The derivative's section of the specification was then reviewed, before the first routed layout and
after its first floorplan, placement and global route (trials p25-1 to p25-3, ``runs/release_2_5.rst``),
by a reviewer who had no part in it, from the requirements, the plan, the section, the flow scripts,
the sign-off configuration and the trials' databases and reports. The reviewer ran read-only queries on
copies of the databases (pin spacing, register distances, clock arrivals, tap rows, spare distances,
the floorplan check on planted inputs) and no layout step or sign-off check of its own; routing, IR
drop, idle power, the views and the bench were not reviewed. Findings X4 to X13 are that review's,
against the section's first version; the fixes are in the section and the flow as built.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 28 17 7

   * - finding
     - failing case
     - severity
     - fix, or reason for none
     - run
     - status
   * - X1
     - The planned outline fails either the floorplan check or the locked die area: a core of 167.3 x
       236.0 um rounds to 874 rows by 3,098 sites, 1:1.411 north-south, outside 1.4 +/- 0.01, and its
       die of 171.612 x 240.30 um is 41,238.4 um2, over the locked 41,236 um2; the outline script's own
       derivation north-south gives 3,109 sites by 871 rows and 41,241.6 um2, also over. The check also
       required all eight data macros on the core's south edge.
     - serious
     - The core is 3,097 sites by 873 rows (167.238 x 235.710 um, 1:1.409), the die 171.558 x 240.030
       um (41,179 um2), fixed in ``flow/outline_portrait.mk`` before the first layout; the floorplan
       check takes the derivative's own items (the outline north-south, two data rows).
     - the floorplan check on the derivative's floorplan; sign-off goals on die area and height over
       width
     - closed: run record25-portrait; the floorplan check reads 1:1.409 and 52.3%, the goals die 41,179.1 um2 and 1.3991
   * - X2
     - The read bus is about 200 um, not 120 um: every read register sits beside the lower 37 um of
       its macros, and the read-data pins spread over the east edge, so a bit whose pin is near the
       top is at least 110 um above its read register.
     - minor
     - The longest read path is derived as about 200 um, and the east margin keeps room for
       repeaters.
     - the longest read-register-to-output-register path on the first routed layout
     - closed: ``make bus-report`` on trial p25-5, the longest read-bus bit 232.2 um of wire, its registers 167.8 um apart; setup +58.1 ps in run record25-portrait
   * - X3
     - The clock tree's farthest sinks are the port registers in the south corners, about 320 um from
       the root at the middle of the north edge, not row A (about 265 um), against about 285 um in the
       landscape block.
     - minor
     - Reach and insertion delay are derived from the corners.
     - the own skew check at SS, TT and FF and sign-off ``clocks`` on the first routed layout
     - closed: farthest sink 315.5 um; own skew check 33.4 / 27.5 / 25.8 ps, sign-off ``clocks`` 33.3 ps (run record25-portrait)
   * - X4
     - The planted fault ``portrait_short_core`` removed the top 20 rows only; the floorplan check
       reads the database's core area, which kept its height, so it printed ``ok outline ... 1:1.409``
       on the bad input.
     - serious
     - The fault also takes the 20 rows off the core area (``setCoreArea``); the check then gives
       ``FAIL outline ... 1:1.377`` and ``FAIL utilization 53.5%``.
     - the fault on a copy of trial p25-1's floorplan; sign-off ``faults`` of the derivative
     - closed: the fault's check gives ``FAIL outline``; sign-off ``faults`` 8 of 8 in run record25-portrait
   * - X5
     - The 25 um spare target was missed and nothing checked it: in trial p25-3's placement a request
       queue register at (86.0, 174.0) um lay 25.1 um from its nearest group and nine over 24 um, all at
       the band's south edge, where the grid sites at y 164.2 um fell inside the data macros' area and
       were skipped.
     - serious
     - A grid site inside the data macros' area within half a grid step of its north keep-out moves
       just north of it (three sites in the derivative, none in the landscape block); the spares report
       fails a register over 25 um from its nearest group and is an own check of every layout; the
       planted fault ``spare_group_removed`` shows it failing.
     - ``make spares-place GRADE=portrait`` (trial p25-4: 43 groups, at most 22.6 um); ``own-spares``
       on all three layouts
     - closed: trial p25-5, 43 groups and every register within 22.6 um; ``own-spares`` passes on the derivative (own checks of run record25-portrait) and on both landscape layouts (run release-2.5b)
   * - X6
     - The read- and write-bus derivations did not describe the first layout: no code orders the
       read-data pins by slice (placed between y 42.8 and 210.2 um), only 42 of slice 0's 128 read
       registers stood in its corridor, and the longest staging-to-write-data distance was 97.8 um,
       not about 160 um; the longest read register to output register was 189 um at placement.
     - minor
     - The section gives the buses as measured by ``make bus-report`` on the routed layout, and says
       that the pins follow their output registers' placement.
     - ``make bus-report GRADE=portrait`` on the signed-off layout
     - closed: the section gives the measured buses (trial p25-5)
   * - X7
     - The clock-reach text named the APB slave, which is on ``pclk``, as a core-clock sink, gave the
       landscape block's farthest sink as 285 um (270.8 um measured) and called the corner registers
       near the mean arrival, while they are late sinks; insertion delay was not derived, and the
       global route's SS skew (50.9 ps) was above the tree builder's bound of 50 ps.
     - minor
     - The section gives the measured reach (315.5 against 270.8 um), the insertion delay after the
       route (343 to 383 ps at SS against 301 to 340 ps) and leaves the judgement to the skew checks.
     - the own skew check at SS, TT and FF; sign-off ``clocks`` and ``slack``
     - closed: the section gives the measured reach and insertion delay; own skew check and sign-off pass (run record25-portrait)
   * - X8
     - The standard-cell power goal of 23.28 mW was at risk: the derivative's tree had 779 clock
       buffers against 698 (+11.6%) and its global route 372 more hold cells (+14%), scaled from release
       2.4's breakdown about +0.65 mW against the 0.60 mW left under the goal.
     - minor
     - The estimate stands in the section; the power check and the breakdown run on the first routed
       layout.
     - sign-off ``power`` and ``goals``; ``make power-breakdown GRADE=portrait``
     - closed: 21.60 mW in run record25-portrait; the idle ratio, which trial p25-4 missed at 15.40%, is 14.13% with the derivative's tree bounds
   * - X9
     - The south-east soft blockage and the read-pin start above row A's read pins were in the code's
       comments only, with no run record, and the blockage does not keep every cell out: 24 logic cells
       stand in it after placement (23 in the landscape block).
     - minor
     - Both measures and their trials are in the section and in ``runs/release_2_5.rst``; the section
       says what a soft blockage does.
     - trials p25-1 to p25-3
     - closed: trial p25-3's global route ends with no overflow
   * - X10
     - The floorplan check's data-rows item accepted row B at any height above row A: with row B
       10.8 um higher it printed ``ok data rows``.
     - minor
     - Row B must stand at the macro's height and both keep-outs rounded up to the macro grid above
       the core's edge (86.4 um), found by query; the planted fault ``portrait_row_b_raised`` shows
       the item failing.
     - the fault on a copy of trial p25-3's placement; sign-off ``faults``
     - closed: sign-off ``faults`` 8 of 8 in run record25-portrait
   * - X11
     - Some figures were stale or slightly off: reports older than the databases, the band at 48.3%
       not 48.0%, the south pins ending at 45.42 um, the gap between pairs 1.91 um.
     - minor
     - The section's figures are those of the signed-off layout's floorplan and placement (trial
       p25-4).
     - trial p25-4
     - closed
   * - X12
     - The section said that the 2.4 um between the rows holds no row because the keep-outs take it;
       0.4 um is left, which holds one row, cut where the keep-outs cover it.
     - note
     - The section says so.
     - none needed
     - closed
   * - X13
     - The section left out the rule for an RTL change and how the landscape layouts' bytes are
       compared; ``make outline GRADE=portrait`` compared the fixed outline with itself; the channel
       and pair-gap sizes stood in two scripts; ``runs/signoff.csv`` had no rows for the derivative.
     - note
     - The section gives the rule and the comparison (in the release record) and says that ``make
       outline`` gives the netlist's utilization in the fixed outline and derives none, so that its
       comparison always matches; both sizes stand once, in ``flow/data_block.tcl``; the record run
       writes the derivative's rows.
     - the record run
     - closed: run record25-portrait wrote the derivative's rows
