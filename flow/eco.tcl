source [file join [file dirname [file normalize [info script]]] stage.tcl]
set ::clock_tree_built 1
open_stage route {slow fast}
set block [ord::get_db_block]
set reports $build_dir/reports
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
report_worst_slack -max -digits 1 > $reports/eco_wns_before.txt
report_worst_slack -min -digits 1 > $reports/eco_hold_before.txt
puts "routed: [exec cat $reports/eco_wns_before.txt] [exec cat $reports/eco_hold_before.txt]"

# size of every cell, to find what the repair adds or resizes
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# repair on the extracted parasitics
remove_fillers
# Electrical repair passes over a net that case analysis holds, so the scan enable's tree is repaired
# with it free (r5 at global route: 71 SE pins at up to 542 ps of slew).
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin

# Hold repair can give up on a few endpoints (RSZ-0064): r5 kept 35 ps misses at global route on scan
# inputs between leaves of different depth. Each one left gets a buffer at its pin, round by round,
# where its setup slack allows. The scan enable is constant in both modes and is left alone.
set hold_buffer BUFx2_ASAP7_75t_L
set dbu_per_um [$block getDbUnitsPerMicron]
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

# The router takes a routed database's wires as obstacles and still routes every net again from its
# guide (run r2: 4.6 million markers and 42 GB within the first iteration), so every signal wire is
# removed. The incremental router's guides detour round the demand of the untouched nets (r4 at global
# route: -441 ps against -104 ps from a full route), so the guides are made again by a full route.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -congestion_iterations 50 -congestion_report_file $reports/eco_congestion.rpt -verbose

# fill, and detailed routing of every net
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
set_thread_count $route_thread_count
# held to 20 iterations, as in the route stage
detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 5 -droute_end_iter 20 -verbose 1
check_antennas -report_file $reports/eco_antennas.txt

global_connect
check_placement -verbose
save_stage eco
