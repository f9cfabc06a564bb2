cd $::env(ETU_VIEWS_WORK)
set corner $::env(ETU_VIEWS_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ETU_VIEWS_DB)
set block [ord::get_db_block]

# write_timing_model would count a driving cell on the clock ports into every
# arc, so the SDC must set none.
proc set_driving_cell {args} {
  error "views: the timing model's SDC sets a driving cell"
}

# clock tree
# The tree builder names its buffers clkbuf_*.
set tree_cells 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    incr tree_cells
  }
}
if {$tree_cells > 0} {
  set ::clock_tree_built 1
}
read_sdc $::env(ETU_VIEWS_SDC)

# parasitics
set spef $::env(ETU_VIEWS_SPEF)
if {$spef ne ""} {
  read_spef $spef
  set parasitics "read from $spef"
} else {
  set wired 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr wired
    }
  }
  if {$wired > 0} {
    # Extraction alone leaves the timer without parasitics: they reach it only
    # through a SPEF.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef orfs/lib_$corner.spef
    read_spef orfs/lib_$corner.spef
    set parasitics "extracted with [file tail $::env(RCX_RULES)]"
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
}

if {$tree_cells > 0} {
  set_propagated_clock [all_clocks]
  set clocks "propagated"
} else {
  set clocks "ideal, no clock tree"
}
set note "$::env(ETU_VIEWS_DB), $corner corner, parasitics $parasitics, clocks $clocks"
puts "views: $note"

report_parasitic_annotation
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
check_setup -verbose

# write_timing_model counts a source latency into the model.
set_clock_latency -source 0 [all_clocks]
set out $::env(ETU_VIEWS_OUT)
write_timing_model -library_name [$block getName]_$corner -cell_name [$block getName] $out.tmp

# source of the model
set stream [open $out.tmp]
set text [read $stream]
close $stream
set count [regsub {comment\s*:\s*"";} $text "comment : \"[string map {\" '} $note]\";" text]
if {$count != 1} {
  error "views: no empty comment in the written model to fill in"
}
set stream [open $out w]
puts -nonewline $stream $text
close $stream
file delete $out.tmp
