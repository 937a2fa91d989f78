==============================================================
R08: Detailed route of R06
==============================================================

R08 took the global route of R06 (no overflow, setup -252.2 ps and hold
-147.7 ps on global-route parasitics) into the detailed router, at 12
threads (flow of commit ba5d5dd).

The first attempt ran with the flow's 64 iterations. Its first pass over the
die (the 0th iteration) took 65 minutes and up to 38.2 GB, and left 54,111
markers. Its second pass reached 10% after 6 minutes 53 seconds with no
fewer markers, which puts each pass at about an hour; at that pace the
route would not have ended in the time left for sign-off, so it was
stopped. The rerun stops after the router's second pass
(``ROUTE_END_ITER=1``: the router counts its last iteration inclusively),
so that the first full sign-off judges a routed database, however dirty.

The first pass, identical in both attempts:

::

   [INFO DRT-0199]   Number of violations = 54111.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    609      0    610      0     95      0     48      0
   EOL                  0   2513      0    421      0    520      0     61      0     14      0      3
   Metal Spacing      447    960      0   2524      0   1274      0    359      0    157      0     19
   Recheck             37   7408      0   5503      0   2897      0   1705      0    626      0    207
   Short                0   2752    101    816     33   1386     92    512     18    311      6     16
   eolKeepOut           0  14778      0   1388      0   2482      0    324      0     70      0      9
   [INFO DRT-0267] cpu time = 12:18:58, elapsed time = 01:04:53, memory = 34945.96 (MB), peak = 37748.02 (MB)
   Total wire length = 1326360 um.
   Total number of vias = 1547406.

The second pass took 93 minutes, up to 42.6 GB, and left 10,568 markers,
still mostly M2 end-of-line keep-out:

::

   [INFO DRT-0199]   Number of violations = 10568.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      1      0      0      0      0      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0    243      0    124      0     16      0     14      0
   EOL                  0    720      0    113      0    228      0     12      0      7      0      2
   Metal Spacing      246    212      0   1278      0    302      0     35      0     15      0      2
   Recheck             17    624      0    447      0     59      0      2      0      0      0      0
   Short                0    461     12    246      6    255      1     14      0     10      0      0
   eolKeepOut           0   3390      0    391      0    976      0     57      0     24      0      6
   [INFO DRT-0267] cpu time = 17:44:21, elapsed time = 01:33:29, memory = 37649.23 (MB), peak = 42645.66 (MB)
   Total wire length = 1320734 um.

In the first pass, half of the markers are on M2, and most of those are end-of-line keep-out
between the short M2 stubs of pin access (784,282 vias up from M2 against
252,673 from M3). M2 carries 180 mm of wire against 316 mm on M3. As in
R02, the router's trouble is pin access in the dense standard-cell rows,
not the capacity that global routing saw (M2 at 68% there).

The finish stage then stopped at fill with ``DPL-0050 No fillers found for
RVTN``: the rows hold 208 RVT clock gates, and the fill list had LVT cells
only. Fill now takes the FILLER and DECAP cells of all three flavours.

With the fill fixed, the finish stage extracted the routed block and read
setup -190.2 ps at SS (TNS -43,336.3 ps) and hold -138.2 ps at FF (TNS
-32,292.8 ps); the project's clock report gave core-clock registers from
351.5 to 589.4 ps at SS (237.9 ps) and port registers -45.7 to +108.7 ps
from the mean. Setup is 62 ps better than on global-route parasitics,
hold 9.5 ps better.

Sign-off then ran on the final database and GDS by groups (``--only``,
each with its own folder), flow of commit 513e642 with the crossing
entries named as in the final netlist. Excerpts:

::

   PASS  gatesim      (final netlist, three random starts and all ones)
   PASS  equiv, crossings, size, placement, macros, grid, antenna, power, corners, parasitics
   OPEN  structure    fail constant_output: 360 constant outputs not listed under [[allow]]
                      fail unread_input: 384 unread inputs not listed under [[allow]]
   OPEN  slack        fail setup/func/SS: -0.19024 ns ... 1145 of 35422 endpoints miss, by 43.34 ns in all
                      fail hold/func/FF: -0.13823 ns, g_bank[4].u_bank.lookup[17]_reg/QN to
                           g_bank[4].u_bank.g_result[2].stored[83]_reg/D; 1126 of 35420 endpoints miss
   OPEN  electrical   fail slew/func/SS: 667 pins over; worst _150573_/A1 0.8009 ns (at most 0.32)
   OPEN  lvs          fail shorts: 434 shorts
   OPEN  ir           fail drop/VSS: 4.0069 % (at most 3), 28 mV at clkbuf_5_18_0_core_clk_regs (138.942, 39.96)

(The passing checks also failed once each on a pending row that no longer
had a miss under it; those rows are removed.) Each SRAM drew 2.83 to 2.85 mW
from Liberty on the workload, before the limits' 0.2 mW top-up. Routing,
DRC, the RTL comparison and the constraint checks had not ended
when this record was written. The worst hold path is the one of R05: the
gated branch of bank 4 that routing makes late (R07).

Full sign-off run
-----------------

With the structure allow-list in place (the header bits that the interface
leaves reserved or constant, and the AHB inputs that it ignores, generated
by ``scripts/structure_allow.py``), one full ``signoff run`` of every check
judged R08's final database and GDS, in both modes at SS, TT and FF (commit
c2f4262, ``-j 8``, 88 minutes, ``--record`` into ``runs/signoff.csv``):

::

   OPEN  lvs          fail shorts: 434 shorts
   OPEN  electrical   fail slew/func/SS: 667 pins over; worst _150573_/A1 0.8009 ns (at most 0.32)
   OPEN  slack        fail setup/func/SS: -0.19024 ns ... 1145 of 35422 endpoints miss
                      fail hold/func/FF: -0.13823 ns ... 1126 of 35420 endpoints miss
   OPEN  drc          11 of 14 items fail, on 89 of the die's 442 windows (M4.S.2 133, M4.AUX.3 102, M4.S.1 100, ...)
   OPEN  ir           fail drop/VSS: 4.0069 % (at most 3), 28 mV at clkbuf_5_18_0_core_clk_regs
   OPEN  routing      3 of 37 items passed
   OPEN  rtl          fail outputs: 240 of 1386 outputs differ from the RTL
                      fail registers: 8084 of 16924 registers' next states differ from the RTL
                      fail macros: 144 of 1200 macro inputs differ from the RTL
                      note: 1211 registers of the RTL have no partner
   OPEN  clocks       fail port_skew/func/SS/core_clk: 0.097027 ns (at most 0.05); 142 of 2540 port registers over
                      fail slew/func/TT: 393.95 ps (at most 60); 375 of 17029 pins over
   SIGNOFF OPEN bir_slice-base (not signed off): 20 passed; open: rtl, routing, ir, drc, lvs, slack, clocks, electrical

Every failing item stood on a row of ``signoff/pending``, so the verdict is
OPEN. The 20 passing checks include gatesim (the bench on the final
netlist: the workload gives 4.220 lookups a cycle and a retry share of
0.00194, as on the RTL), equiv, crossings, structure, power, mutants and
coverage.

The rtl check's misses do not come from the layout. The registers without
a partner all belong to unpacked arrays (``slot_state``, ``slot_after``,
``owed``, ``host_after_last`` and others): synthesis had widened each array
into one word, so a register named ``slot_state[0][10]_reg`` in the netlist
stands for the RTL's ``slot_state[5][0]``. Random runs start such
registers apart, and everything that they feed differs. The synthesis
script now maps each array to one register per word and bit before the
generic synthesis (``memory -nowiden``); on ``bir_link_rx`` alone the
registers then carry the RTL's names (``slot_state[5][0]_reg``). No layout
has been built from that synthesis at this record.

The project's own netlist checks passed on the final netlist of R08:
``make scan_shift`` (16 of 16 chains at their listed lengths, 1,331 shift
cycles) and ``make reset_sim`` (no control output unknown after reset).

ECO stage
---------

The ECO stage then ran on R08's routed database (``flow/eco.tcl``, commit
72343f6 with the checkpoint before the router). On extracted parasitics,
read into both corners, it read setup -190.2 ps and hold -138.2 ps, as
sign-off did, and repaired:

::

   [INFO RSZ-0038] Inserted 84 buffers in 130 nets.
   final |  0 |  657 |  1 |  8 |  77 | +0.0% | -38.138 | ... |  12 | g_tx[0]...g_slot[0].u_gate.u_icg/ENA
   [WARNING RSZ-0062] Unable to repair all setup violations.
   final |  0 |  573 |  0 | +1.2% | -53.672 | -1103.018 | g_bank[4].u_bank.g_result[2].stored[83]_reg/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   eco: 5175 new or resized cells legalized, 108195 locked
   eco: routed wires of 3865 touched nets removed

These figures are the resizer's, with the repaired nets estimated from wire
load models (EST-0027) until they are routed. Hold stops at -53.7 ps where
more delay would break setup: the worst paths are squeezed from both sides
by the spread of the routed clock tree.

The detailed route of the repairs did not finish. Twice it was stopped for
memory while sign-off ran beside it (24.0 and 21.4 GB when the system ran
out). Run alone from the checkpoint (``flow/eco_route.tcl``), it grew to
43 GB in the router's guide initialisation, which took seconds and 2.5 GB
in R08's own detailed route, and it was stopped by hand. The checkpoint
holds 1,566,583 guides, exactly as many as R08's global route wrote, so the
incremental global route of the new session seems to have written no
guides for the repaired nets. The row ``eco_route`` of ``signoff/pending``
lists it.
