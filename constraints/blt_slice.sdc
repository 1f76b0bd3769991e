source /opt/signoff/sdc.tcl

# sample clock
create_clock -name sample_clk -period $sample_period [get_ports sample_clk]
set_clock_uncertainty -setup 33 [get_clocks sample_clk]
set_clock_uncertainty -hold 5 [get_clocks sample_clk]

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

# sample, result and state buses on the south edge
set outside [at_mean_arrival sample_clk]
set bus_inputs [get_ports {smp_valid smp_first smp_data[*] res_ready sti_valid sti_last sti_data[*] sto_ready}]
set bus_outputs [get_ports {smp_ready res_valid res_data[*] sti_ready sto_valid sto_last sto_data[*]}]
set_input_delay {*}$outside -max $port_input_delay $bus_inputs
set_input_delay {*}$outside -min 0 $bus_inputs
set_output_delay {*}$outside -max $port_output_delay $bus_outputs
set_output_delay {*}$outside -min 0 $bus_outputs

# configuration, status and scan on the north edge
set north_inputs [get_ports {cfg_* scan_en scan_in[*]}]
set north_outputs [get_ports {sts_* scan_out[*]}]
set_input_delay {*}$outside -max $port_input_delay $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max $port_output_delay $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs

# sample_rst_n is asserted at any time and clears the reset synchroniser,
# whose output closes the ready, valid and last ports at once, so it has no
# clock; its paths, those to the ports among them, must still settle within
# one sample cycle, and hold does not apply to it. OpenSTA does not time a
# register's clear through to its output by default, so the pin's bound ends
# at the synchroniser's clear pins; from there to those ports, sto_last among
# them, the paths are timed as the synchroniser's clocked paths under the
# ports' output budgets.
set_max_delay -ignore_clock_latency $sample_period -from [get_ports sample_rst_n]
set_false_path -hold -from [get_ports sample_rst_n]
