#!/usr/bin/env python3
# ============================================================================
# design_files.py    RTL list and defines from the design JSON
# ============================================================================
import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("variant", choices=["base", "blk"])
parser.add_argument("--json", help="design JSON; default designs/bir_slice_VARIANT.json, else the base one")
parser.add_argument("--make", action="store_true", help="print the files alone, for make")
args = parser.parse_args()

path = args.json
if path is None:
    path = "designs/bir_slice_%s.json" % args.variant
    if not os.path.exists(path):
        path = "designs/bir_slice_base.json"
with open(path) as handle:
    design = json.load(handle)

files = design["files"]
includes = design.get("inc") or []
defines = list(design.get("defines") or [])

# The blk revision differs from base by this one define
if args.variant == "blk" and "BIR_BLOCK_BI" not in defines:
    defines.append("BIR_BLOCK_BI")

missing = [name for name in files if not os.path.exists(name)]
if missing:
    sys.exit("design_files: missing " + " ".join(missing))

if args.make:
    print(" ".join([path] + files))
else:
    def tcl_list(items):
        return "{" + " ".join("{%s}" % item for item in items) + "}"
    print("set design_json %s" % path)
    print("set design_top %s" % design["top"])
    print("set rtl_files %s" % tcl_list(files))
    print("set rtl_includes %s" % tcl_list(includes))
    print("set rtl_defines %s" % tcl_list(defines))
