==============================================================
C04: Clock-tree repair of blk with the scan order
==============================================================

C04 ran the clock-tree repair stage of C03 on the ``blk`` tree (the
``4_1_cts_tree.odb`` of C02, RTL 5cb9c17), so that both revisions take the
scan order by clock arrival and the functional hold repair.

Branch balancing moved 272 branches in three passes. Setup repair on
placement parasitics reached +10.1 ps (with the 10 ps margin) from
-143.7 ps, with the worst paths at the egress queues' clock gates. The scan
order and the hold repair then ran as in C03:

::

   scan_order: 147 buffers without a load removed
   scan_order: 4894 hold buffers in front of 4307 scan inputs
   [INFO RSZ-0046] Found 7723 endpoints with hold violations.
       0 | 0 |    0 | 0 | +0.0% | -112.222 | -71469.430 | g_rx[9].u_link_rx.pin_class_reg/D
   final | 0 | 7123 | 0 | +3.6% |   15.002 |      0.000 | g_rx[4].u_link_rx.g_slot[2].fields[26]_reg/SI

The table compares the stage with C02, whose hold repair still had the scan
enable free.

=================================== ============ ============
Figure                              C02          C04
=================================== ============ ============
Setup WNS at SS (ps)                -28.9        -157.5
Setup TNS (ps)                      -253         -23,103
Hold WNS at FF (ps)                 -81.8        +11.7
Register skew SS / FF (ps)          131 / --     153.4 / 71.8
SRAM arrival SS (ps)                --           404.3 - 447.1
Port registers from the mean (ps)   --           up to 85.8
Design area incl. macros (um2)      --           28,802
=================================== ============ ============

Setup lost 167 ps to the 12,017 hold buffers and their legalization, as in
C03 but more, since ``blk`` is 7% fuller. ``make check_clocks`` fails on
three counts: both SRAMs of bank 4 are clocked 4.1 ps after their bank's
registers, and a port register sits 85.8 ps from the mean at SS against
the limit of 50 ps. The register tree of ``blk`` is 52 ps wider than that
of ``base``. These stay open for the ``blk`` revision; its routing follows
that of ``base``.
