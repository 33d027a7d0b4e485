# Procedures of the ECO and fix stages (flow/common/eco.tcl and fix.tcl).
# The caller sets eco_label (the prefix of the stage's log lines), corners
# and block.

if {![info exists eco_label]} {
  set eco_label eco
}

# Prints how long the last step took and starts the next.
proc eco_step {name} {
  global eco_clock eco_label
  set now [clock seconds]
  if {[info exists eco_clock]} {
    puts [format "%s: %s took %d s" $eco_label $eco_clock(step) [expr {$now - $eco_clock(start)}]]
  }
  set eco_clock(step) $name
  set eco_clock(start) $now
}

# Prints setup and TNS in functional mode, hold in functional mode and with
# scan_en free, and the pins over their slew and capacitance limits, one
# corner a line.
proc eco_figures {label} {
  global corners eco_label
  set scan_enable [get_ports scan_en]
  puts "$eco_label: $label"
  puts [format "%s:   %-8s %10s %12s %10s %14s %10s %9s" $eco_label corner setup tns hold "hold (shift)" "slew pins" "cap pins"]
  foreach corner $corners {
    set_case_analysis 0 $scan_enable
    set setup [sta::worst_slack -max -scene $corner]
    set tns [sta::total_negative_slack -max -scene $corner]
    set hold [sta::worst_slack -min -scene $corner]
    set counts {}
    foreach check {-max_slew -max_capacitance} {
      sta::redirect_string_begin
      report_check_types -scenes $corner $check -violators
      lappend counts [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]
    }
    unset_case_analysis $scan_enable
    set shift_hold [sta::worst_slack -min -scene $corner]
    puts [format "%s:   %-8s %10.1f %12.1f %10.1f %14.1f %10d %9d" $eco_label $corner $setup $tns $hold $shift_hold {*}$counts]
  }
}

# Reads one OpenRCX extraction into every corner, as the finish does.
# OpenRCX orders every wire before it extracts, which merges the router's
# segments and drops its patches, and a detailed route on such wires met
# 800,000 violations in its first pass. Each wire is therefore copied first
# and put back once the parasitics are written, and the extraction's own RC
# network is removed from the database.
proc eco_extract {spef} {
  global block corners platform_dir
  set copies {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set copy [odb::dbWire_create $block]
    $copy append $wire
    lappend copies $net $copy
  }

  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef

  foreach {net copy} $copies {
    odb::dbWire_destroy [$net getWire]
    $copy attach $net
    $net setWireOrdered 0
    $net destroyParasitics
  }
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

proc eco_net_connections {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc eco_pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# The master, place and orientation of every cell and the pins of every
# signal net, to find later what a repair changed.
proc eco_state {} {
  global block
  set state {masters {} places {} connections {}}
  foreach inst [$block getInsts] {
    dict set state masters [$inst getName] [[$inst getMaster] getName]
    dict set state places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set state connections [$net getName] [eco_net_connections $net]
  }
  return $state
}

# Legalizes the new and resized cells: every cell that repair left as it was
# is locked meanwhile.
proc eco_legalize {state} {
  global block
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $state masters $name]} continue
    if {[dict get $state masters $name] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# The nets to route again since the state was taken: a net whose pins
# changed, or one of whose cells is new, moved, or resized to a master whose
# pin shapes differ. A change of threshold voltage alone keeps the layout of
# every pin, so those nets keep their wires.
proc eco_changed_nets {state} {
  global block eco_label
  set database [ord::get_db]
  set new_cells 0
  set resized_cells 0
  set moved_cells 0
  set changed_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $state masters $name]} {
      incr new_cells
      lappend changed_cells $inst
      continue
    }
    set master_before [dict get $state masters $name]
    set master [$inst getMaster]
    if {$master_before ne [$master getName]} {
      incr resized_cells
      if {[eco_pin_shapes [$database findMaster $master_before]] ne [eco_pin_shapes $master]} {
        lappend changed_cells $inst
        continue
      }
    }
    if {[dict get $state places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      incr moved_cells
      lappend changed_cells $inst
    }
  }

  set changed_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $state connections $name] ||
        [dict get $state connections $name] ne [eco_net_connections $net]} {
      dict set changed_nets $name $net
    }
  }
  foreach inst $changed_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set changed_nets [$net getName] $net
    }
  }
  puts "$eco_label: $new_cells new cells, $resized_cells resized, $moved_cells moved by legalization"
  puts "$eco_label: [llength $changed_cells] cells with new pin shapes or places, [dict size $changed_nets] nets to route again"
  return $changed_nets
}

# Removes the wires of the nets given and ends the incremental global route
# that a global_route -start_incremental began.
proc eco_end_global_route {changed_nets report} {
  dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  file delete -force $report
  global_route -end_incremental -verbose -congestion_report_file $report
}

# The pins and ports over their slew or capacitance limit, in any corner,
# each as a timing object.
proc eco_violating_pins {} {
  global eco_label
  set names {}
  foreach check {-max_slew -max_capacitance} {
    sta::redirect_string_begin
    report_check_types $check -violators
    set text [sta::redirect_string_end]
    foreach {line name} [regexp -all -inline -line {^(\S+)[ \t].*\(VIOLATED\)$} $text] {
      lappend names $name
    }
  }
  set pins {}
  foreach name [lsort -unique $names] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "$eco_label: the report names $name, which is neither a pin nor a port"
    }
    lappend pins $pin
  }
  return $pins
}

# The nets with a pin over its slew limit in any corner, by name, each as
# the largest ratio of a pin's slew to its limit and the net's timing object.
proc eco_slew_ratios {} {
  global eco_label
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set ratios {}
  foreach {line name limit slew} [regexp -all -inline -line {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)$} $text] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq "" || $limit <= 0} {
      error "$eco_label: the slew report names $name with limit $limit, which this stage cannot judge"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set net_name [get_full_name $net]
    set ratio [expr {$slew / $limit}]
    if {![dict exists $ratios $net_name] || [lindex [dict get $ratios $net_name] 0] < $ratio} {
      dict set ratios $net_name [list $ratio $net]
    }
  }
  if {[dict size $ratios] == 0 && [regexp -line {\(VIOLATED\)$} $text]} {
    error "$eco_label: the slew report has violations in a form that this stage does not read"
  }
  return $ratios
}

# Half the perimeter of the box round a net's pins, in microns.
proc eco_net_span_um {net} {
  global block
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} { lappend xs $x; lappend ys $y }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} { return 0.0 }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / [$block getDbUnitsPerMicron]}]
}

# Repairs a net (a timing object) over the slew limit with repeaters at most a length apart
# that is its span scaled by the square root of 0.8 of the limit over its
# slew (ratio), since a wire's own slew grows with the square of its length.
# The repair reads the current parasitics' source for the new nets.
proc eco_repair_by_span {net ratio} {
  global eco_label
  set name [get_full_name $net]
  set db_net [sta::sta_to_db_net $net]
  if {$db_net eq "NULL" || $db_net eq ""} {
    error "$eco_label: the slew report names net $name, which the database does not hold"
  }
  set span [eco_net_span_um $db_net]
  if {$span <= 0.0} {
    error "$eco_label: net $name is over the slew limit but has no span"
  }
  set length [expr {$span * sqrt(0.8 / $ratio)}]
  puts [format "%s:   %s: slew %.2f times its limit, span %.1f um, repeaters at most %.1f um apart" \
    $eco_label $name $ratio $span $length]
  rsz::repair_net_cmd $net [sta::distance_ui_sta $length] 10 10
}

# The nets of those pins, by name.
proc eco_violating_nets {} {
  set nets {}
  foreach pin [eco_violating_pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set nets [get_full_name $net] $net
    }
  }
  return $nets
}

# The route stage's guides, to put back on the nets that the ECO leaves
# alone: a dict from each signal net's name to its connections (cell,
# master, pin, place and orientation of each, and its ports) and its guides.
proc eco_net_key {net} {
  set connections {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend connections "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[join [$inst getLocation] ,]/[$inst getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend connections "port/[$bterm getName]"
  }
  return [lsort $connections]
}

proc eco_net_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via [$guide getViaLayer]
    lappend guides [list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  return [lsort $guides]
}

proc eco_guides_snapshot {} {
  global block
  set snapshot {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set snapshot [$net getName] [list [eco_net_key $net] [eco_net_guides $net]]
  }
  return $snapshot
}

# Puts the snapshot's guides back on every net whose connections, cells,
# masters and places are those of the snapshot but whose guides are not.
# Returns the count of nets so restored.
proc eco_restore_guides {snapshot} {
  global block
  set tech [[ord::get_db] getTech]
  set restored 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $snapshot $name]} continue
    lassign [dict get $snapshot $name] key guides
    if {[eco_net_key $net] ne $key} continue
    if {[eco_net_guides $net] eq $guides} continue
    $net clearGuides
    foreach guide $guides {
      lassign $guide layer via x1 y1 x2 y2 congested jumper term
      set via_layer [expr {$via eq "" ? "NULL" : [$tech findLayer $via]}]
      set new [odb::dbGuide_create $net [$tech findLayer $layer] $via_layer \
        [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
      if {$jumper} { $new setIsJumper 1 }
      if {$term} { $new setIsConnectedToTerm 1 }
    }
    incr restored
  }
  return $restored
}
