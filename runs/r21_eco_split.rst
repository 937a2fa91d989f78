=====================================================================
R21 and R22: slew ECO by buffers on base's routed database
=====================================================================

R20's sign-off left 12 pins over the 320 ps slew limit, all behind SLVT
drivers (``signoff/pending``, electrical). R21 and R22 add the slew ECO
(``flow/eco_split.tcl``, ``flow/eco_split_apply.tcl``): one buffer on each
net with a pin within 2.5% of the limit, then a detailed route. R21 routes
only the changed nets; R22 routes the whole block again and is the new
flow (route_detail, eco_split, eco_vt, finish).

What the misses were
====================

Sign-off's own timer on R20's final database and its FF SPEF (a session
that reads the sign-off run's ``sta.tcl`` preamble):

- The 11 scan-enable pins at FF sit on one net of 87 scan enables of
  receive links 12 and 13 and transmit link 11, driven by ``wire21333``
  (BUFx24, SLVT) at (136, 28) um, the last of a chain of five BUFx24
  repeaters, each loaded with 58 to 79 pins (68 to 109 fF). Its input slew
  is 269.9 ps; swapping the five stages ahead of it to SLVT took the input
  slew to 267.0 ps and the worst scan enable from 326.39 to 326.37 ps. The
  FF corner is the worst because the scan enable's pin capacitance is
  1.20 fF at FF and 1.05 fF at SS (LVT flop).
- The scan input at SS (326.6 ps, rise) is a scan hop of 89 um from
  ``g_rx[5]...g_slot[4].fields[1]_reg/QN`` (SDFHx1, SLVT) to
  ``g_rx[3]...g_slot[3].fields[2]_reg/SI``: 25.5 fF of wire against 2.4 to
  3.2 fF of pins, so no swap of a load can mend it.

Both need a buffer.

The stage
=========

``eco_split.tcl`` reads the extraction (in a session that writes no
database, since R19 showed that a database written after an extraction
loses wire ends and vias), with scan_en and test_mode free, and lists the
pins over 312 ps (2.5% under the limit). For each net: the loads farther
from the driver than half of the farthest one move to a new buffer
(BUFx4f up to 8 loads, BUFx12f up to 24, BUFx24 above, all SLVT), placed
halfway between the driver and their centroid. It writes the insertions
to ``5_5_eco_split_edits.txt``. At 5% under the limit R20 had 157 pins
over, against the 12 that sign-off finds over the limit itself, so the
margin is 2.5%.

``eco_split_apply.tcl`` reads the routed database as the router wrote it,
starts an incremental global route, makes the insertions (checking that
each load pin is still on the named net), legalizes the new cells with
every other cell locked, removes the wires of every net whose pins
changed, ends the incremental route, and routes. It fails on a signal net
left without wires or on any router marker. ``make test_eco_split`` feeds
it an edit whose load pin is on another net (``tests/cases/``), and it must
stop.

R21: only the changed nets routed
=================================

On R20's database (R17's route with 528 Vt swaps): 33 pins over 312 ps on
9 nets, 9 buffers (the scan-enable net gets a BUFx24 with 44 of its 87
loads, seven scan hops and one output port's net a BUFx4f each), 0 pins
over 312 ps afterwards on the stage's view (new nets estimated from
placement). Legalizing moved the new cells 1.5 um at most. 18 nets had
changed pins.

Every other net kept its wires and lost its guides, so that the router
saw 545 guides on the 18 nets. Its passes (12 threads):

========= ========== ============ ============
Pass      Markers    Wall time    Memory
========= ========== ============ ============
0         1,704      18 min 9 s   42.0 GB peak
1         1,378      17 min 13 s  43.9 GB peak
========= ========== ============ ============

After pass 1, 1,370 of the 1,378 were metal spacing on M1 (545) and M2
(825), which pass 1 had not reduced (545 and 829 after pass 0). The
wires were those of R17's route (total length 1,246,668 um against
1,246,622 um there, where the router had ended with no marker), so the
router finds spacing markers among the wires that it keeps but may not
rip up. The run was stopped in pass 2. The R18 record's probe ``eco_inc``
(5.2 million markers) had routed the same way on ``5_3_eco_placed.odb``,
a database written after an extraction; R21's database was written by a
session without one, and still did not converge. Whether the 528 Vt
swaps of R20's database take part in those markers was not isolated.

R22: the block routed again
===========================

The default of ``eco_split_apply.tcl`` is now a full route from the
guides, and the stage runs on the detailed route (R17's), before the
Vt-swap ECO. On R17's routed database: 122 pins over 312 ps on 30 nets,
30 buffers (the scan-enable net as in R21, 20 scan hops and scan hold inputs, five nets into
output port buffers, a clock gate's enable, three data nets of 7 to 14
loads), 0 pins over 312 ps afterwards on the stage's view, setup -45.6 ps
(as before) and hold +5.8 ps on that view. Legalizing moved the new cells
17.4 um at most (64.5 um in all). 60 nets had changed pins.

The route (12 threads) ended with no marker after 8 passes (45,146,
8,092, 6,239, 277, 40, 21, 21, 0) in 1 h 32 min 37 s of routing, 1 h 34 min
13 s for the stage, at 43.4 GB. On its extraction setup was -40.3 ps and
hold +5.3 ps; the Vt-swap ECO then swapped 2 slew drivers and 457 cells of
setup paths (4 min 39 s, 5.1 GB): setup +5.5 ps, hold +5.3 ps on the
flow's view.

But 55 pins were over the slew limit after the route, all of them scan
enables or the input of a scan-enable repeater (``wire21457/A``): receive
link 7's ``pin_header`` registers up to 343.1 ps, and the others (receive
link 6, transmit links 6 and 7, bank 0's result registers) from 320.4 to
337.0 ps, in the flow's view at SS and FF. The route had moved the worst load slew of each net, between
R17's route and R22's (827 nets over 200 ps in both):

======================== ====== ================== ==============
Nets                     Count  Largest increase   Mean change
======================== ====== ================== ==============
16 loads or more         287    +90.4 ps           +0.3 ps
fewer than 16 loads      540    +35.3 ps           -1.9 ps
======================== ====== ================== ==============

The largest was a scan-enable net of 91 loads, from 252.7 to 343.1 ps. A
margin of 2.5% cannot cover that; the repeater nets of the scan enable (50
to 95 loads, a BUFx24 each) sit at 250 to 330 ps on R17's route, and
whichever of them the new route lengthens goes over. R22 was not signed
off: its finish stage, run by hand without ``FINISH_INPUT``, took the
detailed route (``5_2_route_detail.odb``) instead of the ECO's database,
and that sign-off run was stopped.

R23: thresholds from R22's drift
================================

``eco_split.tcl`` now splits every net of 16 loads or more whose worst
load slew is over 220 ps (320 ps less the 90.4 ps drift, rounded down),
and every other net over 285 ps (320 less 35.3). On R17's route that is
183 nets of 16 loads or more and 61 others, 244 buffers (65 BUFx4f, 45
BUFx12f, 134 BUFx24; 0 pins over 220 and 285 ps respectively on the
stage's view, setup -44.7 ps and hold +5.8 ps on it; 3 min 17 s, 3.9 GB).
Legalizing moved the new cells 18.7 um at most (661.5 um in all), and 488
nets had changed pins.

The full route (12 threads) ended with no marker after 8 passes (45,724,
7,708, 6,391, 303, 39, 40, 30, 0) in 1 h 45 min 15 s at 43.2 GB. On its
extraction setup was -43.6 ps (TNS -1,190.1 ps) and hold +4.5 ps. The
Vt-swap ECO swapped 1 slew driver and 467 cells of setup paths (4 min
47 s, 5.1 GB): setup +5.7 ps, hold +4.5 ps and no pin over the slew limit
on the flow's view, the same in the final stage's report (4 min 13 s,
4.0 GB; GDS 17 s).

.. image:: img/r23_final.jpg
   :width: 900

R23's final database of base.

blk: the global route on the current flow
=========================================

blk's global-route stage ran on the committed flow (``make VARIANT=blk
route_global``, 8 threads, 56 min 55 s, 5.9 GB) from its R17 clock trees.
It gave the figures of probe R18p exactly: 1,550 hold endpoints before
repair and 9,277 hold buffers, then setup -13.4 ps (TNS -87.8 ps) and hold
+12.3 ps, no overflow. Port registers are within -30.5/+41.3 ps of the
mean at SS and -19.5/+26.8 ps at FF (limit 50 ps), and every SRAM is
clocked 24.0 to 53.7 ps ahead of its bank. 15 clock nets are routed over
three times their HPWL (up to 4.37 times, 164 um for 38 um), against none
on base: they cross the macro pair of banks 3 and 4, where M6 alone
carries horizontal wires (R18 record). Its detailed route has not run:
one detailed route at a time fits in the machine's memory, and the
slew ECO of base took the machine.

R23: sign-off
=============

The full sign-off run on R23's final database (``-j 10``, 43 min 48 s,
11.4 GB) passed every check but one: electrical failed only on its
pending row, since nothing failed under it any more (every slew and
capacitance item passes in both modes at SS, TT and FF). The row was
removed and the run started again from the same database (``-j 12``):
**SIGNOFF PASS**, 29 checks passed, 5 not applicable (frozen, antenna,
rebuilt, levels, faults). On R23's final database the project's checks
pass too: ``check_floorplan`` (SLVT 15.5%, placed utilization 53.1%),
``check_rails``, ``scan_shift`` (16 chains, 247 s), ``reset_sim`` and
``check_clocks`` (port registers -29.4/+36.5 ps at SS), and the views
are written from it (10 min 45 s).

======================== ========================================== ==========
Item                     R23, extracted                              Limit
======================== ========================================== ==========
setup, SS / TT / FF      +5.7 / +163.5 / +224.7 ps (func)            >= 0
hold, SS / TT / FF       +22.2 / +14.9 / +2.4 ps (func and shift)    >= 0
data slew, worst         313.9 ps at SS (a scan input of bank 0),    320 ps
                         294.7 ps at FF, 280.8 ps at TT
clock slew at TT         59.98 ps, 0 of 17,037 clock pins over       60 ps
port registers, SS       33.3 ps from the mean, 0 of 2,540 over      50 ps
IR drop                  VSS 2.31%, VDD 1.79%                        3%
routing, drc, lvs        pass (0 opens of 108,496 signal nets)       --
======================== ========================================== ==========

Hold at FF (+2.4 ps, an input port to receive link 11) and clock slew at
TT (59.98 ps) pass with little to spare; R20 had +4.6 ps and 59.4 ps.
