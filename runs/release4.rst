=====================================================
Make signoff of the layout issue (issue 28)
=====================================================

The layouts of the reset handshake mend signed off at neither level (``runs/release3.rst``). This record gives what was changed and the ``make signoff SIGNOFF_RECORD=--record`` runs that followed, all on this machine's build folder from the main checkout, so that the lock compares.

Changes
=======

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - cause it answers
   * - 1c522c1
     - lane RTL: logic that serves no function removed. ``fft_booth_encode`` takes a digit's negative flag as its top bit alone (the digit 111, minus zero, gave a zero row either way); ``fft_divide_by_three`` gained a ``WIDTH`` parameter, and ``fft_address``'s two dividers take their 9-bit word indices with value * 171 / 512 (exact below 512) instead of a 10-bit divider with a constant 0 on top; ``sym_loop`` decodes the last symbol and subframe from the bits set in 13 and 9, since ``tag_sym`` runs 0 to 13 and ``tag_sf`` 0 to 9, with an assertion on both ranges
     - three of the lane's five mutant survivors sat in that logic (``runs/lane_mutants_5739602.rst``)
   * - 82e4905
     - the ECO's routed-slew repair is shared in ``flow/lib/slew_repair.tcl``; a buffer for loads over the limit stands halfway from the driver to them, off blocks and macros
     - the buffers beside their loads left the driver the whole wire (323 to 346 ps at their own inputs)
   * - 82e4905
     - a slew stage after the ECO at both levels: the ECO's route is extracted in a session of its own, and every net with a pin over a limit gets a buffer beside its driver and an incremental route
     - the ECO judged slew only on the route before its own changes
   * - 82e4905
     - each input pin of the lane's Liberty views carries ``max_transition`` 120 ps
     - the views had no limit there, so neither the top's repair nor its sign-off judged the edges at lane inputs (454 ps at ``u_lane7/reg_wdata[2]``, 1.45 ns at ``u_lane7/test_mode``), and their setup and hold figures are taken with a BUFx4 at the pin; the flat setup miss of -4.9 ps was on ``reg_wdata[2]``
   * - 82e4905
     - the top's ECO hook adds 10 ps of setup margin at the lanes' clock pins and at the core_clk registers that lane outputs reach, beside the hold margins, and its hold repair keeps it
     - the lane-pin margins were given for hold only
   * - 560378a
     - ``take_read`` of ``u_top_regs`` tapped 50 ps early (``take_read_early`` in ``flow/fhgw_top/clock_offsets.csv``)
     - every setup miss at the first global route of e8df8fd started there (-28.5 ps at SS)
   * - 157b3d5
     - the top's global route repeats its repair rounds while they gain at least 2 ps, at most six, to 10 ps of setup margin
     - two rounds left -36.4 ps on the long select nets of the section table's read mux; four rounds reached +10.2 ps
   * - fc4313d
     - the top's ECO hook removes every buffer left without load
     - the ECO stopped on DRT-0222 at ``wire10438/Y``, a repair buffer whose only load, the MAC reset synchroniser's clock pin, had moved to a nearer leaf

Runs
====

Each invocation emptied the sign-off steps and results, and a stage reran only where its inputs' content had changed.

.. list-table::
   :header-rows: 1

   * - invocation (commit)
     - what ran
     - result
   * - lane flow before the first invocation (1c522c1 RTL, flow of 82e4905), 01:44 to 02:40, 14 threads
     - ``make final-lane views-lane`` from synthesis; it was started on 1c522c1 and stopped after the lane's ECO, which ran with the committed ``eco.tcl`` and ``slew_repair.tcl`` (hash checked) under the rule that make had read before 82e4905 added the slew stage; the ECO's hash file was rewritten to the new rule's inputs instead of running the stage again, and the eco extraction, slew stage, final stage and views then ran by make
     - lane final setup +14.2 ps at SS, hold +1.5 ps at FF; ECO from -20.4 ps setup and -2.8 ps hold, 26 hold buffers, one routed-slew buffer beside its driver; the slew stage found no pin over
   * - first (e8df8fd), 02:40 to 03:40
     - lane sign-off at ``-j 4``; top from its floorplan
     - lane **SIGNOFF PASS**, 28 checks (``runs/lane_signoff_bffa74b.txt``); top global route -28.5 ps at SS after two repair rounds, every miss from ``u_top_regs/take_read``; stopped during the detailed route
   * - second (560378a), 03:41 to 04:10
     - top from its skew stage with ``take_read`` tapped 50 ps early
     - global route -36.4 ps at SS after two rounds, on the long select nets of the section table's read mux; stopped during the detailed route
   * - third (157b3d5), 04:11 to 05:16
     - top from its global route with repair rounds that go on while they gain
     - rounds gave -61.0, -42.8, -11.4 and +10.2 ps at SS, no overflow; detailed route 42 min to no violation; ECO stopped on DRT-0222 at ``wire10438/Y``; the sign-off steps that followed ran on the previous top's database and were stopped
   * - fourth (fc4313d), from 05:21
     - lane sign-off again; top from its ECO
     - lane SIGNOFF PASS again (05:22 to 05:57); top ECO from -8.5 ps setup and -2.8 ps hold before repair, 129 routed-slew buffers (105 beside their drivers), 1,417 nets rerouted, one unloaded buffer removed; slew stage: 5 buffers beside drivers of nets over a limit on the ECO's route

