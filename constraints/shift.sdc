# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Transition at every pin of the clock tree, in every mode, derived in the
# release 1.3 plan
set_max_transition -clock_path 60 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM models have a typical view only, so their arcs carry 10% each way
# and their setup and hold checks 10% more. An early check derate scales the
# hold requirement, so it is above 1 to add margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_256x256]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_256x32]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [get_ports {mac*_credit mac*_pause*}]
set_load 20 [get_ports {lane*_valid lane*_start lane*_end lane*_bytes* lane*_port* lane*_prio* lane*_error lane*_data*}]
set_load 20 [get_ports ready]
set_load 5 [get_ports {bist_done bist_fail scan_out*}]

# MODE
# Shift selects the scan input of every scan flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# Test mode bypasses the reset synchronizer so that the tester holds the reset off
set_case_analysis 1 [get_ports test_mode]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# MAC ports
set mac_inputs [get_ports {mac*_valid mac*_start mac*_end mac*_bytes* mac*_prio* mac*_data*}]
set mac_outputs [get_ports {mac*_credit mac*_pause*}]
set_input_delay {*}$outside -max 400 $mac_inputs
set_input_delay {*}$outside -min 0 $mac_inputs
set_output_delay {*}$outside -max 450 $mac_outputs
set_output_delay {*}$outside -min 0 $mac_outputs

# Cell lanes
set lane_inputs [get_ports lane*_credit]
set lane_outputs [get_ports {lane*_valid lane*_start lane*_end lane*_bytes* lane*_port* lane*_prio* lane*_error lane*_data*}]
set_input_delay {*}$outside -max 500 $lane_inputs
set_input_delay {*}$outside -min 0 $lane_inputs
set_output_delay {*}$outside -max 550 $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs

# Status outputs come straight from registers and are read by the MACs, the pipeline
# and the test controller, so they take the MAC output budget
set_output_delay {*}$outside -max 450 [get_ports {ready bist_done bist_fail}]
set_output_delay {*}$outside -min 0 [get_ports {ready bist_done bist_fail}]

# The tester drives and strobes the scan pins at half the shift period
set_input_delay {*}$outside -max 5000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 5000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Test inputs
# In test mode rst_n and bist_start are driven by the tester in step with clk, so they
# are timed as ordinary inputs
set_input_delay {*}$outside -max 400 [get_ports {rst_n bist_start}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n bist_start}]
