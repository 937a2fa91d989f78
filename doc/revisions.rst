==============================================================
Back-Invalidate Routing and Hazard Slice: Revisions
==============================================================

.. sectnum::

What blk adds
=============

``bir_slice`` is delivered in two revisions, ``base`` and ``blk``. The ``blk``
revision adds the block back-invalidates of the final RTL drop, which are the
Blk forms of BISnp and BIRsp. A header with ``len`` 1 or 2 covers 2 or 4
contiguous lines from its naturally aligned line address. The ingress link
splits the form into one lookup for each line, each line takes its own
verdict, and one header with the form's address and ``len`` is forwarded when
the last line has settled (Interface, section 4.7). In ``base`` a header with
``len`` not 0 is dropped as ``BAD_LENGTH``. Both revisions are built from one
RTL tree, and only ``blk`` sets the define ``BIR_BLOCK_BI``. The define adds
logic and no ports, and the ``base`` logic is the same with or without the
form logic in the tree (Microarchitecture, section 13).

The units that exist only in ``blk`` are listed below. Each copy is placed in
``bir_slice`` beside the unit that it serves.

=================== ======= ================= ==============================================
Unit                Copies  Beside            Function
=================== ======= ================= ==============================================
``bir_blk_split``   16      ``bir_link_rx``   length and alignment check of a form, line
                                              counter and role code, form state and owner
                                              of each class 1 slot, bank of the line in
                                              work, waiter reports and promotion notice
``bir_blk_merge``   8       ``bir_bank``      forward-pass decode, message of a form line,
                                              lengths of the result, waiter report and
                                              promotion notice
=================== ======= ================= ==============================================

A form slot issues its lines one at a time in ascending bank order, and each
line waits until the one before holds its entry. Two forms that meet on one
set therefore cannot wait on each other. A device link works on one BISnp
form at a time, because the promotion notice names only the device link
(Microarchitecture, sections 13.1 and 13.4).

The rest of the form logic sits in the shared units that hold its data,
under the same define. These units are listed below.

=================== ================================================================
Unit                Logic in ``blk`` only
=================== ================================================================
``bir_pkg``         two-bit role code (``form``) in the lookup
``bir_link_rx``     class 1 slot state to the split, bank of a form slot from the
                    split's line counter, role code on the lookup, line reports
``bir_bank``        forward pass with no compare and no write, spare entry bit
                    written as the mark of a form line, second length
                    (``device_len``) in the result buffer
``bir_rsp_xbar``    ``device_len`` onto the device message
``bir_link_tx``     address bits 1 and 0 cleared as ``len`` requires, so that the
                    form's first line is sent
``bir_regs``        ``ID`` bit 8 reads 1
``bir_slice``       split and merge instances, and a stop at elaboration unless
                    ``NUM_BANKS`` is 8, because at other counts the spare bit holds
                    a tag bit
=================== ================================================================

The twelve testbench runs pass on both revisions of the frozen RTL (commit
5cb9c17). The Blk forms are checked by the testbench's Blk cases
(Verification document, Blk forms).

Cells and area by unit
======================

The netlists of run C09 are the frozen RTL of both revisions synthesized
with the current script, which maps every unpacked array to one register per
word and bit (``base`` reused the synthesis of C07, whose inputs are
unchanged). Their standard cells by unit, macros excluded, are listed below.

=================== ======= ========== ========== =============== ===============
Unit                Copies  ``base``   ``blk``    ``base``        ``blk``
                            cells      cells      area (um2)      area (um2)
=================== ======= ========== ========== =============== ===============
``bir_link_rx``     16      39,136     40,907     5,767.0         6,012.0
``bir_bank``        8       26,550     26,549     3,537.4         3,573.8
``bir_rsp_xbar``    1       6,782      7,093      806.5           826.2
``bir_link_tx``     16      6,016      5,976      903.7           894.5
``bir_req_xbar``    1       5,332      5,489      635.0           653.5
``bir_blk_split``   16      0          4,147      0.0             442.1
``bir_regs``        1       3,659      3,660      435.1           434.9
``bir_route_table`` 1       3,473      3,473      443.7           443.7
``bir_bank_arb``    8       2,280      2,280      270.6           270.6
``bir_blk_merge``   8       0          1,112      0.0             123.6
``bir_slice``       1       435        435        38.1            38.1
``bir_ahb_slave``   1       371        371        48.1            48.1
``bir_reset_sync``  2       14         14         2.2             2.2
total                       94,048     101,506    12,887.4        13,763.3
=================== ======= ========== ========== =============== ===============

``blk`` has 7,458 more cells (7.9%) and 875.9 um2 more area (6.8%). The two
units of the forms hold 5,259 of those cells. Most of the rest is in
``bir_link_rx`` (1,771 cells) and in the two crossbars (468 cells), which
carry the role code, the form's length and the second length. These
figures replace those of the Microarchitecture document (section 13.5), which
were taken before the synthesis script mapped arrays to one register per word
and bit.

The flops and the Vt mix of the same synthesis are listed below. The SLVT
share stays within the specification's 28% in both revisions.

=================== ================ ================
Figure              ``base``         ``blk``
=================== ================ ================
flops               17,052           17,596
macros              16               16
LVT cells           73,930           76,697
SLVT cells          19,910 (21.2%)   24,601 (24.2%)
RVT cells           208              208
=================== ================ ================

Utilization and floorplan
=========================

Both revisions are placed in one outline of 251.856 x 168.750 um with the
same pins, macro positions and keep-out. The revision comparison
(``scripts/compare_revisions.tcl``) on the two floorplan checkpoints of C09
reports ``REVISIONS MATCH``, with 2,824 pins, 16 macros, one blockage and
seven obstructions in each and no difference. The floorplan figures of C09
are listed below. Utilization is the standard-cell area, taps included, over
the core less the macros and the keep-out (Floorplan, section 2.1).

====================================== ================ ================
Figure                                 ``base``         ``blk``
====================================== ================ ================
die (um)                               251.856 x        251.856 x
                                       168.750          168.750
core (um)                              249.696 x        249.696 x
                                       166.590          166.590
standard cells with 5,268 taps (um2)   13,033.3         13,906.8
utilization at the floorplan           43.7%            46.6%
specification's utilization            44%              about 48%
====================================== ================ ================

``blk`` fills 2.9 points more of the same core. C09's reports give no
utilization after placement, so no placed figure is given here.

Timing and clock trees
======================

C09 took both revisions through placement and the clock-tree stage with the
flow of commit 455824f. The tree stage of ``base`` stopped after the scan
order on a pin that the order had removed, and was run again with the repairs
after the order in a session of their own (commit 82f80a5). Hold is no longer
repaired at the tree, so the hold figures are before any hold repair. The
figures of C09 on placement estimates are listed below.

=================================== ============== ==============
Figure                              ``base``       ``blk``
=================================== ============== ==============
setup WNS at SS (ps)                +9.5           -7.7
setup TNS (ps)                      0              -42.5
hold WNS at FF, no hold repair (ps) -82.2          -102.1
registers at SS (ps)                387 to 519     407 to 561
register spread SS / FF (ps)        131 / 66       155 / 77
port registers from the mean (ps)   -40.7 / +83.8  -66.8 / +87.3
SRAMs behind their bank             none           bank 1, 14 and
                                                   15 ps
clock repeaters                     130            202
=================================== ============== ==============

``blk`` misses setup at the tree by 7.7 ps. In both revisions the port
registers lie outside the specification's 50 ps, in whole branches that the
global-route stage now trims on routed clocks.

Global route, detailed route, power, IR, router markers, run time
-----------------------------------------------------------------

R14 routed both revisions globally from C09's trees with the flow of the
commit that adds its record: 0.4, 0.3, 0.2 and 0.1 of the capacity
withheld on M2, M3, M4 and M5 to M7, clock nets from M4 up, the trunks
with double spacing, and no port-register trim (its incremental route
ended with congestion). The figures are on global-route parasitics,
before repair.

=================================== ============== ==============
Item                                ``base`` (R14) ``blk`` (R14)
=================================== ============== ==============
overflow                            0              0
extra iterations, router time       12, 8.5 min    12, 16 min
usage M2 / M3 / M4                  66% / 59% /    68% / 61% /
                                    52%            56%
register spread SS (ps)             196            461
port registers from the mean (ps)   -48.5 / +65.2  -107.2 / +134.6
clock nets over 3x their HPWL       2              14
setup WNS at SS (ps)                -416.2         -555.0
hold WNS at FF (ps)                 -128.8         -274.7
detailed route                      not yet run    not yet run
power, IR drop, router markers      not yet run    not yet run
=================================== ============== ==============

``blk``'s trees are the worse by far on routed wires: the root net of the
core clock and its first repeaters go round congested places, 4 to 6
times their HPWL, so every register behind them is late.

Both revisions have since been routed to the end and signed off once each
with the same scripts (``base``: R15, flow 5626c16; ``blk``: R16, whose
flow adds only that an incremental global route may end with congestion).
Figures from the runs' records and the full sign-off runs:

=================================== ============== ==============
Item                                ``base`` (R15) ``blk`` (R16)
=================================== ============== ==============
global-route stage                  1,117 s        2,408 s
hold buffers at the global route    7,849          8,863
detailed route passes, time         8, 2 h 44 min  9, 3 h 32 min
markers after the first pass        54,066         65,399
markers at the end                  0              0
peak memory of the detailed route   42.9 GB        43.6 GB
wire, vias                          1,296,459 um,  1,395,565 um,
                                    1,462,295      1,628,214
setup WNS at SS, extracted (ps)     -47.0          -94.0
hold WNS at FF, extracted (ps)      -61.5          -114.0
registers' spread at SS (ps)        196 (global    297.6 (final,
                                    route)         ``check_clocks``)
port registers from the mean (ps)   63.5 (sign-    152.0
                                    off)           (``check_clocks``)
slew misses at SS                   280            434
static IR drop, VSS                 3.11%          3.69%
sign-off                            SIGNOFF FAIL   SIGNOFF FAIL
=================================== ============== ==============

``blk`` carries 8% more wire in the same outline, and its router needed a
pass more and 48 minutes longer. Its outline, pins, macros and keep-out
match ``base``'s exactly on the final databases (``make
compare_revisions``, R16).
