source /opt/signoff/sdc.tcl

# clocks
create_clock -name sample_clk -period $sample_period [get_ports sample_clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# scan_en is the mode: 0 in func, 1 in shift
set_case_analysis $scan_en_value [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_max_transition 120 [current_design]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set macros [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $macros
set_timing_derate -cell_delay -late 1.10 $macros

# sample clock: buses on the south edge, scan on the north
set sample_outside [at_mean_arrival sample_clk]
proc port_budget {outside budget inputs outputs} {
  set_input_delay {*}$outside -max $budget [get_ports $inputs]
  set_input_delay {*}$outside -min 0 [get_ports $inputs]
  set_output_delay {*}$outside -max $budget [get_ports $outputs]
  set_output_delay {*}$outside -min 0 [get_ports $outputs]
}
port_budget $sample_outside $sample_budget {smp_valid[*] smp_first[*] smp_data[*]} {smp_ready[*]}
port_budget $sample_outside $result_budget {res_ready[*]} {res_valid[*] res_data[*]}
port_budget $sample_outside $state_budget {sti_valid[*] sti_last[*] sti_data[*] sto_ready[*]} {sti_ready[*] sto_valid[*] sto_last[*] sto_data[*]}

# chains 0 to 32 shift on the sample clock, chain 33 on hclk
set scan_inputs scan_en
set scan_outputs {}
for {set bit 0} {$bit < 33} {incr bit} {
  lappend scan_inputs "scan_in\[$bit\]"
  lappend scan_outputs "scan_out\[$bit\]"
}
port_budget $sample_outside $sample_budget $scan_inputs $scan_outputs

# fabric clock: AHB-Lite and the fabric scan chain on the north edge
set fabric_outside [at_mean_arrival hclk]
port_budget $fabric_outside $ahb_budget {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[33]} {hreadyout hresp hrdata[*] scan_out[33]}

# sample_rst_n is asserted at any time, clears the reset synchronisers of the
# top and every slice and gates the ready, valid and last ports at once, so it
# has no clock; its paths must still settle within one sample cycle, and hold
# does not apply to it
set_max_delay -ignore_clock_latency $sample_period -from [get_ports sample_rst_n]
set_false_path -hold -from [get_ports sample_rst_n]
foreach {gated budget} [list smp_ready* $sample_budget res_valid* $result_budget {sti_ready* sto_valid* sto_last*} $state_budget] {
  # the gated ready, valid and last ports count one cycle from the pin alone; the
  # timer adds the port's output delay into the bound, so it is added back
  set_max_delay -ignore_clock_latency [expr {$sample_period + $budget}] -from [get_ports sample_rst_n] -to [get_ports $gated]
}

# configuration and status crossings
# request, acknowledge and the held flag enter two-flop synchronisers, so
# only their latency matters: one sample cycle between the clocks' sources,
# and no hold check between asynchronous clocks
set synchronisers [get_pins -hierarchical {*u_req_sync.stage1_q*/D *u_ack_sync.stage1_q*/D *u_held_sync.stage1_q*/D}]
set_max_delay -ignore_clock_latency $sample_period -to $synchronisers
set_false_path -hold -to $synchronisers

# held configuration and status words are loaded only when a transfer starts
# and stay still until its acknowledge returns, at least two destination
# cycles after the request; one sample cycle bounds their skew to the
# request, and hold does not apply across the clocks
set config_words [get_cells config_data*]
set_max_delay -ignore_clock_latency $sample_period -from $config_words -to [get_clocks sample_clk]
set_false_path -hold -from $config_words -to [get_clocks sample_clk]
set status_words [get_cells status_data*]
set_max_delay -ignore_clock_latency $sample_period -from $status_words -to [get_clocks hclk]
set_false_path -hold -from $status_words -to [get_clocks hclk]
