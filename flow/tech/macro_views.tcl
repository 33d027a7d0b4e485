# run-time copies of the macros' typical views without internal and leakage
# power, because the specification's macro power is added by sign-off as
# the whole macro power
set platform_dir $::env(PLATFORM_DIR)
set out_dir $::env(TECH_DIR)/macros
file mkdir $out_dir

proc strip_groups {text group} {
  set result ""
  set start 0
  while {[regexp -indices -start $start "$group\\s*\\(\[^)\]*\\)\\s*\\\{" $text found]} {
    set open [lindex $found 1]
    append result [string range $text $start [expr {[lindex $found 0] - 1}]]
    set depth 1
    set index [expr {$open + 1}]
    while {$depth > 0} {
      if {$index >= [string length $text]} {
        error "unbalanced $group group"
      }
      set char [string index $text $index]
      if {$char eq "\{"} {
        incr depth
      } elseif {$char eq "\}"} {
        incr depth -1
      }
      incr index
    }
    set start $index
  }
  append result [string range $text $start end]
  return $result
}

foreach macro {fakeram7_64x256 fakeregfile_64x64} {
  set handle [open $platform_dir/lib/NLDM/$macro.lib]
  set text [read $handle]
  close $handle

  set before [regexp -all {internal_power\s*\(} $text]
  set text [strip_groups $text internal_power]
  set text [strip_groups $text leakage_power]
  regsub -all {cell_leakage_power\s*:\s*[0-9.eE+-]+\s*;} $text {cell_leakage_power : 0;} text

  if {$before == 0 || [regexp {internal_power\s*\(} $text]} {
    error "$macro: internal power groups not found or not removed"
  }

  set handle [open $out_dir/$macro.lib w]
  puts -nonewline $handle $text
  close $handle
  puts "$macro: removed $before internal power groups"
}
