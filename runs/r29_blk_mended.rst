==================================================================
R29: blk laid out again on the mended form ownership, signed off
==================================================================

R29 lays out ``blk`` from synthesis on the RTL of commit fa710cb, in which
a BISnp form owns its device link only once it holds its host credit
(Microarchitecture, Blk forms, limits and stalls). The flow scripts are
those of commit c2a9d79, unchanged since: R28's stages to the route and
the Vt-swap stage with its hold round, whose swap check follows that
round. As in R28, blk has the Vt-swap ECO on its detailed route alone
(``make VARIANT=blk ECO_VT_INPUT=5_2_route_detail.odb gds``): the slew
ECO's full route would add about two hours, which the session could not
hold together with the route and the sign-off run.

R29 ran twice. The first run reached its sign-off run, and the machine
was replaced before that run ended, with the build folder. The second
ran from synthesis on an empty build folder with the same commands and
thread counts; each figure that both runs reached is the same in both,
and the figures below are the second run's.

base
====

The change lies under ``BIR_BLOCK_BI`` only. ``make VARIANT=base synth``
of fa710cb into a folder of its own gave a netlist equal byte for byte to
R27's (sha256 ``34340a87...0830734``), so base's layout and its sign-off
of R28 stand. Base's final database of R28 was lost with the build folder;
the next ``make VARIANT=base`` rebuilds it from synthesis, which has not
been run.

The project's checks were run on base's final database of R28
(``CHECK_ODB`` set to it) in R29's first run, before the build folder was
lost with the machine:

================== ======== ==================================================
Check              Result   Figures
================== ======== ==================================================
check_floorplan    pass     53.8% placed utilization; SLVT 15.0% of 282,686
                            cells; keep-out free of the 110,786 routed nets
check_rails        pass     at most 10.8 um between via stacks
scan_shift         pass     16 of 16 chains, longest 1,131
reset_sim          pass     no unknown control output after reset
check_clocks       **fail** port registers +51.8 ps above the mean at SS on
                            the flow's extraction (rule 50 ps); sign-off's
                            own extraction reads 47.1 ps and passes (R28)
================== ======== ==================================================

The clock check's miss is the register behind the slot clock gate of
receive link 15 that a clock repeater delays (R28's record). It stays
open in the README; sign-off reads 4.7 ps less there.

Stages to the route
===================

The table gives blk's figures at each stage of R29 against R28's
(whose stages to the global route were run in R27).

=============================== ==================== ====================
Figure                          R27/R28              R29
=============================== ==================== ====================
Synthesized cells               101,808              101,022
Setup at placement (SS)         +3.2 ps              +1.4 ps
Setup, hold after the tree      -12.2 / --           +8.0 / -162.2 ps
Hold endpoints before repair    1,691                1,585
Hold buffers                    8,093                7,633
Global route, setup / hold      +10.1 / +4.2 ps      +4.9 / +14.6 ps
Pins over 272 ps, global route  0                    0
=============================== ==================== ====================

The global-route stage's clock report (``route_global_clocks.rpt``, on
the global route's estimates at SS) puts every SRAM 15.6 to 51.2 ps ahead
of its bank's registers, and the port registers at -34.2 / +68.1 ps from
the core clock's mean, which its FAIL line marks against the 50 ps rule;
at FF they read -18.5 / +36.3 ps. R28's sign-off of blk, on routed wires,
read 45.4 ps at SS. Sign-off's reading of R29's routed block is below.

Detailed route
==============

``make route_detail`` (12 threads) on R29's global route ran from 10:06 to
12:12, 2 h 3 min 9 s by the router's figure (the first run: 1 h 40 min
45 s on the machine before), alone, with a peak of 43.3 GB. Its markers
after each pass, the same in both runs::

    52,410 / 10,163 / 8,581 / 387 / 39 / 23 / 23 / 0

It ended with 1,304,139 um of wire and 1,498,024 vias, against R28's
1,351,645 um and 1,569,652 vias.

Vt-swap ECO
===========

``flow/eco_vt.tcl`` on the route's extraction (SS for setup, FF for hold)
made 843 swaps: 18 slew drivers and 786 setup-path cells to SLVT, and 39
cells to RVT in its hold round. The flow's figures at SS and FF are below.

=========================== ================ ================
Figure                      Before           After
=========================== ================ ================
Setup WNS / TNS (SS)        -63.9 / -4,868.7 -45.9 / -593.3 ps
Hold WNS (FF)               -8.2 ps          +0.7 ps
Pins over 320 ps            --               19 (no faster variant)
=========================== ================ ================

Setup stopped at -45.9 ps after its fourth round with 42 paths under 5 ps
and no cell left to swap. The worst paths run from
``g_bank[6].u_bank.report_final_reg`` to the request registers of host
link 2. Every cell on them is SLVT, the capture registers excepted, and the
launch register's clock arrives 120 ps after the capture register's (510.2
against 389.7 ps at SS). R28's worst path, from bank 2's SRAM read data,
had the same kind of skew against it (SRAM clock at 459 ps, capture
register at 380 ps).

The slew ECO, decided and not made
==================================

The slew ECO's two decision sessions (``flow/eco_split.tcl`` and
``flow/eco_clock.tcl``) were run on R29's detailed route in a folder of
their own, to read what blk's clock slew and data slew would need; their
apply stage, which routes the block again, was not run::

    eco_split: 101 pins over 312 ps
    eco_split: 464 pins over 285 ps and 5628 over 220 ps before
    eco_split: 227 buffers; after them 0 pins over 320 ps, 0 over 285 ps, 0 on nets of 16 loads or more over 220 ps
    eco_clock: 17804 clock pins, worst 73.7 ps at TT, 28 over 60 ps, 11 nets with a pin over 55 ps
    eco_clock: 11 repeaters; after them worst 54.0 ps at TT, 0 pins over 60 ps

The clock slew rule at TT (60 ps) is thus missed on the flow's
extraction as it was in R28, and sign-off's reading follows.

Sign-off
========

``signoff run signoff/bir_slice.toml -D variant=blk -j 12 --record --out
build/signoff/r29_blk`` ran from 12:23 to 13:05 (2,518 s, alone) and
ended::

    SIGNOFF OPEN bir_slice-blk (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every item that fails is on ``signoff/pending``, with this run's figures.

=================== ===========================================================
Check               Result
=================== ===========================================================
slack (open)        setup/func/SS -45.9 ps, 34 of 36,540 endpoints, TNS -593.3
                    ps, ``g_bank[6].u_bank.report_final_reg`` to
                    ``g_rx[2].u_link_rx.request[3]_reg``; setup at TT +175.7
                    ps and at FF +280.8 ps; hold +2.2 ps at FF (``g_rx[5]``
                    ``target[4]`` to ``preference[4]``), +9.2 ps at TT, +11.8
                    ps at SS, in both modes
clocks (open)       port registers of ``core_clk`` 70.7 ps from their mean at
                    SS (21 of 2,541 over 50 ps) and 52.7 ps at TT (20 over),
                    42.8 ps at FF; worst ``g_rx[12].u_link_rx``
                    ``.pin_header[15]_reg`` at 489.9 ps against a mean of
                    419.2 ps at SS. Clock slew at TT 62.4 ps at 9 of 17,580
                    pins (worst ``g_bank[2].u_bank.g_result[3]``
                    ``.stored[82]_reg/CLK``)
electrical (open)   data slew over 320 ps at 19 pins at SS, 18 at TT and 19
                    at FF, in both modes (worst 353.9 ps at SS, ``_158685_/B2``)
ir                  VDD 2.56% (17.9 mV), VSS 2.40% (16.8 mV)
bench               16 of 16 items; 4.244 lookups per cycle, answer latency 8
mutants             27 of 30 (bar 26), 19 of 20 in control logic; survivors
                    13, 28, 29 and control 90, as in the check of a3bb4c4
=================== ===========================================================

lock, size, placement, structure, design, grid, macros, equiv, crossings,
coverage, lvs, parasitics, corners, gatesim, power, drc, rtl, routing,
constrained, exceptions, sdc and goals pass as well. The first run of R29
gave the same verdicts and figures for every check that it finished before
the machine was replaced (all but clocks, sdc, constrained, exceptions and
goals). The figures replace R28's blk row in ``runs/signoff.csv``
(generated by sign-off).

The port registers are a miss that R28's blk did not have (45.4 ps at SS).
The global-route stage's own clock report had read them at +68.1 ps at SS
and marked them FAIL (above): the port-register trim's fourth round still
found 5 branches beyond its 25 ps tolerance, 3 of them without an earlier
tap, and the stage goes on to the route with such branches.

``make VARIANT=blk check_clocks`` on the final database (the flow's
extraction) fails on the same registers, at +76.3 ps at slow (-36.2 ps
below the mean; +39.8 ps at fast), with the registers spread from 350.1
to 610.1 ps at slow and every SRAM 14.2 to 35.6 ps ahead of its bank.
A listing of the port registers over +45 ps on that extraction (a script
outside the repository, on the same database and SPEF) found 20 on one
leaf net, ``clknet_leaf_209_core_clk_regs``, all of them
``g_rx[12].u_link_rx.pin_header`` registers at +73.7 to +76.3 ps, and
one more, ``g_bank[1].u_bank.g_result[0].stored[87]_reg``, at +52.9 ps
behind ``clkbuf_wire_307``. Like the setup
miss, whose launch register's clock arrives 120 ps after its capture
register's, it is the clock tree's placement of late branches, which the
slew ECO and the Vt-swap stage do not change; the next layout of blk needs
the trim to reach those branches, or the stage to stop on them, before
the route.

Outline and pins
================

``make VARIANT=blk BASE_ODB=build/flow/ci_base/3_1_place_global.odb
compare_revisions`` compared blk's final database with base's placed
database from ``make ci`` of commit e7b403f (base's final database
of R28 was lost with the build folder)::

    compare_revisions: base  2826 pins,  2985 pin shapes,  16 macros,   1 blockages,   7 obstructions
    compare_revisions: blk   2826 pins,  2985 pin shapes,  16 macros,   1 blockages,   7 obstructions
    compare_revisions: 0 differences
    REVISIONS MATCH

Stage times
===========

=============================== ===========================================
Stage                           Wall time (second run)
=============================== ===========================================
synthesis to scan hold          08:58 to 09:30, 1,910 s, beside ``make ci``
                                and ``make bench``
global-route stage              09:30 to 10:06, 2,159 s
detailed route                  10:06 to 12:12, 2 h 3 min 9 s, 43.3 GB peak
Vt-swap ECO, finish, GDS        12:12 to 12:23, about 650 s
sign-off, ``-j 12``             12:23 to 13:05, 2,518 s
=============================== ===========================================

.. image:: img/r29_blk_final.jpg
   :width: 100%

blk's final database of R29 (``flow/final_image.tcl``).
