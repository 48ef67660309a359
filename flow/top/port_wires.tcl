# Repeaters for the slow L2 inputs on the routed top
#
# In the test modes the tester's BUFx2 drives every L2 input. An input whose pin stands over a slice
# runs from the north edge, where no row lies, down to its fixed load in the spine's top rows
# (port_cells.tcl), some 160 um on M7, and the router may take it down in pieces joined by steps on
# M6, between neighbours on the next tracks. The routed repairs time the func mode, whose driver is
# a BUFx4, and hold these nets, so they neither see nor mend such a wire, and routing the net again
# does not take the steps out (runs/block_repairs.rst).
#
# This stage reads the design in the test mode PORT_WIRE_MODE and times every L2 input at the slow
# corner on the extracted wires. Each one whose load pin comes within PORT_WIRE_MARGIN percent of
# the limit gets a repeater (PORT_REPEATER) in the nearest top row, which at the north edge only a
# channel has, so that the tester drives only the few microns from the pin to it and the repeater
# drives the long wire to the load. The repeater must stand within PORT_WIRE_REACH um of the pin,
# sideways, and within PORT_WIRE_DEPTH um of the north edge, or the stage fails. The stage times
# the L2 inputs again on the new wires and writes both listings to the reports.
source [file dirname [info script]]/../common/corners.tcl
source [file dirname [info script]]/../common/markers.tcl
source $::env(LAYOUT_HOOKS)

set stage 5_5_ports
set limit $::env(PORT_WIRE_LIMIT)
set threshold [expr {$limit * (1.0 - $::env(PORT_WIRE_MARGIN) / 100.0)}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# time the routed wires
proc read_routes {name} {
  extract_routed $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(RESULTS)/$name.spef
  read_spef $::env(RESULTS)/$name.spef
}

# each L2 input with its worst load pin and that pin's slew in ps, slowest first
proc l2_input_slews {} {
  set rows {}
  foreach port [get_ports -filter "direction == input" l2_*] {
    set net [get_nets -of_objects $port]
    set worst -1
    set load ""
    foreach pin [get_pins -quiet -of_objects $net] {
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set load [get_full_name $pin]
      }
    }
    if {$load eq ""} {
      error "port wires: no load on [get_full_name $port]"
    }
    lappend rows [list [get_full_name $port] $load $worst]
  }
  if {![llength $rows]} {
    error "port wires: no L2 input"
  }
  return [lsort -real -decreasing -index 2 $rows]
}

proc write_slews {rows file} {
  set out [open $file w]
  puts $out "# L2 inputs, mode $::env(SIGNOFF_MODE), slow corner: port, worst load pin, slew (ps)"
  foreach row $rows {
    puts $out [format "%s %s %.1f" {*}$row]
  }
  close $out
}

read_routes ${stage}_before
set before [l2_input_slews]
write_slews $before $::env(REPORTS)/${stage}_before.txt

set picked {}
foreach row $before {
  if {[lindex $row 2] >= $threshold} {
    lappend picked $row
  }
}
puts [format "port wires: %d of %d L2 inputs at or above %.1f ps; slowest %s at %.1f ps" \
  [llength $picked] [llength $before] $threshold [lindex $before 0 0] [lindex $before 0 2]]

# the nearest place for a cell of a width in a top row, sideways from x: the left edge on the row's
# site grid and the row's y, or nothing within the reach; the legalizer then takes the nearest free
# site
proc top_place {x width} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set top [expr {[[$block getDieArea] yMax] - round($::env(PORT_WIRE_DEPTH) * $dbu)}]
  set reach [expr {round($::env(PORT_WIRE_REACH) * $dbu)}]
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $top} {
      continue
    }
    set site [[$row getSite] getWidth]
    set left [expr {$x - $width / 2}]
    set left [expr {max([$box xMin], min($left, [$box xMax] - $width))}]
    set left [expr {[$box xMin] + (($left - [$box xMin]) / $site) * $site}]
    set distance [expr {abs($left + $width / 2 - $x)}]
    if {$distance <= $reach && (![llength $best] || $distance < [lindex $best 2]
        || ($distance == [lindex $best 2] && [$box yMin] > [lindex $best 1]))} {
      set best [list $left [$box yMin] $distance]
    }
  }
  return $best
}

if {[llength $picked]} {
  set master [[ord::get_db] findMaster $::env(PORT_REPEATER)]
  if {$master eq "NULL"} {
    error "port wires: no cell $::env(PORT_REPEATER)"
  }
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  global_route -start_incremental

  # a repeater in front of each picked input's loads, near the pin
  set repeaters {}
  foreach row $picked {
    lassign $row port load
    set net [get_nets -of_objects [get_ports $port]]
    set bterm [$block findBTerm $port]
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    if {!$found} {
      error "port wires: $port has no placed pin"
    }
    set place [top_place $pin_x [$master getWidth]]
    if {![llength $place]} {
      error "port wires: no top row within $::env(PORT_WIRE_REACH) um of $port"
    }
    lassign $place x y
    # the port's net and its fixed load are held (port_cells.tcl): set free for the insertion,
    # and held again after it
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set load_cells [get_cells -of_objects $loads]
    unset_dont_touch $net
    unset_dont_touch $load_cells
    set inst [insert_buffer -buffer_cell $::env(PORT_REPEATER) -load_pins $loads \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name port_repeater -net_name port_repeater_net]
    set_dont_touch $load_cells
    lappend repeaters [list $port $inst $pin_x]
  }

  # legalize the repeaters alone, then fix them
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  foreach entry $repeaters {
    [sta::sta_to_db_inst [lindex $entry 1]] setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
  foreach entry $repeaters {
    lassign $entry port inst pin_x
    set db_inst [sta::sta_to_db_inst $inst]
    $db_inst setPlacementStatus FIRM
    lassign [$db_inst getLocation] x y
    set box [$db_inst getBBox]
    set side [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) / double($dbu)}]
    set depth [expr {([[$block getDieArea] yMax] - [$box yMin]) / double($dbu)}]
    if {$side > $::env(PORT_WIRE_REACH) || $depth > $::env(PORT_WIRE_DEPTH)} {
      error [format "port wires: the repeater of %s stands %.2f um aside and %.2f um down" $port $side $depth]
    }
    set_dont_touch [get_nets -of_objects [get_ports $port]]
    set_dont_touch [get_nets -of_objects [get_pins [get_full_name $inst]/Y]]
    puts [format "port wires: %s repeated by %s (%s) at (%.3f, %.3f), %.2f um aside" $port [get_full_name $inst] \
      $::env(PORT_REPEATER) [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $side]
  }

  # take the wires off every net whose pins changed or moved, and route them
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || [dict get $places $name] ne [$inst getLocation]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "port wires: [llength $repeaters] repeaters, [dict size $touched] nets routed again"
  global_route -end_incremental
  set left [route_until_clean $::env(REPORTS)/${stage}_drc.rpt $::env(ROUTE_CALLS)]
  puts "port wires: $left markers left"
  dict for {name net} $touched {
    if {[$net getWire] eq "NULL"} {
      error "port wires: $name left without wires"
    }
  }
  read_routes $stage
}

set after [l2_input_slews]
write_slews $after $::env(REPORTS)/${stage}_after.txt
puts [format "port wires: slowest L2 input now %s at %.1f ps (limit %s)" \
  [lindex $after 0 0] [lindex $after 0 2] $limit]
report_stage $stage
save_stage $stage
