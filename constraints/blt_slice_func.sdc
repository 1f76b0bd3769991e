set sample_period 1111
set scan_en_value 0

# slice port budgets, derived in the design specification, Port budgets of the slice
set port_input_delay 550
set port_output_delay 700
