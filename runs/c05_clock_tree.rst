==============================================================
C05: Scan chains in the order of the clock tree
==============================================================

C05 ran the clock-tree repair stage on the tree of C01 once more, with the
scan order of C03 replaced by one that follows the tree
(``flow/scan_order.tcl``). Each chain keeps its flops, ports and band. Its
flops are sorted by their path through the clock tree from the root, with
the later subtree first at every branch and the order by location kept
among the flops of one leaf buffer. Consecutive flops then share their
leaf buffer, or a branch whose other side is clocked earlier, so OCV acts
on little of the tree that they do not share.

The rest of the stage is unchanged: branch balancing, SRAM clock buffers,
slew repair, setup repair at a 10 ps margin (+10.0 ps, as in C03), then
the scan order, hold buffers at the scan inputs still under 5 ps, and the
resizer's hold repair at 15 ps:

::

   scan_order: 165 buffers without a load removed
   scan_order: 107 hold buffers in front of 99 scan inputs
   [INFO RSZ-0046] Found 4072 endpoints with hold violations.
       0 | 0 |    0 | 0 | +0.0% | -88.537 | -44856.344 | g_rx[11].u_link_rx.pin_header[0]_reg/D
   final | 0 | 7913 | 0 | +2.2% |  15.001 |      0.000 | g_bank[5].u_bank.g_result[0].stored[26]_reg/SI

The table compares the three repairs of the same tree.

=================================== ============ ============ ============
Figure                              C01          C03 (bands)  C05 (tree)
=================================== ============ ============ ============
Scan inputs buffered by scan order  --           4,022        99
Hold buffers in all                 109          16,064       8,020
Setup WNS at SS (ps)                -35.0        -107.0       -172.3
Setup TNS (ps)                      -331         -2,443       -51,895
Hold WNS at FF (ps)                 -65.1        -7.6         +0.1
Register skew SS / FF (ps)          109 / 77     101 / 77     101 / 77
Port registers from the mean (ps)   -26 / +43    -51.7 / +49  -36.0 / +44.9
Design area incl. macros (um2)      27,596       27,744       27,032
=================================== ============ ============ ============

The scan inputs that the order leaves short fell from 4,022 to 99. Most of
the 7,913 buffers of the resizer are at the 15 ps margin, just above the
12 ps that a shift path between two flops of one leaf buffer keeps at FF
(27 ps clock to QN less 7 ps hold and 8 ps uncertainty), and at the link
inputs.

Setup is worse. The tree order crosses the chain's band where consecutive
leaf buffers lie apart, and the worst path now starts at a QN that also
drives such a hop (39.0 fF, 492 ps slew, 237.6 ps):

::

   410.8  g_bank[7].u_bank.waiting_snoop_reg/CLK
   648.4  g_bank[7].u_bank.waiting_snoop_reg/QN  39.0 fF  492.0 ps slew
   -172.3 slack at g_tx[4]...g_slot[0].u_gate.u_icg/ENA

The slew and setup repairs of the global-route stage buffer these nets.
Two changes are left for the next run of this stage: a buffer at the head
of every long scan hop, so that the functional QN net never carries it,
and a hold margin for the scan inputs below the 12 ps that such a path
keeps by construction.

The same stage on ``blk`` (tree of C02, RTL 5cb9c17) buffered 159 scan
inputs with 191 cells and took 10,103 hold buffers from the resizer. It
ended at -184.7 ps of setup (TNS -11,622 ps) and +11.7 ps of hold. As in
C04, ``make check_clocks`` fails on ``blk``: the SRAMs of bank 4 are clocked
4.1 ps after their bank's registers, and a port register sits 61.9 ps from
the mean at SS (limit 50 ps).

The netlist of the ``base`` scan-hold checkpoint after this stage passed
``make scan_shift`` (16 chains at their listed lengths, 408 s).
