=====================================================================
R27: both revisions rebuilt on the mended RTL, base routed
=====================================================================

Two RTL defects were mended in commits aeae7b3 and d716048, each with a
bench case that fails on the frozen RTL (RTL freeze in the README). A
device link no longer reserves a BISnp credit for a slot that waits for an
older lookup of its set, and the AHB slave's registers leave the fabric
reset on ``ahb_hresetn`` itself, which is now timed as an ``ahb_hclk``
input. R27 builds both revisions from synthesis on that RTL, with the flow
of 5d9f5e5, which adds a setup repair after the global route's split
rounds. The build folder was empty at the start.

Synthesis to the global route
=============================

Both revisions ran side by side from synthesis to the global route, with 8
OpenROAD threads each. Times are from the files' times. Setup is WNS at SS
and hold WNS at FF.

============================= ===================== =====================
Figure                        base                  blk
============================= ===================== =====================
synthesized cells             94,316 (12,919 um2)   101,808 (13,788 um2)
synthesis to scan hold        32 min                37 min
placed setup                  +4.0 ps               +3.2 ps
after the clock tree          +11.4 / -78.1 ps      -12.2 / -99.8 ps
global-route stage            23 min                52 min
before its repairs            -26.5 / -97.7 ps      -105.4 / -72.6 ps
hold endpoints, buffers       1,459, 8,868          1,691, 8,093
after the hold repair         --                    -58.4 ps setup
after the split rounds        +10.9 ps              +3.3 ps
end of the stage              +10.9 / +11.2 ps      +10.1 / +4.2 ps
nets split                    0                     0
pins over 272 ps at the end   0                     0
clock nets over 3x HPWL       0                     0
port registers at SS          -24.1 / +41.5 ps      -50.4 / +27.7 ps
overflow                      0                     0
============================= ===================== =====================

Neither revision had a pin over the 272 ps margin after its repairs, so no
split round ran, and the setup repair after them (new in 5d9f5e5) met
nothing to undo. blk's clock trunks no longer detour round bank 3's SRAM
pair (R26: 12 clock nets over three times their HPWL). blk's port registers
end 50.4 ps under the mean at SS, over the 40 ps that the trim aims at and
0.4 ps over sign-off's rule. The trim ran four rounds (26, 6, 5 and 6
buffers) and still left 12 branches beyond its 25 ps tolerance::

    clock_trim round 4: mean 492.7 ps, 12 branches beyond 25 ps: 5 delayed by 6 buffers, 6 moved earlier, 1 without an earlier tap, 4 unloaded buffers removed

A probe that loaded blk's finished database and routed it again in full,
to try two more trim rounds after the repairs, measured setup -119.9 ps
and hold -10.1 ps before any trim, against +10.1 and +4.2 ps on the
stage's own incremental routes. A full route of a repaired database does
not reproduce its timing, so a trim round after the repairs would need an
incremental route. The probe was stopped before its trim rounds, because
its memory left the detailed route beside it less than 5 GB.

The picture shows the routing-cell usage of blk's global route by layer
(``scripts/guide_usage.py``).

.. image:: img/r27_blk_route_usage.png

base: detailed route
====================

``make VARIANT=base route_detail`` (12 threads) ran from 19:18 to 21:23
(2 h 5 min), beside blk's global-route stage for its first 11 minutes,
``make ci`` from 19:23 to 19:41 and the probe above.
The router's peak was 41.2 GB. Its markers after each pass::

    46,259 / 8,834 / 6,782 / 291 / 44 / 26 / 26 / 0

It ended with 1,261,690 um of wire and 1,418,009 vias.

.. image:: img/r27_base_route_detail.jpg

After the route, on the flow's extraction (``final_timing.rpt``, the route
taken to the final stage without an ECO)::

    setup WNS -46.1 ps, TNS -948.1 ps
    hold  WNS 0.8 ps, TNS 0.0 ps

with 12 pins over the 320 ps slew limit at SS, up to 338.9 ps on the scan
input of ``g_bank[1].u_bank.g_result[3].stored[23]_reg``. The global
route's estimate was +10.9 ps, so the routed wires cost 57 ps of setup.
The slew ECO's decisions (``flow/eco_split.tcl``) on this route::

    eco_split: 83 pins over 312 ps
    eco_split: 465 pins over 285 ps and 5663 over 220 ps before
    eco_split: 200 nets to split
    eco_split: 200 buffers; after them 0 pins over 320 ps, 0 over 285 ps, 0 on nets of 16 loads or more over 220 ps

and its estimate after them: setup -46.1 ps (TNS -373.0 ps), hold
-1.8 ps. Its full route and the Vt-swap ECO have not run, because each
detailed route takes about two hours at 41 GB and the session had to end.

base: sign-off of the route without its ECOs
============================================

``signoff run signoff/bir_slice.toml -D variant=base -j 12 --record`` on
the route taken to the final stage and GDS without an ECO
(``FINISH_INPUT=5_2_route_detail.odb``) took 2,727 s and ended::

    SIGNOFF FAIL bir_slice-base (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The three misses:

================ ===============================================================
Check            Miss
================ ===============================================================
slack            setup/func/SS -46.1 ps, 59 of 35,436 endpoints, TNS -958.4 ps;
                 worst ``g_rx[14].u_link_rx.pin_header[50]_reg`` to
                 ``g_rx[14].u_link_rx.request[6]_reg``; setup at TT +144.9 ps,
                 at FF +235.9 ps
clocks           clock slew at TT 74.7 ps against 60 ps at 15 of 17,036 pins
                 (worst ``g_bank[3].u_bank.g_result[2].stored[11]_reg/CLK``)
electrical       data slew over 320 ps at 8 pins at SS (worst 338.9 ps) and 4 at
                 FF (323.1 ps), in both modes
================ ===============================================================

Everything else passes on the current RTL, among them rtl and equiv (the
final netlist against the RTL of d716048), crossings (with the fabric reset
as an ``ahb_hclk`` input), bench, gatesim, mutants (27 of 30, 19 of 20),
coverage, drc, lvs, routing, and:

- hold: +0.8 ps at FF, +8.1 ps at TT, +9.4 ps at SS; removal at
  ``u_fabric_reset.stage_2_reg`` +39.4 ps at FF.
- port registers within 30.9 ps of the mean at SS (0 of 2,539 over), 23.9 at
  TT and 22.2 at FF.
- static drop: VSS 2.61% (18.3 mV) and VDD 1.76% (12.3 mV), both at
  ``sram_clock_buffer_3``.
- the bench's figures on sign-off's runs: 4.178 lookups per cycle, answer
  latency 8.

Its figures are written to ``runs/signoff.csv`` (generated by sign-off).
The slack and electrical misses are what the slew ECO and the Vt-swap ECO
are for (R23 closed both on the frozen RTL); the clock slew at TT was met
on R23 with 0.02 ps to spare and is now 14.7 ps over at 15 pins, which the
ECOs do not touch.

Not run or not checked
======================

- blk's detailed route: the router takes about 41 GB, so it runs after
  base's, and it would not have ended before the session's stop.
- base's slew ECO route, Vt-swap ECO and the sign-off after them.
- The probe's trim rounds after the repairs.
