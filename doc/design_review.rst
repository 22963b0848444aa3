=============
Design review
=============

The plan was reviewed before any design work by readers who had only the requirements and the plan. Each finding was shown with a concrete failing case, and each fix is now part of the specification. The table names the test or run that covers each finding. A run named ``lane:NAME`` or ``top:NAME`` is the ``+test=NAME`` run of that level's testbench.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Firmware rewrites a carrier's sections while its message is being built, so the header and the PRB loop can disagree or read another carrier's rows. A one-cycle event pulse is seen by an ``apb_pclk`` flop only about 9% of the time.
     - serious
     - All configuration that core logic reads lives on ``core_clk`` behind ``cfg_bridge``. Section tables are double-banked, and a commit swaps the banks when the carrier's next message starts. Counters count on ``core_clk``.
     - ``top:workload`` (commits during a message and behind a stall), and the ``crossings`` check of the sign-off run
   * - R2
     - With a read-to-write-back distance of 12 cycles, pair 0's write meets pair 3's read in the same single-port bank (4,953 collisions a window), and stalling for them takes two windows past 30,000 cycles.
     - serious
     - Read-to-write-back is fixed at 11 cycles, reads in phase 0, write-backs in phase 3, sample writes in phase 1 or 2, and pass gaps of 12 cycles.
     - the bank assertion in the engine (every lane run), and ``FIGURE bin_latency_cycles`` of ``lane:workload`` with both windows ending together, 25,418 cycles on the RTL and on the lane's synthesized netlist (``make sim-latency``)
   * - R3
     - A window starting at buffer position 1 shares a word between two butterfly groups, and the second write-back restores a stale sample.
     - serious
     - The sample writer skips up to three positions so that every window starts on a word boundary.
     - ``lane:align`` (all four start alignments and the buffer wrap, bins checked)
   * - R4
     - A 100 by 160 um lane cannot hold two stacked 256x128 macros (168 um) or six in a row (100.3 um), and leaves 320 um2 for halos at 53%.
     - serious
     - The lane is sized from its macros, as two mirrored macro columns facing a central engine column, chosen by a placement study.
     - the floorplan study in ``runs/``, and the utilization check of the CI floorplan script
   * - R5
     - About 150 westward wires from each of lanes 4 to 7 need some 600 tracks in the channel under the MAC's quarter, where about 360 exist.
     - serious
     - Channels are 12 um or less and the lane's top-edge ports are narrowed to about 50 wires: bins without an index, a header beat for the tag, a byte-wide register bus, and core scan chains joined lane to lane.
     - the top's global route against the routed lane's views, with no overflow and 98 of 240 M2, 94 of 180 M4 and 34 of 135 M6 tracks used across that channel (``make check-floorplan-top`` at global route, commit 89c5be0), and the channel-width script (9.18 um between lanes, 10.87 um beside a bin buffer); the clean run at a1bf9e4 routed the top in detail with no router violation, and sign-off's routing check found 23 M4 spacing errors in that channel, all on the clock trunk's rule, which broke the kit's spacing and width tables (``runs/top_tree_grid.rst``); main's rule has not yet been detail-routed
   * - R6
     - The trunk to lane 7's clock pin, about 834 um from the entry, needs 317 ps, and a near lane padded to match drifts about 40 ps from a far one between corners.
     - serious
     - A short lane row, a trunk to the middle of the row, and branches of equal wire and buffer count to every lane. The split of the 600 ps insertion budget follows from measured figures.
     - the insertion-delay and skew scripts at every corner, on flat timing across both levels with each level's sign-off parasitics, in the clean run at a1bf9e4 (``runs/release.rst``): lane 334.8 ps from its pin and skew 69.9 ps at SS (pass); from the top pin 713.8 ps and block skew 155.4 ps at SS (fail, set by bin writers 6 and 7's row registers, ``runs/top_tree_grid.rst``); the lane pins lie within 1.7 ps of each other at SS at global route of main's top (``flow/fhgw_top/clock_report.tcl``). The 600 ps budget is not met
   * - R7
     - With ``cpri5_clk`` stopped, a pulse on ``cpri5_rst_n`` clears the core side's read pointer but not the write pointer, and the Gray pointer jumps when the clock returns.
     - serious
     - Each side of a crossing stays in reset until the other side reports through a synchronizer that it has been reset on clock edges. The core side times out a stopped write pointer. The PCS is required to keep its clock running.
     - ``lane:clock_stop``, ``lane:cpri_reset``, ``lane:both_reset``
   * - R8
     - Four hyperframes of lost sync leave a window built from both sides of the gap, and later tags 3.7 symbols wrong until the next frame boundary.
     - serious
     - Link-valid and discontinuity marks travel through ``cpri_fifo``. A discontinuity drops the open window, unlocks the loops, and holds bins until relock after a new frame boundary.
     - ``lane:los``
   * - R9
     - ``mac_rst_n`` alone at beat 120 of a 355-beat frame clears ``axis_tx`` without ``tlast``, and beats 121 to 355 then leave as a frame of their own.
     - serious
     - A start-of-frame mark travels in ``egress_fifo`` and ``axis_tx`` discards until one after its reset. The core side drops and counts the rest of the cut frame. The MAC's transmit path is reset by ``mac_rst_n`` as well.
     - ``top:workload`` (``mac_rst_n`` pulses in mid-frame, cut frames counted)
   * - R10
     - A back-off change 10,000 cycles after a window ends is used by that window's readout and removes the wrong phase ramp.
     - minor
     - Back-off and gain are copied into the window's tag when it is placed.
     - ``lane:regs``
   * - R11
     - A carrier transformed second in one symbol and first in the next leaves only about 65,000 cycles to read its rows, so a 79,000-cycle timer would send an overwritten symbol.
     - minor
     - The drop is by event: the carrier's next header beat ends the reading of its previous symbol, which is counted and aborted.
     - ``top:workload`` (a stall that holds symbols of both streams back, and the drop rule checked for every missing window)
   * - R12
     - The kit's fakeram simulation model ORs each write into the old word, so an in-place FFT simulated with it is wrong.
     - minor
     - The project's simulations use behavioural models with plain write semantics, named as the macros' models in the sign-off configuration.
     - every bench run on RTL and netlists

A second reading of the plan against the requirements gave four more cases, each checked by a directed test on the RTL. All four held for the plan as it was first written, and the specification had already settled each of them before the tests were run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R13
     - Tagging the eighth symbol of a subframe as LTE slot 1, symbol 0 puts the second half of every subframe in the wrong place, because O-RAN at 15 kHz counts one slot of 14 symbols a subframe. A model written from the same plan agrees, so no end-to-end test notices.
     - serious
     - The header carries slot ID 0 and symbol ID 0 to 13 within the subframe. The seven-symbol count stays inside the timing loop.
     - ``top:workload`` and ``top:full_rate``, which derive every message's frame, subframe, slot and symbol IDs from the CPRI stimulus alone
   * - R14
     - Bins sent in ascending FFT index (1 to 600, then 1,448 to 2,047) and stored as they arrive make PRB 0 carry the data of PRB 50.
     - serious
     - The bin port order is subcarrier -600 to -1, then +1 to +600, so PRB 0 is the lowest frequency.
     - tones at subcarriers -595 and +5 in ``lane:align`` (bins 5 and 604) and in ``top:workload`` and ``top:full_rate`` (PRB 0 and PRB 50)
   * - R15
     - A formatter slower than the MAC within a frame lets ``m_axis_tvalid`` drop before ``tlast``, and a MAC that starts a frame before holding all of it underruns on the wire.
     - serious
     - The formatter produces a PRB in four cycles, well above the MAC's rate, and the stream is checked for gaps.
     - a bench assertion in every top run (no drop of ``m_axis_tvalid`` inside a frame while ``m_axis_tready`` is high), and ``top:full_rate`` with 16 carriers at 100 PRBs
   * - R16
     - Firmware that commits a bank and at once writes the next update overwrites the bank before it is switched in, or a bank that a message is still reading.
     - serious
     - ``COMMIT`` reads pending until the carrier's next message takes the new bank, and a section write to a carrier with a commit pending ends with ``apb_pslverr``. A carrier also swaps while it is silent, which it becomes 131,072 core cycles after its last header beat and is after a core reset, so a carrier without link, lock or enable switches at once and can be updated again. Banks are read only at a take, so a swap in any other cycle leaves every message on one whole bank.
     - ``top:silence`` (commits held to the next take while carriers send, held after their link stops until they fall silent and then cleared without a core reset, a second update switched in at once, and a lane updated twice without link that sends with the second update when its link returns), ``top:workload`` (commit during a message, second update right after the clear, commit behind a stall, a carrier without link switched by the time it is silent), ``top:apb`` (commits of carriers silent since the reset swap at once, and only the bits written as 1)

