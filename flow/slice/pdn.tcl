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
