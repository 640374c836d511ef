source flow/lib/scan.tcl

set micron [$block getDbUnitsPerMicron]
set band [expr {8 * 0.27 * $micron}]

# a region of tall logic columns between memory columns is walked in vertical bands, since a horizontal band
# there crosses the memories once a band and each crossing is a scan wire of 30 um or more
set columns_west 1e18
if {[info exists scan_column_macros]} {
  foreach inst [$block getInsts] {
    if {[string match $scan_column_macros [[$inst getMaster] getName]]} {
      set columns_west [expr {min($columns_west, [[$inst getBBox] xMin])}]
    }
  }
}

set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$x < $columns_west} {
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
  } else {
    set row [expr {1000000 + int(($x - $columns_west) / $band)}]
    set key [expr {$row % 2 ? -$y : $y}]
  }
  dict lappend domains [clock_source [$inst findITerm CLK]] [list $row $key $inst]
}

# chains in snake order through bands of eight rows, split evenly over the clock's chains. The band is the
# outer key: sorted the other way round, the chain ran across every band in the order of x alone
foreach {clock numbers} $scan_chains {
  if {![dict exists $domains $clock]} {
    error "scan: no flop on $clock"
  }
  set flops {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $domains $clock]]] {
    lappend flops [lindex $entry 2]
  }
  dict unset domains $clock
  set length [expr {int(ceil(double([llength $flops]) / [llength $numbers]))}]
  if {$length > $scan_max_length} {
    error "scan: $clock needs chains of $length flops, more than $scan_max_length"
  }
  foreach number $numbers {
    set chain [lrange $flops 0 [expr {$length - 1}]]
    set flops [lrange $flops $length end]

    # no chain may end on a synchronizer's first stage, which must feed its second stage alone
    set last [expr {[llength $chain] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
      if {![first_stage [lindex $chain $index]]} {
        break
      }
    }
    if {$index < 0} {
      error "scan: chain $number holds only synchronizer stages"
    }
    set chain [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]

    set previous [[$block findBTerm "scan_in\[$number\]"] getNet]
    foreach flop $chain {
      [$flop findITerm SI] connect $previous
      set output [$flop findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
      }
      set previous [$output getNet]
    }

    # the scan output is tied low in the RTL: the tie and any buffers after it go, and the port joins the chain's last flop
    set port [$block findBTerm "scan_out\[$number\]"]
    set net [$port getNet]
    set dead_nets {}
    set dead_cells {}
    while {1} {
      lappend dead_nets $net
      set drivers {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers $iterm
        }
      }
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      if {[llength $drivers] != 1 || $loads != 1} {
        error "scan: scan_out\[$number\] is not tied off alone"
      }
      set inst [[lindex $drivers 0] getInst]
      lappend dead_cells $inst
      set master [[$inst getMaster] getName]
      if {[string match TIE* $master]} {
        break
      }
      if {![string match BUF* $master]} {
        error "scan: scan_out\[$number\] is driven through $master"
      }
      set net [[$inst findITerm A] getNet]
    }
    $port disconnect
    foreach inst $dead_cells {
      odb::dbInst_destroy $inst
    }
    foreach net $dead_nets {
      odb::dbNet_destroy $net
    }
    $port connect $previous
    puts "scan: chain $number on $clock, [llength $chain] flops"
  }
}
if {[dict size $domains]} {
  error "scan: no chain for flops on [dict keys $domains]"
}
