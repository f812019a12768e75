# Release 1.0's scan chains on the patched netlist

source flow/stage.tcl
set_thread_count $stage_threads
write_status "eco stitch: start"
open_stage 3_scan
set db [ord::get_db]
set block [ord::get_db_block]
set base_chains $::env(BASE_SCAN_CHAINS)

# Read the chains of the released layout
set chains {}
set chain_domains {}
set channel [open $base_chains r]
while {[gets $channel line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index domain length]} {
    dict set chain_domains $index $domain
    dict set chains $index {}
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    dict lappend chains $index $name
  } elseif {![string match "#*" $line] && $line ne ""} {
    error "$base_chains: cannot read '$line'"
  }
}
close $channel

# Stitch each chain flop by flop, as released
# A flop of the released chains that the patched netlist lacks stops the
# stage, since the chains could then not stay as they are.
set stitched {}
dict for {index names} $chains {
  set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    [$block findBTerm "scan_in\[$index\]"] connect $in_net
  }
  set previous $in_net
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "chain $index: $name is not in the patched netlist"
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    dict set stitched $name $index
  }

  # Drive scan_out from the last flop in place of its tie
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$out_port getNet]
  $out_port disconnect
  $out_port connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] <= 1} {
    foreach iterm [$tie_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
  }
}
puts "Stitched [dict size $stitched] flops into [dict size $chains] chains"

# Keep the new flops off the chains
# The ECO leaves the released chains as they are, so a flop that the patch
# adds becomes a plain flop again, with its scan twin's drive and flavour.
set plain 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])x(\d+)_ASAP7_75t_(\w+)$} $master_name -> edge drive flavor]} continue
  set name [$inst getName]
  if {[dict exists $stitched $name]} continue
  set plain_master [$db findMaster DFF${edge}QNx${drive}_ASAP7_75t_$flavor]
  if {$plain_master eq "NULL"} {
    error "$name: no plain flop for $master_name"
  }
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $plain_master $name]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm D] connect $data
  [$flop findITerm QN] connect $output
  puts "Added flop $name stays off the scan chains"
  incr plain
}
if {[dict size $stitched] + $plain != [llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^(S?DFF?[HL])}]]} {
  error "the flop count does not add up after stitching"
}

# Name the patched netlist's gates apart
# Synthesis numbers gates afresh, so a gate of the patched netlist can carry
# the name of another gate in the released layout. Registers, macros and
# scan buffers keep their names, by which the ECO pairs them.
set renamed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [string match scan_*_buffer_* [$inst getName]]} continue
  $inst rename "eco_[$inst getName]"
  incr renamed
}
puts "Renamed $renamed gates of the patched netlist"

# Remove nets left without pins
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
save_stage 4_target
write_status "eco stitch: done"
