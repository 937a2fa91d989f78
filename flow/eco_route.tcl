# ============================================================================
# eco_route.tcl    detailed route of the ECO's repaired placement
# ============================================================================
# Reads the checkpoint of eco.tcl, whose incremental global route left
# guides for every net in the database. Given those guides, this OpenROAD's
# detailed router routes every net again, over the wires that are still
# there: from R15's checkpoint it assigned tracks to all 1.07 million guide
# wires and had 2,161,927 markers by 30% of its first pass (R16,
# runs/r16_blk_route.rst). So every signal net loses its wires first, and
# the router takes the whole block from the guides, like the main route.
source flow/late.tcl
source flow/eco_common.tcl
load_routed_stage $build/5_3_eco_placed.odb

# Every net keeps its wires only after an ECO of in-place swaps. Its
# checkpoint was written after an extraction, which rewrites wire ends and
# vias (R19), so it cannot be taken as routed: the stage stops, and such an
# ECO belongs in the Vt-swap stage (eco_vt.tcl), which writes no database
# after its extraction.
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
if {!$unrouted} {
    puts "eco_route: every signal net has its wires; the checkpoint was written after an extraction and is not taken as routed"
    exit 1
}
puts "eco_route: $unrouted signal nets without wires"

set cleared [remove_signal_wires]
puts "eco_route: routed wires of $cleared signal nets removed"

# Pinned like the main route, so that the round repeats
set_thread_count $route_threads
detailed_route -droute_end_iter $route_end_iter -output_drc $reports/eco_drc.rpt -verbose 1
write_db $build/5_3_eco.odb

# Timing of the routed ECO on its own extraction
read_extracted_parasitics $build/5_3_eco.spef
report_stage_timing eco
