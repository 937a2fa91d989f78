==============================================================
P02: Placement after the grant was registered
==============================================================

With the grant registered (P01), the base revision placed at WNS -84 ps and
TNS -635 ps at SS, with 32 failing endpoints. As in P01, the RTL was a
working copy between commits (close to the one committed as "Core RTL,
constraints by mode and the flow through placement"), so the figures are
indicative. Global routing estimated no overflow on any layer.

The failing endpoints fall into three groups:

::

   worst  count  start unit -> end unit
   -84.0     24  g_bank[*].u_bank -> g_bank[*].u_bank
   -16.6      4  ports and top -> ports and top
   -10.2      4  g_bank[*].u_bank -> g_tx[*].u_link_tx

   slack  startpoint                                  endpoint
   -84.0  g_bank[0].u_bank.result_head[2]_reg/QN      g_bank[5].u_bank.device_done_reg/D
   -40.0  g_bank[0].u_bank.result_head[3]_reg/QN      g_bank[5].u_bank.result_count[1]_reg/D
   -16.6  link_up_reg/QN                              host_link_up[2]

The first group is the answer crossbar. The head of one bank's result buffer
requests a destination link, the destination's round-robin arbiter chooses
among the eight banks, and the grant pops the head and updates the count and
done flags of the winning bank. Bank 0 sits at the west end of the macro
band and bank 5 near the east, so the path crosses the channels twice. The
second group is one top-level register that drives all 16 link-ready outputs
across the die.

The planned fix keeps the answer path at one cycle, because the go or hold
answer is already at the 8-cycle limit: the destination of each result is
decoded when the result is pushed, the arbiters use registered requests and
registered room, and each link gets its own link-ready register.

The routing estimate by layer and the band densities are listed below.

========= ======== ========= ========= ========= ========= =========
Layer     M2       M3        M4        M5        M6        M7
========= ======== ========= ========= ========= ========= =========
Usage     53.4%    51.8%     39.4%     30.9%     35.3%     10.3%
========= ======== ========= ========= ========= ========= =========

=========== ============ ============ ========
Region      Free (um2)   Cells (um2)  Density
=========== ============ ============ ========
north band  9,613        5,076        52.8%
south band  9,933        5,276        53.1%
west strip  1,939        942          48.6%
channel 0   1,956        844          43.2%
channel 1   1,956        749          38.3%
channel 2   1,956        856          43.8%
channel 3   1,956        871          44.5%
=========== ============ ============ ========

The congestion map (``img/p02_congestion.jpg``) shows the demand over the
middle of the north band and in the channels, where the crossbars run. The
clock tree, routing and the other corners were not run.
