==============================================================
R06: Clock branches balanced again on global-route parasitics
==============================================================

R06 rebuilt the base revision from synthesis on a new machine (flow of
commit a612e33). Synthesis, placement and the clock-tree stage repeated
P05 and C05 to the figure: 94,567 cells and 12,931.4 um2, placed WNS
+0.8 ps, and after the tree -172.3 ps of setup (TNS -51,894.8 ps) and
+0.1 ps of hold. Global routing repeated R05: no overflow after 37 minutes,
1,598,254 um of wire.

The stage then read the clock trees on global-route parasitics, before any
repair, with the project's clock report:

::

   clock     corner sinks        count      min     mean      max     skew
   core_clk  slow   registers    16959    372.1    450.3    620.9    248.8
   core_clk  fast   registers    16959    196.4    239.7    369.2    172.8
   core_clk  slow   port registers 2541   -56.6 to +122.7 ps from the mean (limit 50)

The tree's own estimate (C05, clock wires on M5) gave 365.2 to 466.1 ps at
SS, a spread of 100.9 ps. On the routed wires the latest register arrives
155 ps later than that estimate, and the spread grows 2.5 times. This is
the lateness that R05 found on one gated branch of bank 4, on many
branches.

The new step ran the clock-tree stage's branch balancing (move a late or
early branch to a nearby ungated tree buffer whose arrival suits it) on
global-route parasitics, inside an incremental global route, one pass at a
time:

::

   clock_balance pass 1: mean 450.2 ps, 155 branches beyond 30 ps, 132 moved
   clock_balance pass 2: mean 497.4 ps, 300 branches beyond 20 ps, 216 moved
   core_clk  slow   registers    16198    197.1    531.3    952.3    755.2
   setup WNS -606.6 ps, TNS -951076.0 ps
   hold  WNS -522.1 ps, TNS -320755.9 ps
   [ERROR EST-0104] inconsistent parasitics state

The first pass made the mean 47 ps later rather than closer, the second
moved more branches on those figures, and 761 registers lost their
arrival. The next command, repair_design, stopped with EST-0104. The moved
clock pins were rerouted by the incremental global route, but the
parasitics that the passes read after it did not follow the changed nets,
so the passes steered on wrong arrivals. The step was taken out (commit
ba5d5dd) and the stage runs as in R05, with the clock report on
global-route parasitics kept. Run so on the same checkpoint, it ended as
R05 did, to the figure: setup -252.2 ps (TNS -37,745.8 ps), hold -147.7 ps
(TNS -38,839.3 ps), registers 372.1 to 615.4 ps at SS. That database is
the one routed in detail in R08.

Where the lateness comes from is probed on the same database: each clock
net's delay from its driver to its latest load on placement parasitics
against global-route parasitics (record R07).
