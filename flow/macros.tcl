source flow/common.tcl

read_db [stage_file floorplan 1_floorplan.odb]

set block [ord::get_db_block]
lassign [core_box] core_left core_bottom core_right core_top
set core_height [expr {$core_top - $core_bottom}]
set west_inner [expr {$core_left + [column_width west]}]
set east_inner [expr {$core_right - [column_width east]}]
set centre [expr {($west_inner + $east_inner) / 2.0}]

proc snap {value} {
  return [expr {round($value / 0.005) * 0.005}]
}

# lower left corner of each macro
set masters {}
foreach {name instance master column orientation} $macro_table {
  dict set masters $name $master
}
set corners {}
foreach column {west east} {
  foreach {name bottom} [column_positions $column $core_height] {
    set master [dict get $masters $name]
    lassign [macro_size $master] width height
    if {$column eq "west"} {
      set left $core_left
      if {$name in $inner_end_macros} {
        set left [expr {$west_inner - $width}]
      }
    } else {
      set left [expr {$core_right - $width}]
    }
    dict set corners $name [list [snap $left] [snap [expr {$core_bottom + $bottom}]]]
  }
}

# centre strip: P under the egress band, D0 over the input band, D1 on D0's back
lassign [macro_size RM_IHPSG13_1P_64x64_c2_bm_bist] width height
dict set corners P [list [snap [expr {$centre - $width / 2.0}]] [snap [expr {$core_top - $egress_band_height - $height}]]]
lassign [macro_size RM_IHPSG13_2P_256x32_c2_bm_bist] width height
set stack_left [expr {$centre + $centre_stack_offset - $width / 2.0}]
dict set corners D0 [list [snap $stack_left] [snap [expr {$core_bottom + $input_band_height}]]]
dict set corners D1 [list [snap $stack_left] \
  [snap [expr {$core_bottom + $input_band_height + $height + $back_to_back_gap}]]]

foreach {name instance master column orientation} $macro_table {
  set inst [find_macro $instance $master]
  lassign [dict get $corners $name] left bottom
  $inst setOrient $orientation
  $inst setLocation [dbu $left] [dbu $bottom]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "flow: %-3s %-40s %s at %.3f %.3f to %.3f %.3f" $name [$inst getName] $orientation \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# a Metal1 wire at the router's 0.2 um from a macro edge breaks the kit's M1.e against the macro's wide Metal1,
# which its abstract does not show, so Metal1 keeps half a micron clear above and below every macro; the
# rails run parallel to those edges and stay outside the bands
set metal1 [[[ord::get_db] getTech] findLayer Metal1]
set clearance [dbu 0.5]
foreach {name instance master column orientation} $macro_table {
  set box [[find_macro $instance $master] getBBox]
  if {[$box yMax] < [dbu $core_top]} {
    odb::dbObstruction_create $block $metal1 [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $clearance}]
  }
  if {[$box yMin] > [dbu $core_bottom]} {
    odb::dbObstruction_create $block $metal1 [$box xMin] [expr {[$box yMin] - $clearance}] [$box xMax] [$box yMin]
  }
}

# rows under the macros go; halos and the gaps between macros are blocked
cut_rows
foreach {name instance master column orientation} $macro_table {
  set box [[find_macro $instance $master] getBBox]
  set pin_edge_up [expr {$orientation eq "MX"}]
  set left [expr {[microns [$box xMin]] - $macro_halo}]
  set right [expr {[microns [$box xMax]] + $macro_halo}]
  set bottom [expr {[microns [$box yMin]] - ($pin_edge_up ? $macro_halo : $pin_edge_keepout)}]
  set top [expr {[microns [$box yMax]] + ($pin_edge_up ? $pin_edge_keepout : $macro_halo)}]
  set left [expr {max($left, $core_left)}]
  set right [expr {min($right, $core_right)}]
  set bottom [expr {max($bottom, $core_bottom)}]
  set top [expr {min($top, $core_top)}]
  odb::dbBlockage_create $block [dbu $left] [dbu $bottom] [dbu $right] [dbu $top]
}

# the gaps beside a centre macro carry every route between the band beyond it and the rest of the
# strip, so the placer keeps its cells out of them
foreach name $channel_mouth_macros {
  foreach {macro_name instance master column orientation} $macro_table {
    if {$macro_name eq $name} {
      set box [[find_macro $instance $master] getBBox]
      set facing $orientation
    }
  }
  set bottom [microns [$box yMin]]
  set top [microns [$box yMax]]
  set west $core_left
  set east $core_right
  foreach {other instance master column orientation} $macro_table {
    set other_box [[find_macro $instance $master] getBBox]
    if {$other eq $name || [microns [$other_box yMax]] <= $bottom || [microns [$other_box yMin]] >= $top} {
      continue
    }
    if {[$other_box xMax] <= [$box xMin]} {
      set west [expr {max($west, [microns [$other_box xMax]])}]
    } elseif {[$other_box xMin] >= [$box xMax]} {
      set east [expr {min($east, [microns [$other_box xMin]])}]
    }
  }
  set lower [expr {$bottom - $macro_halo}]
  set upper [expr {$facing eq "MX" ? $core_top : $top + $macro_halo}]
  foreach {left right} [list $west [microns [$box xMin]] [microns [$box xMax]] $east] {
    set blockage [odb::dbBlockage_create $block [dbu [expr {$left + $macro_halo}]] [dbu $lower] \
      [dbu [expr {$right - $macro_halo}]] [dbu $upper]]
    $blockage setSoft
    puts [format "flow: soft blockage %.1f %.1f to %.1f %.1f beside %s" [expr {$left + $macro_halo}] $lower \
      [expr {$right - $macro_halo}] $upper $name]
  }
}

# a narrow slot between a centre macro and a column macro gets only the routes that pass it. Cells placed there
# can reach the rest of the core only at the slot's two ends, and in a trial of the compact derivative the two
# slots beside D1 held about 900 cells each and overflowed by up to 10 Metal2 tracks a gcell
foreach name $passage_macros {
  foreach {macro_name instance master column orientation} $macro_table {
    if {$macro_name eq $name} {
      set box [[find_macro $instance $master] getBBox]
    }
  }
  foreach {other instance master column orientation} $macro_table {
    set other_box [[find_macro $instance $master] getBBox]
    set bottom [expr {max([microns [$box yMin]], [microns [$other_box yMin]])}]
    set top [expr {min([microns [$box yMax]], [microns [$other_box yMax]])}]
    if {$other eq $name || $top <= $bottom} {
      continue
    }
    if {[$other_box xMax] <= [$box xMin]} {
      set left [microns [$other_box xMax]]
      set right [microns [$box xMin]]
    } elseif {[$other_box xMin] >= [$box xMax]} {
      set left [microns [$box xMax]]
      set right [microns [$other_box xMin]]
    } else {
      continue
    }
    if {$right - $left > $passage_width} {
      continue
    }
    set blockage [odb::dbBlockage_create $block [dbu [expr {$left + $macro_halo}]] [dbu [expr {$bottom - $macro_halo}]] \
      [dbu [expr {$right - $macro_halo}]] [dbu [expr {$top + $macro_halo}]]]
    $blockage setSoft
    puts [format "flow: soft blockage %.1f %.1f to %.1f %.1f between %s and %s" [expr {$left + $macro_halo}] \
      [expr {$bottom - $macro_halo}] [expr {$right - $macro_halo}] [expr {$top + $macro_halo}] $name $other]

    # without rows the slot gets no rails, no via stacks from the TopMetal1 straps through the Metal2 and Metal4
    # tracks that the passing routes need, and none of the cells that legalization and repair put past a soft
    # blockage. A piece of a cut row narrower than the strap pitch may meet no strap, so it goes too
    if {$passage_rows_removed} {
      set removed 0
      foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] <= [dbu $left] || [$row_box xMin] >= [dbu $right]
            || [$row_box yMax] <= [dbu $bottom] || [$row_box yMin] >= [dbu $top]} {
          continue
        }
        set site [$row getSite]
        set spacing [$row getSpacing]
        lassign [$row getOrigin] origin_x origin_y
        set count [$row getSiteCount]
        set first [expr {max(0, int(floor(([dbu $left] - $origin_x) / double($spacing))))}]
        set last [expr {min($count, int(ceil(([dbu $right] - $origin_x) / double($spacing))))}]
        set row_name [$row getName]
        set orient [$row getOrient]
        set direction [$row getDirection]
        odb::dbRow_destroy $row
        incr removed
        foreach {start end} [list 0 $first $last $count] {
          if {($end - $start) * $spacing >= [dbu $supply_strap_pitch]} {
            odb::dbRow_create $block ${row_name}_$start $site [expr {$origin_x + $start * $spacing}] $origin_y \
              $orient $direction [expr {$end - $start}] $spacing
          }
        }
      }
      puts [format "flow: %d rows cut between %s and %s" $removed $name $other]
    }
  }
}

# where a centre macro's pin edge and a column macro's pin edge face opposite ways beside each other, the routes of
# both macros' pins and the routes between the bands beside them cross in the corner between them. Cells placed
# there left gcells up to seven tracks over the reserve in the first layouts of the final revision and the compact
# derivative, so the placer keeps its cells out of the space between the two macros from below the lower pin edge
# to above the higher one
foreach {centre column} $corner_gap_macros {
  set edges {}
  foreach {macro_name instance master macro_column orientation} $macro_table {
    if {$macro_name eq $centre || $macro_name eq $column} {
      set box [[find_macro $instance $master] getBBox]
      set boxes($macro_name) $box
      lappend edges [microns [expr {$orientation eq "MX" ? [$box yMax] : [$box yMin]}]]
    }
  }
  if {[$boxes($column) xMin] >= [$boxes($centre) xMax]} {
    set left [microns [$boxes($centre) xMax]]
    set right [microns [$boxes($column) xMin]]
  } else {
    set left [microns [$boxes($column) xMax]]
    set right [microns [$boxes($centre) xMin]]
  }
  set bottom [expr {max([tcl::mathfunc::min {*}$edges] - $corner_gap_depth, $core_bottom)}]
  set top [expr {min([tcl::mathfunc::max {*}$edges] + $corner_gap_depth, $core_top)}]
  set blockage [odb::dbBlockage_create $block [dbu $left] [dbu $bottom] [dbu $right] [dbu $top]]
  $blockage setSoft
  puts [format "flow: soft blockage %.1f %.1f to %.1f %.1f in the corner between %s and %s" $left $bottom $right \
    $top $centre $column]
}

save_stage floorplan 2_macros.odb

