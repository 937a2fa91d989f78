=======================================================================
R28: base signed off on the current RTL; blk routed, its sign-off fails
=======================================================================

R28 continues R27 (RTL d716048) on the same build folder. blk's detailed
route runs on R27's global route and is signed off after a Vt-swap ECO
alone. base's slew ECO runs with a new clock slew repair (commit 4fb9840,
``flow/eco_clock.tcl``), then its Vt-swap ECO, and is signed off.

Clock slew repair (eco_clock)
=============================

R27's sign-off of base failed its clock slew rule at TT (60 ps) at 15
register clock pins, 60.1 to 74.7 ps, all on
``clknet_3_0__leaf_g_bank[3].u_bank.g_result[2].result_clock``. That net's
BUFx12 stands at (161.0, 62.4) um and drives 14 registers at y = 32 to 44
um, 20 to 34 um away. In the flow's extraction its longest resistance is
one 704 ohm segment, a single M4 run of about 29 um down to the
registers, and the net carries 14.2 fF; its sibling leaf, with 10
registers the same distance away and 9.5 fF, stays under 60 ps. The leaf
buffers are BUFx12, the largest clock buffer of the tree, so a larger
driver is not available.

``flow/eco_clock.tcl`` reads the extraction that ``eco_split.tcl`` writes
of the routed database, at TT alone, and finds every clock net with a sink
(a register, clock gate or SRAM clock pin; the tree's own buffers are not
sinks) over 55 ps. Each gets a repeater of its driver's master at the
centroid of the sinks farther from the driver than half of the farthest
one, which move to it. ``eco_split_apply.tcl`` makes the repeaters with
the slew buffers, before the full route.

A second driver on the same input net (a clone at the same place) was
tried first in the decision session on R27's base. It took the long
wire's delay off the moved sinks, 25 to 30 ps at TT, and the worst hold
path launched from the registers behind the clock gates of receive links
14 and 15 went from +15.8 to -13.6 ps at TT. A repeater adds its own delay
in place of the wire's. The decision session's figures at TT (new nets on
placement estimates, the rest extracted):

=============================================== ===== ========== =============== =====================
Net (base, R27's route)                         Sinks Worst (ps) Arrival change  Hold from / to (ps)
=============================================== ===== ========== =============== =====================
``clknet_leaf_26_core_clk`` (receive link 12)   3     55.1       +15.7 to +15.8  25.6 / 25.6 -> 16.6
``clknet_3_5_0_core_clk_regs`` (links 14, 15)   5     68.5       +4.2 to +5.9    15.8 -> 16.7 / 24.3
bank 3, result 3, first leaf                    14    60.8       +2.7 to +8.8    24.9 -> 26.9
bank 3, result 2, first leaf                    14    74.7       -1.7 to +5.3    24.1 -> 27.6
=============================================== ===== ========== =============== =====================

The sinks of the first two nets are clock gates (of three and five slots);
the hold figures are those of the registers behind them.

Before the repeaters the flow's extraction has 20 sinks over 60 ps (worst
74.7 ps) and after them none (worst 54.3 ps, on a net that the stage
leaves). Sign-off extracts on its own and counted 15 sinks over 60 ps on
the same route.

blk: detailed route
===================

``make VARIANT=blk route_detail`` (12 threads) on R27's global route ran
from 22:48 to 00:46 (1 h 55 min 12 s, the router's figure), alone for most
of its time. Base's global-route stage ran beside it from 23:00 to 23:25
(8 threads): an edit of ``flow/eco_common.tcl``, which the global-route
stage's stamp covers, made a ``make test_eco_split`` run that stage again.
Its figures matched R27's (+10.9 / +11.2 ps), the edit was moved to a file
of its own (``flow/clock_repeater.tcl``) so that ``eco_common.tcl`` is as
committed, and base's detailed route of R27 was kept: its stamps were
written again for the unchanged inputs, and the new global-route database
was not routed.

The router's peak was 43.2 GB. Its markers after each pass::

    56,420 / 11,725 / 9,513 / 420 / 44 / 30 / 20 / 0

It ended with 1,351,645 um of wire and 1,569,652 vias.

blk: Vt-swap ECO on the route, and sign-off
===========================================

blk's slew ECO and its full route did not run: base's ECO route held the
machine's memory for the two hours after blk's route. blk went straight
to the Vt-swap stage (``make VARIANT=blk ECO_VT_INPUT=5_2_route_detail.odb
gds``, with ``flow/eco_vt.tcl`` of 4fb9840, before its hold round). On the
flow's extraction::

    eco_vt_before: setup WNS -52.6 ps, TNS -3786.1 ps; hold WNS -6.8 ps
    eco_vt: slew round 1: 27 drivers to SLVT, ... 239 pins over the limit after
    eco_vt: setup round 1: 329 paths under 5.0 ps, 859 cells swapped, WNS now -39.7 ps
    eco_vt: setup round 5: 6 paths under 5.0 ps, 0 cells swapped, WNS now -35.3 ps
    eco_vt: 976 threshold-voltage swaps, no cell moved, no net changed
    after:  setup WNS -35.3 ps, TNS -40.0 ps; hold WNS -6.8 ps

The last setup misses run from bank 2's SRAM ``rd_out`` to
``g_bank[2].u_bank.g_result[1].stored[54]_reg``, with every cell on them
SLVT already; the hold miss is ``scan_in[7]`` to
``g_bank[4].u_bank.error_link[2]_reg/SI``.

``signoff run signoff/bir_slice.toml -D variant=blk -j 3 --record --out
build/signoff/r28_blk`` ran from 00:59 to 02:43 (about 6,200 s, 3 jobs
beside base's ECO route) and ended::

    SIGNOFF FAIL bir_slice-blk (not signed off): 23 passed; failed: ir; open: mutants, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

================= ==============================================================
Check             Result
================= ==============================================================
ir                both drops pass (VDD 2.43%, 17.0 mV; VSS 2.03%, 14.2 mV); the
                  check fails only because ``signoff/pending`` still held a row
                  for blk's drop, which this record removes
slack (open)      setup/func/SS -35.3 ps, 3 of 36,540 endpoints, TNS -40.0 ps,
                  bank 2's SRAM ``rd_out[12]`` to ``g_result[1].stored[54]``;
                  hold passes at every corner (+2.0 ps at FF, +7.7 ps at SS)
clocks (open)     clock slew at TT 63.3 ps at 14 of 17,580 pins (worst
                  ``g_bank[5].u_bank.g_result[2].stored[34]_reg/CLK``); port
                  registers within 45.4 ps of the mean at SS (0 of 2,542 over)
electrical (open) data slew over 320 ps at 84 pins at SS, 82 at TT and 192 at
                  FF (worst 367.5 ps at FF, the scan enables of
                  ``g_rx[12].u_blk_split``), in both modes
mutants (open)    25 of 30 (bar 26), 19 of 20 in control logic, as before
================= ==============================================================

drc, lvs, routing, rtl, equiv, crossings, gatesim, bench (4.179 lookups per
cycle, latency 8), coverage and power pass. Its figures are in
``runs/signoff.csv`` (generated by sign-off).

What the slew ECO would do on blk was decided, not made: a ``make
VARIANT=blk image`` at 01:06 pulled in blk's ECO chain, and its two
decision sessions ran before it was stopped at the apply stage (no
database was written, and the sign-off run's inputs were not touched)::

    eco_split: 439 pins over 312 ps
    eco_split: 292 buffers; after them 0 pins over 320 ps, 0 over 285 ps, ...
    eco_clock: 17804 clock pins, worst 64.1 ps at TT, 27 over 60 ps, 14 nets with a pin over 55 ps
    eco_clock: 14 repeaters; after them worst 54.9 ps at TT, 0 pins over 60 ps

Worst hold slack at TT from or to the registers behind the moved sinks in
that estimate: +11.9 ps (``clknet_wire_413``). One repeater lands on an
SRAM clock net (``sram_clock_5``).

.. image:: img/r28_blk_final.jpg
   :width: 100%

blk's final database (``flow/final_image.tcl``).

base: slew ECO with clock repeaters, and the Vt-swap ECO
========================================================

``make VARIANT=base gds`` on R27's detailed route. The decision sessions
ran at 23:40 beside blk's route; ``eco_split.tcl`` decided the same 200
buffers as in R27 (83 pins over 312 ps, 465 over 285 ps), and
``eco_clock.tcl`` the 4 repeaters above. ``eco_split_apply.tcl`` waited
for blk's route and ran from 00:45 to 02:42::

    eco_split_apply: 200 buffers and 4 clock repeaters inserted
    eco_split_apply: routed wires of 110378 more signal nets removed; the block is routed again from its guides
    eco_split_apply: 0 signal nets without wires, 0 router markers

The route took 1 h 54 min 47 s at a peak of 39.5 GB, with markers after
each pass::

    46,306 / 8,795 / 6,944 / 203 / 30 / 24 / 19 / 19 / 0

and ended with 1,263,478 um of wire and 1,421,030 vias. On its extraction
the Vt-swap stage found setup -34.4 ps (TNS -342.5 ps; the same
``g_rx[14]`` ``pin_header[50]`` to ``request[6]`` path as R27) and hold
-2.9 ps at FF (TNS -17.6 ps). The first Vt-swap run (4fb9840) swapped 136
cells and ended at setup +6.1 ps with hold still -2.9 ps: the hold misses
are ``pin_header`` to ``g_slot[1]`` and ``g_slot[2]`` fields of receive
link 12, whose slot clock gates the repeater on ``clknet_leaf_26_core_clk``
delays by 15.7 ps (its estimate was +16.6 ps of hold left at TT), and one
path each in receive link 14 and bank 0. The flow's own clock report after
the final stage reads the port registers at -22.8 / +51.8 ps from the mean
at SS against sign-off's 50 ps (R27's sign-off: 30.9 ps).

A hold round was added to the Vt-swap stage (8f51b63): each combinational
cell on a path under the 2 ps floor takes its RVT variant where every
setup path through it keeps the 5 ps margin. It swapped 16 cells::

    eco_vt: hold round 1: 29 paths under 2.0 ps, 16 cells to RVT, 0 kept for setup, hold WNS now 0.8 ps
    eco_vt: hold round 2: 2 paths under 2.0 ps, 0 cells to RVT, 0 kept for setup, hold WNS now 0.8 ps

and the final database reads setup +6.1 ps and hold +0.8 ps
(``final_timing.rpt``), 152 swaps in all. The stage's check that every
change is an in-place swap within one cell family runs before the hold
round; ``eco_vt_apply.tcl`` checks each of the 152 swaps for its family
and master again.

.. image:: img/r28_base_final.jpg
   :width: 100%

Base's final database (``flow/final_image.tcl``).

base: sign-off
==============

A first sign-off run of the final database (``--out
build/signoff/r28_base``, from 03:13) passed slack and electrical and
failed them only on their stale pending rows. The rows
``bir_slice-base:slack``, ``:clocks`` and ``:electrical`` were removed, the
first run was stopped before its clocks check ended, and the full run
was made again. It ran from 03:31 to 04:23 (about 3,130 s, ``-j 12``; a
``make test_eco_vt`` beside it restarted base's slew ECO stage, whose
stamp covers ``flow/eco_clock.tcl``, and its route was stopped after
about 25 minutes without writing a database)::

    signoff run signoff/bir_slice.toml -D variant=base -j 12 --record --out build/signoff/r28_base2
    SIGNOFF PASS bir_slice-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============================ =================================================
Item                         Figure
============================ =================================================
setup, func, SS              +6.1 ps (``g_bank[1].u_bank.fresh_reg`` to
                             ``g_bank[7].u_bank.waiting_device[6]_reg``)
hold, func, FF / TT / SS     +0.8 / +9.3 / +11.0 ps (FF: ``g_rx[12]``
                             ``pin_header[22]`` to ``g_slot[1].fields[13]``)
clock slew, TT               50.9 ps (rule 60 ps), 0 of 17,036 pins over
port registers, SS / TT / FF 47.1 / 34.3 / 27.6 ps from their mean (rule
                             50 ps), worst ``g_rx[15].u_link_rx.g_slot[5]``
                             ``.fields[49]_reg``
data slew                    0 pins over 320 ps; worst 294.3 ps at SS
static drop                  VSS 2.64% (18.5 mV), VDD 1.79% (12.5 mV), both
                             at ``sram_clock_buffer_3``
mutants                      27 of 30, 19 of 20 in control logic
============================ =================================================

rtl, equiv, structure, crossings, bench, gatesim, coverage, drc, lvs,
routing and power pass as well. Its figures replace R27's in
``runs/signoff.csv`` (generated by sign-off).

The margins are thin where the clock repeaters act: the worst hold path
at FF is the one that the hold round mended, and the worst port register
sits behind the slot clock gate of receive link 15 that a repeater delays
by about 5 ps (the flow's own clock report, measured against the mean of
all registers, read +51.8 ps there).

Stamps and what a later ``make`` redoes
=======================================

- Base's global-route stage ran again at 23:00 (above); its database was
  not routed, and the stamps of the global and detailed routes were
  written again for the unchanged inputs.
- After the slew ECO had run, a comment of ``flow/eco_clock.tcl`` was
  corrected (c2a9d79), and the stage's database was touched so that the
  stage is not run again for it.
- ``flow/eco_vt.tcl`` changed after the sign-off database was made (c2a9d79:
  its in-place check now follows the hold round), so the next ``make
  VARIANT=base gds`` runs the Vt-swap, final and GDS stages again (about 20
  minutes). blk's final database was made with the Vt-swap stage of
  4fb9840, before its hold round.

Not run
=======

- blk's slew ECO route, the Vt-swap ECO with its hold round on it, and a
  sign-off after them.
- ``make signoff`` (the release run) and ``make ci`` on this commit; CI's
  steps do not run the ECO stages that changed.
- The project's floorplan, clock, rail, scan-shift and reset checks on
  R28's final databases.
