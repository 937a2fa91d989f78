==============================================================
R07: Clock nets on placement against global-route parasitics
==============================================================

R07 ran ``scripts/clock_net_delays.tcl`` on the scan-hold checkpoint of R06
(flow of commit a612e33): each clock net's delay from its driver to its
latest load at SS, first on placement parasitics with the clock wires
estimated on M5, as the clock-tree stage balances them, then after the
global route that the global-route stage runs, on its parasitics.

Of 1,999 clock nets, 44 grew by more than 10 ps, 25 by more than 20 ps and
7 by more than 50 ps; 101 became faster. The worst are the upper nets of
both trees and the tree builder's delay buffers, not the register leaves:

::

   net                                 loads  drv_pl wire_pl drv_grt wire_grt  dwire
   delaynet_20_core_clk                   10   264.3    32.1   269.6    157.7  125.6
   clknet_leaf_11_core_clk                15   282.2    23.7   295.8    139.6  115.9
   delaynet_15_core_clk                    2   284.3    15.4   286.9    109.4   94.0
   clknet_3_2__leaf_g_bank[5]...result_clock  8   390.9  57.7   448.2    151.0   93.3
   delaynet_28_core_clk                    5   337.7    25.7   346.7    109.9   84.2
   clknet_2_1_0_core_clk_regs              3   257.7    11.7   260.6     72.2   60.5

(``clknet_*_core_clk`` is the clock gates' tree, ``clknet_*_core_clk_regs``
the register tree.) These nets span 100 to 150 um. Their global-route
guides run about twice their bounding box (delaynet_15_core_clk: two loads
105 x 92 um apart, about 430 um of guides over M2 to M7), and on ASAP7's
resistive wires an unbuffered net's delay grows with the square of its
length, so a detour of two costs about four times the estimate.

The cause is the tree's structure, not the estimate's layer: unbuffered
spans of 100 um and more between the tree's upper buffers. The next
clock-tree run buffers long wires (the tree builder's buffer distance) so
that no clock net spans more than about 50 um, which bounds the cost of a
detour, and the balancing then works on arrivals that the route keeps.
