==============================================================
P06: First placement of the blk revision
==============================================================

P06 placed the ``blk`` revision of commit 5cb9c17, the first with the Blk
forms built (``bir_blk_split`` in each ingress link, ``bir_blk_merge`` in
each bank), in the frozen outline of the base revision and with the flow of
P05. Synthesis gave 101,759 cells and 13,754 um2, against 94,567 cells and
12,931 um2 for base. The units of the synthesis report are listed below.

=========================================== ========= ========= ===========
Unit group                                  Cells     Planned   Area (um2)
=========================================== ========= ========= ===========
16 ``bir_link_rx``                          41,058    18,000    6,016.3
16 ``bir_link_tx``                          5,928     8,000     896.3
crossbars, arbiters, result buffers         14,834    13,000    1,741.2
8 ``bir_bank``                              26,656    6,000     3,564.5
block split and merge (``blk`` only)        5,330     --        569.0
route table, registers, AHB, handshake      7,953     3,000     966.9
total                                       101,759   48,000    13,754.3
=========================================== ========= ========= ===========

Utilization at the floorplan is 47.2%, against about 48% planned for
``blk``. SLVT is 24.5% of the cells (at most 28%). Placement repair found 89
failing endpoints and closed them (22 instances resized, 13 by Vt):

::

   [INFO RSZ-0094] Found 89 endpoints with setup violations.
   WNS 2.9 ps, TNS 0.0 ps

   slack  startpoint                                   endpoint
     2.9  g_bank[5].u_bank.report_valid_reg/QN         g_rx[15].u_link_rx.owed[0][5]_reg/D
     3.4  u_core_reset.stage_2_reg/QN                  dev_out_valid[4]
     5.1  g_bank[0].u_bank.fresh_reg/QN                g_bank[1].u_bank.waiting_device[2]_reg/D

The Blk logic adds the waiter report from the banks to the links, which
now sets the worst path. The routing estimate found no overflow (M2 55.2%,
M3 53.4%, M4 41.7%), and the north and south bands placed at 55.4% and 56.5%
density, the channels at 41.8% to 48.9%.

The run was made from a second checkout of the same commit, in a build
folder of its own. The clock tree, routing and sign-off of ``blk`` were not
run.
