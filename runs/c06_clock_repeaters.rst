==============================================================
C06: Repeaters on long clock wires
==============================================================

C06 ran the clock-tree stage again on the placement of P05 (RTL 58a35ea,
flow of commit 72343f6), with one change against C05: every clock wire
that reaches a tree cell (a buffer, a clock gate) from more than 50 um of
its driver gets a chain of repeaters, at most 40 um apart
(``flow/clock_wires.tcl``). R07 had found that the clock nets which grow
on routed wires are exactly such spans. The pass runs after the tree
builder, and again after the branch balancing, whose moves hang a branch
on a tap up to 100 um away; a last balancing pass then moves branches only
within the repeaters' reach. Register leaves are left as the tree builder
clustered them.

::

   cts: 38 clock repeaters on 16 clock nets with loads beyond 50.0 um
   clock_balance pass 1: mean 402.7 ps, 37 branches beyond 40 ps, 37 moved
   clock_balance pass 2: mean 404.5 ps, 61 branches beyond 25 ps, 60 moved
   clock_balance pass 3: mean 413.3 ps, 131 branches beyond 20 ps, 116 moved
   cts_repair: 109 clock repeaters on 57 clock nets with loads beyond 50.0 um
   clock_balance pass 4: mean 434.2 ps, 173 branches beyond 20 ps, 134 moved

Figures on placement parasitics, the same estimate as C05's:

=================================== ============ ============
Figure                              C05          C06
=================================== ============ ============
Clock repeaters                     --           147
Setup WNS at SS after setup repair  +10.0        +10.3
Setup WNS at SS, end of stage (ps)  -172.3       -159.7
Setup TNS (ps)                      -51,895      -5,677
Hold WNS at FF (ps)                 +0.1         +10.1
Hold buffers                        7,913        7,098
Register spread SS (ps)             101          111
Port registers from the mean (ps)   -36.0/+44.9  -33.9/+49.1
SRAMs clocked after their bank      none         4 (banks 4, 6)
=================================== ============ ============

Total negative slack fell to a ninth, and 815 fewer hold buffers were
needed. Two faults remain, and both are mended in the flow that follows
this record (commits 10a17e8 and fc489ee); the stage has not been run
with them yet:

- The SRAMs of banks 4 and 6 are clocked 13.5 and 35.4 ps after their
  bank's registers (``check_clocks`` fails them). The SRAM hookup chose
  taps up to 160 um away after the repeater pass had run, so those wires
  were long again. The hookup now gives such a tap its repeaters before it
  measures, and its rounds move a tap only within 50 um.
- Setup, met at +10.3 ps after repair, is lost when the scan chains are
  put in tree order: the worst path now starts at a scan flop whose QN
  drives a long scan hop (34.2 fF, 434 ps slew, 220.6 ps of clock to
  output) and is launched 51 ps later than its capture:

  ::

     417.1  g_rx[15].u_link_rx.pin_header[51]_reg/CLK
     637.7  g_rx[15].u_link_rx.pin_header[51]_reg/QN  34.2 fF  433.8 ps slew
    -159.7  slack at g_rx[15].u_link_rx.request[7]_reg/D

  C05's worst path was of the same kind. Slew and setup are now repaired
  once more after the scan order.

The register spread is measured on placement estimates, which is what
the repeaters do not change; their test is the spread on routed wires,
which the next global route measures.
