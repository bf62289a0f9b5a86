# Scan chains by placement, run after global placement

set block [ord::get_db_block]
set chain_count 16
set phase_net [[[register_clock_gate] findITerm ENA] getNet]
set lockup_master [[ord::get_db] findMaster $::tech_lockup_latch]

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc first_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return NULL
}

# A flop is in reg_clk when its clock passes the gate that reg_phase enables
proc clock_domain { net } {
  global phase_net
  set driver [net_driver $net]
  if { $driver == "NULL" } {
    return clk
  }
  set inst [$driver getInst]
  if { [string match ICG* [[$inst getMaster] getName]] } {
    if { [[$inst findITerm ENA] getNet] == $phase_net } {
      return reg_clk
    }
    return [clock_domain [[$inst findITerm CLK] getNet]]
  }
  return [clock_domain [first_input $inst]]
}

# A flop is gated when a clock gate other than the register gate lies on its clock path.
# Such gates' leaf nets reach sinks far apart and arrive late, so chains neither start nor
# end on their flops where an ungated flop is at hand: the chain ends are port registers,
# which must arrive near the mean.
proc clock_gated { net } {
  global phase_net
  set driver [net_driver $net]
  if { $driver == "NULL" } {
    return 0
  }
  set inst [$driver getInst]
  if { [string match ICG* [[$inst getMaster] getName]] } {
    if { [[$inst findITerm ENA] getNet] == $phase_net } {
      return [clock_gated [[$inst findITerm CLK] getNet]]
    }
    return 1
  }
  return [clock_gated [first_input $inst]]
}

# A flop that samples a port through buffers alone may be a synchronizer's first stage
proc samples_port { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      return 1
    }
  }
  set driver [net_driver $net]
  if { $driver == "NULL" } {
    return 0
  }
  set inst [$driver getInst]
  if { [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } {
    return [samples_port [first_input $inst]]
  }
  return 0
}

proc flop_output { inst } {
  set output [$inst findITerm QN]
  if { [$output getNet] == "NULL" } {
    $output connect [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
  }
  $output getNet
}

# Drivers that served only the net that a scan output leaves
proc remove_dangling { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set input [first_input $inst]
    odb::dbInst_destroy $inst
    if { $input != "NULL" } {
      remove_dangling $input
    }
  }
  odb::dbNet_destroy $net
}

# Scan flops with place, domain and whether a chain may end on them
set scan_masters [dict values $::tech_scan_twins]
set flops {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ni $scan_masters } {
    continue
  }
  lassign [$inst getLocation] x y
  set domain [clock_domain [[$inst findITerm CLK] getNet]]
  set may_end [expr { ![samples_port [[$inst findITerm D] getNet]] \
    && ![string match -nocase *sync* [$inst getName]] }]
  set ungated [expr { ![clock_gated [[$inst findITerm CLK] getNet]] }]
  lappend flops [list $inst $x $y $domain $may_end $ungated]
}

# Chains
# The flops are cut into 16 strips of equal count from west to east. Each chain runs north
# through the west half of its strip and back south through the east half, so that both ends
# lie near the south edge, where the scan pins are. Within a chain the clk flops come before
# the reg_clk flops, so a chain changes clock at most once and needs one lockup latch there.
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]
set report [open $::env(FLOW_BUILD)/reports/scan_chains.rpt w]
puts $report [format "%-6s %6s %8s %10s  %s" chain flops lockups length_um "first / last"]
set lockups 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set strip [lrange $flops [expr { $chain * $total / $chain_count }] \
    [expr { ($chain + 1) * $total / $chain_count - 1 }]]
  set half [expr { [llength $strip] / 2 }]
  set order [concat \
    [lsort -integer -index 2 [lrange $strip 0 [expr { $half - 1 }]]] \
    [lsort -integer -decreasing -index 2 [lrange $strip $half end]]]
  set order [concat [lsearch -all -inline -index 3 $order clk] \
    [lsearch -all -inline -index 3 $order reg_clk]]

  # The first flop takes scan_in: the southmost ungated flop of the first domain, where
  # there is one.
  set first_domain [lindex $order 0 3]
  set first ""
  foreach index [lsearch -all -index 5 $order 1] {
    if { [lindex $order $index 3] == $first_domain } {
      set first $index
      break
    }
  }
  if { $first != "" } {
    set order [concat [list [lindex $order $first]] [lreplace $order $first $first]]
  }

  # The last flop drives scan_out, so it must not be a synchronizer's first stage. An
  # ungated one of the last domain is taken where there is one.
  set candidates [lsearch -all -index 4 $order 1]
  if { [llength $candidates] == 0 } {
    utl::error FLW 30 "chain $chain has no flop that may end it"
  }
  set last_domain [lindex $order end 3]
  set last [lindex $candidates end]
  foreach index [lreverse $candidates] {
    if { [lindex $order $index 5] && [lindex $order $index 3] == $last_domain } {
      set last $index
      break
    }
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous_domain ""
  set previous_clock NULL
  set length 0
  set chain_lockups 0
  lassign {} previous_x previous_y
  foreach flop $order {
    lassign $flop inst x y domain
    if { $previous_domain != "" && $domain != $previous_domain } {
      # The latch is open while the launching clock is low, which holds the shifted bit
      # past the capturing edge of the other branch.
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect $previous_clock
      set previous [odb::dbNet_create $block scan_lockup_${chain}_q]
      [$latch findITerm Q] connect $previous
      $latch setLocation [expr { ($x + $previous_x) / 2 }] [expr { ($y + $previous_y) / 2 }]
      $latch setPlacementStatus PLACED
      incr chain_lockups
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    if { $previous_x != "" } {
      set length [expr { $length + abs($x - $previous_x) + abs($y - $previous_y) }]
    }
    set previous [flop_output $inst]
    set previous_clock [[$inst findITerm CLK] getNet]
    set previous_domain $domain
    set previous_x $x
    set previous_y $y
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $previous
  if { $old != "NULL" } {
    remove_dangling $old
  }

  incr lockups $chain_lockups
  puts $report [format "%-6d %6d %8d %10.0f  %s / %s" $chain [llength $order] $chain_lockups \
    [ord::dbu_to_microns $length] [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
}
close $report
global_connect
puts "scan: $total flops in $chain_count chains, $lockups lockup latches"
