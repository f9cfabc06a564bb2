set db [ord::get_db]
set block [ord::get_db_block]

# shift enable
set test_mode [[$block findBTerm test_mode] getNet]
set scan_en [[$block findBTerm scan_en] getNet]
set shift_enable NULL
foreach iterm [$test_mode getITerms] {
  set gate [$iterm getInst]
  if {![string match AND2x*_ASAP7_75t_* [[$gate getMaster] getName]]} {
    continue
  }
  set other [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]
  if {[[$gate findITerm $other] getNet] eq $scan_en} {
    set shift_enable [[$gate findITerm Y] getNet]
    puts "scan_replace: shift enable [$shift_enable getName], driven by [$gate getName]"
    break
  }
}

if {$shift_enable eq "NULL" && [$block findNet shift_enable] ne "NULL"} {
  set shift_enable [$block findNet shift_enable]
  puts "scan_replace: shift enable found by its name shift_enable"
}

# ABC may build the enable from a NAND and an inverter, and flattening may
# keep a submodule's name for it. A gate of our own then gives the flops the
# same qualified enable as the clock gates and muxes.
if {$shift_enable eq "NULL"} {
  set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_L] scan_shift_enable_and]
  set shift_enable [odb::dbNet_create $block scan_shift_enable]
  [$gate findITerm A] connect $test_mode
  [$gate findITerm B] connect $scan_en
  [$gate findITerm Y] connect $shift_enable
  puts "scan_replace: no test_mode & scan_en gate found, created [$gate getName]"
}

# swap flops
# SDFH has more pins than DFFHQN, so swapMaster refuses it. Each flop is
# rebuilt under its own name on the same nets instead.
array set replaced {1 0 2 0 3 0}
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    if {[regexp {^(DFF|SDF|DLL|DHL|ASYNC)} $master_name]} {
      error "scan_replace: $name is a $master_name, which cannot be swapped for an SDFH"
    }
    continue
  }
  if {[regexp {^u_capture[./]} $name]} {
    incr kept
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan_replace: SDFHx${drive}_ASAP7_75t_$vt is not loaded"
  }
  set nets [list CLK [[$inst findITerm CLK] getNet] D [[$inst findITerm D] getNet] \
                 QN [[$inst findITerm QN] getNet] SE $shift_enable]
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  if {$status ne "NONE"} {
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
  }
  incr replaced($drive)
}

set total [expr {$replaced(1) + $replaced(2) + $replaced(3)}]
if {$total == 0} {
  error "scan_replace: no DFFHQN flop found"
}
puts "scan_replace: $total flops to SDFH (x1 $replaced(1), x2 $replaced(2), x3 $replaced(3)),\
  $kept capture control flops kept as DFFHQN"
