==============================================================
Runs of bir_slice
==============================================================

Each row is one run of the flow. Timing is setup at SS with the functional
constraints, 5% OCV and ideal clocks unless a clock tree is built. Hold,
DRC and overflow are given where the run reached a stage that measures them.

====== ============ ========= =========== ========= ========= ======= ========== ======= ============ ===========================
Run    Commit       Revision  Stage       WNS (ps)  TNS (ps)  Hold    Overflow   DRC     Cells (um2)  Record
====== ============ ========= =========== ========= ========= ======= ========== ======= ============ ===========================
P01    working      base      placement   -375.7    -134,099  --      --         --      12,202       ``p01_first_placement.rst``
P02    working      base      placement   -84.0     -635      --      0 (est.)   --      12,726       ``p02_placement.rst``
P03    eea30be      base      placement   -61.4     -2,444    --      0 (est.)   --      12,912       ``p03_placement.rst``
P04    58a35ea      base      placement   -92.5     -3,889    --      0 (est.)   --      12,931       ``p04_placement.rst``
P05    58a35ea      base      placement   +0.8      0         --      0 (est.)   --      12,931 syn   ``p05_placement.rst``
P06    5cb9c17      blk       placement   +2.9      0         --      0 (est.)   --      13,754 syn   ``p06_blk_placement.rst``
C01    58a35ea      base      clock tree  -35.0     -331      -65.1   --         --      12,931 syn   ``c01_clock_tree.rst``
C02    5cb9c17      blk       clock tree  -28.9     -253      -81.8   --         --      13,754 syn   ``c02_blk_clock_tree.rst``
R01    58a35ea      base      global rt   -43.0     -159      -86.5   0          --      12,931 syn   ``r01_route_global.rst``
R02    58a35ea      base      detail rt   --        --        --      --         61,755* 12,931 syn   ``r02_route_detail.rst``
R03    58a35ea      base      global rt   --        --        --      0          --      12,931 syn   ``r03_route_layers.rst``
C03    58a35ea      base      clock tree  -107.0    -2,443    -7.6    --         --      12,931 syn   ``c03_clock_tree.rst``
R04    58a35ea      base      global rt   -935.8*   -760,363* -271*   0          --      12,931 syn   ``r04_route_global.rst``
C04    5cb9c17      blk       clock tree  -157.5    -23,103   +11.7   --         --      13,754 syn   ``c04_blk_clock_tree.rst``
C05    58a35ea      base      clock tree  -172.3    -51,895   +0.1    --         --      12,931 syn   ``c05_clock_tree.rst``
C05b   5cb9c17      blk       clock tree  -184.7    -11,622   +11.7   --         --      13,754 syn   ``c05_clock_tree.rst``
R05    58a35ea      base      global rt   -252.2    -37,746   -147.7  0          --      12,931 syn   ``r05_route_global.rst``
R06    58a35ea      base      global rt   -606.6*   -951,076* -522*   0          --      12,931 syn   ``r06_route_global.rst``
R07    58a35ea      base      global rt   --        --        --      0          --      12,931 syn   ``r07_clock_net_delays.rst``
R08    58a35ea      base      detail rt   --        --        --      --         10,568  12,931 syn   ``r08_route_detail.rst``
C06    58a35ea      base      clock tree  -159.7    -5,677    +10.1   --         --      12,931 syn   ``c06_clock_repeaters.rst``
P07    5cb9c17      base      placement   +5.6      0         --      0 (est.)   --      12,887 syn   ``p07_frozen_rtl.rst``
P08    5cb9c17      blk       placement   +3.3      0         --      0 (est.)   --      13,763 syn   ``p07_frozen_rtl.rst``
C07    5cb9c17      base      clock tree  +5.2      0         +9.7    --         --      12,887 syn   ``c07_clock_tree.rst``
C08    5cb9c17      blk       clock tree  +1.6      0         +2.5    --         --      13,763 syn   ``c07_clock_tree.rst``
R10    5cb9c17      base      global rt   -417.3    -68,453   -146.5  0          --      12,887 syn   ``r10_route_global.rst``
R11    5cb9c17      base      global rt   --        --        --      0          --      12,887 syn   ``r11_clock_detours.rst``
L01    5cb9c17      base      scan hold   --        --        --      --         --      12,887 syn   ``l01_logic_checks.rst``
C09    5cb9c17      base      clock tree  +9.5      0         -82.2   --         --      12,887 syn   ``c09_clock_tree.rst``
C09    5cb9c17      blk       clock tree  -7.7      -43       -102.1  --         --      13,763 syn   ``c09_clock_tree.rst``
R12    5cb9c17      blk       global rt   --        --        --      stopped    --      13,763 syn   ``r12_route_global.rst``
R13    5cb9c17      base      global rt   --        --        --      stopped    --      12,887 syn   ``r12_route_global.rst``
R14    5cb9c17      base      global rt   -69.2     -736      -117.0  0          --      12,887 syn   ``r14_route_global.rst``
R14    5cb9c17      blk       global rt   -555.0*   -335,514* -274.7*  0         --      13,763 syn   ``r14_route_global.rst``
R15    5cb9c17      base      global rt   +9.9      0         -117.0  0          --      12,887 syn   ``r15_route_detail.rst``
R15    5cb9c17      blk       global rt   -78.5*    -356,706* -172.7*  0         --      13,763 syn   ``r15_route_detail.rst``
R15    5cb9c17      base      detail rt   -47.0     -535      -61.5   --         0       12,887 syn   ``r15_route_detail.rst``
R16    5cb9c17      blk       global rt   -82.0     -4,314    -172.7  0 (+)      --      13,763 syn   ``r16_blk_route.rst``
R16    5cb9c17      blk       detail rt   -94.0     -7,679    -114.0  --         0       13,763 syn   ``r16_blk_route.rst``
C11    5cb9c17      base      clock tree  +12.5     0         -75.8   --         --      12,887 syn   ``r16_blk_route.rst``
C12    5cb9c17      base      global rt   -177.9    -20,047   -71.1   0          --      12,887 syn   ``r17_clock_routes.rst``
R17    5cb9c17      base      clock tree  +10.8     0         -62.5   --         --      12,887 syn   ``r17_clock_routes.rst``
R17    5cb9c17      base      global rt   +10.0     0         +1.8    0          --      12,887 syn   ``r17_clock_routes.rst``
R17    5cb9c17      base      detail rt   -45.6     -1,345    +4.6    --         0       12,887 syn   ``r17_clock_routes.rst``
R17    5cb9c17      blk       clock tree  -46.0     -1,342    -130.6  --         --      13,763 syn   ``r17_clock_routes.rst``
R17    5cb9c17      blk       global rt   -91.9     -1,025    -57.4   0          --      13,763 syn   ``r17_clock_routes.rst``
R18    5cb9c17      base      ECO route   -21.9     -203      +6.1    --         0       12,887 syn   ``r18_eco.rst``
R18    5cb9c17      base      ECO Vt swap +5.4*     0*        +6.1*   --         95 open 12,887 syn   ``r18_eco.rst``
R18p   5cb9c17      blk       global rt   -13.4     -88       +12.3   0          --      13,763 syn   ``r18_eco.rst``
R19    5cb9c17      base      ECO Vt swap +5.4      0         +5.8    --         25,830  12,887 syn   ``r18_eco.rst``
R20    5cb9c17      base      ECO Vt swap +5.4      0         +4.6    --         0       12,887 syn   ``r18_eco.rst``
R21    5cb9c17      base      ECO route   --        --        --      --         1,378*  12,887 syn   ``r21_eco_split.rst``
R22    5cb9c17      base      ECO route   -40.3     -1,326    +5.3    --         0       12,887 syn   ``r21_eco_split.rst``
R22    5cb9c17      base      ECO Vt swap +5.5      0         +5.3    --         --      12,887 syn   ``r21_eco_split.rst``
R22    5cb9c17      blk       global rt   -13.4     -88       +12.3   0          --      13,763 syn   ``r21_eco_split.rst``
R23    5cb9c17      base      ECO route   -43.6     -1,190    +4.5    --         0       12,887 syn   ``r21_eco_split.rst``
R23    5cb9c17      base      ECO Vt swap +5.7      0         +2.4    --         0       12,887 syn   ``r21_eco_split.rst``
R24    5cb9c17      base      global rt   +10.1     0         +4.4    0          --      12,887 syn   ``r24_route_slew.rst``
R24    5cb9c17      blk       global rt   -16.0     -81       +3.7    0          --      13,763 syn   ``r24_route_slew.rst``
R25    5cb9c17      base      global rt   +10.1     0         +4.4    0          --      12,887 syn   ``r24_route_slew.rst``
R25    5cb9c17      blk       global rt   -26.4     -107      +3.7    0          --      13,763 syn   ``r24_route_slew.rst``
R26    5cb9c17      blk       detail rt   --        --        --      --         stopped 13,763 syn   ``r26_route_detail.rst``
R26    5cb9c17      base      detail rt   --        --        --      --         0       12,887 syn   ``r26_route_detail.rst``
R26    5cb9c17      base      ECO route   -30.3e    -594e     +2.9e   --         46,230* 12,887 syn   ``r26_route_detail.rst``
R26    5cb9c17      blk       global rt   -61.7     -685      -1.8    0          --      13,763 syn   ``r26_route_detail.rst``
R27    d716048      base      placement   +4.0      0         --      0 (est.)   --      12,919 syn   ``r27_mended_rtl.rst``
R27    d716048      blk       placement   +3.2      0         --      0 (est.)   --      13,788 syn   ``r27_mended_rtl.rst``
R27    d716048      base      global rt   +10.9     0         +11.2   0          --      12,919 syn   ``r27_mended_rtl.rst``
R27    d716048      blk       global rt   +10.1     0         +4.2    0          --      13,788 syn   ``r27_mended_rtl.rst``
R27    d716048      base      detail rt   -46.1     -948      +0.8    --         0       12,919 syn   ``r27_mended_rtl.rst``
R28    d716048      blk       detail rt   -52.6     -3,786    -6.8    --         0       13,788 syn   ``r28_base_eco.rst``
R28    d716048      blk       ECO Vt swap -35.3     -40       -6.8    --         0       13,788 syn   ``r28_base_eco.rst``
R28    d716048      base      ECO route   -34.4     -343      -2.9    --         0       12,919 syn   ``r28_base_eco.rst``
R28    d716048      base      ECO Vt swap +6.1      0         +0.8    --         0       12,919 syn   ``r28_base_eco.rst``
R29    fa710cb      blk       placement   +1.4      0         --      0 (est.)   --      13,648 syn   ``r29_blk_mended.rst``
R29    fa710cb      blk       clock tree  +8.0      0         -162.2  --         --      13,648 syn   ``r29_blk_mended.rst``
R29    fa710cb      blk       global rt   +4.9      0         +14.6   0          --      13,648 syn   ``r29_blk_mended.rst``
R29    fa710cb      blk       detail rt   -63.9     -4,869    -8.2    --         0       13,648 syn   ``r29_blk_mended.rst``
R29    fa710cb      blk       ECO Vt swap -45.9     -593      +0.7    --         0       13,648 syn   ``r29_blk_mended.rst``
====== ============ ========= =========== ========= ========= ======= ========== ======= ============ ===========================

"working" marks a run on an uncommitted working copy of the RTL, which cannot
be repeated from the repository. From P05 on, the commit is that of the RTL,
and the flow scripts are those of the commit that adds the run's record.
Hold is at FF. "syn" marks the standard-cell area of synthesis. "*" marks
the router's markers after its first pass, in a route that did not finish,
and the last timing of a stage that was stopped (R21: the router's markers
after its second pass, when it was stopped). In R18's Vt-swap row it marks
the stage's own figures on a database whose swaps had cost 95 nets their
wires (95 opens at sign-off). R19's DRC figure is the count of the sign-off
deck's V1 enclosure markers on a database written after an extraction.
"e" marks the slew ECO's estimate after its decisions, with the new
buffers on placement estimates and every other net extracted (R26), and
"stopped" a route that ended before its first pass (R26: DRT-0222). From C09 on, hold is repaired
at the global route, so a clock-tree row gives hold before any repair. C12, a probe of the global route without repair, gives
setup and hold before repair too. The detailed-route rows of blk in R28
and R29 and R28's ECO-route row of base are the Vt-swap stage's reading
of the route's extraction before its swaps.

The long stages' wall time and peak memory are given below, from C09 on
(8 threads unless stated; detailed routes 12). "GRT-0116": the stage
stopped when an incremental route ended with congestion. "(+)": the last incremental route ended with congestion that the
router did not count (``GRT-0115``). "OOM": stopped
by the system for memory; "+": still growing when stopped. "(s)": from the
files' times, with the other revision's stages running beside it
(from synthesis on an empty build folder for "to global route").
R29's first two rows are from the files' times too, with ``make ci`` and
``make bench`` running beside them.

====== ======== ==================== ======================== =============
Run    Revision Stage                Wall time                Peak memory
====== ======== ==================== ======================== =============
C09    base     clock trees          122 s                    2.3 GB
C09    base     balancing, repair    1,541 s                  2.7 GB
C09    blk      clock trees          118 s                    2.4 GB
C09    blk      balancing, repair    1,811 s                  2.8 GB
R12    blk      global route         > 4.6 h                  4.1 GB so far
R13    base     global route         > 4.1 h                  3.8 GB so far
R14    base     global route (first) 508 s (d)                4.2 GB
R14    base     global-route stage   2,037 s (x)              4.7 GB
R14    blk      global route (first) 960 s                    4.7 GB
R14    blk      global-route stage   stopped, 3 h             4.7 GB
R15    base     global route (first) 313 s                    --
R15    base     global-route stage   1,117 s                  --
R15    blk      global route (first) 498 s                    --
R15    blk      global-route stage   GRT-0116                 --
R15    base     detailed route, 1st  1,959 s                  36.7 GB
R15    base     detailed route, all  9,857 s                  42.9 GB
R15    base     finish, GDS          206 s                    4.1 GB
R15    base     sign-off, -j 8       2,296 s                  --
R15    base     ECO, one session     OOM, 1,059 s             49.0 GB
R15    base     ECO route, alone     stopped                  39.3 GB+
R16    blk      global-route stage   2,408 s                  5.1 GB
R16    blk      detailed route, 1st  2,889 s                  36.7 GB
R16    blk      detailed route, all  12,748 s                 43.6 GB
R16    blk      finish, GDS          244 s                    4.4 GB
R16    blk      sign-off, -j 8       2,439 s                  12.5 GB
R16    base     views, 3 corners     519 s                    2.8 GB
R16    base     ECO route            stopped                  25.0 GB+
C11    base     clock trees (3 thr.) 50 s                     2.3 GB
C11    base     balancing, repair    572 s                    2.7 GB
C12    base     global route, trim   633 s (3 threads)        4.6 GB
R15    base     ECO route (full)     stopped after 5,229 s    43.6 GB
R17    base     power grid to global 3,165 s                  4.8 GB
R17    base     global-route stage   about 1,560 s            --
R17    blk      power grid to global 6,065 s                  5.2 GB
R17    base     detailed route, 1st  1,234 s                  --
R17    base     detailed route, all  6,439 s                  42.4 GB
R17    base     finish, GDS          189 s                    4.0 GB
R17    base     sign-off, -j 8       2,461 s                  11.3 GB
R17    base     ir check alone       736 s                    --
R17    base     clocks check alone   2,166 s                  --
R17    base     ECO repairs          286 s                    4.9 GB
R17    base     ECO route, probe     stopped after 57 min     47 GB+
R18    base     ECO repairs          252 s                    5.3 GB
R18    base     ECO route            6,102 s                  42.2 GB
R18    base     Vt-swap ECO          252 s                    5.9 GB
R18    base     sign-off, -j 6       2,861 s                  12.8 GB
R18p   blk      global-route stage   3,196 s                  6.0 GB
R19    base     Vt-swap ECO          276 s                    5.1 GB
R20    base     sign-off, -j 10      2,265 s                  13.3 GB
R20    base     views, 3 corners     608 s                    2.7 GB
R21    base     slew ECO route, inc. stopped after 2,304 s       45.0 GB
R22    base     slew ECO decisions   168 s                    3.9 GB
R22    base     slew ECO route, full 5,653 s                  43.4 GB
R22    base     Vt-swap ECO          279 s                    5.1 GB
R22    blk      global-route stage   3,415 s                  5.9 GB
R23    base     slew ECO decisions   197 s                    3.9 GB
R23    base     slew ECO route, full 6,315 s                  43.2 GB
R23    base     Vt-swap ECO          287 s                    5.1 GB
R23    base     finish, GDS          271 s                    4.0 GB
R23    base     sign-off, -j 10      2,628 s                  11.4 GB
R23    base     sign-off, -j 12      2,408 s (PASS)           11.7 GB
R23    base     views, 3 corners     645 s                    --
R24    base     to global route      about 6,800 s (s)        --
R24    blk      to global route      about 11,800 s (s)       --
R24    blk      global-route stage   about 6,800 s (s)        --
R25    base     global-route stage   about 3,500 s (s)        --
R25    blk      global-route stage   about 6,400 s (s)        --
R26    blk      detailed route       stopped after 1 min      2.3 GB
R26    base     detailed route       13,040 s                 41.4 GB
R26    blk      global-route stage   7,366 s                  6.0 GB
R26    base     slew ECO route, full stopped in its 2nd pass  --
R27    base     to scan hold         1,872 s (s)              --
R27    blk      to scan hold         2,218 s (s)              --
R27    base     global-route stage   1,455 s (s)              --
R27    blk      global-route stage   3,085 s (s)              --
R27    base     detailed route       7,500 s                  41.2 GB
R27    base     finish, GDS          about 480 s              --
R28    blk      detailed route       6,912 s                  43.2 GB
R28    blk      Vt-swap ECO, finish  about 810 s (s)          --
R28    blk      sign-off, -j 3       about 6,200 s            --
R28    base     slew ECO route, full 6,887 s                  39.5 GB
R28    base     sign-off, -j 12      about 3,130 s (PASS)     --
R29    blk      to scan hold         1,910 s                  --
R29    blk      global-route stage   2,159 s                  --
R29    blk      detailed route       7,389 s                  43.3 GB
R29    blk      Vt-swap ECO, finish  about 650 s (s)          --
R29    blk      sign-off, -j 12      2,518 s (OPEN)           --
====== ======== ==================== ======================== =============

The testbench figures of the RTL are listed below.

============ ========= ================= ================ =======================
Commit       Revision  Lookups per cycle Answer latency   Runs passing
============ ========= ================= ================ =======================
866767b      base      4.224             8                12 of 12
eea30be      base      4.22              8                12 of 12 (sign-off bench)
601af60      base      4.203             8                12 of 12
601af60      blk       4.200             8                12 of 12
e7b403f      base      4.203             8                12 of 12
e7b403f      blk       4.160             8                12 of 12
============ ========= ================= ================ =======================
