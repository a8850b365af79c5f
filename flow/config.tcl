set design rop_slice
set build $::env(BUILD)
set reports $build/reports
set func_sdc $::env(FUNC_SDC)
set shift_sdc $::env(SHIFT_SDC)

# kit
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef

# LVT comes first, so flops, tie cells and clock buffers are LVT. At 1 GHz in SS nearly every path
# needs LVT, so RVT serves only the leakage recovery after detailed routing, which moves cells with
# setup slack to spare to the next higher threshold (flow/vt_recover.tcl); the repairs never use it.
set vt_tags {L SL R}
set primary_vt L
set fast_vt SL
set slow_vt R
set cell_lefs {}
foreach vt $vt_tags {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# macros
set macro_masters {fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x256}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $lef_dir/$master.lef
  lappend macro_libs $lib_dir/$master.lib
}

proc cell_liberty {corner vts} {
  global lib_dir
  set files {}
  foreach vt $vts {
    # The releases of each group that the platform's own configuration names (RVT's SIMPLE group has a
    # later release beside it).
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set found [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${release}.lib*]
      if {[llength $found] != 1} {
        error "expected one $group ${vt}VT $corner library, found: $found"
      }
      lappend files {*}$found
    }
  }
  return $files
}

# The kit bars the xp sizes to ease congestion. DFFHQx4 and the set/reset flop have no scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFASRHQN*}

# synthesis
# Scan flops come from the swap after the floorplan, and clock gates only from the RTL.
set synthesis_dont_use [concat $dont_use {SDF* ICG*}]
set abc_delay_ps 700
set abc_driver BUFx2_ASAP7_75t_$primary_vt
set abc_load_ff 3.9
set tie_high [list TIEHIx1_ASAP7_75t_$primary_vt H]
set tie_low [list TIELOx1_ASAP7_75t_$primary_vt L]

# floorplan
set site asap7sc7p5t
set row_height 0.27
set core_margin 0.54
set notch_x 0.6
set notch_y 0.5
# The grid's M6 and M7 straps run along every edge of the core, so pins stay on M4 and M5.
set vertical_edge_layers {M4}
set horizontal_edge_layers {M5}
# Two tracks of M4 and M5 (0.048 um each): a pin on every other track. The L2 pins then take 53 um of the
# south edge instead of 71 um, and the cache row starts 18 um further west, which leaves the column under
# the notch's inner corner free of macros (trial 17B: 246 overflows after placement against 5,392).
set pin_step 0.096
set tap_cell TAPCELL_ASAP7_75t_$primary_vt
set tap_distance 25
set macro_channel 14.0
# Quad pins either split over both inner edges of the notch (quad_pin_span each) or all on its south edge.
set quad_pin_span 32.0
set quad_pin_layout south
set quad_pin_span_south 64.0
# Logic between the macro groups or in the pin channels reaches the pins over the macros, where only M6
# runs horizontally, so the gap is blocked to gap_blockage_above over the macros' top and the channels
# softly (run 14 record).
set gap_blockage 1
set gap_blockage_above 10.0
set channel_blockages 1
set macro_halo 2.0
# The staging buffer's foot above the core's south edge, and the gap between the core's west edge and the
# first L2 pin. The rows under the staging buffer hold the L2 flops, part of the cache write-data flops and
# the L2 inputs' hold buffers: with a foot at 12.96 um and the L2 pins in 53 um of the edge they filled to
# 93-95% and global routing of run 17 overflowed 13,340 times there; with the foot at 21.6 um, 200 times
# (trial 17S).
set staging_raise 19.98
set l2_edge_gap 1.0
# cache row, as macro, orientation and gap after it in um
set cache_row_west {mask R0 0 plane0_lo MY 14 plane0_hi R0 0 plane1_lo MY 14 plane1_hi R0 0}
set cache_row_east {pool2_lo MY 14 pool2_hi R0 0 pool3_lo MY 14 pool3_hi R0 0}
set cache_row_east_strip 0.0

# power grid
set bump_pitch 50.0
set bump_pad 16.0
set top_strap_width 1.6
set top_strap_spacing 1.0
set top_strap_pitch 5.2

# placement
set place_density 0.60
set signal_layers M2-M7
set clock_layers M4-M7
# Global routing's capacity reductions by layer, planned in the floorplan chapter. The grid's straps
# are blockages of their own, so the reductions cover pin access and the router's losses to vias and
# spacing: 0.3 on M2 and 0.25 on M3 under the cells' pins, 0.15 on M4 for the macros' pin escapes,
# and 0.1 on M5 to M7. Trial 11a, with 0.5, 0.4, 0.25 and 0.2, left 86,590 overflows after placement.
set routing_adjustments {M2 0.3 M3 0.25 M4 0.15 M5 0.1 M6 0.1 M7 0.1}

# repair
set slvt_share_max 0.25
set setup_margin_ps 0
set hold_margin_ps 10
# Leakage recovery after detailed routing: a swapped cell keeps this much setup slack at SS, and cells
# are tried in batches of this many.
set vt_recovery_margin_ps 20
set vt_recovery_batch 5000
# The ECO's detailed routing takes one round, since its first round works over the whole block as the
# routing stage's does (about 80 minutes at four threads on run 11's database).
set eco_route_last_round 0
