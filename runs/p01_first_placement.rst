==============================================================
P01: First placement of the base revision
==============================================================

The first placement of the full base netlist at the SS corner (functional
constraints, ideal clocks, 5% OCV, scan flops and clock gates in) missed the
1.0 ns period by 376 ps. The RTL was a working copy that preceded the first
commit of the core units, so the run cannot be repeated from a commit.

The worst paths all ran inside and between the receive links, from the
issue state of one link through a bank arbiter to the accept and slot state
of another link:

::

   slack  startpoint                                   endpoint
  -375.7  g_rx[7].u_link_rx.slot_after[0][3]_reg/QN    g_rx[7].u_link_rx.slot_state[0][4]_reg/D
  -357.7  g_rx[6].u_link_rx.g_slot[4].bank[1]_reg/QN   g_rx[5].u_link_rx.slot_state[1][6]_reg/D
  -348.2  g_rx[7].u_link_rx.slot_after[1][13]_reg/QN   g_rx[5].u_link_rx.slot_state[0][4]_reg/D

Grant and accept were computed in one cycle, so the request vector, the
16-way round-robin arbiter, the choice among several grants and the slot
update formed one path across the north band and the macro band.

The fix registers the bank grant at E2 and lets the link accept at E3. The
SRAM read, verdict and answer crossbar each move one edge later. To keep the
answer latency at 8 cycles, the egress queues drive the pins through the
class multiplexer without a separate pin register.

The figures before and after are listed below. P02 ran on a later RTL that
also added the reservation rule found by the message model.

======== ========== ============ ================ ==============
Run      WNS (ps)   TNS (ps)     Cell area (um2)  Utilization
======== ========== ============ ================ ==============
P01      -375.7     -134,099     12,202           43.4%
P02      -84.0      -635         12,726           43.9%
======== ========== ============ ================ ==============
