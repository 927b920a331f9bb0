# ============================================================================
# bank_gate_paths.tcl  Paths around the gated ring banks
# ============================================================================

# Design and parasitics: extracted where the database is final, else the
# placement estimate
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(BANK_DATABASE)
if {[info exists ::env(BANK_SPEF)]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$::env(BANK_SPEF)
  }
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {[info exists ::env(LAYER_PARASITICS_FILE)]} { source $::env(LAYER_PARASITICS_FILE) }
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC)

# Worst slack of the paths to or from PINS (DIRECTION -to or -from)
proc worst_slack {direction pins delay corner} {
  set slack ""
  foreach path [find_timing_paths $direction $pins -path_delay $delay -corner $corner \
                  -group_path_count 1000 -endpoint_path_count 1] {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} { set slack $value }
  }
  return $slack
}

proc arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 1 [get_pins $pin]]
  if {![regexp {r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "bank paths: no arrival read at $pin"
  }
  list $early $late
}

# ----------------------------------------------------------------------------
# Per bank
# ----------------------------------------------------------------------------
set report [open $::env(BANK_REPORT) w]
puts $report [format "%-8s %-5s %10s %10s %10s %10s %10s %10s %10s" \
  bank port "gate clk" "pin clk" "pin-gate" "enable" "en->pin" "data out" "pins hold"]
puts $report [format "%-8s %-5s %10s %10s %10s %10s %10s %10s %10s" \
  "" "" "SS late" "SS late" "SS" "setup SS" "setup SS" "setup SS" "hold FF"]
set found 0
foreach bank [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] { get_full_name $cell }]] {
  regexp {u_bank_(\d+)} $bank -> index
  foreach port {read write} clock_pin {rclk wclk} enable_pin {ren_in wen_in} {
    set gate [lindex [lmap cell [get_cells -quiet u_ring_memory.u_${port}_gate_${index}.u_icg] { get_full_name $cell }] 0]
    if {$gate eq ""} { error "bank paths: no $port gate of $bank" }
    lassign [arrival $gate/CLK slow] gate_early gate_late
    lassign [arrival $bank/$clock_pin slow] pin_early pin_late
    set enable [worst_slack -to [get_pins $gate/ENA] max slow]
    set enable_pin [worst_slack -to [get_pins $bank/$enable_pin] max slow]
    if {$port eq "read"} {
      set data [worst_slack -from [get_pins $bank/rdata_out*] max slow]
      set hold [worst_slack -to [get_pins "$bank/raddr_in* $bank/ren_in"] min fast]
    } else {
      set data "-"
      set hold [worst_slack -to [get_pins "$bank/waddr_in* $bank/wdata_in* $bank/wmask_in* $bank/wen_in"] min fast]
    }
    puts $report [format "%-8s %-5s %10.1f %10.1f %10.1f %10.1f %10.1f %10s %10.1f" \
      u_bank_$index $port $gate_late $pin_late [expr {$pin_late - $gate_late}] $enable $enable_pin \
      [expr {$data eq "-" ? "-" : [format %.1f $data]}] $hold]
    incr found
  }
}
# Clock slew at each macro pin
foreach bank [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == fakeregfile_128x64"] { get_full_name $cell }]] {
  foreach clock_pin {rclk wclk} {
    with_output_to_variable text [list report_slews -scenes slow [get_pins $bank/$clock_pin]]
    puts $report "$bank/$clock_pin slew at SS: [string trim $text]"
  }
}
puts $report [format "mean register clock arrival slow %.1f ps, fast %.1f ps" \
  [mean_clock_arrival core_clk slow] [mean_clock_arrival core_clk fast]]
close $report
if {$found != 8} { error "bank paths: $found gated ports found, 8 expected" }
