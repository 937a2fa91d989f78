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
