set sample_period 1111
set fabric_period 2000
set scan_en_value 0

# port budgets of the design specification, Ports and budgets
set sample_budget 390
set result_budget 450
set state_budget 550
set ahb_budget 900
