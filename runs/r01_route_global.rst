==============================================================
R01: Global route of the clock-tree database of C01
==============================================================

R01 took the database of C01 through the scan-hold stage and global routing
with repair on global-route parasitics (flow of commit b61bbdb).

The scan-hold stage, in the shift constraints, found 166 scan inputs under
the 15 ps margin and put 191 ``HB4xp67`` buffers in front of them. The worst
hold in shift mode after it is an input port path, which functional repair
covers:

::

   scan_hold: 191 hold buffers in front of 166 scan inputs
   worst slack min -40.11
   Startpoint: dev_in_hdr[58] (input port clocked by core_clk)
   Endpoint: g_rx[8].u_link_rx.pin_header[58]_reg

A first attempt ran the scan-hold step inside the global-route session.
That session kept the shift constraints after the functional ones were
read again, and timed the core reset with the shift mode's 2,000 ps input
delay (-1,458 ps). The step became a stage of its own.

Global routing converged without overflow after nine rip-up iterations:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              748536        455927           60.91%             0 /  0 /  0
   M3             1060792        619752           58.42%             0 /  0 /  0
   M4              814313        377928           46.41%             0 /  0 /  0
   M5              892291        322601           36.15%             0 /  0 /  0
   M6              683280        266419           38.99%             0 /  0 /  0
   M7              773520        110283           14.26%             0 /  0 /  0
   Total          4972732       2152910           43.29%             0 /  0 /  0

On global-route parasitics the design read -112.1 ps of setup (TNS
-15,158 ps) and -128.9 ps of hold before repair. Setup repair brought the
426 endpoints under the 10 ps margin down to 13, at -14.0 ps including the
margin:

::

       0* | ... | -118.866 | -359862.0 | -8148.3 | 426 | g_rx[13].u_link_rx.request[2]_reg/D
    final | ... |  -13.960 | -358179.8 |   -28.1 |  13 | g_tx[0].u_link_tx...u_icg/ENA

Hold repair then started on 6,893 endpoints (the scan enable was still free
in this version, so shift paths and the enable's own pins were counted) and
had not finished one report line after 45 minutes inside the incremental
global route. The run was stopped. The stage now repairs setup only, and
hold is left to the ECO stage on the routed database, with extracted
parasitics and the functional case analysis.

The stage was run again without hold repair (flow of commit 3cb154b). Its
own report after the repair, on global-route parasitics:

::

   setup WNS -43.0 ps, TNS -158.5 ps
   hold  WNS -86.5 ps, TNS -57018.9 ps
   max slew: 12 pins up to 371 ps against the 320 ps limit

Setup moved from -14 ps in the repair's own estimate to -43 ps after the
last legalization and incremental route. The slew misses come from cells
moved in that legalization. Both, and hold, are left to the ECO stage on
extracted parasitics, which runs ``repair_design`` first.
