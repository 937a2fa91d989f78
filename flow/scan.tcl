# ============================================================================
# scan.tcl    swap flops for their scan twins
# ============================================================================
source flow/load.tcl
load_stage $build/2_2_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { error "scan: scan_en drives no net" }

# SDFH and SDFL share pins and drive with DFFHQN and DFFLQN and add SE and
# SI. swapMaster refuses a master with more pins, so each flop is rebuilt
# under its own name and reconnected.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|SL|R)$} $name -> edge drive flavour]} {
        if {[regexp {^(DFF|SDF|DHL|DLL)} $name]} { lappend kept "[$inst getName] $name" }
        continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
global_connect

# Flops left without a twin stay out of the chains: reset synchronizers only
set handle [open $reports/scan_swap.rpt w]
puts $handle "scan flops: $swapped"
puts $handle "flops kept: [llength $kept]"
foreach entry $kept { puts $handle "  $entry" }
close $handle
puts "scan: $swapped flops swapped, [llength $kept] kept"

# Clock gates must take their test enable from logic, never a constant
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL"} { error "scan: clock gate [$inst getName] has no test enable" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            error "scan: clock gate [$inst getName] has its test enable tied"
        }
    }
}

write_db $build/2_3_scan.odb
