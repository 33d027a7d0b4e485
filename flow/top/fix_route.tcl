set level isu_top
set corners {slow typical fast}
source flow/top/corners.tcl
source flow/common/fix_route.tcl

# buffers and inverters without a load
# On top-eco-6 the clock tree check found wire27199, a repeater on a
# core_clk branch whose output drove no load; the stage that left it was not
# traced. Such a cell has no function and loads its input net. Each buffer
# or inverter none of whose outputs reaches a pin or a port goes, in rounds,
# since its driver may then drive nothing either, and the nets of their
# inputs are routed again, among the old wires first, as the repair of nets
# above does.
proc top_unloaded_cells {} {
  global block
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} continue
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]] > 0} {
        set loaded 1
      }
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          set loaded 1
        }
      }
    }
    if {!$loaded} {
      lappend cells $inst
    }
  }
  return $cells
}

eco_step "buffers and inverters without a load"
set state [eco_state]
set_routing_layers -signal [join [dict get $tech::signal_layers $level] -] \
  -clock [join [dict get $tech::clock_layers $level] -]
global_route -start_incremental
set unloaded_removed 0
for {set round 1} {$round <= 10} {incr round} {
  set cells [top_unloaded_cells]
  if {[llength $cells] == 0} break
  foreach inst $cells {
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs [$iterm getNet]
      }
    }
    puts "fix:   [$inst getName] ([[$inst getMaster] getName]) drives no load"
    odb::dbInst_destroy $inst
    foreach net $outputs {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    incr unloaded_removed
  }
}
if {[llength [top_unloaded_cells]] > 0} {
  puts stderr "fix: buffers or inverters without a load are left after ten rounds"
  exit 1
}
puts "fix: $unloaded_removed buffers and inverters without a load removed"
eco_end_global_route [eco_changed_nets $state] $::env(BUILD_DIR)/fix_unloaded_congestion.rpt
if {$unloaded_removed > 0} {
  if {[fix_detailed_route] != 0} {
    fix_full_detailed_route
  }
  # The repair of nets above defines the extraction corner when it routes.
  if {[catch {define_process_corner -ext_model_index 0 X} message]} {
    puts "fix: extraction corner kept: $message"
  }
  eco_extract $::env(BUILD_DIR)/fix.spef
  eco_figures "after the buffers without a load were removed, extracted"
  write_db $::env(BUILD_DIR)/fix.odb
}
eco_step done
