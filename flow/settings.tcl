# paths
set flow_dir [file dirname [file normalize [info script]]]
set project_dir [file dirname $flow_dir]
set build_dir $project_dir/build/flow
if {[info exists ::env(FLOW_BUILD)]} {
  set build_dir $::env(FLOW_BUILD)
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set sdc_file $flow_dir/demosaic.sdc
set limits_file $project_dir/signoff/demosaic.limits.toml

# threads
set thread_count 8

# Liberty of each corner, in the threshold voltages that synthesis may use. The fakeram macros have one
# view, which serves every corner.
set vt_flavors {LVT RVT SLVT}
foreach {corner process} {slow SS typical TT fast FF} {
  set ${corner}_libraries {}
  foreach vt $vt_flavors {
    foreach file {AO_%s_nldm_211120.lib.gz INVBUF_%s_nldm_220122.lib.gz OA_%s_nldm_211120.lib.gz
        SEQ_%s_nldm_220123.lib SIMPLE_%s_nldm_211120.lib.gz} {
      lappend ${corner}_libraries $platform_dir/lib/NLDM/asap7sc7p5t_[format $file ${vt}_$process]
    }
  }
  lappend ${corner}_libraries $platform_dir/lib/NLDM/fakeram_256x64.lib $platform_dir/lib/NLDM/fakeram_256x128.lib
}

# cells that repair leaves unused, as the platform's list for synthesis less the scan flops and clock gates
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

# floorplan
# The outline is frozen at the RTL freeze: 4,947 sites by 659 rows, 46.0% utilization on that netlist.
set core_width 267.138
set core_height 177.93
set target_utilization 0.46
set utilization_band 0.005
set placed_utilization_limit 0.56
set aspect_ratio 1.5
set core_margin 2.16
set macro_halo 2.0
set west_pin_gap 11.0
set line_channel 20.0
set green_channel 24.0
set east_margin 12.0
set mouth_depth 5.0
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# pins
set west_pin_layer M4
set east_pin_layer M4
set south_pin_layer M5

# power grid
set rail_width 0.018
set rail_pitch 0.54
set mesh_width 1.6
set mesh_pitch 21.6
set mesh_offset 5.0

# routing
set signal_layers {M2 M7}
# The global router keeps this range for clock nets that drive no register, so the trunk and the
# upper tree levels take M6 and M7. On r4's tree it moved the latest estimated clock arrival from 468
# to 402 ps, against M4 to M7.
set clock_layers {M6 M7}
set supply_layers {M8 M9}
# Global routing overflowed at 0.25 and 0.20 over the line-buffer column B. At 0.10 it was clean but
# filled M2 to two thirds, where detailed routing then spent most of its time, so M2 and M3 keep more
# of their tracks and the upper layers take the rest.
set route_adjustments {M2 0.40 M3 0.20 M4 0.05 M5 0.05 M6 0.05 M7 0.05}
set route_thread_count 12

# scan
set clk_chains 8
set ring_chain 8

# placement
# At 0.60 the gradient and green units were packed against the core's edges, up to 99% of their bins'
# area once the tree was in, and repair at global route could not be legalized without moving cells
# 31 um. At 0.50 the fullest bin held 89% after placement and 96% after the tree.
set placement_density 0.50

# clock tree
set trunk_buffer BUFx24_ASAP7_75t_SL
set trunk_step 75.0
# Leaves of 30 registers over boxes of up to 104 x 22 um had clock-pin slews of up to 131 ps at TT,
# against 60 ps, while those within about 45 x 20 um stayed near 55 ps. Leaves of 20 registers
# added a fifth level to the free tree.
set tree_cluster_size 30
set tree_cluster_diameter 30
set delay_buffer BUFx12f_ASAP7_75t_SL
set delay_buffer_ps 22
set tree_root_buffer BUFx16f_ASAP7_75t_SL
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_estimate_layer M5

# timing repair after the tree
# Run r2's extraction read 107 ps below its global-route estimate and left 1,603 pins over the slew
# limit. The fitted wire figures close most of that gap, and these margins are for the rest.
set hold_margin 15
set setup_margin 20
set slew_margin 20
set cap_margin 10
