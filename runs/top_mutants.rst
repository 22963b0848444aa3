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

Third run
=========

The top bench gained a third run, ``full_rate`` (carrier 0 alone and then every carrier at one section of 100 PRBs, with ``m_axis_tready`` always high), and checks that act in every run: O-RAN tags against the CPRI timing that the bench drives, the tones of stream a in the PRBs, no gap inside a frame while ``m_axis_tready`` is high, and section commits around a message in flight, behind a stall and on a lane without link. Stream b runs one symbol longer so that its carrier 1 reaches symbol 7. The run (``signoff run signoff/fhgw_top.toml --only mutants -j 4``, 31 minutes) drew the same 30 mutants over all modules and caught the same 25.

.. list-table::
   :header-rows: 1

   * - figure
     - second run
     - third run
   * - caught over all modules (bar 26)
     - 25 of 30
     - 25 of 30
   * - caught in control logic (bar 14)
     - 18 of 20
     - 17 of 20
   * - bench runs
     - 2
     - 3
   * - simulated time of all runs
     - 1,327 us
     - 1,923 us (``workload`` 1,344, ``full_rate`` 525, ``apb`` 54)
   * - time of all runs on this shared machine
     - about 37 s
     - 44 to 56 s, by load

The control draw changed with the timing loop's count of missed updates. Its new survivor, ``sym_loop.sv:293`` (the unlock after eight lost measurements held off, lane 6), needs a locked loop to see eight measurements in a row more than 16 samples off, and the top streams never move a locked loop that far.

The five survivors over all modules are the ones listed above. None is reachable by a top test that fits the budget:

* ``fft_engine.sv:97`` needs a window of lane 3 in subframes 4 to 7. The subframe comes from the sample count since the radio frame boundary, so the lane must receive at least 122,880 samples (4 ms) after it. The top bench simulates about 45 us a second on this machine, so that stream alone would take about 90 s, more than twice the 40 s that sign-off advises for all runs together. The lane streams do not reach those subframes either.
* ``reset_handshake.sv:37`` lets lane 7's core side pass one unmarked entry ahead of the marked one. That entry comes before the restart that the mark causes, so whatever it carries, a radio frame boundary included, is cleared by that restart as it would have been dropped without the mutant.
* ``cp_corr.sv:296``, ``fft_divide_by_three.sv:16`` and ``cfg_bridge.sv:127`` are as described above.

The top therefore stays one short of its bar over all modules.

Fourth run
==========

With every assertion block waiting for a first reset (commit 8ac0d73), ``signoff run signoff/fhgw_top.toml --only bench,mutants --out build/signoff/h_mut_top -j 3`` drew the same 30 mutants over all modules and 20 in control logic as the third run, and caught the same 25 and 17.

Two checks were then added to the top bench.

.. list-table::
   :header-rows: 1

   * - mutant
     - check added
     - failing line under the mutant
   * - ``reset_handshake.sv:37``, lane 7's core side running one cycle after its ``REQ`` rises, without the CPRI side's ``ACK``
     - six core resets in the ``workload`` run, each with ``cpri7_clk`` stopped on its second rising edge after ``core_rst_n`` rises, the release moved over the basic frame and the core phase; after 2,000 core cycles lane 7 must read ``LINK_UP`` 0 and ``DISC_COUNT`` 0, and once the clock runs again ``STATUS`` 0x3 and ``DISC_COUNT`` 1
     - ``lane 7 reads STATUS 00000001 and DISC_COUNT 1 with its CPRI clock stopped since the core reset of step 1, expected no entry``
   * - ``fft_engine.sv:117``, queue head (control)
     - the messages of each lane leave in the order of its bin port, which is the order of the bins files (carrier 0 first where both windows end on the same sample, as in stream a)
     - not caught, see below

Two edges of ``cpri7_clk`` are too few for the core side's ``REQ`` to pass the two synchronizer stages on the CPRI side and come back as ``ACK``. By the reset handshake rules the core side therefore stays held and takes no entry while the clock is stopped, and with no entry there is no link timeout either. Under the mutant the core side takes a sample pair written on one of those two edges, and 1,024 cycles later the timeout counts a link loss. Steps 1 and 4 of the six catch it. The run ``signoff run signoff/fhgw_top.toml --only bench,mutants --out build/signoff/h_mut_top2 -j 3`` gave these figures.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 133 s
   FAIL  mutants      2 of 3 items passed, 2238 s
           fail pending/*: nothing fails under the pending row fhgw_top:mutants: remove the row

.. list-table::
   :header-rows: 1

   * - figure
     - ``h_mut_top``
     - ``h_mut_top2``
   * - caught over all modules (bar 26)
     - 25 of 30
     - 26 of 30
   * - caught in control logic (bar 14)
     - 17 of 20
     - 17 of 20
   * - simulated time of the ``workload`` run
     - 1,354 us
     - 1,374 us
   * - time of all runs on this shared machine
     - 61 s
     - 60 s

Both bars are met. The one failure of the run is that the row ``fhgw_top:mutants`` in ``signoff/pending`` no longer covers anything and must be removed. ``signoff run signoff/fhgw_top.toml --only design,bench --out build/signoff/h_bench_top`` passes, with runs of 43, 16 and 2 s (``workload``, ``full_rate``, ``apb``). The runs still take 60 s together, against the 40 s that sign-off advises, as before this change.

.. list-table::
   :header-rows: 1

   * - survivor
     - why it survives
   * - ``fft_engine.sv:97``, ``pending_subframe[2]`` stuck at 0 (lane 3)
     - needs a window of lane 3 in subframes 4 to 7. The subframe follows from the sample count since the radio frame boundary, so the lane must receive at least 4 * 30,720 + 1,111 samples after one, about 4 ms. At the 30 to 41 us a second that the top bench simulates here, that run alone would take about 100 to 135 s. The mutant is not equivalent and stays open.
   * - ``cp_corr.sv:296``, ``valid[9]`` inverted in the enable of ``result_power`` (lane 4)
     - equivalent at the ports: ``result_power`` then loads in every cycle except the one of ``valid[9]``, but ``power`` is loaded with ``valid[8]`` and holds until ``valid[8]`` of the next sample, 36 cycles later, so in the cycle of ``result_valid`` it holds the same value, and ``sym_loop`` reads it only with ``result_valid``
   * - ``fft_divide_by_three.sv:16``, ``lower_terms[4]`` stuck at 0 (lane 1)
     - equivalent: the quotient is unchanged for all 1,024 inputs (enumerated again)
   * - ``cfg_bridge.sv:127``, ``state != IDLE`` inverted in the logic of ``lost``
     - the mutant never sets ``lost``, which changes the answer only when ``hold`` rises after ``DECODE`` and falls again before ``RESPOND``. Inside an access ``hold`` can rise only with the APB side's handshake ``REQ``, which stays high until the core side's ``ACK`` has passed two ``apb_pclk`` synchronizer stages, so for at least 20 ns (22 core cycles). An access spends at most 15 core cycles from ``DECODE`` to ``RESPOND`` (a lane read answered 8 cycles after its header), so no input reaches it at the specified clocks.
   * - ``fft_engine.sv:117``, ``pending[0]`` stuck at 0 in ``!pending[0]`` (lane 2, control)
     - changes the choice only while windows of both carriers wait at once. ``win_queue`` releases the two windows of a tie one cycle apart, carrier 0 first, and an idle engine takes a window in the cycle it becomes pending, so a tie leaves one window waiting. A third window would have to arrive within the 12,600 cycles that one transform takes, but two of them then belong to one carrier, whose windows end a symbol (about 79,000 cycles) apart. No input reaches that state.
   * - ``cp_corr.sv:252``, ``valid[4]`` inverted in the enable of ``pr_new`` (lane 0, control)
     - equivalent at the ports: ``pr_new`` then loads in the cycle of ``valid[3]`` instead, from ``q_new`` and ``q_a``, which are loaded with ``valid[1]`` and hold until the next sample, so the value read with ``valid[5]`` is the same
   * - ``sym_loop.sv:293``, unlock after eight lost measurements held off (lane 6, control)
     - needs a locked loop to see eight measurements in a row more than 16 samples off, and the top streams keep their symbol timing

Draw at ``ENGINE_WIDTH`` 14
===========================

At 14 bits the top bench derives lanes 0 and 2's bins at their own gains as ``round(Y * GAIN, 6)`` from ``Z = 16 * Y`` of stream a, and allows lane 6's PRB values after its back-off change to move by 128, twice the largest deviation that the model gives for stream a (64, against 16 and a tolerance of 32 at 16 bits). Lane 6 measured 64 in the ``workload`` run. ``signoff run signoff/fhgw_top.toml --only lock,design,bench,coverage,mutants --out build/so_top -j 3`` on commit 0876573 gave the figures and survivors of ``h_mut_top2``.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 228 s
           note: the runs took 47 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 2285 s

.. list-table::
   :header-rows: 1

   * - figure
     - ``h_mut_top2`` (16 bits)
     - ``so_top`` (14 bits)
   * - caught over all modules (bar 26)
     - 26 of 30
     - 26 of 30
   * - caught in control logic (bar 14)
     - 17 of 20
     - 17 of 20
   * - time of all runs on this shared machine
     - 60 s
     - 47 s

The survivors are the seven of the fourth run's survivor table (``cp_corr.sv:296``, ``fft_engine.sv:97``, ``fft_divide_by_three.sv:16`` and ``cfg_bridge.sv:127`` over all modules, ``cp_corr.sv:252``, ``fft_engine.sv:117`` and ``sym_loop.sv:293`` in control logic), each with the reason given there. The top bench still takes more than the 40 s that sign-off advises.
