=================================
Survivors of the last mutant runs
=================================

The top's sign-off of 25d65af left seven survivors and the lane's ``--record`` run five (numbers as in each run's ``mutants.csv``). Eleven were argued before, in the records Top mutant survivors and Lane mutant survivors, and ``reset_handshake.sv:44`` is new. Each was run again from the mutant builds of those runs, rebuilt from the same RTL and the same benches. Two things were tried on each: a copy of each bench that folds every output port into a hash at every ``core_clk`` edge, valid or not, and directed stimulus where the RTL allows it. The copy reads only ports and is not part of the project.

No survivor changes a port in any cycle of any run: the hash of every run with the mutant equals that of the same run without it, for the ten lane runs with each of the five lane survivors and the four top runs with each of the seven top survivors. A stronger check on the present runs therefore cannot catch any of them. Eleven change no port under any stimulus that the specification allows, for the reasons below. One, ``fft_engine.sv:97``, does change a port, but only in a stream of more than 4 ms, and stays open. No test was added and the benches are unchanged.

.. list-table:: top survivors (``fhgw_top_tb``)
   :header-rows: 1

   * - survivor
     - what it changes
     - why no legal stimulus shows it, or what would
   * - 10, ``cp_corr.sv:296``, ``valid[9]`` inverted in the enable of ``result_power`` (lane 4, carrier 1)
     - ``result_power`` loads ``power`` in every cycle except that of ``valid[9]``
     - ``sym_loop`` reads ``result_power`` only with ``result_valid`` (``valid[12]``). ``power`` loads with ``valid[8]`` and holds until the next sample's ``valid[8]``, and samples arrive at most one pair a ``cpri_clk`` cycle, at least 17 core cycles apart (18 in every lane run), so ``result_power`` holds the same value at ``valid[12]``.
   * - 19, ``fft_engine.sv:97``, hold path of ``pending_subframe[0]`` bit 2 stuck at 0 (lane 3)
     - a carrier 0 window that waits a cycle or more loses bit 2 of its subframe, so its header and its message carry subframe 0 to 3 instead of 4 to 7
     - Not equivalent. It needs a carrier 0 window of lane 3 waiting behind carrier 1 in subframes 4 to 7. In stream b carrier 1's windows end 1,100 samples (about 39,600 core cycles) ahead of carrier 0's, so the engine, busy 12,611 cycles a window, is idle when carrier 0's window arrives, and every window of both streams lies in subframe 0. The subframe follows from the sample count since the radio frame boundary, so a stream must run 4 * 30,720 + 1,111 samples (4 ms) past one. The top bench simulates about 30 us a second here, so that run alone would take over 130 s. It stays open.
   * - 20, ``fft_divide_by_three.sv:16``, ``lower_terms[4]`` stuck at 0 (lane 1, x divider)
     - 16 less in ``683 * value``
     - The quotient and remainder are unchanged for all 1,024 inputs (``scripts/mutant_arithmetic.py``).
   * - 28, ``cfg_bridge.sv:127``, ``state != IDLE`` inverted in the logic of ``lost``
     - ``lost`` is never set, so an access during which ``hold`` rose would still be answered
     - The answer changes only if ``hold`` rises after ``DECODE`` and is low again at ``RESPOND``. Inside an access ``hold`` can only come from the APB side's handshake ``REQ``, which rises only after ``apb_presetn`` is released. That reset also lowers the APB request, so an access still in flight began before the reset, and it reaches ``RESPOND`` within 15 core cycles (a lane read answered 8 cycles after its header). ``REQ`` rises at least 4 ``apb_pclk`` cycles of reset and the synchronizer's release later (over 50 ns, 55 core cycles), by the specification, section Reset lengths. A second reset can cut the ``REQ`` pulse short but cannot move its start earlier.
   * - 90, ``reset_handshake.sv:44``, ``!running`` stuck at 0 in ``hold`` (lane 2, CPRI side of the CPRI FIFO)
     - the CPRI side's FIFO write side and mark are not held while that side waits for its handshake
     - The CPRI side waits only after a CPRI reset, and only as long as the core side does not acknowledge, which it does within a few cycles unless ``core_rst_n`` holds it. The receiver gives no sample pair until it is in sync, at least a hyperframe after the CPRI reset, so the mutant writes the FIFO only while a core reset outlasts that. When the core side leaves reset, its ``REQ`` holds and clears the CPRI side's pointer and sets the mark, and its own pointer is cleared, before it can read, so the entries written meanwhile are never read. Shown on a copy of the lane with this change in ``u_cpri_handshake`` alone: with ``core_rst_n`` held to word 5,000 of the ``workload`` stream, the copy filled the FIFO during the reset, and every lane port was equal to the design's in every cycle of the run.
   * - 100, ``cp_corr.sv:252``, ``valid[4]`` inverted in the enable of ``pr_new`` (lane 0, carrier 0, control)
     - ``pr_new`` is last loaded with ``valid[3]`` instead of ``valid[4]``
     - Its inputs ``q_new`` and ``q_a`` load with ``valid[1]`` and hold until the next sample, at least 17 cycles later, so ``delta_r`` reads the same value with ``valid[5]``.
   * - 104, ``fft_engine.sv:117``, ``pending[0]`` stuck at 0 in ``!pending[0]`` (lane 2, control)
     - carrier 1 is taken first whenever windows of both carriers are pending at a take
     - ``win_queue`` releases the two windows of a tie one cycle apart, carrier 0 first, and an idle engine takes a window in the cycle after it becomes pending, so one carrier is pending at each take. Both would be pending only if a third window arrived within one transform (12,611 cycles), and two of the three would then belong to one carrier, whose loop places its windows about a symbol apart (more than 2,000 samples, 72,000 cycles, with the loop's largest step and a change of ``BACKOFF``). A discontinuity or a disabled carrier does not shorten that, since the loop needs at least 4,383 samples to acquire again.

.. list-table:: lane survivors (``fhgw_lane_tb``)
   :header-rows: 1

   * - survivor
     - what it changes
     - why no legal stimulus shows it
   * - 3, ``cp_corr.sv:197``, ``q_b[4]`` inverted at the register's output (carrier 1)
     - the inverted bit also feeds the register's hold path, so the stored bit flips on every edge without ``valid[2]``
     - Its only readers are the products loaded with ``valid[4]``, exactly two edges after each load, which see the loaded value. A second load in between would need samples two cycles apart.
   * - 16, ``fft_address.sv:49``, the reset of ``split_busy`` stuck off (the net is named after ``u_check_arm.rst``)
     - ``split_busy`` copies ``access_busy`` during reset as well
     - ``access_busy`` is 0 from the first reset edge on, because the sequencer clears ``active`` there, and ``divide_busy`` is held at 0 meanwhile. The engine sees at least seven edges of ``rst_engine`` for the 8-cycle minimum of ``core_rst_n`` (the specification, section Reset lengths), so it leaves reset in the design's state. Only a one-cycle reset would keep the bit.
   * - 17, ``fft_booth_encode.sv:22``, ``!(triple[1] && triple[0])`` stuck at 1 (twiddle ``im`` encoder)
     - a zero digit (triple ``111``) is marked negative
     - The inverted zero row plus its correction bit equals the positive zero row, and the rows are summed exactly. Checked for all seven digits, all 32,768 multiplicands and both settings of ``negate`` (``scripts/mutant_arithmetic.py``).
   * - 21, ``fft_divide_by_three.sv:18``, bit 0 of ``{value, 3'd0} + {value, 1'b0}`` stuck at 1
     - 1 more in ``683 * value``
     - The quotient and remainder are unchanged for all 1,024 inputs (``scripts/mutant_arithmetic.py``).
   * - 106, ``fft_butterfly.sv:295``, ``!write_readout`` stuck at 1 in the logic of ``slot_im``
     - readout beats write ``half_im`` into ``slot_im``
     - Readout writes nothing to the sample buffers, and every write-back of a pass follows the four butterflies of its own pair, which refill all eight slots first.

Runs
====

The mutant builds were rebuilt with the recorded Verilator command from this branch's benches, in a folder of their own, and each binary passed every run without a mutant. The hash copies were built the same way, and each survivor was run with ``+signoff_mutant=N`` in every run of its bench.

.. list-table::
   :header-rows: 1

   * - bench
     - runs
     - mutants
     - result
   * - lane
     - all 10
     - 3, 16, 17, 21, 106
     - 60 runs pass, each hash equal to the run's own without a mutant
   * - top
     - all 4 (``workload`` 1,355 us, ``full_rate`` 525 us, ``silence`` 648 us, ``apb`` 56 us)
     - 10, 19, 20, 28, 90, 100, 104
     - 32 runs pass, each hash equal to the run's own without a mutant

The experiment for survivor 90 used the RTL of this branch and a copy with ``hold = rst || req_sync`` in the CPRI side's handshake only, with ``core_rst_n`` released at word 5,000 instead of before the stream. The lane then acquires later than the ``workload`` case expects and sends other windows than the case file, so the bench's own verdict does not apply. Design and copy sent the same 12 windows, and their port hashes over 988,559 core cycles were equal.

``scripts/mutant_arithmetic.py`` exits with 1 when a mutant changes a result. Run on a copy that clears bit 9 of ``lower_terms`` instead of bit 4, it reported 176 of 1,024 inputs changed and exited with 1. On the survivors it reports no change and exits with 0.

The sample spacing that survivors 3, 10 and 100 rely on was measured in a copy of the lane bench that watches ``sample_valid``: the closest two samples were 18 core cycles apart in each of the ten runs, against a pipeline of 12 stages.

``signoff run signoff/fhgw_lane.toml --only design,bench`` and the same for the top pass on this branch, the second time at 5 and 3 jobs as ``make ci`` runs them (the first at 5 and 4), both beside a placement and an IR run on the same machine. The benches did not change, so the two measurements differ only by load.

.. list-table::
   :header-rows: 1

   * - bench
     - runs' own times, first run
     - second run
     - tool's verdict
   * - lane, 10 runs
     - 43 s
     - 42 s
     - PASS, 14 of 14 items
   * - top, 4 runs
     - 89 s (``workload`` 47, ``silence`` 22, ``full_rate`` 18, ``apb`` 2)
     - 95 s (50, 24, 20, 2)
     - PASS, 17 of 17 items

Both stay over the 40 s that sign-off advises, the top by more than twice. The mutant check itself was not run again: no RTL and no bench changed, so its draw and verdicts stand.
