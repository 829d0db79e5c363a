# Flat constraints of one mode

namespace eval flat_sdc {
  variable constraint_commands {
    create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_clock_groups set_propagated_clock set_case_analysis set_timing_derate set_driving_cell set_load
    set_input_transition set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
    set_multicycle_path set_disable_timing set_max_transition set_max_capacitance set_max_fanout
  }
  variable object_queries {
    get_ports ports get_pins pins get_cells cells get_nets nets get_clocks clocks get_lib_cells lib_cells
  }
  variable session_queries {all_registers get_full_name get_name at_mean_arrival mean_clock_arrival}
  variable inert_words [list set if elseif else "\}" source]
}

# Record one command from the child
proc flat_sdc::record {file line command arguments} {
  variable records
  set words [list $command]
  foreach argument $arguments {
    lappend words [render $argument]
  }
  lappend records [list $file $line [join $words " "]]
}

# Write one argument as SDC text
proc flat_sdc::render {argument} {
  if {[llength $argument] > 0 && [is_tokens $argument]} {
    return [render_tokens $argument]
  }
  if {[llength $argument] > 0 && [is_objects $argument]} {
    return [render_objects $argument]
  }
  if {[llength $argument] > 1} {
    return "{$argument}"
  }
  if {[regexp {^[-+.0-9A-Za-z_:*]+$} $argument]} {
    return $argument
  }
  return [list $argument]
}

proc flat_sdc::is_tokens {argument} {
  foreach element $argument {
    if {![regexp {^@(\w+):} $element]} {
      return 0
    }
  }
  return 1
}

proc flat_sdc::is_objects {argument} {
  foreach element $argument {
    if {![regexp {^_[0-9a-f]+_p_(Pin|Port|Instance|Net|Clock|LibertyCell)$} $element]} {
      return 0
    }
  }
  return 1
}

# Tokens of one kind become one query; all_inputs and its kin stay commands
proc flat_sdc::render_tokens {tokens} {
  set kinds [lsort -unique [lmap token $tokens { lindex [regexp -inline {^@(\w+):} $token] 1 }]]
  if {[llength $kinds] != 1} {
    error "flatten_sdc: a list mixes [join $kinds {, }], which is not written"
  }
  set kind [lindex $kinds 0]
  set patterns [lmap token $tokens { regsub {^@\w+:} $token {} }]
  if {$kind eq "all"} {
    if {[llength $patterns] != 1} {
      error "flatten_sdc: a list joins [join $patterns {, }], which is not written"
    }
    return "\[[lindex $patterns 0]\]"
  }
  return "\[get_$kind {[join $patterns { }]}\]"
}

# Objects of the session become queries of their full names
proc flat_sdc::render_objects {objects} {
  set kinds [lsort -unique [lmap object $objects { regsub {^.*_p_} $object {} }]]
  if {[llength $kinds] != 1} {
    error "flatten_sdc: a list mixes [join $kinds {, }], which is not written"
  }
  set query [dict get {Pin get_pins Port get_ports Instance get_cells Net get_nets Clock get_clocks
    LibertyCell get_lib_cells} [lindex $kinds 0]]
  set names [lmap object $objects { get_full_name $object }]
  foreach name $names {
    if {[regexp {[\s{}\\]} $name]} {
      error "flatten_sdc: $name can't be written in braces"
    }
  }
  return "\[$query {[join $names { }]}\]"
}

# Run the mode's file in a child interpreter
# There every constraint command only records itself with its arguments as evaluated, so variables, branches and
# procs are gone from what is written. Queries of the design (registers, names, mean clock arrival) are answered by
# this session, which must hold the layout with its parasitics and the original constraints of the same mode.
proc flat_sdc::evaluate {sdc_file} {
  variable records {}
  variable constraint_commands
  variable object_queries
  variable session_queries
  set child [interp create]
  foreach command $constraint_commands {
    $child eval [list proc $command args [format {
      flat_record %s [flat_where] $args
    } $command]]
  }
  foreach {command kind} $object_queries {
    $child eval [list proc $command args [format {
      foreach pattern $args {
        if {[string match -* $pattern]} { error "%s: option $pattern is not flattened" }
      }
      return [lmap pattern [join $args] { string cat @%s: $pattern }]
    } $command $kind]]
  }
  foreach command {all_inputs all_outputs all_clocks} {
    $child eval [list proc $command {} "return @all:$command"]
  }
  foreach command $session_queries {
    $child alias $command $command
  }
  $child alias flat_record ::flat_sdc::record_from_child

  # Only the project's own files are read; files installed elsewhere are answered by this session.
  set project [file dirname [file normalize $sdc_file]]
  $child eval {rename source flat_source}
  $child eval [list proc source {path} [format {
    if {[file dirname [file normalize $path]] ne {%s}} { return }
    uplevel 1 [list flat_source $path]
  } $project]]

  # The deepest frame outside a proc gives the line that the written command stands for.
  $child eval {
    proc flat_where {} {
      set found {}
      for {set level 1} {$level < [info frame]} {incr level} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source" && ![dict exists $frame proc]} {
          set found [list [dict get $frame file] [dict get $frame line]]
        }
      }
      if {$found eq {}} { error "flatten_sdc: a command outside any constraint file" }
      return $found
    }
  }
  $child eval [list source [file normalize $sdc_file]]
  interp delete $child
  return $records
}

proc flat_sdc::record_from_child {command where arguments} {
  record [lindex $where 0] [lindex $where 1] $command $arguments
}

# Comments of the source that belong to what was written
# A comment block is kept when the lines up to the next block hold a written command, or hold only assignments
# and braces and a later block is kept. A block over a command that this mode does not run is left out, and one
# over a proc ends what was held, so that nothing from above a proc reaches the constraints.
proc flat_sdc::comments {file written} {
  variable inert_words
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set blocks {}
  set start -1
  for {set index 0} {$index <= [llength $lines]} {incr index} {
    set text [string trim [lindex $lines $index]]
    if {[string match #* $text]} {
      if {$start < 0} { set start $index }
    } elseif {$start >= 0} {
      lappend blocks [list $start $index]
      set start -1
    }
  }
  set kept {}
  set carried {}
  foreach block $blocks next [lrange $blocks 1 end] {
    lassign $block first after
    set last [expr {$next eq {} ? [llength $lines] : [lindex $next 0]}]
    set state inert
    for {set index $after} {$index < $last} {incr index} {
      set text [string trim [lindex $lines $index]]
      set word [lindex [split $text] 0]
      if {$text eq ""} continue
      if {[expr {$index + 1}] in $written} {
        set state written
        break
      }
      if {$word eq "proc"} {
        set state proc
        break
      }
      if {$word ni $inert_words} {
        set state dead
      }
    }
    switch $state {
      written {
        set text {}
        foreach held [concat $carried [list $block]] {
          lassign $held from to
          lappend text {*}[lrange $lines $from [expr {$to - 1}]]
        }
        dict set kept [expr {[lindex $carried 0 0] ne {} ? [lindex $carried 0 0] + 1 : $first + 1}] $text
        set carried {}
      }
      dead {}
      proc { set carried {} }
      inert { lappend carried $block }
    }
  }
  return $kept
}

# Write the flat file
proc flat_sdc::write {sdc_file out_file title} {
  set records [evaluate $sdc_file]
  set written {}
  foreach record $records {
    dict lappend written [lindex $record 0] [lindex $record 1]
  }
  set comments {}
  dict for {file lines} $written {
    dict set comments $file [comments $file $lines]
  }
  set handle [open $out_file w]
  puts $handle "# $title"
  foreach record $records {
    lassign $record file line text
    dict for {start block} [dict get $comments $file] {
      if {$start < $line} {
        puts $handle ""
        puts $handle [join [lmap comment $block { string trim $comment }] "\n"]
        dict unset comments $file $start
      }
    }
    puts $handle $text
  }
  close $handle
  return [llength $records]
}
