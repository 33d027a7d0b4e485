proc scan_fail {message} {
  puts stderr "scan: $message"
  exit 1
}

proc net_of {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set base [string map {"\\" ""} [[$iterm getInst] getName]]
    set net [odb::dbNet_create $block "scan_${base}_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

# Follows a clock pin back through buffers, inverters and clock gates to the
# port that drives it.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Registers that a register's output reaches through buffers and inverters.
proc driven_registers {inst} {
  set found {}
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set master_name [[$load getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master_name]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[regexp {^(SDF|DFF)} $master_name] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $load
      }
    }
  }
  return $found
}

# First stages of every isu_sync2, found by the register name inside the
# wrapper, each with the register that its output drives.
proc synchronizer_stages {block} {
  set stages {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match *stage_first* $name] || [[$inst getMaster] isBlock]} continue
    set second [driven_registers $inst]
    if {[llength $second] != 1} {
      scan_fail "synchronizer stage $name drives [llength $second] registers, expected its second stage"
    }
    dict set stages $name [[lindex $second 0] getName]
  }
  return $stages
}

proc scan_swap {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  set others {}

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    set master_name [$master getName]
    if {[string match ICG* $master_name] || [string match SDFH* $master_name]} continue
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavor]} {
      lappend others "[$inst getName] ($master_name)"
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }

  if {[llength $others] > 0} {
    scan_fail "[llength $others] registers have no scan twin, first [lrange $others 0 4]"
  }
  puts "scan: $swapped registers swapped to SDFH"
  return $swapped
}

# Chains follow a serpentine through horizontal bands of the core and are cut
# into equal lengths. A synchronizer's first stage is always stitched directly
# ahead of its own second stage, so no chain ends on it and its output has no
# other load.
proc scan_stitch {chains {band 10.0}} {
  set block [ord::get_db_block]
  set units_per_micron [$block getDbUnitsPerMicron]
  set band_height [expr {round($band * $units_per_micron)}]
  set stages [synchronizer_stages $block]
  set second_stages [dict values $stages]

  set domains {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {$name in $second_stages} continue
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock eq ""} {
      scan_fail "$name is clocked by no port"
    }
    lassign [$inst getLocation] x y
    set members [list $inst]
    if {[dict exists $stages $name]} {
      lappend members [$block findInst [dict get $stages $name]]
    }
    set row [expr {$y / $band_height}]
    set key [expr {$row % 2 == 0 ? $x : -$x}]
    dict lappend domains $clock [list $row $key $members]
  }

  foreach {clock ports} $chains {
    if {![dict exists $domains $clock]} {
      scan_fail "no registers on $clock"
    }
    set units [lsort -integer -index 1 [dict get $domains $clock]]
    set units [lsort -integer -index 0 $units]
    set total 0
    foreach unit $units {
      incr total [llength [lindex $unit 2]]
    }
    set count [expr {[llength $ports] / 2}]
    set unit_index 0
    set assigned 0
    set chain_index 0
    foreach {scan_in scan_out} $ports {
      incr chain_index
      set previous [[$block findBTerm $scan_in] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block ${scan_in}_net]
        [$block findBTerm $scan_in] connect $previous
      }
      set length 0
      while {$unit_index < [llength $units] && $assigned < ($total * $chain_index) / $count} {
        set members [lindex $units $unit_index 2]
        foreach inst $members {
          [$inst findITerm SI] connect $previous
          set previous [net_of $block [$inst findITerm QN]]
        }
        incr unit_index
        incr assigned [llength $members]
        incr length [llength $members]
      }

      # the rtl ties scan outputs low, through a buffer after synthesis
      # the tie and any buffers that drove only the port go, or the netlist
      # would keep them on a second net of the port's name
      set out_term [$block findBTerm $scan_out]
      set tied [$out_term getNet]
      $out_term disconnect
      while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set driver ""
        set loads 0
        foreach iterm [$tied getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          } else {
            incr loads
          }
        }
        if {$driver eq "" || $loads > 0 || ![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} break
        set input "NULL"
        foreach iterm [$driver getITerms] {
          if {[$iterm isInputSignal]} {
            set input [$iterm getNet]
          }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $tied
        set tied $input
      }
      $out_term connect $previous
      puts "scan: $scan_in to $scan_out on $clock, $length registers"
    }
    dict unset domains $clock
  }

  if {[dict size $domains] > 0} {
    scan_fail "registers on [dict keys $domains] belong to no chain"
  }
}
