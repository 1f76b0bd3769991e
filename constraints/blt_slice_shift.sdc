set sample_period 10000
set scan_en_value 1

# every port in shift
set port_input_delay 3000
set port_output_delay 3000
