==============================================================
Back-Invalidate Routing and Hazard Slice: Verification
==============================================================

.. sectnum::

Testbench
=========

The top-level testbench ``bir_slice_tb`` (``tb/bir_slice_tb.sv``) drives the
slice ``bir_slice`` through its ports only, as instance ``dut``, with the
parameters at their defaults. It was written from the interface
specification (Back-Invalidate Routing and Hazard Slice: Interface), without
the RTL beyond the top-level port list. Every run is self-checking. A run
ends with ``BENCH PASS`` as its last line, or stops at the first failure
with a ``BENCH FAIL`` line that names the check, the cycle and the time.

The bench contains the following parts.

==================== ==================================================================
Part                 Function
==================== ==================================================================
clocks and resets    ``core_clk`` at ``+period_ns``, ``ahb_hclk`` at 2.5 ns with a
                     0.37 ns offset, so that no edges of the two clocks meet
link partners        8 hosts and 8 devices: ingress credit counts, egress buffers
                     that return credits, header queues, closed-loop reactions
traffic generators   REQ from every host and BISnp from every device, on uniform
                     random lines of slice 0 or on a pool of hot sets
AHB-Lite master      pipelined single transfers, bursts, IDLE and BUSY, ``hsel``
                     low, ``hready`` held low by another slave
reference model      ``tb/bir_ref_model.sv``, the scoreboard of every header
==================== ==================================================================

Inputs are driven on the falling edge of their clock and outputs are read
50 ps later, which is the value that the next rising edge samples. The run
selects one test with ``+test=NAME``. Further plusargs are ``+seed=N`` for
the random stream, ``+trace_line=HEX`` to print the history of one line, and
``+watchdog_us=N`` to change the 400 us watchdog.

Partners
--------

The partners keep the partner rules of the Interface, section 3.5, unless a
test breaks one on purpose. A host answers every BISnp that it receives with
a BIRsp that echoes line, BITag and LD-ID. A device sends the CMP of a
request when the host receives its GO or RELEASE. Both do so after a random
delay of 1 to 8 cycles, and return egress credits 1 to 3 cycles after each
header. Lines carry their owner in address bits that the slice hash leaves
free: the device in bits 18 to 16 and the LD-ID in bits 22 to 19. The
default route table maps device ``d`` and LD ``l`` to host ``(d + l) mod 8``,
so every host owns two LDs of every device. A host requests only lines that
it owns, and a device snoops only its own lines, so legal traffic never
makes a route mismatch.

Input headers carry random reserved bits, and the header buses carry random
data in every cycle without a valid bit.

Reference model
===============

The model keeps the table of the slice as the specification describes it.
For every line it holds the entry kind, the request tag or BITag, the host
and device ports, the LD-ID and opcode of an SNP entry, and the waiter with
its own fields. It also holds the count of live entries of every set, the
route table, ``SLICE_ID``, the sticky error bits, the last error and the
counts of final verdicts and errors.

A header that arrives is checked at the link first, in the order of the
Interface, section 4.2. A header that fails is an error at once. Any other
header becomes an open lookup of its link and class.

The slice takes verdicts in an order that the ports do not show, and a retry
shows nowhere. The model therefore works from the headers that leave. Each
header that leaves must be explained by one open lookup whose verdict, in the
current state, produces exactly that header. When none does, the model
searches up to four earlier verdicts of lookups of the same line that make
it possible, in any order that the Interface, section 4.6, allows. Lookups
of one link, class and line take their verdicts in arrival order. Answers
for one line to one host must leave in verdict order. The other headers of a
verdict (a BIRsp with the RELEASE it causes, for example) are owed and must
leave later. An allocation is allowed in a set that the model holds full
when an open CMP or RSP of another line of that set would free a way, since
the slice may already have applied it.

Verdicts that show at no port are a CMP that retires an entry without a
waiter, a BISnp that becomes a waiter, and the protocol errors found in a
bank. The model applies them when a later header needs them, when every
credit of their link and class has been back for 200 cycles, or at the next
quiet point.

A quiet point is reached when every partner queue is empty, every ingress
credit is back and no port has moved for 40 cycles. Every open lookup must
then take a final verdict that shows nowhere, and no owed header may remain.
The bench then takes a snapshot through AHB and checks the counters.

=============== ==============================================================
Counter         Check at a quiet point
=============== ==============================================================
LOOKUP_COUNT    less RETRY_COUNT equals the final verdicts applied in banks
RETRY_COUNT     at least the retries that the test forces, 0 where none can be
REPLAY_COUNT    0 without contention, above 0 in the workload
ERROR_COUNT     equals the errors of the model, of all nine kinds
ERROR_STATUS    equals the sticky bits of the model
ERROR_INFO      equals the last error, where only one error was made at a time
CYCLE_COUNT     within 12 cycles of the core cycles counted by the bench
=============== ==============================================================

Checks on every cycle
=====================

Besides the scoreboard, the bench checks the rules below in every cycle
after the reset has acted. A core reset allows one rising edge for the
synchronous clear of the outputs.

================================================ ==============================================
Rule                                             Check
================================================ ==============================================
no header and no credit while ``*_link_up`` is 0 ``*_out_valid`` and ``*_in_credit`` are 0
link-ready outputs                               all 16 equal; 0 while ``core_rst_n`` is low,
                                                 checked 50 ps after it falls; never fall
                                                 without a core reset
walk after a core reset                          ``*_link_up`` rises 256 to 262 core cycles
                                                 after ``core_rst_n`` rises
initial credits                                  both classes of every link pulse in each of
                                                 the 4 cycles from the cycle of the rise
ingress credits                                  a pulse never takes the partner above 4
egress credits                                   a header never leaves on a counter at 0; a
                                                 pulse at 15 is counted as CREDIT_OVERFLOW
outgoing headers                                 every field, reserved bits included, equals
                                                 the model's header
AHB while idle                                   ``ahb_hreadyout`` is 1 and ``ahb_hresp`` OKAY
AHB responses                                    ERROR takes exactly two cycles, the first
                                                 with ``ahb_hreadyout`` low
fabric reset                                     ``ahb_hreadyout`` is 1 from the first edge
================================================ ==============================================

Runs
====

The runs are listed below with the findings of the design review (Back-
Invalidate Routing and Hazard Slice: Design Review) that each covers. Every
run programs what it needs through AHB, starts from both resets, checks the
walk and the initial credits, and reads ``ID`` for the revision and bank
count.

================ ====================================================================== ==========
Run              What it does and checks                                                Findings
================ ====================================================================== ==========
``workload``     every link saturated for 7,000 cycles with uniform random lines of     R4, S6
                 slice 0; closed-loop partners; throughput between two snapshots over
                 6,000 cycles; every verdict against the model; no protocol error
``latency``      one REQ at a time on every host to every bank, and a HOLD per host;    R7
                 largest distance from the header edge to the answer edge; no retry and
                 no replay
``verdicts``     every cell of the verdict table on one set: GO, HOLD, waiter-taken     R1
                 retry, set-full retry and its replay into a freed way, BISnp forwarded
                 and held, RSP and CMP retire with and without a waiter, UNEXPECTED_RSP
                 and UNEXPECTED_CMP with a free way and a full set, mismatched tag,
                 device and kind leaving the entry unchanged, REQ held on an SNP entry
                 and BISnp held on a REQ entry
``errors``       all nine error kinds with ERROR_STATUS, ERROR_INFO and ERROR_COUNT:
                 bad opcodes on every class, reserved and Blk lengths, misrouted lines
                 with SLICE_ID 0 and 2, an invalid route, a route mismatch whose BISnp
                 credit comes back, overflow of all three egress counters, overrun of a
                 REQ queue held by retries and of an SNP queue waiting for BISnp
                 credits; W1C bit by bit
``credits``      egress counters at 0 and at 15 on host ANS, host SNP and device BIRsp; R2, R5
                 four headers back to back on every ingress class; LINK_ENABLE
                 withholding ingress credits while lookups finish and egress goes on,
                 then returning them one a cycle
``backpressure`` a host without ANS credits while releases target it; every RELEASE and R2, R5
                 GO arrives once it returns credits slowly. A host that withholds BISnp
                 credits while its BIRsps flow; CMP and RSP keep moving, and a BISnp of
                 the same device to another host passes
``routing``      a BISnp through each of the 128 route entries; a host owning LDs 2 and R6
                 10 of one device with BISnps of the other LD held on its requests and
                 on an SNP entry; a rewritten route entry
``registers``    reset values; RW, RO, W1C and self-clearing bits; every ROUTE entry    R3
                 with two patterns; snapshots, CLEAR and both together; ERROR for every
                 bad size, unaligned addresses and the whole unmapped space up to 0x7FC
                 and above; writes answered ERROR never land; unselected, IDLE and BUSY
                 transfers and a transfer offered while ``hready`` is low are ignored;
                 pipelined NONSEQ and SEQ transfers
``core_reset``   core reset in mid-traffic with eight sets full of live entries; junk   R1, R3, S3
                 headers and credits while the links are down; link_up falls at once;
                 headers in the first allowed cycle to lines and sets that were live
                 before the reset; then eight more resets with an AHB transfer at edges
                 1 to 6 after the fall and after the rise of ``core_rst_n``
``fabric_reset`` six fabric resets in mid-traffic, each cutting a register transfer in  R3
                 its handshake; the cut write lands whole or not at all; a read or a
                 write at exactly the third edge after ``ahb_hresetn`` rises; core
                 registers, counters and traffic undisturbed
``ordering``     same-line order on one link for REQ and SNP; a CMP passing a retried   S2, S4
                 BISnp of its line on the same device link; a BIRsp passing a retried
                 REQ on the same host link; one line from two links and REQ against SNP
                 in one cycle; Blk forms as BAD_LENGTH in ``base`` and unaligned forms
                 in both revisions
``stress``       four hot sets and shared lines under random partner stalls, with many  R5
                 set-full and waiter-taken retries
================ ====================================================================== ==========

Gate-level runs repeat every run on netlists from random and all-ones starts.
The bench judges no output before the reset has acted, sets every partner
variable at time 0, and sends no lookup before the walk has ended, so the
SRAM contents from before the reset are never seen.

Figures
=======

The figures printed by the runs on the base RTL with ``+period_ns=1.0`` are
listed below.

====================== ========= ====== ==========================================
Figure                 Measured  Goal   Run and definition
====================== ========= ====== ==========================================
``lookups_per_cycle``  4.22      4.0    ``workload``: LOOKUP_COUNT over CYCLE_COUNT
                                        between two snapshots 6,000 cycles apart
``retry_share``        0.005            ``workload``: RETRY_COUNT over LOOKUP_COUNT
``answer_latency``     8         8      ``latency``: edges from the REQ header to
                                        its GO or HOLD (Interface, section 7.2)
====================== ========= ====== ==========================================

Results
=======

The runs were made with ``make bench``, which builds each revision with
Verilator from its design description and runs every run with
``+period_ns=1.0``. Each run takes under 2.7 s of wall time, and the twelve
runs of one revision take about 11 s. Both revisions give the results below.
On the base revision every passing run also passed with six further seeds
and with random and all-ones initial values (``+verilator+rand+reset+2`` and
``+1``), and each of 16 single operator changes drawn at random in the RTL
made some run fail.

================ ======= ===============================================================
Run              Result  Note
================ ======= ===============================================================
``workload``     pass
``latency``      pass
``verdicts``     pass
``errors``       pass
``credits``      pass
``backpressure`` fail    a BISnp from device 0 to host 1 waits more than 300 cycles
                         behind BISnps of the same device that wait for the BISnp
                         credits of host 6 (Interface, section 4.5: a host that
                         withholds BISnp credits stops only the SNP lookups routed
                         to it)
``routing``      pass
``registers``    pass
``core_reset``   pass
``fabric_reset`` pass
``ordering``     pass
``stress``       pass
================ ======= ===============================================================

Readings of the specification
=============================

Where the specification leaves a point open, the bench takes the reading
below. The model accepts every order that the Interface, section 4.6, calls
free.

* A later lookup of another line on the same link and class is not required
  to pass a retried lookup, because their order is free. The verdict tests
  therefore fill the second and third way of a set from other links.
* A REQ or CMP with a length other than 0 is BAD_LENGTH in both revisions.
* Reserved register bits read 0, and ``ERROR_INFO`` bits other than the link
  and kind read 0.
* The ``port`` field of input RSP, CMP and SNP headers has no meaning given.
  The partners fill it with the device port of the line.
* An RSP is matched on line and BITag alone, as written. The bench sends no
  RSP from a host other than the entry's host.
* ``host_out_valid`` and the credit outputs may stay up for the first rising
  edge after ``core_rst_n`` falls, because they clear synchronously.
  ``*_link_up`` must fall at once. ``ahb_hreadyout`` is likewise judged from
  the first fabric edge of a fabric reset.
* When one header breaks two link checks, the error kind is not specified.
  Every error case breaks exactly one rule.
* A pulse of an egress credit in the cycle in which the counter is at 15 and
  a header leaves is not specified. No test makes it.
* The slice need not replay a retried lookup continuously, because it may
  wait for a lookup of its set to retire. RETRY_COUNT is only required to
  count at least one retry for each lookup forced to retry.

Not covered
===========

The Blk forms of the ``blk`` revision are not modelled. In ``blk`` the
bench sends only lengths that are BAD_LENGTH in both revisions (length 3 and
unaligned forms). Counterexamples of the model checker are not yet among the
directed cases.
