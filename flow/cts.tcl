source [file join [file dirname [file normalize [info script]]] stage.tcl]
open_stage place {slow fast}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Port buffering leaves the core side of a port under the port's own name, which the Verilog writer then
# drives from both the core and the buffer, so such nets are renamed.
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    $net rename [$bterm getName]_core
  }
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc place_at {inst x y} {
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
}

# clock gates and sinks
set clk_net [$block findNet clk]
set gates {}
set sram_pins {}
set free_sinks {}
foreach iterm [$clk_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend sram_pins $iterm
  } elseif {[string match ICG* [$master getName]]} {
    lappend gates $inst
  } else {
    lappend free_sinks $iterm
  }
}
if {[llength $sram_pins] != 8 || [llength $gates] == 0} {
  error "expected the eight SRAM clock pins and the lane clock gates on clk"
}

# The trunk ends at the centroid of every register that clk reaches, through the gates too, so that the
# free tree and the gated trees start from one point.
set sum_x 0.0
set sum_y 0.0
set count 0
set gated_nets {}
foreach gate $gates {
  lappend gated_nets [[$gate findITerm GCLK] getNet]
}
foreach net [concat [list $clk_net] $gated_nets] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
    lassign [centre_of $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
}
set end_x [expr {$sum_x / $count}]
set end_y [expr {$sum_y / $count}]
puts [format "clock registers: %d, centroid %.1f %.1f um" $count $end_x $end_y]

# SRAM clock pins leave the net until the register tree is built, so that the tree builder does not give
# them a macro tree of their own.
foreach iterm $sram_pins {
  $iterm disconnect
}

# Trunk from the southwest pin: north, then east to the centroid, one SLVT buffer every trunk_step.
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set start_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set start_y [um [$pin_box yMax]]
set length [expr {abs($end_y - $start_y) + abs($end_x - $start_x)}]
set stages [expr {int(ceil($length / $trunk_step))}]
set step [expr {$length / $stages}]
set trunk_master [$db findMaster $trunk_buffer]
set driven $clk_net
set trunk_nets {}
for {set index 0} {$index < $stages} {incr index} {
  set along [expr {($index + 0.5) * $step}]
  set rise [expr {abs($end_y - $start_y)}]
  if {$along <= $rise} {
    set x $start_x
    set y [expr {$start_y + $along}]
  } else {
    set x [expr {$start_x + ($along - $rise) * ($end_x > $start_x ? 1 : -1)}]
    set y $end_y
  }
  set buffer [odb::dbInst_create $block $trunk_master clk_trunk_buffer_$index]
  set net [odb::dbNet_create $block clk_trunk_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $driven
  [$buffer findITerm Y] connect $net
  place_at $buffer $x $y
  lappend trunk_nets $net
  set driven $net
}
set trunk_end $driven

# The gates hang on the trunk's end, in SLVT like the clock buffers, and a root buffer beside them drives
# the free registers, so that each of the four trees starts one cell after the trunk.
foreach gate $gates {
  $gate swapMaster [$db findMaster [regsub {_L$} [[$gate getMaster] getName] _SL]]
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $trunk_end
  place_at $gate $end_x $end_y
}
set root [odb::dbInst_create $block [$db findMaster $tree_root_buffer] clk_free_root]
set free_net [odb::dbNet_create $block clk_free]
$free_net setSigType CLOCK
[$root findITerm A] connect $trunk_end
[$root findITerm Y] connect $free_net
place_at $root $end_x $end_y
foreach iterm $free_sinks {
  $iterm disconnect
  $iterm connect $free_net
}
puts [format "trunk: %d buffers over %.1f um, %d gates and %d free registers at its end" $stages $length \
  [llength $gates] [llength $free_sinks]]

# Wide wires and double spacing on the trunk, on M6 and M7 only: wide wires on M4 and M5 broke those
# layers' rectangle-only rule where they met vias. M6 and M7 forbid a width that is an even multiple of
# the minimum (M6.W.3, M7.W.3), and r7's double-width trunk drew that error at its wire ends, so the
# trunk takes three times the minimum width.
set tech [ord::get_db_tech]
set trunk_width_factor 3
set widths {}
set spacings {}
foreach name {M6 M7} {
  set layer [$tech findLayer $name]
  lappend widths $name [um [expr {$trunk_width_factor * [$layer getWidth]}]]
  lappend spacings $name [um [expr {2 * [$layer getSpacing]}]]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# trees below the trunk
detailed_placement
# The tree is built and balanced on the M5 figures of its long wires. The fitted clock figure counts
# every leaf's vias into each um, and put the trees' mean arrivals 120 to 200 ps above r2's extraction.
set_wire_rc -clock -layer $clock_estimate_layer
set tree_nets [list [$free_net getName] ring_clk]
# The tree builder looks its nets up by a name without escapes, so the gated nets lose their brackets.
foreach net $gated_nets {
  $net rename [regsub -all {\\?\[(\d+)\\?\]} [$net getName] {_\1}]
  lappend tree_nets [$net getName]
}
clock_tree_synthesis -clk_nets $tree_nets -root_buf $tree_root_buffer -buf_list $tree_buffers \
  -sink_clustering_enable -sink_clustering_size $tree_cluster_size -sink_clustering_max_diameter $tree_cluster_diameter \
  -apply_ndr none -repair_clock_nets

# Each SRAM clock pin gets a leaf buffer of its own beside the pin, driven from the net that feeds the
# nearest leaf buffer of the free tree, so that the macro's clock arrives with the registers' clocks.
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_*_clk_free [$inst getName]]} {
    lappend leaf_buffers $inst
  }
}
if {[llength $leaf_buffers] == 0} {
  error "the free tree has no leaf buffers"
}
foreach iterm $sram_pins {
  set macro [$iterm getInst]
  set pin_box [$iterm getBBox]
  set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set pin_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set best ""
  set best_distance 1e9
  foreach leaf $leaf_buffers {
    lassign [centre_of $leaf] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set name [string map {/ _} [$macro getName]]_clk
  set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_$name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set macro_box [$macro getBBox]
  set outward [expr {$macro_halo + 1.0}]
  if {abs($pin_x - [um [$macro_box xMin]]) < abs($pin_x - [um [$macro_box xMax]])} {
    place_at $buffer [expr {$pin_x - $outward - 1.0}] $pin_y
  } else {
    place_at $buffer [expr {$pin_x + $outward}] $pin_y
  }
  puts [format "%s clock: own buffer beside the pin, fed like %s %.1f um away" [$macro getName] [$best getName] $best_distance]
}

# The global router routes a clock net with any register on it as a leaf, on the signal layers. The tree
# builder leaves a few registers on nets that feed leaf buffers, and one such net on r4's tree took 41 fF
# of M2 to M4 and reached its leaf buffers at 259 ps of slew. Those registers get a buffer of their own,
# so that every net that feeds the tree stays on M6 and M7.
set register_pins {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    dict lappend register_pins [[$iterm getNet] getName] $iterm
  }
}
set split_master [$db findMaster [lindex $tree_buffers 0]]
set split_count 0
dict for {name iterms} $register_pins {
  set net [$block findNet $name]
  set feeds_tree 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || $load in $iterms} continue
    foreach output [[$load getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
        set feeds_tree 1
      }
    }
  }
  if {!$feeds_tree} continue
  set buffer [odb::dbInst_create $block $split_master clkbuf_registers_$split_count]
  set leaf [odb::dbNet_create $block clknet_registers_$split_count]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leaf
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [centre_of [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    $iterm disconnect
    $iterm connect $leaf
  }
  place_at $buffer [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
  incr split_count
}
puts "registers taken off tree nets: $split_count buffers"
detailed_placement

# Mean arrival at the registers of each tree that starts at the trunk's end.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
proc tree_means {roots} {
  set sums {}
  foreach pin [all_registers -clock_pins] {
    set net [get_full_name [get_nets -of_objects $pin]]
    foreach root $roots {
      if {[string match *_$root $net] || $net eq $root} {
        dict lappend sums $root [get_property $pin arrival_max_rise]
      }
    }
  }
  set means {}
  foreach root $roots {
    set values [dict get $sums $root]
    dict set means $root [expr {[::tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

# A gated tree that is shallower than the latest one gets delay buffers ahead of its gate, one for each
# buffer delay by which its mean arrival is early.
set means [tree_means [lrange $tree_nets 0 end]]
set latest [tcl::mathfunc::max {*}[dict values [dict remove $means ring_clk]]]
set delay_master [$db findMaster $delay_buffer]
foreach gate $gates {
  set root [[[$gate findITerm GCLK] getNet] getName]
  set early [expr {$latest - [dict get $means $root]}]
  set count [expr {int(floor($early / $delay_buffer_ps))}]
  puts [format "%s: mean arrival %.1f ps, %.1f ps before the latest tree, %d delay buffers" $root \
    [dict get $means $root] $early $count]
  lassign [centre_of $gate] x y
  for {set index 0} {$index < $count} {incr index} {
    set clock_pin [$gate findITerm CLK]
    set driver_net [$clock_pin getNet]
    set buffer [odb::dbInst_create $block $delay_master clk_delay_buffer_${root}_$index]
    set net [odb::dbNet_create $block clk_delay_${root}_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm Y] connect $net
    $clock_pin disconnect
    $clock_pin connect $net
    place_at $buffer $x $y
  }
}
detailed_placement
estimate_parasitics -placement
puts "tree means: [tree_means [lrange $tree_nets 0 end]]"

# clock reports before repair
set reports $build_dir/reports
report_clock_skew -setup -digits 1 > $reports/cts_skew.txt
report_clock_latency -digits 1 > $reports/cts_latency.txt
report_worst_slack -max -digits 1 > $reports/cts_wns_before.txt
report_worst_slack -min -digits 1 > $reports/cts_hold_before.txt
puts "tree built: [exec cat $reports/cts_wns_before.txt] [exec cat $reports/cts_hold_before.txt]"
save_stage cts_tree

# The scan enable reaches the registers through nets of up to 30 SE pins. On r7's routes the far pins of
# one such net saw 356 ps of slew at SS where the repair's estimate saw less than the limit, since the
# net's 29 fF of wire ran on the thin lower layers. A net whose SE pins spread wider than
# scan_enable_span or number more than scan_enable_group is split by position, and each group gets a
# buffer of its own at its centre.
proc position_groups {sinks span size} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {($width + $height <= $span && [llength $sinks] <= $size) || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set sinks [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sinks] / 2}]
  return [concat [position_groups [lrange $sinks 0 [expr {$half - 1}]] $span $size] \
    [position_groups [lrange $sinks $half end] $span $size]]
}

set enable_pins {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm SE]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  lassign [centre_of $inst] x y
  dict lappend enable_pins [[$iterm getNet] getName] [list $iterm $x $y]
}
set scan_enable_span 24.0
set scan_enable_group 16
set enable_master [$db findMaster BUFx4f_ASAP7_75t_L]
set enable_count 0
dict for {name sinks} $enable_pins {
  set groups [position_groups $sinks $scan_enable_span $scan_enable_group]
  if {[llength $groups] < 2} continue
  set net [$block findNet $name]
  foreach group $groups {
    set buffer [odb::dbInst_create $block $enable_master scan_enable_buffer_$enable_count]
    set leaf [odb::dbNet_create $block scan_enable_$enable_count]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $group {
      set sum_x [expr {$sum_x + [lindex $sink 1]}]
      set sum_y [expr {$sum_y + [lindex $sink 2]}]
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $leaf
    }
    place_at $buffer [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    incr enable_count
  }
}
puts "scan enable: [dict size $enable_pins] nets to SE pins, $enable_count group buffers"
detailed_placement
estimate_parasitics -placement

# repair at the slow corner for setup and the fast corner for hold
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
# Hold is repaired with scan_en free, so that the scan paths of the shift mode are repaired too.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# reports
report_worst_slack -max -digits 1 > $reports/cts_wns.txt
report_tns -max -digits 1 > $reports/cts_tns.txt
report_worst_slack -min -digits 1 > $reports/cts_hold.txt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/cts_paths.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
puts "after repair: [exec cat $reports/cts_wns.txt] [exec cat $reports/cts_tns.txt] [exec cat $reports/cts_hold.txt]"

global_connect
check_macros
check_supplies
check_constraints
save_stage cts
