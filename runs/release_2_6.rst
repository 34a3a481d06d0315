Release 2.6: no idle read slot in a cycle of the age order, and no stale access after an APB reset
===================================================================================================

Release 2.6 mends two faults of the RTL and makes two comments of the constraints true, and lays out
all three layouts again: the 1.0 and 1.2 GHz landscape layouts and the portrait derivative. This
record gives the runs that decided something, in order, failed ones too. Times are in ps, setup at SS
0.63 V 100 C with 5% OCV and 30 ps of uncertainty, hold at FF unless named. "Flow" figures are the
flow's own stage reports (``flow/report_stage.tcl``), "sign-off" figures the sign-off command's.

The faults and their tests
--------------------------

Read slots left idle (commits 560089b, 3b550aa, 42d0e29). With the active walkers' cells more than
511 sequence numbers apart, the pairwise age order can have a cycle, and the arbiter's winner, the
candidate that beats every other, did not exist: that cycle made no read, the register ``stalled``
let the lowest walker win the next cycle, and the cycle came back after each read. The bench's new
case (the ``latency`` run, commit b4244e9, widened in 3124212) writes three 53-cell packets 341
sequence numbers apart and four 256 apart, the first also to a second port, and requests them in one
cycle. On release 2.5's arbiter it fails from the first cycle::

    BENCH FAIL: cycle 15049: read: no read although port 0 stands on cell 0 of packet 260 (seq 2599, head 131, 53 cells, bitmap 0x0001)
    BENCH FAIL: cycle 15051: read: no read although port 0 stands on cell 1 of packet 260 ...

The arbiter now serves the lowest walker (the lowest urgent one, if any is urgent) in the same cycle
(*Topix-MCW interface*, Read arbitration). The reference model checks that rule where every port's
walker is known and no discard is in flight: on a copy whose fallback took the highest walker it
fails (``the ports' cells form a cycle of the age order, and port 0 was not served first``), and on a
copy whose fallback served no walker beside its own it fails (``port 3 stands on cell 1 ... but is
not in rd_mask``). On the RTL: 159 reads in 159 cycles from the sixth after the requests, ports 0
and 3 in cycles 6 to 58, port 1 in 59 to 111, port 2 in 112 to 164; with four walkers 212 reads in
212 cycles.

A stale or mixed access after an APB reset (commit fc01ee4). The APB reset reached ``bus_req``'s
synchronous reset and the hold gate's enable by different paths at the edge that starts an access.
The request now rises from a launch register one ``pclk`` edge after the held registers load. The
slave's own bench (``tests/apb/apb_reset_tb.sv``, ``make apb-reset``, commit 9f0ef49) holds the hold
gate's enable low at the starting edge and drops ``presetn`` just after it. On release 2.5's slave::

    APB_RESET FAIL: case 1: the reset split the starting edge: the core carried out 2 accesses, expected 1
      access 1: write of 0x00000011 to 0x004
    APB_RESET FAIL: case 1: the core carried out a write of 0x00000011 to 0x004, software presented a write of 0x00000022 to 0x008

On the RTL it passes: nothing in case 1, exactly the presented write when the reset falls an edge
later (case 2), and the accesses after the resets as presented. Every served access now takes one
``pclk`` cycle more, so the ``free_min`` run's sweep reaches ten core cycles further (offsets 16 to
99), and the ``idle`` run's window starts 30 ns later (its three register reads).

The other reset of the block was looked at for the same pattern: the core reset also asserts
asynchronously and acts as the synchronous reset of the register unit's handshake, but it resets
every register of that handshake and every register the access could write, and at the next edge
it is settled, so nothing that a split at its first edge leaves behind outlasts the reset; the read
data register loads from ``access``, a register, not through the reset.

The arbiter's cost on the link hop
----------------------------------

Trial t26-0 (commit 560089b) chose the winner vector by "no candidate beats all" ahead of the winner's
cell. The 1.2 GHz grade's tree stage read -106.3 ps (TNS -44,558.5), at the link macro's read
address from a request queue's ``shown`` register through the age compare, the select and the cell
multiplexer; its global route -110.6 ps. The layouts were stopped there.

Trial t26-1 (commit 3b550aa) formed every use of the winner from the oldest candidate and from the
fallback side by side and joined them last. The 1.0 GHz grade and the derivative routed (flow +56.6
and +48.1 ps setup, +14.1 and +17.3 ps hold); the 1.2 GHz grade's tree stage read -57.7 ps and its
global route -55.5 ps with one track over at (171.0, 115.7) um, in the read arbiter east of the link
macros where the read bus crosses it to the east pins (release 2.4's 1.2 GHz hot spot), and the
route stage refused it. Trial t26-2, that grade placed at density 0.58 instead of 0.60: -63.5 ps and
again one track over, at (174.4, 126.0) um; not kept.

Trial t26-3 (commit 42d0e29) takes the fallback's cell, conflict and same-cell walkers once from
registers instead of a second pass over the meet matrix. A synthesis of the arbiter alone between
registers, outside the flow, estimated its link hop 39 ps over 833 ps with 12,663 cells, against 43 ps
and 13,267 cells for t26-1 and 15 ps and 12,178 cells for release 2.5's arbiter. The 1.2 GHz grade's
global route read -65.9 ps with six tracks over at x = 148 um beside the link macros, after its
repair had inserted 2,819 hold buffers; the 1.0 GHz grade and the derivative routed at +35.9 and
+44.1 ps.

Trial t26-4 (commit b0d6fa2): the 1.2 GHz grade's repairs from the clock tree on may take SLVT, as its
threshold stage already could. The tree stage read +16.5 ps and the global route +20.3 ps, but the
global route still ended one track over at (147.6, 126.5) um, the edge that t26-3 overflowed by two.

Trial t26-5a, in a scratch copy: the 1.2 GHz grade at density 0.58 with the SLVT repairs. Its global
route ended one track over before repair, and it was stopped.

Trial t26-5 (commit 057ce84): the 1.2 GHz grade's global placer pads each cell by one site on either
side (``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT``), which spreads the arbiter's many small gates more than
the register-heavy units. Tree stage +17.1 ps, global route +20.0 ps with no overflow, routed
+11.0 ps of flow setup and +15.3 ps of hold at FF; SLVT 13.6% of 72,024 cells. A scratch copy at the
same settings gave the same figures. The 1.0 GHz layouts keep no padding, the flow's default, so
their commands are unchanged: the 1.0 GHz layout of trial t26-3, rebuilt after this commit, has the
same bytes in its final DEF, database and netlist (``cmp``).

The record runs
---------------

Each layout got a whole sign-off run with ``--record`` (``signoff run CONFIG --record``) and the own
checks:

- record26-1g0, on the 1.0 GHz layout of trial t26-3: SIGNOFF PASS, 29 checks. Setup +43.1 ps in
  ``func`` and +107.6 ps in ``shift``, hold +13.6 ps at FF (+37.1 ps at SS), skew 31.2 ps,
  standard-cell power 22.76 mW (clock 4.47, sequential 9.53, combinational 8.76), macros 64.71 mW, IR
  drop 1.43% and 1.33%, lines 100%, branches 99.6%, mutants 27 of 30 and 15 of 20 in control logic.
  Its bench was commit 3124212's, without the claims case.
- record26-portrait, on the derivative's layout of trial t26-3: setup +47.7 ps in ``func`` and
  +162.9 ps in ``shift``, hold +13.5 ps at FF, skew 31.5 ps, standard-cell power 21.68 mW, IR drop
  1.52% and 1.39%, die height over width 1.3991; every layout and timing check passed. Its bench,
  gatesim, mutants and goals failed: the bench's ``latency`` run was being edited while the run read
  it (a first version of the claims case, which lost its packets' handles once the stream reused
  their head cells), and ``goals`` missed the latency figure of that run. Run record26-portrait-bench
  (``--record --only lock,design,bench``, commit 3bf2aea) renewed the bench figures with the final
  bench, and the release run below is the derivative's whole run.
- record26-1g2, on the 1.2 GHz layout of trial t26-5: SIGNOFF FAIL, 28 checks passed and
  ``electrical`` failed::

      fail slew/func/SS: 2 pins over; worst u_core_reset.u_bypass/B1 0.4562 ns (at most 0.32), load_slew24320/Y 0.4526 ns (at most 0.32)

  Setup +21.3 ps in ``func`` and +161.1 ps in ``shift``, hold +14.6 ps at FF, skew 38.7 ps,
  standard-cell power 28.93 mW (clock 5.60, sequential 11.78, combinational 11.56), macros
  73.31 mW, IR drop 1.66% and 1.56%. Its figures are the 1.2 GHz grade's record.

The two pins are the ends of the net from the test pins' inverter of ``test_mode`` to the core reset
synchronizer's bypass cell, about 160 um long. The global route's repair had put a BUFx6f on it
(``load_slew24320``); the repair on extracted wires after detailed routing swapped that buffer for an
HB1xp67 delay cell, which the grade's delay cells allow, and no timing check held the swap back, since
the net is constant in both modes. In the 1.0 GHz layouts the same net keeps a BUFx3, and no slew
buffer is a delay cell. Commit e38b7f0 makes the slew buffers dont_touch before detailed routing
where ``ROUTE_KEEP_SLEW_BUFFERS`` is 1, only in the 1.2 GHz grade (``flow/grades.mk``), so the other
layouts' route stage runs the same commands. Trial t26-6: 11 slew buffers kept, the net's driver
stays BUFx6f, flow +10.6 ps setup and +15.3 ps hold at FF; ``signoff run --only electrical,slack``
on it: electrical 13 of 13, setup +22.9 ps, hold +14.7 ps. The release run's record check compares
its figures with record26-1g2's.

The mutants of record26-1g0 left survivors 9, 11 and 20 (all modules, as in release 2.5) and 96, 98,
101, 108 and 109 in control logic. 96, 101 and 108 are release 2.5's (the APB slave's new access while
one is outstanding, the writer's first sequence number without reset, a walker's candidate branch).
98 and 109 are new, both in the fallback's bank conflict. The claims case (commit 761aadd) was
written for them: a hand-made copy of the RTL whose served walkers ignore the fallback's conflict
fails it (``ports 0 and 1 served together but stand on cell 0 of ...``), and a copy with 98 (the
fallback's bank taken as 0) passes it, reading every cell correctly, 14 cycles later, with 47 claims
against 7 (*Topix-MCW specification*, Verification).

Record26-1g2, with the final bench, again left 98 and 109 in control logic. The command's own build of
mutant 109 (the operand of ``~fallback_conflict`` in the served walkers' term held at 1), rerun on the
``latency`` run with ``+signoff_mutant=109``, gives the RTL's figures in the claims case (7 claims,
reads in cycles 7 to 166); it was not analysed further and stays a survivor, as does 98.

The release runs
----------------

Run release-2.6a cloned commit 606aedf into a new folder with an empty ``build/`` and ran ``make
signoff`` there. It was stopped after its layouts and during the 1.0 GHz command, once run
record26-1g2 had shown that commit's 1.2 GHz layout failing ``electrical``.

Run release-2.6b cloned commit 82b4d02 (the slew fix and the 1.2 GHz record figures) into a new folder
with an empty ``build/`` and ran ``make signoff`` there with an empty HOME at 8 threads a flow: 8,289 s
(138 minutes), exit status 0, then ``make views``: 126 s, exit status 0. The three layouts were rebuilt
side by side with the same bytes as the trials that the record runs read (``cmp`` of the final DEFs,
databases and netlists): t26-3 for the 1.0 GHz grade and the derivative, t26-6 for the 1.2 GHz grade.

======================================== ==================== ==================== ====================
figure (sign-off, own checks)            1.0 GHz              1.2 GHz              portrait
======================================== ==================== ==================== ====================
verdict under --release                  PASS, 29 checks      PASS, 29 checks      PASS, 29 checks
record (within 2% of runs/signoff.csv)   23 of 23             23 of 23             23 of 23
setup at SS, ``func`` / ``shift``        +43.1 / +107.6       +22.9 / +161.1       +47.7 / +162.9
hold at FF (at SS)                       +13.6 (+37.1)        +14.7 (+33.0)        +13.5 (+36.2)
skew, own SS / TT / FF                   31.9 / 25.1 / 22.2   40.0 / 27.0 / 24.6   31.8 / 24.7 / 22.8
standard-cell power (mW)                 22.76                28.94                21.68
idle power, random / held                13.30% / 8.14%       13.15% / 7.67%       14.20% / 8.60%
SLVT                                     0.0%                 13.6%                0.0%
IR drop, VDD / VSS                       1.43% / 1.33%        1.66% / 1.56%        1.52% / 1.39%
mutants, all / control                   27/30, 15/20         27/30, 15/20         27/30, 15/20
own checks                               9 of 9               9 of 9               9 of 9
views: read alone, port budgets          pass, 1,704          pass, 1,704          pass, 1,704
======================================== ==================== ==================== ====================

The lock check is not applicable in the clone, which has no locked copy beside it. Excerpts of the
three reports and own checks are in ``runs/signoff/release_2_6_*.txt``. The landing check passed 23
of 23 steps on a clean clone of commit 82b4d02 in 2,127 s, beside this run's layouts and commands.
