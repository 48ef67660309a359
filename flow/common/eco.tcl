# Routed repair stage

source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/markers.tcl
source [file dirname [info script]]/upsize.tcl
source $::env(LAYOUT_HOOKS)

# time the routed wires
proc read_routes {name} {
  extract_routed $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(RESULTS)/$name.spef
  read_spef $::env(RESULTS)/$name.spef
  report_stage $name
}

# list each net's pins
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

# repair slew on the nets that come within a margin of the limit, and on no other net
# A repair of the whole design also buffers nets over the hardened blocks for sharper edges than any
# limit asks (4,430 nets on the routed top), so every other net is held as it is while it runs.
# Ports that case analysis holds constant in the mode of the flow (ECO_SLEW_CONSTANTS, as port=value)
# are set free while slew is listed and repaired: the router's timer gives a constant net no edge,
# while the sign-off timer reads its slew (539 to 567 ps at SS on the routed top's scan_mode nets,
# which the flow's report left out).
proc set_constants {pairs free} {
  set current [sta::cmd_mode_name]
  foreach mode {slow fast} {
    set_mode $mode
    foreach pair $pairs {
      lassign [split $pair =] port value
      if {$free} {
        unset_case_analysis [get_ports $port]
      } else {
        set_case_analysis $value [get_ports $port]
      }
    }
  }
  set_mode $current
}

proc repair_listed_slew {limit margin} {
  set constants [setting ECO_SLEW_CONSTANTS]
  set_constants $constants 1
  set_max_transition [expr {$limit * (1.0 - $margin / 100.0)}] [current_design]
  set nets {}
  foreach name [slew_violators [setting REPORTS .]/eco_slew_nets.txt] {
    set pins [get_pins -quiet $name]
    set net [expr {[llength $pins] ? [get_nets -quiet -of_objects $pins] : [get_nets -quiet $name]}]
    if {[llength $net] != 1} {
      error "slew repair: no net for $name"
    }
    dict set nets [get_full_name $net] $net
  }
  set_max_transition $limit [current_design]

  # Nets that the layout holds already (such as port nets whose buffer could only stand far off)
  # stay out of the repair, and are held again after it.
  set fixed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      lappend fixed $net
    }
  }
  set kept 0
  foreach name [dict keys $nets] {
    if {[[sta::sta_to_db_net [dict get $nets $name]] isDoNotTouch]} {
      dict unset nets $name
      incr kept
    }
  }
  puts "slew repair: [dict size $nets] nets within $margin% of the $limit limit, $kept held nets left out"
  if {[dict size $nets] == 0} {
    set_constants $constants 0
    return
  }
  set held [get_nets *]
  set_dont_touch $held
  unset_dont_touch [dict values $nets]
  repair_design -slew_margin $margin
  unset_dont_touch $held
  foreach net $fixed {
    $net setDoNotTouch 1
  }
  set_constants $constants 0
}

# repair on the extracted wires and route what changed
# Repair buffers go where the global routes ran, and a net that the router then sends round a memory
# can break the slew limit again, so the stage runs this more than once.
proc repair_round {round markers} {
  set block [ord::get_db_block]
  set before {}
  foreach net [$block getNets] {
    dict set before [$net getName] [net_pins $net]
  }
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  # repair slew and load (everywhere, or on the listed nets), setup, buffer sizes and hold, as ECO_REPAIRS lists
  set repairs [setting ECO_REPAIRS {design setup hold}]
  global_route -start_incremental
  if {"design" in $repairs} {
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
  }
  if {"slew" in $repairs} {
    repair_listed_slew $::env(ECO_SLEW_LIMIT) $::env(ECO_SLEW_MARGIN)
  }
  if {"setup" in $repairs} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
  }
  if {"upsize" in $repairs} {
    upsize_buffers $::env(SETUP_MARGIN) 2 [setting ECO_UPSIZE_ROUNDS 5]
  }
  if {"hold" in $repairs} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  }

  # legalize only the new and resized cells
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places $name]
        && [lindex [dict get $places $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # take the wires off every net whose pins changed or moved
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || [dict get $places $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $before $name] || [dict get $before $name] ne [net_pins $net])} {
      dict set touched $name $net
    }
  }

  # take them off the nets that the last route left markers on, too
  if {[file exists $markers]} {
    set report [open $markers]
    foreach name [regexp -all -inline {net:\S+} [read $report]] {
      set net [$block findNet [string range $name 4 end]]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
    close $report
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: round $round routes [dict size $touched] nets again"

  # route the touched nets
  global_route -end_incremental
  return [route_until_clean $::env(REPORTS)/${::stage}_drc.rpt $::env(ROUTE_CALLS)]
}

# run the rounds
# The stage is 5_3_eco, or a later round of ECO_REPAIRS named by ECO_STAGE, which starts from the
# router markers that ECO_MARKERS names.
set ::stage [setting ECO_STAGE 5_3_eco]
read_routes [string range $::stage 0 3]routed
set markers $::env(REPORTS)/[setting ECO_MARKERS 5_2_route_drc.rpt]
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set left [repair_round $round $markers]
  set markers $::env(REPORTS)/${::stage}_drc.rpt
  puts "eco: round $round leaves $left markers"
  read_routes ${::stage}_$round
}

save_stage $::stage
