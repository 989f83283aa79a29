# =================================================================
# dir_bank_func.sdc  bank constraints in functional mode
# =================================================================
# Times are in ps and capacitances in fF.

source /opt/signoff/sdc.tcl

# =================================================================
# Clock
# =================================================================

create_clock -name core_clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

# =================================================================
# On-chip variation
# =================================================================

set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late  1.05

# The SRAM views are typical only, so their delays get 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# =================================================================
# Port drivers and loads
# =================================================================

# Worst of the eight placements on routed top-r10c, by port group: the
# weakest cell that drives a group's inputs and the largest load on its
# outputs (wire and the other pins, rounded up). Outputs of no group
# below take the injection group's load.
set data_inputs [delete_from_list [all_inputs] [get_ports clk]]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $data_inputs
set_driving_cell -lib_cell INVx1_ASAP7_75t_R -pin Y [get_ports {in_rsp_credit* in_reply_credit}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]

set_load 23 [all_outputs]
set_load 15 [get_ports out_req_credit]
set_load 35 [get_ports out_rsp_*]
set_load 28 [get_ports out_pull_credit]
set_load 16 [get_ports out_reply_*]
set_load 37 [get_ports scan_out*]

# =================================================================
# Port budgets
# =================================================================
# Every port is registered on both sides of the spine. Of the 1,078 ps
# left after uncertainty, 650 ps go to the top (launch, spine wire and
# repeaters) and 428 ps to the bank, counted from the mean clock arrival
# at the bank's registers. The minimum is zero, so the bank carries the
# hold margin at its own port registers.

set outside [at_mean_arrival core_clk]
set inputs  [delete_from_list [all_inputs] [get_ports clk]]
set outputs [all_outputs]

set_input_delay  {*}$outside -max 650 $inputs
set_input_delay  {*}$outside -min 0   $inputs
set_output_delay {*}$outside -max 650 $outputs
set_output_delay {*}$outside -min 0   $outputs

# A response that finds its hub queue empty passes the hub's arbiter in
# the same cycle, so the top needs more than 650 ps there. The bank
# drives these outputs straight from its output register and keeps
# 228 ps; the top gets 850 ps.
set_output_delay {*}$outside -max 850 [get_ports {out_rsp_valid out_rsp_msg[*]}]
