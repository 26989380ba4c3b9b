# ============================================================================
# csc_top.sdc : top-level timing in function and shift mode
# ============================================================================

# Mode
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# ============================================================================
# Clocks
# ============================================================================
if {$mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
} else {
  create_clock -name clk -period 943   [get_ports clk]
}

# Register clock, divided by two at the output buffer of the divider
if {$mode ne "shift"} {
  set divider_output [get_pins -hierarchical *u_clock_divider*u_output_buffer/Y]
  if {[llength $divider_output] != 1} {
    error "clk_reg: expected one divider output, found [llength $divider_output]"
  }
  create_generated_clock -name clk_reg -source [get_ports clk] -divide_by 2 $divider_output
}

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Derates
# ============================================================================
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAMs have a typical view only, so they carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ============================================================================
# Mode pins
# ============================================================================
# Scan shift opens the chains and clock gates, and the clock mux passes clk
# in place of clk_reg.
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

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
if {$mode eq "shift"} {
  set register_outside $core_outside
} else {
  set register_outside [at_mean_arrival clk_reg]
}

# The two resets are asynchronous and bounded apart below
proc port_budget {outside pattern max min} {
  set inputs {}
  foreach port [get_ports -quiet -filter "direction == input" $pattern] {
    if {[get_name $port] ni {rst_n s_axi_aresetn}} {
      lappend inputs $port
    }
  }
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

# Function-mode budget of an interface; in shift mode every port has the
# scan budget of 4.0 ns
proc budget {function_budget} {
  upvar mode mode
  expr {$mode eq "shift" ? 4000 : $function_budget}
}

# ============================================================================
# Interfaces on clk
# ============================================================================
# Lookups, west
port_budget $core_outside lk*         [budget 380] 0

# Responses, east
port_budget $core_outside rsp*        [budget 425] 0

# Fill link, west
port_budget $core_outside fill_*      [budget 520] 0

# Memory link, east
port_budget $core_outside mem_*       [budget 520] 0

# Register clock phase, north
port_budget $core_outside csr_phase   [budget 425] 0

# ============================================================================
# Interfaces on clk_reg
# ============================================================================
# AXI4-Lite, north
port_budget $register_outside s_axi_*   [budget 940] 0

# ============================================================================
# Resets
# ============================================================================
# Both resets assert asynchronously and release through synchronizers, so
# they carry no port delay. The bound keeps the assertion within one core
# cycle of every synchronizer, and the hold check is cut.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n s_axi_aresetn}] ;# asynchronous assertion, bounded
set_false_path -hold                    -from [get_ports {rst_n s_axi_aresetn}] ;# asynchronous assertion, no hold

# ============================================================================
# Scan
# ============================================================================
port_budget $core_outside scan_in  4000 0
port_budget $core_outside scan_out 4000 0

# In function mode scan_en holds every scan mux on D, so nothing that enters
# at scan_in or leaves at scan_out is data there; setup is cut, hold kept.
# Before the scan flip-flops are swapped in, no path reaches these ports.
set scan_cells [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"]
if {$mode ne "shift" && [llength $scan_cells]} {
  set_false_path -setup -from [get_ports scan_in*]  ;# scan input unused in function mode
  set_false_path -setup -to   [get_ports scan_out*] ;# scan output unused in function mode
}
