# ============================================================================
# lone_pin.tcl    failing case of check_lone_pins.tcl
# ============================================================================
# Disconnects every load of one cell output's net in the global placement
# checkpoint (CASE_INPUT), as a clock move that leaves a trim buffer behind
# does; check_lone_pins must then fail on that output.
source flow/settings.tcl
set input [expr {[info exists ::env(CASE_INPUT)] ? $::env(CASE_INPUT) : "$build/3_1_place_global.odb"}]
read_db $input
set block [ord::get_db_block]
set broken ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal]} continue
        set net [$output getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] < 2} continue
        foreach iterm [$net getITerms] {
            if {$iterm ne $output} { $iterm disconnect }
        }
        set broken "[$inst getName]/[[$output getMTerm] getName]"
        break
    }
    if {$broken ne ""} break
}
if {$broken eq ""} { error "lone_pin: no cell output with a load in $input" }
puts "lone_pin: the loads of $broken disconnected"
write_db $::env(CASE_ODB)
