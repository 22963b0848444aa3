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
   * - fourth (fc4313d), 05:21 to 06:19
     - lane sign-off again; top from its ECO
     - lane SIGNOFF PASS again (05:22 to 05:57); top ECO from -8.5 ps setup and -2.8 ps hold before repair, 129 routed-slew buffers (105 beside their drivers), 1,417 nets rerouted, one unloaded buffer removed; slew stage: 5 nets over a limit on the ECO's route, each given a buffer beside its driver; final stage setup +12.1 ps at SS, hold -1.0 ps at FF on two bin-writer paths; stopped
   * - top final stage alone (d00f9e4), 06:25 to 06:32
     - ``make final-top`` with the final hook's hold swaps
     - four SDFHx1 launching flip-flops moved from LVT to RVT; setup +12.1 ps at SS, hold +2.1 ps at FF, no slew miss
   * - fifth (d00f9e4), 06:32 to 06:50
     - lane and top sign-off
     - top ``gatesim`` failed in every run on the new ``sym_loop`` range assertion (``tag_sym`` holds no value before its first load, and the gate-level runs start at random); stopped
   * - sixth (bffa74b), 07:02 to 08:11
     - every step; the assertion now holds once a tag is loaded, with both synthesis netlists byte for byte unchanged, so no layout stage reran
     - lane **SIGNOFF PASS** (``runs/lane_signoff_bffa74b.txt``); top **SIGNOFF FAIL** on ``levels`` alone (``runs/top_signoff_bffa74b.txt``): its sign-off started beside the lane's, since the top's flow had nothing to rebuild, and found no lane run; every other check of the top passed; project checks pass but ``lane_skew``; scan, reset and latency simulations and the hand-off views pass
   * - top sign-off again (bffa74b), 08:01 to 08:45
     - ``signoff run signoff/fhgw_top.toml --record --out build/signoff/fhgw_top_levels -j 13`` after the lane's run, the same layout
     - top **SIGNOFF PASS**, 29 checks, ``levels`` among them (``runs/top_signoff_bffa74b_rerun.txt``); power 538.9 mW with each lane counted at the 55.94 mW of its run

The sixth invocation's summary (``build/signoff/summary.txt``), written before ``lane_skew`` had its pending row::

    item                 result  figure               limit       note
    lane-flow            pass    exit 0
    lane-signoff         pass    SIGNOFF PASS                     exit 0
    top-synth            pass    exit 0
    top-flow             pass    exit 0
    top-signoff          fail    SIGNOFF FAIL                     exit 1
    flat_timing          pass    1.5ps(hold,func,FF)  0ps
    lane_insertion       pass    315.0ps(SS)          350ps
    top_insertion        pass    534.6ps(SS)          600ps
    lane_skew            fail    81.7ps(core_clk,FF)  80ps
    top_skew             pass    86.1ps(core_clk,FF)  100ps
    lane_offsets         pass    60.8ps/0unlisted     90ps/80ps
    top_offsets          pass    65.6ps/0unlisted     90ps/100ps
    lane_hold_buffers    pass    8.40%                10%
    top_hold_buffers     pass    1.63%                10%
    lane_utilization     pass    52.84%               53%+/-1
    top_channels         pass    10.87um              12um
    lane_slvt            pass    0.27%                25%
    top_slvt             pass    2.22%                25%
    lane_clock_pin_slew  pass    N/A                  SDC         (the SDC sets no set_max_transition on clocks)
    top_clock_pin_slew   pass    N/A                  SDC         (the SDC sets no set_max_transition on clocks)
    sim-scan             pass    exit 0
    sim-reset            pass    exit 0
    sim-latency          pass    exit 0
    views                pass    exit 0
    overall FAIL

Figures of the top in the sixth invocation: setup +12.1 ps at SS (``u_uplane_tx/message_onehot[13]`` to ``row_a[86]``), hold +2.1 ps at FF, worst slew 318.9 ps at SS (``u_uplane_tx/_19317_/A2``), 0 capacitance misses, IR drop 1.40% on VDD and 1.29% on VSS, power 91.4 mW without the lanes, mutants 27 of 30 and 17 of 20, drc on 3 items. Flat timing by the project's check::

    mode  corner   setup ps   hold ps  setup fails  hold fails
    func  SS           12.1      15.2            0           0
    func  FF          280.0       1.5            0           0
    func  TT          185.4      11.3            0           0
    shift SS          959.6      15.2            0           0
    shift FF          981.0       2.1            0           0
    shift TT          975.4      11.3            0           0
    CHECK flat_timing PASS 1.5ps(hold,func,FF) 0ps

The miss: the lane's skew outside its scheduled offsets is 81.7 ps at FF against 80 ps. Its late end is the ``sram_early`` macro clock pin ``g_carrier[1].u_buffer/g_bank[0].u_bank.u_macro/clk``, +57.8 ps against its -40 ps offset (17.8 ps after the core_clk mean), and its early end ``u_engine/u_butterfly/buffer_y_wdata[34]`` at -24.0 ps; the lane of 5739602 gave 72.5 ps. Mending it needs the lane's clock tree to be built again, which was not done in this session; it stands in ``signoff/pending`` as ``lane_skew``.

The session's ``make signoff`` invocations did not run from an empty build folder, and none ran uninterrupted from synthesis to the last step, so the 6.5 h target was not measured here. Stage times measured in them: lane flow 56 min at 14 threads; top global route 11 to 17 min with up to four repair rounds; top detailed route 42 min; top ECO 24 min, its extraction and slew stage 22 min and final stage 7 min at 11 threads; the lane's sign-off 32 to 36 min at ``-j 4``; the top's sign-off 57 min at ``-j 13`` beside the lane's; checks 11 min.
