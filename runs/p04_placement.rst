==============================================================
P04: Placement with egress room flags worked out ahead
==============================================================

P04 placed the base revision of commit 58a35ea, which differs from P03 only
in ``bir_link_tx``: the room flags of each egress queue are registers whose
next value is formed for each push case ahead of the push. Before placement
this shortened the room-to-pop path from 19 to 15 levels. After placement it
did not help. WNS went from -61.4 to -92.5 ps and TNS from -2,444 to
-3,889 ps, with the same family of paths:

::

   worst  count  start unit -> end unit
   -92.5     83  g_bank[*].u_bank -> g_bank[*].u_bank
    -2.2      2  g_rx[*].u_link_rx -> g_rx[*].u_link_rx

   slack  startpoint                          endpoint
   -92.5  g_bank[1].u_bank.fresh_reg/QN       g_bank[1].u_bank.waiting_device[2]_reg/D
   -75.1  g_bank[0].u_bank.fresh_reg/QN       g_bank[5].u_bank.waiting_device[4]_reg/D

These paths start at the flag that marks a result pushed in the same cycle,
run through the per-destination arbiters of the answer crossbar, and end at
the destination registers of the banks. The egress room no longer takes part,
so the change to ``bir_link_tx`` cannot be the cause by itself, and part of
the difference is the placement of banks 0 and 1 against the arbiters. One
run each cannot separate the two. The cause common to P03 and P04 is that
the arbitration for a destination gathers requests from all eight banks
across the macro band and returns grants within one cycle. The next change
places that arbitration in the middle channel and feeds it from the banks'
registered requests only, without the fresh result's bypass.

The figures before and after are listed below.

========= =========== ========== ======== ============== ============ ===========
Run       Commit      WNS (ps)   TNS (ps) Failing paths  Cells (um2)  Placed util
========= =========== ========== ======== ============== ============ ===========
P03       eea30be     -61.4      -2,444   90             12,912       48.8%
P04       58a35ea     -92.5      -3,889   85             12,931       48.9%
========= =========== ========== ======== ============== ============ ===========

The floorplan check passed every target, as in P03 (utilization 44.4% at the
floorplan, SLVT 17.2%). The routing estimate found no overflow (M2 52.9%,
M3 50.9%, M4 39.3%, M5 30.9%, M6 35.2%, M7 11.2%).
