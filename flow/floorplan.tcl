source [file join [file dirname [file normalize [info script]]] stage.tcl]
open_stage synth
set block [ord::get_db_block]

# Names without the checkout's folder. Yosys names the result of a function call after the absolute path of
# its source file, and a name can break a tie in placement, so the layout would depend on the folder.
# Renaming here, after synthesis, leaves Yosys's mapping as it was.
set folder_names [list "[string map {/ \\/} $project_dir]\\/" {} "$project_dir/" {}]
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  set cut [string map $folder_names $name]
  if {$cut ne $name} {
    $object rename $cut
    incr renamed
  }
}
puts "names: $renamed names cut to the project's own paths"
set dbu [$block getDbUnitsPerMicron]
set site [[[$block getDataBase] findMaster $tap_master] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc area_of {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {$area / $dbu / $dbu}]
}

proc taps {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::tap_master} {
      lappend found $inst
    }
  }
  return $found
}

# macros by master and name
set line_macros [find_macros fakeram_256x64 {u_lb(\d)/[^/]+$}]
set green_macros [find_macros fakeram_256x128 {u_gb(\d)/[^/]+$}]
if {[lsort [dict keys $line_macros]] ne {0 1 2 3 4 5} || [lsort [dict keys $green_macros]] ne {0 1}} {
  error "expected fakeram_256x64 under u_lb0 to u_lb5 and fakeram_256x128 under u_gb0 and u_gb1"
}
set line_master [[dict get $line_macros 0] getMaster]
set green_master [[dict get $green_macros 0] getMaster]
set line_width [expr {double([$line_master getWidth]) / $dbu}]
set line_height [expr {double([$line_master getHeight]) / $dbu}]
set green_width [expr {double([$green_master getWidth]) / $dbu}]
set green_height [expr {double([$green_master getHeight]) / $dbu}]

# areas from synthesis
set cells {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set cell_area [area_of $cells]
set macro_area [area_of $macros]

# keep-outs
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# The outline is frozen, so the netlist only moves the utilization. The core must be a whole number of
# sites and rows.
set width $core_width
set height $core_height
foreach {size step} [list $width $site_width $height $row_height] {
  if {abs($size / $step - round($size / $step)) > 1e-6} {
    error "a core of $width x $height um is not a whole number of sites and rows"
  }
}
set x0 $core_margin
set y0 $core_margin
set x1 [expr {$x0 + $width}]
set y1 [expr {$y0 + $height}]
initialize_floorplan -site [$site getName] -core_area [list $x0 $y0 $x1 $y1] \
  -die_area [list 0 0 [expr {$x1 + $core_margin}] [expr {$y1 + $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# line buffers: column A flush west facing east, column B facing west across the controller's channel
set column_a $x0
set column_b [snap [expr {$x0 + $line_width + $line_channel}] $site_width]
set bottom $y0
set middle [snap [expr {$y0 + $line_height + $macro_halo}] $row_height]
set top [snap [expr {$y1 - $line_height}] $row_height]
set west_gap [expr {$top - $middle - $line_height - 2 * $macro_halo}]
if {$west_gap < $west_pin_gap} {
  error "the west pin gap is [format %.2f $west_gap] um, less than $west_pin_gap um"
}
foreach {index x y orientation} [list 0 $column_a $top MY 1 $column_a $middle MY 2 $column_a $bottom MY \
    3 $column_b $bottom R0 4 $column_b $middle R0 5 $column_b $top R0] {
  place_macro -macro_name [[dict get $line_macros $index] getName] -location [list $x $y] -orientation $orientation
}

# green rows: centred on the east side, facing each other across the chroma channel
set green_east [snap [expr {$x1 - $east_margin - $green_width}] $site_width]
set green_west [snap [expr {$green_east - $green_channel - $green_width}] $site_width]
set green_y [snap [expr {($y0 + $y1 - $green_height) / 2}] $row_height]
place_macro -macro_name [[dict get $green_macros 0] getName] -location [list $green_west $green_y] -orientation MY
place_macro -macro_name [[dict get $green_macros 1] getName] -location [list $green_east $green_y] -orientation R0

# taps, with no rows in the keep-outs
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
set tap_area [area_of [taps]]
set utilization [expr {($cell_area + $tap_area + $macro_area) / ($width * $height)}]
puts [format "core %.2f x %.2f um, cells %.0f um2, taps %.0f um2, macros %.0f um2, utilization %.2f %%" \
  $width $height $cell_area $tap_area $macro_area [expr {100 * $utilization}]]
if {abs($utilization - $target_utilization) > $utilization_band} {
  error "utilization [format %.3f $utilization] is outside $target_utilization +- $utilization_band"
}
check_macros

# soft blockages in the channel mouths: across column B's gap, where the line channel opens to the window,
# and at both ends of the chroma channel
set green_top [expr {$green_y + $green_height}]
set chroma_x0 [expr {$green_west + $green_width + $macro_halo}]
set chroma_x1 [expr {$green_east - $macro_halo}]
create_blockage -soft -region [list [expr {$column_b - $macro_halo}] [expr {$middle + $line_height + $macro_halo}] \
  [expr {$column_b + $line_width + $macro_halo}] [expr {$top - $macro_halo}]]
create_blockage -soft -region [list $chroma_x0 [expr {$green_top - $mouth_depth}] $chroma_x1 $green_top]
create_blockage -soft -region [list $chroma_x0 $green_y $chroma_x1 [expr {$green_y + $mouth_depth}]]

# Places pins in the given order, evenly along a stretch of one side of the die.
proc spread_pins {names side layer from to} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set die [[ord::get_db_block] getDieArea]
  set step [expr {double($to - $from) / [llength $names]}]
  set along [expr {$from + $step / 2}]
  foreach name $names {
    switch $side {
      west {
        set location [list 0 $along]
        set size {0.24 0.024}
      }
      east {
        set location [list [expr {double([$die xMax]) / $dbu}] $along]
        set size {0.24 0.024}
      }
      south {
        set location [list $along 0]
        set size {0.024 0.24}
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set along [expr {$along + $step}]
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# raw input in column A's gap, beside the input register
set west_pins [concat pix_in_valid pix_in_ready pix_in_sof pix_in_eol [bus pix_in_data 28]]
spread_pins $west_pins west $west_pin_layer [expr {$middle + $line_height + $macro_halo}] [expr {$top - $macro_halo}]

# rgb output beside the output queue, over the height of the green-row SRAMs
set east_pins [concat rgb_out_valid rgb_out_ready rgb_out_sof rgb_out_eol [bus rgb_out_data 84]]
spread_pins $east_pins east $east_pin_layer $green_y $green_top

# clock and reset at the southwest corner, in the line channel
set corner [expr {$column_a + $line_width + $macro_halo}]
spread_pins {clk rst_n} south $south_pin_layer $corner [expr {$corner + 4.0}]

# ring and scan along the rest of the south edge, each chain's pins in the order of the chains' strips
set south_pins {}
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  if {$chain == $clk_chains / 2} {
    lappend south_pins ring_clk ring_rst_n ring_sdi ring_shift ring_update ring_sdo "scan_in\[$ring_chain\]" "scan_out\[$ring_chain\]" scan_en
  }
  lappend south_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread_pins $south_pins south $south_pin_layer [expr {$column_b + $line_width + $macro_halo}] [expr {$x1 - $macro_halo}]

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no place on the die"
  }
}

check_constraints
save_stage floorplan
