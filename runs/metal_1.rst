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

The rows name the logic that each unit's islands serve. One gate crosses
over: the OR2 that ends read data bit 2 is ``spare_merger_1_or2``, a cell
of the merger's island 1, which the script chose for it (section 4).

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
are listed in the following table, in ps. They come from ``make
metal-paths``, which reads the router's extraction of the layout
(``6_final.spef``) and the functional constraints with their 5% derates,
as sign-off does. An earlier version of this record said the figures were
taken without the sign-off derates, which was wrong (section 6).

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
read data bit 2 is the closest. Its existing read multiplexer now reaches
the register through the OR2 of the merger's island 1
(``spare_merger_1_or2``), which stands about 44 um south of the register,
so the path crosses that distance twice. The ``STATUS`` term enters the
other input of the OR2 and keeps 635 ps of slack on the sign-off
parasitics (section 6).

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

6 Reconciliation with the sign-off figure
=========================================

The +37.7 ps of section 4 and the +51.1 ps of section 5 are the same path
in the same mode and corner. The sign-off run of ``txr_top-metal`` names as
its worst setup path in the functional mode at SS the read of
``inspect_state[2]`` from ``g_slice[0].u_slice``, launched by core_clk,
into ``u_csr.rdata_q[2]``, captured by csr_clk one core_clk cycle later.
Its slack check (``build/signoff/txr_top-metal/report.json``) gives the
following line.

.. code-block:: text

   setup/func/SS: 0.051093 ns (at least 0), g_slice[0].u_slice/inspect_state[2] to u_csr.rdata_q[2]$_DFFE_PP_/D

``make metal-paths`` runs ``flow/endpoint_slack.tcl`` in the router with
``constraints/txr_top.func.sdc``, the same file that sign-off reads in the
functional mode. That file sets the early and late derates of 0.95 and 1.05
on cell and net delays, so both figures carry the derates and the 30 ps
setup uncertainty. The two figures differ in their parasitics only. The
script reads ``6_final.spef``, which the router's extraction writes in the
flow's final report stage. Sign-off extracts the exported layout again
with the same rules file and reads its ``parasitics/SS.spef``.

``make metal-paths`` was not run again, because it depends on ``make
metal-top``, which can rebuild the metal layout, and it writes into the
flow's report folder. Instead, the script was run by hand for the metal
variant with the command of ``make metal-paths``, with the endpoint
pattern ``u_csr.rdata_q?2??_DFF*`` and with its report, log and object
folders in ``build/metal_recon``. The same path was then timed in plain
``sta`` sessions on the routed metal top by
``build/metal_recon/recon.tcl``, whose commands are given below with the
file names written out. The constraints without derates are a copy of the
functional constraints in ``build/metal_recon`` with the four
``set_timing_derate`` lines removed.

.. code-block:: text

   sta -no_splash -no_init -threads 2 -exit recon.tcl

   # recon.tcl
   read_liberty ...   ;# the 17 SS libraries of build/signoff/txr_top-metal/timing/func/SS/sta.tcl
   read_verilog build/signoff/txr_top-metal/layout/final.v
   link_design txr_top
   read_spef build/signoff/txr_top-metal/parasitics/SS.spef
   # or: read_spef build/flow/txr_top/results/asap7/txr_top/metal/6_final.spef
   set ::clock_tree_built 1
   read_sdc constraints/txr_top.func.sdc
   report_checks -path_delay max -to {u_csr.rdata_q\[2\]$_DFFE_PP_/D} -format full_clock_expanded
   report_worst_slack -max

The variable ``::clock_tree_built`` is set so that the port budgets of the
constraints propagate the clocks, as in sign-off. The results are listed in
the following table. Every run times the functional mode at SS. The
``sta`` runs and the sign-off run name the same worst path, from
``g_slice[0].u_slice`` to ``u_csr.rdata_q[2]``, and the script gives the
worst slack at that endpoint.

================================ ======== ==================== ======= ========
Run                              Timer    Parasitics           Derates Slack ps
================================ ======== ==================== ======= ========
``make metal-paths`` (section 4) router   flow ``6_final``     5%      37.7
``endpoint_slack.tcl`` by hand   router   flow ``6_final``     5%      37.7
``endpoint_slack.tcl`` by hand   router   flow ``6_final``     none    111.3
``sta``                          ``sta``  flow ``6_final``     5%      37.9
``sta``                          ``sta``  sign-off ``SS``      5%      51.1
``sta``                          ``sta``  sign-off ``SS``      none    124.3
sign-off, ``txr_top-metal``      sign-off sign-off ``SS``      5%      51.1
``sta``, ``txr_top-eco-metal``   ``sta``  sign-off ``SS``      5%      51.1
================================ ======== ==================== ======= ========

The two ``sta`` runs with the derates are split along the path in the
following table, in ps. The flow's extraction loads the nets after the
slice output more heavily (``_13745_/Y`` 7.00 fF against 6.52 fF,
``rebuffer2667/Y`` 11.38 fF against 10.46 fF) and the clock trunk less
(``clock_trunk_0/Y`` 13.88 fF against 15.85 fF). The data therefore
arrives 4.6 ps later and is required 8.6 ps earlier, 13.2 ps in all.
Arrival and required times count from the core_clk edge at 0 ps, so they
hold the launch edge at 1000 ps and the capture edge at 2000 ps.

======================================= ============= =========
Part of the path                        Sign-off SPEF Flow SPEF
======================================= ============= =========
core_clk to ``g_slice[0].u_slice/clk``  293.85        283.75
Slice clock to ``rdata_q[2]/D``         1059.13       1073.80
Data arrival                            2352.98       2357.55
csr_clk to ``rdata_q[2]/CLK``           438.22        430.57
Clock reconvergence pessimism           20.04         19.55
Library setup time                      24.19         24.67
Data required                           2404.07       2395.45
Slack                                   51.09         37.90
======================================= ============= =========

The remaining 0.2 ps between the router's timer and ``sta`` on the flow's
parasitics was not traced further. It does not come from the libraries,
since ``sta`` gives 37.90 ps with the stock sequential libraries that the
flow reads as well as with the sign-off run's copies. The ``STATUS`` term
of read data bit 2, timed through the B input of ``spare_merger_1_or2`` on
the sign-off parasitics, starts at ``u_reset_control.block_reset_q`` and
has 635.0 ps of slack.

The ``txr_top-eco-metal`` revision has the same netlist and sign-off
parasitics as the metal top (its ``SS.spef`` differs in the date line
only) and reads the ECO slice's slow view. Its sign-off run names the same
path at +51.1 ps, which ``sta`` reproduces with that run's own files, so
the statement of section 5 holds. Section 4 quotes no figures of its own
for this revision.

The hold figures at FF of section 4 and the other endpoints of its table
were not timed again. The logs and reports of this section are kept in
``build/metal_recon`` and are not committed.
