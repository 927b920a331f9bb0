# ============================================================================
# scan_swap.tcl  Swap plain flops for scan flops after the floorplan
# ============================================================================

# Every DFFHQNxN becomes the SDFHxN of the same strength and threshold, with
# the same instance name so that registers still pair with the RTL. SE joins
# scan_en, and SI stays open until the chains are stitched after the first
# global placement. The first stage of each reset synchronizer stays a plain
# flop, because a scan mux ahead of it would add a second path into the
# metastable stage.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(L|R|SL)$} $master_name -> strength flavour]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {(^|\.)stage1_q(\[|\$|$)} $name]} {
    lappend kept $name
    continue
  }
  set scan_master [$db findMaster SDFHx${strength}_ASAP7_75t_${flavour}]
  if {$scan_master eq "NULL"} {
    error "scan swap: no scan twin SDFHx${strength}_ASAP7_75t_${flavour} for $name"
  }

  set nets {}
  foreach term {CLK D QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $term] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan swap: $swapped flops now SDFH, [llength $kept] synchronizer first stages kept plain"
foreach name $kept {
  puts "scan swap: kept plain $name"
}
