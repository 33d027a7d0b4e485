set level $::env(LEVEL)
set database $::env(DATABASE)
set limit_pct 35.0
if {[info exists ::env(LIMIT_PCT)] && $::env(LIMIT_PCT) ne ""} {
  set limit_pct $::env(LIMIT_PCT)
}
if {![string is double -strict $limit_pct]} {
  puts "slvt_share: $level FAILED, limit '$limit_pct' is not a number"
  exit 1
}
if {![file exists $database]} {
  puts "slvt_share: $level FAILED, no database $database"
  exit 1
}
read_db $database

# count standard cells
# macros and hardened blocks (class BLOCK) are left out because the memories
# carry no threshold flavour and each slice is counted at its own level.
# fill and decap (CORE SPACER) and well taps (CORE WELLTAP) are left out too,
# because they hold no logic and their number follows the free area.
set cells 0
set slvt 0
set others {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {BLOCK CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set name [$master getName]
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    lappend others $name
    continue
  }
  incr cells
  if {$flavour eq "SL"} {
    incr slvt
  }
}

# an unknown master fails the check, because it would otherwise go uncounted
if {[llength $others] > 0} {
  puts "slvt_share: $level FAILED, [llength $others] instances of unknown masters: [lsort -unique $others]"
  exit 1
}
if {$cells == 0} {
  puts "slvt_share: $level FAILED, no standard cells in $database"
  exit 1
}

set share_pct [expr {100.0 * $slvt / $cells}]
puts [format "slvt_share: %s standard cells %d, SLVT %d, share %.2f%% (limit %.2f%%)" $level $cells $slvt $share_pct $limit_pct]
if {$share_pct > $limit_pct} {
  puts "slvt_share: $level FAILED, SLVT share over the limit"
  exit 1
}
puts "slvt_share: $level passed"
exit 0
