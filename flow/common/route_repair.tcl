# Routes again the signal nets that the detailed route's report names.
#
# The router report (-output_drc) lists each violation with its sources. The
# wires of every signal net among them are removed, and the router runs
# again: in its first passes it routes only nets without wires, among the
# others held fixed, and then rips up round what is left. Supply nets and
# instances among the sources stay as they are. Returns the count of
# violations left; stops with an error when the report cannot be read.
proc route_violating_nets {block report passes args} {
  if {![file exists $report]} {
    error "route_repair: no router report $report"
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set violations [regexp -all {violation type:} $text]
  set sources [regexp -all -inline {srcs:([^\n]*)} $text]
  if {$violations == 0 || [llength $sources] != 2 * $violations} {
    error "route_repair: $report gives $violations violations and [expr {[llength $sources] / 2}] source lines"
  }
  set nets {}
  foreach {line list} $sources {
    # Split on blanks, not as a Tcl list, which would undo the escapes.
    foreach source [regexp -all -inline {\S+} $list] {
      if {![string match net:* $source]} continue
      # The report names nets as the database does, escaped brackets and all.
      set name [string range $source 4 end]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "route_repair: $report names net $name, which the block does not hold"
      }
      if {[$net isSpecial]} continue
      dict set nets $name $net
    }
  }
  if {[dict size $nets] == 0} {
    puts "route_repair: the $violations violations of $report name no signal net, so nothing is routed again"
    return $violations
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "route_repair: $violations violations, wires of [dict size $nets] signal nets removed: [lrange [dict keys $nets] 0 19]"
  detailed_route -output_drc $report -droute_end_iter $passes -verbose 1 {*}$args
  return [drt::detailed_route_num_drvs]
}
