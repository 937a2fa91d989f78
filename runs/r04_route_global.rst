==============================================================
R04: Global route of C03 (stopped before repair)
==============================================================

R04 took the database of C03 (chains in bands of clock arrival, 16,064 hold
buffers) through the scan-hold stage and into the global-route stage, with
the layer adjustments of R03.

The scan-hold stage found 18 scan inputs under its margin in the shift
constraints. The netlist of its checkpoint passed ``make scan_shift`` with
the new chain order (16 chains at their listed lengths, 525 s).

Global routing ended without overflow, but only after 32 rip-up
iterations and 78 minutes, against 14 iterations and 14 minutes for R03 on
the database of C01. The wire length rose by 9% over R01, and some nets,
clock nets among them, took long detours:

::

   M2   496175   338424   68.21%   0 / 0 / 0
   M3   812871   535380   65.86%   0 / 0 / 0
   M7   890134   190193   21.37%   0 / 0 / 0
   [INFO GRT-0018] Total wirelength: 1648121 um
   [INFO GRT-0303] Global routing runtime = 01:18:28
   setup WNS -935.8 ps, TNS -760363.3 ps
   hold  WNS -271.3 ps, TNS -271981.4 ps

   596.0  clock network delay, g_rx[4].u_link_rx.g_slot[3].fields[15]_reg (FF)
   1108.4 _152592_/Y (OR5x1_ASAP7_75t_SL), 42.2 fF, 435 ps slew (SS)

The worst hold path has a capture clock 376 ps later than the mean of the
registers at FF, which no data-path repair can make up, and the worst setup
path an OR5 that drives 42 fF of detoured wire. The run was stopped in its
first slew repair. The placement that C03 leaves is too full for the
router: its 16,064 hold buffers raised the placed wire length by 8%.

The scan order of C03 is replaced by one that follows the clock tree
(C05), which leaves far fewer scan inputs to buffer. The detailed route
waits for its global route.
