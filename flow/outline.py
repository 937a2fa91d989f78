#!/usr/bin/env python3
# ============================================================================
# outline.py    block outline from the base netlist's cell area
# ============================================================================
import json
import math
import sys

summary = json.load(open(sys.argv[1]))
cell_area = summary["cell_area_um2"]

utilization = 0.44
aspect = 1.5
macro_w, macro_h, macros = 16.72, 42.0, 16
keepout = 24.0
margin = 1.08
west_strip_min = 10.0
channel_target = 23.0
site_w, row_h = 0.054, 0.270
tap_area = 0.108 * 0.270


def taps(width, height):
    """Taps and end caps: two ends a row, eight more a macro-band row, a tap every 50 um."""
    rows = height / row_h
    band_rows = (2 * macro_h + 1.0) / row_h
    return (2 * rows + 8 * band_rows + rows * width / 50.0) * tap_area


# Fixed point over the tap area, which follows the outline
tap = 0.0
for _ in range(5):
    core = (cell_area + tap) / utilization + macros * macro_w * macro_h + keepout * keepout
    width = math.sqrt(aspect * core)
    width = max(width, west_strip_min + 8 * macro_w + 4 * channel_target)
    height = core / width
    tap = taps(width, height)

width = math.ceil(width / site_w) * site_w
height = math.ceil(height / row_h) * row_h
channel = min(channel_target, (width - west_strip_min - 8 * macro_w) / 4)
west_strip = width - 8 * macro_w - 4 * channel

print("standard cells  %10.1f um2 (synthesis, %d cells)" % (cell_area, summary["cells"]))
print("taps, estimate  %10.1f um2" % tap)
print("at 44%%          %10.1f um2" % ((cell_area + tap) / utilization))
print("macros          %10.1f um2" % (macros * macro_w * macro_h))
print("keep-out        %10.1f um2" % (keepout * keepout))
print("core            %10.3f x %.3f um (%.2f:1), channels %.2f um, west strip %.2f um"
      % (width, height, width / height, channel, west_strip))
print()
print("set die_width    %.3f" % (width + 2 * margin))
print("set die_height   %.3f" % (height + 2 * margin))
print("set core_margin  %.3f" % margin)
