# ============================================================================
# synth.tcl  gatesyn synthesis of one level at the slow corner
# ============================================================================
# gatesyn tools/synth.tcl TOP OUT_DIR SDC SOURCE_LIST [BLACKBOX [BLACKBOX_LIB]]

lassign $argv top out_dir sdc_file source_list blackbox blackbox_lib
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out_dir $out_dir/reports

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The first library sets the time unit (ps), so the macro, whose view is in
# ns, comes last. Every threshold flavour is offered.
set threshold_tags {L R SL}
foreach tag $threshold_tags {
  set flavour [dict get {L LVT R RVT SL SLVT} $tag]
  read_liberty \
    $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
if {$blackbox_lib ne "" && [file exists $blackbox_lib]} {
  read_liberty $blackbox_lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag $threshold_tags {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
flow_source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Flops without a scan twin are barred, so that every register can later be
# swapped for SDFH. Scan flops and clock gates are never inferred: the swap
# and the RTL's own gate wrappers place them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
set sources {}
set list_channel [open $source_list r]
foreach line [split [read $list_channel] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} { lappend sources $line }
}
close $list_channel
if {$blackbox ne ""} {
  read_rtl -top $top -blackbox $blackbox {*}$sources
} else {
  read_rtl -top $top {*}$sources
}

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
# With SYNTH_KEEP_PATHS=1, logic is optimised across module borders but every
# cell keeps the path of its module, so that layout scripts can find a
# cluster such as the pick loop by name. Constraints then name inner pins
# with a / behind each kept module, so a level whose constraints name inner
# pins is built flat.
if {[info exists ::env(SYNTH_KEEP_PATHS)] && $::env(SYNTH_KEEP_PATHS)} {
  set_keep_hierarchy -all -across
}

# The ECO provision registers reset to zero and are never set. They must
# survive as flops, so constant and equal registers are kept.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

# ----------------------------------------------------------------------------
# Constraints and build
# ----------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff $sdc_file
synthesize -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_netlist -flat -paths $out_dir/$top.v
write_register_record -flat $out_dir/$top.registers.tsv
report_results              > $out_dir/reports/results.txt
report_cell_usage -flat     > $out_dir/reports/cell_usage.txt
report_estimate -path_count 4 > $out_dir/reports/estimate.txt
report_checks -path_count 20 > $out_dir/reports/checks.txt
report_memories             > $out_dir/reports/memories.txt
report_self_check           > $out_dir/reports/self_check.txt

# Threshold mix, against the limit of 32% SLVT cells
set counts [dict create L 0 R 0 SL 0 other 0]
set total 0
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> tag]} { set tag other }
  dict incr counts $tag
  incr total
}
set vt_channel [open $out_dir/reports/threshold.txt w]
puts $vt_channel [format "%-8s %8s %7s" flavour cells share]
dict for {tag count} $counts {
  puts $vt_channel [format "%-8s %8d %6.1f%%" $tag $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $vt_channel [format "%-8s %8d" total $total]
close $vt_channel
