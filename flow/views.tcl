# ============================================================================
# views.tcl    hand-off timing view of one corner
# ============================================================================
# One session a corner (VIEW_CORNER = SS, TT or FF). With several corners
# loaded, the fast view takes the slow clock-to-output and hides hold at the
# top. The SDC is read without its driving cells, because the view would
# otherwise count the clock port's driver into every arc.
source flow/settings.tcl
source flow/outline.tcl
set_thread_count $threads
set corner $::env(VIEW_CORNER)
set views $build/views

suppress_message STA 1212
foreach lib [concat [corner_libs $corner {L SL R}] [list $macro_lib]] {
    read_liberty $lib
}
read_db $build/6_final.odb
source $platform_dir/setRC.tcl
read_spef $build/6_final.spef

set ::clock_tree_built 1
set sdc [read [open constraints/bir_slice_func.sdc]]
regsub -all -line {^set_driving_cell .*$} $sdc {} sdc
set handle [open $views/bir_slice_func_nodrive.sdc w]
puts -nonewline $handle $sdc
close $handle
read_sdc $views/bir_slice_func_nodrive.sdc
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name bir_slice_$corner -cell_name bir_slice $views/bir_slice_$corner.lib
if {$corner eq "TT"} {
    write_abstract_lef -bloat_occupied_layers $views/bir_slice.lef
}
