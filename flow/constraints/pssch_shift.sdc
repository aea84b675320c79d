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

# ----------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------

# The crossings keep the bounds of functional mode, one core period
# without a hold relation. Shift clocks both domains from one source,
# but the functional crossing paths end on D pins that shift does not
# select, and the trees of the two clocks are not balanced to each
# other. The reset pins keep the tester's timing, because shift hands
# both resets to the tester past their synchronizers.
set crossing_bound 909

# The registers of one crossing that one clock drives
proc crossing_registers {crossing clock} {
  set registers {}
  foreach register [all_registers -cells -clock $clock] {
    if {[string match "${crossing}.*" [get_full_name $register]]} {
      lappend registers $register
    }
  }
  return $registers
}

set row_fe      [crossing_registers u_row_cdc fe_clk]
set row_core    [crossing_registers u_row_cdc core_clk]
set config_fe   [crossing_registers u_cfg_cdc fe_clk]
set config_core [crossing_registers u_cfg_cdc core_clk]
set reset_fe    [crossing_registers u_cdc_reset fe_clk]
set reset_core  [crossing_registers u_cdc_reset core_clk]

# Row word and toggle, fe_clk to core_clk
set_max_delay $crossing_bound -ignore_clock_latency -from $row_fe -to $row_core
# No hold relation between the two clocks on this path
set_false_path -hold -from $row_fe -to $row_core

# Row acknowledge toggle, core_clk to fe_clk
set_max_delay $crossing_bound -ignore_clock_latency -from $row_core -to $row_fe
# No hold relation between the two clocks on this path
set_false_path -hold -from $row_core -to $row_fe

# Configuration word and toggle, core_clk to fe_clk
set_max_delay $crossing_bound -ignore_clock_latency -from $config_core -to $config_fe
# No hold relation between the two clocks on this path
set_false_path -hold -from $config_core -to $config_fe

# Configuration acknowledge toggle, fe_clk to core_clk
set_max_delay $crossing_bound -ignore_clock_latency -from $config_fe -to $config_core
# No hold relation between the two clocks on this path
set_false_path -hold -from $config_fe -to $config_core

# Crossing-reset requests and echoes, each into a synchronizer
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_core -to $reset_fe
# No hold relation between the two clocks on this path
set_false_path -hold -from $reset_core -to $reset_fe
# Bounded by one core period, clock latency left out
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_fe -to $reset_core
# No hold relation between the two clocks on this path
set_false_path -hold -from $reset_fe -to $reset_core
