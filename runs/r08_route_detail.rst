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

Half of the markers are on M2, and most of those are end-of-line keep-out
between the short M2 stubs of pin access (784,282 vias up from M2 against
252,673 from M3). M2 carries 180 mm of wire against 316 mm on M3. As in
R02, the router's trouble is pin access in the dense standard-cell rows,
not the capacity that global routing saw (M2 at 68% there).
