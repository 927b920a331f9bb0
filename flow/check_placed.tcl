# ============================================================================
# check_placed.tcl  Constraint, macro and supply checks of a placed level
# ============================================================================

# Fails on a constraint that matches nothing, an endpoint that no constraint
# times, an illegal macro or a supply pin that is not connected. It reads the
# placed database of the level and the constraint file CHECK_SDC, which the
# make target runs once for each mode.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl

set faults {}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------
# Each query of the constraint file is wrapped, so that an empty answer is
# caught whatever message the timer gives for it.
set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query {}
  proc ::$query {args} [format {
    set found [::sta::%1$s {*}$args]
    if {[llength $found] == 0} { lappend ::unmatched [concat %1$s $args] }
    return $found
  } $query]
}
# Ports under a maximum delay are asynchronous inputs: they have no clocked
# budget, and the bound stands in for it.
set ::bounded_ports {}
rename ::set_max_delay ::checked_set_max_delay
proc ::set_max_delay {args} {
  set from [lsearch -exact $args -from]
  if {$from >= 0} {
    foreach object [lindex $args [expr {$from + 1}]] {
      if {[catch {::sta::get_name $object} name] == 0} { lappend ::bounded_ports $name }
    }
  }
  ::checked_set_max_delay {*}$args
}

read_sdc $::env(CHECK_SDC)
foreach query $::unmatched {
  lappend faults "constraint matches nothing: $query"
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints and other gaps
# ----------------------------------------------------------------------------
# check_setup lists each gap under its warning. An input without a delay,
# and an endpoint that only such inputs reach, pass if a maximum delay bounds
# the input.
proc only_bounded_fanin {pin_name} {
  set starts [get_fanin -to [::sta::get_pins $pin_name] -startpoints_only]
  if {![llength $starts]} { return 0 }
  foreach start $starts {
    if {[::sta::get_name $start] ni $::bounded_ports} { return 0 }
  }
  return 1
}

estimate_parasitics -placement
set setup_report $::env(REPORTS_DIR)/check_setup.[file rootname [file tail $::env(CHECK_SDC)]].rpt
check_setup -verbose > $setup_report
set channel [open $setup_report r]
set warning ""
foreach line [split [read $channel] \n] {
  if {[regexp -nocase {^warning:? *(.*)} $line -> text]} {
    set warning $text
    set listed 0
    if {![regexp {missing set_input_delay|unconstrained endpoints} $text]} {
      lappend faults "timing constraints: $text"
    }
    continue
  }
  set item [string trim $line]
  if {$item eq "" || $warning eq ""} continue
  if {[string match "*missing set_input_delay*" $warning]} {
    if {$item ni $::bounded_ports} { lappend faults "input $item has no delay" }
  } elseif {[string match "*unconstrained endpoints*" $warning]} {
    if {![only_bounded_fanin $item]} { lappend faults "endpoint $item is not constrained" }
  }
}
close $channel

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend faults "macro $name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend faults "macro $name has orientation [$inst getOrient]"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macros $name and [$other getName] overlap"
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 20} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supplies > 20} {
  lappend faults "[expr {$open_supplies - 20}] more supply pins are not connected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "power grid $net: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
# At most 40 faults are listed, the count is always given.
foreach fault [lrange $faults 0 39] {
  puts "FAIL: $fault"
}
if {[llength $faults] > 40} {
  puts "FAIL: and [expr {[llength $faults] - 40}] more"
}
if {[llength $faults]} {
  error "[llength $faults] placement check faults with [file tail $::env(CHECK_SDC)]"
}
puts "placement checks passed with [file tail $::env(CHECK_SDC)]: [llength $macros] macros"
