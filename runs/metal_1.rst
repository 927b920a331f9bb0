===========================================
Run metal-1: Metal-Only Revision of the Top
===========================================

1 Change
========

The metal revision drops a refetch credit that finds its channel's counter
full, records it in the sticky ``STATUS[2]`` and reads ``ID`` 0x5458_5202
(Blencathra-TXR Specification, section 15). The RTL change is
``eco/metal/rtl/txr_credit_error.patch``, applied by ``make metal-sources``
to a copy of ``rtl/`` (and after the hold ECO's patch by ``make
eco-metal-sources``). Synthesis of the patched top (``make
metal-synth-top``) adds exactly three registers, ``u_merger.credit_error_q``,
``u_counters.credit_error_q`` and ``u_csr.status_clear_q[2]``, and changes
the name of no other register; it is the reference of the equivalence
check.

2 Script
========

``flow/top_metal.tcl`` runs as the flow variant ``metal`` on the routed
base top (``make metal-top``). It finds the registers that the change reads
by name, 44 register outputs and the D nets of ``u_csr.rdata_q[2:0]``, and
reads each register's value from its QN net, since the scan flops have no Q.
Its gate table has 58 gates and three flops, each taken from the nearest
free spare of its kind by prefix and distance. A gate that drives register
pins stands at them, and every other gate at the centre of the signals it
reads, so that a long wire is driven by a gate rather than by a register
with other loads. The spare cells used are listed in the following table.

======== ============ =================================================
Unit     Cells used   Serving
======== ============ =================================================
merger   15           both channels' full count and counted credit, the
                      surplus and ``u_merger.credit_error_q``
axil     31           read decode of addresses 0x000 and 0x008, write
                      decode of 0x008 with data bit 2
csr      12           read data bits 0 to 2, the block reset's join and
                      ``u_csr.status_clear_q[2]``
status   3            ``STATUS[2]`` with its clear in the command window
                      and ``u_counters.credit_error_q``
======== ============ =================================================

A spare gate input that the logic does not read stays on its island's tie
net, and an AOI22 or OAI22 with one pair tied serves as a NAND2 or NOR2.
The three flops keep their clocks and chain links and only change D and
their QN loads. The touched nets (136 by the script's count) are rerouted
from the incremental global route, and the detailed router left no
violation. The stage takes under half a minute on 8 cores, and the flow's
final stages then write the database, DEF, netlist, parasitics and GDS.
``make eco-metal-top`` merges the metal top with the ECO slice's GDS.

3 First attempt
===============

On the first layout with spare islands (12 at the top) the metal top broke
the slew limit on 76 pins, worst ``spare_merger_0_or2/A`` at 548 ps against
320 ps, and the QN nets of the write address registers at 430 to 536 ps.
The decodes need 14 gates of the NAND2 kind at the AXI4-Lite registers on
the north edge, and the CSR block's four islands held eight, so the script
took gates from the merger's island in the south channel, 150 um away. The
merger's islands also stood by the refetch output registers rather than by
its credit counters. The islands were designed again (runs/spare_cells_1.rst,
section 6): eight for the AXI4-Lite slave, three for the read data, three
by the credit counters. The next trial then missed setup by 72 ps from the
block reset into ``u_csr.rdata_q[2]``, a core_clk to csr_clk path of one
cycle that ran to the north edge and back, and after the reset was joined
beside the read data it missed hold by 9 ps there. The reset now passes a
spare buffer and an inverter beside the read data, and both margins are
met.

4 Results
=========

The sign-off command's frozen comparison against the routed base top gave
the following figures, the same in both metal configurations.

================ ======
Figure           Value
================ ======
cells_added      0
cells_removed    0
cells_moved      0
cells_resized    0
nets_rerouted    142
================ ======

``base_layers``, ``clock_tree``, ``ports``, ``pins``, ``pin_order`` and
``outline`` are unchanged. ``equiv`` proved the metal netlist equal to the
synthesized patched RTL, with the spare flops matched to the three new
registers despite their names, and ``rtl`` proved it against the patched
RTL. The project's own proof (``make equiv-top-metal-routed``) gave
EQUIVALENT against the patched RTL and, on purpose, NOT-EQUIVALENT against
the base RTL (``make equiv-top-metal-fail``).

The worst setup slack at SS and hold slack at FF at the changed registers
are listed in the following table, in ps, from ``make metal-paths`` (the
flow's extracted parasitics, without the sign-off derates).

================================== ======= ======= ======== ========
Endpoint (D pin)                   Base SS Base FF Metal SS Metal FF
================================== ======= ======= ======== ========
credit_q[3], channel 0             316.8   68.8    313.6    73.3
credit_q[3], channel 1             273.0   70.3    266.2    75.6
credit_nonzero_q, channel 0        287.3   72.7    284.1    77.3
credit_nonzero_q, channel 1        245.1   78.2    238.4    84.9
u_csr.rdata_q[0]                   259.8   44.6    223.7    59.8
u_csr.rdata_q[1]                   218.3   46.6    187.0    37.0
u_csr.rdata_q[2]                   137.3   95.6    37.7     79.6
u_csr.status_clear_q[0]            607.5   80.3    595.1    85.1
u_merger.credit_error_q (spare)    none    none    625.0    51.7
u_counters.credit_error_q (spare)  none    none    527.1    54.5
u_csr.status_clear_q[2] (spare)    none    none    562.5    87.4
================================== ======= ======= ======== ========

The credit counters, the 1 GHz loop of the change, lose at most 7 ps. The
read data bit 2 is the closest, since its ``STATUS`` term comes from the
north edge.

5 Sign-off
==========

``SIGNOFF PASS txr_top-metal: 30 passed; not applicable: antenna, rebuilt,
faults, record``, with setup +51.1 ps at SS and hold +24.5 ps at FF, drop
1.61% on VDD and 1.57% on VSS, power 318.0 mW, and the refetch rate and
latency of the base (2,000 per 1,000 cycles, 12 cycles).

``SIGNOFF PASS txr_top-eco-metal: 30 passed; not applicable: antenna,
rebuilt, faults, record``, on the same top with the ECO slices' GDS and
views, with the same slack and drop, power 317.3 mW, and no grant held in
the top workload (as in the ECO revision).

The own checks of both metal revisions pass on their netlists and sign-off
runs: flat timing (+50.7 ps setup, +9.6 ps hold at FF, core_clk insertion
506.8 ps, skew 54.3 ps, csr_clk 512.3 ps), the summed drop (1.94%), scan
shift through all 12 chains, the four-state reset check, the SLVT share and,
for the metal top, the own proof against the patched RTL.

Before the final islands, a trial of this configuration on the first spare
layout (``--only``, killed before it ended) showed the slew failures of
section 3 and no others in the checks that had finished.
