==============================================================
R05: Global route of C05
==============================================================

R05 took the database of C05 (chains in the order of the clock tree, 8,020
hold buffers) through the scan-hold and global-route stages, with the layer
adjustments of R03. The scan-hold stage buffered 15 scan inputs in the
shift constraints.

Global routing ended without overflow after 21 rip-up iterations and 36
minutes, against 32 iterations and 78 minutes for R04:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              496175        336641           67.85%             0 /  0 /  0
   M3              812871        517373           63.65%             0 /  0 /  0
   M4              822945        480511           58.39%             0 /  0 /  0
   M5              903607        417694           46.23%             0 /  0 /  0
   M6              775260        360962           46.56%             0 /  0 /  0
   M7              890134        175573           19.72%             0 /  0 /  0
   Total          4700992       2288754           48.69%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1598254 um
   [INFO GRT-0303] Global routing runtime = 00:35:41

On global-route parasitics the design read -495.5 ps of setup and -128.6 ps
of hold before repair. Slew repair put 648 buffers on 275 nets, and setup
repair of the worst tenth of the 1,407 failing endpoints reached -143.1 ps
with the 10 ps margin. After both, re-estimated:

::

   setup WNS -252.2 ps, TNS -37745.8 ps
   hold  WNS -147.7 ps, TNS -38839.3 ps
   _088659_/A    320.00  709.75 -389.75 (VIOLATED)

Both worst paths come from the clock. The worst hold path captures at a
result buffer of bank 4 whose gated clock arrives 413.9 ps at FF, against
229.7 ps at its launching register:

::

   229.7  clock network delay, g_bank[4].u_bank.lookup[17]_reg
   413.9  clock network delay, g_bank[4].u_bank.g_result[2].stored[83]_reg
   -147.7 slack (VIOLATED)

The tree was balanced on clock wires estimated on M5 (C01). On the global
route's wires this branch is 144 ps later at FF than the latest register
of C05's estimate (269.8 ps), which no data-path repair makes up. Balancing the branches
again on global-route parasitics, before the detailed route, is the fix
that this points to; it is not built. The detailed route was started on
this database as it stands, so that the first full pass reaches sign-off.
