==============================================================
R03: Global route with layer adjustments by layer
==============================================================

R03 routed the database of R01 globally once more, with no repair, to judge
the capacity withheld on each layer before the detailed router is started
again. R02 had left most of its markers on M2 (19,464 end-of-line keep-out,
5,743 shorts) while M7 carried 14% of its capacity. The stock setting of
ASAP7 withholds a flat 0.25 on M2 to M7.

R03 withheld 0.50 on M2, 0.40 on M3 and 0.20 on M4 to M7. The router
needed more rip-up iterations than in R01 and ended with no overflow:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              496175        330045           66.52%             0 /  0 /  0
   M3              812871        516363           63.52%             0 /  0 /  0
   M4              822945        447660           54.40%             0 /  0 /  0
   M5              903607        394890           43.70%             0 /  0 /  0
   M6              775260        328376           42.36%             0 /  0 /  0
   M7              890134        160703           18.05%             0 /  0 /  0
   Total          4700992       2178037           46.33%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:13:40

The table compares the demand with that of R01.

======== ============= ============= ===========
Layer    Demand R01    Demand R03    Change
======== ============= ============= ===========
M2       455,927       330,045       -28%
M3       619,752       516,363       -17%
M4       377,928       447,660       +18%
M5       322,601       394,890       +22%
M6       266,419       328,376       +23%
M7       110,283       160,703       +46%
Total    2,152,910     2,178,037     +1%
======== ============= ============= ===========

The flow now takes these adjustments (flow/late.tcl) in global routing and
in the ECO's incremental route. The detailed route of this setting is
judged in the run that follows the next clock-tree stage, since R01's
database is replaced there (see C03).
