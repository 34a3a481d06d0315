Runs
====

One row per run of the flow, newest last. WNS and TNS are setup at SS 0.63 V 100 C in ``func`` with
5% OCV and 30 ps of uncertainty; hold is the worst of SS and FF. Area is standard-cell area without
taps and fill. A dash means the stage was not reached.

========= ======== =========== ========= ======== ========= ========== ====== ==========
run       commit   stage       WNS (ps)  TNS (ps) hold (ps) overflow   DRC    area (um2)
========= ======== =========== ========= ======== ========= ========== ====== ==========
place-1   257677a  placement   +90.8     0        --        --         --     9,904
route-1   4c3f574  placement   +83.7     0        -4.1      --         --     9,903
route-1   4c3f574  clock tree  +37.5     0        +10.0     --         --     10,328
route-1   4c3f574  global rt.  +30.5     0        +10.5     0          --     10,507
route-1   4c3f574  final       +34.7     0        +2.1      0          246    10,507
route-2   4ffcb29  final       +56.9     0        +9.3      0          0      10,686
route-3   92c7afb  placement   +89.6     0        -5.1      --         --     9,987
route-3   92c7afb  clock tree  +42.9     0        +8.1      --         --     10,389
route-3   92c7afb  global rt.  +65.6     0        +10.1     0          --     10,622
route-3   92c7afb  final       +73.9     0        +8.6      0          0      10,746
release-1 6cf5b66  final       +73.9     0        +8.6      0          0      10,746
eco-1     3dac039  ECO, final  +74.8     0        +7.7      --         0      10,774
rel.-1.1  abcf27e  ECO, final  +74.8     0        +7.7      --         0      10,774
x833      951f723  placement   +28.3     0        --        --         --     --
x833      951f723  global rt.  -15.0     -615.3   +9.1      0          --     10,914
x833      951f723  final       -12.1     -19.1    +9.1      0          0      11,012
main-1    --       final       -8.9      -23.9    +9.4      0          0      --
main-2/0  7970568  clock tree  +38.4     0        --        --         --     10,334
main-2/0  7970568  global rt.  +29.9     0        --        0          --     10,541
main-2/0  7970568  final       +39.4     0        +9.9      0          0      10,637
main-2/2  7970568  clock tree  -28.2     -89.3    --        --         --     10,843
main-2/2  7970568  global rt.  +0.1      0        --        0          --     11,058
main-2/2  7970568  final       +14.8     0        +10.0     0          0      11,165
t21-3/2   03ef568  clock tree  -22.6     -1452.3  +7.1      --         --     10,719
t21-3/2   03ef568  global rt.  -14.2     -296.1   +8.2      3          --     --
t21-3/2   03ef568  final       +10.3     0        +10.4     3          0      --
r2.1/0    fed9a98  clock tree  +43.3     0        +10.0     --         --     10,330
r2.1/0    fed9a98  global rt.  +39.1     0        +10.0     0          --     10,511
r2.1/0    fed9a98  final       +43.9     0        +13.3     0          0      10,652
r2.1/2    fed9a98  clock tree  -50.2     -6645.2  +10.0     --         --     10,608
r2.1/2    fed9a98  global rt.  -33.7     -4726.0  +7.5      0          --     10,856
r2.1/2    fed9a98  final       +10.3     0        +12.9     0          0      11,154
t22-1/0   6de8027  final       +54.0     0        +13.7     --         0      10,864
t22-1/2   6de8027  global rt.  -50.3     -9862.8  +10.1     0          --     10,846
t22-1/2   6de8027  final       +11.5     0        +12.9     --         0      --
r2.2/0    45cc2e6  clock tree  +40.2     0        +10.0     --         --     10,535
r2.2/0    45cc2e6  global rt.  +36.3     0        +10.8     0          --     10,690
r2.2/0    45cc2e6  final       +46.2     0        +13.1     0          0      10,818
r2.2/2    45cc2e6  clock tree  -37.3     -5803.9  +10.0     --         --     10,685
r2.2/2    45cc2e6  global rt.  -23.5     -3929.7  +10.0     0          --     11,003
r2.2/2    45cc2e6  final       +14.1     0        +12.8     0          0      11,289
eco2/0    45cc2e6  ECO, final  +46.2     0        +13.1     --         0      10,818
eco2/2    45cc2e6  ECO, final  +14.0     0        +12.8     --         0      11,289
r2.3/0    18ab441  final       +46.2     0        +13.1     0          0      10,818
r2.3/2    18ab441  final       +14.1     0        +12.8     0          0      11,289
r2.3e/0   18ab441  ECO, final  +46.2     0        +13.1     --         0      10,818
r2.3e/2   18ab441  ECO, final  +14.0     0        +12.8     --         0      11,289
p24/0     354f307  clock tree  +37.1     0        +10.0     --         --     10,483
p24/0     354f307  global rt.  +55.5     0        +10.2     0          --     10,725
p24/0     354f307  final       +59.0     0        +12.8     0          0      10,867
p24/2     354f307  clock tree  -35.7     -4805.5  +6.6      --         --     10,695
p24/2     354f307  global rt.  -39.2     -5775.7  +4.4      2          --     10,980
t2d/2     1dc4c23  clock tree  -43.8     -9176.3  +0.1      --         --     10,631
t2d/2     1dc4c23  global rt.  -33.8     -7505.7  +7.7      0          --     10,969
t2d/2     1dc4c23  final       +14.2     0        +15.0     0          0      11,331
t2d/0     1dc4c23  clock tree  +37.1     0        +10.0     --         --     10,483
t2d/0     1dc4c23  global rt.  +55.5     0        +10.2     0          --     10,725
t2d/0     1dc4c23  final       +59.0     0        +14.1     0          0      10,918
f24/0     b5291e1  clock tree  +46.6     0        +10.0     --         --     10,469
f24/0     b5291e1  global rt.  +36.8     0        +10.3     0          --     10,661
f24/0     b5291e1  final       +45.7     0        +15.1     0          0      10,980
f24/2     b5291e1  clock tree  -55.9     -8364.2  +10.0     --         --     10,646
f24/2     b5291e1  global rt.  -33.9     -7443.4  +10.0     0          --     10,962
f24/2     b5291e1  final       +12.3     0        +15.0     0          0      11,298
r2.4/0    a06dac3  final       +45.7     0        +15.1     0          0      10,980
r2.4/2    a06dac3  final       +12.3     0        +15.0     0          0      11,298
p25-1/p   --       placement   +68.0     0        --        --         --     --
p25-1/p   --       global rt.  +31.5     0        +10.0     1          --     10,664
p25-2/p   --       global rt.  +31.1     0        +10.1     1          --     10,766
p25-3/p   --       global rt.  +31.1     0        +10.3     0          --     10,816
p25-4/p   3990664  placement   +73.3     0        --        --         --     --
p25-4/p   3990664  clock tree  +43.5     0        +6.3      --         --     10,588
p25-4/p   3990664  global rt.  +31.0     0        +10.0     0          --     10,781
p25-4/p   3990664  final       +35.2     0        +14.2     0          0      10,982
p25-d/p   --       clock tree  +40.3     0        +7.1      --         --     10,542
p25-d/p   --       global rt.  +34.7     0        +10.2     0          --     10,728
p25-d/p   --       final       +44.4     0        +14.2     0          0      10,923
p25-5/p   9249db6  clock tree  +40.3     0        +7.1      --         --     10,542
p25-5/p   9249db6  global rt.  +34.7     0        +10.2     0          --     10,728
p25-5/p   9249db6  final       +44.4     0        +16.0     0          0      11,001
t26-0/0   560089b  clock tree  +21.1     0        +10.0     --         --     --
t26-0/2   560089b  clock tree  -106.3    -44558.5 +10.0     --         --     10,889
t26-0/2   560089b  global rt.  -110.6    -54825.6 --        --         --     --
t26-0/p   560089b  clock tree  +35.9     0        +9.1      --         --     --
t26-0/p   560089b  global rt.  +22.1     0        +10.1     --         --     --
t26-1/0   3b550aa  clock tree  +39.8     0        +10.0     --         --     10,566
t26-1/0   3b550aa  global rt.  +39.1     0        +10.0     0          --     10,779
t26-1/0   3b550aa  final       +56.6     0        +14.1     0          0      10,973
t26-1/2   3b550aa  clock tree  -57.7     -18780.8 +0.9      --         --     10,773
t26-1/2   3b550aa  global rt.  -55.5     -22645.7 -8.6      1          --     11,100
t26-1/p   3b550aa  clock tree  +47.1     0        +10.0     --         --     10,654
t26-1/p   3b550aa  global rt.  +37.3     0        +9.8      0          --     10,834
t26-1/p   3b550aa  final       +48.1     0        +17.3     0          0      11,272
t26-2/2   --       clock tree  -64.7     -22804.2 --        --         --     --
t26-2/2   --       global rt.  -63.5     -26276.1 --        1          --     --
t26-3/0   42d0e29  clock tree  +59.1     0        +9.9      --         --     10,615
t26-3/0   42d0e29  global rt.  +31.7     0        +10.0     0          --     10,817
t26-3/0   42d0e29  final       +35.9     0        +14.2     0          0      11,011
t26-3/2   42d0e29  clock tree  -57.5     -14686.5 +9.9      --         --     10,746
t26-3/2   42d0e29  global rt.  -65.9     -20397.4 +9.9      6          --     10,970
t26-3/p   42d0e29  clock tree  +46.2     0        +10.0     --         --     10,639
t26-3/p   42d0e29  global rt.  +33.8     0        +10.2     0          --     10,825
t26-3/p   42d0e29  final       +44.1     0        +16.1     0          0      11,094
t26-4/2   b0d6fa2  clock tree  +16.5     0        +10.0     --         --     10,550
t26-4/2   b0d6fa2  global rt.  +20.3     0        +9.4      1          --     10,767
t26-5a/2  --       clock tree  +18.2     0        --        --         --     10,554
t26-5/2   057ce84  clock tree  +17.1     0        +10.0     --         --     10,664
t26-5/2   057ce84  global rt.  +20.0     0        +10.0     0          --     10,812
t26-5/2   057ce84  final       +11.0     0        +15.3     0          0      11,132
t26-6/2   e38b7f0  final       +10.6     0        +15.3     0          0      11,132
r2.6/0    82b4d02  final       +35.9     0        +14.2     0          0      11,011
r2.6/2    82b4d02  final       +10.6     0        +15.3     0          0      11,132
r2.6/p    82b4d02  final       +44.1     0        +16.1     0          0      11,094
========= ======== =========== ========= ======== ========= ========== ====== ==========

The DRC column counts sign-off's routing markers; the router's log showed the same 246 on route-1.
The rows are the flow's own reports. Sign-off read route-3's final layout at +86.2 ps of setup and
+7.2 ps of hold. Release-1 rebuilt the same layout from a clean clone with an empty build and gave
the same figures; sign-off read it under the release bars at the same slacks. Eco-1 and release-1.1
are ECO 1 on release-1's routed database (the ECO re-routes only changed nets, so no global route
overflow is measured); sign-off read that layout at +86.2 ps of setup and +5.8 ps of hold.

From x833 on the rows are release 2.0's (``release_2_0.rst``): x833 is the first layout of the
1.2 GHz grade in a scratch copy (its commit's sources with the period at 833 ps), main-1 the 1.2 GHz
grade with the budgets read with wires, and main-2 both grades with every fix of the release
(``/0`` the 1.0 GHz grade, ``/2`` the 1.2 GHz grade). Sign-off read x833's layout at +1.7 ps of
setup, and main-2's at +46.7 ps (1.0 GHz, run record-1g0) and +19.7 ps (1.2 GHz, run record-1g2),
with hold at +9.0 and +9.8 ps. The commit column names the commit whose sources the run used, with
the grade's period. Main-1 ran on 951f723 with the hooks that read the budgets with wires, before
they were committed (in bad2290 and 7970568); its cells were not recorded.

From t21-3 on the rows are release 2.1's (``release_2_1.rst``): t21-3 is the 1.2 GHz grade with the
RTL change, the DC gates barred and the barred list set before the floorplan repair, routed past the
flow's overflow gate by hand to learn the rest; r2.1 is the release run's rebuild of commit fed9a98
(the flow's port margins, the corner blockage and the route repair's hold margin of 11 ps), whose
layouts are byte for byte those that the records record21-1g0 and record21-1g2 read. The flow's
setup figures at the clock tree and global route of the 1.2 GHz grade are read without the port
margins that its repairs aim at, so they sit lower than release 2.0's; sign-off read r2.1 at
+55.3 ps of setup and +13.0 ps of hold (1.0 GHz) and at +18.9 and +11.9 ps (1.2 GHz).

From t22-1 on the rows are releases 2.2 and 2.3's (``release_2_2.rst``): t22-1 is the first layout
with the spare groups, whose 1.2 GHz global route came in past the flow's bar of -50 ps and was
routed by hand to learn the rest; r2.2 is the release run's rebuild of commit 45cc2e6 (the spares
with the APB group's pclk flop and its second place, the port-path stage), whose layouts are byte for
byte those that runs record22-1g0, record22-1g2, eco2-1g0 and eco2-1g2 read; eco2 is ECO 2 on each
r2.2 layout, made in metal only (no cell added, removed, moved or resized). Sign-off read r2.2 at
+56.6 ps of setup and +13.0 ps of hold (1.0 GHz) and at +25.2 and +12.1 ps (1.2 GHz).
r2.3 and r2.3e are the release-2.3 run's rebuild of commit 18ab441, release 2.2's layouts and ECO 2
on each, with the same bytes as r2.2's and eco2's; sign-off read them as it read r2.2 and eco2.
p24 is release 2.4's first layout of each grade, with the power measures P1 to P3; its 1.2 GHz global
route ended with two tracks of overflow, so the route stage refused it. t2d is the 1.2 GHz grade placed
at density 0.60 and the 1.0 GHz grade with the route repair's hold margin of 14 ps. f24 is the layout
of each grade at commit b5291e1, with the new spare groups, which runs record24-1g0 and record24-1g2
read (``release_2_4.rst``). r2.4 is the release-2.4 run's rebuild of commit a06dac3, with the same
bytes as f24; sign-off read it as runs record24-1g0 and record24-1g2 read f24.

From p25-1 on the rows are release 2.5's (``release_2_5.rst``), ``/p`` the portrait derivative: p25-1
is its first floorplan, placement and global route, p25-2 the south-east blockage beside row A, p25-3
the read-data pins above row A's read pins, all three before commit 3990664 with the flow as it then
stood, and p25-4 the layout at commit 3990664 with the spare grid of the review, which sign-off read
in run record25-p4 at +41.2 ps of setup and +12.8 ps of hold (under the floor of +13.0 ps) and whose
idle power was 15.40% of full load. p25-d is p25-4's placement with the tree's leaf clusters bounded
at 60 um, in a scratch build folder, with the route repair's old hold margin of 14 ps (its DRC figure is the flow's router check); p25-5 is the
layout at commit 9249db6 with that bound and a hold margin of 16 ps, which sign-off read as run
record25-portrait. Placement rows give setup with ideal clocks and no area.

From t26-0 on the rows are release 2.6's (``release_2_6.rst``): t26-0 is the first arbiter with the
fallback (stopped after the 1.2 GHz global route), t26-1 the fallback joined side by side, t26-2 its
1.2 GHz grade placed at density 0.58 in a scratch change, t26-3 the fallback's cell and walkers taken
once from registers (the 1.0 GHz and portrait layouts of release 2.6), t26-4 the 1.2 GHz repairs from
the tree on with SLVT, t26-5a that with density 0.58 in a scratch copy (its global route ended one
track over before repair and was stopped), t26-5 the 1.2 GHz layout padded in global placement, and
t26-6 the same with its slew buffers kept through the route repair (the 1.2 GHz layout of release
2.6). r2.6 is the release-2.6b run's rebuild of commit 82b4d02, with the same bytes as t26-3 (1.0 GHz
and portrait) and t26-6. A dash in the hold column of t26-0 and t26-2 means the fast corner was not
kept.

Records
-------

- ``first_synthesis.rst``: the first synthesis, counted by unit and by request queue depth
- ``place_1.rst``: the first placement of the full design, and the check of the placed design
- ``route_1.rst``: the first routed layout and the first whole sign-off run
- ``route_2.rst``: the supply spacing markers at the link macro, found and fixed
- ``route_3.rst``: the idle request queues taken off the free-running clock tree, and the first
  whole sign-off run that passed
- ``release_1.rst``: release 1.0, the clean rebuild whose ``make signoff`` passed under the release
  bars with every own check, its closure paths (``release_1_paths.md``) and exceptions
- ``release_1_1.rst``: ECO 1 on the routed release-1.0 database, its sign-off run eco-1 and release 1.1,
  the clean rebuild whose ``make signoff`` passed under the release bars with every own check, its
  closure paths (``release_1_1_paths.md``)
- ``release_2_0.rst``: release 2.0, ECO 1 folded into the sources, the 1.2 GHz grade's runs and fixes,
  the three attempts at its views' port budgets, and the release run of both grades
- ``release_2_1.rst``: release 2.1, every input registered at the block edge: the leaf gates and the
  shown head, the barred cells, the trials at the 1.2 GHz grade's views, and the release run of both
  grades, its closure paths (``release_2_1_paths.md``)
- ``release_2_2.rst``: releases 2.2 and 2.3: the spare groups and the revision field, the trials, the
  review of the built change, the port-path stage that closed the 1.2 GHz grade's views, ECO 2 in
  metal only on each grade, and the release runs of the four layouts (release-2.2, and release-2.3,
  which declared release 2.3)
- ``release_2_4.rst``: release 2.4: ECO 2 folded into the sources, the power breakdown of release
  2.3, the power measures, their review and trials, the new spare groups, the record runs and the
  release run of both grades, with release 2.4 against release 2.3; the breakdown tables are in
  ``power/``
- ``release_2_5.rst``: release 2.5: the bench's refill test for the free-pool survivor, the portrait
  derivative's floorplan, its review and trials, its record run, the release run of all three layouts,
  and the derivative against release 2.4's 1.0 GHz layout
- ``release_2_6.rst``: release 2.6: the arbiter's fallback for a cycle of the age order and the APB
  slave's launch register with their tests, the trials at the arbiter's cost on the link hop and the
  1.2 GHz grade's global route, the record runs and the release run of all three layouts
