# Top scan chain stitching

set block [ord::get_db_block]

# Chains 12 to 14 take the top's gpu_clk flops and chain 15 its fabric_clk flops, so that no
# chain mixes clocks. Chains 0 to 11 pass through the slices and are wired in the RTL.
set chains {gpu_clk {12 13 14} fabric_clk {15}}

# collect the scan flops of each clock with their places
set flops [dict create gpu_clk {} fabric_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [[$inst findITerm CLK] getNet]

  # follow a gated clock back through its gate
  while {$clock ne "NULL"} {
    set gate ""
    foreach iterm [$clock getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq ""} {
      break
    }
    set clock [[$gate findITerm CLK] getNet]
  }
  set name [expr {$clock eq "NULL" ? "" : [$clock getName]}]
  if {![dict exists $flops $name]} {
    error "scan: [$inst getName] is clocked by '$name'"
  }
  set box [$inst getBBox]
  dict lappend flops $name [list $inst [$box xCenter] [$box yCenter]]
}

# net of a port, made if the port has none
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Cut each clock's flops into strips from west to east, one a chain. A chain runs east along
# the lower half of its strip and back west along the upper half.
set report [open $::env(RESULTS)/scan_chains.txt w]
dict for {clock numbers} $chains {
  set sorted [lsort -integer -index 1 [dict get $flops $clock]]
  set share [expr {double([llength $sorted]) / [llength $numbers]}]
  foreach chain $numbers index [lsearch -all $numbers *] {
    set strip [lrange $sorted [expr {int(round($index * $share))}] [expr {int(round(($index + 1) * $share)) - 1}]]
    set middle [lindex [lsort -integer [lmap flop $strip {lindex $flop 2}]] [expr {[llength $strip] / 2}]]
    set out {}
    set back {}
    foreach flop $strip {
      if {[lindex $flop 2] < $middle} {
        lappend out $flop
      } else {
        lappend back $flop
      }
    }
    set order [concat [lsort -integer -index 1 $out] [lsort -integer -decreasing -index 1 $back]]

    # Keep a synchronizer's first stage off the end of a chain, where it would drive scan_out.
    if {[string match *.meta\$* [[lindex $order end 0] getName]]} {
      set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
    }

    # connect the chain from scan_in to scan_out
    set net [port_net $block "scan_in\[$chain\]"]
    foreach flop $order {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $net
      }
      puts $report "$chain [$inst getName]"
    }

    # move scan_out from its tie cell to the last flop
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$old ne "NULL" && ![llength [$old getBTerms]]} {
      set loads [llength [lmap iterm [$old getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
      if {!$loads} {
        foreach iterm [$old getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old
      }
    }
    puts "scan: chain $chain on $clock holds [llength $order] flops"
  }
}
close $report
