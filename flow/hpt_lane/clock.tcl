source flow/lib/clock.tcl

# clock wires estimated on M5 (19 ohm/um) rather than the platform's 51
set_wire_rc -clock -layer M5
set detached [detach_memory_clocks $macros]

# core_clk from its north pin down the partition, lane_clk from its south pin into the compact lane domain.
# No wider rule on the root nets: the vertical layers have no room for it, and global routing spent its
# congestion rounds taking the rule off one net at a time
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -apply_ndr none

# each memory clock pin gets a buffer of its own at the pin, fed from the input of the nearest leaf buffer that no
# clock gate stands in front of, so that the memory is clocked with that leaf's flops. Hung on the leaf's output,
# it came 63 ps after the latest flop, at the end of the leaf's longest wire
set micron [$block getDbUnitsPerMicron]
set memory 0
foreach {iterm clock} $detached {
  set pin [$iterm getBBox]
  set nearest ""
  set distance 1e18
  foreach buffer [$block getInsts] {
    if {![string match clkbuf_leaf* [$buffer getName]] || [clock_source [$buffer findITerm A]] ne $clock ||
        [clock_gated [$buffer findITerm A]]} {
      continue
    }
    lassign [$buffer getLocation] buffer_x buffer_y
    set here [expr {abs($buffer_x - [$pin xMin]) + abs($buffer_y - [$pin yMin])}]
    if {$here < $distance} {
      set nearest $buffer
      set distance $here
    }
  }
  if {$nearest eq ""} {
    error "clock: no leaf buffer of $clock for [[$iterm getInst] getName]"
  }
  set name clock_memory$memory
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect [[$nearest findITerm A] getNet]
  [$inst findITerm Y] connect $output
  $iterm connect $output
  $inst setLocation [expr {[$pin xMin] - round(2.0 * $micron)}] [$pin yMin]
  $inst setPlacementStatus PLACED
  incr memory
}

# core_clk trim: a branch whose latest register or memory comes a buffer delay or more ahead of the target gets
# buffers at its input, as high in the tree as its own sinks allow. The tree builder balanced the unit gates'
# branches only coarsely, and the coverage and pending registers of the B3 and overhead holding units took the
# clock 60 ps ahead of the rest, which set the port skew. The target is 10 ps under the latest sink, and a
# BUFx4f is counted as 18 ps, so that each round leaves a branch short rather than late
set_propagated_clock [all_clocks]
set trim_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set trim_step 18.0
set trimmed 0
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement

  set arrivals [dict create]
  set pins [all_registers -clock_pins]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $macros} {
      lappend pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter is_clock]
    }
  }
  foreach pin $pins {
    dict set arrivals [sta::sta_to_db_pin $pin] [get_property $pin arrival_max_rise]
  }

  # tree cells from the pin down, each with its parent and the latest arrival below it
  set order {}
  set parent [dict create]
  set latest [dict create]
  set sinks {}
  set nets [list [list [[$block findBTerm core_clk] getNet] ""]]
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net above
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|ICG)} $master]} {
        lappend order $inst
        dict set parent $inst $above
        dict set latest $inst -1e9
        set output [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
        if {$output ne "NULL"} {
          lappend nets [list $output $inst]
        }
        continue
      }
      if {![dict exists $arrivals $iterm]} {
        continue
      }
      set arrival [dict get $arrivals $iterm]
      lappend sinks $arrival
      set node $above
      while {$node ne "" && [dict get $latest $node] < $arrival} {
        dict set latest $node $arrival
        set node [dict get $parent $node]
      }
    }
  }
  if {$round == 0} {
    set target [expr {[tcl::mathfunc::max {*}$sinks] - 10.0}]
  }
  puts [format "clock: trim round %d, core_clk at %.1f to %.1f ps" $round [tcl::mathfunc::min {*}$sinks] [tcl::mathfunc::max {*}$sinks]]

  # each cell takes what its latest sink leaves after the padding above it
  set padded [dict create]
  set added 0
  foreach inst $order {
    set above [dict get $parent $inst]
    set before [expr {$above eq "" ? 0.0 : [dict get $padded $above]}]
    set count [expr {int(floor(($target - [dict get $latest $inst] - $before) / $trim_step))}]
    if {[dict get $latest $inst] < 0 || $count < 1} {
      dict set padded $inst $before
      continue
    }
    dict set padded $inst [expr {$before + $count * $trim_step}]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    set net [$input getNet]
    lassign [$inst getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      set name clock_trim$trimmed
      set buffer [odb::dbInst_create $block $trim_master $name]
      set output [odb::dbNet_create $block ${name}_out]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net $output
      incr trimmed
      incr added
    }
    $input disconnect
    $input connect $net
  }
  if {$added == 0} {
    break
  }
}
puts "clock: $trimmed trim buffers"

# useful skew: the snapshot registers of the overhead holding unit take core_clk one trim buffer later. The
# 96-way channel select ends on them, while the paths that they launch kept over 100 ps at the tree stage
set late_pins [dict create]
foreach pin [get_pins -of_objects [get_cells -regexp {u_overhead_holding\.snapshot_(data|pending)_q.*}] -filter is_clock] {
  set iterm [sta::sta_to_db_pin $pin]
  dict lappend late_pins [[$iterm getNet] getName] $iterm
}
foreach name [dict keys $late_pins] {
  set iterms [dict get $late_pins $name]
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set buffer [odb::dbInst_create $block $trim_master clock_trim$trimmed]
  set output [odb::dbNet_create $block clock_trim${trimmed}_out]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [$block findNet $name]
  [$buffer findITerm Y] connect $output
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  incr trimmed
}
puts "clock: [dict size $late_pins] snapshot register groups one buffer later"

# setup is repaired after the tree with 25 ps to spare, which the reset paths into the clock gates lost from
# this estimate to the global route
set cts_setup_margin 25
