=====================================================
Clean make signoff of the reset handshake mend
=====================================================

``make signoff SIGNOFF_RECORD=--record`` rebuilt both levels in a worktree of main on this machine. The build folder was empty at 16:32, when an invocation on the mend's first version (d2851b0) started; that one was stopped at 17:50 once the unit crossing bench showed that version's fault (``runs/reset_handshake.rst``). The invocation recorded here started at 18:13 on ab66617 (the mend's RTL, which main still has), and every stage reran in it by hash, since the RTL had changed. It stopped at the top's ECO at 20:38 on ``DRT-0222``: the stage's move of far register clock pins took all seven ``mac_clk`` pins off ``clknet_4_0__leaf_mac_clk``, and the router stopped on the buffer left without load. The ECO hook since a04545f removes such buffers (tried on that routed database first), and a second invocation at 21:08 on the same folder went on from the top's ECO by hash and reran every sign-off step.

.. list-table:: steps
   :header-rows: 1

   * - step
     - from
     - to
     - result
   * - lane flow, synthesis to GDS and views, 14 threads
     - 18:13
     - 19:11
     - pass
   * - lane sign-off, ``-j 4`` (first invocation)
     - 19:11
     - 19:42
     - SIGNOFF FAIL on ``mutants`` (25 of 30)
   * - top flow to detailed route, 11 threads
     - 19:11
     - 20:30
     - no violations (floorplan to global route 33 min, detailed route 42 min)
   * - top ECO
     - 20:30
     - 20:38
     - stopped, ``DRT-0222``
   * - lane sign-off, second invocation, with the pending row
     - 21:08
     - 21:41
     - SIGNOFF OPEN on ``mutants``
   * - top ECO and final stage
     - 21:08
     - 21:32
     - setup +1.2 ps at SS, hold +4.0 ps at FF by the lane's views
   * - top sign-off, ``-j 13``
     - 21:32
     - 22:21
     - SIGNOFF FAIL on ``electrical`` and ``levels``
   * - scan, reset and latency simulations
     - 21:32
     - 21:45
     - pass
   * - hand-off views and read-back
     - 21:45
     - 21:50
     - pass
   * - project checks
     - 22:21
     - 22:32
     - all pass but ``flat_timing``

From 18:13 to the last step the two invocations took 4 h 19 min, of which 30 minutes were the stopped ECO and the restart. Without them the critical path (lane flow, top flow, top sign-off, checks) is about 3 h 40 min, inside the 6.5 h target; that figure is summed from the steps above, not measured in one uninterrupted run.

The summary of the second invocation (``build/signoff/summary.txt``)::

    lane-signoff         open    SIGNOFF OPEN                       exit 0
    top-signoff          fail    SIGNOFF FAIL                       exit 1
    flat_timing          open    -4.9ps(setup,func,SS)  0ps         pending
    lane_insertion       pass    308.7ps(SS)            350ps
    top_insertion        pass    530.9ps(SS)            600ps
    lane_skew            pass    72.5ps(core_clk,FF)    80ps
    top_skew             pass    78.1ps(core_clk,FF)    100ps
    lane_offsets         pass    53.7ps/0unlisted       90ps/80ps
    top_offsets          pass    66.6ps/0unlisted       90ps/100ps
    lane_hold_buffers    pass    7.77%                  10%
    top_hold_buffers     pass    2.13%                  10%
    lane_utilization     pass    52.88%                 53%+/-1
    top_channels         pass    10.87um                12um
    lane_slvt            pass    0.26%                  25%
    top_slvt             pass    2.42%                  25%
    sim-scan             pass    exit 0
    sim-reset            pass    exit 0
    sim-latency          pass    exit 0
    views                pass    exit 0
    overall FAIL

Flat timing now passes on hold at every corner (+4.0 ps at FF, where the top of f81b7a9 gave -6.1 ps), since the ECO hook gives the registers that lane outputs reach 23 ps more hold margin. It fails on setup at SS by 4.9 ps on one path into a lane, ``u_cfg_bridge/reg_wdata[2]`` to ``u_lane7/reg_wdata_q[2]``, which the top's timing by the lane's views puts at +1.2 ps or better::

    mode  corner   setup ps   hold ps  setup fails  hold fails
    func  SS           -4.9      12.5            1           0
    func  FF          257.4       4.0            0           0
    func  TT          169.2       9.6            0           0
    shift SS          940.0      12.5            0           0
    shift FF          965.9       4.0            0           0
    shift TT          959.0       9.6            0           0

The top's three slew misses are each the input of a buffer that the ECO's routed-slew repair put beside its loads (``u_uplane_tx/eco_slew_4311057/A`` 346.3 ps, ``place8096/A`` 326.2 ps, ``u_uplane_tx/eco_slew_7111085/A`` 323.5 ps), and the final stage's own report lists them. A second pass of that repair on the ECO's route, or a scripted ECO on the routed database that sizes their drivers, was not run. Power reads 91.0 mW at the top because each lane counts with its own run's power only when that run says PASS.
