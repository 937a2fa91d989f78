==============================================================
Back-Invalidate Routing and Hazard Slice: Specification
==============================================================

.. sectnum::

Design
======

``bir_slice`` is one of the four back-invalidate routing and hazard slices of
a CXL 3 memory-pooling switch with 16 x16 ports at 64 GT/s. Eight ports face
hosts and eight face pooled Type 3 memory devices. Each slice owns a quarter
of the cache lines by address hash. For those lines it orders back-invalidate
snoops (BISnp) from the devices against the hosts' in-flight M2S requests to
HDM-DB ranges, routes each BISnp to the host that owns its logical device, and
routes the host's BIRsp back to the device.

The block is built flat in ASAP7 at 1.0 GHz, as the level ``bir_slice``, in
two revisions that share the RTL tree, floorplan, outline and pin placement.

=========== ================================================== ================ ===========
Revision    Content                                            Planned cells    Utilization
=========== ================================================== ================ ===========
``base``    single-line BISnp and BIRsp                        48,000           44%
``blk``     adds the Blk forms of 2 or 4 lines                 52,000           about 48%
=========== ================================================== ================ ===========

The revision is selected by the define ``BIR_BLOCK_BI``, which only ``blk``
sets. It adds logic and no ports.

The documents of the specification are these.

======================== =========================================================
Document                 Content
======================== =========================================================
Interface                ports, headers, credits, verdicts, registers, resets
Microarchitecture        units, pipeline, bank, credits, cells by unit
Registers                register block and clock crossings
Floorplan                outline, macro and pin placement, power grid, clock tree
Model                    Murphi models of the ordering protocol
Verification             testbench runs and what each covers
Design review            review findings, fixes and the tests that cover them
Integration              what chip integration must provide and keep
======================== =========================================================

Function
========

Every header that a link accepts is a lookup. The link checks it, hashes its
line address to one of ``NUM_BANKS`` hazard banks, and issues it out of order
among its pending lookups. The bank reads both ways of the set, compares the
tags, applies the verdict of the Interface document (section 4.3), writes the
entry back, and places its messages in a result buffer. The answer crossbar
moves the messages to the egress queues, and each egress link sends them to
its partner against its credits.

The rules below were settled in the design review and in the Murphi models,
and are binding on the RTL, the reference model and the partners.

=============================================== =====================================================
Rule                                            Reason
=============================================== =====================================================
slice, bank, set and tag hashes determine the   a stored tag of 21 bits must identify the line, or a
line (Interface 4.1)                            held BISnp is forwarded for the wrong line
same-line order only within a message class     a retried BISnp ahead of the CMP that frees it would
                                                hang the line
link-ready outputs, credits restart after a     a partner keeps stale credits across a core reset
core reset                                      alone
Blk forms naturally aligned, slice hash         every line of a form stays in one slice
ignores line bits 1 and 0
devices complete admitted requests without      otherwise a BISnp held on a request deadlocks with
waiting for a BIRsp                             the device that waits for its BIRsp
bank cadence of two reads and one write         a bank that only alternates reads and writes cannot
                                                make up for cycles with no pending lookup
an SNP credit is reserved only for a BISnp      a younger BISnp that takes the host's last credit
that waits for no older BISnp of its set in     waits behind an older one that needs it
its link
a line is requested only by the host that owns  the compare uses the line address alone
its LD
=============================================== =====================================================

Clocks, resets and modes
========================

The two clocks are asynchronous. In ``func`` both clocks run at the periods
below.

============ ============ ======== ========================= ================
Clock        Port         Period   Uncertainty setup, hold   Domain
============ ============ ======== ========================= ================
``core_clk`` ``core_clk`` 1.0 ns   30 ps, 8 ps               links, banks, registers
``ahb_hclk`` ``ahb_hclk`` 2.5 ns   75 ps, 8 ps               AHB-Lite slave
============ ============ ======== ========================= ================

The core clock gives two cycles for each 256-byte flit of a x16 port at
64 GT/s (256 bytes at 128 GB/s take 2 ns).

The modes are ``func`` and ``shift``. In ``func``, ``scan_en`` and
``test_mode`` are 0, and the port budgets are 450 ps on ``host_*``, 400 ps on
``dev_*`` and 1.25 ns on ``ahb_*``, input and output, against the mean clock
arrival at the port registers. In ``shift`` both clocks run at 100 MHz,
``scan_en`` and ``test_mode`` are 1, and every port has 20% of the period.
Timing is signed off at the SS (0.63 V, 100 C), TT and FF corners with 5%
on-chip variation on cells and nets and 10% on the SRAM, whose Liberty view
is typical only. Every figure through the SRAM is therefore an estimate.

Each reset asserts asynchronously. The core reset is released through a
two-stage synchronizer. The fabric releases its reset synchronously to
``ahb_hclk``, so the AHB slave leaves reset on the pin itself. The logic
behind both uses synchronous reset, because no ASAP7 scan flop has an
asynchronous reset. The register path crosses between the clocks by a
four-phase request and acknowledge handshake (Registers document).

One-cycle loop
--------------

A bank's next access to a set must see the previous compare, verdict and
write. The loop from the SRAM read data through compare, verdict and write
data back to the SRAM inputs is one cycle. Its budget at SS is derived below.

====================================== ===========
Item                                   ps
====================================== ===========
period                                 1,000
SRAM clock to read data, plus 10%      -240
SRAM setup, plus 10%                   -55
setup uncertainty                      -30
5% OCV on the remaining logic          -32
logic budget                           643
====================================== ===========

Sizing
======

``NUM_BANKS`` sets the size. The macro count is twice the bank count, and the
throughput goal is half of it. The count moves from 8 only if the first base
synthesis misses 48,000 cells by more than 12.5% (the share of the macros
that one bank adds or removes) and the move brings the size nearer. The RTL
supports 7 to 10 banks.

The first base synthesis at 8 banks gave 94,248 cells (flow synthesis for
speed, buffers and inverters of the mapper included), 96% over the plan. A
count of 7 removes about 4,000 cells, which brings the cells 8 points nearer
the plan, and takes 2 of the 16 macros away, which moves the macros 12.5
points further. The size is therefore not nearer at 7, and 7 banks would also
sustain only about 3.7 lookups per cycle against the specification's 4.0. The
count stays at 8. The cells by unit are in the Microarchitecture document.

The outline follows from the base netlist at RTL freeze. The core area is the
standard-cell area over the utilization, plus the macros and the keep-out,
where utilization is the standard-cell area (taps included, fill excluded)
over the core area less the macros and the keep-out. The derivation and the
frozen outline are in the Floorplan document.

Verification and sign-off
=========================

The ordering protocol was model-checked in Murphi before the bank and link
RTL was written (Model document). The reference model is a SystemVerilog
transaction model that the testbench uses as its scoreboard. The self-checking
top-level testbench was written from the Interface document by an author other
than the RTL's. Its ``workload`` run saturates every link with uniform random
lines and prints ``FIGURE lookups_per_cycle``, and its ``latency`` run prints
``FIGURE answer_latency``. A formal proof shows that the line hash is one to
one at every bank count.

Sign-off is the installed ``signoff`` command on ``signoff/bir_slice.toml``,
name ``bir_slice-$variant``, variants ``base`` and ``blk``, in both modes at
the SS, TT and FF corners. The project's own scripts measure what the command
does not: utilization, the SLVT share, skew and insertion delay, the keep-out
and pin sides, scan shift through every chain, a four-state reset simulation,
and that both revisions have the same outline and pins.
