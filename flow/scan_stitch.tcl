source flow/common.tcl
source flow/scan.tcl
load_stage 1_floorplan

# A quick placement gives each flop a place, by which the chains are stitched.
global_placement -density $place_density
scan_stitch $chain_count $ring_chain 10.0

save_stage 2_scan
