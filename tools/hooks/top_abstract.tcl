# ----------------------------------------------------------------
# top_abstract.tcl
# Macro abstract with detail only near its edges
# ----------------------------------------------------------------

# laypnr's -edge_detail keeps the shapes within 2 um of the outline,
# where the pins are, and closes the inside of each layer, so the
# abstract stays near 2 MB instead of 460 MB.
write_abstract_lef -bloat_factor 0 -edge_detail 2.0 $::abstract_file
