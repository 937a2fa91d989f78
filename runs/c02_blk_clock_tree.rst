==============================================================
C02: Clock trees of the blk revision
==============================================================

C02 built the trees of the ``blk`` revision on the placement of P06, with
the flow of commit f0b8417 (branch balancing, SRAM clock buffers, hold
repair with the scan enable free). It ran from a second checkout in a build
folder of its own. The figures of the stage's own report are listed below,
beside base (C01).

============================================ ================ ================
Figure                                       blk (C02)        base (C01)
============================================ ================ ================
registers, core clock                        17,503           16,959
register arrival at SS, min to max (ps)      386.2 - 517.3    357.3 - 466.1
register skew at SS / FF (ps)                131.1 / 63.1     108.8 / 77.1
SRAM skew at SS (ps)                         42.8             28.0
port registers against the mean at SS (ps)   -47.9 / +56.2    -25.6 / +43.0
setup WNS / TNS after the stage (ps)         -28.9 / -253     -35.0 / -331
hold WNS / TNS at FF (ps)                    -81.8 / -67,789  -65.1 / -38,942
hold buffers                                 1,236            109
============================================ ================ ================

The balancing passes found more branches off the mean than in base (233
beyond 20 ps in the last pass, against 117), and moved 123 of them. The
SRAMs of bank 4 ended 5.5 ps after their bank's mean, which the project's
clock check reports as a miss, and the port registers reach 56 ps above the
mean, beyond the 50 ps of the check. Hold repair ended on the scan enable
pins of registers:

::

   final |  180 |  1236 |  0 |  +4.4% | -98.231 | -83500.609 | u_regs.lookup_running[23]_reg/SE
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

No mode times those pins, since the scan enable is held in both, so the
flow now repairs hold with the functional case analysis and leaves the shift
paths to their own stage (commit 8c35586). Routing of ``blk`` was not run.
