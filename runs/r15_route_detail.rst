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
