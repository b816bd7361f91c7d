# ==============================================================================
# capelin_uoc.flow.sdc   Implementation constraints, scan enable free
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Core clock
# ------------------------------------------------------------------------------

create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Scan enable is left free here, unlike in the functional sign-off mode, so
# that placement and repair also see the shift paths and fix their hold.

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views exist at the typical corner only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x28]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x28]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

set outside [at_mean_arrival clk]

# ------------------------------------------------------------------------------
# Reset, west edge
# ------------------------------------------------------------------------------

set_input_delay {*}$outside -max 530 [get_ports rst_n]
set_input_delay {*}$outside -min 0   [get_ports rst_n]

# ------------------------------------------------------------------------------
# Fetch blocks and configuration, west edge
# ------------------------------------------------------------------------------

set_input_delay  {*}$outside -max 530 [get_ports {fb_valid fb_data[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {fb_valid fb_data[*]}]
set_output_delay {*}$outside -max 530 [get_ports fb_ready]
set_output_delay {*}$outside -min 0   [get_ports fb_ready]

# ------------------------------------------------------------------------------
# Miss requests, west edge
# ------------------------------------------------------------------------------

set_output_delay {*}$outside -max 530 [get_ports {mr_valid mr_pc[*] mr_count[*]}]
set_output_delay {*}$outside -min 0   [get_ports {mr_valid mr_pc[*] mr_count[*]}]
set_input_delay  {*}$outside -max 530 [get_ports mr_ready]
set_input_delay  {*}$outside -min 0   [get_ports mr_ready]

# ------------------------------------------------------------------------------
# Decoder ops, west edge
# ------------------------------------------------------------------------------

set_input_delay {*}$outside -max 590 [get_ports {dec_valid dec_count[*] dec_last dec_op[*]}]
set_input_delay {*}$outside -min 0   [get_ports {dec_valid dec_count[*] dec_last dec_op[*]}]

# ------------------------------------------------------------------------------
# Flush requests, west edge
# ------------------------------------------------------------------------------

set_input_delay {*}$outside -max 640 [get_ports {flush_redirect flush_code}]
set_input_delay {*}$outside -min 0   [get_ports {flush_redirect flush_code}]

# ------------------------------------------------------------------------------
# Rename, east edge
# ------------------------------------------------------------------------------

set_output_delay {*}$outside -max 470 [get_ports {rn_valid[*] rn_op[*]}]
set_output_delay {*}$outside -min 0   [get_ports {rn_valid[*] rn_op[*]}]
set_input_delay  {*}$outside -max 470 [get_ports {rn_credit[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {rn_credit[*]}]

# ------------------------------------------------------------------------------
# Scan ports, west edge
# ------------------------------------------------------------------------------

set_input_delay  {*}$outside -max 530 [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 530 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]

# Scan enable switches at the shift clock, and its setup is timed at that
# clock in the shift mode. The flow keeps only its hold check, so that repair
# does not chase a full-speed scan enable.
set_false_path -setup -from [get_ports scan_en]
