# Antenna diodes across the slices' edge

# The slice's abstract carries no antenna areas, so the router's antenna check cannot see the gates inside a
# slice that a top net reaches, nor the top's gates that only a slice's output drives (the driver's diffusion
# joins the net on a higher metal, inside the slice). Each such net gets a protection diode: beside the slice's
# input pin, and beside every top gate that a slice output drives. Legalisation then moves them to free sites.
set block [ord::get_db_block]
# The last repair sources this hook again, and repair puts in new gates after the diodes: a buffer that the
# repair at global route put on a net that only a slice's output drives had no diode, and the strict deck read
# its input at a ratio of 239.9 (wire8569, run top-22). So each pin and each gate gets its diode once: a slice
# input with a diode of its net within SLICE_DIODE_NEAR um, and a gate of a net that has a diode for each of its
# gates, are skipped, and new diodes are numbered on from the last. A diode protects only the wire that joins it
# on the layers built so far: one net fed two slices' pins 1,187 um apart, the diode beside the first pin was
# taken for both, and the strict deck read the second pin's input buffer at a ratio of 232.3 from Metal4
# (u_slice3/input4652 on cfg_wdata[17], run top-32).
set diode_master [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
if {$diode_master eq "NULL"} {
  error "slice_diodes: no master $::env(ANTENNA_DIODE)"
}
set diode_pin ""
foreach mterm [$diode_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set diode_pin [$mterm getName]
  }
}
set diode_width [$diode_master getWidth]
set diode_height [$diode_master getHeight]
set core [$block getCoreArea]

proc ::slice_net_diodes {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $::env(ANTENNA_DIODE)} {
      lappend found [$iterm getInst]
    }
  }
  return $found
}

proc ::slice_diode_place {block master pin net x y count} {
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  set inst [odb::dbInst_create $block $master "slice_diode_$count"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm $pin] connect $net
}

set count 0
foreach inst [$block getInsts] {
  if {[regexp {^slice_diode_(\d+)$} [$inst getName] -> index]} {
    set count [expr {max($count, $index + 1)}]
  }
}
set first $count
set inputs 0
set loads 0
set skipped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SLICE)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set direction [[$iterm getMTerm] getIoType]
    if {$direction eq "INPUT"} {
      # Nets that reach the pin within SLICE_DIODE_REACH (the frame inputs, straight down from their port
      # buffers across the spine) keep their antenna ratio low, and their diodes crowded the gcells along the
      # slices' edge (run top-15); the strict deck found no miss on them (run top-11)
      set reach 0
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach other [$net getITerms] {
        lassign [$other getAvgXY] found other_x other_y
        set reach [expr {max($reach, abs($other_x - $x) + abs($other_y - $y))}]
      }
      if {$reach < $::env(SLICE_DIODE_REACH) * 1000} {
        incr skipped
        continue
      }
      set near 0
      foreach diode [slice_net_diodes $net] {
        lassign [$diode getLocation] diode_x diode_y
        if {abs($diode_x - $x) + abs($diode_y - $y) <= $::env(SLICE_DIODE_NEAR) * 1000} {
          set near 1
        }
      }
      if {$near} {
        continue
      }

      # Beside the slice's pin, two rows off the slice's edge, clear of the gcells that the edge cuts
      set slice_box [$inst getBBox]
      if {$y >= [$slice_box yMax] - 1000} {
        set y [expr {[$slice_box yMax] + 2 * $diode_height}]
      } elseif {$y <= [$slice_box yMin] + 1000} {
        set y [expr {[$slice_box yMin] - 3 * $diode_height}]
      }
      slice_diode_place $block $diode_master $diode_pin $net $x $y $count
      incr count
      incr inputs
    } elseif {$direction eq "OUTPUT"} {
      # Beside each standard cell that the slice's output drives. A net that has diodes already keeps one for
      # each of its gates: the gates farthest from a diode get the ones that are missing.
      set gates {}
      foreach load [$net getITerms] {
        set load_inst [$load getInst]
        if {$load_inst eq $inst || [[$load getMTerm] getIoType] ne "INPUT"} {
          continue
        }
        if {[[$load_inst getMaster] isBlock] || [[$load_inst getMaster] getName] eq $::env(ANTENNA_DIODE)} {
          continue
        }
        lassign [$load_inst getLocation] x y
        set nearest inf
        foreach diode [slice_net_diodes $net] {
          lassign [$diode getLocation] diode_x diode_y
          set nearest [expr {min($nearest, abs($diode_x - $x) + abs($diode_y - $y))}]
        }
        lappend gates [list $nearest $x $y]
      }
      set missing [expr {[llength $gates] - [llength [slice_net_diodes $net]]}]
      foreach gate [lrange [lsort -real -decreasing -index 0 $gates] 0 [expr {$missing - 1}]] {
        lassign $gate nearest x y
        slice_diode_place $block $diode_master $diode_pin $net [expr {$x - $diode_width}] $y $count
        incr count
        incr loads
      }
    }
  }
}
puts "slice_diodes: [expr {$count - $first}] new diodes, $inputs at slice inputs and $loads beside gates that a\
  slice drives; $skipped short input nets without one"
if {$first == 0 && $inputs == 0} {
  error "slice_diodes: no slice input found"
}
global_connect
if {![info exists ::eco_hook]} {
  detailed_placement
  check_placement -verbose
}
