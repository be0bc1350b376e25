# Scan chains and spare cells after global placement

# Stitch the chains before the spares exist, because stitching takes every
# sg13g2_sdf* flip-flop of the level, and the spare flip-flops stay off the chains
source flow/scan_stitch.tcl
source flow/spare_cells.tcl
