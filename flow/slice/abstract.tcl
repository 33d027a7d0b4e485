source flow/common/libraries.tcl

read_db $::env(BUILD_DIR)/place.odb
source $tech_dir/rc.tcl
read_sdc $::env(SDC)

# Every layer that the slice uses is closed to the top, which crosses it on
# M7 only.
write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/isu_slice.lef

# timing view at the slow corner, from placement parasitics
estimate_parasitics -placement
write_timing_model -library_name isu_slice_slow $::env(BUILD_DIR)/isu_slice.lib

# The gated clock nets are still unbuffered behind their ICGx1 cells, which
# puts up to 4 ns of clock insertion into the view. Its clock tree arcs are
# dropped, so the top sees ideal slice clocks until the tree is built.
set file [open $::env(BUILD_DIR)/isu_slice.lib]
set text [read $file]
close $file
set count [regsub -all {timing\(\) \{\s*timing_sense : [a-z_]+;\s*timing_type : (min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("[^"]*"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("[^"]*"\);\s*\}\s*\}} $text {} text]
if {$count != 4} {
  puts stderr "abstract: $count clock tree arcs found, expected 4"
  exit 1
}
set file [open $::env(BUILD_DIR)/isu_slice.lib w]
puts -nonewline $file $text
close $file
