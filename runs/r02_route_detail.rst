==============================================================
R02: Detailed route of R01 (not finished)
==============================================================

R02 started the detailed router on the global route of R01 with 14 threads
(flow of commit 8c35586 and later, the layer options of ``detailed_route``
removed). The first attempt stopped at once, because this OpenROAD rejects
``-bottom_routing_layer`` on ``detailed_route`` (DRT-0509); the layers come
from ``set_routing_layers``.

Track assignment took one minute. The first pass over the whole die (the
0th iteration) took 49 minutes, with up to 38.5 GB of memory, and left
61,755 markers, most of them end-of-line keep-out and shorts on M2:

::

   [INFO DRT-0199]   Number of violations = 61755.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0      0   3874      0    851      0    478      0     40
   Metal Spacing      455      0   1580      0   3679      0   1075      0    311
   Recheck             36      0   6535      0   4660      0   1550      0    489
   Short                0      1   5743    264   1826     54   1084     64    306
   eolKeepOut           0      0  19464      0   2927      0   2409      0    213
   [INFO DRT-0267] cpu time = 10:48:27, elapsed time = 00:49:12, memory = 35359.82 (MB), peak = 38524.91 (MB)

   Total wire length = 1255384 um (M2 216,705, M3 370,075, M4 264,272,
   M5 183,578, M6 155,710, M7 65,042); 1,583,048 vias.

The 1st iteration brought the count down as it went (49,179 at 30%, 37,555
at 60%, 25,078 at 80% of the die, after 47 minutes) and was still running
when the session's time ran out, so the run has no routed database and no
DRC figure. M2 carries 61% of its global-route
capacity at a 0.25 adjustment and most of the markers, against 14% on M7.
The next route will be judged at global route with larger adjustments on M2
and M3 (about 0.5 and 0.4), which move wires up to the lightly used layers,
before the router is started again.
