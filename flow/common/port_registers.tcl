# Port registers of a clock, shared by the ECO stage's clock changes and the
# fix stage.
#
# Port registers are the registers that a path from an input port ends at
# or a path to an output port starts from, in the mode that the SDC sets.
# A register is a cell with a CLK pin and a Q or QN pin.
proc port_is_register {inst} {
  set names {}
  foreach mterm [[$inst getMaster] getMTerms] {
    lappend names [$mterm getName]
  }
  return [expr {"CLK" in $names && ("Q" in $names || "QN" in $names)}]
}

proc port_registers {clock_name} {
  set registers {}
  # The paths of one search are gone once the next search runs, so each
  # search is read before the next.
  foreach side {from to} {
    if {$side eq "from"} {
      set paths [sta::find_timing_paths -from [get_ports -filter "direction==input"] -path_delay max \
        -group_path_count 1000000 -endpoint_path_count 1]
    } else {
      set paths [sta::find_timing_paths -to [get_ports -filter "direction==output"] -path_delay max \
        -group_path_count 1000000 -endpoint_path_count 1]
    }
    # Any timing query would also end the search's paths: the instances
    # are taken first.
    set insts {}
    foreach path $paths {
      set pin [expr {$side eq "from" ? [$path pin] : [[[$path path] start_path] pin]}]
      if {[$pin is_top_level_port]} continue
      lappend insts [sta::sta_to_db_inst [$pin instance]]
    }
    foreach inst $insts {
      if {![port_is_register $inst]} continue
      set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
      if {[llength $clocks] == 0 || [get_property [lindex $clocks 0] full_name] ne $clock_name} continue
      dict set registers [$inst getName] $inst
    }
  }
  return $registers
}
