# Layout picture shapes

# Check the settings
foreach name {ODB SHAPES} {
  if {![info exists ::env($name)]} {
    puts "Image: FAIL: $name is not given"
    exit 1
  }
}
if {![file exists $::env(ODB)]} {
  puts "Image: FAIL: no database $::env(ODB)"
  exit 1
}

source [file join [file dirname [file normalize [info script]]] .. flow spare_plan.tcl]

# Read the design
puts "Image: reading $::env(ODB)"
read_db $::env(ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

# Give a box in microns
proc microns {box} {
  format "%.3f %.3f %.3f %.3f" \
    [expr {[$box xMin] / $::micron}] [expr {[$box yMin] / $::micron}] \
    [expr {[$box xMax] / $::micron}] [expr {[$box yMax] / $::micron}]
}

# Write the outline and the core
set shapes [open $::env(SHAPES) w]
puts $shapes "# Layout picture shapes in um, written by scripts/layout_image.tcl"
puts $shapes "database [file tail $::env(ODB)]"
puts $shapes "die [microns $die]"
puts $shapes "core [microns $core]"

# Find the keep-out, the hard placement blockage in the northeast corner
set keepout ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set keepout $box
  }
}
if {$keepout eq ""} {
  puts "Image: FAIL: no placement blockage in the northeast corner"
  exit 1
}
puts $shapes "keepout [microns $keepout]"

# Name each SRAM by its kind and its wrapper's number
set kinds {
  recbuf  REC
  phasor  PH
  corr    CORR
  twiddle TW
  bank    WB
}
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set path [split [$inst getName] /]
  set wrapper [lindex $path end-1]
  set label ""
  foreach {word kind} $kinds {
    if {[lsearch -glob $path *$word*] >= 0 && [regexp {(\d+)$} $wrapper -> number]} {
      set label $kind$number
      break
    }
  }
  if {$label eq ""} {
    puts "Image: FAIL: SRAM [$inst getName] is of no known kind"
    exit 1
  }
  puts $shapes "macro $label $kind [microns [$inst getBBox]]"
  incr macros
}
puts "Image: $macros SRAMs"

# Sort the placed logic cells by unit, leaving out fillers, taps and antenna diodes
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
    continue
  }
  if {[regexp {^(spare_r\d+_c\d+)_} [$inst getName] -> cluster]} {
    puts $shapes "spare $cluster [microns [$inst getBBox]]"
    dict incr counts spare
    if {[spare_in_use $inst]} {
      puts $shapes "spare_used $cluster [microns [$inst getBBox]]"
      dict incr counts spare_used
    }
    continue
  }
  set path [split [$inst getName] /]
  switch -glob -- [lindex $path 0] {
    u_engine {
      if {[string match u_lane* [lindex $path 1]]} {
        set unit lanes
      } else {
        set unit engine
      }
    }
    u_peak {
      set unit peak
    }
    u_deramp {
      set unit deramp
    }
    u_regfile -
    u_axi {
      set unit control
    }
    default {
      set unit other
    }
  }
  puts $shapes "cell $unit [microns [$inst getBBox]]"
  dict incr counts $unit
}
dict for {unit count} $counts {
  puts "Image: $count cells in $unit"
}

# Put each signal pin on its nearest edge
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set gaps [dict create \
      west [expr {[$box xMin] - [$die xMin]}] \
      east [expr {[$die xMax] - [$box xMax]}] \
      south [expr {[$box yMin] - [$die yMin]}] \
      north [expr {[$die yMax] - [$box yMax]}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
    puts $shapes "pin $side [microns $box]"
    incr pins
  }
}
puts "Image: $pins signal pins"
close $shapes
puts "Image: wrote $::env(SHAPES)"
