==============================================================
R10: Global route of C07
==============================================================

R10 ran the global-route stage on the clock trees of C07 (frozen RTL,
new outline, clock repeaters; flow of commit 6255c11). The router reached
no overflow after 29 extra iterations and more than an hour, against 21
in R05:

::

   Total          4763766       2298117           48.24%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1590868 um

Before repair, on global-route parasitics, against R06 (R08's tree):

=================================== ============= =============
Figure                              R06           R10
=================================== ============= =============
Setup WNS at SS (ps)                -495.5        -433.0
Setup TNS (ps)                      -400,474      -278,761
Hold WNS at FF (ps)                 -128.6        -164.0
Hold TNS (ps)                       -38,585       -203,451
Registers at SS (ps)                372 to 621    437 to 791
Register spread SS / FF (ps)        249 / 173     354 / 247
Port registers from the mean (ps)   --            -97.0/+169.5
=================================== ============= =============

The repeaters did not keep the tree's arrivals on routed wires. The
registers spread over 354 ps instead of the 156 ps that the tree stage
estimated, and wider than R08's tree did on the same kind of parasitics;
the mean insertion delay rose from 443 to 536 ps. Hold is much worse
(-203 ns of TNS), since the hold buffers were placed against the
estimated arrivals. Two SRAMs of bank 1 are clocked 2.0 and 2.8 ps after
their bank and those of bank 4 lead it by 92 to 94 ps. So the growth that
R07 found is not only in long unbuffered nets. Which nets grow here has
not been measured yet (``scripts/clock_net_delays.tcl`` on this
checkpoint is the next step). Detailed routing does not start from this
global route.

After the stage's slew and setup repair, on global-route parasitics:

=================================== ============= =============
Figure                              R06           R10
=================================== ============= =============
Setup WNS at SS (ps)                -252.2        -417.3
Setup TNS (ps)                      -37,746       -68,453
Hold WNS at FF (ps)                 -147.7        -146.5
Hold TNS (ps)                       -38,839       -191,624
Registers at SS (ps)                372 to 615    438 to 756
Port registers from the mean (ps)   -56.6/+122.7  -95.3/+170.0
=================================== ============= =============

R10 is worse than R06 on every figure but hold WNS, so the clock-tree
changes of C06 and C07 are not taken into detailed routing as they stand.

The probe of R07 (``scripts/clock_net_delays.tcl``) then ran on C07's
scan-hold checkpoint. Of 2,092 clock nets, 25 grow by more than 20 ps from
the placement estimate to global-route parasitics and 12 by more than
50 ps; 110 become faster. Now 17 of the 25 are nets inside the gated
subtrees (below the clock gates of the banks' lookup, result and held
clocks), 5 are repeater nets and 3 others. The worst wires are short on
placement, not long:

::

   net                                            loads drv_pl wire_pl drv_grt wire_grt dwire
   clknet_2_2_0_g_bank[3].u_bank.lookup_clock         2  405.5     5.4   505.5    143.1 137.8
   clknet_3_1_0_g_bank[1].u_bank.lookup_clock         8  438.7     8.8   472.7    127.7 118.9
   clknet_3_4__leaf_g_bank[0].u_bank.lookup_clock     6  443.0     5.1   641.5    114.8 109.6
   clknet_leaf_10_core_clk                            9  350.4     9.9   475.6     95.7  85.9

A wire that the estimate puts at 5 ps and the global route at 143 ps is
not explained by length; the nets of the gated subtrees are the next thing
to examine, with their global-route guides (layers and detours), before
the tree stage changes again.

