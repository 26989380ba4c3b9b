# ============================================================================
# csc_bank.sdc : stage bank timing in function and shift mode
# ============================================================================

# Mode
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# ============================================================================
# Clock
# ============================================================================
if {$mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
} else {
  create_clock -name clk -period 943   [get_ports clk]
}

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Derates
# ============================================================================
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAMs have a typical view only, so they carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_*]

# ============================================================================
# Mode pins
# ============================================================================
# Held by mode: scan shift opens the chains and the clock gates.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]   ;# shift: flip-flops load SI
  set_case_analysis 1 [get_ports test_mode] ;# shift: test clocking
} else {
  set_case_analysis 0 [get_ports scan_en]   ;# function: flip-flops load D
  set_case_analysis 0 [get_ports test_mode] ;# function: mission clocking
}

# ============================================================================
# Port environment
# ============================================================================
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load         4                                  [all_outputs]
# The requests, owner updates and channel ready to the directory leave the
# south edge and cross the next bank on M7 at the top, about 110 um (about
# 20 fF) and the directory's pin: the bank drives them as such a load
# (specification, section 10.1). With 4 fF, banks 0 and 3 drove them from
# BUFx2 buffers up to 104 um from their pins, and the top read 455 ps of
# slew at the directory's pins against 317 ps.
set_load         25 [get_ports -filter "direction == output" {dreq_* dupd_* dch_ready}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Partition budget: 80% of the period, the top keeps the wire. The lookup
# port's ready keeps 70% outside: its register stands east of the data
# macros, 90 um from its pin, and the top's gate that it meets lies 5 um
# from that pin. The requests and owner updates to the directory keep 70%
# outside too, as the directory's inputs do, so that link splits its period
# evenly between its two ends (specification, section 10.1).
if {$mode eq "shift"} {
  set budget_max 8000
  set near_max   8000
} else {
  set budget_max 754
  set near_max   660
}
set budget_min 0

proc port_budget {pattern max min} {
  upvar outside outside
  set inputs  [get_ports -quiet -filter "direction == input"  $pattern]
  set outputs [get_ports -quiet -filter "direction == output" $pattern]
  if {[llength $inputs]} {
    set_input_delay  {*}$outside -max $max $inputs
    set_input_delay  {*}$outside -min $min $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $max $outputs
    set_output_delay {*}$outside -min $min $outputs
  }
}

# ============================================================================
# Interfaces on clk
# ============================================================================
# Lookup, west
port_budget lk_*     $budget_max $budget_min
port_budget lk_ready $near_max  $budget_min

# Response, east
port_budget rsp_*    $budget_max $budget_min

# Directory requests and owner updates, south
port_budget dreq_*   $near_max  $budget_min
port_budget dupd_*   $near_max  $budget_min

# Directory channel, south
port_budget dch_*    $budget_max $budget_min

# Write-back, south
port_budget wb_*     $budget_max $budget_min

# Configuration, south
port_budget cfg_*    $budget_max $budget_min

# Core reset, synchronized by the top
port_budget rst_n    $budget_max $budget_min

# ============================================================================
# Scan
# ============================================================================
port_budget scan_in  $budget_max $budget_min
port_budget scan_out $budget_max $budget_min

# In function mode scan_en holds every scan mux on D, so nothing that enters
# at scan_in or leaves at scan_out is data there; setup is cut, hold kept.
# Before the scan flip-flops are swapped in, no path reaches these ports.
set scan_cells [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"]
if {$mode ne "shift" && [llength $scan_cells]} {
  set_false_path -setup -from [get_ports scan_in*]  ;# scan input unused in function mode
  set_false_path -setup -to   [get_ports scan_out*] ;# scan output unused in function mode
}
