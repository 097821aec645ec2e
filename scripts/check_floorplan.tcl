#!/usr/bin/env tclsh
# usage: check_floorplan.tcl [-utilization] LEVEL PLACED.def CONFIG.mk [LEF ...]

# utilization alone under -utilization, every other item without it
set utilization_only [expr { [lindex $argv 0] == "-utilization" }]
if { $utilization_only } {
  set argv [lrange $argv 1 end]
}
if { [llength $argv] < 3 } {
  puts stderr "usage: check_floorplan.tcl \[-utilization\] LEVEL PLACED.def CONFIG.mk \[LEF ...\]"
  exit 2
}
lassign $argv level def_file config_file
set lef_files [lrange $argv 3 end]
if { $lef_files == {} } {
  set lef_files [glob $::env(FLOW_HOME)/platforms/asap7/lef/*.lef]
}

# targets
set utilization_target [dict create esq_lane 62.0 esq_egress 64.0 esq 0]
set utilization_tolerance 3.0
set chain_count 8
set channel_limit 16.0
set partition_masters {esq_lane esq_egress}
set partition_channel_limit 12.0
set legal_orientations {N S FN FS}
set routing_layers [dict create esq_lane {M2 M6} esq_egress {M2 M6} esq {M2 M7}]
set supply_top_layer [dict create esq_lane M6 esq_egress M6 esq M9]

# ports on each edge; a name stands for the port or every bit of it
set pin_sides [dict create \
  esq_lane {
    south {bc_in lo_out cxq_out cxb_in cxb_out cxr_in pq_out pqb_in pvb_out pv_in cfg_in cfg_rdata cp_out
           ev_out advance rst clk scan_en scan_in scan_out lane_id}
  } \
  esq_egress {
    west {lane_in advance cfg_in cfg_rdata rst clk scan_en scan_in scan_out
          adv_req template_access ev_out}
    east {out_valid out_sop out_data out_desc out_ready}
  } \
  esq {
    west {in_valid in_ready in_sop in_data in_desc}
    east {out_valid out_ready out_sop out_data out_desc}
    south {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr
           scan_en scan_in scan_out clk rst_n apb_clk apb_rst_n}
  }]

if { ![dict exists $pin_sides $level] } {
  puts stderr "unknown level $level"
  exit 2
}

set passed 0
set failed 0
proc result { ok item detail } {
  if { $ok } {
    incr ::passed
    puts "PASS $item: $detail"
  } else {
    incr ::failed
    puts "FAIL $item: $detail"
  }
}

# flow settings: export NAME = value, ?=, include, and the folder idiom
proc read_settings { file settings_name } {
  upvar $settings_name settings
  set folder [file dirname [file normalize $file]]
  set local [dict create]
  set stream [open $file]
  while { [gets $stream line] >= 0 } {
    set line [string trim $line]
    if { $line == "" || [string match #* $line] } {
      continue
    }
    if { [regexp {^(\w+)\s*:=\s*\$\(abspath \$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)\)$} $line -> name] } {
      dict set local $name $folder
      continue
    }
    foreach { name value } $local {
      set line [string map [list "\$($name)" $value] $line]
    }
    if { [regexp {^(\w+)\s*:=\s*\$\(abspath ([^()]*)\)$} $line -> name path] } {
      dict set local $name [file normalize $path]
    } elseif { [regexp {^include\s+(\S+)$} $line -> path] } {
      read_settings $path settings
    } elseif { [regexp {^(?:export\s+)?(\w+)\s*(\?=|=|:=)\s*(.*)$} $line -> name operator value] } {
      if { $operator != "?=" || ![dict exists $settings $name] } {
        dict set settings $name [string trim $value]
      }
    }
  }
  close $stream
}

# LEF sizes and block masters
set sizes [dict create]
set blocks {}
foreach lef $lef_files {
  set stream [open $lef]
  set macro {}
  while { [gets $stream line] >= 0 } {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO { set macro [lindex $words 1] }
      SIZE {
        if { $macro != {} } {
          dict set sizes $macro [list [lindex $words 1] [lindex $words 3]]
        }
      }
      CLASS {
        if { $macro != {} && [lindex $words 1] == "BLOCK" } {
          lappend blocks $macro
        }
      }
      END {
        if { [lindex $words 1] == $macro } {
          set macro {}
        }
      }
    }
  }
  close $stream
}

# DEF statements, read line by line
set dbu 1000
set rows {}
set components [dict create]
set pins [dict create]
set blockages {}
set net_pins [dict create]
set pin_net [dict create]
set routed_layers {}
set supply_layers {}

proc def_component { statement } {
  set words [regexp -all -inline {\S+} $statement]
  set place {}
  if { [regexp {\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $statement -> status x y orientation] } {
    set place [list $status [expr { $x / double($::dbu) }] [expr { $y / double($::dbu) }] $orientation]
  }
  dict set ::components [lindex $words 1] [list [lindex $words 2] $place]
}

proc def_pin { statement } {
  set name [lindex [regexp -all -inline {\S+} $statement] 1]
  set layers {}
  foreach { - layer } [regexp -all -inline {\+ LAYER (\S+)} $statement] {
    lappend layers $layer
  }
  set location {}
  if { [regexp {\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \)} $statement -> x y] } {
    set location [list [expr { $x / double($::dbu) }] [expr { $y / double($::dbu) }]]
  }
  dict set ::pins $name [list [lsort -unique $layers] $location [string match {*+ SPECIAL*} $statement]]
}

proc def_blockage { statement } {
  if { ![string match {*PLACEMENT*} $statement] || [string match {*+ COMPONENT*} $statement] } {
    return
  }
  regexp {RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $statement -> x1 y1 x2 y2
  set density 100
  regexp {\+ PARTIAL (\S+)} $statement -> density
  lappend ::blockages [list [expr { $x1 / double($::dbu) }] [expr { $y1 / double($::dbu) }] \
    [expr { $x2 / double($::dbu) }] [expr { $y2 / double($::dbu) }] $density [string match {*+ SOFT*} $statement]]
}

proc def_net { statement } {
  set cut [string first " + " $statement]
  set connections [expr { $cut < 0 ? $statement : [string range $statement 0 $cut] }]
  set name [lindex [regexp -all -inline {\S+} $connections] 1]
  set members {}
  foreach { - first second } [regexp -all -inline {\( (\S+) (\S+) \)} $connections] {
    lappend members [list $first $second]
    dict set ::pin_net "$first/$second" $name
  }
  dict set ::net_pins $name $members
  if { $cut >= 0 } {
    foreach { - layer } [regexp -all -inline {(?:ROUTED|NEW) (M\d+)} [string range $statement $cut end]] {
      lappend ::routed_layers $layer
    }
  }
}

proc def_special_net { statement } {
  foreach { - layer } [regexp -all -inline {(?:ROUTED|NEW|FIXED|SHIELD) (M\d+)} $statement] {
    lappend ::supply_layers $layer
  }
}

set stream [open $def_file]
set section {}
set statement {}
while { [gets $stream line] >= 0 } {
  set line [string map {\\[ [ \\] ]} [string trim $line]]
  if { $section == {} } {
    if { [regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu] } {
    } elseif { [regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> die_x1 die_y1 die_x2 die_y2] } {
      foreach name {die_x1 die_y1 die_x2 die_y2} {
        set $name [expr { [set $name] / double($dbu) }]
      }
    } elseif { [regexp {^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0} $line -> x y count step] } {
      lappend rows [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }] \
        [expr { ($x + $count * $step) / double($dbu) }] [expr { $y / double($dbu) + 0.27 }]]
    } elseif { [regexp {^(COMPONENTS|PINS|BLOCKAGES|NETS|SPECIALNETS) \d+ ;} $line -> section] } {
    }
    continue
  }
  if { [string match "END $section" $line] } {
    set section {}
    continue
  }
  append statement " " $line
  if { [string index $line end] != ";" } {
    continue
  }
  switch $section {
    COMPONENTS { def_component $statement }
    PINS { def_pin $statement }
    BLOCKAGES { def_blockage $statement }
    NETS { def_net $statement }
    SPECIALNETS { def_special_net $statement }
  }
  set statement {}
}
close $stream

set settings [dict create]
read_settings $config_file settings

proc overlap { a b } {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set dx [expr { min($ax2, $bx2) - max($ax1, $bx1) }]
  set dy [expr { min($ay2, $by2) - max($ay1, $by1) }]
  return [expr { $dx > 0 && $dy > 0 ? $dx * $dy : 0.0 }]
}

proc box_of { master x y } {
  lassign [dict get $::sizes $master] width height
  return [list $x $y [expr { $x + $width }] [expr { $y + $height }]]
}

# utilization: cells, taps and macros over the core
lassign [dict get $settings CORE_AREA] core_x1 core_y1 core_x2 core_y2
set core_area [expr { ($core_x2 - $core_x1) * ($core_y2 - $core_y1) }]
set used 0.0
set unplaced 0
set macros {}
dict for { name entry } $components {
  lassign $entry master place
  if { [string match FILLER* $master] || [string match DECAP* $master] } {
    continue
  }
  if { ![dict exists $sizes $master] } {
    result 0 "cell master" "$master of $name has no LEF"
    continue
  }
  lassign [dict get $sizes $master] width height
  set used [expr { $used + $width * $height }]
  if { $place == {} } {
    incr unplaced
  }
  if { $master in $blocks } {
    lappend macros $name
  }
}
set utilization [expr { 100.0 * $used / $core_area }]
set target [dict get $utilization_target $level]
if { $utilization_only } {
  if { $target > 0 } {
    result [expr { abs($utilization - $target) <= $utilization_tolerance }] utilization \
      [format "%.1f %% of %.0f um2, target %.0f %% within %.1f points" $utilization $core_area $target $utilization_tolerance]
  } else {
    result 1 utilization [format "%.1f %% of %.0f um2, no target at this level" $utilization $core_area]
  }
  puts "$passed passed, $failed failed"
  exit [expr { $failed > 0 }]
}
result [expr { $unplaced == 0 }] placed "$unplaced instances without a place"

# macros: orientation, inside the core, fixed
set macro_boxes {}
foreach name $macros {
  lassign [dict get $components $name] master place
  lassign $place status x y orientation
  set box [box_of $master $x $y]
  lassign $box x1 y1 x2 y2
  set inside [expr { $x1 >= $core_x1 - 1e-6 && $y1 >= $core_y1 - 1e-6 && $x2 <= $core_x2 + 1e-6 && $y2 <= $core_y2 + 1e-6 }]
  result [expr { $orientation in $legal_orientations }] "macro orientation" "$name $orientation"
  result $inside "macro inside core" [format "%s at %.3f %.3f to %.3f %.3f" $name $x1 $y1 $x2 $y2]
  result [expr { $status in {FIXED FIRM} }] "macro fixed" "$name $status"
  lappend macro_boxes $name $box
}

# keep-outs: rows clear of every macro's halo, and each channel between two
# macros capped by a blockage or left without rows; channels between
# partitions no wider than the limit
set halo_x [dict get $settings MACRO_ROWS_HALO_X]
set halo_y [dict get $settings MACRO_ROWS_HALO_Y]
foreach { name box } $macro_boxes {
  lassign $box x1 y1 x2 y2
  set grown [list [expr { $x1 - $halo_x + 0.01 }] [expr { $y1 - $halo_y + 0.01 }] \
    [expr { $x2 + $halo_x - 0.01 }] [expr { $y2 + $halo_y - 0.01 }]]
  set hits 0
  foreach row $rows {
    if { [overlap $row $grown] > 0 } {
      incr hits
    }
  }
  result [expr { $hits == 0 }] "macro halo" "$name, $hits rows inside $halo_x by $halo_y um"
}

proc is_partition { name } {
  return [expr { [lindex [dict get $::components $name] 0] in $::partition_masters }]
}

set channels 0
set partition_channels 0
foreach { name box } $macro_boxes {
  foreach { other other_box } $macro_boxes {
    if { $name == $other } {
      continue
    }
    lassign $box ax1 ay1 ax2 ay2
    lassign $other_box bx1 by1 bx2 by2
    set gap {}
    if { $bx1 >= $ax2 && min($ay2, $by2) - max($ay1, $by1) > 0 } {
      set gap [list $ax2 [expr { max($ay1, $by1) }] $bx1 [expr { min($ay2, $by2) }]]
      set width [expr { $bx1 - $ax2 }]
      set length [expr { min($ay2, $by2) - max($ay1, $by1) }]
    } elseif { $by1 >= $ay2 && min($ax2, $bx2) - max($ax1, $bx1) > 0 } {
      set gap [list [expr { max($ax1, $bx1) }] $ay2 [expr { min($ax2, $bx2) }] $by1]
      set width [expr { $by1 - $ay2 }]
      set length [expr { min($ax2, $bx2) - max($ax1, $bx1) }]
    }
    if { $gap == {} } {
      continue
    }

    # a gap between two partitions is a channel where it is narrower than half the length they share
    set between_partitions [expr { [is_partition $name] && [is_partition $other] }]
    if { $between_partitions ? $width >= $length / 2.0 : $width > $channel_limit } {
      continue
    }

    # another macro between the two closes the channel
    set between 0
    foreach { third third_box } $macro_boxes {
      if { $third != $name && $third != $other && [overlap $third_box $gap] > 0 } {
        set between 1
      }
    }
    if { $between } {
      continue
    }

    lassign $gap gx1 gy1 gx2 gy2
    set area [expr { ($gx2 - $gx1) * ($gy2 - $gy1) }]
    set row_area 0.0
    foreach row $rows {
      set row_area [expr { $row_area + [overlap $row $gap] }]
    }
    set capped 0.0
    foreach blockage $blockages {
      if { ![lindex $blockage 5] } {
        set capped [expr { $capped + [overlap [lrange $blockage 0 3] $gap] }]
      }
    }
    incr channels
    set ok [expr { $row_area < 0.05 * $area || $capped >= 0.5 * $row_area }]
    result $ok "channel keep-out" [format "%s to %s, %.1f um wide, %s" $name $other $width \
      [expr { $row_area < 0.05 * $area ? "no rows" : [format "%.0f %% of its rows capped" [expr { 100.0 * $capped / $row_area }]] }]]
    if { $between_partitions } {
      incr partition_channels
      result [expr { $width <= $partition_channel_limit + 1e-6 }] "channel width" \
        [format "%s to %s, %.3f um wide, limit %.1f um" $name $other $width $partition_channel_limit]
    }
  }
}
if { $macros != {} && $channels == 0 } {
  result 0 "channel keep-out" "no channel found between the macros"
}
if { $level == "esq" && $partition_channels == 0 } {
  result 0 "channel width" "no channel found between the partitions"
}

# pin sides
set expected [dict create]
dict for { side ports } [dict get $pin_sides $level] {
  foreach port $ports {
    dict set expected $port $side
  }
}
set wrong {}
set unknown {}
set counts [dict create]
dict for { name entry } $pins {
  lassign $entry layers location special
  if { $special } {
    continue
  }
  set base [regsub {\[\d+\]$} $name {}]
  if { ![dict exists $expected $base] } {
    lappend unknown $name
    continue
  }
  lassign $location x y
  set distances [list [expr { $x - $die_x1 }] west [expr { $die_x2 - $x }] east \
    [expr { $y - $die_y1 }] south [expr { $die_y2 - $y }] north]
  set side [lindex [lsort -real -stride 2 -index 0 $distances] 1]
  set distance [lindex [lsort -real -stride 2 -index 0 $distances] 0]
  if { $side != [dict get $expected $base] || $distance > 1.0 } {
    lappend wrong "$name on $side"
  }
  dict incr counts [dict get $expected $base]
}
dict for { side ports } [dict get $pin_sides $level] {
  set bad [lsearch -all -inline -regexp $wrong "^([join $ports |])(\\\[\\d+\\\])? on"]
  set count [expr { [dict exists $counts $side] ? [dict get $counts $side] : 0 }]
  result [expr { $bad == {} && $count > 0 }] "pins $side" \
    "$count pins, [llength $bad] elsewhere[expr { $bad == {} ? {} : {: } }][join [lrange $bad 0 4] {, }]"
}
result [expr { $unknown == {} }] "pins listed" "[llength $unknown] ports on no list [lrange $unknown 0 4]"

# routing layers: settings, pins and any wiring
lassign [dict get $routing_layers $level] lowest highest
set min_layer [dict get $settings MIN_ROUTING_LAYER]
set max_layer [dict get $settings MAX_ROUTING_LAYER]
proc layer_number { layer } {
  return [string range $layer 1 end]
}
result [expr { $min_layer == $lowest && $max_layer == $highest }] "routing layers" \
  "flow routes $min_layer to $max_layer, target $lowest to $highest"
set high_pins {}
dict for { name entry } $pins {
  lassign $entry layers location special
  foreach layer $layers {
    set limit [expr { $special ? [dict get $supply_top_layer $level] : $highest }]
    if { [layer_number $layer] > [layer_number $limit] } {
      lappend high_pins "$name on $layer"
    }
  }
}
result [expr { $high_pins == {} }] "pin layers" "[llength $high_pins] pins above the limit [lrange $high_pins 0 4]"
set high_wires [lsearch -all -inline -not -regexp [lsort -unique $routed_layers] "^M\[1-[layer_number $highest]\]$"]
result [expr { $high_wires == {} }] "signal wiring" \
  "[expr { $routed_layers == {} ? {no wiring yet} : {layers [lsort -unique $routed_layers]} }]"
if { $supply_layers != {} } {
  set top_supply [dict get $supply_top_layer $level]
  set high_supply [lsearch -all -inline -not -regexp [lsort -unique $supply_layers] "^M\[1-[layer_number $top_supply]\]$"]
  result [expr { $high_supply == {} }] "supply wiring" "layers [lsort -unique $supply_layers], limit $top_supply"
}

# scan chains: each scan_in reaches its scan_out through SI and QN, and
# buffers or inverters at either end
set scan_flops {}
set plain_flops {}
dict for { name entry } $components {
  set master [lindex $entry 0]
  if { [string match SDF* $master] } {
    lappend scan_flops $name
  } elseif { [string match DFF* $master] } {
    lappend plain_flops $name
  }
}

proc net_of { instance pin } {
  set key "$instance/$pin"
  return [expr { [dict exists $::pin_net $key] ? [dict get $::pin_net $key] : {} }]
}

# loads of a net, through single buffers and inverters, as instance/pin
proc reach { net } {
  set found {}
  set todo [list $net]
  set seen {}
  while { $todo != {} } {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    if { $net in $seen } {
      continue
    }
    lappend seen $net
    foreach member [dict get $::net_pins $net] {
      lassign $member instance pin
      if { $instance == "PIN" } {
        lappend found "PIN/$pin"
        continue
      }
      set master [lindex [dict get $::components $instance] 0]
      if { [regexp {^(BUF|INV|HB)} $master] && $pin == "A" } {
        set next [net_of $instance Y]
        if { $next != {} } {
          lappend todo $next
        }
      } elseif { [string match DLL* $master] && $pin == "D" } {
        set next [net_of $instance Q]
        if { $next != {} } {
          lappend todo $next
        }
      } elseif { $pin == "SI" } {
        lappend found "$instance/SI"
      } elseif { $master in $::blocks && [string match scan_in* $pin] } {
        lappend found "BLOCK/$instance/[string map {scan_in scan_out} $pin]"
      }
    }
  }
  return $found
}

set ports 0
while { [dict exists $pins "scan_in\[$ports\]"] } {
  incr ports
}
set on_chain [dict create]
set lengths {}
set broken {}
for { set chain 0 } { $chain < $ports } { incr chain } {
  set net [net_of PIN "scan_in\[$chain\]"]
  set length 0
  set hops 0
  set end {}
  while { $net != {} && $length <= [llength $scan_flops] } {
    set next {}
    set exit {}
    foreach target [reach $net] {
      if { [string match */SI $target] } {
        set next [lindex [split $target /] 0]
      } elseif { [string match PIN/scan_out* $target] } {
        set end [lindex [split $target /] 1]
      } elseif { [string match BLOCK/* $target] } {
        set exit [lrange [split $target /] 1 2]
      }
    }

    # a partition's chain goes on from its scan_out, which may end the
    # chain or feed the next partition or the top's own flops
    if { $next == {} && $exit != {} && $hops < 16 } {
      incr hops
      set net [net_of {*}$exit]
      continue
    }
    if { $next == {} } {
      break
    }
    set end {}
    dict set on_chain $next $chain
    incr length
    set net [net_of $next QN]
  }
  lappend lengths $length
  if { $end != "scan_out\[$chain\]" } {
    lappend broken "chain $chain ends at [expr { $end == {} ? {nothing} : $end }] after $length flops"
  }
}
result [expr { $ports == $chain_count }] "scan ports" "$ports scan_in ports, target $chain_count"
result [expr { $broken == {} && $ports > 0 }] "scan chains" \
  "[expr { $ports - [llength $broken] }] of $ports reach scan_out[expr { $broken == {} ? {} : {; } }][join [lrange $broken 0 2] {; }]"
set covered [dict size $on_chain]
result [expr { $covered == [llength $scan_flops] && $plain_flops == {} }] "scan coverage" \
  "$covered of [llength $scan_flops] scan flops on a chain, [llength $plain_flops] flops without scan"
if { $lengths != {} } {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  result [expr { $longest - $shortest <= max(1, $longest / 100) }] "scan balance" "lengths $lengths"
}

puts "$passed passed, $failed failed"
exit [expr { $failed > 0 }]
