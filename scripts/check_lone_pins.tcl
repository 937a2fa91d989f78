# ============================================================================
# check_lone_pins.tcl    no signal net with a single pin
# ============================================================================
# Reads one database (CHECK_ODB, by default the global route's) and fails if
# a signal net has one instance pin and nothing else: a driver without a
# load, which stops the detailed router if the net has guides (DRT-0222),
# or an input without a driver. The global-route stage makes the same test
# before it writes its database.
source flow/settings.tcl
source flow/eco_common.tcl
set db [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build/5_1_route_global.odb"}]
if {![file exists $db]} {
    puts "check_lone_pins: $db not found"
    exit 1
}
read_db $db
set lone [lone_pin_nets]
if {[llength $lone]} {
    puts "check_lone_pins: FAIL, [llength $lone] nets with a single pin in $db:"
    foreach line $lone { puts "  $line" }
    exit 1
}
puts "check_lone_pins: PASS, no signal net with a single pin in $db"
