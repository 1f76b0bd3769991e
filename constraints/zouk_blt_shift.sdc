set sample_period 10000
set fabric_period 10000
set scan_en_value 1

# every port in shift
set sample_budget 3000
set result_budget 3000
set state_budget 3000
set ahb_budget 3000
