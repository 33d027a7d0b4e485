source flow/common/libraries.tcl
source flow/common/scan.tcl

read_verilog $::env(NETLIST)
link_design isu_slice
source $tech_dir/rc.tcl
set block [ord::get_db_block]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    puts stderr "floorplan: [llength $found] macros match $pattern, expected one"
    exit 1
  }
  return [lindex $found 0]
}

# size
# The height is fixed by the column of six slices in the top. The width gives
# the planned utilization for the finished slice. Port buffers, repair, the
# clock tree and hold buffers grew the cells by 32% from synthesis to the
# tree on the first outline, so the scan netlist is sized up by 35%.
set cell_area 0.0
set macro_area 0.0
set registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match DFFHQN* [$master getName]]} {
    incr registers
  }
}
set scan_area [expr {$registers * (0.3645 - 0.2916)}]
set placement_growth 0.35
set utilization 0.54
set placed_area [expr {($cell_area + $scan_area) * (1.0 + $placement_growth) + $macro_area}]

set site_width 0.054
set row_height 0.27
set height 80.0
set pin_band 2.16
set edge_margin 0.54
set rows [expr {int(($height - 2 * $edge_margin) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set estimate_width [expr {$placed_area / $utilization / $core_height}]

# frozen outline
# The outline is frozen, so the top's floorplan holds through later RTL
# changes. The estimate must stay within one point of the target. The target
# is the finished slice's: the core of 4,756 sites placed the slice at 52%
# and finished it at 56.0% (slice-fix-2), the tree, the ECO and the fix
# stages adding 866 um2 of clock, hold and repair cells. The core is
# therefore 4,905 sites wide, which places the same cells at 50% and, with
# the same growth, finishes the slice at 54.3%.
set core_width [expr {4905 * $site_width}]
set estimate [expr {$placed_area / ($core_width * $core_height)}]
puts [format "floorplan: %.1f%% of the frozen core estimated, %.2f um wide at %.0f%%" \
  [expr {100.0 * $estimate}] $estimate_width [expr {100.0 * $utilization}]]
if {abs($estimate - $utilization) > 0.01} {
  puts stderr "floorplan: the estimate leaves the frozen outline more than one point off $utilization"
  exit 1
}
set width [expr {$core_width + 2 * $pin_band}]
puts [format "floorplan: cells %.0f um2, scan %.0f um2, macros %.0f um2, die %.2f x %.2f um" \
  $cell_area $scan_area $macro_area $width $height]

initialize_floorplan \
  -die_area [list 0 0 $width $height] \
  -core_area [list $pin_band $edge_margin [expr {$width - $pin_band}] [expr {$edge_margin + $core_height}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal [join [dict get $tech::signal_layers isu_slice] -] \
  -clock [join [dict get $tech::clock_layers isu_slice] -]

# macro row
# Media port on the left edge, top port on the right. Each buffer pair faces
# its pins into one channel and sits at its own end: the write buffer at the
# media end, the completion buffer at the top end. The queue stands in the
# middle column beside the write buffer's back, facing its pins out to the
# write buffer, which its reads feed, and the rest of the column holds the
# age matrix. The tag table is written from the top port and read out to it,
# so it stands behind the completion buffer facing the top end.
#
# The row stands in the middle of the core height, not on its lower edge.
# Over a macro only M6 runs horizontally, so the data buses that end on macro
# pins climb over a macro corner to reach M2 and M4. With the row on the
# lower edge every such jog and every channel's pin escape went through the
# upper corners and channel mouths, which held 600 of the 966 tracks of
# overflow in slice-route-7. Centred, each corner and mouth has a twin below.
set write_low [find_macro *write_buffer_low*]
set write_high [find_macro *write_buffer_high*]
set completion_low [find_macro *completion*buffer_low*]
set completion_high [find_macro *completion*buffer_high*]
set queue [find_macro *u_queue*]
set tag_table [find_macro *tag_table*]

set ram_width 33.25
set regfile_width 8.36
set write_channel 14.0
set completion_channel 14.0
set regfile_gap 7.0
set tag_gap 2.0
set media_end 11.0
set top_end 12.0
set matrix_width [expr {$core_width - $media_end - $top_end - 4 * $ram_width \
  - $write_channel - $completion_channel \
  - 2 * $regfile_width - $regfile_gap - $tag_gap}]
if {$matrix_width < 20.0} {
  puts stderr "floorplan: [format %.2f $matrix_width] um of middle column, under 20 um"
  exit 1
}
puts [format "floorplan: %.2f um of middle column beside the queue" $matrix_width]

# The 64x256 macros stand 56 rows above the core's lower edge and the
# register files 96, near the middle of the height. place_macro then moves
# each origin onto the M4 track grid, so the pins are on track.
set ram_y [expr {$edge_margin + 56 * $row_height}]
set regfile_y [expr {$edge_margin + 96 * $row_height}]

set x [expr {$pin_band + $media_end}]
foreach {inst orientation width gap y} [list \
    $write_low MY $ram_width $write_channel $ram_y \
    $write_high R0 $ram_width $regfile_gap $ram_y \
    $queue R0 $regfile_width $matrix_width $regfile_y \
    $completion_low MY $ram_width $completion_channel $ram_y \
    $completion_high R0 $ram_width $tag_gap $ram_y \
    $tag_table MY $regfile_width 0.0 $regfile_y] {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set x [expr {$x + $width + $gap}]
}

# scan flops
scan_swap scan_en

# pins
source flow/slice/pins.tcl

# taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2.0 \
  -halo_width_y 2.0

report_design_area
write_db $::env(BUILD_DIR)/floorplan.odb
