# Cells of the L2 inputs

# The L2 pins stand on the north edge over the middle slice, where no row lies. The port repair
# stands each port's cell at the nearest row, which is a channel mouth up to 120 um aside, and the
# router then runs the pin's wire along the die edge to it. In the routed top such input wires
# held up to 47 fF, and the tester's BUFx2 drove them over the slew limit at the slow corner. Each
# cell on an input's net, and each buffer in line behind it, that stands north of the spine moves
# to the spine's north edge under its pin, so that the wire drops straight down on M7 over the
# slice (about 160 um) as the plan has it; at the least pitch the sign-off extraction still reads
# up to 42 fF on such a wire. The cells go to the top PORT_CELL_ROWS rows in turn, so that they
# crowd no single row. (A build that also moved the outputs' cells, 2,714 in all, into the top row
# left 26,741 router markers; the global-route repair's finish had put 12,805 buffers in on that
# build, and it was not repeated without them.) Outputs keep their places: their own buffers drive
# the long wires. The input's net is then held, so that no later repair puts a buffer on it, which
# could only stand in a channel again.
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
set row_y ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $spine_edge && ($row_y eq "" || [$box yMin] > $row_y)} {
    set row_y [$box yMin]
    set row_height [expr {[$box yMax] - [$box yMin]}]
  }
}
if {$row_y eq ""} {
  error "port cells: no row under the north slices"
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
foreach bterm [$block getBTerms] {
  if {![string match l2_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set over 0
  foreach slice $north_slices {
    if {$pin_x > [lindex $slice 0] && $pin_x < [lindex $slice 1]} {
      set over 1
    }
  }
  if {!$found || !$over} {
    continue
  }

  # walk from the port through single buffers and inverters while they stand north of the spine
  set net [$bterm getNet]
  set from ""
  set y_to [expr {$row_y - ($held % $::env(PORT_CELL_ROWS)) * $row_height}]
  while {$net ne "NULL"} {
    set cells [port_chain_next $net $from]
    set next "NULL"
    foreach inst $cells {
      lassign [$inst getLocation] x y
      if {$y < $row_y} {
        continue
      }
      set width [[$inst getMaster] getWidth]
      $inst setLocation [expr {$pin_x - $width / 2}] $y_to
      incr moved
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
puts [format "port cells: %d cells moved under %d L2 inputs, into %d rows from %.2f um" \
  $moved $held $::env(PORT_CELL_ROWS) [expr {$row_y / 1000.0}]]
