==============================================================
Back-Invalidate Routing and Hazard Slice: Floorplan
==============================================================

.. sectnum::

Design
======

``bir_slice`` is placed flat in one rectangular outline that both revisions
share, together with their pin placement. Data flows from north to south.
The host links sit in a band under the north edge, the 16 SRAMs fill a macro
band across the middle in four tiles, and the device links sit in a band over
the south edge. The AHB-Lite slave, registers, reset synchronizers and the
clock entry take a strip on the west side of the macro band. A 24 x 24 um
keep-out at the northeast corner holds the switch's process and thermal
monitor and takes no cells, macros or pins.

The flow that builds the floorplan is listed below.

================ ========================= ===========================================
Stage            Script                    Checkpoint in ``build/flow/VARIANT``
================ ========================= ===========================================
synthesis        ``flow/synth.tcl``        ``1_synth.v``
floorplan        ``flow/floorplan.tcl``    ``2_1_floorplan.odb``
power grid       ``flow/pdn.tcl``          ``2_2_pdn.odb``
scan flops       ``flow/scan.tcl``         ``2_3_scan.odb``
global placement ``flow/place_global.tcl`` ``3_1_place_global.odb``, ``scan_chains.txt``
placement        ``flow/place.tcl``        ``3_2_place.odb``
clock trees      ``flow/cts.tcl``,         ``4_1_cts_tree.odb``, ``4_cts.odb``,
                 ``flow/cts_repair.tcl``   ``scan_chains_ordered.txt``
================ ========================= ===========================================

Outline
=======

Derivation
----------

The core area is the standard-cell area divided by the starting utilization,
plus the macros and the keep-out. Utilization is the standard-cell area (taps
included, fill excluded) over the core area less macros and keep-out. The
outline below comes from a base synthesis of the RTL before its freeze and is
kept in ``flow/outline.tcl``. It is derived once more at RTL freeze and then
never changes. ``make outline`` prints the derivation from the current base
netlist.

The derivation is given below.

======================================= ==============
Item                                    Value
======================================= ==============
standard cells, base synthesis          12,726 um2
taps and end caps, estimate             198 um2
cells over 0.44                         29,372 um2
16 SRAMs of 16.72 x 42.0 um             11,236 um2
keep-out                                576 um2
core area                               41,184 um2
core, at 1.5:1                          248.562 x 165.780 um
core margin on every side               1.080 um
die                                     250.722 x 167.940 um
======================================= ==============

The core width is a multiple of the 0.054 um site and its height a multiple
of the 0.270 um row. The margin of four rows leaves room for the pins'
shapes between the die edge and the first row.

Utilization targets
-------------------

The ``blk`` revision adds about 8% of logic in the same outline. Its
starting utilization is about 48%. The project's floorplan check holds the
base revision to 44% within 1 point and ``blk`` to 48% within 2 points,
measured on the floorplan checkpoint of each revision.

Regions
=======

The regions follow from the macro band, which is centred in the core. Their
sizes are given below.

============== ================================ =================================================
Region         Size                             Content
============== ================================ =================================================
north band     248.6 x 40.8 um                  8 host ``bir_link_rx`` and ``bir_link_tx``, port 0 west
macro band     248.6 x 85.0 um                  4 tiles of two SRAM columns
channels       4 of 23.0 x 85.0 um              bank logic, bank arbiter, crossbar slices
west strip     22.8 x 85.0 um                   AHB-Lite slave, registers, synchronizers, clock entry
south band     248.6 x 40.0 um                  8 device ``bir_link_rx`` and ``bir_link_tx``, route table
keep-out       24 x 24 um at the northeast      nothing
============== ================================ =================================================

The channel width is ``channel_target`` in ``flow/settings.tcl``. The west
strip takes the rest of the width and is never narrower than 10 um.

Keep-out
--------

The keep-out holds the process and thermal monitor that chip integration
places, with its own metal up to the square's edge. The block keeps all of
its metal out of the square and out of a 0.5 um halo around it, which is
more than the widest spacing rule of M1 to M7. The floorplan puts a hard
placement blockage on the square and routing obstructions on M1 to M7 over
the square and halo. Rows that reach into the halo, and the row below it,
end at the halo's west edge, so no cell, tap or rail lies inside, and the
rail under the halo's south edge still meets the straps. The power grid
and both routers stop at the obstructions, and the M6 supply pins end at
the halo. ``make check_floorplan`` fails on any cell, pin, strap or routed
wire inside the square or its halo.

Macros
======

Placement
---------

The 16 ``fakeram_256x64`` instances are found by master name and sorted by
the bank and way numbers in their instance names. Bank b sits in tile b/2,
even banks in the west column of the tile and odd banks in the east column.
The columns of a tile face each other across the tile's channel, because
every signal pin of the SRAM lies on one long edge (M4). Way 1 is the lower
SRAM of a column and way 0 the upper one, mirrored so that the address,
control and clock pins of both ways meet at the column's centre line. The
tiles abut back to back, so the east column of one tile touches the west
column of the next. The east column of the last tile is flush with the
core's east edge.

The orientations are listed below.

============= ============ =============
Column        Way 1 (low)  Way 0 (high)
============= ============ =============
west (even)   ``MY``       ``R180``
east (odd)    ``R0``       ``MX``
============= ============ =============

Alignment
---------

Every macro lies on the manufacturing grid. The lower way starts on a row
edge at a multiple of 48 nm, so its M4 pins sit on the M4 tracks (pitch
48 nm, offset 12 nm). The gap between the two ways is 1.032 um, which gives
the mirrored upper way the same track alignment. Rows are cut 1.08 um around
every macro. The floorplan stage stops when a macro leaves the core, overlaps
another, is off the grid or has a pin off its track.

Pins
====

Pins are placed by a formula, not by the pin placer, so both revisions get
the same positions. North and south pins are on M5 and M7 in turn (both
vertical in ASAP7), west pins on M4 and M6 in turn (both horizontal), each on
its layer's track grid. Every port of the RTL must belong to one side, or the
floorplan stage stops.

The sides are listed below.

======= =============================================== ====== ====================================
Edge    Ports                                           Pins   Span
======= =============================================== ====== ====================================
north   ``host_*``, in port order, port 0 at the west   1,352  1 um from the west corner to 1 um
                                                               short of the keep-out
south   ``dev_*``, in port order, port 0 at the west    1,336  1 um from each corner
west    ``ahb_*``, ``core_clk``, ``core_rst_n``,        136    120 um centred on the edge
        ``scan_*``, ``test_mode``
======= =============================================== ====== ====================================

A link port's pins are spread evenly over its own eighth of its edge, in the
order valid, class, header bits, credits in, then the output direction and
``link_up``. On the north edge an eighth is 28.1 um for 169 pins, a pitch of
0.17 um. On the south edge it is 31.1 um for 167 pins, a pitch of 0.19 um.
The west pins are 0.88 um apart. The west pins run from
north to south as AHB-Lite inputs, ``ahb_hclk``, ``ahb_hresetn``,
``core_clk``, ``core_rst_n``, AHB-Lite outputs, ``test_mode``, ``scan_en``,
``scan_in`` and ``scan_out``, so the clocks enter at the middle of the edge.

Power grid
==========

The grid is built by ``flow/pdn.tcl`` on VDD and VSS. Its layers are given
below.

======= ========== ========== =============================================
Layer   Width      Pitch      Use
======= ========== ========== =============================================
M1, M2  0.018 um   0.54 um    rails along the rows
M5      0.120 um   10.8 um    straps over the standard-cell area
M5      0.120 um   one pair   channel straps, 3.58 um from an SRAM column
                              where the first core strap is farther than
                              5.4 um
M5      0.120 um   2.7 um     straps over each SRAM, from its M4 supply rails
M6      0.288 um   5.4 um     straps across the die, block supply pins
======= ========== ========== =============================================

The SRAM's VDD and VSS pins are M4 rails across the macro. A macro grid for
each SRAM crosses them with M5 straps at 2.7 um and joins those to the M6
straps, so the macro band is denser than the rest. The macro grid's halo is
two rows, so the core straps reach every rail that cells sit on
(``make check_rails`` holds each rail to a via stack every two M5 pitches).
The M6 straps are the block's supply pins. Every strap ends at the
keep-out's halo. The grid stays below M7, so the via spacing of M6 to M7
straps and the missing resistance of M8 and M9 do not arise. The power grid
stage stops when an instance's supply pin is on no net or the grid is not
connected.

Static IR drop is limited to 3% per rail, with every SRAM counted at its
own power and the specification's top-up. The block is fed where a chip
grid would drop onto its top straps: vertical chip straps on M7 every
21.6 um (four M6 pitches), starting 10.8 um from the core's west edge, each
with a via onto every M6 strap of its net that it crosses, outside the
keep-out. ``make ir_sources`` writes these feed points into
``signoff/ir_sources.toml`` from the power grid.

The M5 pitch follows from the drop budget. In the full sign-off of R08, on
straps every 5.4 um, VDD dropped 0.71 mV at the median instance, 2.04 mV at
the 99th percentile and 7.46 mV at worst, where one rail had no via stack
for 43.2 um (3% is 21 mV). Along a rail between two stacks the drop rose by
only about 0.2 mV, so the chip feed and the M6 straps carry nearly all of
it. A rail fed at both ends drops with the square of the stack spacing, so
10.8 um gives about 0.8 mV along the rail and a worst drop near 3 mV, well
inside the budget. The M2 to M5 via stacks on every rail under each M5
strap block M3 under the strap and cut the M4 tracks that lie over the
rails, and M2 to M4 carry most of the detailed router's markers, so the
pitch is doubled to 10.8 um rather than kept at 5.4 um. The M6 pitch stays
at 5.4 um: the feed points sit on the M6 straps, and M6 lies above the
pin-access layers.

The rails between an SRAM column's halo and the first core strap of its
channel are fed from one end only, and such a rail drops four times as much
as one of the same length between two straps. The channels are 23 um wide
and do not repeat on the 10.8 um pitch, so that end runs from 2 to 11 um.
Beside bank 2 it was 11 um long and held the clock trees' upper buffers,
and VSS dropped 3.11% there (R15). Every channel edge whose first core strap
lies more than half a pitch (5.4 um) from the SRAM grid's halo therefore
gets a VDD and VSS strap pair of its own, 2.5 um outside the macro's
placement halo, so that its stacks stay clear of the SRAM pins' M4 wires.
Five channel edges get one (R17).

Clocks and resets
=================

Both clocks and both resets enter on the west edge near its middle, and
both trees start there.

Clock trees
-----------

The trees are built by ``flow/cts.tcl`` and ``flow/cts_repair.tcl`` after
detailed placement. Their settings are listed below.

================================ ==============================================
Item                             Setting
================================ ==============================================
buffers                          ``BUFx12_ASAP7_75t_L`` at the root, ``BUFx8``
                                 and ``BUFx12`` (LVT) below it
wire estimate                    M5 (19 ohm/um), between the leaves' layers
                                 and the trunks'
routing layers                   clock nets M4 to M7, no spacing rule
register clusters                20 sinks within 50 um
clock-gate clusters              8 gates within 60 um
branch balancing                 passes at 40, 25 and 20 ps, radius 60 to 100 um,
                                 then one at 20 ps within 45 um
clock repeaters                  ``BUFx8`` at most 40 um apart on every clock
                                 wire that reaches a tree cell from beyond 50 um
                                 or a register from beyond 40 um
port-register trim               on the global route, branches beyond 25 ps,
                                 up to four rounds
SRAM lead on its bank            30 ps, one ``BUFx8`` for each bank's two SRAMs,
                                 its tap within 50 um or given repeaters
================================ ==============================================

The core clock reaches 16,959 registers, 11,768 of them behind the 208 clock
gates, and the 16 SRAMs. The tree builder gives the gates a tree of their own
and balances it against the register tree by each gate's subtree delay,
which leaves a few hundred branches 100 to 250 ps off the rest. The flow
therefore moves each leaf buffer and each clock gate whose registers are off
the mean arrival by more than the pass's tolerance to a nearby ungated tree
buffer whose arrival brings them closest to it (``flow/clock_balance.tcl``).

The SRAM clock pins are taken off the tree before it is built, so that the
tree builder does not give them a separate macro tree. Afterwards the two
SRAMs of each bank get a ``BUFx8`` between their clock pins, fed from the
tree buffer whose arrival clocks them 30 ps ahead of their bank's registers.
The lead covers the SRAM inputs' 50 ps hold with the tree instead of buffer
chains, and gives the read data 30 ps more. ``make check_clocks`` reports
insertion delay and skew of each clock, the SRAM leads and the spread of the
registers on port paths, and fails on an SRAM that is later than its bank or
more than 80 ps ahead of it. Its failing case moves one SRAM to the clock
port's net. The figures of the trees are in the run record C01.

The balancing reads clock wires estimated on M5. On the global route's
wires the registers of the core clock spread 2.5 times as far (R06), and
the growth sits in a few dozen upper nets of both trees and in the tree
builder's delay buffers, which span 100 to 150 um unbuffered and take
detours of about twice their extent (R07). Balancing again on
global-route parasitics was tried and failed (R06). The trees therefore
bound the length of their wires: every clock wire that reaches a buffer or
clock gate from more than 50 um of its driver gets a chain of repeaters,
after the tree builder and again after the balancing, whose moves hang a
branch up to 100 um away; a last balancing pass moves branches only within
the repeaters' reach (``flow/clock_wires.tcl``). On placement estimates
this took the tree's total negative slack from -51.9 to -5.7 ns (C06), but
on the global route of C07 the registers still spread over 354 ps (R10).

Register leaves get repeaters too. The tree builder drives the registers
of a clock gate's subtree from branch buffers that stand where its
branches meet, and every register net that broke the 60 ps clock slew rule
on R15's routed base was such a net, with registers up to 170 um from
their buffer. Registers farther than 40 um from their driver are
clustered within 20 um, and each cluster gets a repeater at its centre
(C11: worst register clock slew at SS on estimates from 131.4 to 56.1 ps).

The spread came from the global router, not from long wires. Trunk nets
that cross an SRAM pair were sent round the macro band, up to five times
their HPWL, because the router rips up clock nets like any other while it
removes overflow, and M2 to M4 are full in the channels (R11). Clock nets
are routed on M4 to M7, which gave the smallest spread (R14), and without
a spacing rule. With double spacing on the trunk nets (the width tables
of M4 to M7 allow no width between one and five times the minimum), each
trunk needs two tracks, and with the leaf repeaters' extra trunk nets the
router detoured the root net to 3.36 times its span (C11). Without it the
trunks ran 1.13 times their HPWL (C12). The global-route stage reports
each clock net's guide length against its HPWL
(``scripts/clock_detours.tcl``), and hold is repaired there, on the routed
clock nets, instead of on the tree's estimates: the global route's
parasitics are written to a SPEF for each corner and read over placement
estimates, so that the resizer estimates only the nets that it changes
(on blk's R17 tree, hold at the end of the stage went from -57.4 to
+12.3 ps and setup from -91.9 to -13.4 ps, probe R18p). Base's R17 and R19
databases were built with the repair on placement estimates.

Sign-off holds the registers on port paths within 50 ps of the mean, and
the global route is held to 40 ps, leaving the rest for detailed routing
and extraction. On the global route's parasitics, the trim
(``flow/clock_trim.tcl``) moves each branch whose port registers are late
by more than 25 ps on average to an earlier ungated tree buffer within
60 um, and delays an early one with buffers. Each round routes the whole
block again before the next is measured (C12: from +87.3 to +44.3 ps at a
30 ps tolerance).

A leaf buffer is both a branch that the balancing may move and a tap that
may take other branches, so within one pass a leaf that has taken a branch
is not moved, or two leaves could be hung on each other.

Shift paths
-----------

Scan chains are stitched before the tree, so that neighbours in a chain can
be clocked up to 100 ps apart, and the path from one flop's ``QN`` to the next
flop's ``SI`` has no logic. Both modes time it, since the scan inputs keep
their checks in ``func`` too. Once the tree is balanced, each chain is
reordered along the tree (``flow/scan_order.tcl``): its flops are sorted by
their path from the clock root, the later subtree first at every branch,
and by location among the flops of one leaf buffer. Consecutive flops then
share their leaf buffer or a branch whose other side is clocked earlier,
so on-chip variation acts on little of the tree that they do not share. A
chain keeps its flops, ports and band of the floorplan. Each ``SI`` pin still
below 5 ps of hold slack then gets a chain of ``HB4xp67_ASAP7_75t_L`` hold
buffers of its own, which no functional path passes, and the resizer's hold
repair takes the rest. The scan-hold stage does the same in the shift
constraints for the paths from the scan input ports, with the flow's 15 ps
margin (``flow/scan_hold.tcl``). The new order is written to
``scan_chains_ordered.txt``, which the netlist checks read.

The constraints are in ``constraints/bir_slice_func.sdc`` and
``constraints/bir_slice_shift.sdc``. Port budgets count from the mean clock
arrival at the registers. They are listed below.

================================= ===================== ============== =============
Ports                             Clock                 ``func``       ``shift``
================================= ===================== ============== =============
``host_*``                        ``core_clk``          450 ps         2,000 ps
``dev_*``                         ``core_clk``          400 ps         2,000 ps
``ahb_*``                         ``ahb_hclk``          1,250 ps       2,000 ps
``scan_in``, ``scan_out`` 0 to 14 ``core_clk``          200 ps         2,000 ps
``scan_in``, ``scan_out`` 15      ``ahb_hclk``          500 ps         2,000 ps
``scan_en``, ``test_mode``        ``core_clk``          200 ps, held 0 2,000 ps, held 1
``core_rst_n``                    none                  bounded        2,000 ps
================================= ===================== ============== =============

In ``func`` the core reset is an asynchronous input into its synchronizer,
bounded by ``set_max_delay`` of one core period without a hold check. The
fabric releases ``ahb_hresetn`` synchronously, so it is an ``ahb_hclk``
input with the budget of the other ``ahb_*`` inputs, at the slave's
registers and, for recovery and removal, at its reset flop. Paths between the two clocks are
bounded by one core period in ``func`` and one shift period in ``shift``,
without hold checks. Every input is driven by ``BUFx4_ASAP7_75t_L`` and
every output drives 5 fF. Cells and nets carry 5% on-chip variation and the
SRAM 10%.

Scan
====

Every flop with a scan twin is swapped for it after the power grid. The
twins of ``DFFHQNx1`` to ``x3`` and ``DFFLQNx1`` to ``x3`` are ``SDFHx1`` to
``x3`` and ``SDFLx1`` to ``x3``, whose only output is inverted, so the chains
invert at every flop. Synthesis never uses ``DFFHQx4`` or ``DFFLQx4``, which
have no twin. The reset synchronizers' flops have an asynchronous reset and
no twin, and stay out of the chains.

The 16 chains are stitched by location after global placement. Chain 15
holds every ``ahb_hclk`` flop. Chains 0 to 14 hold the ``core_clk`` flops in
bands of equal count from south to north, and each runs east along the lower
half of its band and back along the upper half, so both ends are near the
west pins. A chain has at most 1,400 flops. The flops of one synchronizer
stay together in stage order, so that a first stage always feeds its second
stage and never ends a chain. ``scan_in[i]`` drives the first flop of chain
i and the last flop drives ``scan_out[i]``. The chain list is written to
``scan_chains.txt`` beside the checkpoint.

Placement
=========

Global placement is timing driven and routability driven at a target density
of 0.62. Synthesis buffers are removed before it, and tie cells are given one
for each load. The placement stage buffers the ports, repairs slew,
capacitance and fanout, repairs setup on placed wires, legalizes and reports
setup at SS with the functional constraints and ideal clocks, the density of each region and the
global-route congestion. Signal routing uses M2 to M7 with a 0.25 capacity
adjustment at placement, and clock routing M4 to M7.

Routing
=======

The routing stages follow the clock trees. Their order and checkpoints are
listed below.

================ ========================== ====================================================
Stage            Script                     Checkpoint and content
================ ========================== ====================================================
scan hold        ``flow/scan_hold.tcl``     ``5_0_scan_hold.odb``, hold buffers at shift inputs
global route     ``flow/route_global.tcl``  ``5_1_route_global.odb``, no overflow, setup repair
detailed route   ``flow/route_detail.tcl``  ``5_2_route_detail.odb``, DRC report of the router
slew ECO         ``flow/eco_split.tcl``     ``5_5_eco_split.odb``, a buffer on each slew miss, routed again
Vt-swap ECO      ``flow/eco_vt.tcl``        ``5_4_eco_vt.odb``, slew and setup by Vt swaps, wires kept
ECO repairs      ``flow/eco.tcl``           ``5_3_eco_placed.odb`` (optional), slew, setup and hold
ECO route        ``flow/eco_route.tcl``     ``5_3_eco.odb`` (optional), the repairs routed
finish           ``flow/finish.tcl``        ``6_final.odb``, fill, netlist, SPEF, final timing
GDS              ``flow/gds.sh``            ``6_final.gds``, streamed by KLayout
================ ========================== ====================================================

Global routing stops on overflow, so detailed routing starts only on a
design that fits. It withholds 0.50 of M2's capacity, 0.40 of M3's and 0.20
above, which moves wires off the layers where the cells' pins are reached
(run R03). The detailed router runs to at most 64 iterations on 12
threads. Two ECO stages follow it. The slew ECO buffers each net whose
worst load slew on the flow's extraction is over 220 ps with 16 loads or
more, or over 285 ps with fewer: the full route that follows moved those
slews by up to +90.4 and +35.3 ps in R22, against the 320 ps limit. The
loads farther from the driver than half of the farthest one move to a new
buffer halfway between the driver and their centroid, legalized with every
other cell locked; the block is then routed again from its guides.
Routing only the changed nets, with the other nets' wires kept and their
guides removed, left 1,378 markers (1,370 of them M1 and M2 spacing) after the router's
second pass on R20's database (R21), so the full route is the default. The
Vt-swap ECO then swaps the drivers of slew misses and the cells of setup
paths under a 5 ps margin to their SLVT variant, which has the same size,
pins and routing shapes in this library, so no wire changes; it undoes a
swap that leaves a hold miss and fails on any other change. It never
starts the global router, whose incremental route took the wires of 95
nets in R18. Run alone on a detailed route, it closed R17's setup from
-45.6 to +5.4 ps with 528 swaps (R19). The older ECO repairs (slew, setup
and hold by the resizer on the extraction, ``flow/eco.tcl``) and their
full route (``flow/eco_route.tcl``, R18: 1 h 42 min, 42.2 GB, setup
-21.9 ps after it) remain as an optional input of the slew ECO
(``ECO_SPLIT_INPUT=5_3_eco.odb``). ASAP7's technology LEF has no
antenna rules, so no antenna repair runs and ``check_antennas`` has nothing to judge. The SRAMs have no layout
of their own and stream as empty cells. Fill uses the FILLER and DECAP cells
of the LVT library.
