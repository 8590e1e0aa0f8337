# ============================================================================
# cell_models.tcl : kit cell models under every threshold suffix
# ============================================================================

# Usage: tclsh cell_models.tcl OUTPUT SUFFIXES MODEL_FILES...
# The kit's models carry the regular-threshold suffix only, and the logic
# does not differ between threshold flavours, so every cell is repeated once
# per suffix. The models guard their primitives against a second definition.
set models [lassign $argv output suffixes]

if {[llength $models] == 0 || [llength $suffixes] == 0} {
  puts "FAIL cell models: expected OUTPUT SUFFIXES MODEL_FILES..."
  exit 1
}

set text ""
foreach model $models {
  set channel [open $model]
  append text [read $channel] "\n"
  close $channel
}

set cells [llength [regexp -all -inline {\mmodule\s+\w+_ASAP7_75t_R\M} $text]]
if {$cells == 0} {
  puts "FAIL cell models: no cell with the _ASAP7_75t_R suffix in $models"
  exit 1
}

set channel [open $output.new w]
foreach suffix $suffixes {
  puts $channel [regsub -all {_ASAP7_75t_R\M} $text "_ASAP7_75t_$suffix"]
}
close $channel
file rename -force $output.new $output
puts "cell models: $cells cells under [llength $suffixes] suffixes"
