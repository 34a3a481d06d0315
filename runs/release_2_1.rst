Release 2.1: every input registered at the block edge
=====================================================

Release 2.1 changes the RTL so that no input pin reaches a clock gate at the top of a subtree: the
ingress entries, the request input registers and the discard input register hang below leaf gates
whose enable is the pin, and a lone request is shown as its queue's head from the input register
instead of being written from the pins into the head register (*Topix-MCW specification*, Port-fed
groups). The flow keeps the barred cells barred, bars the DC clock gates, keeps margins at the core
ports, keeps the south-east corner's lowest 10 um free of cells and keeps 11 ps of hold in its repair
on extracted wires. This record gives the runs that
decided something, in order. Times are in ps, setup at SS 0.63 V 100 C in ``func`` with 5% OCV and
30 ps of uncertainty, hold at FF. "Flow" figures are the flow's own stage reports; "views" figures
are ``scripts/check_budgets.py`` on the hand-off views (``make views-grade``), the bound that release
2.0 left open in the 1.2 GHz grade (worst -33.5 ps at ``in_valid``, 100 of 1,704 ports).

The RTL change
--------------

The change (commit 221fb0f) passed the locked bench (16 runs), coverage and the mutants check with
``make bench`` before any layout: 51 mutants, seven survivors (the five of earlier releases, the
request gate's test enable inverted, which no port tells from the design, and a stuck bit of the
discard merge, in logic that the release did not change; *Topix-MCW specification*, Verification).
Synthesis gave 51,807 cells at 0.833 ns against 51,544 in release 2.0 (16,268 registers, 16 more: the
``shown`` flags), 43 um2 more area, inside the cap of the fixed outline.

Gate count and idle cost, against release 2.0:

================================ ======================== ===================================
choice                           clock pins on the         idle cost
                                 free-running tree
================================ ======================== ===================================
ingress, 30 leaf gates an entry  +58 gates (60 for 2)      measured with the rest below
request input registers          +16 gates (32 for 16)
discard input register           +2 gates (3 for 1)
request flags on the free clock  +48 flops (16 of them
                                 new, ``shown``)
all                              +76 gates, +48 flops      1.0 GHz grade: 11.84% random, 7.01% held;
                                                           1.2 GHz grade: 10.57% random, 6.00% held
================================ ======================== ===================================

The plan's figure of about 5 uW a gate pin put the 76 gates near 0.4 mW; the second review
estimated 15.2 to 16.3% at 1.0 GHz from the buffers that the free-running tree gains (finding R21-2
of *Topix-MCW design review*). The idle-power check measured the layouts instead.

Trial t21-1 to t21-3: leaf gates, the barred list, the DC gates (1.2 GHz grade)
-----------------------------------------------------------------------------------

- t21-1, the RTL change on release 2.0's flow: clock tree -27.4 ps (TNS -1,418.3). The resizer made
  the ``in_valid`` leaf gate an ``ICGx6p67DC``, whose enable setup at SS was 123.2 ps (ICGx4 and ICGx5
  take 45 to 55 ps), and its clock pin stood 154 ps before the registers' mean in release 2.0's
  top-of-subtree gate against 108 ps here.
- t21-2, the DC family barred (``ICGx*DC`` in the flow's barred list): clock tree -8.5 ps (TNS
  -20.4).
- t21-3, the barred list set before the floorplan repair (``flow/dont_use.tcl``): release 2.0's
  floorplan stage had repaired without the list and taken 1,878 SLVT and 5,921 xp cells into the
  1.2 GHz grade (5,557 xp in the 1.0 GHz grade), which later stages kept; the placement repair set
  the list and added none. With the list: ``placement repair: 0 barred cells`` in both grades'
  placement logs, clock tree -22.6 ps (TNS -1,452.3), global route -14.2 ps (TNS -296.1) with 3
  tracks over the reserve; the 1.0 GHz grade +37.9 ps with 1 track over. Routed past the gate by
  hand to learn the rest: 0 router violations in both, 1.2 GHz final +10.3 ps.
  Views: ``in_valid`` +12.2 (from -33.5), ``clr_valid`` passes, but 113 of 1,704 ports miss,
  worst ``req_valid[7]`` -33.9, ``req_cells[17]`` -7.8 and ``rd_data`` -6.6; the 1.0 GHz grade missed
  hold at ``in_data[455]`` by 0.4 ps.

Paths read at that stage, by unit and cause:

- the request paths that missed carry three to five hold cells (``req_cells[17]``: five
  ``HB1xp67``, 180 ps at SS) whose hold slack at FF was +48 to +50 ps in the finished layout, read
  one corner at a time as sign-off reads it; the flow's flat slack at those ports was +33 to +55 ps,
  so no repair saw a miss. The views check reads input setup 61 to 67 ps, output setup 31 to 38 ps
  and input hold 16 to 18 ps below the flow's slack at the same ports
- ``g_queue[*].u_queue`` to ``u_read_arb.g_walker[*]``: the new head select (``shown``) in front of
  the walkers' age compare, -22.5 ps at the clock tree stage (120 endpoints), launched at 354 ps and
  captured at 290 ps; +12.2 ps routed (finding R21-4)
- ``u_read_out.output_data`` to ``rd_data``: -21.3 ps at the clock tree stage, met after routing

Trial t21-4: margins at the core ports
--------------------------------------

``constraints/layout.sdc`` (the flow's and synthesis' constraints, not sign-off's) keeps 70 ps more
input setup, 40 ps more output setup and 15 ps more input hold at the core ports (9 ps from t21-11).
Both grades' views then passed at all 1,704 ports (1.2 GHz: worst setup +10.6 at ``rd_data``, +13.4 at the request
inputs; 1.0 GHz: worst hold +20.0). The 1.0 GHz grade's layout also gave idle 12.21% random and
6.43% held, clock skew 34.4 ps at SS and no SLVT. Sign-off's ``slack`` alone on the 1.2 GHz grade's
t21-3 layout: setup +17.6, hold +9.8, every input port at +24.4 ps of hold or more.

But the 1.2 GHz grade's global route ended 1 track over the reserve at one gcell edge, at x 194.4 um
and y 1.1 to 2.3 um: under the core's south edge beside the macro of slice 3, bank 1, where read-bus
wires from slice 2 and 3 run east along the die's edge to output registers in the south-east corner
(148 cells of ``u_read_out`` stood below y = 12 um there, some 80 um under the read pins). The flow
does not route in detail past an overflow, so this layout could not stand.

- Reserve of M2 to M5 at 0.22 instead of 0.25: the same edge stayed 1 track over; its capacity stayed
  28 tracks. Not kept.
- A soft placement blockage in the south-east corner beside the row, half the row's height: no
  overflow, but the global route's setup fell to -47.1 ps (walker paths); 10 um high: no overflow,
  -42.9 ps at global route. The 10 um blockage is kept (``flow/macros.tcl``).

Trials t21-5 to t21-11: the last ports, and hold
--------------------------------------------------

============== ================================================ =========================================
trial          what changed                                     views check, 1.2 GHz grade
============== ================================================ =========================================
t21-5          margins 70/40/15 ps (setup in, setup out, hold   1 miss: ``rd_valid`` -1.1; global routes
               in) and the 10 um blockage                       of both grades without overflow; 1.0 GHz
                                                                passes
t21-6          margins 80/50/15 ps                              7 misses, at most 1.6 ps (``req_*`` and
                                                                ``rd_valid``); the flow reached +70.7 at
                                                                the request inputs and +26.7 at
                                                                ``rd_valid``, short of its margins
t21-7          tree bound of 25 ps skew (50 in the release),    1 miss: ``req_valid[5]`` -15.5; registers
               margins 80/50/15                                 within 42 ps at SS (62 in t21-6)
t21-8          the request flags below a leaf gate of their     10 misses, worst ``req_valid[7]`` -22.6:
               own (RTL), with t21-7's settings                 the gate's enable setup cost more than the
                                                                flags' clock gained; taken back
t21-9          t21-5 with 5 ps more hold at the APB inputs      1 miss: ``rd_valid`` -2.6
t21-10         t21-9 with the route repair's hold margin at     9 misses, at most 5.1 ps (request and
               11 ps instead of 5                               discard inputs, ``rd_valid``)
t21-11         t21-10 with 9 ps of input hold instead of 15     6 misses, at most 2.6 ps (``req_seq[88]``,
               (the release's settings)                         ``req_head``, ``req_cells``)
============== ================================================ =========================================

t21-5's layouts met every target but one: the sign-off command's ``slack`` read hold at FF at +7.6 ps
in the 1.0 GHz grade (``pwdata[3]`` into the APB bridge's held data, 2.4 ps under the flow's +10) and
+9.6 ps in the 1.2 GHz grade (slice write data into a data macro), under release 2.0's +9.0 and
+9.8 ps, which the release must not give away. The route repair kept only 5 ps of hold, and sign-off
reads up to 0.8 ps less than the flow at the macro inputs. t21-9 to t21-11 keep hold: 5 ps more at
the APB inputs, where setup has nanoseconds, and 11 ps in the repair on extracted wires; that hold
delay also reaches the core inputs, whose views setup it costs, so the core inputs' own hold margin
came down from 15 to 9 ps, which still keeps the views check's input hold (at least +15.8 ps in the
1.2 GHz grade, +17.0 ps in the 1.0 GHz grade). The record runs read t21-11's layouts at +13.0 ps
(1.0 GHz) and +11.9 ps (1.2 GHz) of hold.

``rd_valid`` is the output register's valid gated by the synchronized core reset; the path runs from
the reset synchronizer's flop (``DFFASRHQNx1``) through the test-mode bypass and the output gating,
all SLVT after the threshold stage, to the pin. The six misses of t21-11 are request fields into the
request input registers: the hold cells that the check's hold bound (counted from the earliest
register) needs on those D-pin paths take the setup that its setup bound (from the latest) counts.
The release keeps t21-11's settings; the 1.2 GHz grade's views check stays open with its best figure
in the released layout, -2.6 ps at ``req_seq[88]``, on the row ``views-1g2:budgets``. Every input that
drives a clock-gate enable passes.

Records and the release run
---------------------------

Runs record21-1g0 and record21-1g2 (``signoff run CONFIG --record --only
size,placement,routing,power,slack`` on the layouts of commit 86b057c) wrote the grades' figures that
had moved into ``runs/signoff.csv``: 1.0 GHz setup +55.3 ps, hold +13.0 ps, 90.33 mW, 10,652.2 um2;
1.2 GHz setup +18.9 ps, hold +11.9 ps, 105.22 mW, 11,154.0 um2. The bench, endpoint and exception
figures are release 2.0's. A first release run of commit f020f49 failed the 1.0 GHz grade's
``faults`` check: the own floorplan and scan check counted the 95 leaf gates, whose SE is scan_en
ORed with the reset, as gates off scan_en, so the command that a planted fault must break failed
without the fault. The check now follows SE back through buffers and inverters and accepts a gate
that scan_en at 1 forces (commits d76b01d and fed9a98; seen to fail on a copy with that gate swapped
for an AND). The layouts did not change.

Run release-2.1 cloned commit fed9a98 into a new folder with an empty ``build/`` and ran ``make
signoff`` there at 8 threads a flow (92 minutes, exit status 0): both layouts were rebuilt side
by side, with 6_final.def files byte for byte those that the record runs read, then each grade was
signed off in turn. ``make views`` then wrote and read both grades' views; the 1.0 GHz grade's port
budgets passed at all 1,704 ports, and the 1.2 GHz grade's were reported open on its pending row, with
6 misses, at most 2.6 ps (``req_seq[88]``). The own checks' summaries are
``signoff/release_2_1_own_1g0.txt`` and ``signoff/release_2_1_own_1g2.txt``. CI on a clean clone of
fed9a98: 14 passed in 867 s, beside the layouts of this run.

================================ =========================== ===========================
release run                      1.0 GHz grade               1.2 GHz grade
================================ =========================== ===========================
sign-off command                 SIGNOFF PASS, ``--release`` SIGNOFF PASS, ``--release``
own checks                       8 of 8 passed               8 of 8 passed
setup, SS, ``func`` / ``shift``  +55.3 / +97.1 ps            +18.9 / +169.6 ps
hold, FF (SS)                    +13.0 (+33.6) ps            +11.9 (+30.6) ps
clock skew, sign-off / own SS    26.1 / 31.5 ps              42.9 / 41.5 ps
static IR drop, VDD / VSS        1.43 / 1.34%                1.67 / 1.57%
idle to full load, random / held 11.84 / 7.01%               10.57 / 6.00%
SLVT cells                       0                           1,423 (2.0%)
leakage, standard cells (TT)     18.4 uW                     46.3 uW
power, workload (TT)             90.3 mW                     105.2 mW
standard cells placed            64,773, 10,652.2 um2        70,929, 11,154.0 um2
utilization, floorplan / routed  52.1 / 58.5%                52.4 / 59.8%
router markers                   0                           0
views check misses               0 of 1,704                  6 of 1,704 (at most 2.6 ps)
================================ =========================== ===========================

Against release 2.0 (run release-2.0): setup +55.3 against +46.7 ps (1.0 GHz) and +18.9 against +19.7 ps (1.2 GHz) in ``func``; hold at FF
+13.0 against +9.0 ps and +11.9 against +9.8 ps; sign-off skew 26.1 against 38.3 ps and 42.9 against
22.3 ps; IR drop 1.43 against 1.44% and 1.67 against 1.67%; idle 11.84 / 7.01% against 12.26 / 5.54%
and 10.57 / 6.00% against 12.16 / 5.39%; SLVT 0 against 0 and 1,423 against 124 cells; power 90.3
against 90.6 mW and 105.2 against 105.6 mW; 64,773 against 64,906 and 70,929 against 69,034 cells;
routed utilization 58.5 against 58.5% and 59.8 against 59.8%; 0 router markers in each; views check
misses 0 against 0 and 6 (at most 2.6 ps) against 100 (at most 33.5 ps). Standard-cell leakage at TT
18.4 against 17.6 uW and 46.3 against 32.8 uW. The hold figures rose with the route repair's
hold margin; the 1.2 GHz grade's SLVT count rose because the flow's own repairs no longer take SLVT
cells in before the threshold stage, which now carries the paths that those cells carried.

The closure tables of the release run: ``release_2_1_paths.md``, written by
``scripts/closure_paths.py``; excerpts ``signoff/release_2_1_1g0.txt`` and
``signoff/release_2_1_1g2.txt``.

