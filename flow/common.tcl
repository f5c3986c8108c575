source flow/settings.tcl

set build_dir $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)

# options that only the installed router takes stay with the tools
set tree_options {}
set global_route_options {}
set route_options {}
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}

proc stage_file {stage name} {
  global build_dir
  file mkdir $build_dir/$stage
  return $build_dir/$stage/$name
}

proc corner_libraries {corner} {
  global kit_root cell_lib_root sram_masters
  set files [list $cell_lib_root/sg13g2_stdcell_${corner}.lib]
  # the kit characterizes the fast SRAM views at -55 C, beside cells at -40 C
  set sram_corner [string map {fast_1p32V_m40C fast_1p32V_m55C} $corner]
  foreach master $sram_masters {
    lappend files $kit_root/sg13g2_sram/lib/${master}_${sram_corner}.lib
  }
  return $files
}

proc read_corner {corner} {
  foreach file [corner_libraries $corner] {
    read_liberty $file
  }
}

# objects that the constraints name but the design lacks
proc read_constraints {report {file ""} {mode ""}} {
  if {$file eq ""} {
    set file $::env(FLOW_SDC)
  }
  set options {}
  if {$mode ne ""} {
    set options [list -mode $mode]
  }
  set ::unmatched_constraints {}
  set commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach command $commands {
    rename ::$command ::unwrapped_$command
    proc ::$command {args} [string map [list @ $command] {
      set result [::unwrapped_@ {*}$args]
      if {[llength $result] == 0 && "-quiet" ni $args} {
        lappend ::unmatched_constraints "@ $args"
      }
      return $result
    }]
  }
  set status [catch {read_sdc {*}$options $file} message]
  foreach command $commands {
    rename ::$command {}
    rename ::unwrapped_$command ::$command
  }
  if {$status} {
    error $message
  }
  set channel [open $report w]
  foreach item $::unmatched_constraints {
    puts $channel $item
  }
  close $channel
  puts "flow: [llength $::unmatched_constraints] constraint patterns match nothing"
}

proc load_stage {stage name} {
  global rc_script slow_corner
  read_corner $slow_corner
  read_db [stage_file $stage $name]
  read_constraints [stage_file $stage constraints_unmatched.txt]
  source $rc_script
}

# both corners of every mode, one scene each; FLOW_MODES pairs each mode with its constraints
proc load_scenes {stage name} {
  global rc_script slow_corner fast_corner
  foreach corner [list $slow_corner $fast_corner] {
    foreach file [corner_libraries $corner] {
      read_liberty $file
    }
  }
  read_db [stage_file $stage $name]
  read_mode_constraints [stage_file $stage constraints_unmatched.txt]
  foreach {mode file} $::env(FLOW_MODES) {
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries [set ${corner}_corner]]
    }
  }
  source $rc_script
}

# every mode's constraints again, as after the clock tree, when port budgets follow it
proc read_mode_constraints {report} {
  set unmatched {}
  foreach {mode file} $::env(FLOW_MODES) {
    read_constraints $report $file $mode
    lappend unmatched {*}$::unmatched_constraints
  }
  set channel [open $report w]
  foreach item $unmatched {
    puts $channel $item
  }
  close $channel
}

proc scenes {} {
  set names {}
  foreach {mode file} $::env(FLOW_MODES) {
    lappend names ${mode}_slow ${mode}_fast
  }
  return $names
}

# routed wires extracted once with the kit's rules, then scaled to each corner as the kit's other rule
# sets spread; the files stay in the stage's folder
proc read_corner_parasitics {stage} {
  global extraction_rules corner_capacitance
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $extraction_rules
  set nominal [stage_file $stage ifc_nominal.spef]
  write_spef $nominal
  set channel [open $nominal]
  set text [read $channel]
  close $channel
  file delete $nominal
  foreach {corner scale} $corner_capacitance {
    set channel [open [stage_file $stage ifc_$corner.spef] w]
    puts -nonewline $channel [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $channel
  }
  foreach scene [scenes] {
    read_spef -corner $scene [stage_file $stage ifc_[lindex [split $scene _] end].spef]
  }
}

proc save_stage {stage name} {
  write_db [stage_file $stage $name]
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
    [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc dbu {value} {
  return [ord::microns_to_dbu $value]
}

# the wrapper's generate block may stand between the wrapper and its macro
proc find_macro {instance master} {
  set pattern "^[string map {. {[./]}} $instance]\[./\]"
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "flow: [llength $found] instances of $master match $instance"
  }
  return [lindex $found 0]
}

proc macro_size {master} {
  set cell [[ord::get_db] findMaster $master]
  return [list [microns [$cell getWidth]] [microns [$cell getHeight]]]
}

proc column_macros {column} {
  global macro_table
  set names {}
  foreach {name instance master macro_column orientation} $macro_table {
    if {$macro_column eq $column} {
      lappend names [list $name $master $orientation]
    }
  }
  return $names
}

# gap between two macros stacked north to south, from the edges that face
proc stack_gap {upper_orientation lower_orientation} {
  global back_to_back_gap min_pin_channel
  if {$upper_orientation eq "MX" && $lower_orientation eq "R0"} {
    return [list back $back_to_back_gap]
  }
  return [list channel $min_pin_channel]
}

proc column_min_height {column} {
  set height 0.0
  set previous ""
  foreach entry [column_macros $column] {
    lassign $entry name master orientation
    set height [expr {$height + [lindex [macro_size $master] 1]}]
    if {$previous ne ""} {
      set height [expr {$height + [lindex [stack_gap $previous $orientation] 1]}]
    }
    set previous $orientation
  }
  return $height
}

proc column_width {column} {
  set width 0.0
  foreach entry [column_macros $column] {
    set width [expr {max($width, [lindex [macro_size [lindex $entry 1]] 0])}]
  }
  return $width
}

# lower edges of a column's macros when the top one is flush north and the
# bottom one flush south; channels share what the stack leaves over
proc column_positions {column core_height} {
  set entries [column_macros $column]
  set channels 0
  set previous ""
  foreach entry $entries {
    if {$previous ne "" && [lindex [stack_gap $previous [lindex $entry 2]] 0] eq "channel"} {
      incr channels
    }
    set previous [lindex $entry 2]
  }
  set spare [expr {$core_height - [column_min_height $column]}]
  set widening [expr {$channels > 0 ? floor($spare / $channels / 0.01) * 0.01 : 0.0}]
  set positions {}
  set top $core_height
  set previous ""
  foreach entry $entries {
    lassign $entry name master orientation
    if {$previous ne ""} {
      lassign [stack_gap $previous $orientation] kind gap
      set share $widening
      if {[dict exists $::channel_shares $name]} {
        set share [expr {floor($spare * [dict get $::channel_shares $name] / 0.01) * 0.01}]
      }
      set top [expr {$top - $gap - ($kind eq "channel" ? $share : 0.0)}]
    }
    set bottom [expr {$top - [lindex [macro_size $master] 1]}]
    if {$entry eq [lindex $entries end]} {
      set bottom 0.0
    }
    lappend positions $name $bottom
    set top $bottom
    set previous $orientation
  }
  return $positions
}
