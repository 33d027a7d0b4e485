set platform_dir $::env(PLATFORM_DIR)
set level $::env(LEVEL)

# libraries at ss
foreach flavor {L R SL} {
  foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${flavor}VT_SS_nldm_2*] {
    read_liberty $file
  }
}
foreach macro {fakeram7_64x256 fakeregfile_64x64} {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(SDC)

# size
set cells 0
set area 0.0
set flops 0
set slvt 0
set macros 0
set black_boxes 0
foreach instance [get_cells -hierarchical *] {
  set lib_cell [get_lib_cells -quiet [get_property $instance ref_name]]
  if {$lib_cell eq ""} {
    incr black_boxes
    continue
  }
  set name [get_name $lib_cell]
  if {[string match fake* $name]} {
    incr macros
    continue
  }
  incr cells
  set area [expr {$area + [get_property $lib_cell area]}]
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[string match DFF* $name] || [string match SDF* $name]} {
    incr flops
  }
}
puts [format "cells %d\narea_um2 %.1f\nflops %d\nslvt_pct %.1f\nmacros %d\nblack_boxes %d" \
  $cells $area $flops [expr {100.0 * $slvt / max($cells, 1)}] $macros $black_boxes]

# timing without wires
report_tns -digits 1
report_wns -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
check_setup -verbose
