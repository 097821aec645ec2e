# the first scan flop by name takes the net of its scan input on its data pin, as
# a stitch that mixed up the two pins would leave it

set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend flops [$inst getName]
  }
}
set flop [$block findInst [lindex [lsort $flops] 0]]
set data [$flop findITerm D]
set chain_net [[$flop findITerm SI] getNet]
if { $chain_net == "NULL" || $chain_net == [$data getNet] } {
  error "case: [$flop getName] has no scan input of its own"
}
$data disconnect
$data connect $chain_net
puts "case: [$flop getName] takes [$chain_net getName] on D"
