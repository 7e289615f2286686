# ==========================================================================
# clock_insertion.tcl -- flat core_clk insertion and skew to every sink
# ==========================================================================

# Run in sta from the project's root, with the session settings of
# flat_timing.tcl and the functional constraints. In shift mode scan_en is
# held at 1, and OpenSTA passes no rising edge through a clock gate whose
# enable is held at 1.

# Any error ends the session with a failing verdict.
if {![info exists ::guarded]} {
  set ::guarded 1
  if {[catch {uplevel #0 [list source [info script]]} message]} {
    puts "CLOCK INSERTION FAIL: $message"
    exit 1
  }
  exit 0
}

set ::flat_session_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

# A pin property read before the first timing update crashes OpenSTA, so
# the arrivals are computed first.
sta::worst_slack -max

set clock          [setting CLOCK_NAME core_clk]
set insertion_max  [setting CLOCK_INSERTION_MAX_PS 595]
set skew_max       [setting CLOCK_SKEW_MAX_PS 100]
set top_budget     [setting CLOCK_TOP_BUDGET_PS 330]
set slice_budget   [setting CLOCK_SLICE_BUDGET_PS 220]

# --------------------------------------------------------------------------
# Sinks
# --------------------------------------------------------------------------

# Every flop that core_clk reaches, and the clock pin of every SRAM, at the
# top and in each slice. Clock gates are not sinks. Registers that no clock
# reaches in this mode are listed, since they have no insertion to measure.
set sinks {}
set unclocked {}
set spares {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set names [lmap found [get_property $pin clocks] {get_name $found}]
  if {$clock in $names} {
    lappend sinks $pin
  } elseif {![llength $names] && [regexp {(^|/)spare_c[0-9]+_r[0-9]+_sdf} [get_full_name $pin]]} {
    lappend spares [get_full_name $pin]
  } elseif {![llength $names]} {
    lappend unclocked [get_full_name $pin]
  }
}
if {![llength $sinks]} {
  error "no register is clocked by $clock"
}

set macro_cells [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"]
set sram_pins {}
if {[llength $macro_cells]} {
  foreach pin [get_pins -of_objects $macro_cells -filter "is_clock==1"] {
    dict set sram_pins [get_full_name $pin] $pin
  }
}
puts "Sinks: [llength $sinks] register clock pins reached by $clock, of which [dict size $sram_pins] are SRAM clock pins"

# Late arrival of the rising edge at the slow or fast corner loaded, with
# the constraints' derates. It counts from the clock port, driver included.
proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {$time eq "" || ![string is double $time] || abs($time) > 1e6} {
    error "[get_full_name $pin] has no arrival of $::clock"
  }
  return $time
}

proc summary {times} {
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  return [list $low $mean $high [expr {$high - $low}]]
}

# --------------------------------------------------------------------------
# Arrivals by level
# --------------------------------------------------------------------------

# A hierarchical pin has no arrival of its own. The slice's clock pin is
# taken at the cells that its net drives inside the slice.
set slice_pin_arrival {}
foreach slice $slices {
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets $slice/$clock]] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
      lappend loads [arrival $pin]
    }
  }
  if {![llength $loads]} {
    error "$slice/$clock drives no cell inside the slice"
  }
  dict set slice_pin_arrival $slice [tcl::mathfunc::max {*}$loads]
}

set groups {}
set everything {}
set slice_parts {}
set named {}

# OpenSTA lists the SRAMs among the registers too, so each pin is kept once
# by name, with its kind.
set all_sinks {}
foreach pin $sinks {
  dict set all_sinks [get_full_name $pin] [list $pin flop]
}
dict for {name pin} $sram_pins {
  dict set all_sinks $name [list $pin SRAM]
}
dict for {name entry} $all_sinks {
  lassign $entry pin kind
  set time [arrival $pin]
  lappend named [list $time $name]
  set level [level_of $pin]
  dict lappend groups "$level $kind" $time
  lappend everything $time
  if {$level ne "top"} {
    lappend slice_parts [expr {$time - [dict get $slice_pin_arrival $level]}]
  }
}

set label "$mode $corner"
puts "\n$clock insertion, $label (ps, late arrival from the port)"
puts [format "  %-22s %6s %8s %8s %8s %8s" Sinks Count Min Mean Max Skew]
foreach key [lsort [dict keys $groups]] {
  lassign [summary [dict get $groups $key]] low mean high spread
  puts [format "  %-22s %6d %8.1f %8.1f %8.1f %8.1f" $key [llength [dict get $groups $key]] $low $mean $high $spread]
}
lassign [summary $everything] low mean high skew
puts [format "  %-22s %6d %8.1f %8.1f %8.1f %8.1f" "all sinks" [llength $everything] $low $mean $high $skew]
set ranked [lsort -real -index 0 $named]
foreach {title part} [list Earliest [lrange $ranked 0 2] Latest [lrange $ranked end-2 end]] {
  foreach entry $part {
    puts [format "  %-8s %8.1f  %s" $title [lindex $entry 0] [lindex $entry 1]]
  }
}
if {[llength $spares]} {
  puts "  spare flops, clock tied off: [llength $spares]"
}
if {[llength $unclocked]} {
  puts "  registers reached by no clock in this mode: [llength $unclocked], such as [lrange [lsort $unclocked] 0 7]"
}

# --------------------------------------------------------------------------
# Budgets of the two levels
# --------------------------------------------------------------------------

puts "\nTop part, port to the first cells behind each slice clock pin (budget $top_budget ps)"
set latest_slice ""
set latest 0.0
dict for {slice time} $slice_pin_arrival {
  puts [format "  %-22s %8.1f" $slice/$clock $time]
  if {$latest_slice eq "" || $time > $latest} {
    set latest_slice $slice
    set latest $time
  }
}
puts [format "  latest slice clock pin %s/%s at %.1f ps, %s the budget" $latest_slice $clock $latest \
  [expr {$latest > $top_budget ? "over" : "within"}]]

if {[llength $slice_parts]} {
  lassign [summary $slice_parts] part_low part_mean part_high part_skew
  puts [format "Slice part, slice clock pin to its sinks: min %.1f mean %.1f max %.1f ps (budget %s ps), %s the budget" \
    $part_low $part_mean $part_high $slice_budget [expr {$part_high > $slice_budget ? "over" : "within"}]]
}

puts [format "FIGURE clock_insertion_max_ps %s %.1f" $label $high]
puts [format "FIGURE clock_insertion_mean_ps %s %.1f" $label $mean]
puts [format "FIGURE clock_skew_ps %s %.1f" $label $skew]

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

set misses {}
if {$high > $insertion_max} {
  lappend misses [format "insertion %.1f ps over %s ps" $high $insertion_max]
}
if {$skew > $skew_max} {
  lappend misses [format "skew %.1f ps over %s ps" $skew $skew_max]
}
if {[dict size $spef_misses]} {
  lappend misses "SPEF lines not read"
}
set result [format "%s: insertion %.1f to %.1f ps, skew %.1f ps, %d sinks (top parasitics %s)" \
  $label $low $high $skew [llength $everything] $top_rc_kind]
if {[llength $misses]} {
  puts "CLOCK INSERTION FAIL $result: [join $misses {, }]"
  exit 1
}
puts "CLOCK INSERTION PASS $result"
