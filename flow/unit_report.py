#!/usr/bin/env python3
# ============================================================================
# unit_report.py    synthesized cells by unit against the plan
# ============================================================================
import json
import re
import sys

stat_path, report_path, summary_path, sync_path = sys.argv[1:5]
macro = "fakeram_256x64"
sync_types = {"bir_sync", "bir_reset_sync"}

# Yosys prints library messages ahead of the JSON
text = open(stat_path).read()
stat = json.loads(text[text.index("\n{") + 1:])
modules = {name.lstrip("\\"): data for name, data in stat["modules"].items()}

# Planned split of the base revision
groups = [
    ("16 bir_link_rx", r"bir_link_rx$", 18000),
    ("16 bir_link_tx", r"bir_link_tx$", 8000),
    ("crossbars, arbiters, result buffers", r"xbar|arb|result|rbuf", 13000),
    ("8 bir_bank", r"bir_bank$|bir_sram_256x64$", 6000),
    ("block split and merge (blk only)", r"bir_blk_", 0),
    ("route table, registers, AHB, handshake", r".", 3000),
]

instances = {}
top = None
for name, data in modules.items():
    if "$" in name:
        unit_type, path = name.split("$", 1)
        path = path.split(".", 1)[1] if "." in path else ""
    else:
        unit_type, path, top = name, "", name
    instances[path] = (unit_type, data)

def owner(path):
    """Type of the outermost unit instance that holds this path."""
    parts = path.split(".")
    for length in range(1, len(parts) + 1):
        prefix = ".".join(parts[:length])
        if prefix in instances:
            return instances[prefix][0]
    return top

def outermost(path):
    parts = path.split(".")
    return all(".".join(parts[:n]) not in instances for n in range(1, len(parts)))

def local_area(data):
    """Module area less its submodules' and macros'; Yosys gives it with them."""
    area = data.get("area", 0.0)
    for cell, number in data.get("num_cells_by_type", {}).items():
        if cell in modules:
            area -= modules[cell].get("area", 0.0) * number
        elif cell == macro:
            area -= macro_area * number
    return area

macro_area = 687.971
totals = {label: [0, 0.0] for label, _, _ in groups}
units = {}
flavours = {"L": 0, "SL": 0, "R": 0}
flops = 0
macros = 0
for path, (unit_type, data) in instances.items():
    by_type = data.get("num_cells_by_type", {})
    counts = {cell: number for cell, number in by_type.items() if "_ASAP7_75t_" in cell}
    number = sum(counts.values())
    area = local_area(data)
    macros += by_type.get(macro, 0)
    unit = owner(path) if path else top
    label = next(label for label, pattern, _ in groups if re.search(pattern, unit))
    totals[label][0] += number
    totals[label][1] += area
    units.setdefault(unit, [0, 0, 0.0])
    units[unit][1] += number
    units[unit][2] += area
    if path and outermost(path):
        units[unit][0] += 1
    for cell, count in counts.items():
        flavours[cell.rsplit("_", 1)[1]] += count
        if re.match(r"(DFF|SDF|DHL|DLL)", cell):
            flops += count

cell_area = sum(area for _, area in totals.values())
total = sum(flavours.values())
slvt = flavours["SL"] / total if total else 0.0
with open(report_path, "w") as out:
    out.write("Synthesized standard cells by unit (macros excluded)\n\n")
    out.write("%-40s %8s %10s %10s\n" % ("unit group", "cells", "planned", "area um2"))
    for label, _, planned in groups:
        cells, area = totals[label]
        out.write("%-40s %8d %10s %10.1f\n" % (label, cells, planned or "-", area))
    out.write("%-40s %8d %10d %10.1f\n\n" % ("total", total, 48000, cell_area))
    out.write("%-24s %7s %8s %10s\n" % ("unit", "copies", "cells", "area um2"))
    for unit, (copies, cells, area) in sorted(units.items(), key=lambda item: -item[1][1]):
        out.write("%-24s %7s %8d %10.1f\n" % (unit, copies or 1, cells, area))
    out.write("\nflops %d, macros %d\n" % (flops, macros))
    out.write("Vt mix: LVT %d, SLVT %d (%.1f%%, at most 28%%), RVT %d\n"
              % (flavours["L"], flavours["SL"], 100 * slvt, flavours["R"]))

json.dump({"cells": total, "cell_area_um2": round(cell_area, 3), "flops": flops, "macros": macros,
           "slvt_share": round(slvt, 4)}, open(summary_path, "w"), indent=1)

with open(sync_path, "w") as out:
    for path, (unit_type, _) in sorted(instances.items()):
        if unit_type in sync_types:
            out.write(path + "\n")
print(open(report_path).read())
