source [file join [file dirname [file normalize [info script]]] stage.tcl]
set ::clock_tree_built 1
open_stage cts {slow fast}
set reports $build_dir/reports
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_macro_extension 2

# Global routing must end without overflow: detailed routing starts only from a clean guide.
global_route -congestion_iterations 50 -congestion_report_file $reports/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/groute_wns_before.txt
report_worst_slack -min -digits 1 > $reports/groute_hold_before.txt
puts "routed globally: [exec cat $reports/groute_wns_before.txt] [exec cat $reports/groute_hold_before.txt]"

# repair on the routed estimate
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]

# The repaired cells are legalized and the whole design is routed again. The incremental router took
# the changed nets around the demand of the rest, and on r4 its guides left -441 ps where a full route
# of the same placement left -104 ps.
detailed_placement
global_route -congestion_iterations 50 -congestion_report_file $reports/groute_congestion_final.rpt -verbose

check_placement -verbose

# reports
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/groute_wns.txt
report_tns -max -digits 1 > $reports/groute_tns.txt
report_worst_slack -min -digits 1 > $reports/groute_hold.txt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/groute_paths.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/groute_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.txt
puts "after repair: [exec cat $reports/groute_wns.txt] [exec cat $reports/groute_tns.txt] [exec cat $reports/groute_hold.txt]"
check_antennas -report_file $reports/groute_antennas.txt

global_connect
check_macros
check_supplies
check_constraints
save_stage groute
