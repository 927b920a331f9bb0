# ============================================================================
# top_metal.tcl  Credit error change wired from spare cells of the top
# ============================================================================

# The metal revision drops a refetch credit that finds its counter full,
# keeps the event in STATUS[2] and reads ID 0x5458_5202. Its logic is wired
# from spare island cells, so every cell of the base top keeps its place and
# size. Every flop of the top has QN only, and a register's value r is read
# as ~r from its QN net.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START_DATABASE) $::env(ECO_START_SDC)
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]

proc only_one {what items} {
  if {[llength $items] != 1} {
    error "top_metal: [llength $items] $what found, one expected"
  }
  return [lindex $items 0]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc microns {value} { expr {double($value) / [[ord::get_db_block] getDefUnits]} }

# Table text, one row a line
proc rows {text columns} {
  set fields {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != $columns} { error "top_metal: row without $columns fields: $line" }
    lappend fields {*}$line
  }
  return $fields
}

# ============================================================================
# Registers
# ============================================================================
# Database names are escaped and end in the mapped cell's suffix, such as
# u_csr.rdata_q\[2\]$_DFFE_PP_, so they are matched unescaped.
set flop_names {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend flop_names [string map {\\ {}} [$inst getName]] $inst
  }
}

proc register {name} {
  set pattern "^[string map {. \\. \[ \\\[ \] \\\]} $name]\\\$_"
  set found {}
  foreach {plain inst} $::flop_names {
    if {[regexp $pattern $plain]} { lappend found $inst }
  }
  return [only_one "registers $name" $found]
}

# Values read, as the net on a register pin. The D nets of rdata_q carry
# the base revision's next read data. core_reset_q holds one copy of the
# core reset a group, and in the base netlist bit 2 resets the merger's
# channels and bit 3 the STATUS flags.
set reads {
  # signal          pin register
  ch0_port_n        QN  u_merger.g_channel[0].credit_port_q
  ch0_count_n0      QN  u_merger.g_channel[0].credit_q[0]
  ch0_count_n1      QN  u_merger.g_channel[0].credit_q[1]
  ch0_count_n2      QN  u_merger.g_channel[0].credit_q[2]
  ch0_count_n3      QN  u_merger.g_channel[0].credit_q[3]
  ch1_port_n        QN  u_merger.g_channel[1].credit_port_q
  ch1_count_n0      QN  u_merger.g_channel[1].credit_q[0]
  ch1_count_n1      QN  u_merger.g_channel[1].credit_q[1]
  ch1_count_n2      QN  u_merger.g_channel[1].credit_q[2]
  ch1_count_n3      QN  u_merger.g_channel[1].credit_q[3]
  merger_reset_n    QN  u_reset_control.core_reset_q[2]
  counter_reset_n   QN  u_reset_control.core_reset_q[3]
  command_window    QN  u_clock_divider.div_q
  block_reset_n     QN  u_reset_control.block_reset_q
  write_held_n      QN  u_csr.write_address_held_q
  data_held_n       QN  u_csr.write_data_held_q
  bvalid_n          QN  u_csr.bvalid_q
  data_n2           QN  u_csr.write_data_q[2]
  write_address_n0  QN  u_csr.write_address_q[0]
  write_address_n1  QN  u_csr.write_address_q[1]
  write_address_n2  QN  u_csr.write_address_q[2]
  write_address_n3  QN  u_csr.write_address_q[3]
  write_address_n4  QN  u_csr.write_address_q[4]
  write_address_n5  QN  u_csr.write_address_q[5]
  write_address_n6  QN  u_csr.write_address_q[6]
  write_address_n7  QN  u_csr.write_address_q[7]
  write_address_n8  QN  u_csr.write_address_q[8]
  write_address_n9  QN  u_csr.write_address_q[9]
  write_address_n10 QN  u_csr.write_address_q[10]
  write_address_n11 QN  u_csr.write_address_q[11]
  read_held_n       QN  u_csr.read_address_held_q
  rvalid_n          QN  u_csr.rvalid_q
  read_address_n0   QN  u_csr.read_address_q[0]
  read_address_n1   QN  u_csr.read_address_q[1]
  read_address_n2   QN  u_csr.read_address_q[2]
  read_address_n3   QN  u_csr.read_address_q[3]
  read_address_n4   QN  u_csr.read_address_q[4]
  read_address_n5   QN  u_csr.read_address_q[5]
  read_address_n6   QN  u_csr.read_address_q[6]
  read_address_n7   QN  u_csr.read_address_q[7]
  read_address_n8   QN  u_csr.read_address_q[8]
  read_address_n9   QN  u_csr.read_address_q[9]
  read_address_n10  QN  u_csr.read_address_q[10]
  read_address_n11  QN  u_csr.read_address_q[11]
  rdata_old0        D   u_csr.rdata_q[0]
  rdata_old1        D   u_csr.rdata_q[1]
  rdata_old2        D   u_csr.rdata_q[2]
}

# New registers, each on the spare flop of its unit nearest its neighbours
set new_registers {
  # register                 unit    signal          beside
  u_merger.credit_error_q    merger  merger_error_n  {u_merger.g_channel[0].credit_port_q u_merger.g_channel[1].credit_port_q}
  u_csr.status_clear_q[2]    csr     clear2_n        {u_csr.status_clear_q[1]}
  u_counters.credit_error_q  status  credit_flag_n   {u_counters.unmapped_q}
}

# ============================================================================
# Gates
# ============================================================================
# One spare gate a row. An output D:REGISTER drives that register's D pin,
# and loads:REGISTER takes every load of its QN net but the chain's SI pin.
# Rows are listed with each new net read only by rows above its driver.
set gates {
  # role             type   inputs                                                 output

  # Channel counts, a credit counted only below full
  ch0_counted        or2    {ch0_port_n ch0_full}                                  loads:u_merger.g_channel[0].credit_port_q
  ch1_counted        or2    {ch1_port_n ch1_full}                                  loads:u_merger.g_channel[1].credit_port_q

  # Surplus credit on either channel
  merger_error       and2   {merger_reset_n surplus}                               D:u_merger.credit_error_q
  surplus            oai22  {ch0_port_n ch0_full_n ch1_port_n ch1_full_n}          surplus

  # Full count, 4'b1000
  ch0_full_n         inv    {ch0_full}                                             ch0_full_n
  ch0_full           and2   {ch0_eight_low ch0_count_n2}                           ch0_full
  ch0_top_bit        nor2   {ch0_low_set ch0_count_n3}                             ch0_eight_low
  ch0_low_bits       nand2  {ch0_count_n0 ch0_count_n1}                            ch0_low_set
  ch1_full_n         inv    {ch1_full}                                             ch1_full_n
  ch1_full           and2   {ch1_eight_low ch1_count_n2}                           ch1_full
  ch1_top_bit        nor2   {ch1_low_set ch1_count_n3}                             ch1_eight_low
  ch1_low_bits       nand2  {ch1_count_n0 ch1_count_n1}                            ch1_low_set

  # Read data, ID bits 1:0 as 2'b10 and STATUS bit 2. The block reset and
  # the core-domain flag join beside the read data registers, since their
  # paths into csr_clk have one core_clk cycle. The reset passes a buffer
  # and an inverter there, for hold: with a single gate it reached the read
  # data 9 ps early at FF.
  rdata_bit2         or2    {rdata_old2 read_status_kept}                          D:u_csr.rdata_q[2]
  rdata_bit0         and2   {rdata_old0 read_id_n}                                 D:u_csr.rdata_q[0]
  rdata_bit1         or2    {rdata_old1 read_id_kept}                              D:u_csr.rdata_q[1]
  read_status_keep   and2   {read_status read_flag_kept}                           read_status_kept
  read_id_keep       nor2   {read_id_n block_reset}                                read_id_kept
  read_flag          nor2   {credit_flag_n block_reset}                            read_flag_kept
  block_reset        inv    {block_reset_late}                                     block_reset
  block_reset_delay  buf    {block_reset_n}                                        block_reset_late
  read_status        and2   {read_go read_address_3}                               read_status
  read_address_bit3  inv    {read_address_n3}                                      read_address_3
  read_id_n          inv    {read_id}                                              read_id_n
  read_id            and2   {read_go read_address_n3}                              read_id

  # STATUS[2] flag, cleared in the command window
  flag_reset         and2   {counter_reset_n flag_next}                            D:u_counters.credit_error_q
  flag_next          nand2  {merger_error_n flag_kept_n}                           flag_next
  flag_kept          or2    {credit_flag_n clear2_window}                          flag_kept_n
  clear2_window      nor2   {clear2_n divider}                                     clear2_window
  divider            inv    {command_window}                                       divider

  # Read firing at 0x000 or 0x008. The read-held flag's register can stand
  # in the spine, 100 um from the AXI4-Lite islands, where its flop's weak
  # output broke the slew limit, so it passes a spare buffer beside the
  # register.
  read_go            nor2   {read_address_miss read_wait}                          read_go
  read_wait          or2    {read_high_miss read_blocked}                          read_wait
  read_ready         inv    {rvalid_n}                                             read_blocked
  read_high          or2    {read_set911 read_held}                                read_high_miss
  read_held_buffer   buf    {read_held_n}                                          read_held
  read_bits911       nand2  {read_zero910 read_address_n11}                        read_set911
  read_bits910       and2   {read_address_n9 read_address_n10}                     read_zero910
  read_address       nand2  {read_low_zero read_mid_zero}                          read_address_miss
  read_low           nor2   {read_set01 read_set24}                                read_low_zero
  read_mid           nor2   {read_set56 read_set78}                                read_mid_zero
  read_bits01        nand2  {read_address_n0 read_address_n1}                      read_set01
  read_bits24        nand2  {read_address_n2 read_address_n4}                      read_set24
  read_bits56        nand2  {read_address_n5 read_address_n6}                      read_set56
  read_bits78        nand2  {read_address_n7 read_address_n8}                      read_set78

  # Write of STATUS (0x008) with data bit 2 set
  write_clear2       nor2   {write_address_miss write_go_n}                        D:u_csr.status_clear_q[2]
  write_go           nand2  {write_command write_high_zero}                        write_go_n
  write_command      nor2   {write_bit3_miss write_data_miss}                      write_command
  write_bit3         or2    {write_address_n3 write_held_n}                        write_bit3_miss
  write_bit2         or2    {data_n2 data_held_n}                                  write_data_miss
  write_high         nor2   {write_set911 write_blocked}                           write_high_zero
  write_ready        nand2  {bvalid_n block_reset_n}                               write_blocked
  write_bits911      nand2  {write_zero910 write_address_n11}                      write_set911
  write_bits910      and2   {write_address_n9 write_address_n10}                   write_zero910
  write_address      nand2  {write_low_zero write_mid_zero}                        write_address_miss
  write_low          nor2   {write_set01 write_set24}                              write_low_zero
  write_mid          nor2   {write_set56 write_set78}                              write_mid_zero
  write_bits01       nand2  {write_address_n0 write_address_n1}                    write_set01
  write_bits24       nand2  {write_address_n2 write_address_n4}                    write_set24
  write_bits56       nand2  {write_address_n5 write_address_n6}                    write_set56
  write_bits78       nand2  {write_address_n7 write_address_n8}                    write_set78
}

# Gates come from the islands of the units changed. The miss, completion
# and invalidation islands stay in reserve for the inbound paths.
set gate_units {merger axil csr status}

# Cells serving each type: role, input pins, pins left over and their tie.
# An AOI22 with its B pair tied low is a NAND2, an OAI22 with its B pair
# tied high a NOR2.
set servers {
  nand2  {nand2 {A B} {} {}        aoi22 {A1 A2} {B1 B2} low}
  nor2   {nor2 {A B} {} {}         oai22 {A1 A2} {B1 B2} high}
  and2   {and2 {A B} {} {}}
  or2    {or2 {A B} {} {}}
  inv    {inv0 {A} {} {}           inv1 {A} {} {}}
  buf    {buf {A} {} {}}
  aoi22  {aoi22 {A1 A2 B1 B2} {} {}}
  oai22  {oai22 {A1 A2 B1 B2} {} {}}
}

# ============================================================================
# Lookups
# ============================================================================
set nets [dict create]
set drivers [dict create]
foreach {signal pin name} [rows $reads 3] {
  set inst [register $name]
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "top_metal: no net on $pin of $name" }
  dict set nets $signal $net
  dict set drivers $signal [centre $inst]
}

# Scan chain pins: SI, or a buffer that feeds only the chain
proc on_chain {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} { return 1 }
  set inst [$iterm getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && ![on_chain $load]} { return 0 }
  }
  return 1
}

# Loads of a QN net but the scan chain
proc functional_loads {inst} {
  set loads {}
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![on_chain $iterm]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Free spare cells: gates with an open output, flops with D on tie-low
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([a-z]+)_([0-9]+)_([a-z0-9]+)$} [$inst getName] -> unit number role]} continue
  if {[string match flop* $role]} {
    set d_net [[$inst findITerm D] getNet]
    if {$d_net eq "NULL" || [$d_net getName] ne "spare_${unit}_${number}_low"} continue
  } elseif {$role in {tiehi tielo}} {
    continue
  } elseif {[[$inst findITerm Y] getNet] ne "NULL"} {
    continue
  }
  lappend free [list $inst $unit $number $role [centre $inst]]
}
puts "top_metal: [llength $free] free spare cells"

proc tie_net {unit number level} {
  set net [[ord::get_db_block] findNet spare_${unit}_${number}_${level}]
  if {$net eq "NULL"} { error "top_metal: no tie net spare_${unit}_${number}_${level}" }
  return $net
}

# Nearest free spare of the roles and units to a point, taken
proc take_spare {roles units point what} {
  set best {}
  set best_distance {}
  foreach entry $::free {
    lassign $entry inst unit number role location
    if {$role ni $roles || ($units ne "" && $unit ni $units)} continue
    set length [distance $location $point]
    if {$best eq "" || $length < $best_distance ||
        ($length == $best_distance && [string compare [$inst getName] [[lindex $best 0] getName]] < 0)} {
      set best $entry
      set best_distance $length
    }
  }
  if {$best eq ""} { error "top_metal: no free spare ([join $roles /]) for $what" }
  set ::free [lsearch -all -inline -not -exact $::free $best]
  return $best
}

proc centroid {points what} {
  if {[llength $points] == 0} { error "top_metal: no placed pin to anchor $what" }
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

# ----------------------------------------------------------------------------
# Spare flops
# ----------------------------------------------------------------------------
set sinks [dict create]
set used {}
foreach {name unit signal beside} [rows $new_registers 4] {
  set points [lmap register_name $beside { centre [register $register_name] }]
  lassign [take_spare {flop0 flop1} $unit [centroid $points $name] $name] inst
  dict set nets $signal [[$inst findITerm QN] getNet]
  dict set drivers $signal [centre $inst]
  dict set sinks D:$name [list [$inst findITerm D]]
  lappend used [list $inst $name]
}

# ----------------------------------------------------------------------------
# Gate table checks
# ----------------------------------------------------------------------------
# Register pins that the rows drive, taken before any edit
set gates [rows $gates 4]
foreach {role type inputs output} $gates {
  if {[regexp {^D:(.+)$} $output -> name] && ![dict exists $sinks $output]} {
    dict set sinks $output [list [[register $name] findITerm D]]
  } elseif {[regexp {^loads:(.+)$} $output -> name]} {
    set loads [functional_loads [register $name]]
    if {[llength $loads] == 0} { error "top_metal: no functional load of $name" }
    dict set sinks $output $loads
  }
}

# Inputs read from a register or from a row below, outputs read above
set outputs {}
foreach {role type inputs output} $gates {
  if {![dict exists $servers $type]} { error "top_metal: $role has unknown type $type" }
  if {[llength $inputs] != [llength [lindex [dict get $servers $type] 1]]} {
    error "top_metal: $role has [llength $inputs] inputs for a $type"
  }
  if {![string match *:* $output]} {
    if {$output in $outputs || [dict exists $nets $output]} { error "top_metal: $output is driven twice" }
    lappend outputs $output
  }
}
set read_above {}
set placed {}
foreach {role type inputs output} $gates {
  if {![string match *:* $output]} {
    if {$output ni $read_above} { error "top_metal: $output of $role is read by no row above it" }
    lappend placed $output
  }
  foreach input $inputs {
    if {$input in $placed} {
      error "top_metal: $role reads $input, whose row is above it"
    } elseif {$input in $outputs} {
      lappend read_above $input
    } elseif {![dict exists $nets $input]} {
      error "top_metal: $role reads $input, which nothing drives"
    }
  }
}

# ============================================================================
# Edit
# ============================================================================
global_route -start_incremental

set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}

proc rewire {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# Net of a signal, made at its first load
proc signal_net {signal} {
  if {![dict exists $::nets $signal]} {
    set net [odb::dbNet_create $::block metal_$signal]
    if {$net eq "NULL"} { error "top_metal: net metal_$signal exists already" }
    dict set ::nets $signal $net
  }
  return [dict get $::nets $signal]
}

# Each signal has an anchor: a register read is at its register, and a
# row's output at the centre of its inputs' anchors. A gate that drives
# register pins is placed at their centre, and any other gate at its
# anchor, so the logic stands by the registers it reads and each long wire
# is a gate's output rather than a register's.
set anchors $drivers
foreach row [lreverse [lmap {role type inputs output} $gates { list $inputs $output }]] {
  lassign $row inputs output
  set points [lmap input $inputs { dict get $anchors $input }]
  if {![string match *:* $output]} { dict set anchors $output [centroid $points $output] }
}

set readers [dict create]
foreach {role type inputs output} $gates {
  # Anchor
  if {[dict exists $sinks $output]} {
    set loads [dict get $sinks $output]
    set net [odb::dbNet_create $block metal_$role]
    if {$net eq "NULL"} { error "top_metal: net metal_$role exists already" }
    set points [lmap iterm $loads { centre [$iterm getInst] }]
  } else {
    set points [lmap input $inputs { dict get $anchors $input }]
    set net [signal_net $output]
  }

  set candidates {}
  foreach {cell_role pins spare_pins tie} [dict get $servers $type] {
    lappend candidates $cell_role
  }
  lassign [take_spare $candidates $gate_units [centroid $points $role] $role] inst unit number cell_role
  foreach {server_role pins spare_pins tie} [dict get $servers $type] {
    if {$server_role eq $cell_role} break
  }

  # Spare gates are dont_touch so that no repair takes them. The mark is
  # lifted for the edit only.
  $inst setDoNotTouch 0
  foreach pin $pins input $inputs {
    set iterm [$inst findITerm $pin]
    rewire $iterm [signal_net $input]
    dict lappend readers $input $iterm
  }
  foreach pin $spare_pins {
    rewire [$inst findITerm $pin] [tie_net $unit $number $tie]
  }
  [$inst findITerm Y] connect $net
  touch $net
  $inst setDoNotTouch 1
  if {[dict exists $sinks $output]} {
    foreach iterm $loads {
      rewire $iterm $net
    }
  }
  lappend used [list $inst $role]
}

check_placement -verbose

# ============================================================================
# Report
# ============================================================================
set report [open $::env(REPORTS_DIR)/metal_eco.txt w]
proc say {line} {
  puts $line
  puts $::report $line
}

say [format "%-24s %-20s %-26s %18s" "spare cell" cell "role served" "nearest load (um)"]
foreach entry $used {
  lassign $entry inst role
  set output [expr {[$inst findITerm QN] ne "NULL" ? [$inst findITerm QN] : [$inst findITerm Y]}]
  set nearest {}
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal] || [on_chain $iterm]} continue
    set length [distance [centre $inst] [centre [$iterm getInst]]]
    if {$nearest eq "" || $length < $nearest} { set nearest $length }
  }
  if {$nearest eq ""} { error "top_metal: [$inst getName] drives no load" }
  say [format "%-24s %-20s %-26s %18.2f" [$inst getName] [[$inst getMaster] getName] $role [microns $nearest]]
}

say ""
say "nets rerouted: [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
  say "  $name"
}
close $report

# ============================================================================
# Routing of the touched nets
# ============================================================================
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/metal_route_drc.rpt \
  -droute_end_iter 64 -verbose 1

# ============================================================================
# Results
# ============================================================================
# The flow's final report stage reads these and writes the database, DEF,
# netlist and parasitics of the metal revision.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
