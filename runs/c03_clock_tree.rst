==============================================================
C03: Clock-tree repair with scan chains ordered by clock arrival
==============================================================

C03 ran the clock-tree repair stage again on the tree of C01 (same
placement, same ``4_1_cts_tree.odb``), with the stage as committed: hold
repaired in functional mode, and a new step that orders the scan chains by
clock arrival before the hold repair (``flow/scan_order.tcl``).

The cause was R01. In functional mode the scan inputs are timed too, and
the shift path from one flop's QN to the next flop's SI has no logic. The
chains were stitched by location before the tree, so neighbours could sit
on branches 100 ps apart at FF. Of the hold misses at global route, about
nine in ten were at scan inputs (placement parasitics of R01's database,
2,319 scan inputs and 221 data inputs below zero):

::

   Endpoint: g_bank[2].u_bank.lookup_valid_reg (SI)
   225.2  clock network delay, launch (lookup[50]_reg)
   338.6  clock network delay, capture
   -86.5  slack (VIOLATED)

The new step keeps each chain's flops, ports and band of the floorplan. It
sorts them into bands of 6 ps of early arrival at FF, latest band first,
and keeps the order by location inside a band, so the capturing flop is
never clocked more than 6 ps after the launching one. The serpentine of
each chain starts and ends at the west edge, so a band's pass ends near
where the next one starts. Estimated from the placed locations, the scan
wires grew from 37 mm to 73 mm in all, against about 1,250 mm of signal
wire. The scan inputs that still missed a 5 ps margin got hold buffers of
their own. The hold repair of the resizer then covered the rest:

::

   scan_order: chain 5, 1131 flops, early arrival spread 75.7 ps
   scan_order: 165 buffers without a load removed
   scan_order: 4405 hold buffers in front of 4022 scan inputs
   [INFO RSZ-0046] Found 7938 endpoints with hold violations.
       0 |       0 |       0 |  0 |  +0.0% | -88.537 | -45097.594 | g_rx[11].u_link_rx.pin_header[0]_reg/D
   final |       0 |   11659 |  0 |  +3.2% |  15.001 |      0.000 | g_rx[10].u_link_rx.g_slot[0].fields[17]_reg/SI

The band order did less than its model promised. The model took the early
arrival at both ends, but the hold check takes the capturing flop's late
arrival, and 5% OCV on the part of the tree that the two flops do not share
costs up to 20 ps where they sit on different branches. A second model,
run on this stage's tree, counts that part (10.5% of the capture side's
arrival below the deepest shared buffer) and compares three orders of the
same chains:

=================================== ============ ============ ============
Order                               Scan wire    Hops under   Hold
                                    (mm)         5 ps         buffers
=================================== ============ ============ ============
by location (as stitched)           37.2         7,914        9,896
bands of 6 ps (this stage)          70.7         5,996        5,996
depth-first through the tree        104.1        1,758        1,812
=================================== ============ ============ ============

An order that puts all flops of one leaf buffer in a row, and the leaf
buffers in depth-first order of the tree with the later subtree first,
would need about a third of the buffers for 33 mm more scan wire. It is not
built yet.

The table compares the stage with C01.

=================================== ============ ============
Figure                              C01          C03
=================================== ============ ============
Setup WNS at SS (ps)                -35.0        -107.0
Setup TNS (ps)                      -331         -2,443
Hold WNS at FF (ps)                 -65.1        -7.6
Hold TNS (ps)                       -38,942      -12.5
Hold buffers                        109          16,064
Register skew SS / FF (ps)          109 / 77     101 / 77
SRAM lead (ps)                      18.7 - 35.6  15.6 - 34.2
Port registers from the mean (ps)   -26 / +43    -51.7 / +49.1
Design area incl. macros (um2)      27,596       27,744
=================================== ============ ============

Setup was +10.0 ps (with the 10 ps margin) after its repair and before the
scan order. The hold buffers moved cells by up to 23.5 um in legalization
and raised the wire length by 8%, and the worst path now starts at a flop
whose QN also drives the next scan input across the chain's band (12.7 fF,
131 ps). The global route of this database (R04) needed 32 rip-up
iterations and detoured clock nets, and was stopped.
One port register is clocked 51.7 ps before the mean at SS, against the
limit of 50 ps, so ``make check_clocks`` fails on this database.
