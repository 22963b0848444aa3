====================
Top mutant survivors
====================

The first mutant run on the top (``signoff run signoff/fhgw_top.toml --only mutants``, 23 minutes at five jobs) caught 21 of 30 mutants over all modules, against a bar of 26, and 17 of 20 in control logic. The draw spans the eight lanes as well as the top's own units, and the top bench has two runs (``workload`` and ``apb``) that together take about 37 s.

Checks were added to the top bench for the survivors that change a port value.

.. list-table::
   :header-rows: 1

   * - mutant
     - check added
     - failing line under the mutant
   * - ``sym_loop.sv:326``, window start bit 3 stuck (lane 6)
     - message order after relock against each symbol's completion time
     - ``carrier 0 window 0 was sent after carrier 13 window 0, which completed about 9.6 us later``
   * - ``fft_readout.sv:75``, ``gain_one[0]`` stuck (lane 2)
     - lanes 0 and 2 at output gains 800 and 3000, with exact expected bins
     - ``first difference at byte 46 (section or PRB data) got 08 expected 18``
   * - ``symbol_queue.sv:36``, ``older[47]`` stuck at 0
     - no drop while the stream idles with ``m_axis_tready`` high
     - ``carrier 3 window 1 was dropped, yet the stream idled from 1222.7 to 1250.3 us``
   * - ``bfp_compress.sv:52``, ``select_bins[228]`` stuck at 0
     - the same gains reach the bin bits that the workload gain left at zero
     - ``first difference at byte 54 (section or PRB data) got 94 expected b4``
   * - ``apb_regs.sv:99``, APB reset stuck off in the error logic
     - ``apb_pslverr`` never high without ``apb_pready``, and a partial-strobe write in the first cycle after ``apb_presetn``
     - ``apb_pslverr high without apb_pready (at 53.896 us)``

The rerun caught 25 of 30 over all modules, one short of the bar, and 18 of 20 in control logic, which passes. The miss stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - mutant
     - why it survives
   * - ``fft_divide_by_three.sv:16``, ``lower_terms[4]`` stuck at 0
     - equivalent: the quotient is unchanged for every one of the 1,024 inputs (checked by enumeration); the tool's proof did not finish
   * - ``cp_corr.sv:296``, ``valid[9]`` inverted (and ``valid[4]`` in control)
     - pipeline registers whose inputs hold between samples 36 cycles apart, so the value used is the same
   * - ``fft_engine.sv:97``, ``pending_subframe[2]`` stuck at 0
     - the top's streams only hold windows in subframe 0; a stream reaching subframes 4 to 7 would catch it
   * - ``reset_handshake.sv:37`` in lane 7's CPRI FIFO
     - the core side runs a few cycles early and can pass at most an unmarked entry ahead of the marked one, which restarts the lane anyway
   * - ``cfg_bridge.sv``, ``lost``
     - needs the APB side's request to rise during a core access, which the clock ratio does not allow
   * - ``fft_engine.sv:117``, queue head (control)
     - needs both windows of a lane waiting at once, which these streams never give

The next step is a top stream whose windows reach subframes 4 to 7, which the lane's own streams already do.
