source flow/lib/scan.tcl

# memory clock pins leave the tree builder's macro tree, to be hung on the register tree afterwards,
# so that each memory is clocked with the flops that feed and take its data
proc detach_memory_clocks {masters} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {clk rclk wclk}} {
        lappend detached $iterm [clock_source $iterm]
        $iterm disconnect
      }
    }
  }
  return $detached
}

# whether a clock pin's path back to its port passes a clock gate
proc clock_gated {iterm} {
  set net [$iterm getNet]
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    return [clock_gated [$inst findITerm A]]
  }
  return 0
}

# each detached pin takes the output of the nearest buffer of its clock that no clock gate stands in front of:
# the memory is written and read in every cycle, and a gated leaf once clocked it only at B3 positions
proc attach_memory_clocks {detached} {
  set block [ord::get_db_block]
  foreach {iterm clock} $detached {
    lassign [[$iterm getInst] getLocation] x y
    set nearest ""
    set distance 1e18
    foreach buffer [$block getInsts] {
      if {![string match BUF* [[$buffer getMaster] getName]]} {
        continue
      }
      set output [$buffer findITerm Y]
      if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
        continue
      }
      lassign [$buffer getLocation] buffer_x buffer_y
      set here [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
      if {$here < $distance && [clock_source [$buffer findITerm A]] eq $clock && ![clock_gated [$buffer findITerm A]]} {
        set nearest $output
        set distance $here
      }
    }
    if {$nearest eq ""} {
      error "clock: no leaf buffer of $clock for [[$iterm getInst] getName]"
    }
    $iterm connect [$nearest getNet]
  }
}

# arrival of each clock at its flops and memory clock pins, at the slow corner: count, earliest, mean and latest in ps
proc write_clock_latency {file} {
  global macros
  set sinks [all_registers -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $macros} {
      lappend sinks {*}[get_pins -of_objects [get_cells [$inst getName]] -filter is_clock]
    }
  }
  set arrivals {}
  foreach pin $sinks {
    foreach clock [get_property $pin clocks] {
      set edge [sta::time_sta_ui [$clock time rise]]
      dict lappend arrivals [get_name $clock] [expr {[get_property $pin arrival_max_rise] - $edge}]
    }
  }
  set channel [open $file w]
  foreach name [lsort [dict keys $arrivals]] {
    set values [dict get $arrivals $name]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $channel [format "%s %d %.1f %.1f %.1f" $name [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
  }
  close $channel
}
