# ============================================================================
# outline.tcl    frozen block outline, shared by both revisions
# ============================================================================
# From the base synthesis of the frozen RTL at 44% and 1.5:1 (make outline
# prints the derivation): 12,887.4 um2 of standard cells in 94,048 cells.
set die_width    251.856
set die_height   168.750
set core_margin  1.080
