# ============================================================================
# cts.tcl    clock trees of both clocks
# ============================================================================
source flow/late.tcl
load_late_stage $build/3_2_place.odb
read_sdc constraints/bir_slice_func.sdc
set block [ord::get_db_block]

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_global_routing_layer_adjustment $min_route_layer-$max_route_layer 0.25
set_dont_use $dont_use

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder would give the macros a tree of their own, balanced apart
# from the registers. They are hung on their bank's branch after the tree.
set sram_clock_net {}
foreach inst [macros] {
    set iterm [$inst findITerm clk]
    dict set sram_clock_net [$inst getName] [[$iterm getNet] getName]
    $iterm disconnect
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -macro_clustering_size $clock_gate_cluster_size -macro_clustering_max_diameter $clock_gate_cluster_diameter \
    -repair_clock_nets
source flow/clock_wires.tcl
clock_split_long_nets cts
set_placement_padding -global -left 1 -right 1
detailed_placement

write_db $build/4_1_cts_tree.odb
