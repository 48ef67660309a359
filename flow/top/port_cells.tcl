# Cells of the L2 inputs

# The L2 pins stand on the north edge over the north slices and their channels. Over a slice no
# row lies, and the port repair stands each port's cell at the nearest row, a channel mouth up to
# 120 um aside; the router then ran the pin's wire along the die edge to it (up to 47 fF), and the
# tester's BUFx2 drove such wires over the slew limit at the slow corner.
#
# Each input's own load therefore goes to the highest free place under its pin, in the spine's
# top rows under a slice or the top rows of a channel, with its input pin on the pin's M7 track,
# and is fixed there and held, so that the wire drops straight down without a jog. The loads go
# to the top PORT_CELL_ROWS rows in turn, so that they crowd no single row. Left to the legalizer
# (top-route-14), these cells stood up to 2 um aside, since the rows within the slices' halo are
# cut, and 80 of 536 read-channel wires then ran for most of their length on a track next to a
# neighbour's, with up to 17 fF between two of them. Each buffer in line behind the load that
# stands north of it moves to the same row under the pin. Outputs keep their places: their own
# buffers drive the long wires. (A build that also moved the outputs' cells into the top row left
# 26,741 router markers; the global-route repair's finish had put 12,805 buffers in on that build,
# and it was not repeated without them.) The input's net is then held, so that no later repair
# puts a buffer on it, which could only stand in a channel again.
set block [ord::get_db_block]
set north_slices {}
set die_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] > $die_top - 5000} {
    lappend north_slices [list [$box xMin] [$box xMax] [$box yMin]]
  }
}
if {![llength $north_slices]} {
  error "port cells: no slice in the north row"
}
set spine_edge [tcl::mathfunc::min {*}[lmap slice $north_slices {lindex $slice 2}]]

# the rows of the spine's top 20 um and of the channels, highest first, and the fixed cells in them
set ::spine_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $spine_edge - 20000} {
    lappend ::spine_rows [list [$box yMin] [$box xMin] [$box xMax] $row]
  }
}
set ::spine_rows [lsort -integer -decreasing -index 0 $::spine_rows]
if {![llength $::spine_rows]} {
  error "port cells: no row under the north slices"
}
set ::taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isFixed] && ![[$inst getMaster] isBlock] && [$box yMin] >= $spine_edge - 20000} {
    lappend ::taken [list [$box xMin] [$box yMin] [$box xMax]]
  }
}

# The highest free place for a cell of a width at x, in the PORT_CELL_ROWS rows that reach x,
# taken in turn from the first'th: the row and the x on its site grid, or nothing.
proc port_place {x width first} {
  set rows {}
  foreach entry $::spine_rows {
    lassign $entry y x_low x_high row
    if {$x >= $x_low && $x + $width <= $x_high} {
      lappend rows $row
      if {[llength $rows] == $::env(PORT_CELL_ROWS)} {
        break
      }
    }
  }
  set count [llength $rows]
  for {set turn 0} {$turn < $count} {incr turn} {
    set row [lindex $rows [expr {($first + $turn) % $count}]]
    lassign [$row getOrigin] row_x row_y
    set site [[$row getSite] getWidth]
    set left [expr {$row_x + round(double($x - $row_x) / $site) * $site}]
    set free 1
    foreach box $::taken {
      lassign $box x_low y x_high
      if {$y == $row_y && $left < $x_high && $left + $width > $x_low} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend ::taken [list $left $row_y [expr {$left + $width}]]
      return [list $row $left]
    }
  }
  return {}
}

# the cells on a net other than the one it was reached from
proc port_chain_next {net from} {
  set others {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $from} {
      lappend others [$iterm getInst]
    }
  }
  return $others
}

set moved 0
set held 0
set fixed 0
foreach bterm [$block getBTerms] {
  if {![string match l2_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  if {!$found} {
    continue
  }

  # The port's own load goes to a free place in the top rows under the pin (the spine's under a
  # slice, the channel's under a channel), with its input pin under the pin's track, and is fixed
  # there, so that the wire needs no jog on M7.
  set net [$bterm getNet]
  set cells [port_chain_next $net ""]
  set y_to ""
  if {[llength $cells] == 1} {
    set inst [lindex $cells 0]
    set master [$inst getMaster]
    set input [[lindex [$net getITerms] 0] getMTerm]
    set input_box [$input getBBox]
    set centre [expr {([$input_box xMin] + [$input_box xMax]) / 2}]
    set place [port_place [expr {$pin_x - $centre}] [$master getWidth] $held]
    if {[llength $place]} {
      lassign $place row left
      $inst setOrient [$row getOrient]
      $inst setLocation $left [lindex [$row getOrigin] 1]
      $inst setPlacementStatus FIRM
      set_dont_touch [get_cells [$inst getName]]
      set y_to [lindex [$row getOrigin] 1]
      incr fixed
    }
  }

  # walk on through single buffers and inverters while they stand at or above the load's row
  if {$y_to eq ""} {
    set y_to [lindex [lindex $::spine_rows [expr {$held % $::env(PORT_CELL_ROWS)}]] 0]
  }
  set from ""
  while {$net ne "NULL"} {
    set cells [port_chain_next $net $from]
    set next "NULL"
    foreach inst $cells {
      lassign [$inst getLocation] x y
      if {$y < $y_to && ![$inst isFixed]} {
        continue
      }
      if {![$inst isFixed]} {
        set width [[$inst getMaster] getWidth]
        $inst setLocation [expr {$pin_x - $width / 2}] $y_to
        incr moved
      }
      if {[llength $cells] == 1 && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        set out [$inst findITerm Y]
        if {$out ne "NULL"} {
          set next [$out getNet]
        }
      }
    }
    set from [lindex $cells 0]
    set net $next
  }
  set_dont_touch [get_nets -of_objects [get_ports [$bterm getName]]]
  incr held
}
puts [format "port cells: %d of %d L2 inputs' loads fixed with their inputs under the pins, %d cells moved" \
  $fixed $held $moved]
