proc fail {message} {
  puts stderr "slack correlation: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

proc need {file} {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}

# endpoint and slack in ps, one a line
proc write_slacks {file slacks} {
  set channel [open $file w]
  dict for {endpoint slack} $slacks {
    puts $channel "$endpoint\t$slack"
  }
  close $channel
}

proc read_slacks {file} {
  need $file
  set slacks [dict create]
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {![regexp {^(\S+)\t(\S+)$} $line -> endpoint slack] || ![string is double -strict $slack]} {
      fail "cannot read line '$line' of $file"
    }
    dict set slacks $endpoint $slack
  }
  close $channel
  if {[dict size $slacks] == 0} {
    fail "$file holds no endpoints"
  }
  return $slacks
}

# Unconstrained or untimed pins report a slack of about 1e30, which counts as
# missing.
proc pin_slack {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return ""
  }
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return ""
  }
  return $slack
}

set level [setting LEVEL]
set stage [setting STAGE]
if {$level ni {isu_slice isu_top} || $stage ni {place cts final compare}} {
  fail "LEVEL $level and STAGE $stage, expected isu_slice or isu_top and place, cts, final or compare"
}
set inputs [setting INPUT_DIR build/$level]
set out [setting OUT_DIR build/slack_correlation/$level]
set margins [setting MARGINS build/tech/margins.tcl]
set endpoint_count [setting ENDPOINTS 200]
set limit_ps [setting LIMIT_PS 25]
set sdc constraints/${level}_func.sdc
file mkdir $out

# timing at the stage
# Each stage is timed as the flow has it then: placement on the slow corner
# alone with ideal clocks and placement parasitics, the tree with propagated
# clocks and the flow's clock wire estimate, and the routed layout from its
# extraction. Scan enable is held at 0, as in functional sign-off.
if {$stage in {place cts final}} {
  set database $inputs/$stage.odb
  need $database
  need $sdc
  set ::env(FLOW_HOME) [setting FLOW_HOME]
  set ::env(THREADS) [setting THREADS 4]
  if {$stage eq "place"} {
    source flow/common/libraries.tcl
    if {$level eq "isu_top"} {
      set slice_dir [setting SLICE_DIR build/isu_slice]
      need $slice_dir/isu_slice.lef
      need $slice_dir/isu_slice.lib
      read_lef $slice_dir/isu_slice.lef
      read_liberty $slice_dir/isu_slice.lib
    }
  } else {
    set corners {slow}
    if {$level eq "isu_top"} {
      set ::env(SLICE_VIEWS) [setting SLICE_VIEWS build/isu_slice/views]
      need $::env(SLICE_VIEWS)/isu_slice_slow.lib
      source flow/top/corners.tcl
    } else {
      source flow/slice/corners.tcl
    }
  }
  read_db $database
  source $tech_dir/rc.tcl

  # parasitics and clocks of the stage
  # After the tree, the constraints are read first with ideal clocks and
  # again once the clock nets have their estimate, as the flow's own tree
  # stage does, so the port delays count from the same mean arrival.
  switch $stage {
    place {
      read_sdc $sdc
      estimate_parasitics -placement
    }
    cts {
      set_wire_rc -clock -layer M5
      read_sdc $sdc
      estimate_parasitics -placement
      set ::clock_tree_built 1
      read_sdc $sdc
      set_propagated_clock [all_clocks]
      estimate_parasitics -placement
    }
    final {
      need $inputs/final.spef
      read_spef $inputs/final.spef
      set ::clock_tree_built 1
      read_sdc $sdc
      set_propagated_clock [all_clocks]
    }
  }

  # worst endpoints at the stage
  if {$stage ne "final"} {
    # Names are taken first, because a slack query can start a new search
    # and free the path ends.
    set names {}
    foreach end [find_timing_paths -path_delay max -group_path_count $endpoint_count \
        -endpoint_path_count 1 -sort_by_slack] {
      lappend names [get_full_name [get_property $end endpoint]]
    }
    set slacks [dict create]
    foreach name $names {
      if {[dict size $slacks] == $endpoint_count} break
      set slack [pin_slack $name]
      if {$slack eq ""} {
        fail "$stage: no slack at $name"
      }
      dict set slacks $name $slack
    }
    if {[dict size $slacks] < $endpoint_count} {
      fail "$stage: [dict size $slacks] timed endpoints, expected $endpoint_count"
    }
    write_slacks $out/$stage.tsv $slacks
    puts [format "%s %s: %d endpoints, worst %.1f ps" $level $stage [dict size $slacks] \
      [tcl::mathfunc::min {*}[dict values $slacks]]]
    exit 0
  }

  # the same endpoints after routing
  set slacks [dict create]
  set missing {}
  foreach earlier {place cts} {
    foreach name [dict keys [read_slacks $out/$earlier.tsv]] {
      if {[dict exists $slacks $name] || $name in $missing} continue
      set slack [pin_slack $name]
      if {$slack eq ""} {
        lappend missing $name
      } else {
        dict set slacks $name $slack
      }
    }
  }
  write_slacks $out/final.tsv $slacks
  puts [format "%s final: %d endpoints timed, %d missing" $level [dict size $slacks] [llength $missing]]
}

# optimism against the routed slack
source $margins
set final [read_slacks $out/final.tsv]
set report ""
set failures {}
foreach {earlier margin_key} {place placement cts cts} {
  set margin [dict get $tech::setup_margin_ps $margin_key]
  set slacks [read_slacks $out/$earlier.tsv]
  set rows {}
  set missing {}
  dict for {name slack} $slacks {
    if {![dict exists $final $name]} {
      lappend missing $name
      continue
    }
    set routed [dict get $final $name]
    lappend rows [list [expr {($slack - $margin) - $routed}] $slack $routed $name]
  }
  set rows [lsort -real -decreasing -index 0 $rows]
  set over 0
  foreach row $rows {
    if {[lindex $row 0] > $limit_ps} {
      incr over
    }
  }
  set worst [expr {[llength $rows] ? [lindex $rows 0 0] : 0.0}]
  set line [format "%s %s: margin %s ps, %d endpoints compared, %d missing, worst optimism %.1f ps, %d over %s ps" \
    $level $earlier $margin [llength $rows] [llength $missing] $worst $over $limit_ps]
  append report "$line\n\n"
  append report [format "%10s %10s %10s  %s\n" optimism $earlier final endpoint]
  foreach row [lrange $rows 0 9] {
    append report [format "%10.1f %10.1f %10.1f  %s\n" {*}$row]
  }
  if {[llength $missing] > 0} {
    append report "\nnot found after routing:\n"
    foreach name $missing {
      append report "  $name\n"
    }
  }
  append report "\n"

  if {[llength $missing] * 10 > [dict size $slacks]} {
    lappend failures "$earlier: [llength $missing] of [dict size $slacks] endpoints not found after routing"
  }
  if {[llength $rows] == 0} {
    lappend failures "$earlier: no endpoint to compare"
  } elseif {$worst > $limit_ps} {
    lappend failures [format "%s: %d endpoints over %s ps optimistic, worst %.1f ps" $earlier $over $limit_ps $worst]
  }
}
set channel [open $out/correlation.rpt w]
puts -nonewline $channel $report
close $channel
puts -nonewline $report

if {[llength $failures] > 0} {
  fail "$level: [join $failures {; }]"
}
