# Flow settings

# Design and folders
set design ruhr_ime
set build_dir build/flow
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Threads
# Placement runs on eight threads and every other stage on four, so that
# repeated runs give the same database.
set place_threads 8
set stage_threads 4

# Standard cells at the slow corner
set vt_flavors {LVT RVT SLVT}
set slow_libs {}
foreach flavor $vt_flavors {
  foreach group {AO INVBUF OA SIMPLE} date {211120 220122 211120 211120} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_${date}.lib.gz
  }
  lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
}

# SRAM macros (typical view only)
set macro_masters {fakeram7_64x256 fakeram_256x128 fakeram7_128x64}
set macro_libs [lmap master $macro_masters { string cat $platform_dir/lib/NLDM/$master.lib }]
set macro_lefs [lmap master $macro_masters { string cat $platform_dir/lef/$master.lef }]

# Physical views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap tag {R L SL} { string cat $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef }]

# Barred cells
# The platform bars fractional drives, scan flops and clock gates from
# synthesis. DFFHQx4 has no scan twin, so it is barred too; the scan swap then
# only meets flops with QN outputs. Layout may size the scan flops.
set platform_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set synth_dont_use [concat $platform_dont_use {DFFHQx4_ASAP7* DFFLQx4_ASAP7*}]
set layout_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG*}

# Constraints
set func_sdc constraints/func.sdc
set sdc_helper_dir /opt/signoff

# Threshold share
set slvt_share_limit 0.25

# Outline
# The die is a 4:3 rectangle with the long edge south. Its size follows from
# the synthesized cell area and the macros at the starting utilization.
set core_utilization 0.53
set aspect_width 4
set aspect_height 3
set core_margin 2.16

# Frozen outline
# Fixed at RTL freeze from 7,355.6 um2 of synthesized cells and 6,433.9 um2
# of macros at 53%. The floorplan still prints the size that the current
# netlist would give, but builds this one.
set frozen_core_width 187.002
set frozen_core_height 139.050
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Macro placement
# The key table stands unturned on the north edge, pins facing west. Turned
# with its pins south, its M4 supply stripes ran beside the signal pins and
# the router found no legal access to 267 of them (DRT-0073, and 604 shorts
# once the pins were put on the track grid).
set macro_halo 3.0
set macro_gap 3.0
set macro_west {*u_wbuf_even_ram*u_macro *u_tracker_ram*u_macro}
set macro_east {*u_wbuf_odd_ram*u_macro *u_wbuf_enable_ram*u_macro}
set macro_north {*u_key_ram*u_macro}
set macro_west_orient MY
set macro_east_orient R0
set macro_north_orient R0

# Round unit regions
# One encrypt and one decrypt unit serve both byte-lane halves, so they sit
# on the centre line between the macro columns, encrypt under the key table
# and decrypt below it. Each region holds the unit's registers and the logic
# that serves them alone.
set unit_regions {
  encrypt *u_enc_unit.*
  decrypt *u_dec_unit.*
}
set region_width 80.0

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Routing layers
set signal_layers {M1 M7}
set min_signal_layer M2
set clock_layers {M4 M7}
set power_only_layers {M8 M9}

# Pins
set south_pin_order pins/south_pin_order.txt
set north_pin_order pins/north_pin_order.txt
set south_pin_layers {M5 M7}
set north_pin_layers {M5 M7}

# Bumps
set bump_pitch 40.0
set bump_offset 20.0
set bump_size 16.0

# Scan
set scan_chains 16

# Placement
set place_density 0.62
set place_seed 1

# Speed grade
# A grade other than 900 MHz names a file of its own settings, read last.
if {[info exists ::env(GRADE_SETTINGS)]} {
  source $::env(GRADE_SETTINGS)
}
