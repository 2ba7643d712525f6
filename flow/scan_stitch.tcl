source flow/common.tcl
source flow/scan.tcl
load_stage 1_floorplan

# A quick placement gives each flop a place, by which the chains are stitched. The spares are placed first, so
# that their flops join the chains and the full placement that follows places the design around them.
global_placement -density $place_density
source flow/spares.tcl
scan_stitch $chain_count $ring_chain 10.0

save_stage 2_scan
