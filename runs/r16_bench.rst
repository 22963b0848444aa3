=================
Top bench for R16
=================

Under the silence rule of review case R16, a pending commit also swaps the banks of a carrier that is silent. Before the bench was updated, it still expected the old rule in two places. In ``workload``, carrier 5, whose lane no longer had a link, was expected to stay pending until a core reset. In ``apb``, a commit was expected to stay pending while no message started, although no lane had a link there. Both checks now expect the new rule. The pending bits, their RW1S accumulation and the rejected section writes moved to a new ``silence`` run, where lanes 0 and 2 run alone. Carriers 0 and 1 hold a commit until their next take while they send. After lane 0's link stops, they hold one until they fall silent. Lane 2 loses its link before its first symbol and takes two updates at once, and carrier 4 sends with the second update when the link returns.

Both runs used ``signoff run signoff/fhgw_top.toml --only lock,design,bench -j 2``, with ``--out build/so_base`` on 771c5f0 and ``--out build/so_top`` on fd2f38c::

    FAIL  bench        14 of 16 items passed, 96 s
            fail run/test=workload: BENCH FAIL workload: register 0008 reads 00000000, expected 00000020 (at 1353.646 us), ...
            fail run/test=apb: BENCH FAIL apb: register 0008 reads 00000000, expected 00000005 (at 22.216 us); ...

    PASS  bench        17 of 17 items passed, 136 s
            note: the runs took 81 s in all; over 40 s makes gatesim and mutants slow

    silence: carrier 0 sending, commit pending until 76 ns before its next message and clear 164 ns after its start
    silence: carrier 0 without link, commit pending 117.204 us and clear 117.444 us after its last message
    silence: carriers 4 and 5 sent 2 and 2 messages after lane 2's link returned, carrier 4's with its second update whole
    commit without link: carrier 5, last message 101.8 us before the first commit, which read clear after 70 ns; the second update switched at once

.. list-table::
   :header-rows: 1

   * - run
     - 771c5f0
     - fd2f38c
   * - ``workload``
     - fail at 1,353.6 us, 38.6 s
     - pass, 1,354.6 us, 47.1 s
   * - ``apb``
     - fail at 22.2 us, 1.0 s
     - pass, 56 us, 1.4 s
   * - ``full_rate``
     - pass, 525 us, 15.2 s
     - pass, 525 us, 15.1 s
   * - ``silence``
     - none
     - pass, 648 us, 18.0 s

The header beat cannot be seen at the ports, so the ``silence`` run times the silence from each carrier's last message start. With ``uplane_tx`` idle, the beat leads the message start by the symbol's bin writes, about 1.2 us. The run requires a commit to read pending at most 3 us before 131,072 core cycles (118.489 us) after the last message start, and clear by that time. The workload's carrier 5 gets only the upper bound, because its last messages waited behind the stall: its commit cleared at once, 101.8 us after its last message.

Mutants
=======

Each mutant is a scratch copy of fd2f38c under ``build/r16_mutants`` with one change to ``top_regs``. It was run with ``signoff run signoff/fhgw_top.toml --only design,bench --out build/so_NAME -j 2`` from the copy. None was committed.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - failing runs
     - first failure of ``silence``
   * - ``old_rule``
     - ``swap = take_onehot & commit_pending``
     - ``workload``, ``apb``, ``silence``
     - ``register 0008 reads 0000ffff, expected 00000000 (at 4.606 us)``, the commit made after the reset
   * - ``no_count``
     - the silence count never advances
     - ``workload``, ``silence``
     - ``COMMIT still reads 00000003 at 653.0 us, waiting for carriers 0 and 1 to fall silent``
   * - ``short_count``
     - silent after 65,536 cycles
     - ``silence``
     - ``carrier 0's commit read clear at 513.066 us, before its next message, while the carrier sends``
   * - ``early_silence``
     - silent after 98,304 cycles
     - ``silence``
     - ``register 0008 reads 00000000, expected 00000003 (at 631.556 us)``, 5 us before the expected silence

Under both ``old_rule`` and ``no_count``, ``workload`` stops at ``COMMIT still reads 00000020 at 1375.1 us, waiting for carrier 5 without link to fall silent``. Under ``old_rule``, ``apb`` stops at ``register 0008 reads 00000005, expected 00000000 (at 22.216 us)``. ``full_rate`` passed under every mutant.

Not checked
===========

Lane 0's link is not brought back after its silence, because a new lock takes another 444 us from the stream's first word. The return is shown on lane 2 instead, whose carriers had not yet sent a header beat. A disabled carrier and an unlocked loop, the specification's other causes of silence, are not run. Only the lock, design and bench checks of the sign-off were run; coverage, mutants and the gate-level runs were not. With the new run, the top bench takes about 80 s, against the 40 s that the tool advises.
