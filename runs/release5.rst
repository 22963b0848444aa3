=====================================================
Make signoff from an empty build folder (issue 28)
=====================================================

The ``make signoff`` of bffa74b left the lane's skew outside its schedule at 81.7 ps at FF against 80 ps, and its two sign-off verdicts came from two invocations (``runs/release4.rst``). This record gives the changes that followed and the ``make signoff SIGNOFF_RECORD=--record`` invocations on one build folder that was empty when the first of them started, in a worktree of main on this machine. Every stage of both levels was built in that folder; a later invocation reran a stage only where its inputs' content had changed.

Changes
=======

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - cause it answers
   * - 4b119a1
     - lane skew stage: a tap whose tree net's nearest load lies beyond the 40 um bound is also tried with a second clock buffer beside its pin, and every trial is judged at the worse of the slow and fast corners
     - bank 0 of carrier 1 was tapped 64 um from its clock pin; the routed wire (about 1.9 kOhm, mostly M3) charged the macro pin's 25 fF in 46.8 ps at FF, and the pin arrived 17.8 ps after the core_clk mean instead of 40 ps before it
   * - 95951e8
     - top final hook: an endpoint still within 2 ps of a hold miss after the flip-flop swaps has the LVT cells of its worst min path moved to RVT in place, under the same 30 ps setup rule
     - the first invocation's final stage left ``g_bin[2].u_bin_writer/row_data[10]`` to its macro's ``wd_in[10]`` at -1.0 ps at FF, through the ECO's routed-slew buffer (BUFx6f, LVT)
   * - 916b459, bcf91eb
     - the slew stage keeps its buffer beside the driver, but uses the ECO's rule (halfway to the loads over the limit, unless the driver is near its own limit) for a net with a block input over its limit; a copy of an unchanged database takes the current date. 916b459 used the ECO's rule for every net, and its halfway buffer on ``u_uplane_tx/net6891`` read 336 ps at its own input: a buffer beside a driver near its own limit, otherwise halfway to the loads over the limit; a copy of an unchanged database takes the current date
     - the stage had put a buffer beside ``place7795`` (8.7 ps at its output), and ``u_lane5/reg_wdata[4]``, 89 um away, read 134 ps at SS against the lane input's 120 ps; the copy kept ``eco.odb``'s date, so make ran the lane's slew stage on every call

Runs
====

Build folder ``/var/cache/fhgw-build5`` (``build`` in the worktree), empty at 15:30 on 2026-12-29. Each invocation emptied the sign-off steps and results; lane 14 threads, top 11, lane sign-off ``-j 4``, top sign-off ``-j 13``.

.. list-table::
   :header-rows: 1

   * - invocation (commit)
     - what ran
     - result
   * - first (4b119a1), 15:30 to 18:25
     - every stage of both levels from synthesis; the lane's sign-off; the top's sign-off was stopped at its start
     - lane flow 15:30 to 16:18; its skew stage put a pin buffer on banks 0 and 2 of carrier 1 (trial offsets +4.7 / +6.3 and -4.3 / -1.2 ps at slow / fast, target -40 ps). Lane **SIGNOFF PASS**, 27 checks, with ``lock`` not applicable, since the worktree stood where the tool found no lock to compare; ``signoff run signoff/fhgw_lane.toml --only lock`` then passed. Top flow 16:18 to 18:22: global route rounds -89.2, +0.7, +9.0 and +13.4 ps at SS, no overflow; detailed route 31 min, no violation; ECO from +8.3 ps setup and -15.4 ps hold, 134 routed-slew buffers (120 beside their drivers), 810 hold buffers, 2,005 nets rerouted; slew stage 3 nets, each given a buffer beside its driver; final hook 10 flip-flops to RVT; final setup +8.3 ps at SS, hold -1.0 ps at FF at ``g_bin[2].u_bin_writer/u_ram.u_macro/wd_in[10]``
   * - second (95951e8), 18:27 to 19:41
     - top final stage with the hook's path swaps; lane sign-off again; top sign-off, stopped once its ``electrical`` had failed
     - the hook moved ``eco_slew_11212240`` (BUFx6f) to RVT: final setup +8.3 ps, hold +1.2 ps. Lane **SIGNOFF PASS**, 28 checks. Top ``electrical`` FAIL at SS and TT in both modes: ``u_lane5/reg_wdata[4]`` 134.0 ps at SS against 120 ps, behind the slew stage's buffer beside ``place7795``, 89 um away; every check that had ended before it passed
   * - third (916b459), 19:41 to 20:19
     - top slew and final stages with the ECO's rule for every net; lane sign-off again, whose step log the next invocation emptied before it was read; stopped at the start of the top's sign-off
     - slew stage 3 buffers, 1 beside its driver; final setup +1.1 ps at SS, hold +1.2 ps, and ``u_uplane_tx/slew_fix_013281/A`` at 336.0 ps against 320 ps, a halfway buffer on ``u_uplane_tx/net6891``
   * - fourth (bcf91eb), 20:21 to 22:04
     - top slew and final stages with a buffer beside the driver but the ECO's rule where a block input is over its limit; every sign-off step
     - slew stage 3 buffers, 2 beside their drivers and the one on ``net7795`` halfway to ``u_lane5/reg_wdata[4]``; final setup +8.3 ps at SS, hold +1.2 ps at FF, no pin over a slew limit. Lane **SIGNOFF PASS**, 28 checks (``runs/lane_signoff_bcf91eb.txt``, 20:21 to 20:54); top **SIGNOFF PASS**, 29 checks with ``levels`` (``runs/top_signoff_bcf91eb.txt``, 20:54 to 21:48); every project check, simulation and the views pass

Summary
=======

The fourth invocation wrote ``build/signoff/summary.txt`` with the ``lane_skew`` row still in ``signoff/pending``. That summary gave ``lane_skew`` as fail with the note "passes, so its pending row must go", and overall FAIL. Every other line was as below. The row was then removed, and ``scripts/checks/summary.py`` was run again on the same steps and results::

    item                 result  figure               limit       note
    lane-flow            pass    exit 0
    lane-signoff         pass    SIGNOFF PASS                     exit 0
    top-synth            pass    exit 0
    top-flow             pass    exit 0
    top-signoff          pass    SIGNOFF PASS                     exit 0
    flat_timing          pass    1.2ps(hold,func,FF)  0ps
    lane_insertion       pass    310.7ps(SS)          350ps
    top_insertion        pass    523.2ps(SS)          600ps
    lane_skew            pass    68.2ps(core_clk,FF)  80ps
    top_skew             pass    84.5ps(core_clk,FF)  100ps
    lane_offsets         pass    57.7ps/0unlisted     90ps/80ps
    top_offsets          pass    66.6ps/0unlisted     90ps/100ps
    lane_hold_buffers    pass    8.19%                10%
    top_hold_buffers     pass    2.02%                10%
    lane_utilization     pass    52.84%               53%+/-1
    top_channels         pass    10.87um              12um
    lane_slvt            pass    0.27%                25%
    top_slvt             pass    2.17%                25%
    lane_clock_pin_slew  pass    N/A                  SDC         (the SDC sets no set_max_transition on clocks)
    top_clock_pin_slew   pass    N/A                  SDC         (the SDC sets no set_max_transition on clocks)
    sim-scan             pass    exit 0
    sim-reset            pass    exit 0
    sim-latency          pass    exit 0
    views                pass    exit 0
    overall PASS

Flat timing by the project's check::

    mode  corner   setup ps   hold ps  setup fails  hold fails
    func  SS            6.0      15.7            0           0
    func  FF          262.0       1.2            0           0
    func  TT          172.4       8.6            0           0
    shift SS          971.6      15.7            0           0
    shift FF          985.4       1.2            0           0
    shift TT          980.7       8.6            0           0
    CHECK flat_timing PASS 1.2ps(hold,func,FF) 0ps

Lane skew outside the schedule (core_clk; cpri_clk stays under 29 ps). Bank 0 of carrier 1 is still the late end, now at +3.0 ps against the mean at FF instead of +17.8 ps, with its pin buffer::

    SS core_clk     4740 sinks  skew    56.0 ps  late g_carrier[1].u_buffer/g_bank[0].u_bank.u_macro/clk (sram_early) +36.2  early u_engine/buffer_y_row[7]$_DFF_P_/CLK (-) -19.8
    FF core_clk     4740 sinks  skew    68.2 ps  late g_carrier[1].u_buffer/g_bank[0].u_bank.u_macro/clk (sram_early) +43.0  early u_engine/u_butterfly/buffer_y_wdata[37]$_DFFE_PP_/CLK (-) -25.2
    TT core_clk     4740 sinks  skew    64.2 ps  late g_carrier[1].u_buffer/g_bank[0].u_bank.u_macro/clk (sram_early) +41.0  early u_engine/u_butterfly/buffer_y_wdata[37]$_DFFE_PP_/CLK (-) -23.2
    CHECK lane_skew PASS 68.2ps(core_clk,FF) 80ps

Figures of the top: setup +8.3 ps at SS, hold +1.2 ps at FF, no pin over a slew limit, IR drop 1.57% on the worse rail, power 538.5 mW with each lane counted at its run's 55.9 mW, mutants 27 of 30 and 17 of 20, 0 DRC violations beyond the stock classes, 0 router violations. Lane: setup +6.0 ps at SS, hold +10.8 ps at FF, IR drop 0.69%, 28 of 30 and 19 of 20 mutants.

What this run is not: one uninterrupted ``make signoff`` from an empty folder. Every stage of both levels was built in this folder from empty by the first invocation (lane flow 48 min, top flow 2 h 4 min with the lane's sign-off beside it). The fourth invocation rebuilt the top's slew and final stages by hash and ran every sign-off step, check, simulation and view. The 6.5 h target was therefore not measured in one piece. ``doc/skew_schedule.rst`` was made from the layouts of 95951e8, whose lane is this one and whose top differs from this one only in the slew stage's three buffers.
