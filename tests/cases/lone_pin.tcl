# ============================================================================
# lone_pin.tcl    failing case of check_lone_pins.tcl
# ============================================================================
# Disconnects the only load of one buffer's output net in the global
# placement checkpoint (CASE_INPUT), as a clock move that leaves a trim
# buffer behind does; check_lone_pins must then fail on that buffer.
source flow/settings.tcl
set input [expr {[info exists ::env(CASE_INPUT)] ? $::env(CASE_INPUT) : "$build/3_1_place_global.odb"}]
read_db $input
set block [ord::get_db_block]
set broken ""
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 2} continue
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} { $iterm disconnect }
    }
    set broken [$inst getName]
    break
}
if {$broken eq ""} { error "lone_pin: no buffer with a single load in $input" }
puts "lone_pin: the load of $broken/Y disconnected"
write_db $::env(CASE_ODB)
