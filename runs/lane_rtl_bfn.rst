=====================================
Lane rtl check and the receiver's BFN
=====================================

The lane's sign-off with ``--record`` at 57a8717 left the ``rtl`` check open on one register of 6,201, ``u_cpri_rx.boundary_bfn``. Its report (``rtl/points.txt`` of that run) read::

    differs registers u_cpri_rx.boundary_bfn
    undecided registers u_cpri_rx.pair[68] ... pair[71]
    undecided registers u_cpri_fifo.u_fifo.mem[0][68] ... mem[7][71], rd_data[68] ... rd_data[71]
    only in the final netlist: u_cpri_rx.bfn[8] ... bfn[11], u_cpri_rx.boundary_bfn[0] ... boundary_bfn[11]
    only in the RTL: u_cpri_rx.boundary_bfn[0] ... boundary_bfn[7]

Cause
=====

No synthesis pass moves the register. ``u_cpri_rx`` was taken alone through each pass of ``flow/lib/synth.tcl`` with the flops listed after ``simplemap``, the coarse and fine steps and the renaming; all 12 bits of ``bfn`` and of ``boundary_bfn`` stayed separate flops under their own names, and ``opt_merge`` merged none of them. Yosys's equivalence passes (``equiv_make``, ``equiv_simple``, ``equiv_induct``) proved each of the module's 610 synthesized flops equal to the RTL register of the same name. Nor is ``boundary_bfn`` a copy of ``bfn``: it takes ``bfn + 1`` at word 4,095 and holds between, and a SAT query found no state in which the two agree after a load.

The entries that the check could not pair are exactly the BFN's top four bits and everything they feed: ``bfn[11:8]``, ``boundary_bfn[11:8]`` and bits 68 to 71 of the receiver's pair and of the CPRI FIFO. Nothing in the lane reads them, since the link monitor takes only the frame number ``fid`` (entry bits 60 to 67). The flow keeps every register and every unit boundary, so these bits reach the final netlist, while the reference side of the check removes them, and the register that holds both the kept and the removed bits is left unmatched.

Fix
===

The receiver keeps only the low 8 bits of the BFN (``Z.128.0``), which are all that the lane uses, and the FIFO entry shrinks from 74 to 70 bits (670f0fe). The lane's outputs are unchanged: ``fid`` is the low 8 bits of ``BFN + 1`` either way. The specification's section on the CPRI FIFO says so.

.. list-table::
   :header-rows: 1

   * - run
     - rtl items passed
     - registers not shown equal
   * - lane sign-off with ``--record`` at 57a8717 (final netlist)
     - 6 of 7
     - ``u_cpri_rx.boundary_bfn``
   * - ``--only rtl`` on the synthesized lane's floorplan database, 670f0fe
     - 7 of 7
     - none (the check then failed only on the stale pending row, which was removed)

The lane bench passed on the change (13 of 13 runs, bin latency 25,418 cycles). The check has not yet run on a routed lane with this RTL.
