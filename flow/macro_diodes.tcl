# Antenna diodes at the SRAM pins

# An SRAM input's own wire inside the macro takes part of the kit's antenna limit (55 of 200 on the
# 512x32 macro's A_ADDR[6]), which check_antennas does not count, and a strict reading of the kit's
# rule credits an SRAM's output driver to a gate only from the metal that joins them. So every SRAM input, and every gate that an SRAM output drives, gets
# a diode on its net within reach of the pin. A later repair or route that splits such a net leaves
# the pin without one, so each stage that may do so calls this again.
set ::macro_diode_master sg13g2_antennanp
# Later stages count a diode within this reach of its pin, so that one that the legalizer moved a
# few rows away is not doubled
set ::macro_diode_reach 40.0

proc is_diode {inst} {
  string match sg13g2_antenna* [[$inst getMaster] getName]
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# List the pins that need a diode: the SRAMs' inputs and the gates on their outputs
proc macro_diode_pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend pins $iterm
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set load_inst [$load getInst]
          if {[$load isInputSignal] && ![is_diode $load_inst] && ![[$load_inst getMaster] isBlock]} {
            lappend pins $load
          }
        }
      }
    }
  }
  return $pins
}

# Give the distance from a pin to the nearest diode on its net, or -1 where the net has none
proc nearest_diode {iterm} {
  lassign [iterm_center $iterm] x y
  set nearest -1
  foreach other [[$iterm getNet] getITerms] {
    if {![is_diode [$other getInst]]} {
      continue
    }
    lassign [iterm_center $other] diode_x diode_y
    set distance [expr {abs($diode_x - $x) + abs($diode_y - $y)}]
    if {$nearest < 0 || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

# Start a diode beside the pin, outside the macro's halo for an SRAM pin, for the legalizer to place
proc diode_start {iterm} {
  lassign [iterm_center $iterm] x y
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    return [list $x $y]
  }
  set box [$inst getBBox]
  set clearance [ord::microns_to_dbu 8.0]
  set below [expr {$y - [$box yMin]}]
  set above [expr {[$box yMax] - $y}]
  set left [expr {$x - [$box xMin]}]
  set right [expr {[$box xMax] - $x}]
  set nearest [lindex [lsort -integer [list $below $above $left $right]] 0]
  if {$nearest == $below} {
    return [list $x [expr {[$box yMin] - $clearance}]]
  } elseif {$nearest == $above} {
    return [list $x [expr {[$box yMax] + $clearance}]]
  } elseif {$nearest == $left} {
    return [list [expr {[$box xMin] - $clearance}] $y]
  }
  return [list [expr {[$box xMax] + $clearance}] $y]
}

# Add a diode beside each listed pin that has none within the reach in um, and return the new
# diodes. A reach of 0 gives every pin a diode of its own.
proc protect_macro_pins {block prefix reach} {
  set master [[ord::get_db] findMaster $::macro_diode_master]
  set reach [ord::microns_to_dbu $reach]
  set added {}
  set index 0
  foreach iterm [macro_diode_pins $block] {
    if {$reach > 0} {
      set nearest [nearest_diode $iterm]
      if {$nearest >= 0 && $nearest <= $reach} {
        continue
      }
    }
    while {[$block findInst ${prefix}_$index] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $master ${prefix}_$index]
    lassign [diode_start $iterm] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    lappend added $diode
  }
  return $added
}

# Tell how far each listed pin is from its nearest diode, once the diodes are legal
proc report_macro_diodes {block label} {
  set pins [macro_diode_pins $block]
  set farthest 0
  set without 0
  foreach iterm $pins {
    set nearest [nearest_diode $iterm]
    if {$nearest < 0} {
      incr without
    } elseif {$nearest > $farthest} {
      set farthest $nearest
    }
  }
  puts [format "Diodes: %s: %d SRAM pins and gates, %d without a diode, the farthest diode %.1f um away" \
    $label [llength $pins] $without [ord::dbu_to_microns $farthest]]
  return $without
}
