# Clock tree stage

source [file dirname [info script]]/corners.tcl
set block [ord::get_db_block]
set clock_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]

# take the memories' clock pins off the clock net
# The tree builder would give the memories a tree of their own that arrives far from the registers'.
# Their pins go back onto leaf nets of the register tree once it stands.
set memory_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend memory_pins $iterm
  }
}
foreach iterm $memory_pins {
  $iterm disconnect
}
puts "cts: [llength $memory_pins] memory clock pins taken off [$clock_net getName]"

# build the register tree
# Clock wires are priced as M5, on which the trunks run, rather than by the platform's mean of all layers.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -root_buf $::env(CLOCK_ROOT_BUFFER) \
  -max_slew $::env(CLOCK_MAX_SLEW) -max_skew $::env(CLOCK_MAX_SKEW)

# find the leaf nets of the tree ahead of any clock gate
set leaves {}
set pending [list $clock_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      incr registers
    }
  }
  if {$registers > 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend leaves [list [$iterm getInst] {*}[lrange [$iterm getAvgXY] 1 2]]
      }
    }
  }
}
puts "cts: [llength $leaves] leaf buffers ahead of the clock gates"

# hang each memory on the register tree
# A memory clock pin loads 25 fF, as much as 50 register clock pins, so each memory gets a buffer of its
# own just off its pin edge. That buffer is driven from a feed buffer, which hangs on the net above the
# driver of the memory's nearest leaf and stands midway to the memories that it serves. The memory is
# then clocked as many buffers down as the registers of that leaf, and no long branch loads a shared
# tree net. Hung on the net above their leaf, the tags' long branches slowed every load of that net.
set memories {}
foreach iterm $memory_pins {
  dict lappend memories [$iterm getInst] $iterm
}
set units [$block getDbUnitsPerMicron]
set offset [expr {int($::env(CLOCK_MEMORY_BUFFER_OFFSET) * $units)}]
set feeds {}
dict for {memory pins} $memories {
  lassign [[lindex $pins 0] getAvgXY] found x y
  set nearest Inf
  foreach leaf $leaves {
    lassign $leaf leaf_buffer leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set closest $leaf_buffer
    }
  }
  dict lappend feeds $closest $memory
}

# place one feed buffer for the memories of each leaf
set feed_master [[ord::get_db] findMaster $::env(CLOCK_FEED_BUFFER)]
set feed_nets {}
set index 0
dict for {leaf_buffer served} $feeds {
  set parent [[$leaf_buffer findITerm A] getNet]
  foreach iterm [$parent getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set source [[[$driver getInst] findITerm A] getNet]
  lassign [$driver getAvgXY] found driver_x driver_y
  set sum_x 0
  set sum_y 0
  foreach memory $served {
    lassign [[lindex [dict get $memories $memory] 0] getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set feed_x [expr {($driver_x + $sum_x / [llength $served]) / 2}]
  set feed_y [expr {($driver_y + $sum_y / [llength $served]) / 2}]
  set feed [odb::dbInst_create $block $feed_master clkbuf_memory_feed_$index]
  set net [odb::dbNet_create $block clknet_memory_feed_$index]
  $net setSigType CLOCK
  [$feed findITerm A] connect $source
  [$feed findITerm Y] connect $net
  $feed setLocation $feed_x $feed_y
  $feed setPlacementStatus PLACED
  foreach memory $served {
    dict set feed_nets $memory $net
  }
  puts [format "cts: %s from %s feeds %d memories" [$feed getName] [$source getName] [llength $served]]
  incr index
}

# give every memory a buffer off its pin edge
set index 0
dict for {memory pins} $memories {
  if {[llength $pins] > 1} {
    set buffer_master [[ord::get_db] findMaster $::env(CLOCK_MEMORY_WIDE_BUFFER)]
  } else {
    set buffer_master [[ord::get_db] findMaster $::env(CLOCK_MEMORY_BUFFER)]
  }
  set parent [dict get $feed_nets $memory]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_memory_$index]
  set net [odb::dbNet_create $block clknet_memory_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }

  # place the buffer just off the pin edge
  lassign [[lindex $pins 0] getAvgXY] found x y
  set box [$memory getBBox]
  if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
    set buffer_x [expr {[$box xMin] - $offset - [$buffer_master getWidth]}]
  } else {
    set buffer_x [expr {[$box xMax] + $offset}]
  }
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clocked by %s from %s" [$memory getName] [$buffer getName] [$parent getName]]
  incr index
}

# time the ports against the built tree
set ::clock_tree_built 1
read_constraints
source [file dirname [info script]]/clock_sizing.tcl
estimate_parasitics -placement

# repair setup, then hold at both corners
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
clear_feet
detailed_placement
check_placement

save_stage 4_cts

# report the tree and timing
estimate_parasitics -placement
report_cts -out_file $::env(REPORTS)/4_cts_tree.txt
report_clock_skew -digits 1 > $::env(REPORTS)/4_cts_skew.txt
report_clock_latency -digits 1 >> $::env(REPORTS)/4_cts_skew.txt
report_stage 4_cts
