#!/bin/sh
# ============================================================================
# gds.sh    stream the final DEF into GDS with KLayout
# ============================================================================
# Usage: gds.sh BUILD. The technology file is made in BUILD from the
# platform's, with LEF paths from BUILD, because KLayout reads them
# relative to the DEF.
set -e
build=$1
platform=$FLOW_HOME/platforms/asap7
lef=$platform/lef

$PYTHON_EXE $FLOW_HOME/util/generate_klayout_tech.py \
    --template $platform/KLayout/asap7.lyt \
    --output "$build/klayout.lyt" \
    --lef-files $lef/asap7_tech_1x_201209.lef $lef/asap7sc7p5t_28_L_1x_220121a.lef \
        $lef/asap7sc7p5t_28_SL_1x_220121a.lef $lef/asap7sc7p5t_28_R_1x_220121a.lef $lef/fakeram_256x64.lef \
    --reference-dir "$build"

# The SRAM is an abstract with no layout, so it streams as an empty cell.
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=bir_slice \
    -rd in_def="$build/6_final.def" \
    -rd in_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds $platform/gds/asap7sc7p5t_28_R_220121a.gds" \
    -rd seal_file="" \
    -rd out_file="$build/6_final.gds" \
    -rd tech_file="$build/klayout.lyt" \
    -rd layer_map="" \
    -r $FLOW_HOME/util/def2stream.py
