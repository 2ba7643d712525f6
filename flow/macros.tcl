set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]

proc snap {value step} { expr {$step * floor($value / $step + 1e-9)} }

proc place_sram {inst x y orientation} {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# QUEUE SRAMS, NW CORNER

# Two rows of four. Each pair faces its pin edges (MY on the left, R0 on the right) across one channel, and
# pairs stand back to back. The band to the west holds the primitive output registers and must stay at least
# 14 um wide so that its rows get taps; the band to the north holds the setup input registers.
set queue [insts_of fakeregfile_128x64]
set queue_width 8.36
set queue_height 33.6
set west_band 14.04
set north_band 8.64
set channel 14.04
set back_gap [expr {2 * $macro_halo}]
set row_gap 4.32

set columns {}
set x [expr {$core_left + $west_band}]
foreach {orientation after} [list MY $channel R0 $back_gap MY $channel R0 0] {
    set x [snap $x $site_width]
    lappend columns [list $x $orientation]
    set x [expr {$x + $queue_width + $after}]
}
set queue_east $x
set top_row [snap [expr {$core_top - $north_band - $queue_height}] $macro_grid_y]
set bottom_row [snap [expr {$top_row - $row_gap - $queue_height}] $macro_grid_y]

foreach inst $queue index {0 1 2 3 4 5 6 7} {
    lassign [lindex $columns [expr {$index % 4}]] x orientation
    set y [expr {$index < 4 ? $top_row : $bottom_row}]
    place_sram $inst $x $y $orientation
}

# STAGING SRAMS, SOUTH-EAST CORNER

# Both face west: SRAM 0 towards the logic, SRAM 1 into the channel behind SRAM 0. Only SRAM 1's wires then
# cross SRAM 0, where M6 is the only horizontal layer; with the pins facing each other both SRAMs' wires
# and their hold buffers crossed it and overflowed its west edge. The band below holds the hub port
# registers. The pair stands against the core's east edge. The dispatch lane from the loop region then runs
# east under the queue block on every layer and turns north to its pins above the pair before it reaches it.
set staging [insts_of fakeram_256x64]
set staging_width 16.72
set staging_height 42.0
set south_band 6.48
set y [snap [expr {$core_bottom + $south_band}] $macro_grid_y]
set staging_top [expr {$y + $staging_height}]
set staging_east [snap [expr {$core_right - $staging_width}] $site_width]
set staging_west [snap [expr {$staging_east - $channel - $staging_width}] $site_width]
place_sram [lindex $staging 0] $staging_west $y R0
place_sram [lindex $staging 1] $staging_east $y R0

# CHANNEL BLOCKAGES

# Soft blockages keep global placement out of the pin channels, which are left to the SRAM nets and
# their hold buffers; legalization and repair may still use them. Below the queue block they reach three
# grid steps (24 rows) further, so that the wires leaving a channel's lower mouth turn west or east clear of
# the cells under it.
set mouth [expr {3 * $macro_grid_y}]
foreach {left right} [list 0 1 2 3] {
    set x1 [expr {[lindex $columns $left 0] + $queue_width + $macro_halo}]
    set x2 [expr {[lindex $columns $right 0] - $macro_halo}]
    create_blockage -region [list $x1 [expr {$bottom_row - $mouth}] $x2 [expr {$top_row + $queue_height}]] -soft
}
set x1 [expr {[microns [[[lindex $staging 0] getBBox] xMax]] + $macro_halo}]
set x2 [expr {[microns [[[lindex $staging 1] getBBox] xMin]] - $macro_halo}]
create_blockage -region [list $x1 $y $x2 $staging_top] -soft

puts [format "macros: queue block %.2f to %.2f um wide, rows at %.2f and %.2f; staging %.2f to %.2f um wide at %.2f" \
    [lindex $columns 0 0] $queue_east $top_row $bottom_row $staging_west [expr {$staging_east + $staging_width}] $y]
