# the first scan flop by name loses its scan enable, so that its chain is whole
# in the netlist but does not shift

set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend flops [$inst getName]
  }
}
set name [lindex [lsort $flops] 0]
[[$block findInst $name] findITerm SE] disconnect
puts "case: $name has no scan enable"
