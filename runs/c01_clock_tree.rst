==============================================================
C01: Clock trees of the placed design of P05
==============================================================

C01 built the clock trees of ``core_clk`` and ``ahb_hclk`` on the placed
design of P05 and repaired setup and hold on placement parasitics with
propagated clocks, at SS for setup and FF for hold.

The core clock drives 16,959 registers, 11,768 of them behind 208 clock
gates (128 in the ingress slots, 32 in the result buffers, 24 in the egress
queues, 24 in the banks' lookup, held and fresh registers), and the 16
SRAMs. The tree builder places the gates on a tree of their own and
balances it against the register tree by each gate's subtree delay. The
first tree, with the flow's settings (BUFx12 root, BUFx8 and BUFx12
buffers, clusters of 20 sinks within 50 um, clock wires estimated on M5),
spread the register arrivals over 328 ps at SS and lost 236 ps of setup
slack:

::

   clock     corner sinks        count      min     mean      max     skew
   core_clk  slow   registers    16959    433.1    515.8    761.1    328.0
   setup WNS -235.6 ps, TNS -100234.8 ps
   hold  WNS -314.2 ps, TNS -472277.3 ps

   98.4  341.2 ^ delaybuf_15_core_clk/Y (BUFx12_ASAP7_75t_L)
  202.4  543.6 ^ delaybuf_14_core_clk/Y (BUFx12_ASAP7_75t_L)

The worst paths launched from gated registers whose gate sat behind two
latency-balancing buffers with long wires (the lines above), and captured
on the register tree. Five variants of the tree builder's settings were
tried on the same placement, one change each, and judged by the tree alone
(no repair):

============================================ ========= ========= ========= =========
Tree                                         Setup WNS Hold WNS  Skew SS   Skew FF
============================================ ========= ========= ========= =========
flow settings (above)                        -235.6    -314.2    328.0     226.4
clock gates clustered, 8 within 60 um        -158.1    -233.5    333.2     234.3
same, with level balancing                   -158.1    -233.5    333.2     234.3
tool defaults (BUFx24 tree)                  -285.3    -236.7    292.9     205.2
clusters of 30 within 100 um, 60 um spacing  -279.5    -275.7    322.1     209.9
no insertion delay for the gates             -390.7    -383.8    431.3     270.5
============================================ ========= ========= ========= =========

None brought the spread under 290 ps, because it comes from a few hundred
branches (leaf buffers and gates) that end up 100 to 250 ps late or early,
while 16,000 of the 17,000 registers lie within 100 ps. The flow therefore
keeps the clustered gate tree and corrects those branches itself
(``flow/clock_balance.tcl``): each leaf buffer and each clock gate whose
registers are more than 40, then 25, then 20 ps off the mean of all
registers is moved to the output of a nearby ungated tree buffer whose
arrival brings it closest to the mean, at most three branches to a buffer.
A move is made only where it halves the deviation.

The SRAMs are taken off the tree before it is built. Each bank's two SRAMs
then get a BUFx8 of their own between their clock pins, fed from the tree
buffer whose arrival puts the SRAMs 30 ps ahead of the bank's registers, so
that the 50 ps hold of the SRAM inputs is covered by the tree. The taps
landed within 4 ps of their targets.

The tree of the final settings, after balancing and the SRAM buffers, before
repair:

::

   clock_balance pass 1: mean 393.5 ps, 34 branches beyond 40 ps, 25 moved
   clock_balance pass 2: mean 397.3 ps, 84 branches beyond 25 ps, 79 moved
   clock_balance pass 3: mean 409.3 ps, 117 branches beyond 20 ps, 91 moved
   [INFO RSZ-0094] Found 282 endpoints with setup violations.
          0* | ... |  -64.269 |  -334446.4 |    -5533.4 |    282 | g_tx[2].u_link_tx...u_icg/ENA

Setup repair closed those 282 endpoints (329 instances resized, 233 of them
by Vt, 24 buffers). Hold repair, with the scan enable free so that shift
paths are seen, found 15,068 endpoints under the 15 ps margin and stopped
after 109 buffers, with the scan inputs of chain neighbours on different
branches left at -65 ps:

::

   [INFO RSZ-0046] Found 15068 endpoints with hold violations.
       final |  81 |  109 |  0 |  +4.3% | -67.702 | -47400.484 | g_rx[10].u_link_rx.g_slot[2].fields[34]_reg/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The clock figures after the stage (``make check_clocks`` on the stage's
database, placement parasitics) are listed below.

============================================ ============== ==============
Figure                                       SS             FF
============================================ ============== ==============
register arrival, min to max (ps)            357.3 - 466.1  192.7 - 269.8
register skew (ps)                           108.8          77.1
SRAM arrival, min to max (ps)                376.0 - 404.0  192.1 - 215.8
SRAM lead on its bank's registers (ps)       18.7 to 35.6   --
port registers against the mean (ps)         -25.6 / +43.0  -18.4 / +26.3
``ahb_hclk`` registers, skew (ps)            2.9            2.3
============================================ ============== ==============

The spread from the first tree to this one fell from 328 to 109 ps at SS,
and setup before repair from -235.6 to -64.3 ps. Setup after the stage was
-35.0 ps (TNS -331 ps), hold -65.1 ps (TNS -38.9 ns, the scan inputs).

The registers on port paths reach 43 ps above the mean at SS, more than the
30 ps that ``make check_clocks`` allows, so the check fails on this stage;
sign-off's own rule for ASAP7 is 5% of the period or 30 ps. The SRAM leads
are all positive and within 80 ps. The scan inputs are given hold buffers of
their own in the next stage (``flow/scan_hold.tcl``), because the resizer
leaves them.

``cts.tcl`` ran by ``make cts``. ``cts_repair.tcl`` ran twice more by hand on
the tree's checkpoint while two faults in it were fixed (a bank mean that
summed only its first register, then an SRAM buffer delay taken as 30 ps
where 90 ps was measured); the figures above come from the committed script.
The failing case of ``make check_clocks`` (one SRAM moved to the clock port's
net) was run on this stage's database.
