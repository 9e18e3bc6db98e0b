source [file join [file dirname [file normalize [info script]]] settings.tcl]
set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build_dir/place.odb"}]
read_db $placed_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0
set open 0

# A miss listed in signoff/pending as floorplan/NAME is reported as open and lands; a listed check
# that passes fails, so that its row is removed.
set pending {}
set pending_file $project_dir/signoff/pending
if {[file exists $pending_file]} {
  set channel [open $pending_file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^floorplan/(\S+)\s+(.*)$} $line -> name reason]} {
      dict set pending $name $reason
    }
  }
  close $channel
}

proc check {name ok detail} {
  set listed [dict exists $::pending $name]
  if {$ok && !$listed} {
    puts "pass  $name: $detail"
    incr ::passed
  } elseif {$ok} {
    puts "FAIL  $name: $detail, but signoff/pending still lists it"
    incr ::failed
  } elseif {$listed} {
    puts "open  $name: $detail ([dict get $::pending $name])"
    incr ::open
  } else {
    puts "FAIL  $name: $detail"
    incr ::failed
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# utilization: cells, taps and macros over the core, and the outline's shape
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core [$block getCoreArea]
set utilization [expr {$area / ([um [$core dx]] * [um [$core dy]])}]
set shape [expr {double([$core dx]) / [$core dy]}]
check utilization [expr {$utilization >= $target_utilization - $utilization_band && $utilization <= $placed_utilization_limit}] \
  [format "%.1f %% placed, held to %.1f to %.1f %%" [expr {100 * $utilization}] [expr {100 * ($target_utilization - $utilization_band)}] [expr {100 * $placed_utilization_limit}]]
check outline [expr {abs($shape - $aspect_ratio) <= 0.1}] [format "core %.1f x %.1f um, %.2f:1" [um [$core dx]] [um [$core dy]] $shape]

# names: none may hold a file path, which would tie the layout to the checkout's folder
set path_names {}
foreach object [concat [$block getInsts] [$block getNets] [$block getBTerms]] {
  set name [string map {\\ {}} [$object getName]]
  if {[regexp {\$/|^/} $name] || [string first $project_dir $name] >= 0} {
    lappend path_names $name
  }
}
check names [expr {[llength $path_names] == 0}] [expr {[llength $path_names] == 0 ? "no instance, net or port name holds a file path" : "[llength $path_names] names hold a file path, such as [lindex $path_names 0]"}]

# keep-outs: a halo round every macro, with no cell and no row inside it
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set halo [$macro getHalo]
  set want [expr {round($macro_halo * $dbu)}]
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $want}]
  set y0 [expr {[$box yMin] - $want}]
  set x1 [expr {[$box xMax] + $want}]
  set y1 [expr {[$box yMax] + $want}]
  set intruders 0
  foreach inst [$block getInsts] {
    if {$inst eq $macro || [[$inst getMaster] isBlock]} continue
    set other [$inst getBBox]
    if {[$other xMin] < $x1 && [$other xMax] > $x0 && [$other yMin] < $y1 && [$other yMax] > $y0} {
      incr intruders
    }
  }
  foreach row [$block getRows] {
    set other [$row getBBox]
    if {[$other xMin] < $x1 && [$other xMax] > $x0 && [$other yMin] < $y1 && [$other yMax] > $y0} {
      incr intruders
    }
  }
  set sides [expr {$halo eq "NULL" ? {} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}]
  check "keep-out [$macro getName]" [expr {$sides eq [list $want $want $want $want] && $intruders == 0}] \
    "halo $macro_halo um, $intruders cells or rows inside"
}

# macros: columns and orientations of the plan, pins facing the logic
set expected {u_lb0 MY u_lb1 MY u_lb2 MY u_lb3 R0 u_lb4 R0 u_lb5 R0 u_gb0 MY u_gb1 R0}
foreach macro $macros {
  regexp {(u_[lg]b\d)/[^/]+$} [$macro getName] -> unit
  check "orientation $unit" [expr {[dict exists $expected $unit] && [$macro getOrient] eq [dict get $expected $unit]}] [$macro getOrient]
  dict set placed $unit [$macro getBBox]
}
set column_a [list [dict get $placed u_lb0] [dict get $placed u_lb1] [dict get $placed u_lb2]]
set flush [expr {[[lindex $column_a 0] xMin] == [$core xMin] && [[lindex $column_a 1] xMin] == [$core xMin] && [[lindex $column_a 2] xMin] == [$core xMin]}]
set gap [expr {[um [[dict get $placed u_lb0] yMin]] - [um [[dict get $placed u_lb1] yMax]] - 2 * $macro_halo}]
check "west column" [expr {$flush && $gap >= $west_pin_gap}] [format "flush with the core: %s, pin gap %.1f um" [expr {$flush ? "yes" : "no"}] $gap]

# pins: side and layer
set die [$block getDieArea]
proc side_of {bterm} {
  set die [[ord::get_db_block] getDieArea]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] <= [$die xMin]} { return [list west $layer [$box yMin]] }
      if {[$box xMax] >= [$die xMax]} { return [list east $layer [$box yMin]] }
      if {[$box yMin] <= [$die yMin]} { return [list south $layer [$box xMin]] }
      if {[$box yMax] >= [$die yMax]} { return [list north $layer [$box xMin]] }
    }
  }
  return {none none 0}
}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[regexp {^(pix_in_)} $name]} {
    set want [list west $west_pin_layer]
  } elseif {[regexp {^rgb_out_} $name]} {
    set want [list east $east_pin_layer]
  } else {
    set want [list south $south_pin_layer]
  }
  lassign [side_of $bterm] side layer along
  if {[list $side $layer] ne $want} {
    lappend misplaced "$name on $side $layer"
  }
  if {$name eq "clk" && ($side ne "south" || [um $along] > [um [[dict get $placed u_lb3] xMin]])} {
    lappend misplaced "clk away from the southwest corner"
  }
}
check "pin sides" [expr {[llength $misplaced] == 0}] [expr {[llength $misplaced] ? [join $misplaced ", "] : "west raw input, east rgb output, south clock, ring and scan"}]

# routing layers: settings against the specification's limits, supply pins on the top supply layer
set channel [open $limits_file]
set limits [read $channel]
close $channel
regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer
set supply_pin_layers {}
foreach net {VDD VSS} {
  foreach pin [[$block findBTerm $net] getBPins] {
    foreach box [$pin getBoxes] {
      dict set supply_pin_layers [[$box getTechLayer] getName] 1
    }
  }
}
set signal_pin_layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  dict set signal_pin_layers [lindex [side_of $bterm] 1] 1
}
set signal_ok [expr {[lindex $signal_layers 1] eq $top_layer && [lindex $signal_layers 0] eq "M2"}]
set supply_ok [expr {$supply_layers eq [list M8 $top_supply_layer] && [dict keys $supply_pin_layers] eq $top_supply_layer}]
set pins_ok 1
foreach layer [dict keys $signal_pin_layers] {
  if {[lsearch {M2 M3 M4 M5 M6 M7} $layer] > [lsearch {M2 M3 M4 M5 M6 M7} $top_layer] || $layer ni {M2 M3 M4 M5 M6 M7}} {
    set pins_ok 0
  }
}
check "routing layers" [expr {$signal_ok && $supply_ok && $pins_ok}] \
  "signals [join $signal_layers -] (limit $top_layer), supply [join $supply_layers -] with pins on [dict keys $supply_pin_layers], signal pins on [dict keys $signal_pin_layers]"

# scan: every scan flop on one of the chains, each chain on one clock, scan_en on every SE
# The port behind an input pin, through buffers and clock gates.
proc source_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach candidate [$net getITerms] {
      if {![$candidate isOutputSignal]} continue
      set inst [$candidate getInst]
      set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
      set next [[$inst findITerm $input] getNet]
    }
    set net $next
  }
  return none
}

# The pin that a net carries the chain to, through buffers: the next SI or a scan_out port.
proc chain_step {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set found [chain_step [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
set lengths {}
for {set chain 0} {$chain <= $ring_chain} {incr chain} {
  set want [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set clocks {}
  set enables {}
  set end ""
  while {$length <= $scan_flops} {
    set step [chain_step $net]
    if {$step eq "" || [string match scan_out* [$step getName]]} {
      set end [expr {$step eq "" ? "" : [$step getName]}]
      break
    }
    set flop [$step getInst]
    dict set clocks [source_port [$flop findITerm CLK]] 1
    dict set enables [source_port [$flop findITerm SE]] 1
    set net [[$flop findITerm QN] getNet]
    incr length
  }
  incr chained $length
  lappend lengths $length
  set ok [expr {$end eq "scan_out\[$chain\]" && [dict keys $clocks] eq $want && [dict keys $enables] eq "scan_en"}]
  check "chain $chain" $ok "$length flops, scan_in\[$chain\] to [expr {$end eq {} ? {nowhere} : $end}], clocked by [dict keys $clocks], enabled by [dict keys $enables]"
}
check "chains" [expr {$chained == $scan_flops && [llength $lengths] == $clk_chains + 1}] "[llength $lengths] chains hold $chained of $scan_flops scan flops"

puts "$passed passed, $open open, $failed failed"
exit [expr {$failed > 0}]
