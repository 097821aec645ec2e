# chains 2 and 5 trade their hundredth links, so that each flop there takes the
# other chain's scan input and both chains end on the wrong scan_out

set block [ord::get_db_block]

# The flop at a position along a chain. Repair can put buffers and inverters on a link,
# so the next scan input is sought breadth first through them.
proc chain_flop { block chain position } {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  for { set count 0 } { $count < $position } { incr count } {
    set flop NULL
    set nets [list $net]
    for { set depth 0 } { $depth < 6 && $flop == "NULL" } { incr depth } {
      set next_nets {}
      foreach current $nets {
        foreach iterm [$current getITerms] {
          set pin [[$iterm getMTerm] getName]
          set master [[[$iterm getInst] getMaster] getName]
          if { $pin == "SI" } {
            set flop [$iterm getInst]
          } elseif { $pin == "A" && [regexp {^(BUF|HB|INV)} $master] } {
            lappend next_nets [[[$iterm getInst] findITerm Y] getNet]
          }
        }
      }
      set nets $next_nets
    }
    if { $flop == "NULL" } {
      error "case: chain $chain ends before flop $position"
    }
    set net [[$flop findITerm QN] getNet]
  }
  return $flop
}

set first [chain_flop $block 2 100]
set second [chain_flop $block 5 100]
set first_input [$first findITerm SI]
set second_input [$second findITerm SI]
set first_net [$first_input getNet]
set second_net [$second_input getNet]
$first_input disconnect
$second_input disconnect
$first_input connect $second_net
$second_input connect $first_net
puts "case: [$first getName] and [$second getName] trade scan inputs"
