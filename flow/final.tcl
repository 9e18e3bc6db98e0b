source [file join [file dirname [file normalize [info script]]] stage.tcl]
set ::clock_tree_built 1

# The SDC is read after the extracted parasitics, so that the port budgets count from the register that
# is nearest the mean clock arrival on the routed wires. The parasitics are then read again, since the
# timer takes the SDC's port loads only from the next read.
define_corners slow fast
foreach corner {slow fast} {
  foreach library [set ${corner}_libraries] {
    read_liberty -corner $corner $library
  }
}
read_db $build_dir/vt_swap.odb
source $platform_dir/setRC.tcl
set reports $build_dir/reports

global_connect
check_placement -verbose
check_macros
check_supplies

# Views are written before extraction, which drops the router's patches.
save_stage final
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v

# timing on extracted parasitics, both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef -corner slow $build_dir/final.spef
read_spef -corner fast $build_dir/final.spef
read_constraints
read_spef -corner slow $build_dir/final.spef
read_spef -corner fast $build_dir/final.spef
check_constraints
report_worst_slack -max -digits 1 > $reports/final_wns.txt
report_tns -max -digits 1 > $reports/final_tns.txt
report_worst_slack -min -digits 1 > $reports/final_hold.txt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/final_paths.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_clock_skew -setup -digits 1 > $reports/final_skew.txt
puts "extracted: [exec cat $reports/final_wns.txt] [exec cat $reports/final_tns.txt] [exec cat $reports/final_hold.txt]"
