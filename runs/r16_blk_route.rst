============================================================================
R16: blk's global and detailed route, the router's memory, the ECO's route
============================================================================

R16 takes blk through the global-route stage, the detailed route, the final
stage and one full sign-off run, on the checkpoints of R15 (RTL 5cb9c17;
blk's stages up to scan hold are R15's). It also records what was learned
about the detailed router's memory, why the ECO's route of R15 did not
finish, and a probe of the clock tree's register leaves on base (C11).
Eight threads in every stage but the detailed route (twelve).

The flow differs from R15's in one step: an incremental global route after
a repair may end with congestion (``-allow_congestion``), where R15's blk
stopped with ``GRT-0116``; the detailed router, which must end with no
marker, then resolves it or shows it (``flow/route_global.tcl``).

blk: global-route stage
=======================

The first global route took 8 min 5 s (14 extra iterations, no overflow;
M2 68.0%, M3 60.8%, M4 56.4%, M5 39.1%, M6 41.7%, M7 15.1%). The stage took
2,408 s of wall time and 5.1 GB.

::

   route_global: 795 clock trunk nets, clock nets on M4 to M7, spacing rule on, adjustments M2 0.4 M3 0.3 M4 0.2 M5-M7 0.1
   [INFO RSZ-0038] Inserted 794 buffers in 382 nets.
   [INFO RSZ-0094] Found 1315 endpoints with setup violations.
   route_global: 1898 hold endpoints before repair, 8863 hold buffers
   [INFO RSZ-0094] Found 767 endpoints with setup violations.
   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The last line is the incremental route after the second setup repair, the
one that stopped R15's stage. The router wrote no congestion report for
that route, so its overflow is not known; the script of this run printed
"0 congested gcell edges" for it, which was wrong, and the script now says
that no report was written, and the Makefile points at ``GRT-0115`` in the
stage's log. The detailed route below is the judge of that congestion.

On global-route parasitics:

=============================== =========== =========== ===========
Figure                          before      after hold  end of
                                repair      repair      stage
=============================== =========== =========== ===========
Setup WNS at SS (ps)            -768.2      -248.7      -82.0
Setup TNS (ps)                  -553,852    -16,358     -4,314
Hold WNS at FF (ps)             -172.7      -172.7      -172.7
Hold TNS (ps)                   -284,950    -26,566     -26,599
=============================== =========== =========== ===========

blk's clocks on the routed guides at the end of the stage: registers 398.0
to 745.6 ps at SS (347.7 ps; 309.1 ps before the repairs, whose incremental
routes moved clock wires too), port registers -81.4 to +177.8 ps from the
mean at SS (rule 50), the SRAMs of banks 1 and 2 86 to 99 ps after their
bank's registers; 67 clock nets over twice their HPWL and 12 over three
times, the worst a trunk net of bank 1's result gate at 5.29 times.

blk: detailed route
===================

``make VARIANT=blk route_detail`` on the checkpoint above, 12 threads, up
to 64 iterations. It ended after its ninth pass with no marker:

======== ==================== =========== =========== ===========
Pass     Kind                 Markers     Wall time   Peak memory
======== ==================== =========== =========== ===========
0        optimization         65,399      48 min 9 s  36.7 GB
1        optimization         13,136      62 min 12 s 42.6 GB
2        optimization         10,560      48 min 56 s 42.6 GB
3        optimization         577         29 min 51 s 42.6 GB
4        optimization         104         10 min 19 s 42.6 GB
5        optimization         32          6 min 16 s  42.6 GB
6        guides tiles         19          1 min 22 s  42.6 GB
7        guides tiles         19          20 s        42.6 GB
8        stubborn tiles       0           3 min 5 s   42.6 GB
======== ==================== =========== =========== ===========

The stage took 3 h 32 min 28 s of wall time and 43.6 GB of peak resident
memory, and left 1,395,565 um of wire and 1,628,214 vias (base in R15:
2 h 44 min, 42.9 GB, 1,296,459 um, 1,462,295 vias). The first pass ran
beside the ECO route below for its first 30 minutes. The first pass left
21% more markers than base's (M2 end-of-line keep-out 16,869, M2 recheck
7,667, M2 shorts 4,093), and the later passes converged more slowly, as
blk's route has 8% more wire in the same outline. The congestion that the
last incremental global route left (``GRT-0115``) did not stop the router.

::

   [INFO DRT-0199]   Number of violations = 65399.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    874      0   1427      0    138      0     53      0
   EOL                  0   3073      0    710      0    693      0    127      0     32      0      4
   Metal Spacing      536   1321      0   2891      0   1974      0   1207      0    312      0     58
   Recheck             46   7667      0   5848      0   2855      0   1289      0    257      0     58
   Short                0   4093    193   1362     50   1513    208    944     24    333      2     11
   eolKeepOut           0  16869      0   2429      0   3137      0    594      0    175      0     12
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 35:50:46, elapsed time = 03:30:39, memory = 34912.53 (MB), peak = 42622.03 (MB)

.. image:: img/r16_blk_route_detail.jpg
   :width: 100%

blk: final stage, project checks, views
=======================================

``make VARIANT=blk gds`` took 4 min 4 s at 4.4 GB. The flow's extracted
timing of the final database: setup -94.0 ps at SS (TNS -7.68 ns), hold
-114.0 ps at FF (TNS -14.27 ns). The project's checks on the final
database and netlist:

=================================== =========================================
Check                               Result
=================================== =========================================
``make check_floorplan``            PASS: outline, 46.6% at the floorplan and
                                    57.0% placed, keep-out free (119,267
                                    routed nets read), 2,824 pins on their
                                    sides, 16 macros, 16 chains (longest
                                    1,168), layers M2 to M7, SLVT 19.3%
``make check_clocks``               FAIL: registers 366.4 to 664.0 ps at SS
                                    (297.6 ps), port registers up to 152.0 ps
                                    from the mean at SS and 83.3 ps at FF,
                                    bank 2's SRAMs 66 and 69 ps after their
                                    bank
``make check_rails``                PASS: at most 10.8 um between via stacks
``make scan_shift``                 PASS, 16 chains
``make reset_sim``                  PASS
``make compare_revisions``          REVISIONS MATCH against R15's base: 2,826
                                    pins, 2,985 pin shapes, 16 macros, one
                                    blockage and seven obstructions each, 0
                                    differences
``make views VARIANT=blk``          every view written
=================================== =========================================

blk: sign-off
=============

One full run, ``signoff run signoff/bir_slice.toml -D variant=blk -j 8
--record`` (2,439 s, 12.5 GB), its figures in ``runs/signoff.csv``:

::

   SIGNOFF FAIL bir_slice-blk (not signed off): 23 passed; failed: mutants; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================== =========================================================
Check               blk, R16
=================== =========================================================
routing, drc, lvs   pass
rtl, equiv,         pass
gatesim, bench
slack               setup -94.0 ps at SS (411 endpoints, TNS -7.68 ns); hold
                    -114.0 ps at FF (449), -110.1 ps at TT (387), -100.4 ps
                    at SS (114), the same in shift, worst on a scan hop of
                    bank 1's result registers; 10 clock pins under the
                    minimum pulse width at SS (-20.6 ps)
clocks              port registers up to 145.5 ps from the mean at SS (138 of
                    2,539 over 50 ps), 108.7 at TT, 87.2 at FF; clock slew at
                    TT up to 480.6 ps at 720 of 17,581 pins
electrical          434 slew misses at SS, 187 at TT, 205 at FF; worst 580 ps
ir                  VSS 3.69% (25.8 mV) at the core clock's root buffer
                    (119.4, 83.7 um); VDD 2.77%
mutants             21 of 30 caught (70%, bar 85%): failed, since no pending
                    row covered it; the row ``bir_slice-blk:mutants`` now
                    lists it
=================== =========================================================

blk's misses are base's, larger: the same clock-gate leaves from far
branch buffers (worst at bank 1's result registers, 480.6 ps of clock
slew), hold short on scan hops between registers whose routed clocks
differ, and the drop at the macro band's centre line, where blk's root
buffer stands. Its mutants are a testbench matter: the survivors lie
mostly in the blk-only split and merge units.

The detailed router's memory
============================

R15's detailed route peaked at 42.9 GB, most of the 47 GB of the machine,
which kept anything heavy from running beside it. Three probes on R15's
global-route checkpoint of base, each stopped early in the first pass:

====================================== ===================================
Probe                                  Memory in the first pass
====================================== ===================================
12 threads (R15's route)               4.0 GB at its start, 13.6 GB at 10%
                                       after 74 s: 130 MB/s
1 thread                               4.3 GB at its start, 5.7 GB after
                                       140 s: 10 MB/s
12 threads, jemalloc preloaded         27.5 GB about 9 minutes after start
12 threads, ``set_routing_layers``     13.6 GB at 10%, as without
M2-M7 before the router
====================================== ===================================

The memory grows with the work done, a thirteenth as fast on one thread
as on twelve, and another allocator does not keep it down, so it is data
that the router keeps for each piece of the block that it has routed
until its pass ends, not the threads' working sets nor fragmentation.
Fewer threads make the route slower, not smaller. blk's route grew the same
way (13.9 GB at 10%, 23.1 GB at 20%).

A swap file of 56 GB on the build disk now backs the machine (not part of
the repository). The kept data is cold: with blk's route and the ECO route
below side by side, 36 GB went to swap, and blk's first pass advanced by
10% in 7.5 minutes while the ECO route ran beside it (15 cores for 20
threads, and bursts of up to 150 MB/s of swap traffic), against 4.8
minutes once it had been stopped.
Two detailed routes side by side are therefore no gain, but a sign-off run
or a global route beside one is safe.

The ECO's route
===============

R15's ECO (``flow/eco.tcl``) repaired the routed base on extracted
parasitics and wrote the checkpoint ``5_3_eco_placed.odb``; its router ran
out of memory in the same session. In R16 the router ran on that
checkpoint in a session of its own, beside blk's route:

::

   [INFO DRT-0157] Number of guides:     1389646
   [INFO DRT-0184] Done with 609104 vertical wires in 9 frboxes and 456593 horizontal wires in 6 frboxes.
       Completing 10% with 0 violations.
       elapsed time = 00:05:28, memory = 21573.06 (MB).
       Completing 30% with 2161927 violations.
       elapsed time = 00:22:15, memory = 24954.79 (MB).

The track assignment took every net of the block, not the 1,582 that the
repairs touched, and the first pass found 2,161,927 markers by 30%: the
router laid new wires for every net over the wires that were still there.
With the incremental route's guides in the database, this OpenROAD's
router does not keep the routed nets. It was stopped. The ECO's route
(``flow/eco_route.tcl``, now a stage of its own) removes the wires of every
signal net and routes the block from the guides, a full detailed route of
about three hours; it has not run yet.

C11: register leaves of the clock tree (probe, base)
====================================================

All 55 clock nets whose registers broke sign-off's 60 ps clock slew rule at
TT on R15's routed base (461 pins) drive registers of clock gates' subtrees
(bank result and lookup gates) from a BUFx12 branch buffer that stands
where the subtree's branches meet: 44 of them reach registers 60 to 170 um
away, and ten such buffers stand in one column at x = 99.5 um, at the row
ends beside bank 2's SRAMs, which is also where VSS drops most. The flow's
clock repeaters (``flow/clock_wires.tcl``) left register leaves alone. In
C11 they also take registers farther than 40 um from their driver, in
clusters of 20 um with the last repeater at the cluster's centre. Run on
R15's placement of base in a build folder of its own (3 threads):

=================================== ============= =============
Figure (placement estimates)        R15 (C09)     C11
=================================== ============= =============
Repeaters after the tree            36            389
Repeaters after the balancing       89            138
Register clock slew at SS, worst    131.4 ps      56.1 ps
Register clock pins over 60 ps, SS  583           0
Registers' spread at SS             131 ps        167.3 ps
Port registers from the mean, SS    -40.7/+83.8   -25.1/+58.5
SRAM lead on its bank               all ahead     20 to 44 ps
Setup WNS after the tree            +9.5 ps       +12.5 ps
Hold WNS at FF before repair        -82.2 ps      -75.8 ps
=================================== ============= =============

On global-route parasitics (the stage of the previous commit, 3 threads,
13.6 minutes to the stop) the probe is worse than R15:

=================================== ============= =============
Figure (global route, before        R15           C11
repair)
=================================== ============= =============
Clock trunk nets                    741           1,015
Registers at SS                     440 to 636    435.8 to 944.8
Registers' spread at SS             196 ps        509.0 ps
Port registers from the mean, SS    -48.5/+65.1   -105.4/+111.9
Clock nets over 3x their HPWL       2             11
=================================== ============= =============

The root net ``clknet_0_core_clk`` ran 3.36 times its HPWL, and with it
the half of the tree beyond it: banks 1 and 4's SRAMs came 153 and 130 ps
ahead of their banks. The stage then stopped with ``GRT-0116`` in the
incremental route after the design repair (the probe's copy of the flow
did not yet allow congestion there). The repeaters cure the leaves, as the
estimates show, but they add 274 trunk nets in the channels and at the
seam rows between the SRAM rows (y = 83.2 to 83.8 um), where the tree
builder's branch buffers already stand, and the global router then
detours the upper nets. The change is not taken as it is, and it is not in the repository. It needs the
upper tree's nets held to a route of their own first (blk's root net in
R16 runs straight along that seam, on M2, M4 and M6, where R15's went
round the SRAM band), so that leaves and trunks stay what the tree was
balanced for.

A second probe routed C11's clock nets first, alone, and then the block
(``grt::add_net_to_route`` for the clock nets, ``global_route``, then the
same for the signal nets and ``global_route`` again; 3 threads). Alone, the
clock nets ran 1.10 times their HPWL on the trunks, with one net over three
times. The second call routed the clock nets again with the signals, since
the list of nets to route keeps the first call's nets, and left the trunks
at 1.15 times with 6 nets over three times; no overflow (M2 66.7%, M3
59.7%), 229 s in all. On its parasitics the registers spread from 380.9 to
757.0 ps at SS (376.0 ps), port registers -29.6 to +64.0 ps from the
mean, the SRAMs within 20.4 ps of one another and all ahead of their
banks; setup -591.9 ps and hold -156.6 ps before repair. The upper tree is
straighter than in C11's own route, but not held: a route of the clock
nets that the signals' route leaves alone is still to be found in this
router.
