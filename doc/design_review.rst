==============================================================
Back-Invalidate Routing and Hazard Slice: Design Review
==============================================================

.. sectnum::

Findings
========

The plan was reviewed twice before design work, from the requirements and the
plan alone, by working concrete cases through it. Each finding below gives the
failing case, its severity, the fix taken (or the reason for none), and the
test or run that covers it. Run names are those of the testbench
(``+test=NAME``) and of ``runs/``.

First review
------------

The first review's findings are listed below.

==== ========================================= ========= ================================================ ==================================
ID   Failing case                              Severity  Fix                                              Covered by
==== ========================================= ========= ================================================ ==================================
R1   SRAMs have no reset: junk entries after   serious   every bank walks its 256 sets after a core       bench ``core_reset``; gate
     reset retry forever                                 reset, and no credit is returned before the end  simulation from all ones (sign-off
                                                                                                          gatesim on the final netlist, R08)
R2   BIRsp waiting on host BISnp credits       serious   an SNP lookup issues with one host SNP credit    bench ``backpressure``; Murphi
     deadlocks                                           reserved; RSP and CMP never wait for it          message model
R3   first AHB access after a core reset       serious   the synchronized copy of the core reset decides  bench ``core_reset``
                                                         the outcome; windows in fabric edges (Interface
                                                         6.1); a request into a core entering reset is
                                                         withdrawn
R4   throughput goal equal to the peak, with   serious   the figure counts bank lookups of every verdict  bench ``workload``; on the final
     retries counted out                                 (``LOOKUP_COUNT``); retry share printed          netlist of R08 (sign-off gatesim):
                                                                                                          4.220 lookups a cycle, retry
                                                                                                          share 0.00194, as on the RTL
R5   egress queues overflow with no            serious   result buffer behind each bank; a bank grants    bench ``backpressure``
     back-pressure                                       only with room in it
R6   held BISnp cannot be rebuilt from the     serious   entry state gives entry and waiter kind; the     bench ``routing``
     entry                                               SNP waiter keeps LD-ID and opcode
R7   look-ahead of eight lookups against the   serious   request vector per link, grant in the cycle      synthesis cells by unit (R06:
     crossbar                                            before the read, one accept per link per cycle   crossbars and arbiters 14,397 cells,
                                                                                                          planned 13,000); bench ``workload``
                                                                                                          and ``latency``
R8   sizing rule for ``NUM_BANKS``             serious   move from 8 only if the base misses 48,000 cells first synthesis (Microarchitecture
                                                         by more than 12.5% and the move brings it nearer document, sizing)
R9   SRAM power counted twice                  serious   ``macro_mw`` of 0.2 mW tops each SRAM up to 3 mW sign-off power report (R08: 2.83 to
                                                                                                          2.85 mW an SRAM before the top-up)
R10  cell ceiling at twice the estimate        serious   no change: the ceiling bounds the synthesized    cells at each synthesis in
                                               (2 of 3)  netlist; the size is tracked by the              ``runs/``
                                                         project's own count
==== ========================================= ========= ================================================ ==================================

Second review
-------------

The second review worked six further cases through the plan. Each is entered
below with what was done about it.

==== ========================================= ========= ================================================ ==================================
ID   Failing case                              Severity  Fix                                              Covered by
==== ========================================= ========= ================================================ ==================================
S1   21-bit tag plus set and bank leave two    serious   one hash for slice, bank and set, so that with   formal proof ``make prove-hash``
     line bits free, so two lines of a slice             the stored tag they give all 34 line bits        at 7 to 10 banks; the bench
     match and a held BISnp goes out for the             (Interface 4.1); misrouted lines are errors      drives only owned lines
     wrong line
S2   same-line order holds a CMP behind the    serious   same-line order only within a class; CMP and     bench ``ordering``; Murphi
     retried BISnp that needs it                         RSP pass REQ and SNP                             message model
S3   core reset alone leaves partners with     serious   link-ready outputs; partners clear credits       bench ``core_reset``
     stale credits                                       while they are low, and both sides issue
                                                         initial credits when they rise
S4   lines of a Blk form in different slices   serious   slice hash ignores line bits 1 and 0, and Blk    formal proof ``make prove-hash``;
                                                         forms are naturally aligned (partner rule        bench ``ordering`` (unaligned
                                                         5)                                               form rejected)
S5   device that waits for its BIRsp before    serious   partner rule 3: devices complete admitted        Murphi message model
     completing a request deadlocks                      requests without waiting for a BIRsp
S6   strict read and write alternation cannot  serious   cadence of two reads and one write, with a held  bench ``workload``; Murphi bank
     reach 4.0 lookups per cycle with finite             write and a bypass, for up to 5.33 lookups a     model
     queues                                              cycle at 8 banks
==== ========================================= ========= ================================================ ==================================
