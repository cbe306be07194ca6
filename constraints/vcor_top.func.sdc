# vcor_top, functional mode (ps, fF)

# Clock clk
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Scan shift off and clock gates under their enables. The flow reads this
# file with free_test_controls set and leaves both controls free, so that it
# repairs the shift paths too. A change of scan_en or test_mode is timed at
# the tenth functional cycle after it (10 ns, one shift period) and held at
# its launching edge. The scan protocol changes them only with the clock
# stopped, at least 10 ns before the next rising edge in test mode; the scan
# bench's assertion fails on a closer edge (make fail-scan-control). The
# timing views keep them free without that relaxation.
if {![info exists ::free_test_controls] || !$::free_test_controls} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {![info exists ::timing_view] || !$::timing_view} {
    set_multicycle_path -setup 10 -from [get_ports {scan_en test_mode}]
    set_multicycle_path -hold 9 -from [get_ports {scan_en test_mode}]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Sample ingress at the west edge
set sample_ports [get_ports {smp_data[*] smp_frame}]
set_input_delay {*}$outside -max 450 $sample_ports
set_input_delay {*}$outside -min 0 $sample_ports
set_input_delay {*}$outside -max 500 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Snapshot bus, south in and north out
set snapshot_inputs [get_ports {snp_in_data[*] snp_in_valid}]
set_input_delay {*}$outside -max 400 $snapshot_inputs
set_input_delay {*}$outside -min 0 $snapshot_inputs
set snapshot_outputs [get_ports {snp_out_data[*] snp_out_valid}]
set_output_delay {*}$outside -max 400 $snapshot_outputs
set_output_delay {*}$outside -min 0 $snapshot_outputs

# Configuration link
set config_inputs [get_ports {cfg_data[*] cfg_valid}]
set_input_delay {*}$outside -max 350 $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs
set_output_delay {*}$outside -max 350 [get_ports cfg_ready]
set_output_delay {*}$outside -min 0 [get_ports cfg_ready]

# Result stream
set_input_delay {*}$outside -max 500 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
set result_outputs [get_ports {res_data[*] res_valid}]
set_output_delay {*}$outside -max 500 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# Test
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max 500 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Derates: 5% on cells and nets, 10% on the memories, which have a typical view only
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set memories [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories
