#!/usr/bin/env python3
# ============================================================================
# netlist_faults.py    broken netlist copies for the netlist checks
# ============================================================================
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("fault", choices=["scan-skip", "no-reset"])
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--chains", help="scan_chains.txt, for scan-skip")
parser.add_argument("--chain", type=int, default=5, help="chain that loses a flop, for scan-skip")
parser.add_argument("--flop", default="g_tx[10].u_link_tx.link_up_reg", help="flop that loses its reset, for no-reset")
args = parser.parse_args()

with open(args.netlist) as handle:
    text = handle.read()


def instance(name):
    # Escaped identifiers end at white space
    written = name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "
    pattern = re.compile(r"^\s*\w+\s+" + re.escape(written) + r"\s*\((.*?)\);", re.M | re.S)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        sys.exit("netlist_faults: %d instances named %s" % (len(matches), name))
    return matches[0].span(1)


def pin_net(name, pin):
    start, end = instance(name)
    match = re.search(r"\.%s\((\\\S+ |[^()\s]+)\)" % pin, text[start:end])
    if not match:
        sys.exit("netlist_faults: %s has no pin %s" % (name, pin))
    return match.group(1)


def connect(name, pin, net):
    global text
    start, end = instance(name)
    block, count = re.subn(r"\.%s\((\\\S+ |[^()\s]+)\)" % pin, lambda _: ".%s(%s)" % (pin, net), text[start:end])
    if count != 1:
        sys.exit("netlist_faults: %s has %d pins %s" % (name, count, pin))
    text = text[:start] + block + text[end:]


# ----------------------------------------------------------------------------
# Scan chain that skips one flop
# ----------------------------------------------------------------------------
# The flop after the middle of the chain takes its scan input from the
# middle flop's scan input, so the chain is one flop shorter than listed.
if args.fault == "scan-skip":
    if not args.chains:
        sys.exit("netlist_faults: scan-skip needs --chains")
    flops = []
    current = None
    with open(args.chains) as handle:
        for line in handle:
            if line.startswith("chain "):
                current = int(line.split()[1])
            elif line.startswith("  ") and current == args.chain:
                flops.append(line.strip().replace("\\", ""))
    if len(flops) < 3:
        sys.exit("netlist_faults: chain %d has %d flops" % (args.chain, len(flops)))
    middle = len(flops) // 2
    connect(flops[middle + 1], "SI", pin_net(flops[middle], "SI"))
    print("scan-skip: chain %d bypasses %s, %d of %d flops left" % (args.chain, flops[middle], len(flops) - 1, len(flops)))

# ----------------------------------------------------------------------------
# Flop without its reset
# ----------------------------------------------------------------------------
# The flop's D pin takes its own QN, so it toggles from its unknown start
# and never takes the reset value.
else:
    connect(args.flop, "D", pin_net(args.flop, "QN"))
    print("no-reset: %s takes D from its own QN" % args.flop)

with open(args.output, "w") as handle:
    handle.write(text)
