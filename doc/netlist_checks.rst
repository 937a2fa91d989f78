Netlist checks
==============

Two simulations of the gate netlist cover what the sign-off command does not
measure: a shift through every scan chain and a four-state simulation of
reset. Both run under Icarus Verilog 13 on the netlist that the flow writes
(``build/flow/<variant>/6_final.v`` by default), with the platform's
standard-cell models read in place and the SRAM model
``sim/fakeram_256x64.sv``. They are started by ``make scan_shift`` and
``make reset_sim``, and ``CHECK_NETLIST`` and ``SCAN_CHAINS`` select other
inputs. Reports and logs are written under ``build/checks/<variant>/``.

The platform provides models of the R cells only, so each L and SL cell is
simulated with the model of its R counterpart under its own name.
``scripts/netlist_sim.py`` writes this library into the build folder at every
run and stops on any master that has no model, except the tap, fill and
decap cells. The models have zero delay. Flop and latch outputs are given
20 ps, so that every clock edge has passed the clock buffers and clock gates
before any data moves. Without it the zero-delay clock tree would race the
data. Icarus reports that it does not support three ``ifnone`` lines in the
specify block of ``DFFASRHQNx1``, and this does not matter because specify
blocks are not used.

Scan shift
----------

The netlist is put in shift mode with the port values listed below. Both
clocks run at 100 MHz, with ``ahb_hclk`` 3 ns behind ``core_clk``.

==================================== ===========================================
Port                                 Value
==================================== ===========================================
``test_mode``, ``scan_en``           1
``core_rst_n``, ``ahb_hresetn``      1 (inactive)
``scan_in``                          random, changed on the falling edge of the
                                     chain's clock
link, credit and AHB inputs          0, with ``ahb_hready`` 1
==================================== ===========================================

Chains 0 to 14 shift on ``core_clk`` and chain 15 on ``ahb_hclk``, as the
chain list says. Each clock runs for the longest chain plus 200 cycles.
``scan_out`` is read on every falling edge. A chain's length is the only
delay at which its output equals its input, or the inverse of its input, in
every cycle after the chain has filled, with at least 64 cycles compared. An
``x`` or ``z`` in that window matches neither. Each scan flop has only a
``QN`` output, so a chain with an odd count of flops must return the inverse.
The check passes when every chain has exactly the length of the chain list
(``scan_chains_ordered.txt`` of the clock-tree stage) and the polarity of
that length, and then prints ``SCAN SHIFT PASS`` as its last line.

Reset simulation
----------------

The netlist runs in functional mode (``test_mode`` and ``scan_en`` 0) with
every input at a defined idle value: no link traffic, no credits and an idle
AHB master with ``ahb_hready`` 1. ``core_clk`` runs at 1.0 GHz and
``ahb_hclk`` at 400 MHz. Every flop starts unknown, because the platform's
flop models start at ``x``, and so does every SRAM word. Both resets are
asserted from time zero for 16 core cycles, which is more than the minimum
low times of the Interface, section 6, and are released together a quarter
cycle away from any clock edge. The simulation then runs 300 core cycles, so
that the table walk ends and the link-ready outputs rise inside it.

The control outputs listed below are read on every falling edge of their
clock, from the first one after time zero. The check fails on any bit that
is ``x`` or ``z`` in any sample, in reset or after it, and otherwise prints
``RESET SIM PASS``. ``scan_out``, the header and class buses and ``ahb_hrdata`` are
not control outputs and are not read.

=================================================================== ============
Control outputs                                                     Clock
=================================================================== ============
``host_in_credit``, ``host_out_valid``, ``host_link_up``            ``core_clk``
``dev_in_credit``, ``dev_out_valid``, ``dev_link_up``               ``core_clk``
``ahb_hreadyout``, ``ahb_hresp``                                    ``ahb_hclk``
=================================================================== ============

Failing cases
-------------

Each check has a case that must make it fail. ``tests/cases/netlist_faults.py``
writes a broken copy of the netlist, and the make target passes only when the
check fails with the reason listed below.

===================== ============================================= ==========================================
Target                Fault in the copy                             Required failure
===================== ============================================= ==========================================
``test_scan_shift``   the flop after the middle of chain 5 takes    chain 5 alone fails, one flop shorter
                      its scan input from the middle flop's scan    than listed
                      input
``test_reset_sim``    ``g_tx[10].u_link_tx.link_up_reg`` takes its  ``dev_link_up`` bit 2 unknown after
                      D input from its own ``QN``, so it never      release, and no output unknown in reset
                      takes its reset value
===================== ============================================= ==========================================

Results
-------

Both checks and both failing cases were run on a netlist of the placed base
revision with stitched chains, before clock tree synthesis and routing, with
the chain list that the flow wrote for it. They have not yet been run on a
``6_final.v``, since the flow does not write one yet. The measured chains are
listed below.

========================== ============ ============ ======== =======
Chains                     Clock        Flops listed Length   Output
========================== ============ ============ ======== =======
0, 2, 4, 6, 8, 10, 12, 14  ``core_clk`` 1,130        1,130    true
1, 3, 5, 7, 9, 11, 13      ``core_clk`` 1,131        1,131    inverse
15                         ``ahb_hclk`` 68           68       true
========================== ============ ============ ======== =======

The 17,025 scan flops are all in chains. The four ``DFFASRHQNx1`` flops of
the two reset synchronizers are not, as the scan insertion leaves them out.

In the reset simulation every control output was known in every sample, from
the first falling edge in reset to the end, so every column of unknown bits
reads 0. The link-ready outputs were all 1 after the 259th rising edge of
``core_clk`` after release. With the faulty copies, the scan shift measured
chain 5 at 1,130 flops against 1,131 listed, and the reset simulation found
``dev_link_up[2]`` unknown from 18 ns, the first sample after the core
reset synchronizer let go.

The run times below are wall time on one thread of a shared machine, with
the two scan shift runs side by side. Alone, ``scan_shift`` took 474 s. The
scan shift spends most of its time in simulation, since every shift cycle
toggles about half of the flops and their logic cones.

==================== ========= ============ ========= ===================
Check                Compile   Simulation   Total     Simulated cycles
==================== ========= ============ ========= ===================
``scan_shift``       26 s      509 s        535 s     1,331 of each clock
``reset_sim``        24 s      33 s         58 s      316 core
``test_scan_shift``  26 s      511 s        538 s     1,331 of each clock
``test_reset_sim``   24 s      34 s         58 s      316 core
==================== ========= ============ ========= ===================

The simulations have zero delay, so neither says anything about timing. The
shift timing belongs to the ``shift`` mode of the sign-off timing. The reset
simulation covers one sequence, with both resets together and idle inputs.
A reset of one domain alone, in traffic, is covered by the testbench runs
``core_reset`` and ``fabric_reset`` on the RTL.
