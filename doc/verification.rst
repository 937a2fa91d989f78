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
header. A host answers a Blk BISnp with one Blk BIRsp of the same length. Lines carry their owner in address bits that the slice hash leaves
free: the device in bits 18 to 16 and the LD-ID in bits 22 to 19. The
default route table maps device ``d`` and LD ``l`` to host ``(d + l) mod 8``,
so every host owns two LDs of every device. A host requests only lines that
it owns, and a device snoops only its own lines, so legal traffic never
makes a route mismatch.

A test can make a partner withhold the egress credits of one class, let a
given number of them through, or act as a blocking host. A blocking host
returns a BISnp credit only when the RSP credit of one of its BIRsps comes
back, which is the most that partner rule 2 allows it to withhold.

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

The model commits the first explanation that it finds and does not go back
on it. Where two explanations exist and the later headers fit only the
second, it stops with an unexpected header although the slice was right. This
happens when a BIRsp leaves the slice ahead of the HOLD of a REQ that was
compared before it, which needs a host without ANS credits and a device with
BIRsp credits. Case 8 of section 5 therefore holds the device's BIRsp credits
until the HOLD has left.

In ``blk`` the model splits a Blk form into one lookup for each line, as
the link does. A line that allocates, or whose waiter is promoted, holds its
SNP entry with a mark of its form. The Blk BISnp is owed by the verdict that
leaves every line of the form holding its entry, and the Blk BIRsp by the
verdict that retires the last line. A line of a Blk BIRsp that ends as
``UNEXPECTED_RSP`` never retires, so its form owes no BIRsp. A Blk header
that leaves is explained by the lookups of all its lines, in any order.

Verdicts that show at no port are a CMP that retires an entry without a
waiter, a BISnp that becomes a waiter, a line of a Blk form that is not the
last, and the protocol errors found in a bank. The model applies them when a later header needs them, when every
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
after the reset has acted. After ``core_rst_n`` falls, the valid and credit
outputs are judged from the next rising edge of ``core_clk``, which is looser
than the Interface (section 6.1), where they fall with the reset.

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
                 6,000 cycles; every verdict against the model; no protocol error; in
                 ``blk``, one BISnp in ten is a Blk form
``latency``      one REQ at a time on every host to every bank, and a HOLD per host,    R7
                 with no retry and no replay; then, in every bank, a BISnp from every
                 device followed by REQs at six phases of the bank cadence; the answer
                 at edge 8 or earlier (Interface, section 7.2) in every sample. Then
                 eight rounds in which two host links stream REQs into one bank while
                 host link k and device link k stay idle with every slot last used by
                 a lookup of that bank, and in ``blk`` device link k also holds a form
                 that owns the link and a form in slot 1 that waits for it; at most
                 two read slots of the bank left empty (section 8)
``verdicts``     every cell of the verdict table on one set: GO, HOLD, waiter-taken     R1
                 retry, set-full retry and its replay into a freed way, BISnp forwarded
                 and held, RSP and CMP retire with and without a waiter, UNEXPECTED_RSP
                 and UNEXPECTED_CMP with a free way and a full set, mismatched tag,
                 device and kind leaving the entry unchanged, REQ held on an SNP entry
                 and BISnp held on a REQ entry; both ways of a set and the set-full
                 retry in every bank; in ``blk``, the Blk cases of section 6, on
                 every host and device link
``errors``       all nine error kinds with ERROR_STATUS, ERROR_INFO and ERROR_COUNT:
                 bad opcodes on every class, reserved and Blk lengths, misrouted lines
                 with SLICE_ID 0 and 2, an invalid route, a route mismatch whose BISnp
                 credit comes back, overflow of all three egress counters, overrun of a
                 REQ queue held by retries and of an SNP queue waiting for BISnp
                 credits; W1C bit by bit. Then, each kind alone from a clear
                 ERROR_STATUS: BAD_OPCODE, BAD_LENGTH and MISROUTED on both classes of
                 all 16 links, ROUTE_MISS on every device link, CREDIT_OVERFLOW on all
                 24 egress counters, UNEXPECTED_RSP and UNEXPECTED_CMP in every bank,
                 four route mismatches at once on every device link followed by the
                 whole BISnp budget of the routed host; case 5
``credits``      egress counters at 0 and at 15 on host ANS, host SNP and device BIRsp; R2, R5
                 four headers back to back on every ingress class; LINK_ENABLE
                 withholding ingress credits while lookups finish and egress goes on,
                 then returning them one a cycle. Case 4 over the reservation rotation:
                 a blocking host with one BISnp credit, and from one device link X0
                 and then X1 of its line (slots 1 and 0), or of another line of its
                 bank and set with a BISnp of another set between them (slots 2 and
                 0). The credit comes back 0 to 7 cycles after X1. X0 must reach the
                 host within 150 cycles of the credit, then X1 within 300, never X1
                 first. In ``blk`` also a Blk form of 2 or 4 lines as X0, with a
                 single BISnp of its set index in a bank that the form does not cover
                 as X1 (32 points in ``blk``, 16 in ``base``). In ``blk``, forms of one
                 device link to a blocking host and to another host (section 6)
``backpressure`` a host without ANS credits while releases target it; every RELEASE and R2, R5
                 GO arrives once it returns credits slowly. A host that withholds BISnp
                 credits while its BIRsps flow; CMP and RSP keep moving, and a BISnp of
                 the same device to another host passes; cases 3 and 4, and case 8 in
                 every bank. In every bank, BISnps of that bank and the one before it
                 stream to a host whose ANS credits come back one at a time, while
                 answers wait in the other banks; every BISnp arrives exactly once.
                 Answer fairness over the banks on every host and device link
                 (section 7)
``routing``      a BISnp through each of the 128 route entries; a host owning LDs 2 and R6
                 10 of one device with BISnps of the other LD held on its requests and
                 on an SNP entry; a rewritten route entry
``registers``    reset values; RW, RO, W1C and self-clearing bits; every ROUTE entry    R3
                 with two patterns; snapshots, CLEAR and both together; ERROR for every
                 bad size, unaligned addresses and the whole unmapped space up to 0x7FC
                 and above; writes answered ERROR never land; unselected, IDLE and BUSY
                 transfers and a transfer offered while ``hready`` is low are ignored;
                 pipelined NONSEQ and SEQ transfers
``core_reset``   core reset in mid-traffic with twelve sets full of live entries; junk  R1, R3, S3
                 headers and credits while the links are down; link_up falls at once;
                 headers in the first allowed cycle to lines and sets that were live
                 before the reset; case 10; a core reset right after every host
                 allocated a line in every bank, all at once, then from each host a REQ
                 to set 0 of every bank with the tag of each of those lines, each
                 answered GO; then eight more resets with an AHB transfer at edges 1 to
                 6 after the fall and after the rise of ``core_rst_n``
``fabric_reset`` six fabric resets in mid-traffic, each cutting a register transfer in  R3
                 its handshake; the cut write lands whole or not at all; a read or a
                 write at exactly the third edge after ``ahb_hresetn`` rises; then ten
                 resets with ``ahb_hresetn`` low for 4 to 8 fabric cycles, each with
                 one read or one write of a ``ROUTE`` entry at the second edge after
                 it rises, and ten more with the same at the first edge, each answered
                 OKAY, the read returning the register and the write reading back;
                 core registers, counters and traffic undisturbed
``ordering``     same-line order on one link for REQ and SNP; cases 1 and 2; a BIRsp    S2, S4
                 passing a retried REQ on the same host link; one line from two links
                 and REQ against SNP in one cycle; cases 7 and 9; in every bank, a CMP
                 that frees a set while six hosts keep the bank busy with retried REQs;
                 Blk forms as BAD_LENGTH in ``base`` and unaligned forms in both
                 revisions
``stress``       case 6; four hot sets and shared lines under random partner stalls,    R5
                 with many set-full and waiter-taken retries
================ ====================================================================== ==========

Gate-level runs repeat every run on netlists from random and all-ones starts.
The bench judges no output before the reset has acted, sets every partner
variable at time 0, and sends no lookup before the walk has ended, so the
SRAM contents from before the reset are never seen.

Counterexamples of the models
=============================

Every counterexample of the Murphi models (Back-Invalidate Routing and Hazard
Slice: Model, section 7) is a directed case inside one of the runs above. The
cases, their stimulus and the checks that the bench adds to the scoreboard
are listed below. All ten pass on the current RTL in both revisions.

==== ===================== ================ ==================================================================
Case Model run             Run              Stimulus and check
==== ===================== ================ ==================================================================
1    ``msg_device_waits``  ``ordering``     REQ X with GO, REQ X with HOLD, BISnp X retried; the device sends
                                            each CMP without waiting for a BIRsp. RELEASE after the first CMP,
                                            no BISnp until the second, then the BISnp, its BIRsp at the device
2    ``msg_order_across``  ``ordering``     as case 1 with four BISnps of X filling the device's SNP queue; the
                                            CMP passes them within 100 cycles and the BISnps leave in order
3    ``msg_no_reserve``    ``backpressure`` blocking host 0 with one BISnp credit; BISnp X forwarded, then a
                                            second BISnp X and BISnp Y in both arrival orders; each BISnp
                                            leaves on the credit of the one answered before it, all answered
4    ``msg_reserve_any``   ``backpressure`` hosts 0 and 1 at zero BISnp credits; W for host 1 in slot 0, X0 in
                                            slot 1, W leaves on one credit, X1 of X0's line enters slot 0;
                                            one credit for host 0 must forward X0 within 100 cycles
5    ``msg_share_lines``   ``errors``       REQ entry of host 2, BISnp of the line routed to host 3:
                                            ROUTE_MISMATCH, and host 3 keeps its whole BISnp budget
6    ``msg_starve``        ``stress``       X, Y and Z in one set; hosts 0 and 1 request X and Y for 1,500
                                            cycles while BISnp Z waits; Z forwarded within 1,000 cycles
                                            after the requests stop
7    ``bank_no_bypass``    ``ordering``     REQ X and BISnp X from two links, 1 cycle apart either way or
                                            together, at each bank phase; exactly one allocates (GO and no
                                            BISnp, or the BISnp and HOLD)
8    ``bank_no_reserve``   ``backpressure`` in every bank: a host at zero ANS credits and its device at zero
                                            BIRsp credits; BISnp X, REQ X, BIRsp X, REQ X, four more REQs of
                                            the host and four of another host; no answer for 150 cycles, then
                                            HOLD, BIRsp, RELEASE, HOLD and every GO once credits return
9    ``bank_issue_past``   ``ordering``     REQ X1 with GO; BISnp Y to another set of the bank with the same
                                            stored tag bit 0, and REQ X2 and X3 one cycle apart, over three
                                            phases, two distances and both tag bits; X2 gets HOLD, X3 no
                                            answer until X2 is released
10   ``bank_short_walk``   ``core_reset``   both ways of set 255 live in every bank before the reset; after
                                            the walk a REQ of the first line gets GO and a BISnp of the second
                                            is forwarded, in every bank
==== ===================== ================ ==================================================================

The stimulus of cases 7 and 9 uses the bank cadence and the way choice of
the Microarchitecture document (sections 3.1 and 3.3) to reach the model's
situation, and sends at every phase because the ports do not show which
lookups pair in one cadence. Their checks come from the Interface alone.
Case 9 prints the write-slot replays that it caused (10 in 12 rounds on the
current RTL). It does not require them, because the way choice is not
specified. Case 6 prints whether Z was forwarded while the set was refilled.
On the current RTL it was retried throughout, as in the model.

Blk forms
=========

The Blk cases are built only with ``BIR_BLOCK_BI``. The forms to two hosts
run in ``credits`` and the other cases in ``verdicts``, besides the share of
Blk forms in ``workload``. They are listed below with their checks, which
come from the Interface, sections 4.5 and 4.7.

===================== ==========================================================================
Case                  Stimulus and check
===================== ==========================================================================
aligned forms         a 2-line and a 4-line BISnp Blk to a host that lets one BISnp credit
                      through; one BISnp with the form's line address and ``len``, then one
                      BIRsp Blk at the device
held and retried      line 2 of a 4-line form on a REQ entry and line 1 in a full set; nothing
lines                 is forwarded until a CMP frees a way and a second CMP promotes line 2,
                      then one BISnp Blk
waiters at the BIRsp  REQs held on lines 0 to 2 of the form and a BISnp held on line 3; the
                      BIRsp Blk releases each REQ and forwards the BISnp, and one BIRsp Blk
                      reaches the device
unaligned forms       BAD_LENGTH for both lengths on BISnp and BIRsp, in both revisions
                      (``errors`` and ``ordering``)
forms to two hosts    host 4 has one BISnp credit and holds the BIRsp of a single BISnp S;
                      then, from the same device link, form FA routed to host 4 and form FB
                      routed to host 5, on free lines of other sets. FB must reach host 5
                      within 60 cycles of its header, and its BIRsp Blk the device, while
                      host 4 still withholds its credit. FA must follow within 100 cycles
                      of the BIRsp of S, and S, FA and FB are each forwarded and answered
                      once. Each form has 2 or 4 lines, and FB follows FA back to back or
                      after 3 or 10 idle cycles, or takes slot 0 after a BISnp to host 5
                      ahead of FA (16 points over the 8 device links)
every device link     a 4-line form in banks 4 to 7 while bank 7 holds a BISnp of the device
                      as waiter, forwarded at once; then a 2-line or 4-line form in slot 1
                      behind a single-line BISnp, with one line on a REQ entry, while bank 7
                      last retired a line of the first form; nothing until the CMP that
                      promotes the held line, then one BISnp Blk; each form answered once
unmatched BIRsp line  on every host link, a 2-line BIRsp Blk whose one line has an SNP entry
                      with its BITag and whose other line has none, in every pair of banks
                      with the unmatched line in the lower bank and once in the upper bank;
                      ``UNEXPECTED_RSP`` on the host link and no BIRsp at the device
===================== ==========================================================================

The stimulus of the last two rows uses the Microarchitecture document
(sections 4.1, 13.1 and 13.3) to reach logic that only some slots, links and
banks hold. A header takes the lowest free slot of its class, a form works on
one line at a time in ascending bank order, and a bank's waiter report and
promotion notice name a device link. Bank 7 is left idle after a lookup whose
report or notice names the device, while the next form works in other banks,
so that a report or notice that reached a link without a lookup would stop or
advance that form. The checks come from the Interface alone.

The Interface gives no latency for a form, so the bound of the forms to two
hosts comes from the Microarchitecture document (section 13.4), where a
four-line form with free lines reaches the host 26 cycles after its header.
Host 4 answers only after FB has reached host 5, so an FB that waits for the
credit of host 4 never arrives and fails the check. The slots of FA and FB
follow from the lowest free slot (section 4.1 of that document). The run
prints the range of the latency of FB, which is 16 to 27 cycles on the
current RTL.

The bench does not check that a Blk header leaves in the cycle range of the
last line's verdict, because the ports do not show that verdict.

Answer fairness
===============

The answers that wait for one output link are served round robin over the
banks (Interface, section 4.6). While an answer waits at the head of its
bank's result buffer, at most ``NUM_BANKS`` - 1 answers of other banks may
leave on the link before it. ``backpressure`` checks this on the ANS class of
every host link and on every device link, one link at a time.

The partner of the watched link withholds its credits until two answers of
every bank are waiting, and then returns them one at a time, 6 to 14 cycles
apart. Meanwhile 64 more lookups go to random banks, 80 in all, each line in
a set of its own so that none is retried. The answers for a host come from
its own REQs. The BIRsps for device ``d`` come from its BISnps, all routed
to host ``(d + 5) mod 8``, which sends the BIRsps once every BISnp has
arrived. No other link receives answers during the case, so every result in
the banks is for the watched link.

The ports do not show when an answer reaches its result buffer, so the bench
derives a conservative time. The feeding link sends one lookup at a time, so
the next credit pulse of its class marks that lookup's final verdict
(Interface, section 3.2). Its answer is taken as waiting 8 cycles after the
pulse, which is the uncontended answer latency (Interface, section 7.2) and
covers the path from verdict to result buffer. A bank has an answer waiting
when more of its answers have reached that time than have left.

The bank of each answer follows from its line address (Interface, section
4.1). Between two answers of one bank on the link, the bench counts the
answers of other banks that leave while that bank had an answer waiting. The
bank is judged at the departure of the header before the counted one, which
allows for one answer that the output took before the bank's answer was
ready. A count above ``NUM_BANKS`` - 1 fails the run. The first answer of
each bank is not judged, because the ports do not show what the output held
when the credits started.

The run prints the largest count and the number of answers counted for each
link. On the current RTL the largest count was 7 on all 16 links with seeds 1
to 10 and zero, all-ones and random initial values, and 188 to 459 answers
were counted for each link. Round robin over a backlog in every bank gives
exactly 7.

Read slots of one bank
======================

A bank reads at most two lookups in three cycles (Interface, section 7.1).
The Interface gives no rate for one bank, so the check below takes its bound
from the Microarchitecture document. A bank grants in two of the three cycles
of its cadence (section 3.1), and a link requests only the banks for which it
has an issuable slot (section 4.3). The arbiter passes over a link for
one cycle after granting it, and the link leaves the accepted bank out of its
request for one cycle. One link is therefore granted a bank at most once in
three cycles, and two links that hold issuable lookups for the bank at every
grant fill both read slots. A form slot that does not own its device link
requests no bank (section 13.4). A grant to a link that then accepts nothing
leaves the read slot empty.

``latency`` checks this in eight rounds, k = 0 to 7, on bank 2(k mod 4).
The bank is even because the first line of a two-line form always is. Host
link k and device link k stay idle during the stream, and every one of their
slots last held a lookup of the bank. To get there, host k sends four REQs and
device k four BISnps routed to host k, each group back to back so that it
takes all four slots of its class, and then host k sends the four BIRsps and
device k the four CMPs in the same way. In ``blk``, device link k then takes a
two-line form whose first line, in the bank, is held by a REQ of host k, so
that the form owns the link while it waits for its promotion. A second
two-line form of another set follows in slot 1. It holds its host credit and
waits for ownership with its first line in the bank.

Host links k + 3 and k + 6 (mod 8) then each send 40 REQs at once, on lines
of the bank in sets of their own, and every REQ gets GO. The GO answers leave
at a fixed distance from their verdicts, because only this bank holds results
and each streaming host takes at most one answer in three cycles. The check
leaves out the first and last 8 of the 80 answers, for the start and end of
the streams. The 63 lookups after the 9th answer, up to the 72nd, must take
no more than 97 cycles, which leaves at most two read slots of the window
empty. The round then sends the CMPs of the stream and of the held line, and
both forms must then be forwarded. The host answers them.

On the current RTL every round took 94 or 95 cycles in both revisions, with
seeds 1, 2 and 5 and zero, all-ones and random initial values. With a link
that requests the bank without an issuable lookup, a change made by hand
(section 10.2), the window took 141 cycles. The rounds add about 4,000 core cycles to
``latency``. With them, ``make bench`` took 17.6 s for the twelve runs of
``blk`` and 12.4 s for those of ``base``, on a loaded machine.

Figures
=======

The figures printed by the runs on the base RTL with ``+period_ns=1.0`` are
listed below.

====================== ========= ====== ==========================================
Figure                 Measured  Goal   Run and definition
====================== ========= ====== ==========================================
``lookups_per_cycle``  4.22      4.0    ``workload``: LOOKUP_COUNT over CYCLE_COUNT
                                        between two snapshots 6,000 cycles apart
``retry_share``        0.002            ``workload``: RETRY_COUNT over LOOKUP_COUNT
``answer_latency``     8         8      ``latency``: edges from the REQ header to
                                        its GO or HOLD (Interface, section 7.2)
====================== ========= ====== ==========================================

Results
=======

Bench runs
----------

The runs were built with Verilator from the design description of each
revision (``make bench-base`` and ``make bench-blk``) and run with
``+period_ns=1.0``. Every run of both revisions passes. The ``base`` runs also
passed with ``+verilator+seed+1`` and all-ones initial values, which is how the
mutant check runs them, and ``backpressure`` passed with seeds 1 to 10 and
zero, all-ones and random initial values. In ``blk``, ``verdicts`` and
``fabric_reset`` passed with seeds 1 to 4 and zero, all-ones and random
initial values. The wall time of each run in the sign-off bench check
(``signoff run signoff/bir_slice.toml --only design,bench``), one after the
other on a loaded machine, is listed below.

================ ============= ============= =========================================
Run              ``base``      ``blk``       Note
================ ============= ============= =========================================
``workload``     pass, 1.1 s   pass, 1.6 s   491 Blk BISnps in ``blk``
``latency``      pass, 1.1 s   pass, 1.5 s
``verdicts``     pass, 0.4 s   pass, 1.1 s   the Blk cases on every link add about
                                             0.7 s
``errors``       pass, 1.3 s   pass, 1.8 s
``credits``      pass, 0.6 s   pass, 1.1 s
``backpressure`` pass, 2.2 s   pass, 3.1 s   the fairness cases take most of it
``routing``      pass, 0.4 s   pass, 0.7 s
``registers``    pass, 1.7 s   pass, 2.4 s
``core_reset``   pass, 0.6 s   pass, 0.9 s
``fabric_reset`` pass, 0.6 s   pass, 0.8 s
``ordering``     pass, 0.7 s   pass, 1.1 s
``stress``       pass, 1.8 s   pass, 2.0 s
================ ============= ============= =========================================

The twelve runs take 13.3 s together in ``base`` and 18.1 s in ``blk``
(``make bench``, with the long flows running beside it), which the sign-off
rule limits to 40 s. ``credits`` and ``fabric_reset`` also passed in both
revisions with seeds 1 to 3 and zero, all-ones and random initial values.
The ``core_reset`` row and these totals are of the bench before the
reset-after-allocations case of ``core_reset``. With it, ``make bench`` on an
otherwise idle machine ran ``core_reset`` in 0.4 s in ``base`` and 0.5 s in
``blk``, and the twelve runs in 6.8 s and 10.0 s.

Mutants
-------

The sign-off mutant check (``signoff run signoff/bir_slice.toml --only
mutants``, default seed) was run four times: on the bench before the cases
of section 5, after them, after the BISnp race of ``backpressure`` and the
Blk cases were added, and after the fairness cases of section 7 were added.
The RTL changed between the first two runs, which moved a few mutants of the
draw. The later runs drew the same mutants as the second. The results are
listed below.

=============== ========== ========== ========== ========== =====
Draw            First      Second     Third      Fourth     Bar
=============== ========== ========== ========== ========== =====
all modules     19 of 30   25 of 30   25 of 30   26 of 30   26
control logic   18 of 20   18 of 20   19 of 20   19 of 20   14
=============== ========== ========== ========== ========== =====

The survivors of the first run were answered with the checks below, each
from the Interface.

* Both ways of a set in every bank (``verdicts``), for an SRAM enable that
  loses every write of one way.
* Every link error on both classes of all 16 links, each kind from a clear
  ``ERROR_STATUS``, ``CREDIT_OVERFLOW`` on all 24 counters and the bank errors
  in every bank (``errors``), for a missing error on one link and for a
  source that set every kind bit.
* Four route mismatches at once on every device link, followed by the whole
  BISnp budget of the routed host (``errors``), for a host that lost the
  credit given back after a mismatch.
* Case 8 in every bank (``backpressure``), for a bank whose result-buffer
  room ignored the lookups in flight.
* The answer limit of 8 edges as a check (``latency``), which the run only
  printed before.

The one survivor of the second run that changed a result at the ports made
bank 3 offer its BISnps to a host's egress when the answer queue had room,
instead of the BISnp queue. A BISnp is then lost when the BISnp queue is full
and an answer leaves in that cycle. A BISnp waits in that queue only while
the egress alternates between the classes, so the race case of
``backpressure`` lets a host's ANS credits through one at a time while BISnps
of two neighbouring banks stream to it. In the cycle after each credit an
answer leaves, the last BISnp waits and the bank offers its next one. The
case runs for every bank and checks that every BISnp reaches the host exactly
once. It caught the mutant in the third run. The same change, made by hand
in a copy of the RTL, also failed the run with seeds 1 to 8 and all-ones
initial values. The mutant was drawn for control logic, so the figure over
all modules did not move.

The Interface now bounds the answers of other banks that may pass a waiting
answer on one link (section 4.6), so the survivor of the third run that wrote
the device round-robin pointer of the answer crossbar to the neighbour device
changes a specified result. In the drawn mutant the picks of device link 3
move the pointer of device link 2, and the pointer of device link 3 stays at
its reset value, so device link 3 is served in a fixed order over the banks.
The fairness cases of section 7 run on every device link with the other
device links idle. The same change, made by hand in a copy of the RTL, failed
``backpressure`` on device link 3 with a count of 8 for seeds 1 to 3 and
all-ones initial values. Every host pointer written to the neighbouring host,
also made by hand, failed it on a host link. The fourth run caught the
mutant in ``backpressure`` and meets the bar over all modules.

The survivors of the fourth run and the reasons are listed below.

=========================================== ================================================================
Survivor                                    Reason
=========================================== ================================================================
request of a slot that is not pending       the bank grants a read slot that the link then leaves empty,
(device link 1)                             which costs throughput only; with the change made by hand the
                                            workload measured 4.24 lookups per cycle and the uncontended
                                            latency stayed 8
fabric reset stage bypassed                 the stage forces the bus outputs only, from the fall of
                                            ``ahb_hresetn`` to the first edge after it rises, and the
                                            slave's registers, reset on the pin, give the same outputs
                                            whenever the pin has been low over an edge; only a reset
                                            shorter than one fabric cycle, below the minimum of four,
                                            tells the two apart
reset value of one reservation flag         the flag is cleared when a slot is filled, so the value is never
(device link 1)                             read
preference of bank 6 (device link 4)        in a cycle in which its target bank does not grant, the link
                                            never prefers bank 6, so it prefers no bank where bank 6 was the
                                            only choice; this changes only which link takes a read slot of
                                            bank 6, for which the Interface gives no share
SRAM enable held on in bank 6, way 1        extra reads in idle cycles, which no compare uses
=========================================== ================================================================

No survivor of the fourth run changes a result that the Interface specifies
at the ports.

On the current RTL and the current bench, with the read-slot rounds of
section 8, the mutant check (``signoff run signoff/bir_slice.toml -D
variant=VARIANT --only mutants``) gives the figures below.

========== =============== =============== ============================================
Revision   All modules     Control logic   Survivors over all modules
========== =============== =============== ============================================
``base``   28 of 30        19 of 20        fabric reset stage bypassed, preference of
                                           bank 6
``blk``    27 of 30        19 of 20        fabric reset stage bypassed, reservation
                                           flag reset value, preference of bank 6
========== =============== =============== ============================================

The control-logic survivor of both is the SRAM enable of bank 6, way 1. The
survivors are those of the tables in this section, with the reasons given
there. Both revisions meet their bars.

A change made by hand outside the draw, a reset value of 1 for the held-write
flag of every bank (``held_valid`` in ``bir_bank``), keeps the held write on
through the reset and the first cycle of the walk. The walk then writes the
held entry of the bank's last lookup into set 0 of the held way, and no later
set of the walk overwrites it. After a power-up the held entry keeps its
initial value, and with the change every other run of the bench passes from
zero and from all-ones initial values. The case of ``core_reset`` that resets
right after every host allocated a line in every bank leaves a known entry
there. It fails the change in both revisions with a HOLD where GO is due, for
the tag of such a line in set 0 (of bank 0 with the default seed), with the
default seed and with seeds 1 to 4 and zero, all-ones and random initial
values. The RTL without the change passes the same runs. The mutant check
with this bench (``signoff run signoff/bir_slice.toml -D variant=VARIANT
--only lock,design,bench,mutants,coverage``) passes in both revisions with
the figures and survivors of the table above.

The ``blk`` revision draws its own mutants, because its RTL holds the two Blk
units. Its full sign-off run (R16) caught 21 of 30 over all modules, below the
bar of 26, and 19 of 20 in control logic. Of its nine survivors over all
modules, four were those of ``base`` above, one was in the request gate of a
form slot, and four lay in the Blk units, each in one slot, link or bank that
no Blk case reached. The cases of section 6 answer these four, and the early
writes of ``fabric_reset`` the fabric reset synchronizer of the RTL of
that time, which held the slave in reset for two edges. The table gives the
run and the check that failed.

=============================================== ======================================================================
Survivor                                        Caught by
=============================================== ======================================================================
promotion notice ignored after one cycle by     ``verdicts``: the form with a held line on device link 2 is never
slot 1 of device link 2                         forwarded after the CMP that promotes the line
failure of a BIRsp line in banks 0 to 3 lost    ``verdicts``: a Blk BIRsp of host 5 whose line in bank 0 or 2 was
by slot 0 of host link 5                        unmatched reached the device
report of bank 7 taken by device link 1 while   ``verdicts``: the form of four lines after a waiter in bank 7 waits
the bank is idle                                for a promotion and is never forwarded
promotion notice of bank 7 raised while the     ``verdicts``: the held form of device link 0 is forwarded before
bank is idle                                    the CMP of its held line
fabric reset synchronizer bypassed              ``fabric_reset``: the write at the first edge lands
=============================================== ======================================================================

A run of the mutant check alone on this bench (``signoff run
signoff/bir_slice.toml -D variant=blk --only mutants``) caught all five,
which gives 26 of 30 over all modules and 19 of 20 in control logic. The
check then failed only on its row in ``signoff/pending``, under which nothing
fails any more. Its survivors and the reasons are listed below.

=========================================== ================================================================
Survivor                                    Reason
=========================================== ================================================================
request of a form slot that is not the      caught by the bench's own run with the mutation applied by hand:
owner (device link 5, slot 1)               ``latency``, in the round of device link 5 (section 8), 63
                                            lookups in 141 cycles against at most 97
request of a slot that is not pending       caught by the bench's own run with the mutation applied by hand:
(device link 1, slot 0)                     ``latency``, in the round of device link 1, 63 lookups in 141
                                            cycles. The same change fails that round in ``base``
reset value of one reservation flag         as in ``base``
(device link 1)
preference of bank 6 (device link 4)        as in ``base``
SRAM enable held on in bank 6, way 1        as in ``base``
=========================================== ================================================================

No survivor of ``blk`` changes a result that the Interface specifies at the
ports. The two survivors that cost read slots are caught by the read-slot
rounds of ``latency`` (section 8), whose bound comes from the
Microarchitecture document. Each change was made by hand in a copy of the
RTL, in that one link and slot only, and failed the run with the default
seed and with all-ones initial values. The mutant check on this bench caught
both (figures above).

Coverage
--------

The sign-off coverage check (``signoff run signoff/bir_slice.toml --only
coverage``) on ``base``, with the bench of the third mutant run, gives 99.9%
of lines (950 of 951) and 98.7% of branches (368 of 373). Five points in
code that constants switch off are not counted. The points not reached are
listed below, and they are the five that the run lists.

=================================================== ===============================================================
Point                                               Why it is not reached
=================================================== ===============================================================
return of a device slot that is not picked          a device link issues one lookup per cycle and a verdict comes
                                                    back a fixed time later, so two slots are never returning at
                                                    once
wrap of the egress queue pointers (two branches)    fixed by the queue depth
default of the register read mux                    unmapped addresses are answered ERROR before the read
reset synchronizer bypass in test mode              ``test_mode`` is 0 in functional operation
=================================================== ===============================================================

Readings of the specification
=============================

Where the specification leaves a point open, the bench takes the reading
below. The model accepts every order that the Interface, section 4.6, calls
free.

* A later lookup of another line on the same link and class is not required
  to pass a retried lookup, because their order is free. The verdict tests
  therefore fill the second and third way of a set from other links.
* A REQ or CMP with a length other than 0 is BAD_LENGTH in both revisions.
* An RSP is matched on line and BITag alone, as written. The bench sends no
  RSP from a host other than the entry's host.
* When one header breaks two link checks, the error kind is not specified.
  Every error case breaks exactly one rule.
* A pulse of an egress credit in the cycle in which the counter is at 15 and
  a header leaves is not specified. No test makes it.
* The slice need not replay a retried lookup continuously, because it may
  wait for a lookup of its set to retire. RETRY_COUNT is only required to
  count at least one retry for each lookup forced to retry.
* Partner rule 1 requires ANS credits to come back without waiting for other
  traffic, not at once. Case 8, the race case and the fairness cases of
  ``backpressure`` return them late.
* A host answers a Blk BISnp with one Blk BIRsp that echoes the form's line
  address, BITag, LD-ID and ``len`` (partner rule 6).
* A Blk BIRsp is forwarded when every line has retired (Interface, section
  4.7). A line that ends in ``UNEXPECTED_RSP`` does not retire, so a form with
  such a line sends no BIRsp to the device, while its other lines retire as
  usual.
* Partner rule 2 lets a host withhold BISnp credits until the slice accepts
  its BIRsp. The blocking host of the bench takes acceptance as the return of
  the BIRsp's RSP credit, which is the latest point.
* The Interface gives no fairness between links and no bound on the latency
  of a lookup that is not retried. A CMP that never reaches a set kept busy
  by retried REQs would stop every lookup of that set, so the bench allows it
  400 cycles and counts a longer wait as a deadlock.
* Which way an allocation takes is not specified, so no test requires a
  write-slot replay outside the workload.
* An answer that leaves on a link is judged at the port. Every answer that
  leaves had room at the output, so the room of the class is not judged on
  its own. The output may hold one answer taken before the waiting answer was
  ready, and the fairness check allows for it (section 7). The Interface does
  not give the depth of the output, so an output that held more answers would
  need a larger allowance.

Not covered
===========

The cycle in which a Blk header leaves is not checked (section 6), nor is
the first answer of each bank in the fairness cases (section 7). No test
sends a Blk BISnp with a line in ``ROUTE_MISMATCH``. The read-slot rounds
(section 8) stream from host links into even banks only, and no test checks
how the read slots of one bank are shared between links that all hold
lookups for it.
