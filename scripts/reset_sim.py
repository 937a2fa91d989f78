#!/usr/bin/env python3
# ============================================================================
# reset_sim.py    four-state reset simulation of the netlist
# ============================================================================
import argparse
import sys
import time

import netlist_sim

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True, help="build folder for this run")
parser.add_argument("--reset-cycles", type=int, default=16, help="core cycles with both resets asserted")
parser.add_argument("--run-cycles", type=int, default=300, help="core cycles after release")
parser.add_argument("--timeout", type=int, default=3600, help="seconds for the simulation")
args = parser.parse_args()

started = time.time()


def fail(reason):
    print("FAIL %s" % reason)
    print("RESET SIM FAIL")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
try:
    simulation_log, compile_time, simulation_time = netlist_sim.simulate(
        "reset_sim", args.netlist, args.out,
        ["+RESET_CYCLES=%d" % args.reset_cycles, "+RUN_CYCLES=%d" % args.run_cycles], args.timeout)
except netlist_sim.CheckError as error:
    fail(error)

# ----------------------------------------------------------------------------
# Unknown bits per port
# ----------------------------------------------------------------------------
# A bit counts once if it is x or z in any sample of its phase. The first
# sample of each clock follows its first rising edge in reset, after which
# the interface already defines every control output.
ports = {
    "core": [("host_in_credit", 16), ("host_out_valid", 8), ("host_link_up", 8),
             ("dev_in_credit", 16), ("dev_out_valid", 8), ("dev_link_up", 8)],
    "fabric": [("ahb_hreadyout", 1), ("ahb_hresp", 1)],
}
unknown = {(name, phase): set() for group in ports.values() for name, _ in group for phase in ("reset", "run")}
first_unknown = {}
last_values = {}
samples = {"core": 0, "fabric": 0}
release = None
link_up = None
done = False
with open(simulation_log) as handle:
    for line in handle:
        fields = line.split()
        if line.strip() == "done":
            done = True
            continue
        if len(fields) == 2 and fields[0] == "release":
            release = float(fields[1])
            continue
        if not fields or fields[0] not in ports:
            continue
        clock, phase, stamp, values = fields[0], fields[1], fields[2], fields[3:]
        if len(values) != len(ports[clock]):
            fail("unparsed line in %s: %s" % (simulation_log, line.rstrip()))
        if phase == "run":
            samples[clock] += 1
        for (name, width), value in zip(ports[clock], values):
            if len(value) != width:
                fail("%s has %d bits in %s" % (name, len(value), line.rstrip()))
            for position, bit in enumerate(value):
                if bit not in "01":
                    unknown[(name, phase)].add(width - 1 - position)
                    first_unknown.setdefault((name, phase), stamp)
            last_values[name] = value
        if clock == "core" and phase == "run" and link_up is None \
                and last_values["host_link_up"] == last_values["dev_link_up"] == "1" * 8:
            link_up = samples["core"]
if not done:
    fail("simulation ended early, see %s" % simulation_log)
if release is None or not samples["core"] or not samples["fabric"]:
    fail("no samples after release in %s" % simulation_log)

failures = []
print("%-16s %5s %10s %10s %s" % ("port", "width", "in reset", "after", "last value"))
for group in ports.values():
    for name, width in group:
        during = len(unknown[(name, "reset")])
        after = len(unknown[(name, "run")])
        print("%-16s %5d %10d %10d %s" % (name, width, during, after, last_values.get(name, "-")))
        for phase in ("reset", "run"):
            if unknown[(name, phase)]:
                bits = sorted(unknown[(name, phase)])
                failures.append("%s bits %s unknown %s, first at %s ps" % (
                    name, ",".join(str(bit) for bit in bits),
                    "in reset" if phase == "reset" else "after release", first_unknown[(name, phase)]))

print("netlist %s" % args.netlist)
print("reset %d core cycles, run %d core cycles, %d core and %d fabric samples after release"
      % (args.reset_cycles, args.run_cycles, samples["core"], samples["fabric"]))
if link_up is None:
    print("link-ready outputs not all 1 by the end")
else:
    print("link-ready outputs all 1 after rising edge %d of core_clk after release" % link_up)
print("compile %.0f s, simulation %.0f s, total %.0f s" % (compile_time, simulation_time, time.time() - started))
for failure in failures:
    print("FAIL %s" % failure)
if failures:
    print("RESET SIM FAIL")
    sys.exit(1)
print("RESET SIM PASS")
