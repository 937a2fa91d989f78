# ============================================================================
# outline.tcl    frozen block outline, shared by both revisions
# ============================================================================
# From the first base synthesis at 44% (make outline prints the derivation).
set die_width    250.722
set die_height   167.940
set core_margin  1.080
