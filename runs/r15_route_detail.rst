============================================================================
R15: base from synthesis, global route with setup after hold, detailed route
============================================================================

R15 builds base and blk from synthesis with the flow of the commit that
adds this record (RTL 5cb9c17), on a machine that replaced the one of R14,
whose build folders were lost with it. Eight threads in every stage but the
detailed route (twelve). The machine is faster than R14's: the stages up
to the end of the global-route stage took 43 minutes, where C09 and R14's
run x took about 96 (blk's synthesis, which base reused, counted in).

The flow differs from R14's run x in one step: after the hold repair, the
global-route stage repairs setup once more on global-route parasitics
(``flow/route_global.tcl``), since R14's hold buffers, placed against
estimated arrivals, had cost setup 77 ps on the routed clocks.

Stages up to the global route (base)
====================================

Wall times from the checkpoints' and logs' times, 8 threads; peak memory
was not recorded for these stages in this run.

=========================== ============
Stage                       Wall time
=========================== ============
Synthesis                   206 s
Floorplan, grid, scan       77 s
Global placement            267 s
Detailed placement          84 s
Clock trees                 140 s
Balancing, repair, finish   599 s
Scan hold                   113 s
Global-route stage          1,117 s
=========================== ============

The placement (setup +2.9 ps on estimates) and the clock trees came out as
in C09: the same balancing passes (mean 439.0 ps after pass 4), setup
+9.5 ps and hold -82.2 ps after the tree. The global route is R14's
variant d to the iteration: 12 extra iterations, no overflow, 5 min 13 s,
the same clock figures.

Global-route stage (base)
=========================

::

   route_global: 741 clock trunk nets, clock nets on M4 to M7, spacing rule on, adjustments M2 0.4 M3 0.3 M4 0.2 M5-M7 0.1
   [INFO RSZ-0038] Inserted 464 buffers in 281 nets.
   [INFO RSZ-0094] Found 525 endpoints with setup violations.
   route_global: 1710 hold endpoints before repair, 7849 hold buffers
   [INFO RSZ-0094] Found 66 endpoints with setup violations.
       final |  4 |  156 |  25 |  1 |  7 | +0.0% | 10.778 | ...
   [INFO RSZ-0059] Removed 4 buffers.
   [INFO RSZ-0045] Inserted 25 buffers, 1 to split loads.

On global-route parasitics:

=============================== =========== =========== ===========
Figure                          before      after hold  end of
                                repair      repair      stage
=============================== =========== =========== ===========
Setup WNS at SS (ps)            -416.2      -69.2       +9.9
Setup TNS (ps)                  -162,160    -736        0
Hold WNS at FF (ps)             -128.8      -117.0      -117.0
Hold TNS (ps)                   -92,389     -38,247     -38,305
=============================== =========== =========== ===========

The setup repair after the hold repair brought setup back to +9.9 ps
without touching hold. Hold stays 117 ps short at FF: the repair on
placement estimates does not see the routed clocks. The worst hold paths
are scan hops between result registers of one bank whose clocks arrive
270 and 449 ps at FF (``g_bank[0]...g_result[1].stored[59]`` to
``stored[2]``): the chain order follows the tree's branches as estimated,
and the routed tree has put the capturing branch 180 ps later.

The clocks at the end of the stage: registers 440 to 636 ps at SS
(195.8 ps), port registers up to 65.1 ps from the mean at SS (rule 50),
bank 0's SRAMs 81.2 and 81.7 ps ahead of their bank (limit 80). 33 pins
over the 320 ps slew limit at SS, 13 of them clock pins of bank 0's result
registers (518 ps) on ``clknet_3_5_0_g_bank[0].u_bank.g_result[1].result_clock``,
a branch net of 14 pins over 85 um of HPWL that the global route lays
over 223 um.

blk
===

blk's stage ran the same script. Its global route took 8 min 18 s (14
extra iterations, no overflow; M2 68.0%, M3 60.8%, M4 56.4%). Its clocks
on the route: registers 450 to 759 ps at SS (309 ps), port registers up to
139.1 ps from the mean, bank 4's SRAMs 121 and 123 ps ahead of their bank,
SRAMs of banks 1, 2 and 5 up to 57 ps behind theirs; 69 clock nets over
twice their HPWL and 13 over three times.

=============================== =========== =========== ===========
Figure                          before      after hold  after
                                repair      repair      setup
=============================== =========== =========== ===========
Setup WNS at SS (ps)            -768.2      -248.7      -78.5 (resizer)
Hold WNS at FF (ps)             -172.7      -172.7      --
Hold buffers                    --          8,863       --
=============================== =========== =========== ===========

The stage then stopped: the incremental route after the second setup
repair ended with congestion (``GRT-0116``), so blk has no global-route
checkpoint from R15. Its root clock net is the cause of most of its
spread: ``clknet_0_core_clk`` joins a root buffer at (119.0, 83.7) um to
two buffers at x = 99.5 and 160.5 um in the same row, in the middle of
the macro band, and its guides leave on M5 southwards to y = 24 um, run
along the south band on M4 and come back: 248 um for 61 um of HPWL. Above
the SRAM columns only M6 runs east and west for the clock nets (the SRAMs
block M1 to M4), and the route never used M6 for this net.

Probes of the clock routes (blk and base)
=========================================

Three changes to the global route of the clock nets were tried on the
scan-hold checkpoints of R15, each in a build folder of its own (4
threads), and judged by the clock nets' guides against their HPWL:

======================================= ========== ========= ============================
Probe                                   over 2x    over 3x   Result
======================================= ========== ========= ============================
blk as routed by the stage              69         13        root net 4.06x its HPWL
blk, ``-critical_nets_percentage 10``   69         13        the same route: the option
                                                             ranks nets by data slack,
                                                             and no clock net is among
                                                             them
blk, ``-use_cugr``                      62         5         29 s, but 42,750 of wire
                                                             overflow; setup -648.9 ps,
                                                             hold -241.4 ps before repair
base, clock nets alone (signals held)   38         1         31 s; trunks 1.13 and leaves
                                                             1.38 times their HPWL,
                                                             against 1.16 and 1.40 in the
                                                             full route
======================================= ========== ========= ============================

On base the full route leaves the clock nets almost as direct as a route of
the clock nets alone, so the spread of base's registers on routed wires
comes from the tree as built, not from detours. A detailed route of the
clock nets alone, to fix them before the signals are routed, grew to
21.8 GB by 30% of its first pass on 4 threads and was stopped to leave
memory for the detailed route of base; it is not a cheap step in this
router.

A fourth probe changed the tree itself (base, ``C10`` in the build folder
of its own, 3 threads): leaf clusters of at most 30 um instead of 50, and
``-balance_levels``, the tree builder's balancing of levels across the
clock-gate subtrees. This
OpenROAD declares the option obsolete (``CTS-0132``) and ignores it. The
smaller diameter made 316 leaf buffers instead of 311, so the cluster size
of 20, not the diameter, bounds most leaves. On placement estimates after
the balancing passes, the registers spread over 149.4 ps at SS instead of
131.1, hold before repair read -120.4 ps instead of -82.2, and an SRAM of
bank 7 came 6.8 ps after its bank. Its global route was stopped to leave
memory to the detailed route of base, and the change is not taken.

Detailed route (base)
=====================

``make route_detail`` on the global-route checkpoint above, 12 threads,
the router's default of up to 64 iterations (``ROUTE_END_ITER``). It ended
after its eighth iteration with no marker, the first route of this project
to do so (R08 was stopped after two passes with 10,568):

======== ==================== =========== =========== ===========
Pass     Kind                 Markers     Wall time   Peak memory
======== ==================== =========== =========== ===========
0        optimization         54,066      32 min 39 s 36.7 GB
1        optimization         9,337       49 min 46 s 41.9 GB
2        optimization         7,329       35 min 59 s 41.9 GB
3        optimization         293         18 min 47 s 41.9 GB
4        optimization         56          6 min 13 s  41.9 GB
5        guides tiles         18          16 min 48 s 41.9 GB
6        guides tiles         18          15 s        41.9 GB
7        stubborn tiles       0           2 min 12 s  41.9 GB
======== ==================== =========== =========== ===========

The stage took 2 h 44 min 17 s of wall time (``/usr/bin/time``) and 42.9 GB
of peak resident memory, and left 1,296,459 um of wire and 1,462,295 vias.
``check_antennas`` finds nothing, since ASAP7's technology LEF has no
antenna rules. Pass 5 ran on one core for 16 minutes (17 minutes of CPU
time), on the few workers that still held markers.

The first pass left as many markers as R08's (54,066 against 54,111), with
the same mix: M2 end-of-line keep-out 14,925, M2 recheck 6,909, M3 recheck
5,026, M2 shorts 3,441. So the capacity withheld at the global route did
not change what the router's first pass meets at the pins, but the later
passes converged where R08's second pass had left 10,568: pass 1 reached
9,337 and pass 3 fell to 293. The markers of the first passes were not
written to a file (the report is written every eighth pass and at the
end), so where they lay is not mapped here.

::

   [INFO DRT-0199]   Number of violations = 54066.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0    646      0   1096      0    140      0     88      0
   EOL                  0      0   2688      0    541      0    491      0    107      0     55      0     17
   Metal Spacing      434      0   1139      0   2454      0   1432      0    959      0    253      0     64
   Recheck             47      0   6909      0   5026      0   1956      0    627      0     97      0     14
   Short                0      2   3441    137   1071     33   1050    165    776     21    383      6     26
   eolKeepOut           0      0  14925      0   1835      0   2149      0    498      0    217      0     51
   ...
   [INFO DRT-0199]   Number of violations = 0.

Finish and sign-off (base)
==========================

``make gds`` (fill, extraction, final database, GDS) took 3 min 26 s at
4.1 GB, and the flow's own extracted timing read setup -47.0 ps at SS and
hold -61.5 ps at FF. The layout (``make image``):

.. image:: img/r15_route_detail.jpg

One full ``signoff run`` of the final database, ``-j 8``, recorded with
``--record`` into ``runs/signoff.csv``; it took 38 minutes:

::

   PASS  placement, size, structure, grid, design, macros, bench, crossings,
         equiv, coverage, parasitics, corners, power, gatesim, rtl, mutants,
         exceptions, constrained, sdc, goals, lock
   FAIL  lvs          7 of 8 items passed
           fail pending/*: nothing fails under the pending row bir_slice:lvs: remove the row
   FAIL  drc          3 of 4 items passed
           fail pending/*: nothing fails under the pending row bir_slice:drc: remove the row
   FAIL  routing      5 of 6 items passed
           fail pending/*: nothing fails under the pending row bir_slice:routing: remove the row
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 280 pins over; worst output20276/A 0.4554 ns (at most 0.32)
           fail slew/func/TT: 87 pins over; worst _142776_/A 0.383 ns (at most 0.32)
           fail slew/func/FF: 143 pins over; worst _151382_/B1 0.3585 ns (at most 0.32)
   OPEN  slack        31 of 39 items passed
           fail setup/func/SS: -0.046994 ns, g_rx[15].u_link_rx.preference[2]_reg/QN to g_arb[2].u_arb.grant[4]_reg/D; 36 of 35438 endpoints miss
           fail output_setup/func/SS: -0.002179 ns, u_core_reset.stage_2_reg/QN to dev_out_valid[4]
           fail hold/func/SS: -0.045844 ns, ...g_result[0].stored[24]_reg/QN to ...g_result[2].stored[22]_reg/SI; 8 of 35436 endpoints miss
           fail hold/func/TT: -0.056864 ns; 190 of 35436 endpoints miss
           fail hold/func/FF: -0.061519 ns; 1991 of 35436 endpoints miss, by 12.78 ns in all
   OPEN  ir           1 of 2 items passed
           fail drop/VSS: 3.1114 % (at most 3), 21.8 mV at delaybuf_31_core_clk (99.954, 83.7)
   OPEN  clocks       13 of 16 items passed
           fail port_skew/func/SS/core_clk: 0.063524 ns (at most 0.05); 12 of 2535 port registers over
           fail slew/func/TT: 342.9 ps (at most 60), g_bank[0].u_bank.g_result[1].stored[10]_reg/CLK; 461 of 17037 pins over
   SIGNOFF FAIL bir_slice-base (not signed off): 21 passed; failed: routing, drc, lvs; open: ir, slack, clocks, electrical

The verdict is FAIL only because the pending rows of routing, drc and lvs,
kept from R08, had nothing left to excuse: every other item of those
checks passed (drc on 89 of the die's 442 windows, as sign-off draws
them). The rows are removed with this record. Against R08:

=================================== ================ ================
Figure                              R08              R15
=================================== ================ ================
Router markers at the end           10,568 (stopped) 0
Setup WNS at SS (ps)                -190.2           -47.0
Setup endpoints missing             1,145            36
Hold WNS at FF (ps)                 -138.2           -61.5
Hold endpoints missing at FF        1,126            1,991
Slew misses at SS (data pins)       667 (801 ps)     280 (455 ps)
Port registers from the mean (ps)   97.0             63.5
Clock pins over 60 ps at TT         375 (394 ps)     461 (342.9 ps)
IR drop VSS / VDD                   4.0% / 1.07%     3.11% / 2.86%
Wire length (um)                    1,320,730        1,296,460
=================================== ================ ================

The hold misses are scan hops between flops whose routed clocks differ
(the worst, ``stored[24]`` to ``stored[22]`` of bank 1's results), as at
the global route. The clock-slew misses sit on branch nets that drive
registers over long spans, such as the 14-pin net of bank 0's
``g_result[1]`` with 85 um of HPWL. The IR drop peaks at 11 pins of one
row end, at x = 99.4 to 100.0 um beside an SRAM column's halo, on the
macro band's centre line (y = 83.7 um), where the core clock's first
BUFx12 buffers and delay buffers are placed together; VDD's worst pin is
at the same place. The grid's M5 straps every 10.8 um (R08: 5.4 um) used
most of the VDD budget, which the pitch was derived from; the rest is
this cluster of clock drivers.

ECO on the routed database (base)
=================================

``make eco`` ran ``flow/eco.tcl`` on the detailed route, in one session:
extraction read into both corners (setup -47.0 ps, hold -61.5 ps, as
sign-off read them), repair inside an incremental global route, the
touched nets' wires removed, and the detailed route of the same session.

::

   [INFO RSZ-0034] Found 60 slew violations.
   [INFO RSZ-0038] Inserted 65 buffers in 60 nets.
   [INFO RSZ-0094] Found 37 endpoints with setup violations.
       final |  0 |  16 |  0 |  0 |  3 | +0.0% |  0.042 | ...
   [INFO RSZ-0046] Found 3004 endpoints with hold violations.
       final |  0 | 1735 |  0 | +0.5% |  5.005 |  0.000 | g_rx[3].u_link_rx.g_slot[6].fields[8]_reg/D
   eco: 1820 new or resized cells legalized, 108095 locked
   eco: routed wires of 1582 touched nets removed

On the resizer's figures (repaired nets estimated until they are routed)
the round met setup and hold with the 5 ps hold margin, with 1,735 hold
buffers, a quarter of what the global route had placed on estimates. The
incremental global route started in this session from the database's
guides without the ``GRT-0228`` that R11 met, and ended without
congestion. The detailed route of the same session did not end: the
system stopped it for memory (``Out of memory: Killed process ...
openroad.bin ... anon-rss:48990872kB``) 20% into its first pass, 17 min
40 s after the stage started. The timer, both corners' extracted
parasitics and the router together need more than this machine's 47 GB.

A router started alone from the checkpoint that the session had written
before it (``5_3_eco_placed.odb``, 8 threads, the main route's settings)
did not run short of guides as R08's had: it reached its first pass in
about a minute at 4.9 GB. But it grew to 21.6 GB after 4 min 32 s and to
39.3 GB after 10 min 5 s, at 20% of its first pass, faster than the main
route had (22.4 GB at 20%), and at that pace the pass would have taken
about an hour and more memory than was free; it was stopped so that this
record could land. Both forms keep every routed wire of the block in the
router's workers, so the ECO's route costs what a full route costs. The
ECO therefore has no routed result, and sign-off's figures above are those
of the detailed route without it. Ways to try next: fewer threads for the
ECO's router, which hold fewer workers' copies at once, and the router's
own limit on the region it works on.

The project's checks on the final database
==========================================

``make check_floorplan``, ``make check_clocks`` and ``make check_rails``
with ``CHECK_ODB`` on R15's final database:

::

   PASS outline, utilization (43.7% at the floorplan, 53.3% placed), keep-out
        (0 shapes of 109,547 routed nets), pins (2,824 of 2,824), macros,
        scan (16 chains, 17,033 flops, longest 1,131), layers, vt (SLVT 15.3%)
   FAIL core_clk port registers reach 66.7 ps from the mean at slow
        (-40.5/+66.7 ps at SS, -26.1/+29.2 ps at FF; every SRAM 13.6 to
        63.5 ps ahead of its bank)
   PASS VDD 953 rails; longest stretch without a via stack 10.8 um (at most 21.6)
   PASS VSS 953 rails; longest stretch without a via stack 10.8 um (at most 21.6)

The floorplan check's scan item first failed on this database ("chain 0
broken at g_rx[8].u_link_rx.pin_class_reg"): it read the chains in their
order of stitching, not in the order along the clock tree that the tree
stage gives them, and it followed plain buffers but not the hold buffers
(HB*) in front of scan inputs. It now reads ``scan_chains_ordered.txt``
for a database given by ``CHECK_ODB`` where that file exists, and follows
hold buffers too; with that, the item passes as above. ``make scan_shift``
and ``make reset_sim`` were not run on R15's netlist.
