# Setup, hold and clock-to-output values of a timing view, timed in the view's own session

# A table's value at one load, interpolated and extrapolated linearly as a timer does
proc table_value {loads values load} {
  set count [llength $loads]
  if {$count < 2 || [llength $values] != $count} {
    error "table_value: a table of [llength $values] values on $count loads"
  }
  set i 0
  while {$i < $count - 2 && $load > [lindex $loads [expr {$i + 1}]]} {
    incr i
  }
  lassign [lrange $loads $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# {port {setup_rising|hold_rising {rise|fall value}}}: each input's setup and hold values against the clock's edge
# at its port, with the session's derates, from the worst path from each edge of the input. The clock's
# uncertainty is set to 0 and every input's delays to 0 from the clock's edge, so that a hold slack S gives the
# value -S and a setup slack S the value period - S.
proc derated_checks {clock} {
  set period [get_property [get_clocks $clock] period]
  set_clock_uncertainty 0 [get_clocks $clock]
  set inputs [all_inputs -no_clocks]
  set_input_delay 0 -clock $clock $inputs
  set checks {}
  foreach port $inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach {side check} {min hold_rising max setup_rising} {
        set ends [find_timing_paths -path_delay $side -${edge}_from $port -group_path_count 1 -endpoint_path_count 1]
        if {![llength $ends]} {
          continue
        }
        set slack [get_property [lindex $ends 0] slack]
        set value [expr {$side eq "min" ? -$slack : $period - $slack}]
        dict set checks $name $check $edge $value
      }
    }
  }
  return $checks
}

# {port {load L rise T fall T}}: each output's earliest arrival of each edge and its load, in the session's units
proc earliest_arrivals {} {
  set earliest {}
  foreach edge {rise fall} {
    foreach end [find_timing_paths -path_delay min -${edge}_to [all_outputs] -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set name [get_full_name [get_property $end endpoint]]
      dict set earliest $name $edge [get_property [lindex [get_property $end points] end] arrival]
      dict set earliest $name load [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $name] max]]
    }
  }
  return $earliest
}

# Rewrite the Liberty file in place.
# - checks (from derated_checks): each input's setup_rising and hold_rising groups take its values, rise_constraint
#   for the input's rise and fall_constraint for its fall. Every such group must have its value.
# - earliest (from earliest_arrivals), when not empty: each output's rising_edge group gets its cell_rise and
#   cell_fall tables moved so that at the output's load in the session they give its earliest arrival of that
#   edge. Every clocked output must be in it.
# Returns {checks rewritten, clock-to-output groups rewritten}.
proc rewrite_timing_view {file checks earliest} {
  set stream [open $file r]
  set lines [split [read $stream] "\n"]
  close $stream
  set output {}
  set pin ""
  set block {}
  set depth 0
  set check_count 0
  set output_count 0
  foreach line $lines {
    if {$depth == 0} {
      if {[regexp {^\s*pin\("([^"]+)"\)\s*\{\s*$} $line -> name]} {
        set pin $name
      }
      if {[regexp {^\s*timing\(\)\s*\{\s*$} $line]} {
        set block [list $line]
        set depth 1
        continue
      }
      lappend output $line
      continue
    }
    lappend block $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth > 0} {
      continue
    }
    set kind ""
    foreach entry $block {
      regexp {^\s*timing_type : (\w+);\s*$} $entry -> kind
    }
    if {$kind in {setup_rising hold_rising}} {
      set table ""
      set found {}
      foreach entry $block {
        regexp {^\s*(rise_constraint|fall_constraint)\(} $entry -> table
        if {$table ne "" && [regexp {^(\s*values\(")([^",]*)("\);\s*)$} $entry -> head value tail]} {
          set edge [expr {$table eq "rise_constraint" ? "rise" : "fall"}]
          if {![dict exists $checks $pin $kind $edge]} {
            error "rewrite_timing_view: no timed $kind value for the $edge of $pin"
          }
          set entry "$head[format %.5f [dict get $checks $pin $kind $edge]]$tail"
          lappend found $edge
          set table ""
        }
        lappend output $entry
      }
      if {![llength $found]} {
        error "rewrite_timing_view: $pin has a $kind group without a scalar constraint"
      }
      incr check_count
      continue
    }
    if {$kind ne "rising_edge" || ![dict size $earliest]} {
      lappend output {*}$block
      continue
    }
    foreach key {load rise fall} {
      if {![dict exists $earliest $pin $key]} {
        error "rewrite_timing_view: no earliest arrival ($key) at the clocked output $pin"
      }
    }
    set load [dict get $earliest $pin load]
    set table ""
    set loads {}
    set found {}
    foreach entry $block {
      regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $entry -> table
      if {[regexp {^\s*index_1\("([^"]*)"\);\s*$} $entry -> axis]} {
        set loads {}
        foreach value [split $axis ,] {
          lappend loads [string trim $value]
        }
      }
      if {$table in {cell_rise cell_fall} && [regexp {^(\s*values\(")([^"]*)("\);\s*)$} $entry -> head values tail]} {
        set edge [expr {$table eq "cell_rise" ? "rise" : "fall"}]
        set old {}
        foreach value [split $values ,] {
          lappend old [string trim $value]
        }
        set shift [expr {[table_value $loads $old $load] - [dict get $earliest $pin $edge]}]
        set new {}
        foreach value $old {
          lappend new [format %.5f [expr {$value - $shift}]]
        }
        set entry "$head[join $new ,]$tail"
        lappend found $edge
      }
      lappend output $entry
    }
    if {[lsort $found] ne {fall rise}} {
      error "rewrite_timing_view: $pin has the clock-to-output tables {$found}, not one rise and one fall"
    }
    incr output_count
  }
  if {$depth != 0} {
    error "rewrite_timing_view: $file ends inside a group"
  }
  if {!$check_count} {
    error "rewrite_timing_view: $file has no setup or hold value"
  }
  if {[dict size $earliest] && !$output_count} {
    error "rewrite_timing_view: $file has no clocked output"
  }
  set stream [open $file w]
  puts -nonewline $stream [join $output "\n"]
  close $stream
  return [list $check_count $output_count]
}
