# Mend stage: the router violations that the last detailed route left are
# routed again with the router kept off the places where they stand.
#
# On top-eco-6 the ECO stage's 64 passes ended at three markers that stayed
# from pass 46 on: a via from M7 to M6 whose M6 landing reached 72 nm into
# a slice's obstruction at its right edge (net12999), and an M2 line end
# on the die's notch edge (net3033, reported twice). The stage's own note
# says why the nets are not simply routed again: among the other wires the
# router lays them where they were. Here each violation's box, grown by
# MEND_MARGIN_UM, is blocked on its layer and on the routing layers next to
# it while the named nets are routed again from their guides; the
# blockages are removed before the database is written, so that they are
# in no view or GDS.
#
# The caller sets level and corners and sources its corners file. Reads
# fix.odb and the report of the detailed route that laid its wires: the
# first of ROUTE_DRC that exists, which lists the fix stage's reports ahead
# of the ECO stage's, since the fix stage routes only where it repairs and
# its rule deletes its old reports first. Writes mend.odb in BUILD_DIR, and
# mend.spef where it routes. No report, or a violation that names no net
# or a line that is not parsed, stops the stage.

read_db $::env(BUILD_DIR)/fix.odb
source $tech_dir/rc.tcl
set_dont_use $tech::dont_use
set_routing_layers -signal [join [dict get $tech::signal_layers $level] -] \
  -clock [join [dict get $tech::clock_layers $level] -]
set block [ord::get_db_block]
set tech_db [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

set eco_label mend
source flow/common/eco_procs.tcl

set margin_um [expr {[info exists ::env(MEND_MARGIN_UM)] ? $::env(MEND_MARGIN_UM) : 0.5}]

# The router's report: a 'violation type:' line, a 'srcs:' line and a
# 'bbox = (x, y) - (x, y) on Layer L' line for each violation.
proc mend_read_report {path} {
  if {![file exists $path]} {
    puts stderr "mend: there is no router report $path"
    exit 1
  }
  set fh [open $path]
  set lines [split [read $fh] "\n"]
  close $fh
  set violations {}
  set type ""
  set nets {}
  foreach line $lines {
    if {[string trim $line] eq ""} continue
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set nets {}
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> srcs]} {
      set nets [lsort -unique [regexp -all -inline {net:\S+} $srcs]]
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                $line -> x1 y1 x2 y2 layer]} {
      if {$type eq "" || [llength $nets] == 0} {
        puts stderr "mend: a violation in $path names no net: $line"
        exit 1
      }
      set names {}
      foreach n $nets { lappend names [string range $n 4 end] }
      lappend violations [list $type $names $x1 $y1 $x2 $y2 $layer]
      set type ""
      set nets {}
    } else {
      puts stderr "mend: a line of $path is not parsed: $line"
      exit 1
    }
  }
  return $violations
}

# The routing layers at and next to a layer, by routing level.
proc mend_layers {name} {
  global tech_db
  set layer [$tech_db findLayer $name]
  set level [$layer getRoutingLevel]
  set layers {}
  foreach l [$tech_db getLayers] {
    if {[$l getType] ne "ROUTING"} continue
    if {abs([$l getRoutingLevel] - $level) <= 1} {
      lappend layers $l
    }
  }
  return $layers
}

# edge strips
# Every marker of top-eco-6 and top-mend-1 stood where a wire meets the
# edge of an obstruction: M6 via landings inside a slice's obstruction at
# its pin edge, under an M7 track next to that edge, and M2 and M6 line
# ends on the notch's edges. Blockages round single markers only moved
# them along the same edge (top-mend-1), so each such edge gets a strip
# of MEND_STRIP_UM on the layers that carry no pins there: M7 across every
# slice's left and right edges, and every routing layer up to M7 inside
# the notch's two edges, less M4 and M6 on its left edge (M2S pins) and M5
# on its bottom edge (S2M, ring and clock pins).
set strip_um [expr {[info exists ::env(MEND_STRIP_UM)] ? $::env(MEND_STRIP_UM) : 0.3}]
set strip [expr {round($strip_um * $dbu)}]
set die [$block getDieArea]
set blockages {}
proc mend_block {layer_name lx ly ux uy} {
  global block tech_db blockages
  lappend blockages [odb::dbObstruction_create $block [$tech_db findLayer $layer_name] $lx $ly $ux $uy]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set bbox [$inst getBBox]
  foreach edge [list [$bbox xMin] [$bbox xMax]] {
    mend_block M7 [expr {$edge - $strip}] [$bbox yMin] [expr {$edge + $strip}] [$bbox yMax]
  }
}
set notch {}
foreach obstruction [$block getObstructions] {
  set shape [$obstruction getBBox]
  if {[$shape xMax] == [$die xMax] && [$shape yMax] == [$die yMax] && [$shape xMin] > [$die xMin] && [$shape yMin] > [$die yMin]} {
    set notch [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    break
  }
}
if {$notch ne ""} {
  lassign $notch notch_x notch_y die_x die_y
  foreach layer {M1 M2 M3 M5 M7} {
    mend_block $layer [expr {$notch_x - $strip}] [expr {$notch_y - $strip}] $notch_x $die_y
  }
  foreach layer {M1 M2 M3 M4 M6 M7} {
    mend_block $layer [expr {$notch_x - $strip}] [expr {$notch_y - $strip}] $die_x $notch_y
  }
}
puts "mend: [llength $blockages] edge strips of ${strip_um} um, notch [expr {$notch eq {} ? {none} : $notch}]"

eco_step "violations"
set report ""
foreach path $::env(ROUTE_DRC) {
  if {[file exists $path]} {
    set report $path
    break
  }
}
if {$report eq ""} {
  puts stderr "mend: none of the router reports $::env(ROUTE_DRC) exists"
  exit 1
}
set violations [mend_read_report $report]
puts "mend: [llength $violations] violations in $report"

if {[llength $violations] > 0} {
  set nets {}
  foreach v $violations {
    lassign $v type names x1 y1 x2 y2 layer
    puts "mend:   $type on $layer at ($x1, $y1) - ($x2, $y2): $names"
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        puts stderr "mend: there is no net $name"
        exit 1
      }
      dict set nets $name $net
    }
    set lx [expr {round(($x1 - $margin_um) * $dbu)}]
    set ly [expr {round(($y1 - $margin_um) * $dbu)}]
    set ux [expr {round(($x2 + $margin_um) * $dbu)}]
    set uy [expr {round(($y2 + $margin_um) * $dbu)}]
    foreach l [mend_layers $layer] {
      lappend blockages [odb::dbObstruction_create $block $l $lx $ly $ux $uy]
    }
  }

  eco_step "detailed route of [dict size $nets] nets"
  dict for {name net} $nets {
    if {[llength [$net getGuides]] == 0} {
      puts stderr "mend: net $name has no guide"
      exit 1
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "mend: [llength $blockages] blockages of ${margin_um} um round the violations"
  # The route among the old wires comes first. On top-eco-6 it stopped in
  # its first pass on a pin without access point (DRT-1231), the SE pin of
  # a flop far from both places, whose net was not touched, as the fix
  # stage's route did on slice-eco-7; every net is then routed from its
  # guides, as the fix stage does, with the blockages still in place.
  set failed [catch {
    detailed_route -output_drc $::env(BUILD_DIR)/mend_drc.rpt \
      -drc_report_iter_step 1 \
      -droute_end_iter 64 \
      -verbose 1
  } message]
  if {$failed} {
    puts "mend: the route among the old wires stopped: $message"
    set removed 0
    foreach net [$block getNets] {
      if {[$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
      }
    }
    puts "mend: wires of $removed nets removed, every net routed again from its guides"
    detailed_route -output_drc $::env(BUILD_DIR)/mend_full_drc.rpt \
      -drc_report_iter_step 1 \
      -droute_end_iter 64 \
      -verbose 1
  }
  puts "mend: [drt::detailed_route_num_drvs] router violations left"

  eco_step extraction
  define_process_corner -ext_model_index 0 X
  set ::clock_tree_built 1
  set ::scan_enable_free 1
  read_sdc $::env(SDC)
  eco_extract $::env(BUILD_DIR)/mend.spef
  eco_figures "after the mend, extracted"
}

foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
write_db $::env(BUILD_DIR)/mend.odb
eco_step done
