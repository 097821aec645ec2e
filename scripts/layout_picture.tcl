# usage: openroad -gui -no_init -exit scripts/layout_picture.tcl
# with PICTURE_LEFS, PICTURE_DEF, PICTURE_PNG and PICTURE_RESOLUTION (um per pixel)

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set resolution $::env(PICTURE_RESOLUTION)
set micron [expr { double([$block getDbUnitsPerMicron]) }]
set die [$block getDieArea]
set die_width [expr { [$die dx] / $micron }]
set die_height [expr { [$die dy] / $micron }]

# text sizes in pixels, and the width that a label takes in um
set font [expr { max(12, int(min($die_width, $die_height) / $resolution / 20)) }]
set small_font [expr { max(9, int($font * 0.8)) }]
proc text_width { text size } {
  return [expr { [string length $text] * $size * 0.7 * $::resolution }]
}

# units by instance name
# a unit is the first level of the hierarchy (u_input, u_crossbar), which
# synthesis keeps in the names of registers and named cells only
set unit_of [dict create]
set loose {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] != "CORE" } {
    continue
  }
  if { [regexp {^(u_[a-z_]*[a-z])[0-9]*[.]} [$inst getName] -> unit] } {
    dict set unit_of [$inst getName] $unit
  } else {
    lappend loose $inst
  }
}

# Gates, buffers and repair cells have flat names, so each takes the unit that
# most of its neighbours on small nets belong to. Clock and reset nets are
# left out, since they reach every unit.
for { set pass 0 } { $pass < 4 && $loose != {} } { incr pass } {
  set still {}
  set found {}
  foreach inst $loose {
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [$net getITermCount] > 24 } {
        continue
      }
      foreach other [$net getITerms] {
        set name [[$other getInst] getName]
        if { [dict exists $unit_of $name] } {
          dict incr votes [dict get $unit_of $name]
        }
      }
    }
    if { [dict size $votes] == 0 } {
      lappend still $inst
      continue
    }
    lappend found [$inst getName] [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  }
  foreach { name unit } $found {
    dict set unit_of $name $unit
  }
  set loose $still
}

# At the top, the buffers and merge gates of the buses between partitions
# touch no unit's cells.
foreach inst $loose {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    foreach other [$net getITerms] {
      set master [[$other getInst] getMaster]
      if { [$master isBlock] && [$master findMTerm {scan_in[0]}] != "NULL" } {
        dict set unit_of [$inst getName] "between partitions"
      }
    }
  }
}
set loose [lmap inst $loose { expr { [dict exists $unit_of [$inst getName]] ? [continue] : $inst } }]

# OpenROAD has eight highlight groups. The seven largest units take one each,
# and the rest, and every unit of less than 1% of the cells, share the last.
set counts [dict create]
dict for { name unit } $unit_of {
  dict incr counts $unit
}
set total [dict size $unit_of]
set ranked [lsort -stride 2 -index 1 -integer -decreasing $counts]
set colours {#00ff00 #ffff00 #00ffff #ff00ff #ff0000 #008000 #800080 #0000ff}
set groups [dict create]
set legend {}
set others 0
foreach { unit count } $ranked {
  if { [llength $legend] < 14 && $count >= 0.01 * $total } {
    dict set groups $unit [expr { [llength $legend] / 2 }]
    lappend legend [expr { [llength $legend] / 2 }] $unit
  } else {
    dict set groups $unit 7
    incr others
  }
}
if { $others > 0 } {
  lappend legend 7 "other units"
}
dict for { name unit } $unit_of {
  gui::highlight_inst $name [dict get $groups $unit]
}
puts "units: $ranked, [llength $loose] cells without a unit"

# partitions and memories by name
# A memory is named by its unit and the first part of its name below it, so
# that u_bank.u_context.g_pair[0].u_high.u_macro is bank context. Memories of
# one name that lie side by side share a label, one line a word, since
# OpenROAD's labels take no line breaks.
set places {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set parts [lsearch -all -inline -not [split [$inst getName] .] {g_*}]
  if { [llength $parts] > 2 } {
    set words [lmap part [lrange $parts 0 1] { regsub {^u_} $part {} }]
  } else {
    set words [list [lindex $parts 0]]
  }
  set box [$inst getBBox]
  lappend places [list $words [expr { [$box xMin] / $micron }] [expr { [$box yMin] / $micron }] \
    [expr { [$box xMax] / $micron }] [expr { [$box yMax] / $micron }]]
}
set merged 1
while { $merged } {
  set merged 0
  for { set first 0 } { $first < [llength $places] && !$merged } { incr first } {
    for { set second [expr { $first + 1 }] } { $second < [llength $places] && !$merged } { incr second } {
      lassign [lindex $places $first] words x0 y0 x1 y1
      lassign [lindex $places $second] other_words u0 v0 u1 v1
      if { $words eq $other_words && $u0 - $x1 < 12 && $x0 - $u1 < 12 && $v0 - $y1 < 12 && $y0 - $v1 < 12 } {
        set places [lreplace $places $second $second]
        lset places $first [list $words [expr { min($x0, $u0) }] [expr { min($y0, $v0) }] [expr { max($x1, $u1) }] [expr { max($y1, $v1) }]]
        set merged 1
      }
    }
  }
}
foreach place $places {
  lassign $place words x0 y0 x1 y1
  set longest [tcl::mathfunc::max {*}[lmap word $words { string length $word }]]
  set size [expr { int(min($font * 1.6, ($x1 - $x0) / $resolution / ($longest * 0.7 + 1))) }]
  set size [expr { max($size, 8) }]
  set line [expr { $size * 1.2 * $resolution }]
  set y [expr { ($y0 + $y1) / 2.0 + ([llength $words] - 1) * $line / 2.0 }]
  foreach word $words {
    add_label -position [list [expr { ($x0 + $x1) / 2.0 }] $y] -anchor center -color white -size $size $word
    set y [expr { $y - $line }]
  }
}

# pins
# Each pin gets a mark outside its edge, and each bus a label at the middle of
# its pins, the widest buses first. A label goes in the first of three rows
# where it overlaps no other, or is left out.
set spans [dict create]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $micron }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $micron }]
    set gaps [list $y south [expr { $die_height - $y }] north $x west [expr { $die_width - $x }] east]
    set edge [lindex [lsort -stride 2 -index 0 -real $gaps] 1]
    set mark [expr { $small_font * 0.4 * $resolution }]
    switch $edge {
      south { add_label -position [list $x [expr { -$mark }]] -anchor center -color white -size $small_font | }
      north { add_label -position [list $x [expr { $die_height + $mark }]] -anchor center -color white -size $small_font | }
      west { add_label -position [list [expr { -$mark }] $y] -anchor center -color white -size $small_font - }
      east { add_label -position [list [expr { $die_width + $mark }] $y] -anchor center -color white -size $small_font - }
    }
    set along [expr { $edge in {south north} ? $x : $y }]
    set key [list $edge [regsub {\[.*} [$bterm getName] {}]]
    if { [dict exists $spans $key] } {
      lassign [dict get $spans $key] low high count
      dict set spans $key [list [expr { min($low, $along) }] [expr { max($high, $along) }] [incr count]]
    } else {
      dict set spans $key [list $along $along 1]
    }
  }
}
set pin_room [dict create south 0 north 0 west 0 east 0]
set line [expr { $small_font * 1.3 * $resolution }]
set left_out {}
foreach edge {south north west east} {
  set buses {}
  dict for { key span } $spans {
    if { [lindex $key 0] == $edge } {
      lappend buses [list [lindex $key 1] {*}$span]
    }
  }
  set taken [dict create 0 {} 1 {} 2 {}]
  foreach bus [lsort -integer -decreasing -index 3 $buses] {
    lassign $bus name low high
    set middle [expr { ($low + $high) / 2.0 }]
    if { $edge in {south north} } {
      set half [expr { [text_width $name $small_font] / 2.0 + $small_font * 0.3 * $resolution }]
      set rows {0 1 2}
    } else {
      set half [expr { $line / 2.0 }]
      set rows {0}
    }
    set placed 0
    foreach row $rows {
      set free 1
      foreach { start end } [dict get $taken $row] {
        if { $middle - $half < $end && $middle + $half > $start } {
          set free 0
          break
        }
      }
      if { !$free } {
        continue
      }
      dict lappend taken $row [expr { $middle - $half }] [expr { $middle + $half }]
      set offset [expr { $line * ($row + 1.2) }]
      set side [expr { $small_font * 1.2 * $resolution }]
      switch $edge {
        south { add_label -position [list $middle [expr { -$offset }]] -anchor center -color white -size $small_font $name }
        north { add_label -position [list $middle [expr { $die_height + $offset }]] -anchor center -color white -size $small_font $name }
        west { add_label -position [list [expr { -$side }] $middle] -anchor {right center} -color white -size $small_font $name }
        east { add_label -position [list [expr { $die_width + $side }] $middle] -anchor {left center} -color white -size $small_font $name }
      }
      if { $edge in {south north} } {
        dict set pin_room $edge [expr { max([dict get $pin_room $edge], $offset + $line / 2.0) }]
      } else {
        dict set pin_room $edge [expr { max([dict get $pin_room $edge], [text_width $name $small_font] + $side) }]
      }
      set placed 1
      break
    }
    if { !$placed } {
      lappend left_out $name
    }
  }
}
puts "pin labels left out: $left_out"

# legend beside the die, past the labels of the east pins
set legend_x [expr { $die_width + [dict get $pin_room east] + $font * $resolution }]
set legend_width 0
set y [expr { $die_height - $font * $resolution }]
foreach { group unit } $legend {
  add_label -position [list $legend_x $y] -anchor {left center} -color [lindex $colours $group] -size $font $unit
  set legend_width [expr { max($legend_width, [text_width $unit $font]) }]
  set y [expr { $y - $font * 1.5 * $resolution }]
}

# supply grid, fill and signal wires hidden
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock {Instances/Physical/Fill cell} Misc/Instances/Names} {
  gui::set_display_controls $control visible false
}
gui::fit
set margin [expr { $font * $resolution }]
save_image -resolution $resolution -area [list \
  [expr { -[dict get $pin_room west] - $margin }] [expr { -[dict get $pin_room south] - $margin }] \
  [expr { $legend_x + $legend_width + 2 * $margin }] [expr { $die_height + [dict get $pin_room north] + $margin }]] \
  $::env(PICTURE_PNG)
if { ![file exists $::env(PICTURE_PNG)] } {
  puts "no picture written to $::env(PICTURE_PNG)"
  exit 1
}
