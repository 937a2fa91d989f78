==============================================================
P07, P08: Placement of the frozen RTL on the new outline
==============================================================

P07 (base) and P08 (blk) synthesized the frozen RTL (commit 5cb9c17) with
the synthesis script of commit 7962c64, which maps each unpacked array to
one register per word and bit before the generic synthesis, and placed
both on the outline that 44% gives on the new base netlist.

=================================== ============= ============= =============
Figure                              P05 (base)    P07 (base)    P08 (blk)
=================================== ============= ============= =============
Synthesized cells                   94,567        94,048        101,506
Standard-cell area (um2)            12,931.4      12,887.4      13,763.3
Die (um)                            250.722 x     251.856 x     251.856 x
                                    167.940       168.750       168.750
Utilization at the floorplan        44.4%         43.7%         46.6%
Setup WNS at SS, placed (ps)        +0.8          +5.6          +3.3
=================================== ============= ============= =============

``make outline`` on the P07 netlist:

::

   standard cells     12887.4 um2 (synthesis, 94048 cells)
   taps, estimate       199.1 um2
   at 44%             29742.1 um2
   macros             11235.8 um2
   keep-out             576.0 um2
   core               249.696 x 166.590 um (1.50:1), channels 23.00 um, west strip 23.94 um

``make check_floorplan`` on P07 passes every target: outline, 43.7% at the
floorplan and 48.2% placed, keep-out, 2,824 pins on their side and layer,
16 macros facing their channels, 16 chains of at most 1,131 flops, layers,
and SLVT at 16.0% of 94,637 cells.

Standard-cell density after placement (taps included) is 52.0% and 52.4%
in the north and south bands, 49.3% in the west strip and 38 to 45% in
the channels between the SRAM columns.

On P08 (blk) the same check passes every target too: 46.6% at the
floorplan and 51.2% placed (target 48% +/- 2), 16 chains of at most 1,168
flops, and SLVT at 19.1% of 102,340 cells.
