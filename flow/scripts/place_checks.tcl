# ==========================================================================
# place_checks.tcl -- stop placement on bad constraints, macros or supplies
# ==========================================================================

namespace eval ::place_checks {
  variable failures {}
  variable misses   {}

  proc fail {message} {
    variable failures
    utl::warn FLW 931 $message
    lappend failures $message
  }

  # A query that reports every pattern of its list that matched nothing
  proc checked {command args} {
    variable misses
    set options [lrange $args 0 end-1]
    set patterns [lindex $args end]
    if {"-quiet" ni $options && "-of_objects" ni $options} {
      foreach pattern $patterns {
        if {![llength [::sta::unchecked_$command {*}$options -quiet $pattern]]} {
          lappend misses "$command $pattern"
        }
      }
    }
    return [::sta::unchecked_$command {*}$args]
  }
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------

# Port buffers are added just before global placement, so connect again.
global_connect

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        utl::warn FLW 932 "Supply pin [$inst getName]/[[$iterm getMTerm] getName] has no net."
      }
    }
  }
}
if {$open_supplies} {
  ::place_checks::fail "$open_supplies supply pins have no net."
}

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
      ::place_checks::fail "Supply net [$net getName] fails check_power_grid: $message"
    }
  }
}

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    ::place_checks::fail "Macro $name is not fixed ([$inst getPlacementStatus])."
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    ::place_checks::fail "Macro $name lies outside the core."
  }
  if {[$inst getHalo] eq "NULL"} {
    ::place_checks::fail "Macro $name has no halo."
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin] &&
        [$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
      ::place_checks::fail "Macro $name overlaps row [$row getName]."
      break
    }
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] &&
        [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      ::place_checks::fail "Macro $name overlaps [$other getName]."
    }
  }
}

# --------------------------------------------------------------------------
# Timing setup
# --------------------------------------------------------------------------

set setup_report [file join $::env(REPORTS_DIR) 3_check_setup.rpt]
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
  -generated_clocks > $setup_report
set stream [open $setup_report]
set setup_text [string trim [read $stream]]
close $stream

# Unused spare flops have their clock tied off, so check_setup lists them
# as unclocked. A warning that lists spare flop clock pins alone is counted
# apart. Any other pin in it, or any other warning, still fails.
set kept_sections {}
set spare_pins 0
foreach section [regexp -all -inline {Warning:[^\n]*(?:\n(?!Warning:)[^\n]*)*} $setup_text] {
  set pins [lrange [split [string trim $section] "\n"] 1 end]
  set spares_only [expr {[llength $pins] > 0}]
  foreach pin $pins {
    if {![regexp {^\s*spare_c\d+_r\d+_sdf\w+/CLK\s*$} $pin]} {
      set spares_only 0
    }
  }
  if {$spares_only && [string match "*unclocked register/latch pins*" $section]} {
    incr spare_pins [llength $pins]
  } else {
    lappend kept_sections $section
  }
}
if {$spare_pins} {
  utl::info FLW 934 "check_setup: $spare_pins unclocked pins are the clocks of unused spare flops."
}
if {$setup_text ne "" && ![llength [regexp -all -inline {Warning:} $setup_text]]} {
  lappend kept_sections $setup_text
}
set setup_text [string trim [join $kept_sections "\n"]]
if {$setup_text ne ""} {
  puts $setup_text
  ::place_checks::fail "check_setup reports problems, see $setup_report."
}

# Read each SDC again with queries that record every pattern that matches
# nothing. This runs last, since it leaves the last file's constraints behind.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename ::sta::$command ::sta::unchecked_$command
  proc ::sta::$command {args} "::place_checks::checked $command {*}\$args"
  if {[info commands ::$command] ne ""} {
    rename ::$command {}
  }
  proc ::$command {args} "::place_checks::checked $command {*}\$args"
}
foreach sdc $::env(CHECK_SDC_FILES) {
  set ::place_checks::misses {}
  read_sdc $sdc
  foreach miss $::place_checks::misses {
    ::place_checks::fail "[file tail $sdc]: $miss matches nothing."
  }
}

if {[llength $::place_checks::failures]} {
  utl::error FLW 930 "Placement checks failed: [llength $::place_checks::failures] findings."
}
utl::info FLW 933 "Placement checks passed: supplies, [llength $macros] macros, timing setup and [llength $::env(CHECK_SDC_FILES)] SDC files."
