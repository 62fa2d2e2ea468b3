# Abstract against the layout and the pin order

source [file join [file dirname [file normalize [info script]]] .. flow queries.tcl]

set failures 0

proc box_text {box} {
  lassign $box layer x0 y0 x1 y1
  format "%s %.3f %.3f %.3f %.3f" $layer [expr {$x0 / $::micron}] [expr {$y0 / $::micron}] [expr {$x1 / $::micron}] [expr {$y1 / $::micron}]
}

# Read the layout, then the abstract as a library cell beside it
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set width [$die dx]
set height [$die dy]
puts "check: lef: reading $::env(LEF)"
if {[catch {read_lef -library $::env(LEF)} message]} {
  report 0 "lef: read" "the abstract does not read: $message"
  exit 1
}
set master [[ord::get_db] findMaster [$block getName]]
if {$master eq "NULL"} {
  report 0 "lef: read" "the abstract has no macro [$block getName]"
  exit 1
}
report [expr {[$master getWidth] == $width && [$master getHeight] == $height}] "lef: size" \
  "[expr {[$master getWidth] / $micron}] x [expr {[$master getHeight] / $micron}] um against the layout's [expr {$width / $micron}] x [expr {$height / $micron}] um"

# Gather the pin shapes of the abstract and of the layout, relative to the die's corner
set abstract [dict create]
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach geometry [$mpin getGeometry] {
      lappend shapes [list [[$geometry getTechLayer] getName] [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
    }
  }
  dict set abstract [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
}
set layout [dict create]
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
        [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
    }
  }
  dict set layout [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [lsort $shapes]]
}

# Compare name, direction, layer and position of every pin
set wrong {}
dict for {name entry} $layout {
  if {![dict exists $abstract $name]} {
    lappend wrong "$name is missing"
    continue
  }
  lassign $entry io use shapes
  lassign [dict get $abstract $name] lef_io lef_use lef_shapes
  if {$io ne $lef_io} {
    lappend wrong "$name is $lef_io, the layout's is $io"
  }
  if {$shapes ne $lef_shapes} {
    set first [lindex [lmap shape $lef_shapes {expr {$shape in $shapes ? [continue] : $shape}}] 0]
    set expected [lindex [lmap shape $shapes {expr {$shape in $lef_shapes ? [continue] : $shape}}] 0]
    lappend wrong "$name has [llength $lef_shapes] shapes, ([box_text $first]) against the layout's ([box_text $expected])"
  }
}
dict for {name entry} $abstract {
  if {![dict exists $layout $name]} {
    lappend wrong "$name is not a port of the layout"
  }
}
report [expr {[llength $wrong] == 0}] "lef: layout" "[dict size $abstract] pins against [dict size $layout] ports of the layout,\
  [llength $wrong] differ[expr {[llength $wrong] ? ": [join [lrange $wrong 0 4] {; }]" : ""}]"

# Find the keep-out of the specification, a fifth of the width by a quarter of the height
set keepout [list [expr {$width - $width / 5}] [expr {$height - $height / 4}] $width $height]
set macros [find_srams $block]

# Check each port's edge, span and order against the pin order
set listed [dict create]
foreach line [read_pin_order $::env(PIN_ORDER)] {
  set ports [lassign $line edge first last]
  set vertical [expr {$edge in {west east}}]
  lassign [pin_span $block $macros $edge $first $last] low high
  set low [expr {$low - ($vertical ? [$die yMin] : [$die xMin])}]
  set high [expr {$high - ($vertical ? [$die yMin] : [$die xMin])}]
  set astray {}
  set previous -1
  set count 0
  foreach name [expand_ports $ports] {
    dict set listed $name 1
    incr count
    if {![dict exists $abstract $name] || [llength [lindex [dict get $abstract $name] 2]] == 0} {
      lappend astray "$name missing"
      continue
    }
    foreach shape [lindex [dict get $abstract $name] 2] {
      lassign $shape layer x0 y0 x1 y1
      switch $edge {
        west { set on_edge [expr {$x0 == 0}] }
        east { set on_edge [expr {$x1 == $width}] }
        south { set on_edge [expr {$y0 == 0}] }
        north { set on_edge [expr {$y1 == $height}] }
      }
      set position [expr {$vertical ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
      if {!$on_edge} {
        lappend astray "$name off the $edge edge at ([box_text $shape])"
      } elseif {$position < $low || $position > $high} {
        lappend astray "$name outside the span at ([box_text $shape])"
      } elseif {$position <= $previous} {
        lappend astray "$name out of order at ([box_text $shape])"
      } elseif {[overlaps [lrange $shape 1 4] $keepout]} {
        lappend astray "$name in the keep-out at ([box_text $shape])"
      }
      set previous $position
    }
  }
  report [expr {[llength $astray] == 0}] "lef: order" "$count pins on the $edge edge between $first and $last,\
    [llength $astray] astray[expr {[llength $astray] ? ": [join [lrange $astray 0 4] {; }]" : ""}]"
}

# Check the layers: signals on Metal1 to Metal5 and in the pin order, supplies on TopMetal1
set top_signal [[$tech findLayer Metal5] getRoutingLevel]
set wrong {}
dict for {name entry} $abstract {
  lassign $entry io use shapes
  foreach shape $shapes {
    set layer [lindex $shape 0]
    set level [[$tech findLayer $layer] getRoutingLevel]
    if {$use in {POWER GROUND}} {
      if {$layer ne "TopMetal1"} {
        lappend wrong "$name on $layer"
      }
    } elseif {$level < 1 || $level > $top_signal} {
      lappend wrong "$name on $layer"
    }
  }
  if {$use ni {POWER GROUND} && ![dict exists $listed $name]} {
    lappend wrong "$name not in the pin order"
  }
}
set supplies [lmap {name entry} $abstract {expr {[lindex $entry 1] in {POWER GROUND} ? "$name [llength [lindex $entry 2]]" : [continue]}}]
report [expr {[llength $wrong] == 0 && [llength $supplies] == 2}] "lef: layers" "supply pins and straps: [join $supplies {, }],\
  [llength $wrong] pins on a wrong layer or unlisted[expr {[llength $wrong] ? ": [join [lrange $wrong 0 4] {; }]" : ""}]"

# Check the obstructions: every layer up to TopMetal1 covered outside the keep-out, nothing in it or above
set area [dict create]
set inside {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[overlaps $rect $keepout] || [[$box getTechLayer] getRoutingLevel] > [[$tech findLayer TopMetal1] getRoutingLevel]} {
    lappend inside [box_text [list $layer {*}$rect]]
  }
  dict incr area $layer [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
}
dict for {name entry} $abstract {
  foreach shape [lindex $entry 2] {
    lassign $shape layer x0 y0 x1 y1
    dict incr area $layer [expr {($x1 - $x0) * ($y1 - $y0)}]
  }
}

# Count pins as covered. The gaps around the TopMetal1 straps leave about 9% of that layer open.
set free [expr {double($width) * $height - ([lindex $keepout 2] - [lindex $keepout 0]) * double([lindex $keepout 3] - [lindex $keepout 1])}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  set covered [expr {[dict exists $area $layer] ? [dict get $area $layer] / $free : 0.0}]
  report [expr {$covered >= 0.85}] "lef: obstruction" [format "%s, obstructions and pins cover %.1f%% of the outline outside the keep-out, at least 85%%" $layer [expr {100 * $covered}]]
}
report [expr {[llength $inside] == 0}] "lef: keep-out" "[llength $inside] obstructions in the keep-out or above TopMetal1\
  [lrange $inside 0 2]"

if {$failures} {
  puts "FAIL: lef: $failures failures"
  exit 1
}
puts "check: lef: passed"
