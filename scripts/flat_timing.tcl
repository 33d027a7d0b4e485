proc fail {message} {
  puts stderr "flat timing: $message"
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

# The figure comes from the report text, so a report whose format changes
# stops the run instead of passing it.
proc parse {text pattern what} {
  if {![regexp $pattern $text -> value]} {
    fail "cannot read $what from:\n$text"
  }
  return $value
}

# Pins that one category of check_setup lists. The heading's count must
# match the pins under it and check_setup's own result must agree with the
# text, so a report that cannot be read stops the run.
proc setup_findings {flag heading} {
  sta::redirect_string_begin
  set code [catch {check_setup -verbose $flag} clean]
  set text [sta::redirect_string_end]
  if {$code} {
    fail "check_setup $flag: $clean"
  }
  if {![string is boolean -strict $clean]} {
    fail "check_setup $flag returned '$clean'"
  }
  set count ""
  set pins {}
  foreach line [split [string trimright $text "\n"] "\n"] {
    if {$count eq "" && [regexp "^Warning: There (?:is|are) (\\d+) ${heading}s?\\.\$" $line -> count]} continue
    if {$count ne "" && [regexp {^  (\S+)$} $line -> pin]} {
      lappend pins $pin
      continue
    }
    fail "cannot read line '$line' of check_setup $flag"
  }
  if {$clean != ($count eq "")} {
    fail "check_setup $flag returned $clean, and its report has [expr {$count eq "" ? "no" : "a"}] $heading heading"
  }
  if {$count ne "" && $count != [llength $pins]} {
    fail "check_setup $flag counts $count, and lists [llength $pins] pins"
  }
  return $pins
}

proc report_text {command} {
  sta::redirect_string_begin
  set code [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  if {$code} {
    fail "$command: $message"
  }
  return $text
}

# owning level of a pin: a slice instance or the top
proc level_of {pin} {
  if {[regexp {^(u_slice[0-7])/} [get_full_name $pin] -> slice]} {
    return $slice
  }
  return isu_top
}

# path table and full paths
proc report_ends {ends name title} {
  set channel [open $::out/$name.rpt w]
  puts $channel "$title\n"
  puts $channel [format "%4s %10s  %-10s %-10s %s" rank slack from to "startpoint -> endpoint"]
  set rank 0
  foreach end $ends {
    incr rank
    set start [get_property $end startpoint]
    set stop [get_property $end endpoint]
    puts $channel [format "%4d %10.1f  %-10s %-10s %s -> %s" $rank [get_property $end slack] \
      [level_of $start] [level_of $stop] [get_full_name $start] [get_full_name $stop]]
  }
  puts $channel ""
  close $channel
  if {[llength $ends] > 0} {
    sta::redirect_file_append_begin $::out/$name.rpt
    sta::report_path_ends $ends
    sta::redirect_file_end
  }
}

set mode [setting MODE]
set corner [setting CORNER]
if {$mode ni {func shift} || $corner ni {slow fast}} {
  fail "MODE $mode and CORNER $corner, expected func or shift and slow or fast"
}
set process [dict get {slow SS fast FF} $corner]
set path_delay [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $path_delay]
set top_netlist [setting TOP_NETLIST build/isu_top/final.v]
set slice_netlist [setting SLICE_NETLIST build/isu_slice/final.v]
set top_spef [setting TOP_SPEF build/isu_top/final.spef]
set slice_spef [setting SLICE_SPEF build/isu_slice/final.spef]
set sdc [setting SDC constraints/isu_top_$mode.sdc]
set unannotated_limit [setting UNANNOTATED_LIMIT 10]
set path_count 20
set out [setting OUT_DIR]/${mode}_$corner
set platform_dir [setting FLOW_HOME]/platforms/asap7

foreach file [list $top_netlist $slice_netlist $top_spef $slice_spef $sdc] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}
file mkdir $out
file delete $out/figures.txt

# ASAP7 liberty has timing groups on output pins, which sta warns about at
# every read
suppress_msg 1212

# liberty of the corner
# The same views as the flow's corner set-up, and the slices are linked from
# their netlist, never from their timing model.
foreach flavor {R L SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${process}_nldm_2*]]
    if {[llength $files] == 0} {
      fail "no $group ${flavor}VT $process liberty under $platform_dir/lib/NLDM"
    }
    read_liberty [lindex $files 0]
  }
}
foreach macro {fakeram7_64x256 fakeregfile_64x64} {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# netlists
# Fill, tap and decap cells have no timing view and become black boxes. Any
# other missing cell would drop its paths without a word, so it stops the run.
read_verilog $slice_netlist
read_verilog $top_netlist
set link [report_text {link_design isu_top}]
foreach {-> module} [regexp -all -inline {module (\S+) not found} $link] {
  if {![regexp {^(FILLER|TAPCELL|DECAP)} $module]} {
    fail "no timing view of $module"
  }
}
set slices {}
foreach index {0 1 2 3 4 5 6 7} {
  set instance [get_cells -quiet u_slice$index]
  if {[llength $instance] != 1 || [get_property $instance ref_name] ne "isu_slice"} {
    fail "u_slice$index is not an instance of isu_slice"
  }
  if {[get_property $instance is_hierarchical] != 1} {
    fail "u_slice$index is a leaf cell, so the slice netlist was not linked into it"
  }
  lappend slices u_slice$index
}

# parasitics
# The top's SPEF ends at each slice pin, and every slice instance reads its
# own copy of the slice's extraction below that pin.
read_spef $top_spef
foreach slice $slices {
  read_spef -path $slice $slice_spef
}
set annotation [report_text {report_parasitic_annotation -report_unannotated}]
set channel [open $out/annotation.rpt w]
puts $channel $annotation
close $channel
set unannotated_found [parse $annotation {Found (\d+) unannotated drivers} "the unannotated driver count"]
set partial_found [parse $annotation {Found (\d+) partially unannotated drivers} "the partially annotated driver count"]

# The report lists each driver, and under a partly annotated one the loads
# that its parasitics miss. A driver without loads has no wire to annotate.
set section ""
set parsed 0
set unannotated {}
set partial {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} continue
  if {![regexp {^ (\S+)$} $line -> name]} continue
  incr parsed
  set driver [sta::find_pin $name]
  if {$driver eq "NULL"} {
    fail "driver $name of the annotation report is not in the design"
  }
  if {$section eq "partially unannotated"} {
    lappend partial $name
    continue
  }
  set loads 0
  set pins [$driver connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_load] && ([$pin is_leaf] || [$pin is_top_level_port])} {
      incr loads
    }
  }
  $pins finish
  if {$loads > 0} {
    lappend unannotated $name
  }
}
if {$parsed != $unannotated_found + $partial_found} {
  fail "read $parsed drivers from the annotation report, which counts [expr {$unannotated_found + $partial_found}]"
}

# constraints of the mode
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Shift mode is timed with scan_en free, as the flow's hold repair times it.
# The timer passes no rising edge through a clock gate whose test enable is
# held at 1, so the shift constraints' case value would leave every register
# behind an isu_clock_gate without a clock.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]

  # scan_en also reaches the ring node's registers in every slice, and the
  # shift constraints declare it on core_clk alone, since sign-off holds it
  # at 1. Timed free, those endpoints would fall under the one-period bound
  # between the clocks, which is written for register crossings and which
  # its 4000 ps budget alone exceeds (-4647.5 ps on top-eco-6). It gets the
  # ring_clk budget of the ring's own scan inputs as well, and each clock's
  # launch is timed into its own registers only.
  set scan_enable [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival ring_clk] -add_delay -max 4000 $scan_enable
  set_input_delay {*}[at_mean_arrival ring_clk] -add_delay -min 0 $scan_enable
  set_false_path -from [get_clocks core_clk] -through $scan_enable -to [get_clocks ring_clk]
  set_false_path -from [get_clocks ring_clk] -through $scan_enable -to [get_clocks core_clk]
}

# The macros have a typical view only. The slice's constraints derate them by
# 10% and the top's own do not name them, so the same derate is set here.
set macro_cells [get_lib_cells -quiet {*/fakeram7_64x256 */fakeregfile_64x64}]
if {[llength $macro_cells] != 2} {
  fail "found [llength $macro_cells] macro views, expected 2"
}
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# unclocked registers and unconstrained endpoints
# check_setup counts a register as clocked once the clock network reaches its
# clock pin, whether or not an edge gets through, so a register behind a
# clock gate held open by a case value passes it. Each register clock pin is
# also asked for its rising-edge arrival, which every register and macro of
# the design takes. A pin without one fails.
set no_clock [setup_findings -no_clock "unclocked register/latch pin"]
set unconstrained [setup_findings -unconstrained_endpoints "unconstrained endpoint"]
set clock_pins [all_registers -clock_pins]
if {[llength $clock_pins] == 0} {
  fail "no register clock pins found"
}
set no_edge {}
foreach pin $clock_pins {
  set arrival [get_property $pin arrival_${path_delay}_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
    lappend no_edge [get_full_name $pin]
  }
}
set channel [open $out/setup.rpt w]
foreach {pins title} [list $no_clock "unclocked register pins (check_setup)" \
    $no_edge "register clock pins without a rising clock edge, of [llength $clock_pins]" \
    $unconstrained "unconstrained endpoints (check_setup)"] {
  puts $channel "$mode $corner: [llength $pins] $title"
  foreach pin $pins {
    puts $channel "  $pin"
  }
  puts $channel ""
}
close $channel

# worst slack and its total
set worst [parse [report_text "report_worst_slack -$path_delay -digits 1"] \
  "worst slack $path_delay (\[-0-9.]+)" "the worst $check slack"]
set total [parse [report_text "report_tns -$path_delay -digits 1"] \
  "tns $path_delay (\[-0-9.]+)" "the total negative $check slack"]

# worst paths, one per endpoint
set ends [find_timing_paths -path_delay $path_delay -group_path_count $path_count \
  -endpoint_path_count 1 -sort_by_slack]
report_ends [lrange $ends 0 [expr {$path_count - 1}]] worst \
  "$mode $corner: $path_count worst $check paths"

# paths across a slice boundary
# They pass a pin of some slice instance, whichever side they start on.
set boundary [get_pins -quiet u_slice*/*]
if {[llength $boundary] == 0} {
  fail "no pins found on the slice instances"
}
set crossing [find_timing_paths -path_delay $path_delay -through $boundary \
  -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
if {[llength $crossing] == 0} {
  fail "no timed path crosses a slice boundary"
}
set crossing [lrange $crossing 0 [expr {$path_count - 1}]]
report_ends $crossing crossing "$mode $corner: $path_count worst $check paths across a slice boundary"
set crossing_worst [get_property [lindex $crossing 0] slack]

# figures
set violations [sta::endpoint_violation_count $path_delay]
set line [format "%-5s %-4s %-5s worst %8.1f ps  tns %10.1f ps  failing endpoints %5d  across slices %8.1f ps  unannotated drivers %d  partly annotated %d  unclocked %d  no rising clock %d  unconstrained %d" \
  $mode $corner $check $worst $total $violations $crossing_worst [llength $unannotated] [llength $partial] \
  [llength $no_clock] [llength $no_edge] [llength $unconstrained]]
set channel [open $out/figures.txt w]
puts $channel $line
close $channel
puts $line

# verdict
set failures {}
if {$worst < 0} {
  lappend failures "worst $check slack $worst ps"
}
if {[llength $no_clock] > 0} {
  lappend failures "[llength $no_clock] unclocked register pins, first [lindex $no_clock 0]"
}
if {[llength $no_edge] > 0} {
  lappend failures "[llength $no_edge] register clock pins without a rising clock edge, first [lindex $no_edge 0]"
}
if {[llength $unconstrained] > 0} {
  lappend failures "[llength $unconstrained] unconstrained endpoints, first [lindex $unconstrained 0]"
}
set missing_count [expr {[llength $unannotated] + [llength $partial]}]
if {$missing_count > $unannotated_limit} {
  lappend failures "$missing_count drivers with loads lack parasitics, over $unannotated_limit"
}
if {[llength $failures] > 0} {
  fail "$mode $corner: [join $failures {; }]"
}
