# Clock driver sizing

# upsize clock buffers whose loads see a slow edge
# The tree builder meets its slew aim on its own nets, but the memory feeds hang later loads on the
# upper nets, and routed wires come out about a quarter slower than the placement estimate. Each
# buffer that drives a clock pin slower than CLOCK_SIZING_SLEW (ps, slow corner, estimated wires)
# steps up one size in CLOCK_SIZES. Three rounds let a parent catch up with its grown loads.
set sizes $::env(CLOCK_SIZES)
set aim $::env(CLOCK_SIZING_SLEW)
set block [ord::get_db_block]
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
