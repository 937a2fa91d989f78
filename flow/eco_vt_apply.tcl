# ============================================================================
# eco_vt_apply.tcl    the Vt swaps of eco_vt.tcl, made on the routed database
# ============================================================================
# Reads the routed database as the router wrote it, with no extraction in
# this session, makes each swap of 5_4_eco_vt_swaps.txt and writes
# 5_4_eco_vt.odb. Each swap must stay in its cell family (same cell,
# another threshold voltage) and find its instance at the master that the
# list names; otherwise the stage fails.
source flow/late.tcl
set eco_vt_input [expr {[info exists ::env(ECO_VT_INPUT)] ? $::env(ECO_VT_INPUT) : "5_5_eco_split.odb"}]
read_db $build/$eco_vt_input
set block [ord::get_db_block]
set db [ord::get_db]
set handle [open $build/5_4_eco_vt_swaps.txt]
set swaps 0
set wrong 0
foreach line [split [read $handle] "\n"] {
    if {$line eq "" || [string match "#*" $line]} continue
    lassign $line name from to
    set inst [$block findInst $name]
    set master [$db findMaster $to]
    regsub {_ASAP7_75t_(L|SL|R)$} $from {} family_from
    regsub {_ASAP7_75t_(L|SL|R)$} $to {} family_to
    if {$inst eq "NULL" || $master eq "NULL" || [[$inst getMaster] getName] ne $from || $family_from ne $family_to} {
        puts "eco_vt_apply: cannot swap $name from $from to $to"
        incr wrong
        continue
    }
    $inst swapMaster $master
    incr swaps
}
close $handle
if {$wrong} { exit 1 }
puts "eco_vt_apply: $swaps threshold-voltage swaps made on the routed database"
write_db $build/5_4_eco_vt.odb
