# chains 2 and 5 trade their hundredth links, so that each flop there takes the
# other chain's scan input and both chains end on the wrong scan_out

set block [ord::get_db_block]

# the flop at a position along a chain, past any buffers that repair put on it
proc chain_flop { block chain position } {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set count 0
  while { $count < $position } {
    set flop NULL
    set buffer NULL
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      if { $pin == "SI" } {
        set flop [$iterm getInst]
      } elseif { $pin == "A" && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]] } {
        set buffer [$iterm getInst]
      }
    }
    if { $flop != "NULL" } {
      incr count
      set net [[$flop findITerm QN] getNet]
    } elseif { $buffer != "NULL" } {
      set net [[$buffer findITerm Y] getNet]
    } else {
      error "case: chain $chain ends before flop $position"
    }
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
