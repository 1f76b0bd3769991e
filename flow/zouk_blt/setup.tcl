set top zouk_blt

# synthesis
set abc_period 1111
# synchronisers keep their stage names
set keep_modules {blt_sync blt_reset_sync}
set blackbox_modules {blt_slice}
set extra_libs {}
set block_views {build/blt_slice/blt_slice}
set slice_lef build/blt_slice/blt_slice.lef
set extra_lefs [list $slice_lef]

# scan
set scan_excluded {*stage1_q* *stage2_q*}
set scan_chains 34
# the top's own chains by clock port, after the slices' 32
set scan_domains {sample_clk 32 hclk 33}

# floorplan
set die_margin 1.08
set channel 12.0
set south_strip 16.2
set north_strip 10.8
set slice_halo 1.08
# the core grid stops short of the slices by half the rows' halo: at the full
# halo the M5 straps ended below the last row's outer rail, which was then fed
# only in the channels (68 mV of drop on VSS)
set grid_halo 0.54
set stripe_pitch 10.8
# the M6 straps cross the slices' M5 supply pins twice as often as the M7
# straps run: at 10.8 um a state macro's current ran up to 6.8 um along a
# 0.12 um pin to the nearest strap, 5.9% of drop at the slices' pins, and at
# 5.4 um 1.530%. Straps of 0.16 um every 2.7 um read 1.561% (ceef46b), the
# worst point moving to the north end of a north-row slice's pin
set cross_strap_pitch 5.4

# routing
set min_layer M2
set max_layer M7
set clock_min_layer M4
set route_adjustment 0.25
# repair on routed estimates aims 25% under the slew limit: detailed routing
# pushed nine of the slice's data pins past 120 ps, and the production
# stepping holds data nets to 90 ps
set route_slew_margin 25

# placement
set port_register_patterns {g_port* smp_ready* res_valid* res_data* sti_ready* sto_valid* sto_last* sto_data*}
set place_options {-timing_driven -routability_driven}
set place_density 0.60
set setup_margin 20
set hold_margin 10
