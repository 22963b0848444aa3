=====================
Lane mutant survivors
=====================

The first mutant run on the lane (``signoff run signoff/fhgw_lane.toml --only bench,mutants``) caught 23 of 30 mutants over all modules and 17 of 20 in control logic, against bars of 26 and 14. The reference run had failed before that, because the word-level netlist that the check simulates printed a variable part-select write in ``sample_buf`` as a negative-offset select, which Verilator evaluates wrongly. The write was rewritten as a loop over the four lanes, with the same function.

Checks were then added to the lane bench for the survivors that change a port value.

.. list-table::
   :header-rows: 1

   * - mutant
     - check added
     - failing line under the mutant
   * - ``link_monitor.sv:69``, boundary flag inverted
     - ``STATUS`` read half a hyperframe before the first radio frame boundary must be 0x3
     - ``register 5 read 0x00000033, expected 0x00000003``
   * - ``reset_sync.sv:10``, first stage of the CPRI reset never reset
     - a K28.5 on the first ``cpri_clk`` edge after release must not be taken, one on the second must
     - ``register 5 read 0x00000003, expected 0x00000000 under mask 0x00000001``
   * - ``fft_sequencer.sv:102``, ``start`` inverted
     - carrier 0 disabled after a clock stop, carrier 1's windows must carry their own tags
     - ``window 1 sent twice (carrier 1 frame 255 subframe 0 symbol 3)``
   * - ``sync_bit.sv:11``, read pointer bit 3 stuck at 1
     - a core reset that restarts the CPRI FIFO on one exact sample pair (``regs`` stimulus)
     - ``window 0 header: got ... symbol 4, model ... symbol 5``
   * - ``cp_corr.sv:102``, sample count bit 5 inverted
     - the same run, where history from before the restart would enter the sums
     - as above

The rerun caught 26 of 30 and 19 of 20, which passes both bars. The five survivors change no port value.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no output changes
   * - ``cp_corr.sv:197``, ``q_b[4]`` inverted
     - the register is loaded on one pipeline step and read exactly one toggle later, so every reader sees the loaded value
   * - ``fft_booth_encode.sv:22``, stuck at 1
     - it only changes the sign of a zero Booth digit, and a negative zero row equals a positive one
   * - ``fft_divide_by_three.sv:18``, bit 0 stuck at 1
     - adding 1 to 683v changes the quotient only for v congruent to 2045 modulo 2048, and v stays below 512 (checked for every v)
   * - ``clock_gate.sv:8``, enable stuck at 1
     - the engine clock then runs while idle, with flushed pipelines and zero outputs, so only power changes
   * - ``fft_butterfly.sv:295``, readout write of ``slot_im``
     - every slot register is refilled before each write-back, so no readout value reaches a buffer write

The restart check of the ``regs`` run depends on the input register, receiver and handshake latencies of this design. A change of those latencies makes that run fail with a window mismatch, not pass silently. The bench takes about 38 s over its eight runs, close to the 40 s aim.

Draw after the timing-loop rule
===============================

The rule that an unlocked loop acquires again after eight missed updates (commit d378ba2) changed ``sym_loop`` and with it the draw. The run of ``make ci`` on commit 0b501a6 caught 25 of 30 over all modules and 19 of 20 in control logic. Four survivors are those above. The new one is ``sym_loop.sv:113``, bit 1 of ``tag_sym`` stuck at 0 in ``tag_sym == 4'd13`` in carrier 1's loop. With that bit forced low the comparison also matches 15, and ``tag_sym`` only ever holds 0 to 13 (it is loaded with ``7 * half + j`` for ``j`` up to 6, or with the next symbol number, which wraps after 13), so no output changes. No test can catch any of the five, and the bar of 26 is missed by one. The miss stands in ``signoff/pending``.


Draw with the first-reset assertion guards
==========================================

Every assertion block now waits for a first reset (commit 8ac0d73). Assertions are not part of the netlist that the check mutates, so the draw stays as it was apart from line numbers, with one change: the tool now proves ``sym_loop.sv:113`` equivalent and replaces it with ``sym_loop.sv:100``, bit 14 of the sample count ``n`` stuck at 0 in carrier 0's loop, which the ``align`` run catches. The run ``signoff run signoff/fhgw_lane.toml --only bench,mutants --out build/signoff/h_mut_lane -j 2`` gave these figures.

.. code-block:: text

   PASS  bench        13 of 13 items passed, 125 s
   FAIL  mutants      2 of 3 items passed, 1007 s
           fail pending/*: nothing fails under the pending row fhgw_lane:mutants: remove the row

.. list-table::
   :header-rows: 1

   * - figure
     - after the timing-loop rule
     - ``h_mut_lane``
   * - caught over all modules (bar 26)
     - 25 of 30
     - 26 of 30
   * - caught in control logic (bar 14)
     - 19 of 20
     - 19 of 20

The survivors are ``cp_corr.sv:197``, ``fft_booth_encode.sv:22``, ``fft_divide_by_three.sv:18`` and ``clock_gate.sv:8`` over all modules and ``fft_butterfly.sv:295`` in control logic, each argued in the first table above. The claim for ``fft_divide_by_three.sv:18`` was checked again by enumeration: with bit 0 of ``{value, 3'd0} + {value, 1'b0}`` forced to 1 the quotient is unchanged for all 1,024 values of the 10-bit input. No test was added, because none of the five changes a port value, and the lane bench is unchanged. Its nine runs took 27 s together in that run (sum of the runs' own wall times, two at a time on a loaded machine), and ``signoff run signoff/fhgw_lane.toml --only design,bench --out build/signoff/h_bench_lane`` passes. Both bars are met, and the one failure of the run is that the row ``fhgw_lane:mutants`` in ``signoff/pending`` no longer covers anything and must be removed.

Draw at ``ENGINE_WIDTH`` 14
===========================

With the engine at 14 bits and the ``low_level`` run added (commit 0876573), ``signoff run signoff/fhgw_lane.toml --only lock,design,bench,coverage,mutants --out build/so_lane -j 3`` gave the figures and survivors of ``h_mut_lane``. As there, ``sym_loop.sv:113`` is proved equivalent and replaced by ``sym_loop.sv:100``, which is caught.

.. code-block:: text

   PASS  bench        14 of 14 items passed, 178 s
   PASS  mutants      2 of 2 items passed, 953 s
           note: survivor 2 (all): rtl/cp_corr.sv:197: g_carrier[1].u_corr.q_b[4] inverted (Yosys's $dff, pin Q, bit 4 of 6)
           note: survivor 16 (all): rtl/fft_booth_encode.sv:22: '!(triple[1] && triple[0])' stuck at 1, in the logic of u_engine.u_twiddle.u_im_encode.negative
           note: survivor 19 (all): rtl/fft_divide_by_three.sv:18: bit 0 of '{value, 3'd0} + {value, 1'b0}' stuck at 1, in the logic of u_engine.u_address.u_x_divide.lower_terms (Yosys's $add, pin Y, bit 0 of 13)
           note: survivor 27 (all): rtl/clock_gate.sv:8: u_engine.clock_enable stuck at 1 at pin ENA of u_engine.u_clock_gate.u_icg
           note: survivor 106 (control): rtl/fft_butterfly.sv:295: '!write_readout' stuck at 1 in 'valid[11] && !write_readout', in the logic of u_engine.u_butterfly.slot_im

.. list-table::
   :header-rows: 1

   * - figure
     - ``h_mut_lane`` (16 bits)
     - ``so_lane`` (14 bits)
   * - caught over all modules (bar 26)
     - 26 of 30
     - 26 of 30
   * - caught in control logic (bar 14)
     - 19 of 20
     - 19 of 20
   * - bench runs
     - 9
     - 10
   * - the runs' own times, added up
     - 27 s
     - 33 s

The five survivors are those argued above. Of the 45 caught mutants, 40 first fail in ``low_level``, the shortest run, and the rest in ``regs`` (2), ``workload``, ``cpri_reset`` and ``clock_stop``. The mutants on the lowest bin bits that the new run was added for are not in the draw, and the record Low bin bits tests them on patched copies of the RTL.

Draw after the reset change
===========================

The reset change (one reset register a unit, data registers without reset, merged in 53be5de) moved the draw. CI's mutant run then caught 25 of 30 over all modules and 19 of 20 in control logic, so the check fails the bar of 26 by one. The run below, ``signoff run signoff/fhgw_lane.toml --only lock,design,bench,coverage,mutants --out build/so_lane -j 6`` on commit 3aee404, repeats that result.

.. code-block:: text

   PASS  bench        14 of 14 items passed, 111 s
           note: the runs took 50 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 135 s
   FAIL  mutants      1 of 2 items passed, 792 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent); see /var/cache/wt-build/mutants/so_lane/mutants/mutants.csv
           note: survivor 16 (all): rtl/fft_address.sv:49: u_engine.u_address.rst stuck at 0 as the condition of 'if (rst) begin', in the logic of u_engine.u_address.split_busy
   SIGNOFF FAIL fhgw_lane (not signed off): 4 passed; failed: mutants; ...

.. list-table::
   :header-rows: 1

   * - figure
     - ``so_lane`` at 0876573 (14 bits)
     - ``so_lane`` at 3aee404 (after the reset change)
   * - caught over all modules (bar 26)
     - 26 of 30
     - 25 of 30
   * - caught in control logic (bar 14)
     - 19 of 20
     - 19 of 20
   * - survivors over all modules
     - 4
     - 5
   * - bench runs, their own times added up
     - 10, 33 s
     - 10, 50 s

Four survivors are the earlier ones, ``cp_corr.sv:197``, ``fft_booth_encode.sv:22``, ``fft_divide_by_three.sv:18`` and ``clock_gate.sv:8``, and ``fft_butterfly.sv:295`` still survives in control logic. The new one is ``fft_address.sv:49``: ``split_busy`` in the engine's address unit loses its reset. Each survivor was read again against the RTL as it now stands, and none changes a port value under a stimulus that the specification allows, so no new case or bench check was added.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no port value changes
   * - ``cp_corr.sv:197``, ``q_b[4]`` inverted
     - The inverted output also feeds the register's hold path, so the bit flips on every edge without ``valid[2]``. Its only readers, the products under ``valid[4]``, come exactly two edges after each load and see the loaded value. Sample pairs arrive at most one a ``cpri_clk`` cycle, so no second load falls in between.
   * - ``fft_address.sv:49``, ``split_busy`` not reset
     - ``split_busy`` copies ``access_busy``, which is low from the first reset edge on because the sequencer clears ``active`` there. Any reset that the engine sees on two edges therefore leaves the same state as the design. The specification asks for 8 cycles of ``core_rst_n``, and at the top the synchronizer already stretches any pulse to at least two edges. Only a one-cycle reset during a transform, in a read or write-back step, would keep the bit; it then waits in ``divide_busy`` until the engine clock next runs and holds the sample buffers' writes off for one cycle, which delays one buffer write but no sample or bin.
   * - ``fft_booth_encode.sv:22``, stuck at 1
     - It only marks a zero digit (triple ``111``) as negative. The inverted zero row with its correction bit adds up to the same value as the positive zero row. A model of the row generator gives equal sums for every 14-bit twiddle value whose encoding changes, with 45 multiplicands each and both settings of ``negate``.
   * - ``fft_divide_by_three.sv:18``, bit 0 stuck at 1
     - It adds 1 to 683v only for even v, and that changes the quotient only for v congruent to 2045 modulo 2048, which is odd. Checked for all 1,024 values of the 10-bit input.
   * - ``clock_gate.sv:8``, enable stuck at 1
     - A window is taken under ``clock_enable`` itself, not under the gated clock, so every window starts on the same edge. While the engine is idle, each of its registers either holds by its own enable (the sequencer's counters and tag, the butterfly's slot registers) or is a pipeline stage fed from held registers or from RAM data masked off while idle, which has settled before the clock stops, because the clock runs until the butterfly's eleven valid stages and the readout are empty. The bin port is then zero in both. A reset that arrives while the engine is idle reaches the gated engine one edge later, with the same result.
   * - ``fft_butterfly.sv:295``, readout write of ``slot_im``
     - As before: every slot register is refilled before each write-back.

The natural test for ``fft_address.sv:49`` is a core reset in the middle of a transform, and the ``core_reset`` run already has one. By the timing of the ``reset`` case, its first 8-cycle pulse, at word 27,136, comes about 15,400 core cycles after the first windows end, in the third of the eleven passes of carrier 1's window, and that run passes. The mutant survives that run because the second reset edge clears the bit. A one-cycle pulse is outside the specification, so a case with one was not added.

The mutants check therefore still fails, 25 of 30 against 26, and the miss is not on the pending list. The arguments for ``fft_address.sv:49`` and ``clock_gate.sv:8`` come from reading the RTL. Neither a proof nor a simulation of a one-cycle reset was run, and the place of the ``core_reset`` run's first pulse in the transform is worked out from the case's timing, not observed. The bench took 50 s over its ten runs in this run, with six jobs on the machine, against the tool's aim of 40 s.
