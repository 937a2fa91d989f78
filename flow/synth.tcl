# ============================================================================
# synth.tcl    Yosys synthesis of bir_slice to ASAP7 cells
# ============================================================================
yosys -import
source flow/settings.tcl
set json_args {}
if {[info exists ::env(DESIGN_JSON)] && $::env(DESIGN_JSON) ne ""} { set json_args [list --json $::env(DESIGN_JSON)] }
eval [exec python3 flow/design_files.py $variant {*}$json_args]
file mkdir $reports

# Libraries
set map_libs [corner_libs SS $synth_vt]
set lib_args {}
foreach lib $map_libs { lappend lib_args -liberty $lib }
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }

foreach lib [concat $map_libs [corner_libs SS R] [list $macro_lib]] {
    read_liberty -lib -ignore_miss_func $lib
}

# Elaboration
set slang_args [list --top $design_top --keep-hierarchy --ignore-assertions -D SYNTHESIS]
foreach define $rtl_defines { lappend slang_args -D $define }
foreach dir $rtl_includes { lappend slang_args -I $dir }
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design_top

# Unpacked arrays become one register per word and bit, named as the RTL
# names them. Left to synth, memory_share widens an array's words into one
# word whose bits lose the word index, and sign-off's rtl check then found
# no partner for 1,211 registers of R08 (slot_state, slot_after, owed,
# host_after_last and others).
yosys proc
memory -nowiden

# Generic synthesis, hierarchy kept for the unit report
synth -top $design_top -noabc
yosys rename -wire -suffix _reg t:*DFF*
opt -purge

# Flops
dfflibmap -liberty $synth_flop_lib {*}$dont_use_args
opt

# Logic; no adder map, so ABC builds adders from gates for speed
setundef -zero
set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load"
close $handle
abc -script $abc_script {*}$lib_args {*}$dont_use_args -constr $constraints -D 1000

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_hi -locell {*}$tie_lo

# Cells by unit, before flattening
set stat_args $lib_args
foreach lib [concat [corner_libs SS R] [list $macro_lib]] { lappend stat_args -liberty $lib }
tee -q -o $reports/synth_modules.json stat -json {*}$stat_args
exec python3 flow/unit_report.py $reports/synth_modules.json $reports/synth_units.rpt \
    $reports/synth_summary.json $reports/sync_instances.txt >@ stdout

flatten
opt_clean -purge
tee -q -o $reports/synth_stat.txt stat {*}$stat_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
