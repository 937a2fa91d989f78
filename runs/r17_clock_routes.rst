==============================================================
R17: clock routes held, channel straps (base)
==============================================================

C12 probes the clock trees on the global route of base, starting from C11's
placement and trees (register leaves with repeaters, in a build folder of
its own, 3 threads). R17 then rebuilds base from the power grid with what
C12 kept and with channel straps in the power grid.

C12: why the trunks detoured
============================

C11's repeaters cured the leaves on estimates, but on the global route the
root net ran 3.36 times its HPWL and the registers spread over 509 ps (R16).
The trunk nets carry a double-spacing rule, so each needs two tracks, and
C11 added 274 of them in the channels and at the rows between the SRAM
rows, where M2 to M4 are full. Three ways to hold them were tried on the
same placement:

- **Clocks routed alone, the signals routed incrementally around them**
  (``ch1``). The clock nets alone, given to the router by
  ``grt::add_net_to_route``, ran 1.10 times their HPWL on the trunks, and
  the registers spread over 187.7 ps. The signal nets could not then be
  added to an incremental route: marking the first of them dirty crashed
  the router (``SIGSEGV`` in ``grt::GlobalRouter::addDirtyNet``), since a
  router that has routed a list of nets knows no others.
- **Clock nets on M6 and M7 only** (``gB``, spacing rule on). The global
  route had not ended after 25 minutes, against 98 s for the others, and
  was stopped. With every register leaf on M6 and M7, its stacks and the
  spaced trunks leave the router in its overflow passes, as R12 and R13
  were.
- **No spacing rule** (``gA``). One route of all nets, clock nets on M4 to
  M7 as before. The trunks ran 1.13 times their HPWL with no net over three
  times, and the registers spread over 196.5 ps, as little as with the
  clocks routed alone.

The spacing rule is therefore off (``CLOCK_NDR``, default 0 in
``flow/late.tcl``). It bought nothing that sign-off measures (there is no
crosstalk analysis), and its cost was the detours.

The port-register trim, run again
=================================

With the trunks straight, the late port registers remained (+87.3 ps at
SS against the 40 ps held at the global route). The trim
(``flow/clock_trim.tcl``) moves a late branch to an earlier ungated tree
buffer nearby and delays an early one with buffers. Its incremental routes
had stopped it in R14 (``EST-0104`` after an incremental route left nets
unrouted). Each round now estimates every net from placement after its
moves, inserts its buffers, legalizes and routes the whole block again. On
gA's route (``gT``, tolerance 30 ps, three rounds) it moved 10 branches in
345 s and inserted no buffer; 3 late branches had no earlier tap within
60 um:

=================================== ============ ============ ============ ============
Figure (global route, SS unless     R15          C11          gA (no       gT (gA and
stated, before timing repair)                    (rule on)    rule)        trim)
=================================== ============ ============ ============ ============
Clock trunk nets                    741          1,015        1,015        1,015
Trunk length over HPWL              1.16         --           1.13         1.13
Clock nets over 2x / 3x HPWL        -- / 2       -- / 11      42 / 0       40 / 0
Registers (ps)                      440 to 636   435.8 to     374.8 to     367.0 to
                                                 944.8        571.3        572.9
Registers' spread (ps)              196          509.0        196.5        205.9
Port registers from the mean (ps)   -48.5/+65.1  -105.4/      -24.6/+87.3  -26.1/+44.3
                                                 +111.9
SRAM lead on its bank (ps)          all ahead    --           23.5 to 47.8 19.3 to 47.5
Setup WNS (ps)                      -416.2       --           -225.9       -177.9
Hold WNS at FF (ps)                 -128.8       --           -80.4        -71.1
=================================== ============ ============ ============ ============

The same route repeats exactly at a fixed thread count: gA and gT's first
route gave the same arrivals to 0.1 ps. A branch whose mean is within the
30 ps tolerance still held registers at +44.3 ps, so R17 trims at 25 ps
and allows a fourth round.

Not measured here: clock slew on global-route parasitics (the clock
report gives arrivals only), and the probes' hold repair.

R17: base from the power grid
=============================

R17 rebuilds base from the power grid (synthesis and floorplan unchanged)
with the flow of the commit that adds this section: register leaves with
repeaters, no spacing rule on the trunks, the trim at 25 ps in up to four
rounds, channel straps, and the design repaired once more after the hold
repair. The power grid got five channel strap pairs (x = 61.156, 101.756,
158.196, 214.636 and 230.476 um). The tree stage added 409 repeaters after
the tree builder and 145 after the balancing, whose four passes moved 19,
49, 91 and 110 branches. After the tree, on estimates: setup +10.8 ps,
hold -62.5 ps at FF, registers 364.1 to 546.0 ps at SS, port registers
-26.5/+47.6 ps.

The global route had no overflow (M2 62.3%, M3 53.3%), the trunks ran 1.10
times their HPWL, and the trim moved 15 branches and delayed 6 with one
buffer each in four rounds. On the global route's parasitics:

=================================== ============ ============ ============
Figure (global route, SS unless     R15          R17, first   R17, after
stated)                                          route        trim
=================================== ============ ============ ============
Registers (ps)                      440 to 636   373.0 to     383.1 to
                                                 555.4        556.1
Registers' spread (ps)              196          182.4        173.0
Port registers from the mean (ps)   -48.5/+65.1  -28.2/+42.0  -26.4/+26.9
SRAM lead on its bank (ps)          two over 80  --           23.3 to 52.8
Setup WNS before repair (ps)        -416.2       --           -28.5
Hold WNS at FF before repair (ps)   -128.8       --           -58.0
Hold endpoints before repair        1,710        --           1,626
Hold buffers                        7,849        --           6,220
Setup WNS, end of stage (ps)        +9.9         --           +10.0
Hold WNS at FF, end of stage (ps)   -117.0       --           +1.8
Slew misses, end of stage           33 or more   --           0
=================================== ============ ============ ============

The port registers are within the 40 ps held at the global route, every
SRAM leads its bank, and hold is met at the end of the stage on the global
route's parasitics for the first time. The hold repair still runs on
placement estimates, where it found 4,214 endpoints against the 1,626 of
the global route, and placed 6,220 buffers: 1,675 chains end at the D pins
of the receive links' registers (port input paths), 1,872 at inputs of
gates between registers, 647 at scan inputs (bank 319, receive 261,
transmit 67) and a few dozen at SRAM data and address pins. That is still
thousands, not the hundreds that a tree without local skew should need:
repair on the global route's parasitics was too slow in R14, and the
excess is left to the ECO.

The stage took about 26 minutes and the rebuild from the power grid 52 min
45 s at 4.8 GB peak (8 threads).

The first detailed route stopped at once with ``DRT-0222`` (a pin that
no guide reaches) on the outputs of four clock repeaters. The trim had
moved the only branch that each of them drove, and a net of one pin gets
no guide. The trim now removes clock buffers left without loads, up their
chain, in every round (``trim_drop_unloaded`` in ``flow/clock_trim.tcl``).
R17's checkpoint was mended the same way, by that procedure in a session of
its own, which removed the four buffers and left setup at +10.0 ps and hold
at +1.8 ps. R17's later stages therefore run from that mended checkpoint
by hand: ``make`` would route the stage again under the changed script, so
it does not repeat R17 exactly.

R17: detailed route and sign-off of base
========================================

The detailed route (12 threads) ended with no marker after 8 passes in
1 h 47 min at 42.4 GB peak, against R15's 2 h 44 min. Its passes left
45,227, 7,810, 6,067, 267, 37, 41, 31 and 0 markers; the first took
20.6 minutes. Finish and GDS took 189 s (4.0 GB), and the full sign-off
run 2,461 s at 11.3 GB (``-j 8``)::

   SIGNOFF FAIL bir_slice-base (not signed off): 24 passed; failed: ir, clocks;
   open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

ir and clocks failed only on their pending rows: every item that measures
passed, and sign-off asked for the rows to be removed. The rows now name
blk alone, and with them ``signoff run --only ir`` passed (736 s) and
``signoff run --only clocks`` passed its 16 items (2,166 s).

=================================== ======================= =======================
Figure (sign-off, extracted)        R15                     R17
=================================== ======================= =======================
Setup WNS at SS, func               -47.0 ps (36 endpoints) -45.6 ps (124 endpoints,
                                                            TNS -1.345 ns)
Hold WNS at FF / TT / SS            -61.5 / -56.9 / -45.8   +4.6 / +15.2 / +21.4 ps
                                    ps
Port registers from the mean, SS    63.5 ps (12 over)       33.5 ps (0 over)
Clock slew at TT, worst             342.9 ps (461 pins      59.4 ps (0 of 17,037
                                    over)                   over)
Slew misses SS / TT / FF            280 / 87 / 143          81 / 0 / 16
Static drop VSS                     3.11%                   2.33% (16.3 mV)
Static drop VDD                     2.86%                   1.72% (12.0 mV)
Standard-cell area                  15,755 um2              15,605 um2
Router markers, passes, time        0, 8, 2 h 44 min        0, 8, 1 h 47 min
=================================== ======================= =======================

Hold is met in both modes at every corner, the clocks check passes every
item (port registers within 33.5 ps at SS, 25.3 at TT and 20.4 at FF) and
the drop is within 3% on both rails. What remains is setup at SS and slew.
Of the 124 setup misses, 50 end at a bank's result registers, 28 at the
SRAM ways' inputs, 20 at receive-link request registers and 17 in the
transmit queues. The worst runs from ``g_bank[5]``'s lookup register,
clocked at 532.9 ps, to its result register ``stored[40]``, clocked at
328.1 ps, 204.8 ps earlier with the timer's on-chip variation. The banks'
gated result branches are among the tree's earliest registers (359.0 ps at
SS is the earliest of all, the mean 436.7 ps), so the paths into them
lose what the tree's spread gives away. The slew misses are scan
inputs behind hold buffers at SS (worst 374.7 ps) and scan enables at FF
(329.7 ps). Both are for the ECO and for a balancing that holds the result
branches on routed wires. The ECO's repairs (``flow/eco.tcl``) ran on
R17's routed database in 4 min 46 s at 4.9 GB: on the extracted
parasitics they found 25 slew misses (31 buffers) and the 124 setup
endpoints, and left setup at +0.7 ps on the resizer's estimate with 60
resized cells (48 of them a change of Vt only) and 2 clones, and no hold
miss. Only 67 nets lost their wires, but the ECO's route, a full detailed
route from the guides, has not run on it.

The project's checks on R17's final database: ``check_floorplan``
(placed utilization 52.8%), ``check_clocks`` and ``check_rails`` pass, and
``make compare_revisions`` against blk's R16 database gives REVISIONS
MATCH. The hand-off views are still those of R15.

R17: blk on the same flow
=========================

blk was rebuilt from the power grid on the same scripts (with the trim's
removal of unloaded buffers, which took one buffer in its first round), to
its global route; it is not routed further in R17. The tree stage added
455 and 179 repeaters, and the balancing's four passes moved 10, 75, 92 and
141 branches. After the tree, on estimates: setup -46.0 ps, hold -130.6 ps
at FF, port registers -61.1/+119.9 ps. The trim moved 42 branches and
delayed 21 with 47 buffers in four rounds; 9 late branches had no earlier
tap within 60 um in its last round.

=================================== ================ ================
Figure (global route, SS)           R16, end of      R17, end of
                                    stage            stage
=================================== ================ ================
Registers (ps)                      398.0 to 745.6   413.8 to 658.4
Registers' spread (ps)              347.7            244.6
Port registers from the mean (ps)   -81.4/+177.8     -30.5/+41.3
SRAM lead on its bank (ps)          banks 1 and 2    24.0 to 53.8
                                    86 to 99 behind
Setup WNS (ps)                      -82.0            -91.9
Hold WNS at FF (ps)                 -172.7           -57.4
Hold buffers                        8,863            8,465
Clock nets over 3x HPWL, end        --               15
=================================== ================ ================

The port registers and SRAMs now meet what the global route is held to,
and hold is much closer, but setup is not met. The worst path runs inside
receive link 14, from a header register clocked at 507.8 ps to a request
register clocked at 444.4 ps: 63 ps of local skew between registers of one
link, on a tree whose registers spread over 244.6 ps after the trim's delay
buffers (199.0 ps before them). The stage took about 65 minutes of the
1 h 41 min rebuild at 5.2 GB peak.

Static drop, probe
==================

Before the detailed route, OpenROAD's own drop analysis was run on R15's
final database and on R17's global route with one method (every M6 strap
a source, activity 0.2 on every net, SS power; ``analyze_power_grid
-source_type STRAPS``). It is not sign-off's analysis, whose sources are
the chip's feed points, but it finds R15's worst VSS drop where sign-off
found it:

=========== ======================================== ========================================
Rail        R15, final database                      R17, global route
=========== ======================================== ========================================
VSS         18.8 mV (2.98%) at (99.95, 83.70) um     12.7 mV (2.01%) at (119.50, 83.16) um
VDD         23.3 mV (3.70%) at (99.95, 83.43) um     9.7 mV (1.53%) at (119.50, 82.89) um
=========== ======================================== ========================================

R15's worst place is the column of clock buffers beside bank 2. The
channel strap at x = 101.756 um took those rails out of the worst place. R15's database carries its fill, its routes and 1,629
more hold buffers than R17's, so the figures show where the drop moved,
not a final value; sign-off's ir check on R17's final database decides.

Hold repair on the global route's parasitics, probe
===================================================

The global-route stage repairs hold on placement estimates, where R17 saw
4,214 endpoints against the 1,626 of the global route's parasitics. A
probe ran the stage from R17's checkpoint with the hold repair on the
global route's parasitics outside any incremental route, to be followed
by one full route (``hg``, 3 threads, beside the detailed route). Its
setup and design repairs ran as in R17, but the hold repair had not ended
after about 55 minutes and was stopped. Outside an incremental route it
is no faster than R14's was inside one; where its time went was not
traced. Its trim also differed from R17's, since it already removed an
unloaded buffer in its third round.

ECO route with guides on the touched nets only, probe
=====================================================

A probe routed R17's ECO checkpoint with the guides of every net that
still had its wires removed, so that only the 245 nets without wires (the
67 touched by the repairs and the new ones) kept theirs (7,004 guides, 4
threads). The router took the database without an error (no
``DRT-0222``), read only those guides and ran pin access over the whole
block. After 57 minutes, at about 47 GB resident, it had not reported the
end of its first pass, and it was stopped at the end of the session.
Whether such a route leaves the other nets' wires in place is therefore
not known yet.

The ECO's full route on R15, stopped
====================================

The ECO's route (``flow/eco_route.tcl``: every signal wire removed, the
block routed from the guides of R15's ECO checkpoint, 1,735 hold and 65
slew buffers) ran for the first time, on 12 threads. Its first pass ended
after 35 min 33 s with 56,215 markers (R15's main route: 54,066), at
35.6 GB. It was stopped after 1 h 27 min (43.6 GB peak), in its second
pass, to give the machine to R17's detailed route, whose global route
already met setup and hold. The ECO has therefore still no routed result,
and R17 will need its own.
