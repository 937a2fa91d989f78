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
