source [file join [file dirname [file normalize [info script]]] stage.tcl]
set ::clock_tree_built 1

# The port budgets count from the register nearest the mean clock arrival, chosen when the SDC is read.
# Read before the parasitics, it was a register 17 ps early on the extracted wires, and r8's flow read
# +3.7 ps on rgb_out_ready where sign-off read -9.9 ps. The SDC is read after the extraction.
define_corners slow fast
foreach corner {slow fast} {
  foreach library [set ${corner}_libraries] {
    read_liberty -corner $corner $library
  }
}
read_db $build_dir/route.odb
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
source $flow_dir/layer_rc.tcl
set block [ord::get_db_block]
set reports $build_dir/reports
set dbu_per_um [$block getDbUnitsPerMicron]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_macro_extension 2

# parasitics of the routed wires at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_before.spef
read_spef -corner slow $build_dir/eco_before.spef
read_spef -corner fast $build_dir/eco_before.spef
read_constraints
report_worst_slack -max -digits 1 > $reports/eco_wns_before.txt
report_worst_slack -min -digits 1 > $reports/eco_hold_before.txt
puts "routed: [exec cat $reports/eco_wns_before.txt] [exec cat $reports/eco_hold_before.txt]"

# Nets that the repair makes or changes get placement estimates, and the others keep their extracted
# parasitics. With no source set the new nets carried no wire, and on r11 a repeater that the repair
# put 31 to 66 um from its five loads left them at 351 ps of slew after routing.
est::set_parasitics_src placement

# size of every cell, to find what the repair adds or resizes
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Electrical repair leaves a load at the end of a long branch over the slew limit while its driver's own
# slew passes. On r8 and r10 a select input of lane 0's read ports, 45 um from its placement buffer,
# reached 332 and 351 ps at SS against the Liberty limit of 320 ps. Such loads are found here on the
# extracted wires, and each one whose net the repair leaves alone gets a repeater halfway to its driver.
set far_load_slew 280.0
set far_loads {}
unset_case_analysis [get_ports scan_en]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input" || [get_property $pin slew_max] <= $far_load_slew} continue
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  dict set far_loads [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] \
    [list [$net getName] [llength [$net getITerms]]]
}
set_case_analysis 0 [get_ports scan_en]
puts "loads over $far_load_slew ps on the extracted wires: [dict size $far_loads]"

# repair on the extracted parasitics
remove_fillers
global_route -start_incremental

# Global-route repair put two hold buffers at the head of rgb_out_ready's stem, where every path behind
# them kept its hold slack without them: on r8 they took 24.5 ps at FF against 55.7 ps of hold slack,
# and 62.7 ps at SS on the paths that missed setup by 9.9 ps. Where the setup slack behind an input
# port's stem is under the margin, each hold buffer at its head is taken out while the hold slack
# behind the chain, less the chain's delay at the fast corner, stays above the margin. The hold repair
# below mends any miss that this leaves.
# remove_buffers made the incremental global route stop (GRT-0703) on the joined net, so a buffer is
# taken out by moving its loads to its input net.
proc splice_out {block name} {
  set inst [$block findInst $name]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  if {[llength [$output_net getBTerms]] > 0} {
    return
  }
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

set stem_buffers {}
foreach port [get_ports -filter "direction == input"] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  set chain {}
  while {$net ne "NULL"} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![string match hold* [[[lindex $loads 0] getInst] getName]]} break
    set inst [[lindex $loads 0] getInst]
    lappend chain [$inst getName]
    set net [[$inst findITerm Y] getNet]
  }
  if {[llength $chain] == 0} continue
  if {[get_property [get_pins [lindex $chain end]/Y] slack_max] >= $setup_margin} continue
  set slack [get_property [get_pins [lindex $chain end]/Y] slack_min]
  set delay 0.0
  foreach name $chain {
    set step 0.0
    foreach edge {rise fall} {
      set step [expr {max($step, [get_property [get_pins $name/Y] arrival_min_$edge]
        - [get_property [get_pins $name/A] arrival_min_$edge])}]
    }
    set delay [expr {$delay + $step}]
    if {$slack - $delay < $hold_margin} break
    lappend stem_buffers $name
  }
  puts [format "%s: %d hold buffers at the head of the stem, %.1f ps of hold slack behind them" \
    [get_full_name $port] [llength $chain] $slack]
}
puts "stem hold buffers taken out: [llength $stem_buffers] ([join $stem_buffers])"
foreach name $stem_buffers {
  splice_out $block $name
}

# The tree stage balances the gated trees on estimated wires. Each gated tree whose extracted mean
# arrival is early against the latest tree's mean gets more delay buffers ahead of its gate, as far as
# its latest register stays within the latest arrival of every other tree, so that the earliest
# registers move up and the insertion delay stays. On r7 the pipeline tree's mean was 31 ps early and
# its registers set the skew, and the routed chains added 13 to 15 ps a buffer at SS.
set eco_delay_ps 15.0
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
# The latest pins set the insertion delay. On r8 lane 1's registers reached 351.7 ps at SS against
# 350 ps, with the SRAM clock pins of u_lb5 and u_lb0 within a few ps of them. Each clock gate and
# each SRAM's clock buffer takes the size that gives the least lateness, summed over every register and
# SRAM clock pin later than 340 ps. The latest arrival alone chose nothing on r11: a larger lane 1 gate
# made lane 1 2.4 ps earlier, but its pin load on the trunk made u_lb5 0.6 ps later.
set clock_pins [all_registers -clock clk -clock_pins]
set sizing {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend clock_pins [get_pins [$inst getName]/clk]
  set net [[$inst findITerm clk] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend sizing [$iterm getInst] {BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
        BUFx24_ASAP7_75t_SL}
    }
  }
}
foreach gate $gates {
  lappend sizing $gate {ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4DC_ASAP7_75t_SL ICGx5p33DC_ASAP7_75t_SL
    ICGx6p67DC_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL}
}
set late_arrival 340.0
proc lateness {pins} {
  set sum 0.0
  set latest 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set sum [expr {$sum + max(0.0, $arrival - $::late_arrival)}]
    set latest [expr {max($latest, $arrival)}]
  }
  return [list $sum $latest]
}
foreach {inst masters} $sizing {
  set name [$inst getName]
  set kept [[$inst getMaster] getName]
  lassign [lateness $clock_pins] start start_latest
  set best $start
  set best_latest $start_latest
  foreach master $masters {
    replace_cell $name $master
    lassign [lateness $clock_pins] sum latest
    if {$sum < $best - 1.0 && $latest < $best_latest + 0.5} {
      set best $sum
      set best_latest $latest
      set kept $master
    }
  }
  replace_cell $name $kept
  puts [format "%s: %s, lateness %.1f ps, latest %.1f ps, before %.1f ps and %.1f ps" $name $kept $best \
    $best_latest $start $start_latest]
}

set roots [list clk_free]
foreach gate $gates {
  lappend roots [[[$gate findITerm GCLK] getNet] getName]
}
set arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
  set net [get_full_name [get_nets -of_objects $pin]]
  foreach root $roots {
    if {[string match *_$root $net] || $net eq $root} {
      dict lappend arrivals $root [get_property $pin arrival_max_rise]
    }
  }
}
set latest_mean 0.0
dict for {root values} $arrivals {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set means $root $mean
  dict set maxima $root [tcl::mathfunc::max {*}$values]
  set latest_mean [expr {max($latest_mean, $mean)}]
}
set delay_master [[ord::get_db] findMaster $delay_buffer]
foreach gate $gates {
  set root [[[$gate findITerm GCLK] getNet] getName]
  set others [tcl::mathfunc::max {*}[dict values [dict remove $maxima $root]]]
  set by_mean [expr {($latest_mean - [dict get $means $root]) / $eco_delay_ps}]
  set by_latest [expr {($others - [dict get $maxima $root]) / $eco_delay_ps}]
  set count [expr {max(0, int(floor(min($by_mean, $by_latest))))}]
  puts [format "%s: mean %.1f ps against %.1f ps, latest %.1f ps against %.1f ps, %d delay buffers" $root \
    [dict get $means $root] $latest_mean [dict get $maxima $root] $others $count]
  set location [$gate getLocation]
  for {set index 0} {$index < $count} {incr index} {
    set clock_pin [$gate findITerm CLK]
    set driver_net [$clock_pin getNet]
    set buffer [odb::dbInst_create $block $delay_master clk_delay_buffer_${root}_eco_$index]
    set net [odb::dbNet_create $block clk_delay_${root}_eco_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm Y] connect $net
    $clock_pin disconnect
    $clock_pin connect $net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
  }
}

# the slowest clock edge of each leaf, on the extracted wires
set leaf_slews {}
foreach pin [all_registers -clock clk -clock_pins] {
  set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set slew [get_property $pin slew_max]
      if {![dict exists $leaf_slews [$net getName]] || $slew > [dict get $leaf_slews [$net getName]]} {
        dict set leaf_slews [$net getName] $slew
      }
    }
  }
}

# A leaf whose slowest clock edge is over 58 ps at SS is split in two at the widest gap between its
# registers along its longer side, and the group farther from its buffer gets a buffer of its own. On
# r8 the worst leaf (65 ps at SS, 60.8 ps at TT against 60 ps) reached a group of registers 40 um from
# its buffer. The new buffer stands beside the leaf buffer: on r11 one at the far group's centre drew
# its parent's net 35 um further out, and the parent's other leaf came 4 ps later, to 356.3 ps. Leaves
# under 58 ps stay whole, since the TT limit is about 64 ps at SS and each split costs its far group
# a long wire: on r12 leaf 4 (52.8 ps) gave 7 registers 83 ps of slew and the latest arrival, 354.7 ps.
set split_slew 58.0
# On r10 far groups of 1 to 3 registers got buffers on long wires from their parents' nets, which made
# a parent's other leaves about 24 ps later at TT, so a smaller group stays on its leaf.
set split_group 5
set split_index 0
dict for {name slew} $leaf_slews {
  if {$slew <= $split_slew} continue
  set net [$block findNet $name]
  set driver ""
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set cut 1
  set widest -1
  for {set index 1} {$index < [llength $points]} {incr index} {
    set gap [expr {[lindex $points $index $axis] - [lindex $points [expr {$index - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  set groups [list [lrange $points 0 [expr {$cut - 1}]] [lrange $points $cut end]]
  set box [$driver getBBox]
  set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set farthest -1
  foreach group $groups {
    set x [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $farthest} {
      set farthest $distance
      set far_group $group
    }
  }
  if {[llength $far_group] < $split_group} continue
  set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_split_eco_$split_index]
  set split_net [odb::dbNet_create $block clknet_split_eco_$split_index]
  $split_net setSigType CLOCK
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $split_net
  foreach point $far_group {
    set iterm [lindex $point 2]
    $iterm disconnect
    $iterm connect $split_net
  }
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  puts [format "%s: %.1f ps, %d of %d registers moved to clkbuf_split_eco_%d, %.1f um away" $name $slew \
    [llength $far_group] [llength $points] $split_index [expr {$farthest / double($dbu_per_um)}]]
  incr split_index
}

# Electrical repair passes over a net that case analysis holds, so the scan enable's tree is repaired
# with it free (r5 at global route: 71 SE pins at up to 542 ps of slew).
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_en]

# On r8 a cloned NOR2x1 took seven select inputs of a read port to 345 ps of slew, so gates are not
# cloned, and the electrical repair runs again after the timing repair.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_gate_cloning
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

# Hold repair puts its buffers where the short paths join the long ones. Global-route repair put two
# onto the stem of rgb_out_ready, and the long paths behind them missed setup by 9.9 ps on r8 and
# 28.7 ps on r9. A hold buffer on the net of an input port, and a new one anywhere, that leaves less
# setup slack than the margin is taken out, and the round below buffers the hold misses that this
# leaves at their own pins.
set removed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match hold* $name]} continue
  set on_port [expr {[llength [[[$inst findITerm A] getNet] getBTerms]] > 0}]
  if {!$on_port && [dict exists $before $name]} continue
  if {[get_property [get_pins $name/Y] slack_max] < $setup_margin} {
    lappend removed $name
  }
}
puts "hold buffers under the setup margin: [llength $removed]"
foreach name $removed {
  splice_out $block $name
}
set left 0
foreach name $removed {
  if {[$block findInst $name] ne "NULL"} {
    incr left
  }
}
puts "hold buffers taken out: [expr {[llength $removed] - $left}], left: $left"
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# A net with more than three such loads is short of drive, not of a repeater, and stays with the repair.
set per_net {}
dict for {load recorded} $far_loads {
  dict incr per_net [lindex $recorded 0]
}
set repeater BUFx4f_ASAP7_75t_L
set index 0
dict for {load recorded} $far_loads {
  if {[dict get $per_net [lindex $recorded 0]] > 3} continue
  lassign $load inst_name pin_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} continue
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  if {[list [$net getName] [llength [$net getITerms]]] ne $recorded} continue
  set driver ""
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      set driver $candidate
    }
  }
  if {$driver eq ""} continue
  set load_box [$iterm getBBox]
  set driver_box [$driver getBBox]
  set x [expr {([$load_box xMin] + [$load_box xMax] + [$driver_box xMin] + [$driver_box xMax]) / 4.0 / $dbu_per_um}]
  set y [expr {([$load_box yMin] + [$load_box yMax] + [$driver_box yMin] + [$driver_box yMax]) / 4.0 / $dbu_per_um}]
  insert_buffer -buffer_cell $repeater -load_pins [get_pins $inst_name/$pin_name] -location [list $x $y] \
    -buffer_name repeater_eco_$index -net_name repeater_eco_$index
  puts [format "%s/%s: repeater_eco_%d at (%.1f, %.1f) um" $inst_name $pin_name $index $x $y]
  incr index
}
puts "far loads given a repeater: $index"

# Hold repair can give up on a few endpoints (RSZ-0064): r5 kept 35 ps misses at global route on scan
# inputs between leaves of different depth. Each one left gets a buffer at its pin, round by round,
# where its setup slack allows. The scan enable is constant in both modes and is left alone.
set hold_buffer BUFx2_ASAP7_75t_L
set data_pins [all_registers -data_pins]
for {set round 0} {$round < 4} {incr round} {
  set pins {}
  foreach pin $data_pins {
    if {[get_property $pin slack_min] < 0.0 && [get_property $pin slack_max] > 100.0
        && ![string match */SE [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  puts "hold round $round: [llength $pins] pins buffered"
  if {[llength $pins] == 0} break
  set index 0
  foreach pin $pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu_per_um}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu_per_um}]
    insert_buffer -buffer_cell $hold_buffer -load_pins $pin -location [list $x $y] \
      -buffer_name hold_eco_${round}_$index -net_name hold_eco_${round}_$index
    incr index
  }
}
set_case_analysis 0 [get_ports scan_en]

# Cells that the repair left alone are locked, so that legalization moves only new and resized ones.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [dict get $before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Only the changed nets get new guides, and every other net keeps the one that the route stage used. A
# full global route here gave new paths to the window's fanout nets and took r5 from -51.8 ps before
# the stage to -186.4 ps after it.
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt -verbose

# The router cannot keep the wires in place. Read back from r5's routed database they lost their
# connections in the first iteration (4.8 million markers, then connectivity errors on most nets), so
# every signal wire is removed and each net is routed again from its guide.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# fill, and detailed routing of every net
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
set_thread_count $route_thread_count
# held to 30 iterations: r10 kept one spacing marker after 20
detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 5 -droute_end_iter 30 -verbose 1
check_antennas -report_file $reports/eco_antennas.txt

global_connect
check_placement -verbose
save_stage eco

# The stage passes on its own database only where the worst miss, setup or hold, is smaller than on
# the routed database that it started from. Otherwise the routed database goes on unchanged. The
# database is saved first, since extraction drops the router's patches.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_after.spef
read_spef -corner slow $build_dir/eco_after.spef
read_spef -corner fast $build_dir/eco_after.spef
report_worst_slack -max -digits 1 > $reports/eco_wns_after.txt
report_worst_slack -min -digits 1 > $reports/eco_hold_after.txt
puts "after the ECO: [exec cat $reports/eco_wns_after.txt] [exec cat $reports/eco_hold_after.txt]"
proc worst_miss {setup_report hold_report} {
  set values {}
  foreach report [list $setup_report $hold_report] {
    if {![regexp {worst slack (?:max|min) (-?[0-9.]+)} [exec cat $report] -> value]} {
      error "no worst slack in $report"
    }
    lappend values $value
  }
  return [tcl::mathfunc::min {*}$values]
}
set routed_miss [worst_miss $reports/eco_wns_before.txt $reports/eco_hold_before.txt]
set eco_miss [worst_miss $reports/eco_wns_after.txt $reports/eco_hold_after.txt]
if {$eco_miss > $routed_miss} {
  puts "ECO kept: worst miss $eco_miss ps against $routed_miss ps routed"
} else {
  puts "ECO dropped: worst miss $eco_miss ps against $routed_miss ps routed"
  file copy -force $build_dir/route.odb $build_dir/eco.odb
}
