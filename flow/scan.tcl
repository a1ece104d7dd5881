# Scan insertion

# Keep the synchronizers and the TAP off the chains. A scan mux would break the
# two-stage structure of u_reset_sync, u_trst_sync, u_start_sync, u_done_sync
# and u_fail_sync, and the TAP's registers run on tck, which shift mode does
# not use.
set scan_chain_count 16
set scan_excluded {u_reset_sync.* u_trst_sync.* u_start_sync.* u_done_sync.* u_fail_sync.* u_tap.*}

proc scan_excluded {name} {
  foreach pattern $::scan_excluded {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Swap every core DFFHQN for the SDFH of the same drive and flavour, keeping
# the instance name, and tie SE to scan_en. OpenROAD's scan_replace crashes on
# this kit, so the swap is made in the database.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set flops {}
  set skipped {}
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQN(x\d+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
      continue
    }
    if {[scan_excluded [$inst getName]]} {
      lappend skipped [$inst getName]
      continue
    }
    lappend flops [list $inst SDFH${drive}_ASAP7_75t_$flavour]
  }

  foreach entry $flops {
    lassign $entry inst scan_name
    set master [$db findMaster $scan_name]
    if {$master eq "NULL"} {
      error "scan: no master $scan_name"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
  }
  puts "scan: swapped [llength $flops] flops, left [llength $skipped] excluded DFFHQN"
  return [llength $flops]
}

# Net on a port, created if the port has none
proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# Net on an output pin, created if the pin drives nothing yet
proc pin_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Stitch the chains in placement order. The flops are cut into vertical
# stripes of equal count, one chain each. A chain climbs the west half of its
# stripe and comes down the east half, so that both ends lie near the scan
# pins on the south edge.
proc stitch_scan_chains {chain_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set chains $::scan_chain_count
  set band_height [expr {2.16 * $dbu}]

  # Collect the scan flops with their centres
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set count [llength $flops]
  if {$count < $chains} {
    error "scan: only $count scan flops for $chains chains"
  }

  # Check that every flop is clocked by clk alone
  foreach entry $flops {
    set clocks [get_property [get_pins [[lindex $entry 0] getName]/CLK] clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "clk"} {
      error "scan: [[lindex $entry 0] getName] is not clocked by clk alone"
    }
  }

  # Cut the stripes, the first count % chains of them one flop longer
  set flops [lsort -integer -index 1 $flops]
  set base [expr {$count / $chains}]
  set longer [expr {$count % $chains}]
  set start 0
  set report [open $chain_file w]
  puts $report "# chain order instance polarity"
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$base + ($chain < $longer ? 1 : 0)}]
    set stripe [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length

    # Order the stripe up its west half and down its east half, snaking
    # across each band
    set half [expr {$length / 2}]
    set order {}
    foreach side {west east} part [list [lrange $stripe 0 [expr {$half - 1}]] [lrange $stripe $half end]] {
      set keyed {}
      foreach entry $part {
        lassign $entry inst x y
        set band [expr {int($y / $band_height)}]
        if {$side eq "east"} {
          set band [expr {-$band}]
        }
        set across [expr {($band % 2) ? -$x : $x}]
        lappend keyed [list $band $across $inst]
      }
      foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order [lindex $entry 2]
      }
    }

    # Connect scan_in, each QN to the next SI, and the last QN to scan_out
    set previous [port_net $block "scan_in\[$chain\]"]
    set polarity +
    set position 0
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [pin_net $block $inst QN]
      set polarity [expr {$polarity eq "+" ? "-" : "+"}]
      puts $report "$chain $position [$inst getName] $polarity"
      incr position
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
      $scan_out disconnect
      remove_idle_tie $tied
    }
    $scan_out connect $previous
    puts "scan: chain $chain has $length flops, scan_out polarity $polarity"
  }
  close $report
  puts "scan: stitched $count flops into $chains chains"
}

# Remove a tie cell left without loads when scan_out is rewired
proc remove_idle_tie {net} {
  if {[llength [$net getBTerms]] > 0} return
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} return
  set inst [[lindex $iterms 0] getInst]
  if {[string match TIE* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
