# ----------------------------------------------------------------------
# pssch_func.sdc    Functional mode constraints (ps, fF)
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

set core_period 909
set fe_period   2034

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fe_clk   -period $fe_period   [get_ports fe_clk]

set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks fe_clk]
set_clock_uncertainty -hold  8  [get_clocks {core_clk fe_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Functional operation holds both test inputs low. scan_mode low
# selects the synchronized resets, and scan_en low selects the
# functional D inputs and ICG enables.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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
# fe_clk interface (west)
# ----------------------------------------------------------------------

set fe_outside [at_mean_arrival fe_clk]

set sample_in  [get_ports {fe_sample_tvalid fe_sample_tdata* fe_sample_tuser* fe_sample_tlast}]
set sample_out [get_ports fe_sample_tready]
set_input_delay  {*}$fe_outside -max 900 $sample_in
set_input_delay  {*}$fe_outside -min 0   $sample_in
set_output_delay {*}$fe_outside -max 900 $sample_out
set_output_delay {*}$fe_outside -min 0   $sample_out

# ----------------------------------------------------------------------
# core_clk interfaces
# ----------------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]

# Demapper LLR stream (west)
set llr_in_in  [get_ports {llr_in_tvalid llr_in_tdata* llr_in_tuser* llr_in_tlast}]
set llr_in_out [get_ports llr_in_tready]
set_input_delay  {*}$core_outside -max 360 $llr_in_in
set_input_delay  {*}$core_outside -min 0   $llr_in_in
set_output_delay {*}$core_outside -max 360 $llr_in_out
set_output_delay {*}$core_outside -min 0   $llr_in_out

# Combined LLR stream (east)
set llr_out_in  [get_ports llr_out_tready]
set llr_out_out [get_ports {llr_out_tvalid llr_out_tdata* llr_out_tuser* llr_out_tlast}]
set_input_delay  {*}$core_outside -max 360 $llr_out_in
set_input_delay  {*}$core_outside -min 0   $llr_out_in
set_output_delay {*}$core_outside -max 360 $llr_out_out
set_output_delay {*}$core_outside -min 0   $llr_out_out

# CRC result (east)
set crc_in  [get_ports {crc_tvalid crc_tdata*}]
set crc_out [get_ports crc_tready]
set_input_delay  {*}$core_outside -max 360 $crc_in
set_input_delay  {*}$core_outside -min 0   $crc_in
set_output_delay {*}$core_outside -max 360 $crc_out
set_output_delay {*}$core_outside -min 0   $crc_out

# SCI and configuration packets (north)
set sci_in  [get_ports {sci_tvalid sci_tdata* sci_tlast}]
set sci_out [get_ports sci_tready]
set_input_delay  {*}$core_outside -max 500 $sci_in
set_input_delay  {*}$core_outside -min 0   $sci_in
set_output_delay {*}$core_outside -max 500 $sci_out
set_output_delay {*}$core_outside -min 0   $sci_out

# Report packets (north)
set report_in  [get_ports report_tready]
set report_out [get_ports {report_tvalid report_tdata* report_tlast}]
set_input_delay  {*}$core_outside -max 450 $report_in
set_input_delay  {*}$core_outside -min 0   $report_in
set_output_delay {*}$core_outside -max 450 $report_out
set_output_delay {*}$core_outside -min 0   $report_out

# ----------------------------------------------------------------------
# Scan ports (south)
# ----------------------------------------------------------------------

# The top holds scan_in still in functional mode and reads no scan_out.
# Every port is still constrained, with the core edges' 360 ps, so that
# none is left untimed. Each port is timed against the clock of the
# flop at its end of the chain, because the fe_clk chains start and end
# on fe_clk flops.
set fe_registers [all_registers -clock fe_clk]

proc scan_port_clock {port direction registers} {
  if {$direction eq "in"} {
    set ends [get_fanout -from $port -endpoints_only -flat]
  } else {
    set ends [get_fanin -to $port -startpoints_only -flat]
  }
  foreach end $ends {
    if {[lsearch -exact $registers [get_cells -of_objects $end]] >= 0} { return fe_clk }
  }
  return core_clk
}

foreach port [get_ports scan_in*] {
  if {[scan_port_clock $port in $fe_registers] eq "fe_clk"} {
    set outside $fe_outside
  } else {
    set outside $core_outside
  }
  set_input_delay {*}$outside -max 360 $port
  set_input_delay {*}$outside -min 0   $port
}
foreach port [get_ports scan_out*] {
  if {[scan_port_clock $port out $fe_registers] eq "fe_clk"} {
    set outside $fe_outside
  } else {
    set outside $core_outside
  }
  set_output_delay {*}$outside -max 360 $port
  set_output_delay {*}$outside -min 0   $port
}

# The scan lockup latch (fe_clk) feeds only the scan input of a core_clk
# flop. The flop's SI timing arcs do not depend on SE, so functional
# mode times this shift-only path across the asynchronous clocks. It is
# bounded like the other crossings, by one core period without a hold
# relation. The latch exists from scan stitching on.
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups]} {
  # Bounded by one core period, clock latency left out
  set_max_delay $core_period -ignore_clock_latency -from $lockups
  # No hold relation between the two clocks on this path
  set_false_path -hold -from $lockups
}

# ----------------------------------------------------------------------
# Resets (south)
# ----------------------------------------------------------------------

set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$fe_outside   0 [get_ports fe_rst_n]

# The reset pins are asynchronous. They reach only the reset
# synchronizers' clear pins, so their paths are bounded by one core
# period instead of the clock edges, and carry no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n fe_rst_n}]
# An asynchronous pin has no hold relation to either clock
set_false_path -hold -from [get_ports {core_rst_n fe_rst_n}]

# ----------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------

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

# Row crossing. The held row word and its toggle (fe_clk) must reach
# the core capture registers and the toggle synchronizer within one
# core period, so the word has settled before the synchronized toggle
# loads it. The clocks are asynchronous, so there is no hold relation.
set_max_delay $core_period -ignore_clock_latency -from $row_fe -to $row_core
# No hold relation between the two clocks on this path
set_false_path -hold -from $row_fe -to $row_core

# Row acknowledge toggle back to the fe synchronizer, as above
set_max_delay $core_period -ignore_clock_latency -from $row_core -to $row_fe
# No hold relation between the two clocks on this path
set_false_path -hold -from $row_core -to $row_fe

# Configuration crossing, the held word and toggle from core_clk to
# fe_clk, bounded for the same reason as the row crossing
set_max_delay $core_period -ignore_clock_latency -from $config_core -to $config_fe
# No hold relation between the two clocks on this path
set_false_path -hold -from $config_core -to $config_fe

# Configuration acknowledge toggle back to the core synchronizer
set_max_delay $core_period -ignore_clock_latency -from $config_fe -to $config_core
# No hold relation between the two clocks on this path
set_false_path -hold -from $config_fe -to $config_core

# Crossing-reset handshake. Each request and echo is a level that only
# enters a synchronizer, so one core period bounds it and no hold
# relation exists.
set_max_delay $core_period -ignore_clock_latency -from $reset_core -to $reset_fe
# No hold relation between the two clocks on this path
set_false_path -hold -from $reset_core -to $reset_fe
# Bounded by one core period, clock latency left out
set_max_delay $core_period -ignore_clock_latency -from $reset_fe -to $reset_core
# No hold relation between the two clocks on this path
set_false_path -hold -from $reset_fe -to $reset_core
