=================================
Blencathra-TXR Integration Notes
=================================

1 Design
========

Blencathra-TXR is integrated as one hardened block, ``txr_top``, of 449.712
by 205.200 um in ASAP7. It contains eight copies of the hardened slice
``txr_slice`` (101.628 by 85.590 um), placed in two rows of four around the
spine, and runs from one clock, ``core_clk``, at 1.0 GHz. Its ports and
registers are described in the Blencathra-TXR Interface, and its timing
inside in the Blencathra-TXR Specification.

The block exists in two revisions. The base revision is laid out at both
levels, each with a whole sign-off run (section 13). The ECO revision
changes only the slice, in which the hold enable's input is driven from the
reset by one added inverter on fill sites of the routed base slice, with
the touched nets routed again. The top of the ECO revision is the base top,
frozen in netlist, placement and wiring, with the ECO slice's GDS merged in
its place. Pins, outline and abstract are the same in both revisions.

Release 1.1 adds islands of spare cells to both levels (section 10) and a
metal revision of the top, made by rewiring the top's spare cells (section
11). The metal revision is delivered with the base slices as
``txr_top-metal`` and with the ECO slices as ``txr_top-eco-metal``.

Release 1.3 adds the 1.1 GHz speed grade ``g11`` of the base revision: the
same RTL, pins, outlines and abstract, laid out again at both levels with
``core_clk`` at 909 ps (``txr_slice_g11`` and ``txr_top_g11``). Its port
budgets keep their share of the shorter cycle (section 6), and its hand-off
files are the revision ``g11`` of ``make handoff``. The grade has no ECO or
metal revision.

Release 1.4 adds revision ``b`` of both levels at 1.0 GHz (``txr_slice-b``
and ``txr_top-b``, section 12). It has the metal revision's function with
``ID`` 0x5458_5203, gates the ring macros' clocks and stitches the scan
chains on the built clock tree. Its pins, outlines and abstract are those of
the base, and its hand-off files are the revision ``b`` of ``make
handoff``.

2 Hand-off files
================

``make handoff`` writes the files of each revision into
``build/handoff/base/``, ``build/handoff/eco/``, ``build/handoff/metal/``
(the metal top with the base slices), ``build/handoff/eco-metal/`` (the
metal top with the ECO slices), ``build/handoff/g11/`` and
``build/handoff/b/``, together with a
``manifest.txt`` that gives the sha256 of every file, its source and the
sign-off run that made each netlist and parasitics file. A revision is
written only when the whole sign-off run of each of its levels exists, each
level's GDS is the one that its run read, and the slice views are the ones
that the top's run read.

The files of one revision are listed in the following table.

===================================== ================================================================
File                                  Use
===================================== ================================================================
``gds/txr_top.gds``                   chip assembly, with the eight slices merged
``gds/txr_slice.gds``                 the slice alone
``lef/txr_top.lef``                   chip floorplan and routing, with pins, supply straps and
                                      obstructions
``lef/txr_slice.lef``                 flat analysis of the top with the slice as a block
``lib/txr_top_<corner>.lib``          chip timing with the block as a black box, at ``slow`` (SS),
                                      ``typical`` (TT) and ``fast`` (FF)
``lib/txr_slice_<corner>.lib``        timing of the top's netlist with the slices as blocks
``netlist/<level>.v``                 netlist of each level, from its sign-off run
``spef/<level>.<corner>.spef``        parasitics of each level at SS, TT and FF, from its sign-off run
``sdc/<level>.<mode>.<corner>.sdc``   constraints of each level in each mode and at each corner
                                      (section 2.1)
``scan/<level>.chains.txt``           scan chains of each level in shift order, from its routed
                                      netlist (section 9.1)
===================================== ================================================================

Each Liberty view is written by a run of the layout tool with one corner
loaded, because with several loaded the fast view takes the slow
clock-to-output. The views are timed from constraints without the clock
port's driving cell. For flat timing, the top's netlist is linked with the
slice's netlist, and each slice's parasitics are read under the path of its
instance.

The ring macro ``fakeregfile_128x64`` has no layout in the kit. It is an
empty cell in both GDS files, and its timing view is typical only, derated
by 10% either way in every mode.

2.1 Constraints
---------------

A port budget is counted from the mean clock arrival at the level's
registers (section 6). The repository's constraints ask the sign-off
command's helper for that arrival, which exists only on a routed clock
tree. The hand-off constraints hold it as numbers instead. ``make handoff``
repeats the timing step of each level's sign-off run at every mode and
corner, takes the arrival from it, and writes one SDC per mode and corner.
The run must give every endpoint slack of the sign-off step again, or no
file is written.

The files of one level are listed in the following table. Each is read
with the level's netlist and the parasitics of the same corner, and the
top's with the slice view of that corner.

======================================= =========== ========= ========================================
File                                    Mode        Corner    Read with
======================================= =========== ========= ========================================
``sdc/<level>.func.slow.sdc``           ``func``    SS        ``spef/<level>.SS.spef``
``sdc/<level>.func.typical.sdc``        ``func``    TT        ``spef/<level>.TT.spef``
``sdc/<level>.func.fast.sdc``           ``func``    FF        ``spef/<level>.FF.spef``
``sdc/<level>.shift.slow.sdc``          ``shift``   SS        ``spef/<level>.SS.spef``
``sdc/<level>.shift.typical.sdc``       ``shift``   TT        ``spef/<level>.TT.spef``
``sdc/<level>.shift.fast.sdc``          ``shift``   FF        ``spef/<level>.FF.spef``
======================================= =========== ========= ========================================

Every line of the repository's constraints is kept, except its banner and
the helper's lines. Each clock's budget block names the register nearest its mean arrival and that
register's early and late arrival at the corner. An input delay is its
budget with the late arrival added for setup and the early arrival for
hold, and an output delay is its budget with the same arrival taken off.
A plain delay on ``csr_clk`` already counts that clock's source latency
from ``core_clk``, so the delays on ``csr_clk`` leave it out. Each file
ends with ``set_propagated_clock [all_clocks]`` and on-chip-variation
analysis. The files source no other file and call no procedure, so any
SDC reader takes them.

The arrivals belong to the layout of the revision they were written for.
A file must not be used with another revision's netlist, and none of them
serves the Liberty views, which carry the block's port timing themselves.

``make check-handoff-sdc`` reads each hand-off SDC of every revision in a
plain session of OpenSTA with the hand-off netlist, parasitics and slice
view, and fails unless every port's worst setup and hold slack equals that
of the sign-off step within 1 ps. A port that is timed in one session and
not in the other fails, as do a missing file and a line that the timer
does not take. ``make check-handoff-sdc-fail`` shows the check failing on a
file without the setup budget of the miss inputs and on three other bad
inputs, and the generator refusing constraints that do not give the
endpoint slacks of the sign-off step.

The sign-off command times the kit's sequential cells from copies in which
the clock gates' CLK to GCLK arcs carry no ``when`` condition, and the check
reads run-time copies with the same edit, which make writes outside the
repository. With the kit's copies OpenSTA disables that arc
wherever the shift mode holds both enables of a gate at 1. The clock then
stops at the gate, and in the shift mode the ports whose registers lie
behind it come out untimed or with other slacks than at sign-off. A chip
team that times the shift mode in OpenSTA must remove those conditions as
well.

3 Revisions at the ports
========================

Ports, registers, transfers, latencies and rates are the same in both
revisions, as is the order of the refetches of each queue. In the base
revision a slice takes one token at a time from its ready queues in round
robin. In the ECO revision a slice sends the next two tokens of a queue back
to back when they share a ring word, so the refetches of different queues of
one slice leave in pairs (Blencathra-TXR Interface, section 7). A receiver
that relies only on the order within each queue needs no change. The metal
revision adds ``STATUS[2]`` and reads 0x5458_5202 from ``ID`` (section 11).

4 Pins and layers
=================

The pins of ``txr_top`` are listed in the following table, from the
abstract of the hand-off. Positions are in um from the southwest corner.

====== ===================== ======== =================================================
Edge   Position              Layers   Pins
====== ===================== ======== =================================================
west   y = 2.0, 3.0, 4.0     M4       ``core_clk``, ``core_rst_n``, ``csr_rst_n``
west   y = 92.0 to 93.4      M4, M6   ``cpl_``, ``inv_``
south  x = 194.9 to 254.8    M5, M7   ``miss_``, ``refetch0_``, ``refetch1_``
north  x = 184.9 to 264.9    M5, M7   ``axil_``, ``csr_phase``
east   y = 92.0 to 113.2     M4, M6   ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
none   straps over the block M9       ``VDD``, ``VSS``
====== ===================== ======== =================================================

The abstract obstructs M1 to M9 over the whole outline, so the chip reaches
each signal pin at the block's edge on the layer given.

Each supply pin is a set of 2 um M9 straps over the full height of the
block, two of each rail under every bump column of section 8. Their centres
lie at x = 19 and 27 um for ``VDD`` and 44 and 52 um for ``VSS``, repeated
every 50 um, with one ``VSS`` strap at x = 444 um under the column at the
east edge.

Inside the block, every signal pin of a slice lies on its spine edge (south
in the master orientation) on M5, with ``clk`` at the middle of that edge,
inputs west of it and outputs east of it. The slice routes on M1 to M6 and
has horizontal M6 straps as its supply pins. The top feeds them from M7
straps and uses M7 over the slices to reach its north and south pins.

5 Clocks
========

``core_clk`` enters at the southwest corner and must be a 1.0 GHz clock,
or a 1.1 GHz clock for the grade ``g11``.
The block's tree runs as a trunk to the spine centre and then as a balanced
tree to the eight slice clock pins and the spine's registers. ``csr_clk`` is
generated inside the block by a clock gate that passes every other
``core_clk`` edge, and is not a port. An AXI4-Lite master samples and drives
the ``axil_`` ports on the ``core_clk`` edges that end a cycle in which
``csr_phase`` is high.

The measured insertion and skew of the base revision and of the grade are
listed in the following table. The flat figures come from ``make
flat-timing`` on the netlists and parasitics of the whole runs of run
release-1.5. The level figures come from the sign-off runs of run
release-1.3 and count only the registers of their own level; those of the
tops were not taken again on release 1.5's layouts.

===================================== ============ =============== ===============
Figure at SS                          Budget       1.0 GHz         ``g11``
===================================== ============ =============== ===============
``core_clk`` insertion, flat          ≤ 600 ps     523.7 ps        489.0 ps
``csr_clk`` insertion, flat           ≤ 700 ps     519.6 ps        480.6 ps
``core_clk`` skew across both levels  ≤ 100 ps     68.6 ps         56.1 ps
Top registers, latency and skew       about 400 ps 473.5, 58.3 ps  436.6, 27.0 ps
Slice registers, latency and skew     about 200 ps 183.8, 24.3 ps  168.7, 26.4 ps
===================================== ============ =============== ===============

The flat skew is taken over 41,538 registers of both levels.

The ECO revision keeps the clock trees of both levels, and its insertion and
skew have not been measured.

6 Port budgets
==============

Every port is registered directly behind its pin. A budget is the part of
the cycle that lies outside the block, counted from the mean clock arrival
at the block's registers rather than from the ``core_clk`` pin, so the
chip's registers on these paths must be clocked with that arrival. The
minimum outside delay is 0 ps. Every input is driven by
``BUFx2_ASAP7_75t_L``, every output drives 5 fF, the clock uncertainty is
30 ps for setup and 8 ps for hold, and cell and net delays are derated by 5%
either way.

The budgets of the ``func`` mode are listed in the following table for
each grade. At the grade each budget keeps its share of the cycle, rounded
up to the picosecond, and a chip clocked at 1.1 GHz must meet the grade's
column with the grade's views.

============================================= ========== ============= =============
Ports                                         Clock      1.0 GHz       ``g11``
                                                         in, out       in, out
============================================= ========== ============= =============
``miss_valid``, ``miss_data``, ``miss_ready`` core_clk   450, 450 ps   410, 410 ps
``cpl_valid``, ``cpl_tag``                    core_clk   400 ps        364 ps
``inv_valid``, ``inv_queue``, ``inv_ready``   core_clk   400, 400 ps   364, 364 ps
``refetchN_valid``, ``refetchN_data``         core_clk   500 ps out    455 ps out
``refetchN_credit``                           core_clk   450 ps        410 ps
``csr_phase``                                 core_clk   500 ps out    455 ps out
``axil_``                                     csr_clk    900, 900 ps   819, 819 ps
``scan_in``, ``scan_out``                     core_clk   500, 500 ps   500, 500 ps
============================================= ========== ============= =============

``csr_clk`` has a period of 2 ns, and of 1.818 ns at the grade. The scan
ports are checked for hold only in this mode, because ``scan_en`` is 0.
``core_rst_n`` and ``csr_rst_n`` have no clocked budget and no hold check.
The wire from each pin to its synchronizer must stay within one
``core_clk`` cycle. In the ``shift`` mode every port has 2000 ps of the
10 ns period outside the block at either grade. The 1.0 GHz block was
timed only against the 1.0 GHz column, and the grade's block only against
its own.

Inside the block, every slice pin faces a register of the top placed beside
it, and 300 ps of each cycle lie outside the slice in both modes.

7 Reset
=======

``core_rst_n`` and ``csr_rst_n`` are asynchronous and active low. Each
passes a two-stage synchronizer and two pipeline registers, and every
register takes its reset value at a clock edge, so ``core_clk`` must run
while a reset is held, and each reset pin must stay low for at least four
rising edges of ``core_clk`` (Blencathra-TXR Interface, section 6). The
fetcher's refetch receiver must be reset by the same ``core_rst_n``, because the block's refetch credits restart full (8 per
channel).

The release of the core reset is listed in the following table, where e is
the first rising edge of ``core_clk`` at which ``core_rst_n`` is sampled
high (Blencathra-TXR Specification, section 5).

===================== =======================================================
Cycle                 Event
===================== =======================================================
up to e+2             internal core reset asserted, ``miss_ready`` and
                      ``inv_ready`` low, no refetch valid, credits on the
                      pins ignored
e+3                   first cycle without reset, ``miss_ready`` and
                      ``inv_ready`` high
e+5, e+7              ``csr_clk`` edges at the end of the cycle reset the CSR
                      block
e+9                   ``csr_phase`` high, first working ``csr_clk`` edge at
                      the end of the cycle, after which the AXI4-Lite ready
                      outputs are high
e+11                  first ``csr_clk`` edge, at the end of the cycle, at
                      which an AXI4-Lite transfer can complete
===================== =======================================================

``csr_rst_n`` alone resets the CSR registers only. ``csr_clk`` keeps running
and the datapath keeps working. The counters and ``STATUS`` flags are reset
by ``core_rst_n`` only.

8 Power
=======

The supply is 0.7 V. The static IR-drop limit of 3% (21 mV) per rail is
split between the levels, whose drops add, as listed in the following table
(Blencathra-TXR Specification, section 11). The power is that of the
sign-off workload at TT, and the top's figure includes its eight slices,
each counted with its own run's power.

============== ============ ===================== ======================= ===============
Level          Power        Drop limit per rail   Measured drop           Run
============== ============ ===================== ======================= ===============
``txr_slice``  39.1 mW      0.5% (3.5 mV)         VDD 0.33%, VSS 0.28%    release-1.5
``txr_top``    318.1 mW     2.5% (17.5 mV)        VDD 1.61%, VSS 1.57%    release-1.5
both levels                 3% (21 mV)            1.94%                   release-1.5
============== ============ ===================== ======================= ===============

In the ECO revision each slice draws 39.06 mW, since a held grant reads no
macro. Of the top's 318.1 mW, 312.9 mW are the eight slices and 5.2 mW the top's
own logic. Each ring macro counts as 2.5 mW.

The figures assume the bump grid that the chip must provide over the block.
``VDD`` bumps lie on a 50 by 50 um grid starting at (25 um, 25 um) from the
southwest corner, and ``VSS`` bumps on the same grid shifted by 25 um in x.
Each bump is a 16 um square pad on M9 over the straps of section 4, which
gives 36 bumps of each rail.

9 Test
======

The test modes are listed in the following table.

======== ============= =========== ========== ======================================
Mode     ``scan_mode`` ``scan_en`` core_clk   Behaviour
======== ============= =========== ========== ======================================
func     0             0           1.0 GHz    normal operation
shift    1             1           100 MHz    every register shifts on ``core_clk``
======== ============= =========== ========== ======================================

``scan_mode`` holds both internal resets inactive, bypassing the
synchronizers, and holds the ``csr_clk`` gate open. Every clock gate's test
enable is ``scan_en``. Every functional register is a scan flop except the
first stage of each synchronizer, and ASAP7 scan flops have only an inverted
output, so a chain may invert.

Chain k runs from ``scan_in[k]`` through the top's own flops of chain k and
then through slice k's four chains in series to ``scan_out[k]``. Spare
flops sit in the chains like every other flop. The chains are listed in the
following table, from ``make scan-shift`` on the release 1.1 layouts, which
shifted a pattern through every chain. Each slice's chains 0 to 3 hold
1,174, 1,184, 1,187 and 1,173 flops (4, 13, 17 and 2 of them spare), and
its chains 2 and 3 invert. The ECO and metal revisions keep the base's
chains.

========= ============ ================== =========
Chain     Length       Top flops (spare)  Inverts
========= ============ ================== =========
0         5,203        485 (0)            yes
1         5,207        489 (4)            yes
2         5,227        509 (24)           yes
3         5,205        487 (2)            yes
4         5,205        487 (3)            yes
5         5,205        487 (3)            yes
6         5,202        484 (0)            no
7         5,202        484 (0)            no
========= ============ ================== =========

9.1 Chain lists
---------------

Each hand-off folder holds a chain list of each level,
``scan/txr_slice.chains.txt`` and ``scan/txr_top.chains.txt``. They are
traced by ``scripts/scan_chain_list.py`` in the routed netlists
(``6_final.v``) of the revision's results folders, the top's through the
slice's. A list follows every chain from ``scan_in`` to ``scan_out`` and
gives each scan flop in shift order, with the inversion of the value at its
SI input against the value applied at ``scan_in``. Inverters and the QN
output of every flop passed invert the value, and buffers and hold buffers
do not. The top's list does not repeat the slice's flops. Where a top chain
passes through a slice, the list gives the slice pins ``scan_in[j]`` and
``scan_out[j]``, and the slice's list gives the flops between them.

A list begins with comment lines (``#``) that describe the format. The
header lines that follow are listed in the following table.

=========== ================================================================
Line        Content
=========== ================================================================
``level``   module of the level
``source``  routed netlist that was traced
``block``   module and routed netlist of the slice (top only)
``chains``  number of chains
=========== ================================================================

The body has one line for each flop and for each slice pin, in chain order,
and one count line for each chain at the end. Fields are separated by
blanks, and instance names are written without Verilog escapes. The kinds
of line are listed in the following table, with examples from the base
top.

========== ============================================ =========================================================
Line       Fields                                       Example
========== ============================================ =========================================================
Flop       chain, position, instance, inversion         ``0 2 u_merger.g_channel[0].refetch_data_q[1]$_DFFE_PP_ 1``
Slice pin  chain, position, instance, inversion, pin    ``0 486 g_slice[0].u_slice 1 scan_in[0]``
Count      ``count``, chain, flops, own flops,          ``count 0 5203 485 1``
           inversion at ``scan_out``
========== ============================================ =========================================================

Positions count from 1 at ``scan_in``. A ``scan_in`` line gives the
position of the slice's first flop on the top chain, and a ``scan_out``
line that of its last. The inversion is 1 where the value is complemented
and 0 where it is not. A flop at position p of slice chain j therefore sits
at position e + p - 1 of the top chain, where e is the position of the
``scan_in[j]`` line, and its inversion is the exclusive OR of the two
listed inversions. The flops of a count line include those inside the
slices, and its own flops do not.

The lists of the base, ECO, metal and ECO-and-metal revisions, written by
the hand-off's writer from the layouts of run release-1.3 (commit 672c243,
in ``/var/cache/chain-lists/handoff``), give the lengths and inversions of
the table above, and apart from their ``source`` and ``block`` lines they
are the same in all four revisions. The grade's slice list, written from
the same run's grade layout, has 1,173, 1,182, 1,190 and 1,173 flops in
chains 0 to 3, of which chains 0 and 3 invert. Revision ``b`` keeps each
chain's flops and its first and last flop, and orders the flops between
by clock leaf (section 12), so its lists differ from the base's in order
and may differ in inversion.

10 Spare cells
==============

10.1 Islands
------------

Both levels carry islands of spare cells for later metal changes
(Blencathra-TXR Specification, section 14). Every island holds two scan
flops, nine gates (NAND2, NOR2, AND2, OR2, two inverters, a buffer, AOI22
and OAI22) and a high and a low tie cell, all LVT, in 1.62 um2. The islands
of each level are listed in the following table.

======= ========================================================== ======= ===== ========
Level   Units, with islands                                        Islands Cells Area
======= ========================================================== ======= ===== ========
slice   pick cluster 5, queue table 6, read stage 4, output FIFO 3 18      234   29.1 um2
top     merger's credit counters 3, AXI4-Lite slave 8, CSR read    18      234   29.1 um2
        data and commands 3, STATUS flags 1, miss, completion
        and invalidation distribution 1 each
======= ========================================================== ======= ===== ========

With eight slices the block holds 162 islands of 2,106 cells. Each island
is fixed among the cells of its unit, placed before the clock tree. Its
instances are named ``spare_<unit>_<n>_<role>`` and its tie nets
``spare_<unit>_<n>_high`` and ``spare_<unit>_<n>_low``, with the unit keys
and roles of the Specification, section 14.

The spare flops of the CSR block's islands (units ``axil`` and ``csr``) are
clocked by ``csr_clk`` and all others by ``core_clk``, each from an ungated leaf of its clock tree and
never behind a functional clock gate. Every spare flop is in the scan chain
of its region, with SE on ``scan_en`` and D tied low. The spare flops add 36
flops to the chains of each slice and 36 to the top's own flops, and the
chain lengths of section 9 count them.

Every gate input of an island is tied to the island's own tie net and every
gate output is open. A metal change uses a gate by moving its inputs from
the tie net to the new logic and wiring its output. It uses a flop by moving
D from the tie net and adding a load on QN, so the flop keeps its clock and
its place in the scan chain. Such a change touches wires and vias only. The
spare flops have no reset pin, like every register of the block, so a
change builds the reset into their D logic.

10.2 Hold logic of the base slice
---------------------------------

The base slice carries the ECO revision's hold logic disabled
(Blencathra-TXR Specification, sections 4.6 and 13). Its hold enable
register ``u_pick.hold_enable_q`` resets to 0 and is never set, so the logic
that depends on it does no work in the base. Those cells were counted by
``scripts/fanout_cells.py`` on the synthesized slice netlist and on the
routed base slice netlist of release 1.1, with its spare islands, with the areas of the ASAP7 Liberty files, which equal the
LEF cell sizes.

The combinational fan-out of the enable, up to the next registers, is three
cells of 0.34 um2 in both netlists (AND2, NOR2 and AO332). It ends at the
enable's own D, at the D of ``hold_q`` and, in the routed netlist, at the
scan input of the next flop of its chain, and its cells serve the hold
alone. The hold reaches the pick only through ``hold_q``, so the enable was
also held at 0, with ``scan_en`` at 0, and the constant carried through gates
and registers. The counts of both measures are listed in the following
table.

======================================= ========================== ==========================
Cells                                   Synthesized netlist        Routed netlist
======================================= ========================== ==========================
hold enable register                    1, 0.29 um2                1, 0.36 um2
made constant, the fan-out included     14 (3 registers), 1.85 um2 21 (3 registers), 3.06 um2
lose a used input                       134, 19.27 um2             135, 19.42 um2
total                                   149, 21.42 um2 (0.64%)     157, 22.85 um2 (0.57%)
======================================= ========================== ==========================

The registers made constant are ``hold_q``, ``grant_held_q`` and
``read_held_q``, and the other cells of that row are the gates that compute
them and the inverters and buffers that drive their loads. The cells that lose an input
include the 128 gates that form the pick's request vector, one per queue,
which also pass the ready bits and the room flag of the base function. They
are counted whole, although without the hold each would become a smaller
gate rather than vanish, so the totals are an upper bound. The percentages
are of the standard-cell area of each netlist (3,364 and 3,974 um2).

11 Metal revision
=================

The metal revision changes only the top (Blencathra-TXR Specification,
section 15). A refetch credit that finds its channel's count full is
dropped and sets ``STATUS[2]``, and ``ID`` reads 0x5458_5202. The revision is
made on the routed base top by rewiring its spare cells, so pins, outline,
abstract, placement and clock trees are those of the base top. It is
delivered as ``txr_top-metal`` with the base slices and as
``txr_top-eco-metal`` with the ECO revision's slices, which both read the
same ``ID``.

``STATUS[2]`` records that a credit found the count full. It is not overrun
protection for the fetcher. While refetches are outstanding, a surplus
credit cannot be told from a due one and is counted, so the block may send
one refetch more than the fetcher's receive buffer holds. The surplus shows
only when the channel next goes idle, and never if the fetcher drops a
refetch. The fetcher must detect an overflow of its own receive buffer.

A credit returned in the first cycle after the core reset is surplus,
because the block restarts with 8 credits per channel, and it sets
``STATUS[2]``. The outcome of each request that meets a surplus credit is
given in the Blencathra-TXR Interface, section 8.

12 Revision b
=============

Revision ``b`` has the function of the metal revision (section 11) with
``ID`` 0x5458_5203 and without the held grant, whose provision stays in the
slice (Blencathra-TXR Specification, section 17). Pins, outlines, abstract,
port budgets, modes and the test interface are those of the base. It is
delivered as ``txr_slice-b`` and ``txr_top-b``.

Each ring macro's ``rclk`` and ``wclk`` run only in the cycles in which
that port is enabled, each behind a clock gate of its own whose test enable
is ``scan_en``. The gate is clocked with the registers and drives a bank
buffer, so the macro pins are clocked about 95 to 105 ps after the mean
register arrival at SS, inside the slice. Nothing of this shows at the
slice's pins. The slice's power on the workload is about 22.9 mW against
39.1 mW in the base (runs/revision_b.rst).

The scan chains of both levels are stitched again once the clock tree is
built. Each chain keeps its flops, so the lengths of section 9 hold, but
the order differs from the base's. The chain lists of section 9.1 give
revision ``b``'s order and inversion, and a tester's patterns must be
generated from them, not from the base's lists.

13 Not signed off
=================

Every level of the four 1.0 GHz revisions and the grade's slice pass the
sign-off command with ``--record`` and the release bars, and the project's
own checks pass for every revision and for the grade (run release-1.3).
The grade's top ``txr_top_g11`` is not signed off: sign-off's equivalence
check leaves 15 spare flops of its ``csr_clk`` islands undecided. The
project's own proof of the routed grade top decides them, and they carry
no function (D tied low, outputs only on scan links). The following items
are outside what those runs judge, or are weaknesses that are known.

* The ring macro's timing is typical only and it has no layout, so the
  figures that rest on it are estimates.
* The three parasitics files of each level are identical, because the
  sign-off extraction gives the same RC at SS, TT and FF.
* The Liberty views leave out path exceptions with ``-to`` or ``-through``,
  so they can be tighter than the block. The sign-off command does not
  compare a level's Liberty with its layout.
* The hand-off constraints hold the clock arrivals of one layout as
  numbers (section 2.1). They are checked against the sign-off timing of
  that layout only.
* No capture mode (``scan_mode`` 1, ``scan_en`` 0) is constrained or timed.
* The sign-off DRC deck ran on a sample of windows, as it does on every die
  of this size.
* In the ECO revision a pair is formed only while a slice's output keeps
  up. Under sustained credit backpressure, as in the top testbench's
  workload, no grant is held (Blencathra-TXR Specification, section 13.2).
* The top's hold repair times both modes and aims 10 ps above zero.
  Sign-off reads +7.3 ps of hold at FF on the top, on the scan link from
  ``u_spine.g_side[7].b_fill_tag_q[10]`` to ``u_csr.rdata_q[24]``, and
  +5.7 ps on the grade's top, in the shift mode at the AXI4-Lite input
  ``axil_wdata[8]`` (run release-1.5). The slices keep +8.4 and +11.0 ps.
* The grade's views time each gate input alone, as sign-off does. The
  layout tool's default, which times inputs carrying one signal as
  switching together, gives the grade's slice a minimum period of
  938.7 ps in its view (runs/grade_g11.rst).
* ``STATUS[2]`` is not overrun protection, and the fetcher must detect its
  own receive-buffer overflow (section 11).
