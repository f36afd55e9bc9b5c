# Lightship-JCE scan shift mode (ps, fF)

# The level's core clock period (ps): 943 at jce, jce2 and jce2_rev, 855 at
# jce2_fast, which its make settings and sign-off configuration give as
# JCE_CORE_PERIOD. One line, because the model check evaluates it alone.
set jce_core_period [expr {[info exists ::env(JCE_CORE_PERIOD)] ? $::env(JCE_CORE_PERIOD) : 943}]

# Core clock
create_clock -name core_clk -period 5000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Register port clock
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 120 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Shift with both reset synchronizers bypassed, as on the tester
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they get twice the cell derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x*]

# Port budgets count from the mean clock arrival at the port registers.
# The sign-off session loads the helper itself, other tools find it by JCE_SDC_HELPER.
if {[info commands at_mean_arrival] eq ""} {
    source $::env(JCE_SDC_HELPER)
}
set core_reference [at_mean_arrival core_clk]
set reg_reference [at_mean_arrival reg_clk]

# Port budgets: the neighbours' share of the period, 380, 470 and 425 ps at
# 943 ps, scaled with the period at 855 ps
switch -- $jce_core_period {
    943 { lassign {380 470 425} west_input_budget west_output_budget east_budget }
    855 { lassign {345 426 385} west_input_budget west_output_budget east_budget }
    default { error "no port budgets for a core clock period of $jce_core_period ps" }
}

# West edge
set west_inputs [get_ports {west_data_valid west_data west_data_last west_data_end west_data_flush west_desc_valid west_desc west_desc_last}]
set west_outputs [get_ports {west_data_ready west_desc_ready}]
set_input_delay {*}$core_reference -max $west_input_budget $west_inputs
set_input_delay {*}$core_reference -min 0 $west_inputs
set_output_delay {*}$core_reference -max $west_output_budget $west_outputs
set_output_delay {*}$core_reference -min 0 $west_outputs

# East edge
set east_inputs [get_ports {east_str_ready east_val_ready}]
set east_outputs [get_ports {east_str_valid east_str_data east_val_valid east_val_data east_val_tag east_val_column east_val_kind east_val_status}]
set_input_delay {*}$core_reference -max $east_budget $east_inputs
set_input_delay {*}$core_reference -min 0 $east_inputs
set_output_delay {*}$core_reference -max $east_budget $east_outputs
set_output_delay {*}$core_reference -min 0 $east_outputs

# Register port
set reg_inputs [get_ports {reg_req reg_write reg_addr reg_wdata}]
set reg_outputs [get_ports {reg_ack reg_rdata}]
set_input_delay {*}$reg_reference -max 2000 $reg_inputs
set_input_delay {*}$reg_reference -min 0 $reg_inputs
set_output_delay {*}$reg_reference -max 2000 $reg_outputs
set_output_delay {*}$reg_reference -min 0 $reg_outputs

# Scan chains: 0 to 14 on core_clk, 15 on reg_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_reference -max 2000 $core_scan_in
set_input_delay {*}$core_reference -min 0 $core_scan_in
set_output_delay {*}$core_reference -max 2000 $core_scan_out
set_output_delay {*}$core_reference -min 0 $core_scan_out
set_input_delay {*}$reg_reference -max 2000 [get_ports {scan_in[15]}]
set_input_delay {*}$reg_reference -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$reg_reference -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$reg_reference -min 0 [get_ports {scan_out[15]}]

# In test mode the tester drives the resets straight to every flop, past the synchronizers.
# Bound them to the shift cycle less the tester's 2 ns, and drop their hold check.
# The zero input delay only keeps the flow's timer from calling them unconstrained.
set_input_delay {*}$core_reference 0 [get_ports core_rst_n]
set_input_delay {*}$reg_reference 0 [get_ports reg_rst_n]
set_max_delay 3000 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# The register port's request and acknowledge cross through synchronizers, and the
# address, data and read data they qualify are held while they cross.
# Keep the functional bound of one core cycle on every crossing.
set_max_delay $jce_core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay $jce_core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]

# Crossings have no hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
