source flow/common/libraries.tcl
source flow/common/scan.tcl
read_lef $::env(SLICE_DIR)/isu_slice.lef
read_liberty $::env(SLICE_DIR)/isu_slice.lib

read_verilog $::env(NETLIST)
link_design isu_top
source $tech_dir/rc.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# outline
# Six slices stand in the left column and two under the notch, all with their
# long side along x. The notch is the upper right quarter of the box, and its
# left edge stands one spine width right of the column.
set slice_master [[ord::get_db] findMaster isu_slice]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]
set media_strip 8.0
# The slice pitch (slice and channel) is kept a multiple of 0.192 um, the
# common pitch of the M4 and M6 tracks, so that every slice's pins stay on
# the top's tracks. With 12 um channels the router found no access point for
# the M4 clock pins of the five slices that stood off the M4 grid (DRT-0073).
set track_pitch 0.192
set channel [expr {floor(($slice_height + 12.0) / $track_pitch) * $track_pitch - $slice_height}]
set spine 50.0
set pin_band 2.16
set edge_margin 0.54

set notch_x [expr {$media_strip + $slice_width + $spine}]
set width [expr {2 * $notch_x}]
set height [expr {6 * $slice_height + 5 * $channel}]
set notch_y [expr {$height / 2.0}]
puts [format "floorplan: box %.2f x %.2f um, notch from (%.2f, %.2f)" $width $height $notch_x $notch_y]

set die [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
set core [list $pin_band $edge_margin \
  [expr {$width - $pin_band}] $edge_margin \
  [expr {$width - $pin_band}] [expr {$notch_y - $pin_band}] \
  [expr {$notch_x - $pin_band}] [expr {$notch_y - $pin_band}] \
  [expr {$notch_x - $pin_band}] [expr {$height - $edge_margin}] \
  $pin_band [expr {$height - $edge_margin}]]
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal [join [dict get $tech::signal_layers isu_top] -] \
  -clock [join [dict get $tech::clock_layers isu_top] -]

# notch
# Routing grids cover the outline's bounding box, so the notch is closed on
# every routing layer. It has no rows, so no cell is placed there. A placement
# blockage over it made the timed placement stall at 78% overflow.
set notch [list [expr {round($notch_x * $units)}] [expr {round($notch_y * $units)}] \
  [expr {round($width * $units)}] [expr {round($height * $units)}]]
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$notch
  }
}

# slices
# Slices 0 to 5 face their media ports to the left edge, 0 at the top. Slices
# 6 and 7 are mirrored to face the right edge, 6 at the bottom.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "isu_slice"} continue
  regexp {u_slice(\d+)$} [$inst getName] -> index
  if {$index < 6} {
    set x $media_strip
    set y [expr {$height - ($index + 1) * $slice_height - $index * $channel}]
    set orientation R0
  } else {
    set x [expr {$width - $media_strip - $slice_width}]
    set y [expr {($index - 6) * ($slice_height + $channel)}]
    set orientation MY
  }
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus FIRM
}

# pins
source flow/top/pins.tcl

# scan flops
scan_swap scan_en

# taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2.0 \
  -halo_width_y 2.0

report_design_area
write_db $::env(BUILD_DIR)/floorplan.odb
