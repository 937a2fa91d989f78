==============================================================
R14: Global-route capacity and clock layers on C09
==============================================================

R12 and R13 had not finished their global routes after three to four
hours. R14 is a set of global routes of the same checkpoint (C09's
scan-hold database of base, and of blk where named), each in a build
folder of its own, that separates the three choices that R12 and R13 made
at once: the capacity withheld on M2 to M4, the layers of the clock nets,
and the spacing rule on the clock trunks. The choices are read from the
environment by the stage (``ROUTE_ADJUSTMENTS``, ``MIN_CLOCK_LAYER``,
``CLOCK_NDR``); the flow of the commit that adds this record has the
chosen values as its defaults. The logs were written through a terminal,
so that the router's iterations show as they happen, which the buffered
logs of R12 and R13 did not.

R12 and R13 at their stop
=========================

Both were stopped when the session that ran them ended. In the logs that
were flushed then:

=========== ============ ================================================
Run         Wall time    Where the router was
=========== ============ ================================================
R12, blk    4 h 37 min   extra iteration 41 of a second round of 50
R13, base   4 h 07 min   extra iteration 46 of a second round of 50
R13n, base  1 h 50 min   extra iteration 49 of the first round (no rule)
=========== ============ ================================================

After its first 50 extra iterations the router had taken the spacing rule
off the trunks to reduce congestion (``GRT-0273``, on hundreds of nets) and
started again. So neither finished, and neither would have without
overflow.

The variants
============

All on base, adjustments as withheld capacity per layer; "extra" counts
the router's overflow iterations after its first pass.

===== ========================== ========== ====== ============ ================= =============
Run   Adjustments M2/M3/M4/M5-7  Clock from Rule   Extra its.   Wall time (GRT)   Result
===== ========================== ========== ====== ============ ================= =============
R13   0.55/0.45/0.30/0.10        M6         on     96, stopped  4 h 07 min        not routed
R13n  0.55/0.45/0.30/0.10        M6         off    49, stopped  1 h 50 min        not routed
a     0.5/0.4/0.2/0.2            M2         on     48, stopped  111 min           not routed
b     0.5/0.4/0.2/0.2            M6         off    53, stopped  111 min           not routed
t     0.4/0.3/0.2/0.1            M6         on     29, stopped  36 min            not routed
c     0.4/0.3/0.2/0.1            M2         on     10           7 min 8 s         no overflow
d     0.4/0.3/0.2/0.1            M4         on     12           8 min 27 s        no overflow
===== ========================== ========== ====== ============ ================= =============

Variant d repeated as u, v and w (same inputs; 11 min 37 s to 11 min 55 s
with more runs beside them) and gave the same route. blk with d's settings
is in the table further down.

The capacity withheld on M2 and M3 is what decided the runtime: from 0.5
and 0.4 to 0.4 and 0.3 the router went from more than 37 extra iterations
to 10 or 12 (a, b against c, d). Clock nets held on M6 and M7 cost the
rest (t against d). The spacing rule did not decide it: b, without it, was
no faster than a, and R13n reached the end of its first round as R13 did.
R10, on the earlier grid with 0.5/0.4/0.2, had needed 29 extra iterations
and 78 minutes; the keep-out, its halo and the new straps withhold more of
M2 to M5 now, which is why the same values no longer converge.

Variant d's final report:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              576735        382246           66.28%             0 /  0 /  0
   M3              992858        586422           59.06%             0 /  0 /  0
   M4              824714        427936           51.89%             0 /  0 /  0
   M5             1033584        362714           35.09%             0 /  0 /  0
   M6              879720        342218           38.90%             0 /  0 /  0
   M7             1016155        106414           10.47%             0 /  0 /  0
   Total          5323766       2207950           41.47%             0 /  0 /  0

Clocks on the route
===================

On global-route parasitics, before the port-register trim and repair
(``scripts/clock_report.tcl``, ``scripts/clock_detours.tcl``):

======================================= ============ =========== ===========
Figure                                  R10          c (M2)      d (M4)
======================================= ============ =========== ===========
Registers at SS (ps)                    437 to 791   399 to 679  440 to 636
Register spread SS / FF (ps)            354 / 247    280 / 227   196 / 172
Port registers from the mean, SS (ps)   -97.0/+169.5 -48.4/+77.4  -48.5/+65.2
Port registers from the mean, FF (ps)   --           -28.6/+54.9 -31.2/+30.6
SRAMs over the 80 ps lead               --           4           2
Clock nets over 2x / 3x their HPWL      70 / 7       39 / 5      39 / 2
======================================= ============ =========== ===========

Trunks from M4 give the smallest spread measured on routed clocks in this
project so far (196 ps against R10's 354 ps), and every port register is
within the rule at FF. At SS the late side is still 15 ps over the 50 ps
rule, and two SRAMs of bank 0 lead their bank by 81.2 and 81.8 ps.

The port-register trim
======================

The trim (``flow/clock_trim.tcl``) did not run to its end on this route.
Its first form inserted buffers and moved branches in one incremental
route and stopped with ``EST-0104 inconsistent parasitics state``: the
resizer's commands refuse to start while a net has lost its parasitics
since the last estimate, and the moves had just cut some. Its second form
moves branches first, in an incremental route of its own, estimates
again, and only then inserts buffers. That incremental route ended with
congestion (``GRT-0116`` without ``-allow_congestion``, ``GRT-0115`` with
it), and the next insert_buffer stopped with ``EST-0104`` again: the nets
left unrouted had no parasitics. The route that goes on to repair and
detailed routing (w) therefore runs without the trim (``CLOCK_TRIM=0``),
and the late port registers stay as above. Why an incremental route of a
few moved clock nets ends with overflow that the full route did not have
is not yet found.

Repair on the route (base)
==========================

Run x is variant d with ``CLOCK_TRIM=0`` and hold repaired on placement
estimates (``HOLD_PARASITICS=placement``), the defaults of the flow of the
commit that adds this record. Run w, the same with hold repaired on
global-route parasitics, was stopped after 70 minutes in its hold repair:
every hold buffer made the router route its nets again (a stack taken
then: ``rsz::RepairHold::makeHoldDelay``, ``est::updateParasitics``,
``grt::GlobalRouter::updateDirtyRoutes``, ``FastRouteCore::run``), and it
printed no progress row after its first. blk's stage (the same settings
as w) was stopped in its hold repair for the same reason, after its setup
repair had reached -57.1 ps with the 10 ps margin.

Stage of run x: 2,037 s wall time, 4.7 GB peak, 8 threads.

::

   [INFO RSZ-0034] Found 281 slew violations.
   [INFO RSZ-0038] Inserted 464 buffers in 281 nets.
   [INFO RSZ-0094] Found 525 endpoints with setup violations.
       final |  0 |  430 |  21 |  0 |  16 | +0.0% |  7.538 | -363754.6 |  0.0 |  7 | ...
   [WARNING RSZ-0062] Unable to repair all setup violations.
   route_global: hold repaired on placement parasitics
   [INFO RSZ-0046] Found 4066 endpoints with hold violations.
   route_global: 1710 hold endpoints before repair, 7849 hold buffers

On global-route parasitics at the end of the stage, against R10 (C07's
tree, same RTL):

=================================== ============= =============
Figure                              R10           R14 (x)
=================================== ============= =============
Setup WNS at SS (ps)                -417.3        -69.2
Setup TNS (ps)                      -68,453       -736
Hold WNS at FF (ps)                 -146.5        -117.0
Hold TNS (ps)                       -191,624      -38,247
Registers at SS (ps)                438 to 756    440 to 636
Port registers from the mean (ps)   -95.3/+170.0  -48.5/+65.1
SRAMs over the 80 ps lead           --            2 (81.2, 81.7)
=================================== ============= =============

Setup met its margin (+7.5 ps) after the setup repair; the hold buffers,
placed against estimated arrivals, then cost it 77 ps on the routed
clocks, and hold is still 117 ps short at FF, where the routed clocks
differ most from the estimate. Both are for the ECO on the routed
database, whose route must run where the global router holds its routes
(``eco_route`` in the pending list). A detailed route of this database
with one pass of the router was started, but the machine that ran it was
replaced before it ended, with every build folder; the flow of the commit
that adds this record builds the same stages again from synthesis.

blk
===

blk with variant d's settings (``CLOCK_TRIM=0``) routed without overflow
after 12 extra iterations in 16 minutes (M2 68.0%, M3 60.9%, M4 56.4%,
M7 15.0%). Its clocks are far worse than base's:

======================================= =========== ===========
Figure                                  base (d)    blk
======================================= =========== ===========
Registers at SS (ps)                    440 to 636  451 to 912
Register spread SS / FF (ps)            196 / 172   461 / 361
Port registers from the mean, SS (ps)   -48.5/+65.2 -107.2/+134.6
Port registers from the mean, FF (ps)   -31.2/+30.6 -67.1/+86.8
SRAMs over the 80 ps lead               2           6 (3 banks)
SRAMs behind their bank                 0           4 (banks 5, 7)
Clock nets over 2x / 3x their HPWL      39 / 2      66 / 14
Setup WNS at SS before repair (ps)      -416.2      -555.0
Hold WNS at FF before repair (ps)       -128.8      -274.7
======================================= =========== ===========

Its worst clock detours are the root net of the core clock
(``clknet_0_core_clk``: 264 um of guide for 61 um of HPWL, 4.3 times),
the first repeater level and the trunks of bank 1's result clocks, 4 to 6
times their HPWL. A root that late puts every register behind it late,
which is the 912 ps. blk's M4 to M7 carry 4 to 5 points more than base's,
and the router still sends clock trunks round congested places while it
removes overflow, as R11 found on R10. Clock nets routed before the
signals, as R11 did once by hand, are the fix to try next; the stage has
no such step yet.
