# ============================================================================
# sram_clock_off_tree.tcl    bad case: one SRAM clocked from the root
# ============================================================================
# check_clocks must fail this copy: the first SRAM of bank 5 is moved
# from its bank's branch to the clock port's net, ahead of every buffer.
source flow/settings.tcl
read_db $build/4_cts.odb
set block [ord::get_db_block]

set moved 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match {g_bank\[5\]*} $name] && [[$inst getMaster] getName] eq $macro_master} {
        set iterm [$inst findITerm clk]
        $iterm disconnect
        $iterm connect [[$block findBTerm core_clk] getNet]
        set moved 1
        break
    }
}
if {!$moved} { error "sram_clock_off_tree: no SRAM found in bank 5" }

file mkdir build/flow/tests
write_db build/flow/tests/sram_clock_off_tree.odb
