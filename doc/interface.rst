==============================================================
Back-Invalidate Routing and Hazard Slice: Interface
==============================================================

.. sectnum::

Design
======

The slice ``bir_slice`` orders back-invalidate snoops (BISnp) from pooled
Type 3 memory devices against in-flight M2S requests from hosts, for the
quarter of the cache lines that its switch routes to it. It has 16
credit-based header links, one for each switch port: 8 host links on the
north edge and 8 device links on the south edge. Every header that it
accepts is a lookup in one of ``NUM_BANKS`` hazard banks (8 in both
revisions). The lookup gives a verdict, an answer to the host or a forwarded
message, and a write-back of the bank entry. An AHB-Lite slave on the fabric
clock holds the route table, enables, error status and counters.

This document gives everything that is seen at the ports and registers. It
is the reference for the testbench and the reference model.

Revisions
---------

The revisions share all ports, registers and timing below.

============ ============================================================
Revision     Content
============ ============================================================
``base``     single-line BISnp and BIRsp
``blk``      adds the Blk forms of 2 or 4 lines (define ``BIR_BLOCK_BI``)
============ ============================================================

Ports
=====

All ports are listed below. Port p of an 8-port bus occupies bits
``[80p+79:80p]`` of a header bus, ``[2p+1:2p]`` of a two-class credit bus
(bit ``2p`` for class 0) and bit ``p`` of the other buses.

=================== ===== ===== ======== ==========================================
Port                Dir   Width Clock    Use
=================== ===== ===== ======== ==========================================
``core_clk``        in    1              core clock, 1.0 GHz
``core_rst_n``      in    1     async    core reset, active low
``host_in_valid``   in    8     core     header valid from each host
``host_in_vc``      in    8     core     header class (0 REQ, 1 RSP)
``host_in_hdr``     in    640   core     headers from hosts
``host_in_credit``  out   16    core     one pulse for each freed entry, per class
``host_out_valid``  out   8     core     header valid to each host
``host_out_vc``     out   8     core     header class (0 ANS, 1 SNP)
``host_out_hdr``    out   640   core     headers to hosts
``host_out_credit`` in    16    core     credits returned by hosts, per class
``host_link_up``    out   8     core     link ready, one for each host link
``dev_in_valid``    in    8     core     header valid from each device
``dev_in_vc``       in    8     core     header class (0 CMP, 1 SNP)
``dev_in_hdr``      in    640   core     headers from devices
``dev_in_credit``   out   16    core     one pulse for each freed entry, per class
``dev_out_valid``   out   8     core     BIRsp valid to each device
``dev_out_hdr``     out   640   core     BIRsp headers to devices
``dev_out_credit``  in    8     core     credits returned by devices
``dev_link_up``     out   8     core     link ready, one for each device link
``ahb_hclk``        in    1              fabric clock, 400 MHz
``ahb_hresetn``     in    1     fabric   fabric reset, active low
``ahb_hsel``        in    1     fabric   AHB-Lite slave select
``ahb_haddr``       in    16    fabric   byte address
``ahb_htrans``      in    2     fabric   transfer type
``ahb_hwrite``      in    1     fabric   write
``ahb_hsize``       in    3     fabric   transfer size
``ahb_hburst``      in    3     fabric   burst type (ignored)
``ahb_hprot``       in    4     fabric   protection (ignored)
``ahb_hmastlock``   in    1     fabric   locked transfer (ignored)
``ahb_hready``      in    1     fabric   bus ready
``ahb_hwdata``      in    32    fabric   write data
``ahb_hrdata``      out   32    fabric   read data
``ahb_hreadyout``   out   1     fabric   slave ready
``ahb_hresp``       out   1     fabric   response (0 OKAY, 1 ERROR)
``scan_en``         in    1              scan shift enable
``test_mode``       in    1              test mode
``scan_in``         in    16             scan chain inputs
``scan_out``        out   16             scan chain outputs
=================== ===== ===== ======== ==========================================

The link-ready outputs ``host_link_up`` and ``dev_link_up`` are added to the
port list of the plan. They tell each link partner when the slice can take
traffic, which the credit protocol needs after a core reset alone
(section 6.1). ``scan_en`` and ``test_mode`` are 0 in functional operation.
``scan_out`` is 0 in the RTL and becomes the chain outputs after scan
insertion.

Links
=====

Headers
-------

A header is 80 bits. The fields are the same in every class and direction.

========= ======= ===========================================================================
Bits      Field   Content
========= ======= ===========================================================================
3:0       opcode  message type, table below
37:4      addr    line address (byte address bits 39 to 6)
49:38     tag     request tag (REQ, CMP, ANS) or BITag (SNP, RSP, BIRsp)
53:50     ldid    LD-ID (SNP, RSP, BIRsp), 0 otherwise
56:54     port    REQ: target device port, ignored on other inputs. Outgoing: see section 4.4
58:57     len     0: one line, 1: two lines, 2: four lines, 3: reserved
79:59     rsvd    sent as 0, ignored on input
========= ======= ===========================================================================

The opcodes are listed below for each link and class.

=============== ===== ======================== ===========================
Link            Class Message                  Opcodes
=============== ===== ======================== ===========================
host in         0     M2S Req lookup (REQ)     ``0x1`` REQ
host in         1     BIRsp (RSP)              ``0x4`` I, ``0x5`` S, ``0x6`` E
device in       0     completion notice (CMP)  ``0x2`` CMP
device in       1     BISnp (SNP)              ``0x8`` Cur, ``0x9`` Data, ``0xA`` Inv
host out        0     answer (ANS)             ``0x1`` GO, ``0x2`` HOLD, ``0x3`` RELEASE
host out        1     BISnp (SNP)              as received, ``0x8`` to ``0xA``
device out      --    BIRsp                    as received, ``0x4`` to ``0x6``
=============== ===== ======================== ===========================

A header is transferred in each cycle in which its valid bit is 1. The class
bit (``*_vc``) goes with it. There is no other handshake: credits bound the
headers in flight.

Ingress credits
---------------

Each ingress link has a queue of 4 entries for each class, so a link holds up
to 8 pending lookups. Credit-based flow control works as usual for
input-buffered routers (Design of a Reconfigurable Network on Chip for Next
Generation FPGA Using Dynamic Partial Reconfiguration, section 2.4.1). The partner holds one credit for each free entry and
spends one for each header of that class. The slice returns a credit as a
one-cycle pulse on the class's ``*_in_credit`` bit, at most one pulse in a
cycle for each class. A credit is returned when the lookup in that entry has
its final verdict (not a retry) or was dropped as a protocol error.

When the link comes up (section 3.4), the slice pulses the 4 credits of each
class in the 4 cycles from the cycle in which ``*_link_up`` is first 1.
Credits that a disabled link withholds (``LINK_ENABLE``, section 5) are
returned one a cycle after it is enabled again.

A header that arrives while its class queue is full has been sent without a
credit. It is dropped and counted as ``HEADER_OVERRUN``.

Egress credits
--------------

The slice keeps a credit counter for each class of each egress link (host
ANS, host SNP, device BIRsp). The counters are 4 bits wide, start at 0 and
count one for each pulse on ``host_out_credit`` or ``dev_out_credit``. A
header is sent only while its class counter is not zero. A pulse that finds
the counter at 15 is ignored and counted as ``CREDIT_OVERFLOW``, at most once
for each link in a cycle.

Link ready
----------

``host_link_up[p]`` and ``dev_link_up[p]`` are 0 while the core is in reset
and during the table walk that follows it (section 6.1), and 1 otherwise.
They are registered outputs, cleared asynchronously by ``core_rst_n``.

While a link's ``*_link_up`` is 0, the partner must send no header and no
credit, and must clear both of its credit counts. The slice ignores headers
and credit pulses on that link. When ``*_link_up`` becomes 1, the slice sends
its initial ingress credits and the partner returns its initial egress
credits as pulses. The partner may send its first header in the cycle after
it sees the first credit pulse.

Partner rules
-------------

The slice is deadlock free only if its partners keep these rules.

1. A host accepts answers (class ANS) and a device accepts BIRsp without
   waiting for any other traffic of the slice. Their credits come back
   unconditionally.
2. A host may withhold BISnp credits (class SNP) until the slice accepts its
   BIRsp.
3. A device completes every request that it has admitted, and sends its
   completion notice, without waiting for a BIRsp.
4. The switch sends to this slice only lines whose slice hash (section 4.1)
   equals ``CONTROL.SLICE_ID``.
5. A Blk form is naturally aligned: the line address of a two-line form has
   bit 0 clear, and that of a four-line form has bits 1 and 0 clear.
6. A host echoes the line address, BITag and LD-ID of a BISnp in its BIRsp.
7. A line address names one line of one LD, and only the host that owns that
   LD sends requests for the line. The hazard compare uses the line address
   alone, so a request from another host would make a valid BISnp look like a
   ``ROUTE_MISMATCH``.

Lookups
=======

Line hash
---------

Every lookup goes to one bank and one set by its line address ``A[33:0]``.
The slice, bank and set fields, with the stored tag, determine all 34 bits of
the line, so two lines of one slice never match each other.

::

   T        = A[33:13]                              21 bits
   F        = T[12:0] ^ {5'b0, T[20:13]}            13 bits
   X        = A[12:0] ^ F
   slice    = X[3:2]
   bank_sel = {X[4], X[1:0]}
   set      = X[12:5]

At 8 banks, the bank is ``bank_sel`` and the stored tag is ``T``. At another
bank count, ``V = {T, bank_sel}`` (24 bits), the bank is ``V mod NUM_BANKS``
and the stored tag is ``V / NUM_BANKS`` (22 bits). For a fixed slice, ``X``
follows from slice, ``bank_sel`` and set, ``T`` from the tag (and ``V`` from
bank and tag), and ``A[12:0] = X ^ F``, so the map is one to one.

The slice hash ignores ``A[1:0]``. All lines of an aligned Blk form are in one
slice and one set, and each goes to a different bank.

A lookup whose slice differs from ``CONTROL.SLICE_ID`` is dropped and counted
as ``MISROUTED``.

Checks at the link
------------------

A link drops a header and counts a protocol error, without a bank lookup,
when any of these holds. Its credit is returned.

================== =============================================================
Error              Condition
================== =============================================================
``BAD_OPCODE``     the opcode is not one of its class
``BAD_LENGTH``     ``len`` is 3, or not 0 in ``base``, or the form is not aligned
``MISROUTED``      the slice hash differs from ``CONTROL.SLICE_ID``
``ROUTE_MISS``     a BISnp whose route-table entry is not valid
================== =============================================================

Verdicts
--------

The bank holds at most one entry for each line, of kind REQ or SNP, and one
waiter for that entry. A set has two ways. The verdicts are listed below.
A retry is internal: the link replays the lookup later, and nothing is sent.

===== ====================== ==================== ======================== ======================
Kind  No match, free way     No match, set full   Match, no waiter         Match, waiter taken
===== ====================== ==================== ======================== ======================
REQ   allocate REQ, GO       retry                become waiter, HOLD      retry
SNP   allocate SNP, forward  retry                become waiter            retry
RSP   ``UNEXPECTED_RSP``     ``UNEXPECTED_RSP``   retire, forward BIRsp    retire, forward BIRsp
CMP   ``UNEXPECTED_CMP``     ``UNEXPECTED_CMP``   retire                   retire
===== ====================== ==================== ======================== ======================

The match rules are these.

* REQ and SNP match an entry of either kind for the same line.
* RSP matches only an SNP entry for the same line with the same BITag.
  Anything else is ``UNEXPECTED_RSP``.
* CMP matches only a REQ entry for the same line with the same request tag,
  whose target device is the device that sent the CMP. Anything else is
  ``UNEXPECTED_CMP``.
* A BISnp goes to the host that the route table gives for its device port and
  LD-ID. When it matches an entry, that host must be the entry's host (the
  source of a REQ entry, the destination of an SNP entry). Otherwise the
  BISnp is dropped and counted as ``ROUTE_MISMATCH``.

When an entry retires and has a waiter, the waiter takes the entry.

* A REQ waiter becomes a REQ entry and its host is sent RELEASE.
* An SNP waiter becomes an SNP entry and its BISnp is forwarded to the
  entry's host, on the credit that it reserved.

Protocol errors found by a bank leave the entry unchanged.

Outgoing headers
----------------

The fields of each outgoing header are listed below. Reserved bits are 0.

=========== =============== ================ ============== ============ ================
Message     opcode          tag              ldid           port         addr, len
=========== =============== ================ ============== ============ ================
GO, HOLD    GO, HOLD        request tag      0              target dev   line, 0
RELEASE     RELEASE         waiter's tag     0              target dev   line, 0
BISnp       as received     BITag            LD-ID          device port  line, as received
BIRsp       as received     BITag            LD-ID          host port    line, as received
=========== =============== ================ ============== ============ ================

For a forwarded SNP waiter, opcode, BITag, LD-ID and device port are those
of the waiting BISnp.

BISnp credits
-------------

An SNP lookup issues to its bank only with one SNP credit of its routed host
reserved. The credit is spent when the BISnp is forwarded, kept while the
BISnp waits, and given back when the lookup ends in a protocol error. A
retried SNP lookup keeps its credit. The slice therefore never sends a host
more BISnp than it has credits for, and a host that withholds BISnp credits
stops only the SNP lookups routed to it.

Order and outcome where lookups meet
------------------------------------

The outcome wherever lookups can meet on one line or one resource is given
below. Where the order is free, every order allowed here is correct, and the
reference model must accept any of them.

=============================================== ========================================================
Case                                            Outcome
=============================================== ========================================================
one link, one class, same line                  lookups take verdicts in arrival order
one link, one class, different lines            free order
one link, different classes                     free order, so a CMP or RSP passes a retried REQ or SNP
different links, same line                      free order, and each verdict follows the table in that order
REQ and SNP for one line in the same cycle      free order: one allocates, the other waits
answers for one line to one host                leave in verdict order
answers for different lines                     free order
route-table write during BISnp traffic          a lookup uses the old or the new entry
counter snapshot during traffic                 counts up to the core cycle of the snapshot
=============================================== ========================================================

A retried lookup repeats until it takes a final verdict. It waits for other
lookups of its set to retire, so the slice gives no bound on its latency.

Answers that wait for one output link are served round robin over the banks.
While an answer waits at the head of its bank's result buffer and its class
has room at the output, at most ``NUM_BANKS`` - 1 answers from other banks
leave on that link before it. A partner that keeps returning credits
therefore sees every waiting answer within a bounded number of answers, and
no bank can be starved by the others.

Blk forms
---------

In ``blk``, a BISnp or BIRsp with ``len`` 1 or 2 covers 2 or 4 contiguous
lines from its aligned line address. The link splits it into one lookup for
each line, with the form's opcode, BITag and LD-ID, and one reserved BISnp
credit serves the whole form. Each line takes its own verdict from the table
above.

* BISnp Blk: one BISnp Blk header, with the form's line address and
  ``len``, is forwarded when every line has allocated or its waiter has been
  promoted. A line that is retried is replayed on its own. When a line ends
  in ``ROUTE_MISMATCH``, the form is forwarded with its whole ``len`` if at
  least one line holds an entry, and its credit is given back if none does.
  Its BIRsp Blk then ends in ``UNEXPECTED_RSP`` on the failed line, and no
  BIRsp goes to the device.
* BIRsp Blk: one BIRsp Blk header is forwarded to the device when every line
  has retired. Waiters are promoted line by line as each line retires.
* The forwarded Blk header leaves in the cycle range of the last line's
  verdict, and its lines are in free order among themselves.

The spare bit of a bank entry marks a line that belongs to a Blk form. In
``base``, a header with ``len`` not 0 is ``BAD_LENGTH``.

Registers
=========

The AHB-Lite slave takes 32-bit aligned transfers (``ahb_hsize`` = 2) with
wait states. Any other size, an unaligned address, or an address that is not
in the map below is answered with a two-cycle ERROR response. Writes to
read-only registers are ignored. ``ahb_hburst``, ``ahb_hprot`` and
``ahb_hmastlock`` are ignored, so a burst is a sequence of single transfers.

The register map is given below. Offsets are byte addresses. Every register
lives in the core clock domain and returns to its reset value on a core
reset. A fabric reset leaves them unchanged.

======= ==================== ====== ============ ========================================================
Offset  Name                 Access Reset        Content
======= ==================== ====== ============ ========================================================
0x000   ``ID``               RO     see below    [31:16] 0x4249, [8] 1 in ``blk``, [7:0] ``NUM_BANKS``
0x004   ``CONTROL``          RW     0            [1:0] ``SLICE_ID``. [8] ``SNAPSHOT``, [9] ``CLEAR`` (write 1, read 0)
0x008   ``LINK_ENABLE``      RW     0x0000FFFF   [7:0] host links, [15:8] device links
0x00C   ``STATUS``           RO     0            [0] ``READY``: table walk done
0x010   ``ERROR_STATUS``     RW1C   0            one sticky bit for each error kind, table below
0x014   ``ERROR_INFO``       RO     0            last error: [3:0] link (0-7 host, 8-15 device), [11:8] kind
0x020   ``CYCLE_COUNT``      RO     0            core cycles, at the last snapshot
0x024   ``LOOKUP_COUNT``     RO     0            bank lookups, at the last snapshot
0x028   ``RETRY_COUNT``      RO     0            retries, at the last snapshot
0x02C   ``REPLAY_COUNT``     RO     0            write-slot replays, at the last snapshot
0x030   ``ERROR_COUNT``      RO     0            protocol errors, at the last snapshot
0x400   ``ROUTE[0..127]``    RW     0            [31] valid, [2:0] host port. Entry ``16 * device + LD-ID``
======= ==================== ====== ============ ========================================================

Bits that the table does not name read 0, and writes to them are ignored.

Writing 1 to ``SNAPSHOT`` copies the five running counters into the
count registers in one core cycle. Writing 1 to ``CLEAR`` sets the running
counters to 0. With both bits set, the snapshot takes the values before the
clear. The running counters are 32 bits wide and wrap.

* ``CYCLE_COUNT`` counts every core cycle after the table walk.
* ``LOOKUP_COUNT`` counts bank lookups whose verdict was applied, of every
  kind and verdict, retries and protocol errors found in a bank included.
  This is the figure for throughput.
* ``RETRY_COUNT`` counts set-full and waiter-taken retries.
* ``REPLAY_COUNT`` counts lookups that a bank's write slot could not take
  (section 7.1). They are replayed and are not in ``LOOKUP_COUNT``.
* ``ERROR_COUNT`` counts protocol errors of every kind.

A link whose ``LINK_ENABLE`` bit is 0 returns no ingress credits. Lookups
already queued finish, and its egress goes on. Headers sent on credits that
the partner already holds are taken as usual.

The error kinds are listed below, with their bit in ``ERROR_STATUS`` and
their code in ``ERROR_INFO``.

=== ====================== ===========================================================
Bit Kind                   Cause
=== ====================== ===========================================================
0   ``UNEXPECTED_RSP``     BIRsp that matches no SNP entry with its BITag
1   ``UNEXPECTED_CMP``     CMP that matches no REQ entry with its tag and device
2   ``ROUTE_MISS``         BISnp whose route-table entry is not valid
3   ``ROUTE_MISMATCH``     BISnp routed to a host other than its entry's host
4   ``MISROUTED``          line whose slice hash differs from ``SLICE_ID``
5   ``BAD_OPCODE``         opcode not of its class
6   ``BAD_LENGTH``         reserved length, Blk form in ``base``, or unaligned form
7   ``CREDIT_OVERFLOW``    egress credit pulse at a counter of 15
8   ``HEADER_OVERRUN``     header that found its class queue full
=== ====================== ===========================================================

Resets
======

Both resets assert asynchronously. ``core_rst_n`` may be released at any
time and passes a two-stage synchronizer. ``ahb_hresetn`` must be released
synchronously to ``ahb_hclk``, within the input budget of the other ``ahb_*``
inputs. The minimum low time is 12 core cycles for ``core_rst_n`` and
4 fabric cycles for ``ahb_hresetn``.

Core reset alone
----------------

A core reset clears the link queues, credits, counters, route table, error
status and enables, and drops every lookup and queued message. The
link-ready, valid and credit outputs fall with ``core_rst_n``, at any point of
the cycle. A header or credit pulse that the fall cuts may be taken or missed
by the partner, whose capture of these pins must tolerate the change. No
credit pulse and no header leave the slice until the link-ready outputs rise
again.

The SRAMs have no reset. When the core leaves reset, every bank writes both
ways of its 256 sets free, one set a cycle. The link-ready outputs rise when
this walk ends, at most 262 core cycles after ``core_rst_n`` rises, and the
initial credits follow (section 3.2). Entries that were live before the reset
are gone, so a lookup to their sets finds free ways.

The fabric side sees the core reset only through a synchronized copy. The AHB
outcome follows that copy, in rising edges of ``ahb_hclk`` counted from the
change of ``core_rst_n``, with the edge that samples the transfer's address
phase.

============================ ================== =========================== ========================
Event                        Address phase at   Outcome                     Note
============================ ================== =========================== ========================
``core_rst_n`` falls         edge 4 or later    ERROR                       until release
``core_rst_n`` falls         edge 1 to 3        OKAY or ERROR               a write answered ERROR never lands
``core_rst_n`` rises         edge 1 or 2        ERROR
``core_rst_n`` rises         edge 3 or 4        OKAY or ERROR
``core_rst_n`` rises         edge 5 or later    served normally
============================ ================== =========================== ========================

A transfer that is waiting for the core when the copy shows reset is
answered ERROR, and its request to the core is withdrawn. A write answered
OKAY before the reset took effect is then cleared by the reset.

Fabric reset alone
------------------

A fabric reset clears the AHB slave and the fabric half of the register
handshake. The core keeps its registers and its traffic. A register access
caught in the middle either completes in the core or does not take place,
and the bus sees no response for it. ``ahb_hreadyout`` is 1 during the
reset.

A transfer whose address phase is sampled at the first rising edge of
``ahb_hclk`` after ``ahb_hresetn`` rises, or later, is served.

Performance
===========

Throughput
----------

A bank reads and writes its two single-port ways in a repeating cycle of
three: a read for a first lookup, a read for a second lookup, and a write
cycle in which both lookups write back. A bank therefore takes up to two
lookups in three cycles, and the slice up to ``2 * NUM_BANKS / 3`` (5.33 at 8
banks). When both lookups of one write cycle must write different sets of the
same way, the second is replayed and counted in ``REPLAY_COUNT``.

With every link saturated and uniform random lines, the slice must sustain
at least ``NUM_BANKS / 2`` lookups per cycle (4.0 at 8 banks), measured as
``LOOKUP_COUNT`` over ``CYCLE_COUNT`` across a steady window of at least
5,000 cycles. The margin over 4.0 covers cycles in which a bank has no
lookup pending.

Answer latency
--------------

Count the rising edge of ``core_clk`` that samples a REQ header as edge 0.
When the link, its bank and the host's answer queue are otherwise idle and
the host holds ANS credits, the GO or HOLD answer is on ``host_out_hdr`` with
``host_out_valid`` at edge 8 or earlier.
