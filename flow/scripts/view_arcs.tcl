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

# {port {clock {setup_rising|hold_rising {rise|fall value}}}}: each input's setup and hold values against the
# clock's edge at its port, with the session's derates, from the worst path from each edge of the input. The
# clock's uncertainty is set to 0 and every input's delays to 0 from the clock's edge, so that a hold slack S gives
# the value -S and a setup slack S the value period - S.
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
        dict set checks $name $clock $check $edge $value
      }
    }
  }
  return $checks
}

# The same values as derated_checks, for a design whose input delays count from a reference pin, which OpenSTA
# can't set again to 0 from the clock's edge, and which has too many inputs for a path search from each: every
# clock's uncertainty is set to 0, each input's worst slack of each edge is its pin's slack with the delays as they
# are, and its arrival at the input (the delay and the reference pin's latency) is taken out again, so that a hold
# slack S at an input arrival A gives the value A - S and a setup slack S the value period - S - A. An input
# without a clocked arrival (one constrained by a maximum delay only) gives no value; an input with arrivals of
# two clocks is an error.
proc arrival_checks {} {
  foreach clock [all_clocks] {
    set_clock_uncertainty 0 $clock
  }
  sta::find_timing
  set checks {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach edge {rise fall} {
      foreach {side check} {min hold_rising max setup_rising} {
        set arrivals {}
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {[regexp {^\S+ \S+ [v^](?:min|max) (\S+) [v^] clk_src } [$path tag] -> clock]} {
            dict lappend arrivals $clock [$path arrival]
          }
        }
        $paths finish
        if {![dict size $arrivals]} {
          continue
        }
        if {[dict size $arrivals] > 1} {
          error "arrival_checks: $name has arrivals of the clocks [dict keys $arrivals]"
        }
        set clock [sta::find_clock [lindex [dict keys $arrivals] 0]]
        set related [get_full_name [lindex [get_property $clock sources] 0]]
        set arrival [sta::time_sta_ui [tcl::mathfunc::$side {*}[lindex [dict values $arrivals] 0]]]
        set slack [get_property $port slack_${side}_$edge]
        set period [get_property $clock period]
        set value [expr {$side eq "min" ? $arrival - $slack : $period - $slack - $arrival}]
        dict set checks $name $related $check $edge $value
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
# - checks (from derated_checks or arrival_checks): each input's setup_rising and hold_rising groups take the
#   values of their related pin, rise_constraint for the input's rise and fall_constraint for its fall. Every such
#   group must have its value, unless keep is given: a value that was not timed then stays as it was written, and
#   is listed.
# - earliest (from earliest_arrivals), when not empty: each output's rising_edge group gets its cell_rise and
#   cell_fall tables moved so that at the output's load in the session they give its earliest arrival of that
#   edge. Every clocked output must be in it.
# Returns {checks rewritten, clock-to-output groups rewritten, values kept as {pin related_pin kind edge}}.
proc rewrite_timing_view {file checks earliest {untimed error}} {
  set stream [open $file r]
  set lines [split [read $stream] "\n"]
  close $stream
  set output {}
  set pin ""
  set block {}
  set depth 0
  set check_count 0
  set output_count 0
  set kept {}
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
    set related ""
    foreach entry $block {
      regexp {^\s*timing_type : (\w+);\s*$} $entry -> kind
      regexp {^\s*related_pin : "([^"]+)";\s*$} $entry -> related
    }
    if {$kind in {setup_rising hold_rising}} {
      set table ""
      set found {}
      foreach entry $block {
        regexp {^\s*(rise_constraint|fall_constraint)\(} $entry -> table
        if {$table ne "" && [regexp {^(\s*values\(")([^",]*)("\);\s*)$} $entry -> head value tail]} {
          set edge [expr {$table eq "rise_constraint" ? "rise" : "fall"}]
          if {[dict exists $checks $pin $related $kind $edge]} {
            set entry "$head[format %.5f [dict get $checks $pin $related $kind $edge]]$tail"
          } elseif {$untimed eq "keep"} {
            lappend kept [list $pin $related $kind $edge]
          } else {
            error "rewrite_timing_view: no timed $kind value against $related for the $edge of $pin"
          }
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
  return [list $check_count $output_count $kept]
}
