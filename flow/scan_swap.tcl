# Scan flops in place of the plain ones
source flow/libraries.tcl
set flow_dir $::env(FLOW_DIR)
read_db $flow_dir/3_grid.odb

# Each plain flop becomes its scan twin of the same edge, drive and
# threshold, with its shift enable on scan_en. The synchronizers stay as
# they are: most have an asynchronous clear, which no scan flop has, and the
# two that carry CORE_RESET on from its catch flop have none but are kept
# off the chains like the rest (instances u_sync_*). The twin has only QN,
# as the plain flop, so the data pins keep their nets. The twin has two pins
# more, which the database's own swap refuses, so the flop is made anew
# under its old name.
set block [ord::get_db_block]
set scan_en [$block findNet scan_en]
set swapped 0
set kept {}
set synchronizers 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFF} $name] && [regexp {(^|\.)u_sync_[^.]*\.[^.]*$} [$inst getName]]} {
    incr synchronizers
  } elseif {[regexp {^DFF([HL])QN(x[123])_ASAP7_75t_(L|SL)$} $name -> edge drive vt]} {
    set twin [[ord::get_db] findMaster SDF${edge}${drive}_ASAP7_75t_$vt]
    set flop [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $flop]
    foreach {pin net} $nets {
      if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $scan_en
    incr swapped
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
    dict incr kept $name
  }
}
puts "scan_swap: $swapped flops swapped; $synchronizers synchronizer flops and these left as they are: $kept"
dict for {name count} $kept {
  if {![string match DFFASRHQN* $name]} {
    error "scan_swap: $count $name have no scan twin"
  }
}

# supplies of the new flops
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $flow_dir/4_scan.odb
