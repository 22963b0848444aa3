==============================
Lane mutants after the mend
==============================

The lane's sign-off in the clean ``make signoff`` of the reset handshake mend caught 25 of the 30 mutants of the ``all`` draw, one short of the bar (26), and 18 of the 20 ``control`` mutants, which passes (``runs/lane_signoff_5739602.txt``). The draw comes from each expression's text, so the mend's new lines in ``reset_handshake`` moved it; the lane of 27e1f2d had met the bar with 26.

Each survivor of the ``all`` draw was examined with the tool's files (``mutants/mutants.csv`` and ``mutants/mutated.v``), its bench runs repeated on the mutated netlist, and scratch models run beside the RTL. None changes a lane output under any input that the specification allows, so no test can catch it.

.. list-table::
   :header-rows: 1

   * - survivor
     - change
     - why no output changes
   * - 1
     - ``sym_loop.sv:113``, ``tag_sym[1]`` stuck at 0 in ``tag_sym == 4'd13``
     - the compare also matches 15, which ``tag_sym`` never holds (0 to 13 from ``ACQ_FIRST`` and ``next_sym``); equivalent for every input
   * - 3
     - ``cp_corr.sv:197``, ``q_b[4]`` inverted at the flop's Q
     - ``q_b`` has no enable in the mutated netlist, so the inverted Q also feeds its hold path and the bit flips on every cycle without a load; exactly one hold cycle lies between a load (``valid[2]``) and the read (``valid[4]``), so the value read is exact unless samples come one core cycle apart, which the CPRI clock never allows (about 18 cycles apart); the bench's ``workload`` run on the mutant gave a log identical to the run without it
   * - 16
     - ``fft_address.sv:49``, the reset of ``split_busy`` lost
     - ``split_busy`` follows ``access_busy``, which the reset clears, so it is 0 by the second gated edge of a reset of at least the minimum length
   * - 17
     - ``fft_booth_encode.sv:22``, ``negative`` taken as ``triple[2]`` alone
     - only the digit ``111`` (minus zero) changes, and a negated zero row plus its correction bit equals the positive zero row; checked over every digit, triple and 15-bit multiplicand
   * - 21
     - ``fft_divide_by_three.sv:18``, bit 0 of ``10 v`` stuck at 1
     - the quotient changes only for ``v`` congruent to 2045 modulo 2048, and ``v`` is at most 511; checked over ``v`` from 0 to 1,023

The ``control`` survivors are ``fft_butterfly.sv:295`` and ``reset_handshake.sv:87``. The second drops the hold's wait for the other side's cleared pointer. That wait is implied by the ``CLOSE`` state, since the answering side lowers ``ACK`` only once the cleared pointer has arrived, and the unit crossing bench (``make unit-crossing``) also passed on the RTL with that condition removed. It guards against synchronizer skews beyond those the bench models.

The miss stands in ``signoff/pending`` as ``fhgw_lane:mutants``. No test was added, since none could catch these, and neither the RTL nor the draw was changed.
