===========================================
Run top-place-1: First Placement of the Top
===========================================

1 Purpose
=========

The first placement of ``txr_top`` places the eight slices by the views of
the placed slice, with the top's own logic in the spine and channels. It
ran ``make place-top`` after ``make slice-views``. The top netlist had
10,926 cells, eight of them slices, and 3,822 registers.

2 Result
========

Timing was read on placement parasitics with ideal clocks. The report's
summary is:

.. code-block:: text

   setup wns slow (ps)        -78.3
   setup tns slow (ps)       -228.7
   hold wns slow (ps)          36.0
   hold wns fast (ps)          15.4

The figures are given in the following table, beside those of the first
trial placement of an earlier top netlist.

=================  ===============  ===============
Figure             Earlier netlist  This run
=================  ===============  ===============
Setup WNS at SS    -82.3 ps         -78.3 ps
Setup TNS at SS    -605.6 ps        -228.7 ps
Failing endpoints  14               8
Hold WNS at FF     +15.3 ps         +15.4 ps
=================  ===============  ===============

The target of at least -50 ps at SS is missed.

3 Worst paths
=============

Every failing endpoint is an ``inspect_queue`` pin of a slice, and every
path starts at ``u_csr.inspect_queue_q`` on csr_clk:

.. code-block:: text

   u_csr.inspect_queue_q[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)   79.1    79.1
   load_slew2250/Y .. load_slew2252/Y (three BUFx2, BUFx3)                383.8
   g_slice[4].u_slice/inspect_queue[1] (txr_slice)                        432.7
   library setup time                                          -615.5   354.5
   slack (VIOLATED)                                                       -78.3

The CSR register drives ``inspect_queue`` straight to all eight slices, so
the wire reaches the far slices only after 430 ps. Inside the slice the
same pins select one of 128 queues for ``inspect_state_q``, a setup of
615 ps at the pin. The slice budget gives 300 ps outside the slice only
because every other slice input comes from a spine register beside its
pins, which ``inspect_queue`` lacks.

4 Fix
=====

The fix belongs in the RTL, so the path was handed to its owners: register
``inspect_queue`` in the spine beside each slice, as the other broadcasts
are, or at the slice's input ahead of the mux. Either adds a cycle to an
inspection read, which the CSR block can allow for. No timing exception was
added, because the path is a real single-cycle path in the RTL as written.

5 Not checked
=============

The slice views were written from the placed slice before its clock tree,
so the slice's arcs carry ideal clocks. The clock tree, the csr_clk latency
behind its gate and routing were not run.
