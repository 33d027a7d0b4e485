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
proc pin_slack {name {delay max}} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return ""
  }
  set slack [get_property $pin slack_$delay]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return ""
  }
  return $slack
}

set level [setting LEVEL]
set stage [setting STAGE]
set stages {place cts global_route final}
if {$level ni {isu_slice isu_top} || $stage ni [concat $stages compare]} {
  fail "LEVEL $level and STAGE $stage, expected isu_slice or isu_top and [join $stages {, }] or compare"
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
# clocks and the flow's clock wire estimate, global route from its routes,
# and the routed layout from its extraction. Scan enable is held at 0, as in
# functional sign-off. The top times its slices as its own stages do: through
# the abstract of the placed slice at placement, the views of the slice's
# global route up to global route, and those of the finished slice after.
if {$stage in $stages} {
  set database $inputs/$stage.odb
  need $database
  need $sdc
  need $margins
  set ::env(FLOW_HOME) [setting FLOW_HOME]
  set ::env(THREADS) [setting THREADS 4]
  if {$level eq "isu_top"} {
    set slice_dir [setting SLICE_DIR build/isu_slice]
  }
  if {$stage eq "place"} {
    source flow/common/libraries.tcl
    if {$level eq "isu_top"} {
      need $slice_dir/isu_slice.lef
      need $slice_dir/isu_slice.lib
      read_lef $slice_dir/isu_slice.lef
      read_liberty $slice_dir/isu_slice.lib
    }
  } else {
    set corners {slow fast}
    if {$level eq "isu_top"} {
      set ::env(SLICE_VIEWS) $slice_dir/[expr {$stage eq "final" ? "views" : "route_views"}]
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
    global_route {
      set ::clock_tree_built 1
      read_sdc $sdc
      set_propagated_clock [all_clocks]
      estimate_parasitics -global_routing
    }
    final {
      need $inputs/final.spef
      foreach corner $corners {
        read_spef -corner $corner $inputs/final.spef
      }
      set ::clock_tree_built 1
      read_sdc $sdc
      set_propagated_clock [all_clocks]
    }
  }

  # worst endpoints at the stage
  # Setup is taken at every stage and hold from the tree on, since placement
  # has ideal clocks and no hold repair.
  set checks {max}
  if {$stage ne "place"} {
    lappend checks min
  }
  if {$stage ne "final"} {
    foreach delay $checks {
      # Names are taken first, because a slack query can start a new search
      # and free the path ends.
      set names {}
      foreach end [find_timing_paths -path_delay $delay -group_path_count $endpoint_count \
          -endpoint_path_count 1 -sort_by_slack] {
        lappend names [get_full_name [get_property $end endpoint]]
      }
      set slacks [dict create]
      foreach name $names {
        if {[dict size $slacks] == $endpoint_count} break
        set slack [pin_slack $name $delay]
        if {$slack eq ""} {
          fail "$stage: no $delay slack at $name"
        }
        dict set slacks $name $slack
      }
      if {[dict size $slacks] < $endpoint_count} {
        fail "$stage: [dict size $slacks] endpoints timed for $delay delay, expected $endpoint_count"
      }
      write_slacks $out/$stage.$delay.tsv $slacks
      puts [format "%s %s: %d endpoints, worst %s slack %.1f ps" $level $stage [dict size $slacks] \
        [dict get {max setup min hold} $delay] [tcl::mathfunc::min {*}[dict values $slacks]]]
    }
    exit 0
  }

  # the same endpoints after routing
  foreach delay $checks earliers {{place cts global_route} {cts global_route}} {
    set slacks [dict create]
    set missing {}
    foreach earlier $earliers {
      foreach name [dict keys [read_slacks $out/$earlier.$delay.tsv]] {
        if {[dict exists $slacks $name] || $name in $missing} continue
        set slack [pin_slack $name $delay]
        if {$slack eq ""} {
          lappend missing $name
        } else {
          dict set slacks $name $slack
        }
      }
    }
    write_slacks $out/final.$delay.tsv $slacks
    puts [format "%s final: %d endpoints timed for %s, %d missing" $level [dict size $slacks] \
      [dict get {max setup min hold} $delay] [llength $missing]]
  }
}

# optimism against the routed slack
source $margins
set report ""
set failures {}
foreach {delay earlier margin_key} {
  max place placement max cts cts max global_route global_route
  min cts cts min global_route global_route
} {
  set check [dict get {max setup min hold} $delay]
  set final [read_slacks $out/final.$delay.tsv]
  set margin [dict get [set tech::${check}_margin_ps] $margin_key]
  set slacks [read_slacks $out/$earlier.$delay.tsv]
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
  set line [format "%s %s %s: margin %s ps, %d endpoints compared, %d missing, worst optimism %.1f ps, %d over %s ps" \
    $level $earlier $check $margin [llength $rows] [llength $missing] $worst $over $limit_ps]
  append report "$line\n"

  # The stage's slack less the routed slack, without the margin, is what a
  # margin is derived from.
  if {[llength $rows]} {
    set differences [lsort -real [lmap row $rows {expr {[lindex $row 0] + $margin}}]]
    set figures {}
    foreach percent {50 90 95 100} {
      set index [expr {min([llength $differences] - 1, int(ceil($percent / 100.0 * [llength $differences])) - 1)}]
      lappend figures "$percent% [format %.1f [lindex $differences $index]]"
    }
    append report "$level $earlier $check: stage less routed slack by percentile, ps: [join $figures {, }]\n"
  }
  append report "\n"
  append report [format "%10s %12s %10s  %s\n" optimism $earlier final endpoint]
  foreach row [lrange $rows 0 9] {
    append report [format "%10.1f %12.1f %10.1f  %s\n" {*}$row]
  }
  if {[llength $missing] > 0} {
    append report "\nnot found after routing:\n"
    foreach name $missing {
      append report "  $name\n"
    }
  }
  append report "\n"

  if {[llength $missing] * 10 > [dict size $slacks]} {
    lappend failures "$earlier $check: [llength $missing] of [dict size $slacks] endpoints not found after routing"
  }
  if {[llength $rows] == 0} {
    lappend failures "$earlier $check: no endpoint to compare"
  } elseif {$worst > $limit_ps} {
    lappend failures [format "%s %s: %d endpoints over %s ps optimistic, worst %.1f ps" $earlier $check $over $limit_ps $worst]
  }
}
set channel [open $out/correlation.rpt w]
puts -nonewline $channel $report
close $channel
puts -nonewline $report

if {[llength $failures] > 0} {
  fail "$level: [join $failures {; }]"
}
puts "slack correlation: $level: every stage within $limit_ps ps of the routed slack at its $endpoint_count worst endpoints"
