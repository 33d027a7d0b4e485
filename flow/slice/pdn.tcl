source flow/common/libraries.tcl
read_db $::env(BUILD_DIR)/floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The M6 straps are the slice's supply pins, which the top reaches from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# A row piece between two macros that is narrower than the strap pitch can
# miss every M5 strap, which leaves its rails and end caps unconnected. Each
# such gap gets a strap pair of its own in the middle.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core_left [[$block getCoreArea] xMin]
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend edges [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set edges [lsort -integer -index 0 $edges]
foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
  set gap [expr {([lindex $right 0] - [lindex $left 1]) / double($units)}]
  if {$gap > 4.5 && $gap < 9.5} {
    set middle [expr {([lindex $left 1] + [lindex $right 0]) / 2.0 - $core_left}]
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
      -offset [expr {$middle / $units - 0.156}] -number_of_straps 1
  }
}
# A row piece beside a macro ends at the macro's halo, where a regular strap
# pair may stand with no rail under it; the piece's end is then fed along
# its M1 and M2 rails from a pair up to a pitch away. On slice-eco-8 the row
# piece right of the tag table began 4.6 um from its first pair, and the
# macro's clock leaf buffer and hold buffers at its end dropped 0.890% of
# VDD where the rest of the slice stayed under 0.52%. Each end of a row piece
# beside a macro whose nearest regular pair lies more than half a pitch in
# gets a pair of its own 0.3 um from the end. Pieces narrower than 9.5 um
# between two macros have their pair in the middle (above), and none stands
# between macros whose halos meet.
set halo 2.0
set pitch 5.4
set first_offset 0.3
set pair_width 0.312
set core_right [[$block getCoreArea] xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  # right end of the piece on the left, left end of the piece on the right
  foreach {end side} [list [expr {[$box xMin] / double($units) - $halo}] left \
                           [expr {[$box xMax] / double($units) + $halo}] right] {
    set local [expr {$end - $core_left / double($units)}]
    if {$local <= 0 || $end >= $core_right / double($units)} continue
    # the gap to the next macro on that side, or to the core's edge
    if {$side eq "right"} {
      set gap [expr {($core_right - [$box xMax]) / double($units) + $halo}]
    } else {
      set gap [expr {([$box xMin] - $core_left) / double($units) + $halo}]
    }
    foreach other $edges {
      lassign $other other_left other_right
      if {$side eq "right" && $other_left >= [$box xMax]} {
        set gap [expr {min($gap, ($other_left - [$box xMax]) / double($units))}]
      }
      if {$side eq "left" && $other_right <= [$box xMin]} {
        set gap [expr {min($gap, ([$box xMin] - $other_right) / double($units))}]
      }
    }
    if {$gap < 9.5} continue
    if {$side eq "right"} {
      set next [expr {$first_offset + ceil(($local - $first_offset) / $pitch) * $pitch}]
      set inside [expr {$next - $local}]
      set offset [expr {$local + 0.3}]
    } else {
      set next [expr {$first_offset + floor(($local - $pair_width - $first_offset) / $pitch) * $pitch}]
      set inside [expr {$local - $pair_width - $next}]
      set offset [expr {$local - 0.3 - $pair_width}]
    }
    if {$inside > $pitch / 2.0} {
      puts [format "pdn: %s of %s: first pair %.2f um in, a pair added at %.3f um" \
        $side [$inst getName] $inside $offset]
      add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch \
        -offset $offset -number_of_straps 1
    }
  }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# macros
# Their supply runs on M4 across the whole macro, so the M5 straps drop onto it.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells $tech::macros -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(BUILD_DIR)/pdn.odb
