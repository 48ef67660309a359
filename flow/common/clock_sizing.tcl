# Clock driver sizing

# split long clock nets
# At the top, trunk nets of 150 um and more came out of routing at up to 93 ps though the estimate
# put them under 42 ps. Where CLOCK_SPLIT_LENGTH is set, a net whose farthest load lies further from
# its driver than that (um, Manhattan) gets buffers halfway, twice over.
set block [ord::get_db_block]
if {[info exists ::env(CLOCK_SPLIT_LENGTH)] && $::env(CLOCK_SPLIT_LENGTH) ne ""} {
  set units [$block getDbUnitsPerMicron]
  set limit [expr {$::env(CLOCK_SPLIT_LENGTH) * $units}]
  set split_master [[ord::get_db] findMaster $::env(CLOCK_SPLIT_BUFFER)]
  set index 0
  for {set pass 1} {$pass <= 2} {incr pass} {
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver ""
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } else {
          lappend loads $iterm
        }
      }
      if {$driver eq "" || ![llength $loads]} {
        continue
      }
      lassign [$driver getAvgXY] found driver_x driver_y
      set points [lmap iterm $loads {list $iterm {*}[lrange [$iterm getAvgXY] 1 2]}]
      set far 0
      foreach point $points {
        lassign $point iterm x y
        set far [expr {max($far, abs($x - $driver_x) + abs($y - $driver_y))}]
      }
      if {$far <= $limit} {
        continue
      }

      # Move the loads behind buffers halfway to their centre, one buffer for each half of the
      # loads along the longer side of their spread, so that neither new net spans the old one.
      set xs [lmap point $points {lindex $point 1}]
      set ys [lmap point $points {lindex $point 2}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
      set points [lsort -integer -index $axis $points]
      set half [expr {([llength $points] + 1) / 2}]
      set groups [list [lrange $points 0 [expr {$half - 1}]]]
      if {[llength $points] > 1} {
        lappend groups [lrange $points $half end]
      }
      foreach group $groups {
        set buffer [odb::dbInst_create $block $split_master clkbuf_split_$index]
        set split_net [odb::dbNet_create $block clknet_split_$index]
        $split_net setSigType CLOCK
        set sum_x 0
        set sum_y 0
        foreach point $group {
          lassign $point iterm x y
          $iterm disconnect
          $iterm connect $split_net
          incr sum_x $x
          incr sum_y $y
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $split_net
        $buffer setLocation [expr {($driver_x + $sum_x / [llength $group]) / 2}] [expr {($driver_y + $sum_y / [llength $group]) / 2}]
        $buffer setPlacementStatus PLACED
        incr index
      }
    }
    puts "clock sizing: pass $pass, $index split buffers in all"
  }
  detailed_placement
}

# upsize clock buffers whose loads see a slow edge
# The tree builder meets its slew aim on its own nets, but the memory feeds hang later loads on the
# upper nets, and routed wires come out about a quarter slower than the placement estimate. Each
# buffer that drives a clock pin slower than CLOCK_SIZING_SLEW (ps, slow corner, estimated wires)
# steps up one size in CLOCK_SIZES. Three rounds let a parent catch up with its grown loads.
set sizes $::env(CLOCK_SIZES)
set aim $::env(CLOCK_SIZING_SLEW)
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set resized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }

    # find the driver and the slowest load
    set driver ""
    set worst 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] == 0} {
        continue
      }
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      set worst [expr {max($worst, $slew)}]
    }

    # step the driver up one size
    if {$driver eq "" || $worst <= $aim} {
      continue
    }
    set step [lsearch -exact $sizes [[$driver getMaster] getName]]
    if {$step < 0 || $step == [llength $sizes] - 1} {
      puts [format "clock sizing: %s (%s) drives %.1f ps and is left as it is" [$driver getName] [[$driver getMaster] getName] $worst]
      continue
    }
    $driver swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$step + 1}]]]
    incr resized
  }
  puts "clock sizing: round $round, $resized clock buffers upsized"
  if {$resized == 0} {
    break
  }
}
