# Slice view insertion delay

# read the latest clock tree arrival of a slice view, in ps
# The view tabulates it against the slew at the clock pin. The top's tree drives that pin at about
# 20 ps, so the table is read there.
proc view_insertion {liberty {slew 20.0}} {
  set file [open $liberty]
  set text [read $file]
  close $file
  if {![regexp {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
    error "no clock tree arrival in $liberty"
  }
  set values [split $values ,]
  if {$template eq "scalar"} {
    return [lindex $values 0]
  }
  set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template]
  if {![regexp $pattern $text -> index]} {
    error "no index for $template in $liberty"
  }
  set index [split $index ,]
  for {set k 1} {$k < [llength $index]} {incr k} {
    if {[lindex $index $k] >= $slew || $k == [llength $index] - 1} {
      break
    }
  }
  set low [lindex $index [expr {$k - 1}]]
  set high [lindex $index $k]
  set share [expr {($slew - $low) / ($high - $low)}]
  return [expr {[lindex $values [expr {$k - 1}]] + $share * ([lindex $values $k] - [lindex $values [expr {$k - 1}]])}]
}
