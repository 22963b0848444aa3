=================================
Clock checks read half the wiring
=================================

The lane's skew check failed at 84.6 ps against 80 ps on the sign-off run of the layout of 974d1fa, while the flow's own report on the same extraction read 50.0 ps. The two disagreed in opposite directions: the engine's gated branch arrived 43 ps earlier in the check than in the flow, and the latest register a few picoseconds later.

The dump that every clock and flat-timing check reads is written by ``scripts/checks/measure.tcl``. It switched the timer's path divider to the one that the SPEF declares (``*DIVIDER |``) while reading it. Net names that hold a slash, such as ``clknet_0_u_engine/engine_clk`` or the nets inside a kept unit, then matched no net, and the dump recorded it without any check looking::

    annotation	60889	3286
    unannotated	clkbuf_0_u_engine\/engine_clk/Y
    unannotated	clkbuf_1_0_0_u_engine\/engine_clk/Y

A plain ``read_spef``, and ``read_spef -path`` for each lane at the top, leaves only drivers with no load unannotated (248 dummy clock loads and 8 unread SRAM outputs in a lane). The script now does that and writes only loaded drivers as unannotated, and every check fails (``FAIL unrun``) on a dump that lists one. ``make checks-fault`` plants such a line into a copy of the lane's slow dump, and ``check-lane-skew`` then fails with ``1 loaded drivers without parasitics``.

.. list-table::
   :header-rows: 1

   * - check, layout of 974d1fa
     - before (divider switched)
     - after (plain read)
   * - ``lane_skew``
     - 84.6 ps at SS, fail
     - 63.3 ps at FF, pass
   * - ``lane_insertion``
     - 313.3 ps at SS
     - 318.5 ps at SS
   * - ``lane_offsets``
     - 72.1 ps
     - 61.0 ps

The figures after the fix come from ``make check-lane-insertion check-lane-skew check-lane-offsets check-lane-clock-pin-slew`` with the dumps in a scratch folder, on ``build/signoff/fhgw_lane`` as that run left it. The flat-timing, top insertion and top skew figures of the previous pass rested on the same reading and are void. The pending row ``lane_skew`` was removed.
