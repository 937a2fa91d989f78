==============================================================
P05: Placement with setup repair on placed wires
==============================================================

P05 placed the base revision of the RTL of P04 (commit 58a35ea) with one
change in the flow: the placement stage now runs ``repair_timing -setup`` on
placement parasitics after ``repair_design`` and legalizes again. The RTL
was not changed. Before P05, the placement stage repaired only slew,
capacitance and fanout, so the placed slack was the synthesis mapping on
placed wires.

The repair found the same 86 endpoints as P04, all on the loop between
banks through the answer crossbar, and closed them by sizing and Vt swaps:

::

   [INFO RSZ-0094] Found 86 endpoints with setup violations.
       final |       2 |      80 |        3 |      0 |     2 |    +0.0% |    0.573 | ...
   [INFO RSZ-0051] Resized 80 instances: 25 up, 0 up match, 0 down, 55 VT

   slack  startpoint                          endpoint
     0.8  g_bank[0].u_bank.fresh_reg/QN       g_bank[1].u_bank.waiting_host[0]_reg/D
     2.8  g_bank[0].u_bank.fresh_reg/QN       g_bank[2].u_bank.waiting_device[0]_reg/D

The worst path is unchanged in kind (the result-push flag of one bank,
through the per-destination arbiters, to another bank's waiting registers),
and its slack is now positive. The paths stay the closest to the limit, so
they are watched through the clock tree and routing, where the launching and
capturing flops of different banks sit on different branches.

The figures before and after are listed below.

========= =========== ========== ======== ============== ============ ===========
Run       Commit      WNS (ps)   TNS (ps) Failing paths  Cells        Placed util
========= =========== ========== ======== ============== ============ ===========
P04       58a35ea     -92.5      -3,889   85             94,567 (syn) 48.9%
P05       58a35ea     +0.8       0        0              97,369       50.0%
========= =========== ========== ======== ============== ============ ===========

The cell count of P05 includes the 2,076 port buffers, the 282 buffers of
``repair_design`` and the taps. The project's floorplan check on the
detailed placement printed:

::

   PASS utilization  44.4% at the floorplan, target 44% +/- 1; 50.0% placed
   PASS keep-out     0 cells, macros or pins in the northeast 24.0 um square
   PASS scan         16 chains, 17025 scan flops, longest 1131 (at most 1400)
   PASS vt           SLVT 16.8% of 97369 cells (at most 28%)

The routing estimate found no overflow on any layer (M2 53.1%, M3 51.1%,
M4 39.4%, M5 30.9%, M6 34.8%, M7 11.3%). The north and south bands placed at
52.5% and 53.4% density, the west strip at 49.6% and the channels at 38.9%
to 46.0%. Hold and the TT and FF corners are judged from the clock tree on.
