# ----------------------------------------------------------------------
# pssch_shift.sdc    Scan shift mode constraints (ps, fF)
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# The tester drives both clock pins from one 100 MHz source, so the two
# clocks share one waveform and are timed against each other.
set shift_period 10000

create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name fe_clk   -period $shift_period [get_ports fe_clk]

set_clock_uncertainty -setup 60 [get_clocks {core_clk fe_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk fe_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Shift holds scan_en high, which selects SI on every scan flop and
# opens every clock gate, and scan_mode high, which hands both resets
# to the tester past their synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# ----------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they carry 10%
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

# Every other pin, scan_in and scan_out included, is driven or sampled
# by the tester against core_clk with 3 ns each way.
set tester [at_mean_arrival core_clk]

set clocks_and_mode [get_ports {core_clk fe_clk scan_en scan_mode}]
set inputs  {}
foreach port [all_inputs] {
  if {[lsearch -exact $clocks_and_mode $port] < 0} { lappend inputs $port }
}

set_input_delay  {*}$tester -max 3000 $inputs
set_input_delay  {*}$tester -min 0    $inputs
set_output_delay {*}$tester -max 3000 [all_outputs]
set_output_delay {*}$tester -min 0    [all_outputs]
