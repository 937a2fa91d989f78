==============================================================
P03: Placement after the answer crossbar was registered
==============================================================

P03 placed the base revision of commit eea30be, in which the answer crossbar
arbitrates on registered one-hot requests and registered egress room, and
each port has its own link-ready register (the fixes planned in P02). It is
the first placement of a committed RTL. Synthesis gave 94,431 cells and
12,912 um2, and the placed design passed every target of the project's
floorplan check.

WNS improved from -84.0 to -61.4 ps at SS, but TNS grew from -635 to
-2,444 ps because the paths between banks now end at more registers:

::

   worst  count  start unit -> end unit
   -61.4     84  g_bank[*].u_bank -> g_bank[*].u_bank
   -14.1      6  u_regs -> g_rx[*].u_link_rx

   slack  startpoint                          endpoint
   -61.4  g_bank[0].u_bank.fresh_reg/QN       g_bank[5].u_bank.waiting_device[2]_reg/D
   -61.4  g_bank[0].u_bank.fresh_reg/QN       g_bank[4].u_bank.waiting_host[7]_reg/D
   -48.0  g_bank[0].u_bank.fresh_reg/QN       g_bank[5].u_bank.waiting_host[5]_reg/D

The link-ready outputs and the pop of the result buffers no longer fail. The
remaining group starts at bank 0's result-push flag and ends at the
per-destination request registers of banks 4 and 5, so the arbitration state
shared by the eight banks still makes one path across the macro band, from
the west tile to the east ones. The next change keeps that state local to
each destination (a per-destination round-robin pointer that sees only
registered requests) or places the answer arbiters in the channel between
the middle tiles. This was not run before the session's landing.

The figures before and after are listed below.

========= =========== ========== ======== ============== ============ ===========
Run       Commit      WNS (ps)   TNS (ps) Failing paths  Cells (um2)  Placed util
========= =========== ========== ======== ============== ============ ===========
P02       working     -84.0      -635     32             12,726       48.5%
P03       eea30be     -61.4      -2,444   90             12,912       48.8%
========= =========== ========== ======== ============== ============ ===========

The project's floorplan check on P03 printed:

::

   PASS outline      die 250.722 x 167.940 um, frozen 250.722 x 167.940 um
   PASS utilization  44.3% at the floorplan, target 44% +/- 1; 48.8% placed
   PASS keep-out     0 cells, macros or pins in the northeast 24.0 um square
   PASS pins         2824 of 2824 signal pins on their side, layer and port eighth
   PASS macros       16 macros, pins facing their channels
   PASS scan         16 chains, 17025 scan flops, longest 1131 (at most 1400)
   PASS layers       flow routes M2 to M7 with M1 rails, limit M7; 0 nets routed, 0 pins or nets above it
   PASS vt           SLVT 16.9% of 94902 cells (at most 28%)

The routing estimate found no overflow on any layer (M2 53.2%, M3 50.9%,
M4 39.2%, M5 30.7%, M6 34.7%, M7 11.0%). The north and south bands placed at
52% and 53% density and the channels at 39% to 46%. Hold, the clock tree,
routing and the TT and FF corners were not run.
