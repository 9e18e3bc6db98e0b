source [file join [file dirname [file normalize [info script]]] stage.tcl]
set ::clock_tree_built 1

# The routed database takes no new or wider cell without detailed routing again, which is most of the
# ECO stage's two hours. A cell's SLVT twin differs from its LVT and RVT versions only in the threshold
# layers, so it replaces a cell in place and every wire and extracted parasitic stays valid. On r12
# the ECO stage's routing left a path from the raw window into lane 1's read ports at -1.8 ps, through
# LVT and RVT buffers and gates.
define_corners slow fast
foreach corner {slow fast} {
  foreach library [set ${corner}_libraries] {
    read_liberty -corner $corner $library
  }
}
read_db $build_dir/eco.odb
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set db [ord::get_db]
set reports $build_dir/reports

# Extraction here would drop the router's patches from the database that this stage saves, so the
# ECO stage's own extraction is read: of its database, or of the routed one where it kept that.
if {[catch {exec cmp -s $build_dir/eco.odb $build_dir/route.odb}]} {
  set spef $build_dir/eco_after.spef
} else {
  set spef $build_dir/eco_before.spef
}
# The SDC follows the parasitics, which are read again for the port loads, as in the final stage.
read_spef -corner slow $spef
read_spef -corner fast $spef
read_constraints
read_spef -corner slow $spef
read_spef -corner fast $spef
proc worst_hold {} {
  return [expr {[sta::worst_slack_cmd min] * 1e12}]
}
set hold_before [worst_hold]
puts [format "before: worst slack max %.1f min %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}] $hold_before]

# Every endpoint under the target gets the cells of its worst path swapped, slowest first, until it
# reaches the target. A swap stays only where it improves the endpoint and the worst hold slack stays at
# the hold target or at the routed database's own figure, whichever is lower.
set setup_target 5.0
set hold_target [expr {min(3.0, $hold_before)}]
proc slvt_twin {inst} {
  set master [$inst getMaster]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} {
    return ""
  }
  set twin [$::db findMaster ${stem}SL]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return ""
  }
  if {[llength [get_lib_cells -quiet */${stem}SL]] == 0} {
    return ""
  }
  return [$twin getName]
}

set swaps 0
set tried {}
for {set round 0} {$round < 3} {incr round} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $setup_target] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  puts "round $round: [llength $endpoints] endpoints under $setup_target ps"
  if {[llength $endpoints] == 0} break
  set round_swaps 0
  foreach endpoint $endpoints {
    set pin [get_pins $endpoint]
    set path [find_timing_paths -path_delay max -to $pin]
    if {[get_property $path slack] >= $setup_target} continue
    set steps {}
    set previous ""
    foreach point [get_property $path points] {
      set point_pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[get_property $point_pin direction] eq "output" && $previous ne ""} {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $point_pin]]
        lappend steps [list $inst [expr {$arrival - $previous}]]
      }
      set previous $arrival
    }
    foreach step [lsort -real -decreasing -index 1 $steps] {
      set inst [lindex $step 0]
      set name [$inst getName]
      if {[dict exists $tried $name]} continue
      dict set tried $name 1
      set twin [slvt_twin $inst]
      if {$twin eq ""} continue
      set old [[$inst getMaster] getName]
      set slack [get_property $pin slack_max]
      replace_cell $name $twin
      if {[get_property $pin slack_max] > $slack && [worst_hold] >= $hold_target} {
        incr round_swaps
        puts [format "%s: %s to %s, %s at %.1f ps" $name $old $twin $endpoint [get_property $pin slack_max]]
        if {[get_property $pin slack_max] >= $setup_target} break
      } else {
        replace_cell $name $old
      }
    }
  }
  incr swaps $round_swaps
  if {$round_swaps == 0} break
}

puts [format "after %d swaps: worst slack max %.1f min %.1f" $swaps [expr {[sta::worst_slack_cmd max] * 1e12}] \
  [worst_hold]]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/vt_swap_paths.txt
save_stage vt_swap
