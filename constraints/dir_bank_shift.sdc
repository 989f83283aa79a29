# =================================================================
# dir_bank_shift.sdc  bank constraints in scan shift mode
# =================================================================
# Times are in ps and capacitances in fF.

source /opt/signoff/sdc.tcl

# =================================================================
# Clock
# =================================================================

create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks scan_clk]
set_clock_uncertainty -hold  10 [get_clocks scan_clk]

# Scan enable is held high for the whole shift, which selects the scan
# input of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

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
# Functional ports keep their functional budgets against scan_clk. The
# scan ports take the slice's 3,000 ps scan port budgets plus the top's
# wire to the first bank and from the last, so the bank keeps 6,767 ps.

set outside   [at_mean_arrival scan_clk]
set scan_in   [get_ports scan_in*]
set scan_out  [get_ports scan_out*]
set inputs    [delete_from_list [all_inputs] [get_ports {clk scan_in*}]]
set outputs   [delete_from_list [all_outputs] $scan_out]

set_input_delay  {*}$outside -max 650  $inputs
set_input_delay  {*}$outside -min 0    $inputs
set_output_delay {*}$outside -max 650  $outputs
set_output_delay {*}$outside -min 0    $outputs
set_output_delay {*}$outside -max 850  [get_ports {out_rsp_valid out_rsp_msg[*]}]

# Scan chains
set_input_delay  {*}$outside -max 3200 $scan_in
set_input_delay  {*}$outside -min 0    $scan_in
set_output_delay {*}$outside -max 3200 $scan_out
set_output_delay {*}$outside -min 0    $scan_out
