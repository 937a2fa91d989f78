======================================================================
R26: base routed on the current flow; blk's route stopped at its start
======================================================================

R25 built both revisions to their global routes on the current flow
(slew margin and split rounds). R26 takes them on: blk's detailed route
stopped one minute in, on two clock-trim buffers that had lost their
loads, and was built to its global route again with the fix; base's
detailed route ran on R25's global route and ended with no marker, and its
ECO chain started.

blk: the detailed route stops on two unloaded trim buffers
==========================================================

``make VARIANT=blk route_detail`` on R25's global route stopped after
one minute, in the router's guide preparation, with the router's own
lines::

    [ERROR DRT-0222] Pin clock_trim_1_822795/Y is not visited by any guide
    [ERROR DRT-0222] Pin clock_trim_1_2222809/Y is not visited by any guide

A probe of the database found that each of the two BUFx4 drives a net
with no load: the net's only terminal is the buffer's output. Three more
trim buffers were in the same state, without guides, so the router let
them pass. Base's R25 database has none.

Cause: the port-register trim (``flow/clock_trim.tcl``) works in rounds.
An early branch gets trim buffers in front of its clock gate or leaf
buffer; a late one is moved to an earlier tree buffer. A branch that was
delayed in one round and came out late in a later one was moved, and its
trim buffers stayed behind without a load. The trim removes the unloaded
clock buffers that a move leaves (``trim_drop_unloaded``), but it matched
only the tree builder's names (``clkbuf``, ``delaybuf``) and not its own
(``clock_trim_``). blk's trim ran four rounds (47 buffers); base's left no
such buffer.

Fix (commit e4a71c9):

- ``trim_drop_unloaded`` also takes the trim's own buffers, up their chain.
- The global-route stage ends with a test that no signal net has a single
  pin (``lone_pin_nets`` in ``flow/eco_common.tcl``) and stops before it
  writes its database if one has. ``make check_lone_pins`` makes the same
  test on a written database (``CHECK_ODB``), and ``make
  test_check_lone_pins`` runs its failing case (every load of one cell
  output disconnected on the global placement); both run in CI.

The check on R25's databases (a copy of blk's, kept before its stage ran
again)::

    check_lone_pins: PASS, no signal net with a single pin in build/flow/base/5_1_route_global.odb
    check_lone_pins: FAIL, 5 nets with a single pin in .../blk_r25_route_global.odb:
      clock_trim_1_822795/Y (net clock_trim_1_8_net21887, CLOCK, 9 guides)
      clock_trim_1_1022797/Y (net clock_trim_1_10_net21889, CLOCK, 0 guides)
      clock_trim_1_1822805/Y (net clock_trim_1_18_net21897, CLOCK, 0 guides)
      clock_trim_1_2222809/Y (net clock_trim_1_22_net21901, CLOCK, 11 guides)
      clock_trim_2_3322820/Y (net clock_trim_2_33_net21912, CLOCK, 0 guides)

and its failing case, on CI's global placement::

    check_lone_pins: FAIL, 1 nets with a single pin in build/flow/tests/lone_pin.odb:
      _084519_/Y (net _000010_, SIGNAL, 0 guides)
    check_lone_pins failed the bad case as it must

The change leaves base as it was: nothing else in the stage removes a
clock buffer (the resizer's repairs leave clock nets alone), and base's R25
database has no net with a single pin, so none of its trim buffers was
left without a load in any round, and the new test passes on it. Base's detailed route below therefore runs on
R25's global route as the current flow builds it.

base: detailed route on R25's global route
==========================================

``make VARIANT=base route_detail`` on R25's global route (12 threads, up
to 64 iterations). blk's global-route stage (below) ran beside it from
its second pass on (8 threads, 6.0 GB). It ended after its eighth pass
with no marker:

======== ==================== =========== ===========
Pass     Kind                 Markers     Wall time
======== ==================== =========== ===========
0        optimization         46,283      49 min 4 s
1        optimization         8,239       70 min 49 s
2        optimization         6,064       45 min 5 s
3        optimization         272         23 min 18 s
4        optimization         30          6 min 26 s
5        guides tiles         35          4 min 18 s
6        guides tiles         25          4 min 45 s
7        stubborn tiles       0           13 min 24 s
======== ==================== =========== ===========

The router's own totals::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 37:36:05, elapsed time = 03:37:20, memory = 33798.28 (MB), peak = 41421.00 (MB)
    Total wire length = 1250535 um.
    Total number of vias = 1388836.

That is 3 h 37 min at 41.4 GB of peak (the router's figure), against 1 h
47 min for R17's route and 2 h 44 min for R15's. Its first pass left fewer
markers than R15's (54,066) but took 49 minutes against 33; the second and
third passes took most of the difference. Whether blk's stage beside it
slowed it was not measured apart (no swap was used, and the two asked for
about 13.5 of the 15 cores).

.. image:: img/r26_base_route_detail.jpg
   :width: 100%

Base's routed database (``5_2_route_detail.odb``): cells, macros and
routed wires on M2 to M7 (``flow/final_image.tcl`` with
``IMAGE_DB=5_2_route_detail.odb``).

base: the slew margin did not hold through the route
====================================================

The ECO chain (``make VARIANT=base gds``) started with the slew ECO's
decisions on the router's extraction, in both modes at both corners::

    eco_split: 83 pins over 312 ps
    eco_split: 451 pins over 285 ps and 5714 over 220 ps before
    eco_split: 221 nets to split
    eco_split: 221 buffers; after them 0 pins over 320 ps, 0 over 285 ps, 0 on nets of 16 loads or more over 220 ps

So the global route's repair to 272 ps (R24) did not leave the routed
block under 312 ps, and the slew ECO acted. The nets are long ones to few
loads: output-port buffers 104 to 127 um from their driver, scan hops of
75 to 105 um, and repair buffers of placement with 8 loads 130 to 156 um
away (``net15438``, ``net14863``).

A probe compared, for the 314 pins over 285 ps in the router's extraction
at SS (both modes), the slew that the global route's parasitics gave
(the SPEF that the stage writes after its hold repair, which holds each of
those nets) with the extracted one: the extracted slew was 1.31 times the
estimate on average, and up to 1.67 times (``output20240/A``: 245.0 ps
estimated, 410.1 ps extracted). The nets' capacitance grew as much:

============== ========= ================ ================
Net            HPWL      global route     extracted
============== ========= ================ ================
net20240       103.9 um  18.8 fF          30.4 fF
net20254       126.6 um  23.2 fF          35.7 fF
net15438       130.5 um  30.1 fF          36.5 fF
_027507_       96.9 um   18.1 fF          23.4 fF
net14863       156.4 um  36.1 fF          40.9 fF
_059533_       105.0 um  18.6 fF          24.0 fF
============== ========= ================ ================

A 15% margin covers the average drift of R17's route but not these long
nets, whose capacitance grows by 14 to 61% from the global route to the
extraction. Whether the growth is in the wires' length (detours of the
detailed route) or in their capacitance per micron (coupling, layers) was
not measured apart. The slew ECO's estimate after its 221 buffers: setup
-30.3 ps at SS (TNS -593.5 ps), hold +2.9 ps at FF, functional mode.

The slew ECO's full route of the 221 buffers (``eco_split_apply.tcl``,
12 threads) then started; its first pass left 46,230 markers. It had not
ended when this record was written, and the stop that lands this record
ends it. Base's hand-off database therefore stays R23's, and base has not
been signed off on the current flow.

blk: global route again with the fix (R26)
==========================================

``make VARIANT=blk route_global`` (commit e4a71c9; 8 threads; 2 h 3 min
wall time beside base's route, 6.0 GB peak resident) rebuilt blk's
global-route stage from its unchanged hold checkpoint. The trim now drops
its own unloaded buffers, and its rounds went differently from the second
on:

========== ================================= ==================================
Round      R25                               R26
========== ================================= ==================================
1          31 buffers, 23 moved, 1 dropped   31 buffers, 23 moved, 1 dropped
2          3 buffers, 12 moved, 0 dropped    3 buffers, 12 moved, 10 dropped
3          5 buffers, 5 moved, 0 dropped     10 buffers, 8 moved, 2 dropped
4          8 buffers, 2 moved, 0 dropped     2 buffers, 4 moved, 5 dropped
========== ================================= ==================================

The stage passed its single-pin test and wrote its database. Figures of
the stage (the flow's timer on global-route parasitics, setup at SS, hold
at FF, functional mode; R25's figures before the repair are R24's, whose
stage R25 repeated up to its split rounds):

============================ =================== ===================
Step                         R25                 R26
============================ =================== ===================
before repair, setup         -238.0 ps           -221.4 ps
before repair, hold          -114.9 ps           -118.7 ps
hold endpoints, hold buffers 1,543, 9,087        1,623, 9,281
after the setup repair       not reported        -16.1 ps
split round 1                11 nets             24 nets
split round 2                2 nets              20 nets
end of stage, setup          -26.4 ps (TNS -107) -61.7 ps (TNS -685)
end of stage, hold           +3.7 ps             -1.8 ps (TNS -1.9)
port registers at SS         -30.4/+41.3 ps      -30.6/+44.4 ps
port registers at FF         -19.4/+26.2 ps      -18.7/+26.5 ps
clock nets over 3x HPWL      15                  12
overflow                     0                   0
============================ =================== ===================

The setup repair reached -16.1 ps; the 44 split buffers that follow it
cost 45.6 ps, since no setup repair runs after them. The worst path ends
at a receive link's request register from ``u_regs.slice_id[0]_reg``, a
configuration register with a wide fan-out. Whether any pin is still
over 272 ps after the second round was not measured: the stage stops
after two rounds without a count.

.. image:: img/r26_blk_route_usage.png

Routing-cell usage of R26's blk global route (``scripts/guide_usage.py``;
M2, M3, M4 above, M5, M6, M7 below, north up; blue empty, red full).

blk's clock detours: a probe of R25's database read the guides of the
four worst clock nets. Each joins two tree buffers about 36 um apart
across the middle of the die (x = 119.7 to 156.0 um, y = 80 to 97 um),
over the SRAM pair of bank 3, and its guides run on M4 and M5 down to
y = 28 to 40 um and back: 158 to 170 um of guide for 37 to 42 um of
HPWL. The direct crossing of the SRAMs on M6 is not taken.

What follows
============

- blk: its detailed route on R26's global route has not run.
- base: the slew ECO's route and the rest of the chain to a full sign-off
  on the current flow have not run to the end.
- The global route's slew margin does not cover the long nets' growth to
  the extraction (1.31 times on average, up to 1.67 times). The cause of
  the growth (length against capacitance per micron) is to be measured on
  these nets.
- blk's split rounds cost setup: a setup repair after them, or splits
  that keep critical loads on the driver, are to be judged at the global
  route.
- Each detailed route takes 3.5 hours and 41 to 43 GB, so only one fits
  at a time and a release run of both revisions does not fit in seven
  hours.
