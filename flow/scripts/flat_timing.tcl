# Flat timing across the hierarchy

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
file mkdir $out
set summary [open $out/summary.txt w]
set started [clock seconds]
puts "flat timing: $mode mode at the $corner corner"

# Record a result line in the summary and the log
proc note {line} {
  global summary
  puts "flat timing: $line"
  puts $summary $line
  flush $summary
}

# Print a step with the time since the start
proc progress {step} {
  global started
  puts [format "flat timing: %s (%d s)" $step [expr {[clock seconds] - $started}]]
}

# Stop with a failed verdict
proc fail {reason} {
  global mode corner started summary
  note "error: $reason"
  note [format "FLAT TIMING FAIL %s %s (%d s)" $mode $corner [expr {[clock seconds] - $started}]]
  close $summary
  exit 1
}

# Check the inputs
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set tile_netlist $::env(FLAT_TILE_NETLIST)
set tile_spef $::env(FLAT_TILE_SPEF)
set sdc $::env(FLAT_SDC)
foreach file [list $::env(FLAT_PLATFORM) $top_netlist $top_spef $tile_netlist $tile_spef $sdc] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "missing or empty input $file"
  }
}
note "top $top_netlist, $top_spef"
note "tile $tile_netlist, $tile_spef"
note "constraints $sdc, $::env(FLAT_CLOCKS) clocks"

# Read the corner's libraries
progress "reading libraries"
# The kit's Liberty files give a timing group on some output pins, which OpenSTA warns of once a pin.
suppress_msg 1212
source $::env(FLAT_PLATFORM)
switch $corner {
  slow { set libraries $platform(WC_NLDM_LIB_FILES) }
  fast { set libraries $platform(BC_NLDM_LIB_FILES) }
  default { fail "unknown corner $corner" }
}
foreach library [concat $libraries $platform(ADDITIONAL_LIBS)] {
  if {[catch {read_liberty $library} message]} {
    fail "cannot read $library: $message"
  }
}

# Link both netlists
progress "linking"
read_verilog $tile_netlist
read_verilog $top_netlist
if {[catch {link_design ran_top} message] || ![sta::network_is_linked]} {
  fail "ran_top does not link: $message"
}

# Check that every leaf instance has a cell with timing
# Tap, filler and decap cells carry no logic, so a netlist may hold them without a view. Any other cell
# without Liberty, a tile module left out among them, is a link failure.
set physical_patterns $::env(FLAT_PHYSICAL_CELLS)
set physical 0
set unlinked {}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance liberty_cell] ni {"" NULL}} {
    continue
  }
  set name [get_full_name $instance]
  if {[get_property $instance is_hierarchical] && [llength [get_cells -quiet $name/*]]} {
    continue
  }
  set reference [get_property $instance ref_name]
  set skipped 0
  foreach pattern $physical_patterns {
    if {[string match $pattern $reference]} {
      set skipped 1
    }
  }
  if {$skipped} {
    incr physical
  } else {
    lappend unlinked "$name ($reference)"
  }
}
if {[llength $unlinked]} {
  fail "[llength $unlinked] instances without a timing view, first [lrange $unlinked 0 4]"
}
note "$physical physical-only instances skipped"

# Find the tile copies
progress "finding tiles"
set tiles [get_cells -filter "ref_name == ran_tile" *]
if {![llength $tiles]} {
  fail "no instance of ran_tile at the top"
}
set tile_names {}
foreach tile $tiles {
  lappend tile_names [get_full_name $tile]
}
set tile_names [lsort $tile_names]
note "[llength $tile_names] tiles as logic: $tile_names"
foreach tile $tile_names {
  if {![llength [get_cells -quiet $tile/*]]} {
    fail "$tile holds no logic"
  }
}

# Read each level's parasitics
# Read the SPEF files once and before the constraints. The constraints are the top's hand-off constraints, whose
# port delays name the register that they count from; the committed constraints would choose it here from the
# flat mean clock arrival, which counts the tiles' registers too (478.0 ps at the slow corner on run top-16, where
# sign-off's reference, with each tile as its timing view, arrived at 465.1 ps). A second read_spef -path would
# add a tile's wire capacitance again, so the files are not read again after the constraints. Each tile's file
# joins its port nets to the top's networks, so the top's file comes first.
progress "reading parasitics"
read_spef $top_spef
foreach tile $tile_names {
  read_spef -path $tile $tile_spef
}

# Read the mode's constraints
# Routed levels are timed with the clocks propagated. A database from before the clock tree has none
# to propagate through, so its stand-ins are timed with ideal clocks.
progress "reading constraints with $::env(FLAT_CLOCKS) clocks"
switch $::env(FLAT_CLOCKS) {
  propagated { set ::clock_tree_built 1 }
  ideal { set ::clock_tree_built 0 }
  default { fail "unknown clock setting $::env(FLAT_CLOCKS)" }
}
read_sdc $sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Check the annotation
progress "checking the annotation"
set listing [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
set report [open $out/annotation.txt w]
puts $report $listing
close $report
if {![regexp {Found\s+(\d+)\s+unannotated drivers} $listing -> unannotated]
    || ![regexp {Found\s+(\d+)\s+partially unannotated drivers} $listing -> partial]} {
  fail "cannot read the parasitic annotation report $out/annotation.txt"
}
# A driver whose output reaches no other pin (the clock tree's dummy loads, clkload*) has no wire to annotate, so
# it is counted apart; every other unannotated driver fails the run.
set floating 0
set missing 0
# The listing gives the unannotated drivers after its first line, then the partially annotated ones after a
# second "Found" line; only the first list is read here, and partial annotation fails on its count below.
foreach line [lrange [split $listing "\n"] 1 end] {
  set name [string trim $line]
  if {[string match "Found *" $name]} break
  if {$name eq ""} continue
  # A top-level input port drives the net of its own name
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    fail "cannot find the unannotated driver $name"
  }
  set others [expr {$net in {"" NULL} ? 0 : [llength [get_pins -quiet -of_objects $net]]
    + [llength [get_ports -quiet -of_objects $net]] - 1}]
  if {$others <= 0} {
    incr floating
  } else {
    incr missing
  }
}
if {$floating + $missing != $unannotated} {
  fail "read [expr {$floating + $missing}] unannotated drivers of $unannotated in $out/annotation.txt"
}
note "parasitics: $unannotated unannotated drivers ($floating with no load, $missing with loads) and $partial partially annotated"
if {$missing > 0 || $partial > 0} {
  fail "parasitics do not cover every net, see $out/annotation.txt"
}

# Report the worst paths
progress "timing"
report_checks -path_delay max -group_path_count 5 -digits 1 -fields {slew cap fanout} > $out/setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 -fields {slew cap fanout} > $out/hold.txt
report_checks -path_delay max -slack_max 0 -group_path_count 100000 -format end > $out/setup_violators.txt
report_checks -path_delay min -slack_max 0 -group_path_count 100000 -format end > $out/hold_violators.txt

# Summarize setup and hold
set failed 0
foreach {check side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set violations [sta::endpoint_violation_count $side]
  note [format "%s %s %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $check $mode $corner $worst $total $violations]
  if {$worst < 0} {
    set failed 1
  }
}

# Name the worst endpoints
foreach {check side} {setup max hold min} {
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    fail "no $check path found"
  }
  note [format "worst %s path: %s to %s, slack %.1f ps" $check \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    [get_property $path slack]]
}

# Give the verdict
set elapsed [expr {[clock seconds] - $started}]
if {$failed} {
  note [format "FLAT TIMING FAIL %s %s (%d s)" $mode $corner $elapsed]
  close $summary
  exit 1
}
note [format "FLAT TIMING PASS %s %s (%d s)" $mode $corner $elapsed]
close $summary
