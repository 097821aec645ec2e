# SDFH takes the plain flop's nets, and SI stays open until the stitch after
# global placement. DFFHQx4 has no scan twin and becomes SDFHx4 and an inverter.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set inverted 0
set unscanned {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFF(H|L|ASRH)Q(N?)x(\d)_ASAP7_75t_(\w+)$} $master_name -> edge complement drive vt] } {
    continue
  }
  if { $edge != "H" } {
    lappend unscanned "[$inst getName] ($master_name)"
    continue
  }

  set name [$inst getName]
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set scan_inst [odb::dbInst_create $block $scan_master "${name}_scan"]
  [$scan_inst findITerm CLK] connect [[$inst findITerm CLK] getNet]
  [$scan_inst findITerm D] connect [[$inst findITerm D] getNet]
  [$scan_inst findITerm SE] connect $scan_enable

  if { $complement == "N" } {
    set output [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst
    [$scan_inst findITerm QN] connect $output
    incr swapped
  } else {
    set output [[$inst findITerm Q] getNet]
    odb::dbInst_destroy $inst
    set inverted_net [odb::dbNet_create $block "${name}_qn"]
    [$scan_inst findITerm QN] connect $inverted_net
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_$vt] "${name}_q"]
    [$inverter findITerm A] connect $inverted_net
    [$inverter findITerm Y] connect $output
    incr inverted
  }
  $scan_inst rename $name
}

puts "scan swap: $swapped flops, $inverted with an output inverter"
if { [llength $unscanned] > 0 } {
  puts "scan swap: [llength $unscanned] flops have no scan twin and stay off the chains"
  foreach item [lrange $unscanned 0 19] {
    puts "  $item"
  }
}
