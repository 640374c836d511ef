source flow/lib/load.tcl
source flow/lib/scan.tcl
source eco/setup.tcl
package require json
read_db $::env(START)
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# fill out, so that the new cells find room beside the logic they join
set removed_fill 0
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr removed_fill
  }
}
puts "eco: $removed_fill fill cells removed"

set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# the incremental global route opens ahead of the patch, so that it sees every net the patch makes
global_route -start_incremental

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# the patch: new registers, the changed registers' new cones, and where each net comes from
set patch_file [open $::env(CONES)]
set patch [json::json2dict [read $patch_file]]
close $patch_file

# instance names keep the database's escaped brackets
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

set nets [dict create]
proc patch_net {name} {
  global block nets patch
  if {[dict exists $nets $name]} {
    return [dict get $nets $name]
  }
  set source [dict get $patch nets $name]
  switch [dict get $source kind] {
    new {
      set net [odb::dbNet_create $block [db_name eco_$name]]
    }
    port {
      set net [[$block findBTerm [dict get $source name]] getNet]
    }
    existing {
      set inst [$block findInst [db_name [dict get $source inst]]]
      if {$inst eq "NULL"} {
        error "eco: [dict get $source inst] is not in the released database"
      }
      set iterm [$inst findITerm [dict get $source pin]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [db_name eco_$name]]
        $iterm connect $net
      }
    }
  }
  dict set nets $name $net
  return $net
}

# cones as synthesized from the patched RTL; gate names get a prefix, since the released ones are taken
set added {}
foreach cell [dict get $patch cells] {
  set master [$db findMaster [dict get $cell master]]
  set inst [odb::dbInst_create $block $master [db_name eco_[dict get $cell name]]]
  foreach {pin net} [concat {*}[dict get $cell pins]] {
    [$inst findITerm $pin] connect [patch_net $net]
  }
  lappend added $inst
}

# new registers keep their names, as scan flops
set scan_enable [$block findNet scan_en]
set registers {}
foreach register [dict get $patch registers] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [dict get $register master] -> size vt]} {
    error "eco: register [dict get $register name] is a [dict get $register master]"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] [db_name [dict get $register name]]]
  [$inst findITerm D] connect [patch_net [dict get $register d]]
  [$inst findITerm QN] connect [patch_net [dict get $register qn]]
  [$inst findITerm SE] connect $scan_enable
  lappend added $inst
  lappend registers $inst
}

# changed registers take their new cones; the old cones are swept where nothing else reads them
set orphans {}
foreach endpoint [dict get $patch changed] {
  set inst [$block findInst [db_name [dict get $endpoint inst]]]
  set iterm [$inst findITerm D]
  lappend orphans [$iterm getNet]
  $iterm disconnect
  $iterm connect [patch_net [dict get $endpoint d]]
}

# a released gate dies when every load of every output is gone or dead; the dead are found first and then
# removed, since removing one at a time corrupted the heap
set dead [dict create]
proc live_loads {net} {
  global dead
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $dead [[$iterm getInst] getName]]} {
      incr loads
    }
  }
  return $loads
}
while {[llength $orphans]} {
  set net [lindex $orphans 0]
  set orphans [lrange $orphans 1 end]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [live_loads $net]} {
    continue
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] getType] ne "CORE" || [regexp {^(SDFH|DFF|ICG)} [[$inst getMaster] getName]]} {
    continue
  }
  set loaded 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [live_loads [$iterm getNet]]} {
      set loaded 1
    }
  }
  if {$loaded || [dict exists $dead [$inst getName]]} {
    continue
  }
  dict set dead [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend orphans [$iterm getNet]
    }
  }
}
set emptied {}
dict for {name inst} $dead {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getNet] ni $emptied} {
      lappend emptied [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
}
set removed_nets 0
foreach net $emptied {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
    incr removed_nets
  }
}
set swept [dict size $dead]
puts "eco: [llength $added] cells added ([llength $registers] registers), $swept cells and $removed_nets nets swept"

# each new cell at the mean of the cells it connects to, taken in rounds outward from the released ones
proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set unplaced $added
for {set round 0} {$round < 20 && [llength $unplaced]} {incr round} {
  set next {}
  set located {}
  foreach inst $unplaced {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || $net eq $scan_enable} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbor [$other getInst]
        if {$neighbor eq $inst || $neighbor in $unplaced} {
          continue
        }
        lassign [pin_point $other] px py
        incr x $px
        incr y $py
        incr count
      }
    }
    if {$count} {
      lappend located [list $inst [expr {$x / $count}] [expr {$y / $count}]]
    } else {
      lappend next $inst
    }
  }
  foreach entry $located {
    lassign $entry inst x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set unplaced $next
}
if {[llength $unplaced]} {
  error "eco: [llength $unplaced] new cells connect to nothing placed"
}

# then relaxed: each new cell moves to the mean of every cell it connects to, new ones included, so that a chain of
# new cells lies between its released ends and not in a heap beside one of them
for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $added {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || $net eq $scan_enable} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lassign [pin_point $other] px py
          incr x $px
          incr y $py
          incr count
        }
      }
    }
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  }
}

# only new cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# a new register takes the clock branch and the scan chain of the nearest core_clk register: it joins the
# branch's leaf net and stands in the chain just ahead of that register
set stitched {}
foreach register $registers {
  lassign [pin_point [$register findITerm CLK]] x y
  set nearest NULL
  set best 1e18
  foreach inst [$block getInsts] {
    if {$inst in $registers || ![string match SDFH* [[$inst getMaster] getName]] || [first_stage $inst]} {
      continue
    }
    lassign [pin_point [$inst findITerm CLK]] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best && [clock_source [$inst findITerm CLK]] eq "core_clk"} {
      set best $distance
      set nearest $inst
    }
  }
  [$register findITerm CLK] connect [[$nearest findITerm CLK] getNet]
  set scan_in [$nearest findITerm SI]
  [$register findITerm SI] connect [$scan_in getNet]
  $scan_in disconnect
  $scan_in connect [[$register findITerm QN] getNet]
  puts "eco: [$register getName] on [[[$nearest findITerm CLK] getNet] getName], ahead of [$nearest getName]\
    ([format %.1f [expr {double($best) / $micron}]] um)"
  lappend stitched [[$register findITerm SI] getNet]
}

# setup, hold and slew before any routing, so that every repair buffer is routed with the patch. The repairs see
# every wire estimated from the placement, since the released extraction has no wires for the new nets (the
# first passes' repairs saw none of their delay), and they may change the patch alone: released cells, and
# released nets that no new cell reaches, are held. The margins stay below the released slack
set patch_cells [dict create]
foreach inst $added {
  dict set patch_cells [$inst getName] 1
}
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $patch_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} {
    continue
  }
  set reached 0
  foreach iterm [$net getITerms] {
    if {[dict exists $patch_cells [[$iterm getInst] getName]]} {
      set reached 1
      break
    }
  }
  if {!$reached} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
estimate_parasitics -placement
repair_design
repair_timing -hold -hold_margin $eco_hold_margin -max_passes 200
repair_timing -setup -setup_margin $eco_setup_margin -max_passes 200
read_sdc [string map {_func.sdc _shift.sdc} $sdc_func]
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $eco_hold_margin -max_passes 200
read_sdc $sdc_func
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
foreach object $held {
  $object setDoNotTouch 0
}

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# every net whose pins changed or were added loses its wires and is routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach endpoint [dict get $patch changed] {
  set net [[[$block findInst [db_name [dict get $endpoint inst]]] findITerm D] getNet]
  dict set touched [$net getName] $net
}
foreach net $stitched {
  dict set touched [$net getName] $net
}
puts "eco: [dict size $touched] nets with changed pins"

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion
global_connect
write_db $out/eco_placed.odb.partial
file rename -force $out/eco_placed.odb.partial $out/eco_placed.odb
