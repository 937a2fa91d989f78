#!/usr/bin/env python3
# ============================================================================
# scan_shift.py    shift random bits through every scan chain
# ============================================================================
import argparse
import re
import sys
import time

import netlist_sim

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True, help="scan_chains.txt written by the flow")
parser.add_argument("--out", required=True, help="build folder for this run")
parser.add_argument("--margin", type=int, default=200, help="shift cycles beyond the longest chain")
parser.add_argument("--timeout", type=int, default=3600, help="seconds for the simulation")
args = parser.parse_args()

started = time.time()


def fail(reason):
    print("FAIL %s" % reason)
    print("SCAN SHIFT FAIL")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------
chains = {}
header = re.compile(r"^chain\s+(\d+)\s+(\S+)\s+(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s*$")
try:
    with open(args.chains) as handle:
        for line in handle:
            if not line.strip() or line.startswith("  "):
                continue
            match = header.match(line)
            if not match:
                fail("unparsed line in %s: %s" % (args.chains, line.rstrip()))
            chain, clock, length, port_in, port_out = match.groups()
            if not chain == port_in == port_out:
                fail("chain %s runs from scan_in[%s] to scan_out[%s]" % (chain, port_in, port_out))
            chains[int(chain)] = (clock, int(length))
except OSError as error:
    fail("cannot read %s: %s" % (args.chains, error))

if sorted(chains) != list(range(16)):
    fail("%s lists chains %s, not 0 to 15" % (args.chains, sorted(chains)))
for chain, (clock, length) in chains.items():
    if clock not in ("core_clk", "ahb_hclk"):
        fail("chain %d is on clock %s" % (chain, clock))

fabric_mask = sum(1 << chain for chain, (clock, _) in chains.items() if clock == "ahb_hclk")
cycles = max(length for _, length in chains.values()) + args.margin

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
try:
    simulation_log, compile_time, simulation_time = netlist_sim.simulate(
        "scan_shift", args.netlist, args.out,
        ["+CYCLES=%d" % cycles, "+FABRIC_CHAINS=%x" % fabric_mask], args.timeout)
except netlist_sim.CheckError as error:
    fail(error)

# ----------------------------------------------------------------------------
# Streams per clock
# ----------------------------------------------------------------------------
# A line of clock k at falling edge n holds scan_out after rising edge n and
# the scan_in bit that edge captured. A chain of L flops shows at line n the
# bit captured L - 1 lines before, inverted once per flop because each scan
# flop has only QN.
streams = {"core": [], "fabric": []}
done = False
with open(simulation_log) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) == 4 and fields[0] in streams:
            streams[fields[0]].append((fields[2], fields[3]))
        elif line.strip() == "done":
            done = True
if not done:
    fail("simulation ended early, see %s" % simulation_log)
for name, stream in streams.items():
    if len(stream) != cycles:
        fail("%d %s shift cycles logged, %d expected" % (len(stream), name, cycles))

# ----------------------------------------------------------------------------
# Length and polarity of each chain
# ----------------------------------------------------------------------------
# Bit n of each integer is shift cycle n. Any x or z at the output after the
# chain has filled is a mismatch for both polarities.
minimum_window = 64
failures = []
print("%-6s %-9s %8s %8s %-9s %s" % ("chain", "clock", "listed", "measured", "output", "result"))
for chain in sorted(chains):
    clock, listed = chains[chain]
    stream = streams["fabric" if clock == "ahb_hclk" else "core"]
    position = 15 - chain
    inputs = known = ones = 0
    for cycle, (output_bits, input_bits) in enumerate(stream):
        if input_bits[position] == "1":
            inputs |= 1 << cycle
        if output_bits[position] in "01":
            known |= 1 << cycle
        if output_bits[position] == "1":
            ones |= 1 << cycle

    matches = []
    for delay in range(cycles - minimum_window + 1):
        window = ((1 << cycles) - 1) & ~((1 << delay) - 1)
        if known & window != window:
            continue
        expected = (inputs << delay) & window
        if (ones ^ expected) & window == 0:
            matches.append((delay + 1, "true"))
        elif (ones ^ expected ^ window) & window == 0:
            matches.append((delay + 1, "inverted"))

    if len(matches) != 1:
        measured, polarity = "-", "-"
        result = "no match" if not matches else "%d matches" % len(matches)
    else:
        measured, polarity = matches[0]
        wanted = "inverted" if listed % 2 else "true"
        if measured != listed:
            result = "length differs"
        elif polarity != wanted:
            result = "polarity differs, %s expected" % wanted
        else:
            result = "pass"
    if result != "pass":
        failures.append("chain %d: %s" % (chain, result))
    print("%-6d %-9s %8d %8s %-9s %s" % (chain, clock, listed, measured, polarity, result))

print("netlist %s" % args.netlist)
print("shift cycles %d per clock, compile %.0f s, simulation %.0f s, total %.0f s"
      % (cycles, compile_time, simulation_time, time.time() - started))
for failure in failures:
    print("FAIL %s" % failure)
if failures:
    print("SCAN SHIFT FAIL")
    sys.exit(1)
print("SCAN SHIFT PASS")
