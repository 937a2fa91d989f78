==============================================================
C07: Clock trees of the frozen RTL, setup and hold met
==============================================================

C07 ran the clock-tree stage on the placement of P07 (frozen RTL 5cb9c17,
new outline) with everything that C06 left to mend (flow of commit
6255c11):

- repeaters on long clock wires, as in C06;
- SRAM taps chosen within the repeaters' reach, or given repeaters before
  the SRAM arrival is measured, in three measured rounds;
- slew and setup repaired once more after the scan chains are put in tree
  order, whose hops load functional QN nets;
- in the balancing, a leaf buffer whose output has taken a branch is not
  moved in the same pass.

The last rule came from the first attempt of this run: its fourth
balancing pass hung two leaf buffers on each other
(``clknet_leaf_68_core_clk_regs`` and ``clknet_leaf_73_core_clk_regs``),
and the stage then walked the loop for 95 minutes until it was stopped.
With a depth limit on the walk, a rerun stopped at once with

::

   Error: cts_repair.tcl, 69 clock_balance: the clock network loops through
   clknet_leaf_73_core_clk_regs clknet_leaf_68_core_clk_regs ...

and with the rule, the pass moves 164 branches instead of 172:

::

   cts: 34 clock repeaters on 19 clock nets with loads beyond 50.0 um
   clock_balance pass 1: mean 422.3 ps, 10 branches beyond 40 ps, 10 moved
   clock_balance pass 2: mean 423.6 ps, 72 branches beyond 25 ps, 71 moved
   clock_balance pass 3: mean 433.1 ps, 148 branches beyond 20 ps, 122 moved
   cts_repair: 122 clock repeaters on 57 clock nets with loads beyond 50.0 um
   clock_balance pass 4: mean 447.1 ps, 246 branches beyond 20 ps, 164 moved
   sram_hookup: 4 clock repeaters on 4 clock nets with loads beyond 50.0 um
   [INFO RSZ-0034] Found 35 slew violations.              (after the scan order)
   [INFO RSZ-0038] Inserted 77 buffers in 35 nets.
   [INFO RSZ-0094] Found 124 endpoints with setup violations.
   final | 0 | 11 | 5 | 0 | 0 | +0.0% | 10.443 | ...
   [INFO RSZ-0046] Found 5242 endpoints with hold violations.
   final | 0 | 8199 | 0 | +2.3% | 15.001 | 0.000 | ...

Figures on placement parasitics:

=================================== ============ ============ ============
Figure                              C05          C06          C07
=================================== ============ ============ ============
Setup WNS at SS, end of stage (ps)  -172.3       -159.7       +5.2
Setup TNS (ps)                      -51,895      -5,677       0
Hold WNS at FF (ps)                 +0.1         +10.1        +9.7
Hold buffers (resizer + scan)       7,913 + 107  7,098 + ?    8,199 + 150
Clock repeaters                     --           147          160
Register spread SS / FF (ps)        101 / 77     111 / --     156 / 79
Port registers from the mean (ps)   -36.0/+44.9  -33.9/+49.1  -36.1/+78.7
SRAMs clocked after their bank      none         4            2 (bank 6)
=================================== ============ ============ ============

(C06's scan hold buffers were not noted.) The repair after the scan order
is what meets setup: it buffered the 35 nets that the new chain order had
put over the slew limit and took setup to +10.4 ps before the hold repair,
which left +5.2 ps. The price is in the tree: the last balancing pass and the SRAM
rounds leave the registers spread over 156 ps at SS, port registers up to
78.7 ps above the mean (the rule is 50), and the two SRAMs of bank 6
clocked 7.7 and 8.1 ps after their registers. ``check_clocks`` fails on
these three counts. They are estimates on placement; the global route of
C07 measures what the repeaters keep on routed wires.

C08 ran the same stage on P08, the blk revision (flow of commit 6255c11):
setup +1.6 ps and hold +2.5 ps with TNS 0, 192 clock repeaters and 8,792
hold buffers; the registers spread over 144 ps at SS and port registers
reach -54.5 to +80.4 ps from the mean, which ``check_clocks`` fails; the
SRAMs are all ahead of their banks.
