# =================================================================
# lenok_dir_func.sdc  functional mode constraints of the slice
# =================================================================
# Times are in ps and capacitances in fF.

# Mode
# test_mode and scan_en are static in this mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# =================================================================
# Clocks
# =================================================================

# Core clock at the PLL output
create_clock -name core_clk -period 1111 [get_pins u_pll/clk_out]

# Forwarded core clocks
create_generated_clock -name core_clk_north -source [get_pins u_pll/clk_out] \
  -master_clock core_clk -divide_by 1 [get_ports core_clk_north]
create_generated_clock -name core_clk_east -source [get_pins u_pll/clk_out] \
  -master_clock core_clk -divide_by 1 [get_ports core_clk_east]

# Fabric and reference clocks
create_clock -name fabric_clk -period 2000  [get_ports fabric_clk]
create_clock -name ref_clk    -period 10000 [get_ports ref_clk]

# test_mode = 0 holds the test input of both clock muxes off, but the timer
# still counts ref_clk as a second clock on every register behind them, so
# that arc is disabled by name.
set_disable_timing -from B1 -to Y [get_cells {u_core_clock_mux?u_mux u_fabric_clock_mux?u_mux}]

# Clocks of the core and register trees in this mode
set core_clock     core_clk
set register_clock fabric_clk

# Loads, derates, reset and PLL
# The flow reads this file from its own folder, with PROJECT_ROOT set.
set project_root [expr { [info exists ::env(PROJECT_ROOT)] ? $::env(PROJECT_ROOT) : [pwd] }]
source [file join $project_root constraints lenok_dir_common.sdc]

# =================================================================
# Port budgets
# =================================================================

# Budgets count from the mean arrival of each clock at its port registers.
# core_clk_north and core_clk_east are balanced to that mean, so a neighbour
# that times its side against a forwarded clock sees the same budgets,
# shifted by that clock's delay from the mean, which the design
# specification gives for each corner in its section on the core clock tree.
source /opt/signoff/sdc.tcl
set core_ports     [at_mean_arrival core_clk]
set register_ports [at_mean_arrival fabric_clk]

# Request and response ports, north
set_port_budget $core_ports {req* rsp*} 450

# Pull-data and reply ports, east
set_port_budget $core_ports {pull_* reply_*} 550

# AHB-Lite port, west
set_port_budget $register_ports {ahb_*} 900

# Forwarded clocks
# Zero output delays keep the two clock outputs from counting as unconstrained.
# Their phase against the port registers is reported, not budgeted here.
set_output_delay -clock core_clk 0 [get_ports {core_clk_north core_clk_east}]

# Scan ports, west
# scan_in and scan_out carry data only while scan_en is 1, and the shift
# mode holds them to their budget. Here a token budget of 100 ps keeps
# every chain end constrained.
set_port_budget $core_ports {scan_in* scan_out*} 100

# =================================================================
# Core and fabric crossings
# =================================================================

# The two clocks are asynchronous. Every crossing passes a wrapped
# synchronizer, or a four-phase handshake whose data is held until it has
# been taken, so each path is bounded to one core period and hold is not
# checked.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk]   -to [get_clocks fabric_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# The flow's own SDC sets cross_domain_hold to time hold across them as
# shift mode does (lenok_dir_flow.sdc); sign-off never sets it.
if { ![info exists cross_domain_hold] } {
  set_false_path -hold -from [get_clocks core_clk]   -to [get_clocks fabric_clk]
  set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
}
