==============================================================
Back-Invalidate Routing and Hazard Slice: Microarchitecture
==============================================================

.. sectnum::

Design
======

A header enters at the pin register of its ingress link, is checked and
hashed in the next cycle, and waits in a class queue of that link until a
bank arbiter grants it a read slot. The lookup then crosses the request
crossbar to the SRAM address pins of its bank, both ways of the set are read,
and the verdict of the Interface document (section 4.3) is applied and written
back. The messages of the verdict wait in the bank's result buffer until the
answer crossbar moves them into the egress queue of their link, and the
egress link sends them against its credits.

The units and their copies are listed below. Every unit is one module of the
same name.

===================== ========= =================================================================
Unit                  Copies    Content
===================== ========= =================================================================
``bir_link_rx``       16        pin register, checks, hash, 2 x 4 lookup slots, issue, credit
                                return, BISnp credit requests (device copies)
``bir_bank_arb``      8         16-way round-robin grant of one bank read slot
``bir_req_xbar``      1         AND-OR crossbar of 16 link payloads onto each bank
``bir_bank``          8         two ``bir_sram_256x64`` ways, compare, verdict, write slot, reset
                                walk, result buffer of 4 results
``bir_rsp_xbar``      1         per-destination round robin over the result buffers
``bir_link_tx``       16        one-slot class queues that drive the pins, credit counters, BISnp
                                credit counter and reservation (host copies), ``link_up`` copy
``bir_sram_256x64``   16        wrapper of the ``fakeram_256x64`` macro
``bir_blk_split``     16        ``blk`` only: line lookups of a Blk form at its link (section 13)
``bir_blk_merge``     8         ``blk`` only: merged message of a Blk form at its bank (section 13)
===================== ========= =================================================================

Host links are links 0 to 7 and device links 8 to 15 wherever a unit counts
16 links. ``NUM_BANKS`` sets the bank count (7 to 10, 8 by default). At a
count other than 8 the bank index is 4 bits wide and the stored tag is
22 bits.

Pipeline
========

The stages are counted from the rising edge of ``core_clk`` that captures a
header in the pin register (E0). Each row gives the work done in the cycle
that ends at that edge.

===== ================== ==================================================================
Edge  Unit               Work
===== ================== ==================================================================
E0    ``bir_link_rx``    header, valid and class into the pin register
E1    ``bir_link_rx``    opcode, length, slice and route checks, hash, route-table read,
                         enqueue into a free slot of the class, request vector
E2    ``bir_bank_arb``   grant in each arbiter
E3    ``bir_link_rx``    accept of one grant per link, slot in flight
E4    ``bir_req_xbar``   payload of the accepted slot through the crossbar to the SRAM
      ``bir_bank``       address pins, read of both ways, payload into the compare stage
E5    ``bir_bank``       compare, verdict, write (B) or held write (A), result buffer,
                         report to the link, events
E6    ``bir_rsp_xbar``   head of the result buffer into the egress queue, whose slot drives
      ``bir_link_tx``    the pins
===== ================== ==================================================================

The partner samples an uncontended GO or HOLD at E7. A bank grants only in
two of the three cycles of its cadence (section 3.1), so a lookup that is
enqueued just before the cycle without a grant waits one cycle, and the
answer is sampled at E8. This meets the limit of 8 cycles of the Interface
document (section 7.2) with no cycle in reserve.

The grant and the accept take a cycle each, because each of them crosses
between the link bands and the macro band. The cycle is recovered at the
egress, whose queue slots drive the pins through the class mux instead of a
separate pin register.

Bank
====

Cadence
-------

Each bank repeats three cycles. The table below names the cycles by the
access that the SRAMs perform at the edge that ends them.

=========== ===================================== ============================ ===================
Cycle       SRAM access                           Compare stage                Arbiter
=========== ===================================== ============================ ===================
``READ_A``  read of both ways for lookup A        idle                         idle
``READ_B``  read of both ways for lookup B        A, into the held write       grants the next A
``WRITE``   held write of A and write of B        B, straight to the SRAMs     grants the next B
=========== ===================================== ============================ ===================

Bank b starts its cadence at phase b mod 3, so that about two thirds of the
banks grant in every cycle. A bank therefore reads at most two lookups in
three cycles, and the slice at most ``2 * NUM_BANKS / 3`` (5.33 at 8 banks).

Held write and bypass
---------------------

The verdict of A is registered at the end of ``READ_B`` as a held write
(valid, way, set, 64-bit entry). B is read at the same edge, so its SRAM data
does not contain A's change. When B's set equals the held set, the held entry
replaces the SRAM data of the held way. The set comparison is made in
``READ_B`` between A's registered set and B's set on the crossbar, and
registered. The tag of the held entry is compared with B's tag from registers,
so in the compare cycle the bypass only selects between two hit results, and
the SRAM data goes straight into the compare.

In ``WRITE`` the held entry is written to its way and B's entry to its own
way. The rules for the write slot are given below.

=============================================== ===============================================
Case                                            Outcome
=============================================== ===============================================
B writes the other way                          both writes
B hits the held way in the held set             B alone (its entry already contains A's change)
B needs the held way in another set             B is replayed, held write only
B would allocate into the held way of the       B is replayed, held write only
held set
B takes no write (retry or protocol error)      held write only
=============================================== ===============================================

A replayed lookup sends no message, is reported back to its link as a retry
and counts in ``REPLAY_COUNT``, not in ``LOOKUP_COUNT``. The fourth row is
rare (A has freed the held way and the other way is occupied). It keeps the
write data of each way a function of registered flags and of that way's own
hit, which shortens the one-cycle loop (section 9).

Every write entry is built for each way beside the tag compare, as the entry
that the lookup would leave on a hit in that way. A hit that takes no write
builds the entry as read, so it can be written back unchanged. The hit then
only selects between that entry, the held entry and the allocated entry.

Way choice
----------

A lookup that allocates with both ways free takes the way that its tag
bit 0 names, so an entry is usually found later in the way that its own tag
predicts. B prefers the way other than the held write's way. A prefers the
way other than the predicted way of B when B is a CMP or RSP to another set
(B's kind, set and tag are on the crossbar while A is compared). Both choices
only reduce replays and have no effect on any verdict.

Verdict
-------

The verdicts, match rules and outgoing fields are those of the Interface
document (sections 4.3 and 4.4). The source port of a lookup is the link that
the arbiter granted, so it is not carried in the payload. The port field of
the payload is the target device of a REQ and the routed host of an SNP. An
SNP that hits an entry whose host (source of a REQ entry, destination of an
SNP entry) differs from its routed host ends in ``ROUTE_MISMATCH`` before the
waiter check.

Entry layout
------------

The 64-bit entry is laid out as follows.

======== ============== ==================================================================
Bits     Field          Content
======== ============== ==================================================================
1:0      occupancy      0 free, 1 entry alone, 2 entry with a REQ waiter, 3 entry with an
                        SNP waiter
2        kind           0 REQ entry, 1 SNP entry
23:3     tag            stored tag (bits 20:0)
35:24    id             request tag (REQ) or BITag (SNP)
38:36    source         host of a REQ entry, device of an SNP entry
41:39    destination    target device of a REQ entry, host of an SNP entry
44:42    waiter port    REQ waiter: host. SNP waiter: device
56:45    waiter tag     REQ waiter: request tag. SNP waiter: BITag
60:57    waiter extra   REQ waiter: target device in 59:57. SNP waiter: LD-ID
62:61    waiter opcode  SNP waiter: BISnp opcode bits 1:0
63       spare          tag bit 21 at a bank count other than 8, else 0
======== ============== ==================================================================

In ``blk`` at 8 banks the spare bit marks a line of a Blk form (section 13.3).
At another bank count the spare bit holds the tag, so ``blk`` needs 8 banks,
and its elaboration stops at any other count.

Reset walk
----------

The SRAMs have no reset. After the core reset is released, every bank writes
0 (free) into both ways of one set in each cycle, sets 0 to 255, and then
sets its ``walk_done`` flag. The banks start together and finish together.

Links
=====

Ingress checks and slots
------------------------

The pin register keeps the valid bit, the class and the header. A header is
ignored while ``*_link_up`` is 0. In the next cycle the link checks it and
enqueues it into the lowest free slot of its class. When several checks fail,
the error is chosen in the order below. The credit of a dropped header is
returned, except for ``HEADER_OVERRUN``, whose header came without one.

===== ====================== ==============================================================
Order Error                  Condition at E1
===== ====================== ==============================================================
1     ``HEADER_OVERRUN``     no free slot in the class queue
2     ``BAD_OPCODE``         opcode not of the class
3     ``BAD_LENGTH``         ``len`` not 0 (``base``), section 13.1 (``blk``)
4     ``MISROUTED``          slice hash differs from ``CONTROL.SLICE_ID``
5     ``ROUTE_MISS``         BISnp whose route-table entry is not valid
===== ====================== ==============================================================

A slot keeps only the fields that its class uses. The bank, set and stored
tag are kept instead of the line address, and the bank rebuilds the line for
the outgoing headers from them. The stored fields are listed below (bits at
8 banks).

======= ====================================================== ======
Class   Fields                                                 Bits
======= ====================================================== ======
REQ     bank, set, tag, request tag, target device             47
RSP     bank, set, tag, BITag, LD-ID, opcode bits 1:0          49
CMP     bank, set, tag, request tag                            44
SNP     bank, set, tag, BITag, LD-ID, opcode bits 1:0,          52
        routed host
======= ====================================================== ======

Each slot is free, pending, in flight or returning (an SNP that ended in a
protocol error and still holds its host credit). The slot storage is written
through its own clock gate.

Order within a class
--------------------

At enqueue, a lookup records the older lookups of its class that are pending
or in flight to the same bank and set. It issues only when all of them have
their final verdict. Comparing the bank and set instead of the whole line
orders a few lookups to different lines, which the Interface document allows,
and keeps the comparators to 11 bits.

Issue
-----

A slot is issuable when it is pending, has no older lookup of its class to
wait for and, for an SNP, holds a reserved host credit. The request vector has
one bit for each bank with an issuable slot. It is registered from the next
state of the slots (enqueue, reports, reservations) without the accept of the
cycle, and the bank that accepts a lookup is left out of it for one cycle. The
arbiters therefore see the request at the start of the cycle, and a header
enqueued at E1 is requested in the cycle that ends at E2.

Each link also presents one of its requested banks as preferred. It keeps one
requested bank as its target until that bank grants it, and then moves to the
next requested bank in rotation. The target is
preferred in every cycle in which its bank grants. In the other cycles the
link prefers another requested bank that grants. The links know the cadence of
every bank from a phase counter in the top level, and both choices are
registered, so they add no logic to the grant path.

Each arbiter grants one link in round robin, among the links that prefer the
bank if there are any, else among all requesting links, and registers the
grant. A link granted at the last edge still shows the request that the grant
answers, so the arbiter passes it over for one cycle. In the next cycle each
link accepts one of its grants: the bank that it preferred when the grants
were made if that bank granted, else the lowest granted bank. Only banks for
which the link still has an issuable slot count. The candidate slot for every
bank is chosen from registers, with the response class (RSP or CMP) first and
the lowest slot within a class, so only the choice of the bank waits for the
grants. The accepted slot goes in flight. A grant that is not accepted leaves
that read slot empty.

Because every link prefers one bank only, grants seldom meet at one link.
Because a link keeps its target until it is served, a retried lookup of one
link cannot starve a CMP or RSP of another. Within a link, a retried lookup
can hold back a younger lookup of its own class and bank, but never the
response class, which is what frees its set.

Verdict reports and credits
---------------------------

Each bank reports every compared lookup to its link in the cycle after the
compare, with the slot as a one-hot vector and two flags (final, error). A
retry or replay makes the slot pending again. A final verdict frees the slot
and owes one credit to the partner. The owed count of each class is returned
as one pulse per cycle while ``LINK_ENABLE`` is 1, and a slot freed in a cycle
can return its credit in the same cycle. The count starts at 4, which gives the
initial credits when the link comes up.

Egress
------

Each egress link has one queue slot for each class (ANS and SNP on a host
link, BIRsp on a device link) and a 4-bit credit counter for each class. A
queue slot has room when it is empty or sends in that cycle, so one slot keeps
the rate of one header per cycle. The room flag of each class is registered
from the next state of the queue, its credit counter and the class choice, so
the answer crossbar reads it from a flop. When both classes of a host link can
send, they alternate. The slots drive the header pins through the class mux,
and the valid pin comes from the slot flags, the credit counters and two gates.
The reserved bits are tied to 0.

Result buffers and back-pressure
================================

Each bank has a result buffer of 4 results. A result holds the line address,
``len``, an optional host message (ANS or BISnp) and an optional device
message (BIRsp). Only verdicts with a message are pushed. A bank grants a read
only while the count of stored results plus the lookups that are granted,
being accepted or in the compare stage is below 4, so every lookup that
reaches the compare stage has a free slot. At most two lookups are in flight
at a grant, so four results leave one for a result that the answer crossbar
could not move in its first cycle.

The destinations of the head result that have not moved yet are kept in
registers beside the buffer, as one-hot host and device links and the BISnp
flag. They are cleared for each message that moves and reloaded from the
following slot when the head leaves. A result that becomes the head in the
cycle in which it is pushed is named instead by a fresh copy of the
destinations, which loads the verdict without any logic. The compare path
therefore only gains a fresh flag, which the push sets in the same way as the
slot flags. Each bank presents its requests from flops and one gate.

The answer crossbar moves, for each destination link, one message per cycle
from the banks whose result heads address it, in round robin over the banks,
when the destination's queue of that class has room. The pointer of each
round robin is registered, so the grant of every bank is a single AND-OR term
of the requests. A result leaves the buffer in the cycle in which its last
message is granted. The pop of a bank is formed from its own grant bits and
its destination registers, and sees the heads of other banks only through
the arbiter. An egress queue that its partner does not drain stops the banks
that hold messages for it, and no message is lost.

BISnp credit reservation
========================

The SNP credit counter of a host stays in that host's ``bir_link_tx``, beside
a count of reserved credits. A reservation is granted while the counter is
above the reserved count.

1. At enqueue, a device link reads the route table and keeps the routed host
   in the slot.
2. The device link requests a reservation for one SNP slot at a time, from
   the slot's host. A slot may request when it is pending, holds no
   reservation and waits for no older lookup of its class and set
   (section 4.2). In ``blk`` a form and a single BISnp of its set index, in
   any bank, count as lookups of one set (section 13.1). The link moves to
   the next such slot in every cycle, so a host that withholds its credits
   holds back only the slots routed to it. Each host grants one device link
   per cycle in round robin and registers the grant, which answers the
   request of the cycle before. A device link that was granted is passed
   over for one cycle.
3. The reserved credit belongs to the lookup. It is kept across retries and
   replays, and kept by an SNP waiter.
4. A BISnp sent on the pins decrements both the counter and the reserved
   count, whether it was forwarded at allocation or at a waiter's promotion.
   Because the reserved count is part of the counter, the counter is never 0
   when a forwarded BISnp is in the queue.
5. An SNP lookup that ends in ``ROUTE_MISMATCH`` enters the returning state.
   The link gives the credit back to its host (one per cycle) and then frees
   the slot.

Nothing on the RSP and CMP path waits for SNP credits. A BISnp waiter is
promoted only to the host of its entry, which equals its routed host (the
``ROUTE_MISMATCH`` check), so the credit that it reserved is at the right
host.

Link ready and the reset walk
=============================

The core reset is released by ``bir_reset_sync`` two edges after
``core_rst_n`` rises. The walk then takes 256 edges, and ``link_up`` is
registered from the AND of every bank's ``walk_done`` one edge later. Every
egress link registers its own copy of ``link_up``, so no single flop drives
the 16 ports. The link-ready outputs therefore rise 259 core cycles after
``core_rst_n`` rises, within the 262 of the Interface document (section 6.1).
The initial credit pulses are registered from the same AND, so they start in
the cycle in which ``*_link_up`` is first 1.

The link-ready outputs, the header valid outputs and the credit pulses are
ANDed with the synchronized reset. That reset asserts asynchronously, so these
pins fall with ``core_rst_n`` and not at the next clock edge.

Throughput and latency
======================

The read capacity is ``2 * NUM_BANKS / 3`` lookups per cycle. It is lost in
four ways: replays, grants that their link does not accept, grant cycles with
no issuable lookup for the bank, and grant cycles without room in the result
buffer. The use of the read slots in one RTL simulation, with a simple partner
model on every link (REQ to uniform random lines, a CMP for every GO, a BISnp
on a quarter of the device cycles, a BIRsp for every BISnp, credits returned
at once), is given below over 6,000 cycles.

======================================== ============= ================
Read slots                               Per cycle     Share
======================================== ============= ================
capacity                                 5.33          100%
replayed                                 0.63          11.7%
grant not accepted                       0.29          5.3%
no issuable lookup, or only a link       0.15          2.8%
granted in the cycle before
no room in the result buffer             0.02          0.3%
lookups with a verdict                   4.26          79.8%
======================================== ============= ================

Runs with six other random seeds gave 4.21 to 4.27 lookups per cycle. The
figure of record is the testbench's ``workload`` run, whose partners differ.
It gave 4.22 on this RTL, above the specification's 4.0 by 5%. Before the
preferred bank (section 4.3) was added, the simple partner simulation lost
10.6% of the read slots to grants that were not accepted. A variant that rotated the
preference in every cycle lost fewer, but starved a CMP behind retried
lookups when many lookups met on a few sets, which is why the target is kept
until it is served.

The answer latency follows from section 2: 7 cycles when the bank grants in
the cycle after the enqueue and 8 otherwise. The testbench's ``latency`` run
gave 8.

Timing
======

The deepest paths of each stage are listed below, from a flat synthesis of
``bir_slice`` (Yosys and ABC at the LVT SS Liberty) that OpenROAD buffered and
sized without placement. The figures have no wires, ideal clocks, no OCV and
no derate, so they are estimates. Paths that start at an SRAM include 218 ps
of clock to read data from the typical-only macro view. The output path is
held to the specification's 450 ps output budget.

====================================================== ======= ========= =========
Path                                                   Levels  Arrival   Slack
====================================================== ======= ========= =========
E1: pin register to slot state and owed credits        18      808 ps    +176 ps
E2: request register to arbiter grant                  18      676 ps    +315 ps
E3: arbiter grant to link accept                       14      554 ps    +373 ps
E4: issued slot through the crossbar to SRAM address   10      471 ps    +479 ps
E4: issued slot through the crossbar to A's way choice 14      584 ps    +400 ps
E5: SRAM read data to SRAM write data                  11      893 ps    +57 ps
E6: egress room, answer crossbar, result buffer pop    15      769 ps    +198 ps
E6: result head, answer crossbar, head registers       14      846 ps    +139 ps
E6: result head through the crossbar to egress room    17      694 ps    +141 ps
egress queue to ``host_out_hdr``                       5       404 ps    +146 ps
====================================================== ======= ========= =========

The SRAM loop of E5 is local to a bank. It has 675 ps of logic after the read
against the 643 ps of the specification's derivation, so it needs the
resizer's cloning of the hit compare, whose result selects 64 bits of write
data in each way.

The E6 rows are from the RTL with registered head destinations, room flags
and round-robin pointers (section 5). These replaced a path of 19 to 20 levels
(about 970 ps) from the egress room to the pop, which failed by 84 ps after
placement.

E2, E3 and E4 each cross once between a link band and the macro band. E6
crosses twice, from the egress room to the answer crossbar and from the
crossbar back to the result buffer, so the arbitration of the answer crossbar
must be placed beside the banks. Both crossings now start at flops. The pop
stays local, and the message data and the push cross to the egress link,
where the push only selects one of three room values worked out in advance.

Cells by unit
=============

The cells below are from a Yosys synthesis of each unit alone (``read_slang``,
``synth``, flops mapped to the ASAP7 LVT SS Liberty, logic by ABC with the
platform's don't-use cells excluded), before buffering. The last column gives
the planned budget of each group. With 3,000 cells for the register block, the
budgets add up to the 48,000 cells of the Specification document.

=========================== ======= ============ =========== ===========
Unit                        Copies  Cells, each  Cells       Planned
=========================== ======= ============ =========== ===========
``bir_link_rx`` host        8       1,971        15,768
``bir_link_rx`` device      8       2,160        17,280
ingress links, total                             33,048      18,000
``bir_link_tx`` host        8       493          3,944
``bir_link_tx`` device      8       106          848
egress links, total                              4,792       8,000
``bir_bank_arb``            8       267          2,136
``bir_req_xbar``            1       4,236        4,236
``bir_rsp_xbar``            1       5,454        5,454
``bir_bank``                8       2,768        22,144
banks, crossbars, arbiters                       33,970      19,000
=========================== ======= ============ =========== ===========

A flat synthesis of ``bir_slice`` with the same settings, the register block
included, gives 74,239 cells, of which 16,893 are flops and 208 clock gates,
and the 16 SRAM macros. This is 55% above the planned 48,000 cells. At
10 banks the same synthesis gives 91,855 cells: two more banks, and in every
link a division of the line by the bank count.

The result buffers are part of ``bir_bank`` (381 flops and the head mux in
each). The flops are about a fifth of the cells. An ingress link holds 558
flops (host) or 571 (device): pin register, 8 slots, state, request and issue
registers. A bank holds 612: compare stage, held write, 4 results, head
registers, report. The links and banks exceed their planned size because their
storage alone is about that size, and the slot payload mux, verdict reports,
same-set comparators, the per-bank candidates and the two-way verdict data path
come on top. The egress links are smaller than planned because their queues hold one
message per class and drive the pins directly.

Sizing
======

The first base synthesis misses the planned 48,000 cells by more than the
12.5% of the sizing rule. A count of 7 banks would remove about 4,000 cells
and two macros, but its read capacity of 4.67 lookups per cycle, less the
losses of section 8, gives about 3.7 (3.72 and 3.77 in the simulation of
section 8 at 7 banks), below the specification's 4.0. The bank count therefore
stays at 8.

Error sources
=============

The error events reach the register block as 42 sources, each with a kind and
a link number, as listed below.

=========== ================= ============================================================
Sources     Unit              Errors
=========== ================= ============================================================
0 to 15     ``bir_link_rx``   the five errors of section 4.1, for its own link
16 to 25    ``bir_bank``      ``UNEXPECTED_RSP``, ``UNEXPECTED_CMP``, ``ROUTE_MISMATCH``,
                              for the link of the lookup (sources of absent banks stay 0)
26 to 41    ``bir_link_tx``   ``CREDIT_OVERFLOW``, for its own link
=========== ================= ============================================================

Each source has at most one event per cycle. Each bank applies at most one
verdict per cycle, so ``lookup_event``, ``retry_event`` and ``replay_event``
keep one bit per bank.

Blk forms
=========

In ``blk`` (define ``BIR_BLOCK_BI``) a BISnp or BIRsp with ``len`` 1 or 2
takes one slot of its class queue and one ingress credit, and the slot works
the form as one lookup for each line. Every line lookup carries the form's
opcode, BITag and LD-ID, and for a BISnp its routed host. The lines of an
aligned form share slice, set and stored tag and differ only in bank bits 1
and 0 (Interface document, section 4.1), so the slot keeps the bank of the
arriving line and a two-bit line counter that replaces those bits. Every
change is under the define, and the ``base`` logic is unchanged.

The form logic is held in the two units listed below, which are instantiated
only under the define. Each is placed in ``bir_slice`` beside the unit that it
serves, in the way that ``bir_bank_arb`` is placed beside its bank.

=================== ======= ================= ==================================================
Unit                Copies  Serves            Content
=================== ======= ================= ==================================================
``bir_blk_split``   16      ``bir_link_rx``   length check of a form, line counter, role code,
                                              form state and owner of each class 1 slot,
                                              effective bank and request of a form slot,
                                              waiter reports and promotion notice of its link
``bir_blk_merge``   8       ``bir_bank``      forward-pass decode, message of a form line,
                                              result lengths, waiter report, promotion notice
=================== ======= ================= ==================================================

The plan gives one copy of each unit. The split state belongs to the class 1
slots of one link, and the merge works on the verdict of one bank in its
compare cycle, so one copy is placed for each link and for each bank. One
shared copy would have to collect the slot state of 16 links or the verdicts of
8 banks. Three parts of the form logic stay in the units that hold the data.
The bank writes the spare bit of the entry (section 13.3), because that bit
is on the one-cycle loop from SRAM read data to write data. The result buffer
keeps ``device_len`` and the answer crossbar carries it. The egress link clears
the low address bits, because a result holds one address for its host and its
device message and only the egress link knows the length of the message that
it sends.

Split at the link
-----------------

The length check of ``blk``, made in ``bir_blk_split``, drops a header as
``BAD_LENGTH`` when ``len`` is 3, when ``len`` is not 0 on a REQ or CMP, or
when the form is not aligned (address bit 0 set at 2 lines, bits 1 or 0 set
at 4 lines).

A form slot issues one line at a time, in ascending bank order. The next line
is issued only when the current one is settled, which means that it holds its
entry (allocated, or promoted from waiter) or was dropped as a protocol error.
A form therefore waits only for a way in a bank above those that it holds,
and two forms that meet on one set cannot wait on each other. If the lines
were issued together, a form could allocate one line while its other line
waits behind a second form that holds the first form's line, and both forms
would then wait for ever.

The lookup carries its role in the form as a two-bit code, listed below.

======= ============= ==================================================================
Code    Name          Use
======= ============= ==================================================================
0       none          a single-line lookup
1       line          a line with more to follow, which sends no BISnp or BIRsp
2       last          the last line, which forwards the form with its own message
3       forward       BISnp: the forward pass. BIRsp: the last line after an error,
                      which forwards nothing
======= ============= ==================================================================

The slot goes on after each line report as follows.

===================== ================================== ==================================
Line outcome          BISnp form                         BIRsp form
===================== ================================== ==================================
retry or replay       same line again                    same line again
allocated or retired  next line. Last: slot ends         next line. Last: slot ends
became waiter         waits for the promotion notice,    (not possible)
                      then next line. Last: forward pass
protocol error        next line. Last: forward pass if   next line. Last: slot ends
                      a line was settled, else the
                      credit is given back
forward pass          slot ends                          (not used)
===================== ================================== ==================================

The slot returns its ingress credit when it ends. A form is ordered against
the other lookups of its class by set alone (section 4.2), so a form and any
lookup of its class to the same set take their verdicts in arrival order.

Merge
-----

``bir_blk_merge`` takes the verdict of its bank in the compare cycle and
returns the message that the result buffer stores. The forwarded header is
carried by the last line, so no count across banks is needed.

* A BISnp line sends nothing when it allocates. The last line that allocates
  pushes one BISnp with the form's ``len`` in place of its own. When the last
  line became a waiter, or ended in a protocol error after a settled line,
  the slot issues once more as a forward pass. The forward pass goes through
  the issue path to the bank of the last line, takes no compare and no write,
  and pushes the same BISnp into the result buffer. It is reported final and
  is not counted in ``LOOKUP_COUNT``. The form's reserved host credit is spent
  by this one header, and given back only when every line ended in an error.
* A BIRsp line that retires sends no BIRsp, and promotes its waiter in the
  usual way (RELEASE, or a single-line BISnp). The last line pushes one BIRsp
  with the form's ``len`` when no earlier line ended in ``UNEXPECTED_RSP``.

A result keeps the address of the line that pushed it. In ``blk`` it holds a
second length, so that ``len`` belongs to its host message and ``device_len``
to its device message, because a BIRsp form line can promote a single-line
BISnp in the same result. The egress link clears address bits 1 and 0 as
``len`` requires, which gives the form's first line on the pins.

A form header that the last line pushes leaves in the cycle range of a
single-line message. A forward pass after a promotion adds the issue path. In
the directed simulation of section 13.6 the header of a two-line BISnp whose
last line waited on a REQ left 13 cycles after the CMP that retired the REQ,
against 7 for a single-line BISnp held in the same way.

Spare bit and promotion notice
------------------------------

The spare bit of the entry is written by the SNP lookup that allocates the
entry or becomes its waiter: 1 for a form line, else 0. A REQ that allocates
writes 0, and every other write keeps the bit. For an entry with an SNP waiter
the bit therefore marks the waiter.

When a CMP or BIRsp retires an entry whose SNP waiter has the spare bit set,
the waiter takes the entry as usual, but the bank sends no BISnp. Its
``bir_blk_merge`` raises ``promote_valid`` with the waiter's device port
instead, registered after the compare. The ``bir_blk_split`` of that device
link moves the slot that waits on it to its next line or to the forward pass.
The merge unit also reports whether a BISnp line became a waiter
(``report_waiter``, beside the bank's ``report_final``).

Limits and stalls
-----------------

A device link works on one BISnp form at a time, because the promotion notice
names the device link and nothing more. The form in work is the owner of the
link. Ownership passes only to a pending form slot that holds its host credit
and waits for no older lookup of its set, so the owner never waits on another
slot or on a host, and it is kept until the slot ends. A form slot that is not
the owner requests its host credit but no bank. It stalls in its slot, and
single-line BISnps, CMPs, forms routed to other hosts and every other link go
on. A host that withholds its credits therefore holds back only the forms
routed to it and the younger lookups of their sets. A BIRsp form needs no
notice, so the four RSP slots of a host link can each work a form.

Each line takes the issue path after the report of the line before. In the
directed simulation a four-line BISnp with free lines reached the host pins
26 cycles after its header arrived, against 10 for a single-line BISnp, and a
four-line BIRsp reached the device pins after 22 cycles, against 8.

Timing and size
---------------

Nothing is added to the one-cycle loop of the bank. The spare bit of the write
data comes from the registered lookup. The forward pass does not enter the
compare stage, because it clears the compare valid at the read and sets a
valid of its own. The message, notice and waiter flags from the compare are
on the result and report paths, which end in registers. The line counter
and the form state of a link are registers, and the effective bank of a slot
is a two-bit mux before the request and issue logic.

A timing check of both flow netlists at SS, unplaced and without buffering,
gave 610 ps (``base``) and 606 ps (``blk``) from SRAM read data to the SRAM
inputs, and 811 ps and 813 ps to the owed credits of E1. The worst path of
``blk`` ran from the cadence register to a link's preferred bank in 867 ps,
against 732 ps in ``base``. That logic is the same in both revisions, so the
difference comes from ABC's mapping of the larger module and from the
unbuffered fanout of the cadence, which the resizer repairs. These timing
figures were taken before the form logic was moved into its two units, and
the check was not repeated after the move.

The flow synthesis (``flow/synth.tcl``, Yosys and ABC at the SS corner, before
placement) gives 101,759 cells and 13,754 um2 for ``blk`` against 94,567 cells
and 12,931 um2 for ``base``, which is 7.6% more cells and 6.4% more area. The
flops grow from 17,044 to 17,588. With the form logic still inside
``bir_link_rx`` and ``bir_bank`` the same synthesis gave 100,414 cells and the
same flops. The 1,345 cells of the move come from the unit boundaries, because
ABC maps each unit on its own before the netlist is flattened. The units that
differ from ``base`` are listed below, and the others move by 1 cell or less.

=================== ======= ============ ============ ===========
Unit                Copies  ``base``     ``blk``      Added
=================== ======= ============ ============ ===========
``bir_blk_split``   16      0            4,218        4,218
``bir_link_rx``     16      39,690       41,058       1,368
``bir_blk_merge``   8       0            1,112        1,112
``bir_rsp_xbar``    1       6,785        7,065        280
``bir_req_xbar``    1       5,332        5,489        157
``bir_bank``        8       26,600       26,656       56
=================== ======= ============ ============ ===========

Verification
------------

The ID register reads bit 8 as 1 in ``blk``. The twelve testbench runs of
each revision pass on this RTL, and the Blk forms are checked by the
testbench's Blk cases (Verification document, Blk forms). The latency figures
of this section come from a directed simulation outside the testbench, which
sent forms with free lines, lines
held by REQs on either the first or the last line in bank order, a form behind
a single-line BISnp on one of its lines, a line in a full set, a line in
``ROUTE_MISMATCH``, two forms and a single-line BISnp back to back from one
device, and every length error, and checked the forwarded headers, the error
count and the ingress credits. The directed simulation printed the same pin
trace, cycle for cycle, before and after the form logic was moved into
``bir_blk_split`` and ``bir_blk_merge``. A ``base`` synthesis (Yosys,
``synth -flatten``) gave the same netlist with and without these changes.
