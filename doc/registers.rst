==============================================================
Back-Invalidate Routing and Hazard Slice: Registers
==============================================================

.. sectnum::

Design
======

The registers of the slice live in the core clock domain. An AHB-Lite slave
on the fabric clock takes each transfer, checks it, and passes it to the core
side over a four-phase request and acknowledge handshake. The slave holds
only the transfer in flight, so a fabric reset loses no register contents.
The register map itself is given in the Interface document (section 5).

The register block consists of the units below. Cells are from a Yosys
synthesis of each unit alone with the ASAP7 LVT Liberty at SS (flops mapped
by ``dfflibmap``, logic by ABC), before buffering.

===================== =========== ====================================================== ======= =======
Unit                  Clock       Content                                                Flops   Cells
===================== =========== ====================================================== ======= =======
``bir_ahb_slave``     fabric      decode, wait states, fabric half of the handshake      83      271
``bir_regs``          core        core half of the handshake, registers, counters        459     2,896
``bir_route_table``   core        128 entries of {valid, host}, 8 lookup ports           512     2,160
``bir_sync``          either      two-stage synchronizer (3 instances in the block)      2       4
``bir_reset_sync``    either      reset synchronizer (one per clock, in the top level)   2       6
===================== =========== ====================================================== ======= =======

Register access
===============

Decode
------

The slave samples an address phase when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are 1. It forwards a transfer to the core only when all of
the following hold:

* ``ahb_hsize`` is 2 and ``ahb_haddr[1:0]`` is 0.
* The offset is a register of the map or a ``ROUTE`` entry (0x400 to 0x5FC).
  Bits 15 to 12 of ``ahb_haddr`` must be 0.
* The synchronized copy of the core reset shows the core running
  (section 5.1).

Any other NONSEQ or SEQ transfer gets the two-cycle ERROR response and is
never seen by the core. The core side receives the word address
(``ahb_haddr[11:2]``), so it decodes only legal addresses. The responses are
listed below.

=================================== ================================ ============
Transfer                            Response                         Wait states
=================================== ================================ ============
IDLE or BUSY                        OKAY                             0
illegal size, alignment or offset   ERROR                            1
core in reset (section 5.1)         ERROR                            1
legal, handshake idle               OKAY, read data in the last      5
                                    cycle
legal, address phase in the last    OKAY                             6 or 7
cycle of the previous transfer
=================================== ================================ ============

The wait states of a forwarded transfer are derived in section 2.3. Each
synchronizer whose first stage resolves late adds up to one cycle to them.

Handshake
---------

A transfer passes between the clocks in these steps:

1. At its address phase the slave stores the word address and the write flag
   (``reg_address``, ``reg_write``).
2. At each later edge, while ``reg_request`` is 0, it stores ``ahb_hwdata`` in
   ``reg_write_data``. It raises ``reg_request`` at the first edge at which its
   synchronized copy of ``reg_acknowledge`` is 0, so the previous handshake
   must have returned to zero.
3. The core side sees the request through ``u_request_sync``. In the next
   cycle it copies the held words into its own registers, and one cycle later
   it performs the write, loads ``reg_read_data`` and raises
   ``reg_acknowledge``.
4. The slave sees the acknowledge through ``u_acknowledge_sync``. It loads
   ``ahb_hrdata`` from ``reg_read_data``, lowers ``reg_request``, and ends the
   transfer with OKAY in the next cycle.
5. The core side lowers ``reg_acknowledge`` once it sees the request low.

The words that cross without a synchronizer are held stable while they are
sampled, and are loaded only under an enable that comes from a synchronizer
output. They are listed below with the synchronizers.

================================= ======== ============================= ===================================================
Signal                            From     Captured by                   Condition
================================= ======== ============================= ===================================================
``reg_request``                   fabric   ``u_regs.u_request_sync``     two stages
``reg_acknowledge``               core     ``u_ahb_slave``               two stages, ``u_acknowledge_sync``
core reset (``core_rst_n`` of     core     ``u_ahb_slave``               two stages, ``u_core_reset_sync``
the slave)
``reg_address``, ``reg_write``,   fabric   ``u_regs.access_address``,    core side idle and synchronized request 1
``reg_write_data``                         ``access_write``,
                                           ``access_data``
``reg_read_data``                 core     ``u_ahb_slave.hrdata``        request 1, synchronized acknowledge 1, core running
================================= ======== ============================= ===================================================

The held words on both sides have no reset. A reset of one side therefore
never changes a word that the other side may still be sampling (section 5.3).

Wait states
-----------

The wait states of a forwarded transfer follow from the synchronizer stages.
Count the address phase as fabric edge 0. The steps of an isolated transfer
are listed below, with a first synchronizer stage that resolves in time.

==================================================== ====================================
Step                                                 Time after edge 0
==================================================== ====================================
request raised                                       2.5 ns (fabric edge 1)
request through two stages, core side idle           2 core edges after it, 3.5 to 4.5 ns
held words copied                                    1 core edge, 4.5 to 5.5 ns
access performed, acknowledge raised                 1 core edge, 5.5 to 6.5 ns
acknowledge through two stages                       fabric edges 3 and 4
read data captured, request lowered                  fabric edge 5
OKAY with read data                                  cycle after edge 5
==================================================== ====================================

An isolated transfer therefore has 5 wait states, and one more for each
synchronizer stage that resolves late. A transfer whose address phase lies in
the last cycle of the previous transfer must also wait until the previous
acknowledge has fallen and passed ``u_acknowledge_sync``, which adds one or
two cycles. The testbench must therefore not expect a fixed number of wait
states.

Register block
==============

The registers behave as the Interface document gives them (section 5). The
points below are left open there and are fixed by the implementation.

* Event inputs are reduced to counts and kinds and registered before they
  update the counters and the error registers. A counter therefore includes
  an event two core cycles after the cycle in which it was reported.
  ``CYCLE_COUNT`` counts ``walk_done`` through the same stage, so the ratio
  of two counters over a window is exact.
* ``SNAPSHOT`` copies the running counters as they stand before the edge at
  which the write takes effect. ``CLEAR`` sets them to 0 at that edge, and
  events that would have been added at that edge are lost.
* ``ERROR_STATUS`` bits are set by an error of their kind from any source.
  An error in the cycle of a write-one-to-clear of its bit leaves the bit
  set.
* ``ERROR_INFO`` takes the link and kind of the error with the lowest source
  index when several sources report in one cycle. The source indices are
  given in the Microarchitecture document (section 12).

The route table is a flop array of 128 entries of 4 bits. A register access
reads any entry. Each device link has its own lookup port that reads only
the 16 entries of its device, selected by the LD-ID. A lookup port is
combinational, so a lookup in the cycle after a write sees the new entry.

Synchronizers
=============

Every signal that crosses between the clocks passes a ``bir_sync`` of two
stages (``stage_1``, ``stage_2``). A synchronizer is reset by the reset of
its own clock domain. Its reset value is chosen so that the side that has
just left reset waits for the other side, as listed below.

========================== ========= ============= ==============================================================
Instance                   Clock     Reset value   Reason
========================== ========= ============= ==============================================================
``u_regs.u_request_sync``  core      1             a request that was high before a core reset is ignored until
                                                   it has been seen low
``u_acknowledge_sync``     fabric    1             no request is raised after a fabric reset before the core's
                                                   acknowledge has been seen low
``u_core_reset_sync``      fabric    1 (running)   the first transfer after a fabric reset is served
========================== ========= ============= ==============================================================

Each reset pin passes a ``bir_reset_sync``, whose flops are reset
asynchronously by the pin, so its output asserts at once. The core reset
passes two flops (``u_core_reset``) and is released at the second rising
edge of ``core_clk`` after ``core_rst_n`` rises. The fabric releases its
reset synchronously to ``ahb_hclk``, so ``u_fabric_reset`` has one flop
(``STAGES`` = 1), which forces the slave's bus outputs only. These are the
only flops of the design with an asynchronous reset (``DFFASRHQNx1`` with the
set input tied off). In test mode the synchronized reset follows the pin, so
that scan controls it.

Resets
======

Core reset seen from the fabric
-------------------------------

The slave decides at the address-phase edge, from ``stage_2`` of
``u_core_reset_sync`` as it stood before that edge. Edges are counted from the
change of ``core_rst_n`` as in the Interface document (section 6.1).

When ``core_rst_n`` falls, the core's reset synchronizer asserts at once.
``stage_1`` of the copy takes the reset at edge 1, or at edge 2 if it resolves
late, and ``stage_2`` at edge 2 or 3. A transfer whose address phase is at
edge 4 or later is therefore answered ERROR. A transfer at edges 1 to 3 may be
accepted, but the core is already in reset and never acknowledges it. It is
answered ERROR once the copy shows reset, so in this implementation every
transfer with its address phase after the fall is answered ERROR. A transfer
that was waiting before the fall completes OKAY if its acknowledge was
raised in time, and is answered ERROR otherwise, with its request withdrawn.

When ``core_rst_n`` rises, the core's reset synchronizer releases 1 to 2 ns
later, or 3 ns if its first stage resolves late. The address phase at edge k
sees the core output as ``stage_1`` sampled it at edge k - 2. The outcomes
below follow.

===================== ================================== ==================
Address phase at      Core output sampled                Outcome
===================== ================================== ==================
edge 1 or 2           before the change                  ERROR
edge 3 or 4           0 to 5 ns after the change         OKAY or ERROR
edge 5 or later       more than 5 ns after the change    served normally
===================== ================================== ==================

A transfer that is served raises its request at least two fabric edges after
the copy first shows the core running, which is more than 7.5 ns after the
core's release. The core side is ready 3 core cycles after its release (two
stages of ``u_request_sync`` and one state step), so the first request is
never missed.

Fabric reset
------------

The slave's registers reset synchronously from ``ahb_hresetn`` itself, so
they take an address phase at the first rising edge of ``ahb_hclk`` after the
pin rises, and that transfer is served. ``u_fabric_reset`` clears with the
pin and forces ``ahb_hreadyout`` to 1 and ``ahb_hresp`` to 0 from that
moment, before the first clock edge of the reset, until the first edge after
the release. Because ``u_acknowledge_sync`` starts at 1, the request of a
transfer at the first edge is raised one edge later than usual, which gives
it 6 wait states instead of the 5 of section 2.3. A transfer whose address
phase is at the second edge or later has the usual count.

Handshake across a reset
------------------------

A reset of one side can cut a handshake. The rules below keep every access
either complete or absent.

* A fabric reset lowers ``reg_request`` and clears the transfer state. The
  held words keep their values, so a request that the core side has already
  seen is carried out with the right address and data, and the bus sees no
  response for it.
* A core reset lowers ``reg_acknowledge``. The read data register keeps its
  value, so a slave that has already seen the acknowledge returns correct
  data.
* After a core reset the core side acts on a request only after it has seen
  the request low. A request that the slave withdrew because the copy showed
  reset can therefore never land after its ERROR.
* After a fabric reset the slave raises a request only after it has seen the
  acknowledge low.

Timing constraints
==================

Every path between the two clocks is bounded by a ``set_max_delay`` of
1.0 ns with ``-ignore_clock_latency``. The bound holds for the held words
because they are sampled much later than they change. The core side copies
the fabric's words at least two core edges after the request was first
sampled, and the request and the words leave the fabric flops at the same
edge, so the words have at least 2 ns to arrive. The slave loads
``reg_read_data`` one fabric edge after the synchronized acknowledge is 1,
at least 5 ns after the core loaded it. The reset pins are timed as ports
(Integration Notes, section 2.2).

The crossing registers are listed below, with instance names as in the top
level.

================================================ ======================================================
Start                                            End
================================================ ======================================================
``u_ahb_slave.reg_request``                      ``u_regs.u_request_sync.stage_1``
``u_regs.reg_acknowledge``                       ``u_ahb_slave.u_acknowledge_sync.stage_1``
``u_core_reset.stage_2``                         ``u_ahb_slave.u_core_reset_sync.stage_1``
``u_ahb_slave.reg_address``, ``reg_write``,      ``u_regs.access_address``, ``access_write``,
``reg_write_data``                               ``access_data``
``u_regs.reg_read_data``                         ``u_ahb_slave.hrdata``
================================================ ======================================================

Clock gate
==========

``bir_clock_gate`` contains one ``ICGx1_ASAP7_75t_R`` (pins ``CLK``, ``ENA``,
``SE``, ``GCLK``), a latch-based gate whose test enable ``SE`` is driven by
``scan_en`` or ``test_mode``. It is the only RVT cell of the design, so the
flow reads the RVT sequential Liberty for it. For the project's own
simulations the cell's model is
``$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v``.
Verilator 5.046 runs it with ``-Wno-SPECIFYIGN``, and Icarus runs it with
warnings on its specify blocks.
