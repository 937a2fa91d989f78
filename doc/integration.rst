==============================================================
Back-Invalidate Routing and Hazard Slice: Integration Notes
==============================================================

.. sectnum::

Design
======

The switch carries four copies of ``bir_slice``, one for each quarter of the
cache lines. Each copy is programmed with a different ``CONTROL.SLICE_ID``, and
the switch sends each header only to the slice whose hash (Interface,
section 4.1) selects it. The copies are identical, so one set of views
serves all four.

The block is hardened flat in ASAP7 as one rectangle of 251.856 x 168.750 um,
with a core margin of 1.080 um on every side. The revisions ``base`` and
``blk`` share this outline, the pin positions and the supply pins, so either
can be placed in the same slot. Host links enter on the north edge, device
links on the south edge, and the AHB-Lite slave, clocks, resets and scan on
the west edge. A 24 x 24 um keep-out at the northeast corner is left for the
switch's process and thermal monitor (section 6).

Pins
====

Sides and layers
----------------

Every signal pin lies on the die edge, on its layer's track grid, and is
0.192 um deep. The pins of each side are listed below. Coordinates are from
the block's southwest corner.

======= =============================================== ====== ============ ===================================
Edge    Ports                                           Pins   Layers       Span
======= =============================================== ====== ============ ===================================
north   ``host_*``                                      1,352  M5, M7       x = 1.000 to 226.856 um
south   ``dev_*``                                       1,336  M5, M7       x = 1.000 to 250.856 um
west    ``ahb_*``, ``core_clk``, ``core_rst_n``,        136    M4, M6       y = 24.375 to 144.375 um
        ``scan_*``, ``test_mode``
======= =============================================== ====== ============ ===================================

Consecutive pins alternate between the two layers of their side. The pins
are 0.024 um wide on M4 and M5 and 0.032 um on M6 and M7. On the north and
south edges each link port has its own eighth of the span, port 0 at the
west, with the inbound link's valid, class, header and credit pins first,
then the outbound link's, then ``*_link_up``. The west pins run from north to
south as the AHB-Lite inputs, ``ahb_hclk``, ``ahb_hresetn``, ``core_clk``,
``core_rst_n``, the AHB-Lite outputs, ``test_mode``, ``scan_en``,
``scan_in`` and ``scan_out``, so the clocks enter near the middle of the
edge. The exact shapes are in the LEF view. The supply pins are described
in section 5.

Port budgets
------------

Every input and output delay counts from the mean arrival of its clock at
the block's registers, not from the clock pin. An input budget of
450 ps therefore means that the chip's path must bring the input to the pin
at most 450 ps after the clock edge reaches the block's registers on
average, and an output budget of 450 ps leaves the chip 450 ps from the
same point for its path to the partner's register. The minimum delay is 0
in every case, so an input must not change before that mean arrival, and an
output never changes before it. The budgets are listed below.

=================================== ============= ========== ============= ============================
Ports                               Clock         ``func``   ``shift``     Note
=================================== ============= ========== ============= ============================
``host_*``                          ``core_clk``  450 ps     2,000 ps
``dev_*``                           ``core_clk``  400 ps     2,000 ps
``ahb_*``                           ``ahb_hclk``  1,250 ps   2,000 ps      ``ahb_hresetn`` included
``scan_in``, ``scan_out`` 0 to 14   ``core_clk``  200 ps     2,000 ps
``scan_in``, ``scan_out`` 15        ``ahb_hclk``  500 ps     2,000 ps
``scan_en``, ``test_mode``          ``core_clk``  200 ps     2,000 ps      held at 0 in ``func``, 1 in
                                                                           ``shift``
``core_rst_n``                      none          1,000 ps   2,000 ps      ``func``: bounded from the pin,
                                                                           no hold check
=================================== ============= ========== ============= ============================

The link-ready, valid and credit outputs also fall with ``core_rst_n``, at
any point of the cycle and outside their budgets (section 3.3).

The block was timed with every input driven by ``BUFx4_ASAP7_75t_L`` and
every output loaded with 5 fF. A weaker driver or a larger load must be
timed at the top with the Liberty views.

The mean arrival is the block's clock insertion delay. The Liberty view of
each corner gives the latest and earliest insertion of ``core_clk`` and
``ahb_hclk`` as their clock-tree paths, and the hand-off constraints name
the register whose clock pin stands for the mean. The figures of the final
run are to be filled in from its clock report.

Clocks and resets
=================

Clocks
------

The two clocks are asynchronous to each other. The block's constraints are
given below.

============ ============ ======== ============== ============== ===========================
Clock        Pin          Period   Uncertainty    Period in      Domain
                                   setup, hold    ``shift``
============ ============ ======== ============== ============== ===========================
``core_clk`` ``core_clk`` 1.0 ns   30 ps, 8 ps    10 ns          links, banks, registers
``ahb_hclk`` ``ahb_hclk`` 2.5 ns   75 ps, 8 ps    10 ns          AHB-Lite slave
============ ============ ======== ============== ============== ===========================

Both clock trees start at the west clock pins.

Resets
------

Both resets are active low and assert asynchronously. ``core_rst_n`` is
released inside the block through a two-stage synchronizer on ``core_clk``.
The chip releases ``ahb_hresetn`` synchronously, so it resets the AHB
slave's registers directly and is timed as an ``ahb_hclk`` input. The
requirements on the chip are listed below.

================= ========================= ================================== ===================
Reset             Assertion                 Release                            Minimum low time
================= ========================= ================================== ===================
``core_rst_n``    asynchronous              asynchronous                       12 core cycles
``ahb_hresetn``   asynchronous              synchronous to ``ahb_hclk``        4 fabric cycles
================= ========================= ================================== ===================

In test mode the synchronized resets follow their pins, so that scan
controls them. In ``shift`` both resets must be held at 1.

Reset of one domain alone
-------------------------

Either reset can be asserted while the other domain runs. The outcome of
each is given below (Interface, section 6).

================= =========================================== ===========================================
Reset             Inside the block                            At the pins
================= =========================================== ===========================================
``core_rst_n``    link queues, credits, counters, route       The link-ready, valid and credit outputs
alone             table, error status and enables are         fall with ``core_rst_n``, at any point of
                  cleared, and every lookup and queued        the cycle. A header or credit pulse that
                  message is dropped. After release every     the fall cuts may be taken or missed by the
                  bank clears its SRAMs, one set a cycle.     partner, whose capture of these pins must
                  The AHB slave keeps running.                tolerate the change. ``*_link_up`` rise at
                                                              most 262 core cycles after release, and
                                                              the initial credits follow. AHB transfers
                                                              are answered ERROR in the windows of the
                                                              Interface document, section 6.1.
``ahb_hresetn``   the AHB slave and the fabric half of the    ``ahb_hreadyout`` is 1 and ``ahb_hresp`` 0
alone             register handshake are cleared. The core    during the reset. A transfer whose address
                  keeps its registers, route table and        phase is sampled at the first rising edge
                  traffic. An access caught in the middle     of ``ahb_hclk`` after the release, or
                  completes in the core or does not take      later, is served.
                  place, and the bus sees no response for it.
================= =========================================== ===========================================

A core reset clears the route table and ``CONTROL``, so software must
program them again after it (section 4.3).

Links
=====

Link-up and credits
-------------------

Each of the 16 links is credit based in both directions, with two message
classes on every link except device out. The rules that the chip's link
logic must follow are these (Interface, sections 3.2 to 3.4).

* While ``*_link_up`` of a link is 0, the partner sends no header and no
  credit, and clears both of its credit counts. The slice ignores headers
  and credit pulses on that link.
* When ``*_link_up`` rises, the slice pulses 4 credits of each class, one a
  cycle from the cycle in which ``*_link_up`` is first 1. The partner
  returns its own initial credits as pulses and may send its first header
  in the cycle after it sees the first credit pulse.
* A credit is a one-cycle pulse on the class's bit of the credit bus. The
  slice returns at most one a cycle for each class.
* The slice counts egress credits in 4-bit counters for each class. A
  partner must never have more than 15 credits outstanding with the slice
  in one class. A pulse beyond that is ignored and counted as
  ``CREDIT_OVERFLOW``.
* A header sent without a credit is dropped and counted as
  ``HEADER_OVERRUN``.

Partner rules
-------------

The slice is free of deadlock only if its partners keep the rules of the
Interface document, section 3.5. In short, they are these.

1. Hosts accept answers and devices accept BIRsp without waiting for any
   other traffic of the slice, and return those credits unconditionally.
2. A host may withhold BISnp credits until the slice accepts its BIRsp.
3. A device completes every request that it has admitted, and sends its
   completion notice, without waiting for a BIRsp.
4. The switch sends to each slice only lines whose slice hash equals that
   slice's ``CONTROL.SLICE_ID``.
5. A Blk form is naturally aligned to its 2 or 4 lines.
6. A host echoes the line address, BITag and LD-ID of a BISnp in its BIRsp.
7. Only the host that owns an LD sends requests for its lines.

Software setup
--------------

After every core reset, and before the first BISnp, software writes
``CONTROL.SLICE_ID`` (0 to 3, different in each copy) and a ``ROUTE`` entry
for every device port and LD-ID in use. A BISnp whose route entry is not
valid is dropped as ``ROUTE_MISS``. ``LINK_ENABLE`` comes out of reset with
every link enabled. ``STATUS.READY`` shows that the SRAM clear has ended.

Power
=====

Supply pins
-----------

The block has one power domain on VDD and VSS. Its supply pins are the M6
straps of its grid, which run east to west across the die. They are
0.288 um wide, VDD and VSS alternate, and each net repeats every 5.4 um.
The grid stays below M7, so the chip connects from M7 straps with vias
onto the M6 pins. The straps end at the keep-out's halo
(section 6), and no supply pin lies inside it.

Feed points and IR drop
-----------------------

The sign-off's static IR drop is computed with the block fed where a chip
grid would drop onto it: vertical chip straps on M7 every 21.6 um, starting
10.8 um east of the core's west edge, each with a via onto every M6 strap
of its net that it crosses, outside the keep-out. That gives 364 feed points
on each rail, listed in ``signoff/ir_sources.toml`` and written from the
power grid by ``make ir_sources``. A chip grid that feeds the block more
sparsely than this must be analysed at the top.

The specification's limit of 3% static drop per rail covers the chip grid
and the block together, because their drops add. The chip's share is 3%
less the block's own drop at these feed points.

Both revisions' figures are on the grid with channel straps (Floorplan
document, power grid), from the full sign-off runs of the current RTL.
The hand-off views built so far are of the frozen RTL (base: R23; blk:
R16); none has been written from the current RTL.

================ =========================================================
Rail             Block's own drop at the feed points
================ =========================================================
VDD              base 1.79% (full sign-off run R28), blk 2.56% (R29)
VSS              base 2.64% (R28), blk 2.40% (R29)
================ =========================================================

Keep-out
========

The keep-out is the 24 x 24 um square at the northeast corner, from
x = 227.856 um and y = 144.750 um to the corner. It holds the switch's
process and thermal monitor, which chip integration places. The block puts
no cells, macros or pins in it, and keeps its own metal on M1 to M7 out of
the square and a halo of 0.5 um around it, so the monitor's metal may reach
the square's edge. Rows stop at the halo's west edge, and the supply straps
end at the halo.

The LEF view leaves the square and its halo open on every layer: its
obstructions end at x = 227.356 um and y = 144.250 um. The chip reaches the
monitor from the north and east die edges, or over the block on M8 and M9,
which the block does not use. The north pins end 1 um west of the square.

Scan and test
=============

The block has 16 scan chains, one from each ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 14 hold the ``core_clk`` flops and chain 15
holds every ``ahb_hclk`` flop. No chain holds more than 1,400 flops. Every
scan flop is ``SDFHx1`` to ``x3`` or ``SDFLx1`` to ``x3``, whose only output
is inverted, so a chain inverts at every flop. The flops of the two reset
synchronizers have an asynchronous reset and no scan twin, and stay out of
the chains. The order of every chain, its clock and its length are in the
scan chain view (section 8). The chain lengths of the final run are to be
filled in from it.

The test ports are used as listed below.

================= ================= ================= ================================================
Port              ``func``          ``shift``         Effect
================= ================= ================= ================================================
``scan_en``       0                 1                 selects the scan input of every flop, and opens
                                                      the clock gates
``test_mode``     0                 1                 opens the clock gates, and lets the reset
                                                      synchronizers follow their pins
``core_rst_n``,   functional        1                 held inactive while the chains shift
``ahb_hresetn``
``core_clk``,     1.0 GHz, 400 MHz  100 MHz           both shift clocks run at the same rate
``ahb_hclk``
================= ================= ================= ================================================

A chip that does not use scan must tie ``scan_en`` and ``test_mode`` to 0.

Hand-off views
==============

Files
-----

``make views VARIANT=base`` or ``VARIANT=blk`` writes the views of one
revision into ``build/flow/VARIANT/views/`` from that revision's final
database (``6_final.odb``, ``6_final.gds`` and ``6_final.v``), and rebuilds
that database first when the inputs of any stage have changed. The files
are listed below.

============================== ==============================================================
File                           Content
============================== ==============================================================
``bir_slice.gds``              layout, a copy of ``6_final.gds``. The SRAMs stream as empty
                               cells
``bir_slice.lef``              abstract: pins and obstructions, keep-out open
``bir_slice.v``                final netlist, without fill and tap cells
``bir_slice_SS.lib``           timing model at SS (0.63 V, 100 C)
``bir_slice_TT.lib``           timing model at TT (0.70 V, 25 C)
``bir_slice_FF.lib``           timing model at FF (0.77 V, 0 C)
``bir_slice_SS.spef``          parasitics extracted in the SS session
``bir_slice_TT.spef``          parasitics extracted in the TT session
``bir_slice_FF.spef``          parasitics extracted in the FF session
``bir_slice_func.sdc``         constraints of ``func``, as written out by the timer
``bir_slice_shift.sdc``        constraints of ``shift``, as written out by the timer
``bir_slice_scan_chains.txt``  scan chains in shift order, with clock, length and ports
============================== ==============================================================

How they are made
-----------------

Each corner is written in a separate OpenROAD session, with only that
corner's Liberty loaded. With several corners in one session, the fast
model would take the slow corner's clock-to-output and hide hold misses at
the top. Each session extracts the routed block with the platform's
extraction rules and writes that corner's SPEF. The ASAP7 platform has one
extraction model, so the three SPEF files come from the same rules and hold
the same parasitics. Their timing differs only by the cell libraries.

The timing model of each corner is written by ``write_timing_model`` on
that corner's parasitics, from the ``func`` constraints without their
``set_driving_cell`` lines. With a driving cell on the clock pin, the model
would count that driver into every arc, and the top adds its own. The model
therefore covers functional mode, with ``scan_en`` and ``test_mode`` at 0.
It holds setup and hold checks of the inputs, clock-to-output arcs and the
clock-tree paths of both clocks. Shift timing at the top uses the budgets of
section 2.2. The SRAM has a typical Liberty view only, which every corner
reads, so every figure through it is an estimate.

The abstract is written by ``write_abstract_lef -bloat_occupied_layers``,
which gives the pins and one obstruction over the whole die on every layer
that the block uses. The script replaces that obstruction on each layer by
rectangles that cover the die less the keep-out and its halo, and less
every pin of that layer with one minimum spacing around it, so that the top
reaches each pin from outside the block.

The mode constraints are read in two further sessions on the SS
parasitics and written out again by the timer, so that they need nothing
from the sign-off installation. Each port budget then names the register
clock pin nearest the mean arrival at SS as its reference.

The target fails if any session fails, or if any file of the table above is
missing or empty at the end. Its logs are ``views_SS.log``,
``views_TT.log``, ``views_FF.log``, ``views_func.log`` and
``views_shift.log`` in ``build/flow/VARIANT/logs/``. On a routed base
database of 110,535 nets a corner session took 5 to 7 minutes on four
threads and at most 2.8 GB, and a mode session 2.5 minutes.
