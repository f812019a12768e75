# Scan flop swap

source flow/stage.tcl
set_thread_count $stage_threads
write_status "scan swap: start"
open_stage 2_floorplan

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

proc connected_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

proc connect_pin {inst pin net} {
  if {$net ne "NULL"} {
    [$inst findITerm $pin] connect $net
  }
}

# Map each flop to its scan twin
# DFFHQN and SDFH both drive QN with the inverse of the captured bit, so the
# swap keeps the function. A flop with a true Q output gets its scan twin and
# an inverter behind QN.
set swapped 0
set inverted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^DFF([HL])Q(N?)x(\d+)_ASAP7_75t_(\w+)$} $name -> edge negated drive flavor]} {
    if {[string match DFF* $name]} {
      error "[$inst getName] is a $name, which has no scan twin"
    }
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor]
  if {$twin eq "NULL"} {
    error "no scan twin for $name"
  }

  # Note the connections and the place
  set inst_name [$inst getName]
  set clock [connected_net $inst CLK]
  set data [connected_net $inst D]
  set output [connected_net $inst [expr {$negated eq "N" ? "QN" : "Q"}]]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  # Build the scan flop under the same name
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  $scan_flop setOrient $orient
  $scan_flop setLocation {*}$location
  $scan_flop setPlacementStatus $status
  connect_pin $scan_flop CLK $clock
  connect_pin $scan_flop D $data
  connect_pin $scan_flop SE $scan_enable
  if {$negated eq "N"} {
    connect_pin $scan_flop QN $output
  } elseif {$output ne "NULL"} {
    set inverted_net [odb::dbNet_create $block ${inst_name}_scan_qn]
    connect_pin $scan_flop QN $inverted_net
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$flavor] ${inst_name}_scan_inv]
    connect_pin $inverter A $inverted_net
    connect_pin $inverter Y $output
    incr inverted
  }

  # Hold SI on the flop's own output until the chains are stitched
  connect_pin $scan_flop SI [connected_net $scan_flop QN]
  incr swapped
}
puts "Scan swap: $swapped flops, $inverted of them with an output inverter"

# Check that no plain flop is left
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    error "[$inst getName] is still a plain flop"
  }
}

file mkdir $build_dir/reports
set channel [open $build_dir/reports/scan_swap.rpt w]
puts $channel "scan_flops $swapped"
puts $channel "output_inverters $inverted"
close $channel

save_stage 3_scan
write_status "scan swap: done"
