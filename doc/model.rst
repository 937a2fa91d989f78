==============================================================
Back-Invalidate Routing and Hazard Slice: Model
==============================================================

.. sectnum::

Design
======

The ordering protocol of the slice is checked by two Murphi models before the
bank and link RTL. The message model (``model/bir_msg.m``) holds hosts,
devices, their links and one hazard set, and applies each lookup in one
atomic step. The bank model (``model/bir_bank.m``) holds one hazard bank cycle
by cycle, with its SRAM ways, held write, bypass, write slot, result buffer,
link slots and reset walk. Both are checked with Rumur, which generates a C
verifier from each model. ``make model`` builds and runs every configuration
of section 4 and fails on any result other than the expected one. It is not
part of CI.

Each model runs at the smallest size at which lookups collide on one line and
on one set. A configuration is a copy of a model with some of its constants
changed. Most variant constants leave out one rule of the design, so that the
counterexample shows why the rule is needed. They are false in every
reference run.

Message model
=============

Agents and sizes
----------------

Every line lives on one device and one LD-ID, and the route table gives the
host that owns that LD. Line 0 is on device 0, LD 0, owned by host 0. The start
states place line 1 in each of four ways (device 0 or 1, owned by host 0 or 1),
so a run covers a shared device, a shared host and a disjoint pair. Line 2, in
the three-line runs, is on device 1, LD 1, owned by host 1. All lines map to
one set of two ways.

The constants and their reference values are listed below.

======================= ========== ===============================================
Constant                Reference  Meaning
======================= ========== ===============================================
``HOST_COUNT``          2          hosts
``DEVICE_COUNT``        2          devices, with two LDs each
``LINE_COUNT``          2          lines, all in one set
``WAY_COUNT``           2          ways of the set
``TAG_COUNT``           2          request tags per host, BITags per device
``REQ_BUDGET``          2          requests that each owning host sends in a run
``SNP_BUDGET``          2          BISnps that each device sends in a run
``LINK_DEPTH``          1          lookup slots per link and class
``SNP_CREDITS``         1          BISnp buffer entries of each host
``PLACEMENTS``          4          placements of line 1 that the run starts from
======================= ========== ===============================================

Hosts send REQ lookups for lines that they own and answer every BISnp. A host
frees its BISnp buffer entry, and so returns its SNP credit, only when its
host link takes the BIRsp, which is the blocking host that the partner rules
allow. A host sinks every answer at once. A device sends BISnps for its own
lines, completes every admitted request by sending a CMP without waiting for
anything, and sinks every BIRsp at once.

A link keeps one queue of slots per class. A lookup waits for the older
lookups of its class to the same set, which in this model is every line, and
a lookup of the other class passes them. A device link reserves one SNP credit
of the routed host for an SNP lookup that has no older lookup to wait for, and
the lookup keeps it through retries and while it waits in the table. A lookup
whose verdict would be retry makes no step, so it stays in its slot until the
table changes. The table follows the verdicts and match rules of the
Interface document (section 4.3), including the device check on a CMP and the
route check on a BISnp that hits an entry of either kind.

Protocol checks
---------------

The checks of the message model are listed below. An unexpected message at a
host or device, and a protocol error in the slice, stop the run with an
error, because every agent in the model keeps the partner rules.

================================== ==================================================================
Check                              Failing condition
================================== ==================================================================
unexpected message                 HOLD for a request that was not sent, GO or RELEASE for one
                                   that was not waiting, a BISnp that the device did not send, a
                                   BIRsp for a BISnp that is not at a host
protocol error                     ``UNEXPECTED_RSP``, ``UNEXPECTED_CMP`` or ``ROUTE_MISMATCH``,
                                   or a CMP that would retire another host's request
ownership                          two owners of one line, counting admitted requests, CMPs in
                                   flight, BISnps at hosts and BIRsps in flight
table                              two entries for one line
data                               an answer, forwarded BISnp or BIRsp with a line, BITag or LD-ID
                                   that differs from the one it answers
order                              a request admitted ahead of an older request of its host to the
                                   same line, or a BISnp forwarded ahead of an older BISnp of its
                                   device to the same line
credits                            a BISnp sent into a full host buffer, a credit count out of
                                   range, or credits missing when every transaction has ended
deadlock                           a state with no step before every transaction has ended
progress                           a state from which no path ends every transaction
================================== ==================================================================

Bank model
==========

Pipeline
--------

The model has one bank with two ways of two sets, two links (link 0 a host
link with REQ and RSP, link 1 a device link with CMP and SNP) and three lines.
Lines 0 and 2 share set 0 and line 1 is in set 1. The bank repeats the cadence
of the Microarchitecture document (section 3.1), which is summarized below.

=========== =========================================== ============================
Cycle       Bank                                        Grant
=========== =========================================== ============================
``READ_A``  read of both ways for A                     a link for B
``READ_B``  A compared into the held write, B read      none
``WRITE``   B compared through the bypass, held write   a link for the next A
            and B written
=========== =========================================== ============================

The write slot follows the table of section 3.2 of that document. B is
replayed when it would write the held way of another set or allocate into the
held way of the held set. B is written alone when it hits the held way in the
held set, and both are written when B takes the other way. An allocation with both ways free
takes the way that its tag bit 0 names. B takes the way other than the held
way, and A the way other than B's predicted way when B is a CMP or RSP to
another set (section 3.3).

The arbiter may grant any link with an issuable lookup, and the link may
offer any issuable slot, so every arbiter and slot choice is covered. A
lookup is issuable when no older lookup of its link and class to the same set
is pending or in flight, and the result buffer holds fewer than 3 results
together with the lookups granted or in the compare stage. A verdict with
messages pushes one result, and the egress side takes results out at any time.
The SRAMs start in one of 16 patterns, in which each way of each set is
either free or holds a junk entry. The walk writes
both ways of one set free in each cycle, and the links take no lookup until
it ends.

The links send any lookup of their kinds, except that a CMP or BIRsp is sent
only for a line whose entry it closes, which keeps the state count near that
of real traffic. A lookup carries no tag, so every BITag and request tag
compare is equal.

Pipeline checks
---------------

The reference is the table as the message model sees it, one record per line
(entry kind and waiter kind), updated in verdict order. Its verdict is taken
from that record and the number of entries in the set, without the SRAM
contents or ways. The checks are listed below.

================================== ==================================================================
Check                              Failing condition
================================== ==================================================================
stale read                         a compare whose data, after the bypass, differs from the
                                   reference for that set
verdict                            a verdict that differs from the reference verdict
lost update                        SRAM contents that differ from the reference after a
                                   ``WRITE`` cycle
order                              a lookup taking effect while an older lookup of its link, line
                                   and class is still in the link
result buffer                      a result pushed into a full result buffer
reset                              a lookup in the pipeline or a link during the walk, and the
                                   lost-update check after the first ``WRITE`` cycle
deadlock and progress              as in the message model
================================== ==================================================================

Running the models
==================

``make model`` needs Rumur (``apt-get install -y rumur``). For each
configuration, ``model/check.sh`` writes the edited copy of the model, runs
``rumur --deadlock-detection stuck --threads 2``, compiles the verifier with
``cc -std=c11 -O2 -mcx16`` and runs it under a limit of 300 s. A run passes
when it ends with no error, or, for a configuration that expects a
counterexample, when it stops on the expected error. A run over the limit,
a compile failure or a missing tool fails. The results go to
``build/model/summary-msg.txt`` and ``build/model/summary-bank.txt``, and each
run's trace to ``build/model/NAME.log``.

Rumur's default counts a state whose only step leaves it unchanged as a
deadlock, and the quiet state at the end of a finite run is such a state. The
runs therefore use stuck detection, with a rule that does nothing enabled only
in the quiet state, and a liveness property checks that the quiet state can be
reached from every state. Unused fields are undefined throughout, since a
freed entry, slot or stage otherwise keeps old values that multiply the
states.

Results
=======

The runs below were measured with Rumur 2025.02.02 and GCC 12.4, two threads,
on a shared 15-core machine. Times are for the verifier only, without the
10 s or so that each compile takes, and vary by about 20% with the load.

=================== ============================================== ========== ====== ================================
Run                 Settings                                       States     Time   Outcome
=================== ============================================== ========== ====== ================================
``msg``             reference                                      1,279,920  97 s   pass
``msg_credit2``     ``SNP_CREDITS=2``                              1,627,996  137 s  pass
``msg_depth2``      ``LINK_DEPTH=2``, 2 placements                 176,848    13 s   pass
``msg_line_order``  as ``msg_depth2``, order by line only          182,996    14 s   pass
``msg_set_full``    3 lines, 1 BISnp per device, 2 placements      1,282,348  113 s  pass
``msg_endless``     3 lines, 1 tag, endless traffic                33,608     2 s    pass
``bank``            3 lines, no egress stall, no progress check    6,221,486  135 s  pass
``bank_progress``   2 lines                                        605,324    28 s   pass
``bank_one_set``    3 lines in one set                             1,833,682  93 s   pass
=================== ============================================== ========== ====== ================================

The runs that leave out a rule, and the runs that break one line of a model
to show a check firing, are listed below. Each stopped on its expected error
within 11 s and 1.2 million states.

======================= ===================================== ================================================
Run                     Change                                Stops on
======================= ===================================== ================================================
``msg_starve``          endless traffic, overtakes counted    victim overtaken (finding 6.6)
``msg_device_waits``    device waits for its BIRsp            deadlock (finding 6.1)
``msg_order_across``    same-line order across classes        deadlock (finding 6.2)
``msg_no_reserve``      no SNP credit reservation             deadlock (finding 6.3)
``msg_reserve_any``     any SNP slot may reserve              deadlock (finding 6.4)
``msg_share_lines``     any host requests any line            route-table mismatch (finding 6.5)
``msg_mut_owner``       a match allocates a second entry      two owners of one line
``msg_mut_data``        held BISnp forwarded with LD-ID 0     wrong LD-ID at the device
``msg_mut_order``       no order within a class               request or BISnp ahead of an older one
``msg_mut_credit``      reservation ignores the credit count  credit count out of range
``bank_no_bypass``      no bypass                             stale read (finding 6.7)
``bank_no_reserve``     room ignores lookups in flight        result buffer overflow (finding 6.8)
``bank_issue_past``     issue past an in-flight lookup        order (finding 6.9)
``bank_short_walk``     walk skips the last set               lost update after the walk (finding 6.10)
``bank_mut_verdict``    REQ waiter compared as retry          verdict differs
``bank_mut_lost_write`` held write kept over B's write        lost update
======================= ===================================== ================================================

Coverage statements confirm that the reference runs reach the cases that
matter. In ``msg`` a request was held 629,368 times and a BISnp 360,160
times, and held requests and BISnps were promoted. In ``msg_set_full`` a
lookup waited on a full set in 573,540 states. In ``bank`` B compared through
the bypass 1,757,678 times, was replayed in the write slot 583,548 times,
was written alone over the held write 648,366 times and together with it
1,131,360 times.

No reference run found an error.

Findings
========

Device waiting for BIRsp
------------------------

A device that holds its CMP until its BIRsp arrives deadlocks the line
(``msg_device_waits``). Host 0 sends REQ X and gets GO, and device 0 sends
BISnp X, which waits on the REQ entry. The device then holds the CMP for X
until the BIRsp for its BISnp, which the slice sends only after that CMP
retires the REQ. This is why partner rule 3 of the Interface document
(section 3.5) is needed, and the same run without the variant shows that a
device keeping the rule is deadlock free.

Order across classes
--------------------

Keeping same-line order across classes deadlocks (``msg_order_across``).
Host 0 has REQ X with GO and a second REQ X waiting. Device 0 has BISnp X in
its link, retried because the waiter is taken, and then sends the CMP for
the first REQ. If the CMP waits behind the BISnp, the entry never retires and
the BISnp is retried forever. The CMP and RSP classes must pass retried REQ
and SNP lookups, as the Interface document states.

BIRsp waiting for SNP credits
-----------------------------

Without the credit reservation, a BIRsp waits for an SNP credit that its own
host holds back (``msg_no_reserve``). Host 0 has one BISnp credit and gets
BISnp X from device 0. It answers, and its BIRsp X fills its RSP slot, which
returns the credit. A second BISnp X waits in the table, and BISnp Y from
device 1 allocates and takes the credit. BIRsp X must forward the waiting
BISnp X and has no credit, the host cannot send BIRsp Y behind it, and its
buffer stays full. With the reservation the second BISnp X does not issue
until it holds a credit, and every run ends.

Reservation by a younger BISnp
------------------------------

A device link must reserve an SNP credit only for an SNP lookup that has no
older lookup of its class and set to wait for (``msg_reserve_any``). Slots
are filled lowest first, so a younger BISnp can sit in a lower slot. Device 0
sends BISnp X0 and then BISnp X1 to the same set while host 0, which owns
both lines, has one free credit. A link that may reserve for any pending SNP
slot can reserve it for X1. X1 waits for X0 under the order rule, and X0
waits for a credit that only X1's BISnp would give back, so neither issues.
The model and the RTL (Microarchitecture document, section 6, step 2)
therefore reserve only for a slot with nothing older to wait for.

Lines shared between hosts
--------------------------

When a host sends a REQ for a line of an LD that another host owns, a valid
BISnp to that line is dropped as ``ROUTE_MISMATCH`` (``msg_share_lines``).
Host 1 sends REQ X and gets GO, where X is on device 0, LD 0, owned by host
0. Device 0 then sends BISnp X, which is routed to host 0 and hits host 1's
entry. The model assumes that a line address names one line of one LD, so that
only the owning host sends requests for it, and the Interface document should
state this as a partner rule. If line addresses could repeat across hosts, the
compare would also need the device port and LD-ID.

Retry on a full set
-------------------

A lookup that finds its set full can be retried without bound
(``msg_starve``). With three lines in one set, device 1 sends BISnp Z while
hosts 0 and 1 keep sending REQs for lines X and Y. Every time a CMP frees a
way, a new REQ takes it before BISnp Z is replayed, and the state repeats.
The starvation needs traffic that refills the set in every window, and it is
not excluded by weak fairness, because BISnp Z is replayed in every round but
finds the set full each time. It is excluded only under strong fairness, in
which a replay that is possible infinitely often eventually finds a free way,
and the design guarantees no such property. From every state a path still
ends every transaction (``msg_endless`` passes its progress check), so there
is no livelock. This matches the Interface document (section 4.6), which
gives no bound on the latency of a retried lookup.

Bypass
------

B must compare through the bypass when its set equals the held set
(``bank_no_bypass``). REQ X is granted as A and BISnp X as B in one cadence.
Without the bypass, B reads the SRAM before A's entry is written, allocates a
second entry for X and forwards the BISnp while the REQ holds GO.

Result buffer room
------------------

The room check must count the lookups already granted or in the compare
stage (``bank_no_reserve``). With a host that returns no ANS credit, BISnp X
and REQ X are granted as A and B and push two results. BIRsp X and another
REQ X are then granted while one slot is free, and the second of them finds
the buffer full.

Order against in-flight lookups
-------------------------------

A link must not issue a lookup while an older lookup of its class and set is
in flight (``bank_issue_past``). Host 0 has REQ X1 with GO and then sends REQ
X2 and REQ X3. BISnp Y to the other set is granted as A and allocates way 0,
and X2 is granted as B and would become the waiter in way 0 of its set. The
write slot replays X2. X3 was granted for the next A in the same cycle,
becomes the waiter and gets HOLD ahead of X2. The replay makes the in-flight
lookup older than a pending one, which is why the order rule of the
Microarchitecture document (section 4.2) includes lookups in flight.

Reset walk
----------

The walk must cover every set before the first grant (``bank_short_walk``).
With junk in the last set, the reference check fails in the first cycle after
the walk. The reference run starts from 16 patterns of junk entries and finds
every set free before the first lookup.

Testbench cases
===============

Every counterexample above is a directed testbench case for the RTL, which
must show the outcome in the fourth column. The cases are listed below with
the testbench run that contains each of them.

===== ===================== ====================================================== ============================================= ==================
Case  From                  Scenario                                               Expected outcome                              Run
===== ===================== ====================================================== ============================================= ==================
1     ``msg_device_waits``  host 0 REQ X (GO) and a second REQ X (HOLD). Device    CMP for the first REQ gives RELEASE, CMP for  ``ordering``
                            0 BISnp X, retried while the waiter is taken           the second frees the entry, then BISnp X is
                                                                                   forwarded to host 0
2     ``msg_order_across``  as case 1, with the CMP for the first REQ sent on      the CMP passes the retried BISnp X            ``ordering``
                            device 0's link behind the retried BISnp X
3     ``msg_no_reserve``    host 0 with one BISnp credit and one RSP slot.         every BISnp forwarded and answered, the       ``backpressure``
                            BISnp X from device 0, answered. Second BISnp X from   second BISnp X issues only with the credit
                            device 0, BISnp Y from device 1                        reserved
4     ``msg_reserve_any``   host 0 with one free BISnp credit. Device 0 BISnp      the credit goes to X0, X0 forwarded before    ``backpressure``
                            to another set fills slot 0, then BISnp X0 (slot 1),   X1
                            slot 0 frees, then BISnp X1 to X0's set (slot 0)
5     ``msg_share_lines``   host 1 REQ X for a line of host 0's LD, GO. Device 0   BISnp X dropped and counted as                ``errors``
                            BISnp X                                                ``ROUTE_MISMATCH``, its credit returned
6     ``msg_starve``        three lines of one set. Hosts 0 and 1 keep sending     BISnp Z retried while traffic refills the     ``stress``
                            REQs for X and Y. Device 1 BISnp Z                     set, forwarded once it stops, no timeout
7     ``bank_no_bypass``    REQ X and BISnp X granted back to back as A and B      BISnp X waits, no second entry for X          ``ordering``
                            of one bank cadence
8     ``bank_no_reserve``   host returns no ANS credit. BISnp X, REQ X, BIRsp X,   the bank stops granting, every answer         ``backpressure``
                            REQ X to one bank                                      arrives once credits return
9     ``bank_issue_past``   host REQ X1 (GO), REQ X2, REQ X3. BISnp Y to the       X2 replayed, X2 gets HOLD before X3 is        ``ordering``
                            other set allocating the way of X1, granted as A with  compared
                            X2 as B
10    ``bank_short_walk``   core reset with occupied entries in set 255 of every   lookups to set 255 allocate after the walk    ``core_reset``
                            bank, then REQ and BISnp to set 255
===== ===================== ====================================================== ============================================= ==================

Decisions
=========

The models needed the following decisions. Each one is written into the
model and applies to the RTL unless it says otherwise.

* A line address names one line of one LD, and only the owning host sends
  requests for it (finding 6.5).
* A host returns its BISnp credit when its host link takes the BIRsp. This is
  the most a blocking host can withhold under partner rule 2.
* A host may reuse a request tag once the device completes the request, which
  can be before the slice takes the CMP. The endless runs reuse tags this way.
* A retried lookup makes no step in the message model. A state in which only
  retries remain therefore counts as a deadlock.
* Answers and BIRsps reach their partners at once, since the partners sink
  them. Back-pressure from slow partners is checked in the bank model through
  the result buffer.
* The SNP credit is reserved only by a lookup with no older lookup to wait for
  (finding 6.4), and it is kept through retries, replays and while waiting.
* In the bank model, a granted lookup keeps its link slot until its final
  verdict, and a retry or replay returns it to pending in the same slot.
* The first cycle after the walk is a ``WRITE`` cycle, which grants the first
  ``READ_A``.
* A protocol error and a retry write nothing.

What the models leave out
=========================

The message model has one set, so it does not show two banks working on one
link's lookups at the same time. It has no Blk forms, no route-table writes,
no link enable and no core reset, and every CMP comes from the device that
holds its line. The entry keeps no LD-ID for its own
BISnp, as in the Interface document, so the LD-ID of a BIRsp is checked at
the device. Runs with two link slots per class use the two placements of line
1 in which host 0 owns both lines, because the run with all four placements
took 255 s, too near the limit. The three-line run sends one BISnp per device
and uses the same two placements, because with all four it took 223 s.

The bank model has one bank, two links, no tags and an entry of kind, line and
waiter kind, without ports, IDs or the Blk bit. The route table, the SNP
credits and the crossbars are not in it, and the egress side is a count of
results. The arbiter is free, which covers every grant order but says nothing
about fairness between links. The three-line run over two sets leaves out
egress stalls and the progress check, because with them it runs past 300 s.
Egress stalls and progress are checked with two lines over two sets and with
three lines in one set. The class queues have one slot, except in
``bank_issue_past``.
