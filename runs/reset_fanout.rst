=======================================
Core reset: one register a unit
=======================================

At global route of the top (trial C, ``runs/top_tree_grid.rst``) setup missed by 73.4 ps at SS on the fan-out of ``core_rst_n_sync`` into ``u_top_regs/bank``. The synchronizer's output fed about 3,578 register bits across the die in one cycle, and the lane's ``core_rst_n_q`` fed 1,735 bits inside each lane. Clocking the synchronizer 80 ps early (``reset_early``) only moved the miss.

Change
======

The synchronized reset now reaches each unit through one register of its own, at both levels (9bc7d43, 560ddb3). At the top, ``core_rst_n_sync`` feeds 12 unit registers (``rst_bridge``, ``rst_regs``, ``rst_bin[0..7]``, ``rst_uplane``, ``rst_egress``) and the first stage of a three-stage pipeline for each lane, 20 flops in all. In the lane, ``rst_regs`` at the pin resets ``lane_regs`` at its old depth, and ``core_rst_n_q`` feeds 10 unit registers. Synthesis keeps the equal registers apart, because every flop is kept right after ``proc``; the synthesized netlists hold all 36 top and 12 lane reset flops under their own names.

Registers read only under a valid lose their reset (ca125bd): ``top_regs`` response data (33 bits), ``byte_packer`` beat data and keep (72), ``axis_tx`` stream data and keep (72, ``mac_clk``), and in each lane ``lane_regs`` response data (8) and the readout's bin data (25). Registers that firmware reads (``SECTION``, ``ACTIVE``, ``EAXC``) keep theirs, because the specification gives their reset values. Top units now leave reset one edge later (edge 4 from the top's pin), ``lane_regs`` at the same edge and the other lane units one edge later; the specification's reset section has the table. ``reset_early`` is removed from the top's schedule (5875d21), since the synchronizer now drives only short paths.

Results
=======

.. list-table:: branch ``reset`` at 5875d21, before the merge
   :header-rows: 1

   * - figure
     - before
     - after
   * - bits on ``core_rst_n_sync`` in one cycle (count on the RTL in Yosys)
     - about 3,578
     - 20
   * - bits on the lane's ``core_rst_n_q`` in one cycle
     - 1,735
     - 10
   * - largest one-cycle reset tree left at the top
     - the whole die
     - ``rst_regs`` into ``u_top_regs``, 2,133 bits in one unit
   * - flops from synthesis, top (lanes as blocks) / lane
     - 8,942 / 6,189
     - 8,975 / 6,200
   * - lane bench, incl. ``cpri_reset``, ``core_reset``, ``both_reset``
     - pass
     - pass (bin latency 25,418 cycles, as before)
   * - top bench
     - pass
     - pass, every figure unchanged
   * - coverage, lane / top (lines, branches)
     - 98.9% 98.5% / 98.3% 97.3%
     - 98.9% 98.5% / 98.3% 97.3%
   * - four-state reset simulation on the synthesized netlists
     - pass
     - pass: lane 16,064 and top 3,725 samples, no unknown control output

After the merge with the 14-bit engine, the 8-bit BFN and the R16 rule (53be5de), both benches passed again (lane 14 of 14 items, top 17 of 17).

Not done here
=============

The timing gain has not been measured: the top has not been placed with this RTL. ``rst_egress`` still reaches about 500 ``u_uplane_tx`` flops in one cycle through the reset handshake's hold signal, a path that existed before. The ``mac_clk`` and ``apb_pclk`` domains keep their synchronizer outputs, whose fan-out is small. The fan-out counts come from a count on the RTL, not from timing. Mutants and gate-level runs were not repeated on the branch; CI's mutant run covers the lane on main.
