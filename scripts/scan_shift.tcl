# ============================================================================
# scan_shift.tcl  Verilog netlist of a stitched layout database
# ============================================================================

# Physical-only cells (taps, fill) are written too. The simulation takes
# them from the kit's empty models.
read_db $::env(NETLIST_DATABASE)
write_verilog $::env(NETLIST_OUTPUT)
