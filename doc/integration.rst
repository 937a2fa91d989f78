==============================================================
Back-Invalidate Routing and Hazard Slice: Integration Notes
==============================================================

.. sectnum::

Placement in the switch
=======================

The switch carries four copies of ``bir_slice``, one for each quarter of the
cache lines. Each copy is programmed with its own ``CONTROL.SLICE_ID``, and
the switch sends each header only to the slice whose hash (Interface section
4.1) selects it. The four copies are identical, so one set of views serves
them all.

The block is a rectangle of 250.722 x 167.940 um (Floorplan document). Host
link pins are on the north edge, device link pins on the south edge, and the
AHB-Lite, clock, reset and scan pins on the west edge. A 24 x 24 um keep-out
at the northeast corner is left free for the switch's process and thermal
monitor, and the block has no pins there.

What the chip provides
======================

The chip must provide the items below.

=============================== ===========================================================
Item                            Requirement
=============================== ===========================================================
``core_clk``                    1.0 GHz, with 30 ps of setup and 8 ps of hold uncertainty
``ahb_hclk``                    400 MHz, asynchronous to ``core_clk``
``core_rst_n``                  asynchronous, at least 12 core cycles low
``ahb_hresetn``                 released synchronously to ``ahb_hclk``, at least 4 cycles low
link partners                   the partner rules of Interface section 3.5
port timing                     450 ps on ``host_*``, 400 ps on ``dev_*``, 1.25 ns on
                                ``ahb_*``, input and output, against the mean clock
                                arrival at the port registers
``scan_en``, ``test_mode``      0 in functional operation
supplies                        VDD and VSS on the block's top straps (M6). The feed
                                points for the IR check are not chosen yet
=============================== ===========================================================

Before the first BISnp, software writes the route table (``ROUTE``) for every
device port and LD-ID in use, and sets ``CONTROL.SLICE_ID``. BISnp traffic
for an LD-ID whose route entry is not valid is dropped as ``ROUTE_MISS``.

Budgets shared with the chip
============================

The static IR-drop limit of 3% per rail covers the chip grid and the block
together, because their drops add. The share that the block may take is set
with the chip's bump plan. The block's own drop has not been measured yet.

Hand-off views
==============

The hand-off views (GDS, LEF, Liberty for each corner, netlist, SPEF and SDC)
are built by a make target once the block is routed. They do not exist yet,
because the clock tree and routing stages are not built.
