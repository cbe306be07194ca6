# vcor_part, functional mode (ps, fF)

# Clock clk
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Scan shift off and clock gates under their enables. The flow reads this
# file with free_test_controls set and leaves both controls free, so that it
# repairs the shift paths too. They change only between modes, so the flow
# checks their setup against the 10 ns shift period. The timing views keep
# them free without that relaxation.
if {![info exists ::free_test_controls] || !$::free_test_controls} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {![info exists ::timing_view] || !$::timing_view} {
    set_multicycle_path -setup 10 -from [get_ports {scan_en test_mode}]
    set_multicycle_path -hold 9 -from [get_ports {scan_en test_mode}]
}

# Port drivers and loads. The timing views are written without the drivers,
# because write_timing_model would count the clock port's driver into every arc.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]
# The outputs that leave for the top's far registers and ports carry the top's
# wire: up to 200 um to the readout's capture register or a scan_out port,
# about 20 fF. With 4 fF the port buffer was sized for no wire, and in place
# the scan_out path kept 8.5 ps of the partition's 0.20 ns (run f3's views,
# u_part2), against the 30 ps each side keeps (Valaam-COR implementation plan,
# "Budgets").
set_load 20 [get_ports {rd_data[*] scan_out[*]}]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Sample word, marker and reset from the top's broadcast copy
set sample_ports [get_ports {smp_data[*] smp_frame rst_n}]
set_input_delay {*}$outside -max 300 $sample_ports
set_input_delay {*}$outside -min 0 $sample_ports

# Readout: address in, registered data out. rd_data leaves the top 0.60 ns
# (Valaam-COR implementation plan, "Budgets"): inside the partition the
# registered data needs far less, and the top's bus to the readout's capture
# register needs the room.
set readout_inputs [get_ports {rd_en rd_addr[*]}]
set_input_delay {*}$outside -max 500 $readout_inputs
set_input_delay {*}$outside -min 0 $readout_inputs
set_output_delay {*}$outside -max 600 [get_ports {rd_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {rd_data[*]}]

# Test: chains reach top ports with no register between. scan_in leaves the
# top 0.75 ns for up to 200 um of wire from its north-edge port; the first
# flop of each chain sits at its pin (same section of the plan). scan_in
# changes no earlier than 40 ps after the mean clock arrival (a hold budget):
# the top drives each pin from its north-edge port through a port buffer and
# 120 to 235 um of repeated wire, and the top's flat hold check holds it to
# that. At 0 ps the partition put three hold buffers (85 ps at the slow
# corner) between each scan_in pin and its port buffer, and its side of the
# budget kept -4.7 to 18.7 ps in place (run f4).
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 500 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_input_delay {*}$outside -max 750 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 40 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 800 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Derates: 5% on cells and nets, 10% on the memories, which have a typical
# view only. The timing views leave them out, because the top derates the
# block's arcs itself.
if {![info exists ::timing_view] || !$::timing_view} {
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late 1.05 -net_delay
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]
}
