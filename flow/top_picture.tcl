# ============================================================================
# top_picture.tcl  Picture of the routed top from its DEF
# ============================================================================

# Run in OpenROAD with QT_QPA_PLATFORM=offscreen. PICTURE_DEF and
# PICTURE_FILE name the DEF and the PNG, PICTURE_SLICE_LEF the slice's
# abstract.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(PICTURE_SLICE_LEF)

# The supply grid would hide the cells and the signal routes, so the
# picture is drawn from a copy of the DEF without its special nets.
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
save_image -width 1000 $::env(PICTURE_FILE)
