# clocks
# Four shift clocks a quarter period apart, each driving one phase group, so
# that the groups draw their shift current at different times.
create_clock -name scan_clk0 -period 5000 -waveform {0 2500} [get_ports scan_clk0]
create_clock -name scan_clk1 -period 5000 -waveform {1250 3750} [get_ports scan_clk1]
create_clock -name scan_clk2 -period 5000 -waveform {2500 5000} [get_ports scan_clk2]
create_clock -name scan_clk3 -period 5000 -waveform {3750 6250} [get_ports scan_clk3]
set shift_clocks {scan_clk0 scan_clk1 scan_clk2 scan_clk3}

set_clock_uncertainty -setup 150 [get_clocks $shift_clocks]
set_clock_uncertainty -hold 10 [get_clocks $shift_clocks]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so their arcs carry 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]

# Shift mode: every clock mux selects its shift clock, and every scan flop,
# clock gate and SRAM enable sees the qualified shift enable. The project's
# power runs set ::etu_test_pins_free and leave both pins free, because
# OpenSTA passes no clock edge through a clock gate whose test enable is held
# at 1.
if {![info exists ::etu_test_pins_free]} {
  # shift clocks through every clock mux
  set_case_analysis 1 [get_ports test_mode]
  # every scan input selected and every clock gate open
  set_case_analysis 1 [get_ports scan_en]
}

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
foreach clock $shift_clocks {
  set reference($clock) [at_mean_arrival $clock]
}

# scan ports
# A chain input is timed against the shift clock of the chain's first flop
# and a chain output against that of its last, as the clock network gives
# them. A chain that is not stitched yet takes the phase that the stitch order
# gives its number, phase 3 for chains 0 to 3 down to phase 0 for 12 to 15.
set shift_clock_of {}
foreach clock $shift_clocks {
  foreach register [all_registers -clock $clock -cells] {
    dict set shift_clock_of [get_full_name $register] $clock
  }
}

proc chain_end_clock {pins chain} {
  foreach pin $pins {
    set register [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $::shift_clock_of $register]} {
      return [dict get $::shift_clock_of $register]
    }
  }
  return scan_clk[expr {3 - $chain / 4}]
}

for {set chain 0} {$chain < 16} {incr chain} {
  set scan_in [get_ports [format {scan_in[%d]} $chain]]
  set first [chain_end_clock [get_fanout -from $scan_in -endpoints_only -flat -trace_arcs enabled] $chain]
  set_input_delay {*}$reference($first) -max 2250 $scan_in
  set_input_delay {*}$reference($first) -min 0 $scan_in

  set scan_out [get_ports [format {scan_out[%d]} $chain]]
  set last [chain_end_clock [get_fanin -to $scan_out -startpoints_only -flat -trace_arcs enabled] $chain]
  set_output_delay {*}$reference($last) -max 2250 $scan_out
  set_output_delay {*}$reference($last) -min 0 $scan_out
}

# functional ports
# The tester holds these pins still during shift. Their delays, against the
# shift clock of the phase group that registers them, only keep every path
# timed. clk_core and clk_cfg are plain inputs here, read only by the capture
# gates, whose control shifts on scan_clk3.
set phase_ports {
  scan_clk0 {link0_* link1_* link2_* link3_*}
  scan_clk1 {link4_* link5_* link6_* link7_* link_in_reset}
  scan_clk2 {local_in_*}
  scan_clk3 {local_out_* cfg_* clk_core clk_cfg}
}
foreach {clock patterns} $phase_ports {
  set inputs [get_ports -filter "direction == input" $patterns]
  set outputs [get_ports -filter "direction == output" $patterns]
  set_input_delay {*}$reference($clock) -max 500 $inputs
  set_input_delay {*}$reference($clock) -min 0 $inputs
  set_output_delay {*}$reference($clock) -max 500 $outputs
  set_output_delay {*}$reference($clock) -min 0 $outputs
}

# asynchronous inputs and outputs
# The resets and the BIST pins are asynchronous to every shift clock. Each
# input reaches only the first stage of an etu_sync synchronizer and the
# tester reads the outputs only while they are held, so the paths keep a bound
# of 1 ns and no hold check. The zero delays only give the ports a clock for
# check_setup. Proof for the hold exceptions inside scan_clk1: flow-check
# fails unless every load of these inputs is a synchronizer's first stage, and
# test_bist_done and test_bist_fail stay still from the end of BIST to the
# next start or core reset, when the tester reads them.
set async_inputs [get_ports {rst_core_n rst_cfg_n test_bist_start}]
set async_outputs [get_ports {test_bist_done test_bist_fail}]
set_input_delay 0 -clock scan_clk1 $async_inputs
set_output_delay 0 -clock scan_clk1 $async_outputs
set_max_delay 1000 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs
set_max_delay 1000 -ignore_clock_latency -to $async_outputs
set_false_path -hold -to $async_outputs

# capture gates
# The capture gates sit on clk_core and clk_cfg, which are no clocks in
# shift, so their enable checks have no clock. Their enables are held low
# here. Proof: the capture control clears its window on every scan_clk3 edge
# while scan_en is high, so from the first shift edge each enable is
# ~test_mode | window = 0, and no scan load reaches it because the capture
# flops are on no chain.
set_case_analysis 0 [get_pins {u_capture.u_gate_core.u_cell/ENA u_capture.u_gate_cfg.u_cell/ENA}]

# phase crossings into scan inputs
# A chain may pass only from a later phase to an earlier one, where the next
# edge of the capturing phase is the true capture edge and the default timing
# holds. A crossing towards a later phase would shift twice in one cycle: its
# true capture edge is one shift period later, so it gets a setup multicycle
# of 2 and then fails hold by (b - a) x 1250 ps. The exception reaches only SI
# pins of the capturing phase. Functional D paths between the groups keep the
# default edges, which leave at least 1.25 ns of hold margin, because the SDFH
# Liberty checks D in shift too. It is written only for a pair of phases that
# the chains actually join, so that it never stands unmatched.
# The pairs are found by walking back from each SI pin through buffers to the
# register that drives it, because a path search through 13,000 SI pins for
# each pair of clocks took longer than the whole timing run.
proc scan_source_clock {pin} {
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $drivers]
    set name [get_full_name $cell]
    if {[dict exists $::shift_clock_of $name]} {
      return [dict get $::shift_clock_of $name]
    }
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} {
      return ""
    }
    set pin $inputs
  }
}

set crossings {}
foreach pin [get_pins -quiet -hierarchical */SI] {
  set register [get_full_name [get_cells -of_objects $pin]]
  if {![dict exists $shift_clock_of $register]} continue
  set capture [dict get $shift_clock_of $register]
  set launch [scan_source_clock $pin]
  if {$launch ne "" && [string index $launch end] < [string index $capture end]} {
    dict lappend crossings [list $launch $capture] $pin
  }
}
dict for {pair pins} $crossings {
  lassign $pair launch capture
  set_multicycle_path -setup 2 -from [get_clocks $launch] -through $pins -to [get_clocks $capture]
}
