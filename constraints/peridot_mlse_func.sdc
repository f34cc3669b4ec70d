# core clock
create_clock -name clk -period 8.0 [get_ports clk]
set_clock_uncertainty -setup 0.24 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# apb clock, asynchronous to clk
create_clock -name apb_pclk -period 20.0 [get_ports apb_pclk]
set_clock_uncertainty -setup 0.60 [get_clocks apb_pclk]
set_clock_uncertainty -hold 0.05 [get_clocks apb_pclk]

# function mode, so each reset comes through its synchronizer
set_case_analysis 0 [get_ports scan_mode]
# scan enable off, so the clock gates and scan flops take their functional inputs
set_case_analysis 0 [get_ports scan_en]

# drivers, loads and design rules
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk apb_pclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]
# the default limit of the sram libraries, which is tighter than the cells' 2.5 ns
set_max_transition 1.0 [current_design]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_pclk]

# north, samples
set_input_delay {*}$core -max 3.2 [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {smp_valid smp_data[*]}]
set_output_delay {*}$core -max 3.6 [get_ports smp_ready]
set_output_delay {*}$core -min 0.0 [get_ports smp_ready]

# south, decisions
set_input_delay {*}$core -max 3.2 [get_ports dec_ready]
set_input_delay {*}$core -min 0.0 [get_ports dec_ready]
set_output_delay {*}$core -max 3.6 [get_ports {dec_valid dec_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {dec_valid dec_data[*]}]

# west, apb
set_input_delay {*}$apb -max 11.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -min 0.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb -max 11.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0.0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# west, scan chains 0 to 6 on clk and 7 on apb_pclk, enables on both
set_input_delay {*}$core -max 4.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core -max 4.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$apb -max 10.0 [get_ports scan_in[7]]
set_input_delay {*}$apb -min 0.0 [get_ports scan_in[7]]
set_output_delay {*}$apb -max 10.0 [get_ports scan_out[7]]
set_output_delay {*}$apb -min 0.0 [get_ports scan_out[7]]
set_input_delay {*}$core -max 4.0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$apb -max 10.0 -add_delay [get_ports {scan_en scan_mode}]
set_input_delay {*}$apb -min 0.0 -add_delay [get_ports {scan_en scan_mode}]
