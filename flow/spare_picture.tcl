# ============================================================================
# spare_picture.tcl  Picture of a level with its spare islands marked
# ============================================================================

# Run in OpenROAD with -gui and QT_QPA_PLATFORM=offscreen. PICTURE_DEF and
# PICTURE_FILE name the DEF and the PNG, PICTURE_LEFS the abstracts of its
# blocks, and PICTURE_AREA, if set, the window in um (x0 y0 x1 y1).
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}

# Wires and the supply grid would hide the cells, so the picture is drawn
# from a copy of the DEF without its special nets, and routing is hidden.
set channel [open $::env(PICTURE_DEF) r]
set text [read $channel]
close $channel
regsub {\nSPECIALNETS .*?\nEND SPECIALNETS\n} $text "\n" text
set copy [file rootname $::env(PICTURE_FILE)].def
set channel [open $copy w]
puts -nonewline $channel $text
close $channel
read_def $copy

gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible false

# Spare cells in the first highlight colour
set count [select -type Inst -name spare_* -highlight 0]
if {$count == 0} { error "spare picture: no spare_ instance in $::env(PICTURE_DEF)" }
puts "spare picture: $count spare cells highlighted"

# The window is the die unless PICTURE_AREA names a part of it
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDefUnits]
set area [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
               [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
  set area $::env(PICTURE_AREA)
}
gui::fit
save_image -area $area -width 1000 $::env(PICTURE_FILE)
