===============================================================
R24 and R25: slew repaired at the global route (both revisions)
===============================================================

Each slew miss left after the detailed route costs the slew ECO
(``eco_split``) and a second full detailed route: 1 h 45 min at 43 GB in
R23, beside the first route's 1 h 47 min (R17). A release run of both
revisions then holds four full routes, one at a time, which does not fit
in about seven hours. R24 and R25 move the slew repair to the global
route, so that the routed block can end without a miss and the slew ECO
writes it unchanged. Both revisions were built from synthesis on a new
machine (8 threads, RTL of 5cb9c17), the two side by side.

R24: a slew margin in the design repairs
========================================

R17's route, repaired at the global route to the 320 ps limit itself, left
12 pins over the limit at sign-off (R20) and 157 within 5% of it. R24
(commit 6ab8029) runs both design repairs of the global-route stage
(``flow/route_global.tcl``) with ``-slew_margin 15``, that is to 272 ps,
and makes the slew ECO act only on a route with a pin over 312 ps
(``flow/eco_split.tcl``); with no edit, ``eco_split_apply.tcl`` writes the
routed database unchanged and runs no route.

Figures of the stage (the flow's timer on global-route parasitics, setup
at SS, hold at FF, functional mode):

============================== ================= ==================
Step                           base              blk
============================== ================= ==================
before repair, setup           -47.6 ps          -238.0 ps
before repair, hold            -56.3 ps          -114.9 ps
first design repair            35 nets, 67 bufs  228 nets, 425 bufs
hold endpoints, hold buffers   1,585, 6,685      1,543, 9,087
second design repair           9 nets, 16 bufs   57 nets, 100 bufs
after the second repair        0 pins over 320   36 pins over 320
end of stage, setup            +10.1 ps (TNS 0)  -16.0 ps (TNS -81)
end of stage, hold             +4.4 ps           +3.7 ps
end of stage, slew             0 pins over 320   20 pins over 320
============================== ================= ==================

Base ends clean. blk does not: after its second design repair, 36 pins
were over the limit, up to 602.6 ps (``output20717/A``), and 20 were left
at the end of the stage, up to 470.7 ps, the stage's own lines::

    g_rx[4].u_link_rx.g_slot[5].fields[35]_reg/SI  320.00  470.68 -150.68 (VIOLATED)
    _159618_/B1                           320.00  426.38 -106.38 (VIOLATED)
    g_rx[4].u_link_rx.g_slot[7].fields[52]_reg/QN  320.00  411.24  -91.24 (VIOLATED)
    hold27807/A                           320.00  384.09  -64.09 (VIOLATED)
    output20731/A                         320.00  354.41  -34.41 (VIOLATED)

A probe on the stage's database (``report_net`` and the stored guides)
found the cause in the nets' routes, not their drivers:

- ``net15007``: a BUFx3 repair buffer of placement at (219, 132) um drives
  eight AO22 inputs at (110 to 115, 118 to 120) um; 122.6 um of HPWL, 236
  guide boxes.
- ``_051240_``: a scan hop from an SDFHx1's QN at (71, 162) um to an SI at
  (127, 163) um, 58.1 um of HPWL, 167 guide boxes; ``_053814_`` (49.4 um,
  158 boxes) is the same.

The repair buffers such a net on its own Steiner estimate, and the
incremental route that follows puts the detour round blk's congestion back,
so the next estimate reads the miss again. The same congestion makes 15 of
blk's clock nets over three times their HPWL (``route_global_clock_nets``).

.. image:: img/r24_blk_route_usage.png

Routing-cell usage of R24's blk global route (``scripts/guide_usage.py``;
M2, M3, M4 above, M5, M6, M7 below, north up; blue empty, red full). M2 to
M4 are full over the band of receive links above the SRAM row and in the
channels between the SRAM pairs, where the nets above lie (y = 118 to
165 um on a die 168.75 um high).

blk's detailed route was started on R24 and stopped after six minutes,
since the global route had not ended clean: a route with 20 pins over the
limit would have needed the ECO's second full route.

R25: a split round at the end of the global route
=================================================

R25 (commit 4e92bff) ends the global-route stage with up to two rounds of
the slew ECO's split on global-route parasitics, in both modes: each net
with a pin over 272 ps gets one buffer (``split_nets`` in
``flow/eco_common.tcl``: the loads farther than half of the farthest one
move to a buffer halfway between the driver and their centroid), the new
cells are legalized, and the changed nets are routed again incrementally.
A split cuts the detoured wire in two wherever the route runs, where a
repair on the Steiner estimate does not see the detour.

Figures of the split rounds and of the stage's end (the same timer; both
revisions rebuilt with this stage, the stages before it unchanged):

============================== ================= ==================
Step                           base              blk
============================== ================= ==================
split round 1                  0 nets over 272   11 nets, 11 bufs
split round 2                  not run           2 nets, 2 bufs
end of stage, setup            +10.1 ps (TNS 0)  -26.4 ps (TNS -107)
end of stage, hold             +4.4 ps           +3.7 ps
end of stage, slew             0 pins over 320   0 pins over 320
port registers at SS           -24.0/+24.3 ps    -30.4/+41.3 ps
============================== ================= ==================

Base's stage found no net over 272 ps and its database is R24's. blk's
first round split the three scan-hop and register nets above, three
placement repair buffers with 8 to 14 loads 101 to 121 um away (one
BUFx12f, the rest BUFx4f), four bits of transmit queues that run 52 to
84 um to a single load at the south edge, and two nets of the result and
report buses; the second round split one of the first round's new nets
and one more queue bit. The stage then ends with no pin over the limit,
and its global route without overflow.

Setup at the end went from -16.0 ps (R24) to -26.4 ps (TNS -107.4 ps). Its
worst path, from ``g_bank[7].u_bank.fresh_reg`` to a bit of transmit link
8's queue, carries none of the new buffers; it is launched 80.1 ps later
than it is captured (504.4 against 424.3 ps of clock latency). The Vt-swap
ECO after the detailed route takes such misses (base R23: from -43.6 to
+5.7 ps).

The blk stage took about 6,400 s, beside base's (8 threads each).

What follows
============

The slew ECO's no-edit path (``eco_split_apply.tcl`` with an edit file
that holds only its header) ran on blk's R25 database standing in for a
routed one: it wrote the database unchanged and exited 0 in 92 s. It has
not run on a routed database yet.

Only one detailed route fits in memory at a time (43 GB). Base's detailed
route on R25 was started first, to be followed by its ECO chain (the slew
ECO, which now acts only on a pin over 312 ps, the Vt swaps, fill) and its
full sign-off; it had not ended when this record was written, and blk's
detailed route on R25 has not run.
