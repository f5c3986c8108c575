source flow/settings.tcl

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set layer_name $::env(PICTURE_LAYER)

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc overlaps {box x_min y_min x_max y_max} {
  return [expr {[$box xMin] < $x_max && [$box xMax] > $x_min && [$box yMin] < $y_max && [$box yMax] > $y_min}]
}

# fill shapes of the layer
set fills {}
foreach fill [$block getFills] {
  if {[[$fill getTechLayer] getName] eq $layer_name} {
    lappend fills [$fill getRect]
  }
}
if {![llength $fills]} {
  error "fill picture: no fill on $layer_name in $::env(PICTURE_DEF)"
}

# macros with their halo, which the window keeps clear of
set halo [dbu $macro_halo]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# leaf buffers of the clock tree, nearest the centre of the core first
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set candidates {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend candidates [list [expr {hypot($x - $centre_x, $y - $centre_y)}] $inst $x $y]
}
if {![llength $candidates]} {
  error "fill picture: no clkbuf_leaf_* buffers in $::env(PICTURE_DEF)"
}

# the first whose window lies in the standard cells, holds fill, and holds a wire of the buffer's own clock net
# on the layer, which shows the keep-out
set half_width [dbu 30.0]
set half_height [dbu 20.0]
set minimum_fills 50
set chosen {}
foreach candidate [lsort -real -index 0 $candidates] {
  lassign $candidate distance inst x y
  set window [list [expr {$x - $half_width}] [expr {$y - $half_height}] \
    [expr {$x + $half_width}] [expr {$y + $half_height}]]
  lassign $window x_min y_min x_max y_max
  if {$x_min < [$core xMin] || $y_min < [$core yMin] || $x_max > [$core xMax] || $y_max > [$core yMax]} {
    continue
  }
  set clear 1
  foreach macro $macros {
    lassign $macro left bottom right top
    if {$left < $x_max && $right > $x_min && $bottom < $y_max && $top > $y_min} {
      set clear 0
      break
    }
  }
  if {!$clear} {
    continue
  }
  set count 0
  foreach rect $fills {
    incr count [overlaps $rect {*}$window]
  }
  if {$count < $minimum_fills} {
    continue
  }
  set clock_net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock_net [$iterm getNet]
    }
  }
  if {$clock_net eq "" || [$clock_net getWire] eq "NULL"} {
    continue
  }
  set clock_shapes 0
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin [$clock_net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq $layer_name} {
        incr clock_shapes [overlaps $shape {*}$window]
      }
    }
  }
  if {$clock_shapes} {
    set chosen [list $inst $window $count [$clock_net getName]]
    break
  }
}
if {![llength $chosen]} {
  error "fill picture: no clkbuf_leaf_* buffer with a clear window that holds $layer_name fill and clock wiring"
}
lassign $chosen inst window count clock_name
lassign $window x_min y_min x_max y_max

set objects {}
lappend objects [format "window %.3f %.3f %.3f %.3f" [um $x_min] [um $y_min] [um $x_max] [um $y_max]]
lappend objects "buffer [$inst getName] [[$inst getMaster] getName]"
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend objects "clock [$net getName]"
  }
}
set channel [open $::env(PICTURE_OBJECTS) w]
puts $channel [join $objects "\n"]
close $channel
puts [format "fill picture: window of %.0f x %.0f um at %.1f %.1f on %s, %d fill shapes, clock net %s" \
  [um [expr {$x_max - $x_min}]] [um [expr {$y_max - $y_min}]] [um $x_min] [um $y_min] [$inst getName] $count \
  $clock_name]
