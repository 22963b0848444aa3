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


Commit rule of R16
==================

The silence rule that closed R16 was reviewed in the same way, against two properties that the section path must keep: firmware can update the sections of every carrier, and every message is built from one whole bank. The cases were worked through "Sections and commit", "U-plane messages" and "Bin port" of the specification, the ``COMMIT`` row and "Where requests meet" of the interface description, ``top_regs`` and ``uplane_tx``, and the model's ``SectionBanks``. In every case the specification gives one outcome for each message, and no message mixes two banks. The findings that follow the cases are open and are not yet part of the specification.

Cases 4, 9 and 12 and findings R16a, R16b, R16d, R16e and R16g were also run on ``SectionBanks`` outside its self-test. The self-test passes all 33 of its checks, which include cases 1 and 8.

.. list-table::
   :header-rows: 1
   :widths: 4 22 50 24

   * - case
     - request
     - outcome under the specification
     - covered by
   * - 1
     - Firmware commits and at once writes the next update.
     - A sending carrier rejects the write with ``apb_pslverr`` until its next take. A silent carrier swaps in the cycle after the ``COMMIT`` write, long before the next access crosses the bridge, so the write is accepted into the new shadow bank. ``top_regs`` checks the pending bit in the stage in which a swap clears it, so a write checked in the swap cycle is still rejected. Both properties hold.
     - ``top:silence``, ``top:workload``
   * - 2
     - Commit to a carrier whose lane never had a link.
     - The carrier is silent from the core reset, swaps in the cycle after the write and takes a second update at once. Its first message after the link comes up uses the last committed bank. Both properties hold.
     - ``top:apb``, ``top:silence`` (lane 2)
   * - 3
     - Link lost in mid-message.
     - The message keeps the entries that it read at its take. Windows that ended before the discontinuity still leave the engine, so the last header beat can follow the loss by about 24,200 cycles. A pending commit clears at the take of such a symbol, or 131,072 cycles after the last header beat. Both properties hold.
     - ``top:silence`` stops lane 0's link, but not in mid-message with a commit pending
   * - 4
     - Link returning in the cycles around a commit.
     - A returning link gives no header beat before a radio frame boundary, an acquisition and two good measurements, which take at least three symbols and so more than the interval. The carrier is therefore silent at the commit, swaps at once, and its first message after the return uses the new bank. Only the cycle of the header beat itself is left open (R16e).
     - ``top:silence`` (lane 2)
   * - 5
     - Commit while ``TX_EN`` is clear.
     - ``uplane_tx`` still takes and discards every completed symbol, so a sending carrier swaps at its next take and a silent one at once. Both properties hold, but the interface describes another rule (R16c).
     - not run
   * - 6
     - Carrier disabled in its lane.
     - The open window is dropped and a window already in the engine is still sent, so the last header beat comes within about 24,200 cycles of the disable. The commit clears at that symbol's take or 131,072 cycles after its header beat. Both properties hold.
     - not run
   * - 7
     - Unlocked loop.
     - No window is placed while the loop is unlocked, so the carrier behaves as in case 6. Relock takes at least three symbols, so a carrier that loses lock always falls silent before it sends again. Both properties hold.
     - not run
   * - 8
     - Commit right after a core reset.
     - Every carrier is silent from the reset, so a commit swaps in the next cycle. Accesses made before the bridge has finished its handshake end with ``apb_pslverr`` and change nothing. Both properties hold.
     - ``top:apb``, and the model's self-check of a commit after a core reset
   * - 9
     - Symbols late behind an egress stall near the interval.
     - The lane's bin port has no backpressure, so header beats arrive on time during any MAC stall, and no stall can make a sending carrier silent. A locked carrier's header beats are at most about 95,600 cycles apart (R16a), 35,500 cycles inside the interval. The requirements allow one symbol rate (20 MHz LTE, 36 core cycles a sample), so no configuration comes closer. A carrier whose last symbol waits in the queue beyond the interval swaps when it falls silent, and that symbol, taken later, uses the new bank whole, as it would with the swap at its take. A sending carrier's update waits for the end of the stall (R16b).
     - ``top:workload`` (a commit held behind a stall of about two symbols); a stall beyond the interval is not run
   * - 10
     - Two carriers of one lane.
     - Each carrier has its own count, restarted only by header beats with its own ``bin_carrier``. The wait of one carrier's window behind the other's in the engine is part of the gap in R16a. One ``COMMIT`` write to both swaps each on its own event. Both properties hold.
     - ``top:silence`` (carriers 0 and 1, carriers 4 and 5)
   * - 11
     - Firmware that polls ``COMMIT``.
     - A sending carrier reads pending until its next take, a carrier that has stopped sending until 131,072 cycles after its last header beat, and a silent carrier reads clear at the first poll. The interface gives firmware no bound for its poll (R16c), and a clear bit cannot tell a swap from a lost write (R16d).
     - ``top:silence``, ``top:workload``
   * - 12
     - A message that starts in the swap cycle.
     - A take swaps a pending commit in its own cycle, and the entries are read in the next cycle from the bank index held at the take, so a silent swap in that cycle does not reach the read. A take in the cycle of the ``COMMIT`` write uses the old bank even when the carrier is silent in the next cycle. A message reads no bank after its take, so a later swap cannot change it. Both properties hold.
     - the model's self-check of a commit in the cycle of a take; a take of a silent carrier is not run on the RTL

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R16a
     - The specification bounds a locked carrier's header beats at a symbol period plus one window's time in the engine, about 92,100 cycles. Two windows of one carrier can end 2,304 samples (82,944 cycles) apart: 2,208 for a symbol with the long prefix, 8 from the integral term at its limit, 16 from the proportional term at ``KP`` 0 with an error of 32, and 72 when ``BACKOFF`` is written from 72 to 0 between the placements. The engine adds up to about 12,600 cycles when the other carrier's window is ahead, so the worst gap is about 95,600 cycles. The conclusion stands with 35,500 cycles of margin, but the stated figure is not the bound.
     - minor
     - Open. The specification should derive the gap from the loop's limits and the back-off range, and give its margin to the interval.
     - Should be covered by a locked carrier that holds a commit across a ``BACKOFF`` step from 72 to 0 in ``top:silence``. On ``SectionBanks``, header beats 95,568 and 131,071 cycles apart keep a commit to the take, and 131,072 cycles apart clear it before the take.
   * - R16b
     - A MAC that holds ``m_axis_tready`` low for longer than a symbol period stops every take, because ``uplane_tx`` waits in its message for room in ``egress_fifo``. The lanes' header beats keep coming, so no sending carrier falls silent. Every commit of a sending carrier then stays pending, and every section write to it fails, for as long as the stall lasts. The requirements set no limit on a stall, so firmware cannot update a sending carrier while the MAC holds the stream. The update is applied whole when the stream resumes.
     - minor
     - Open. A queued symbol that its carrier's next header beat removes unread reads no bank, so a pending commit can swap in that cycle as at a take, which bounds the wait to about two symbol periods under any stall. Otherwise the specification and the interface should state that an update waits for the stream.
     - ``top:workload`` checks the commit held through a stall of about two symbols. A stall of several symbols with a commit pending, and the clear after it, should be added. On ``SectionBanks``, fifty symbol periods of header beats without a take keep the commit pending.
   * - R16c
     - The interface describes the ``COMMIT`` swap as "at its next message", and its row in "Where requests meet" has the commit wait for "the carrier's next message". The specification swaps at the next take, whether or not a message is sent, so with ``TX_EN`` clear or no enabled section a bench written from the interface expects the bit held where the design clears it. The interface also gives firmware no bound for how long the bit reads pending.
     - minor
     - Open. Both places should name the next take of a completed symbol, sent or not, and give the bound. While the MAC accepts beats at its line rate, a commit clears within 131,072 cycles (118.5 us) of the ``COMMIT`` write, because a sending carrier is taken within about 113,000 cycles and any other carrier falls silent by then.
     - Should be covered by a commit of a sending carrier with ``TX_EN`` clear in ``top:silence``, cleared at its next take. Not run.
   * - R16d
     - ``COMMIT`` toggles the bank selection, so a second commit without a new update switches the carrier back, and for a silent carrier this now happens at once. ``apb_presetn`` can lose the answer to a ``COMMIT`` write that the core side completes, and firmware that repeats the write then gets two swaps. ``ACTIVE`` shows the old sections again, ``COMMIT`` reads 0 and no error is reported. On a sending carrier the same repeat is absorbed while the first commit is pending.
     - minor
     - Open. The interface should state that a commit cannot be repeated safely after its swap and that firmware reads ``ACTIVE`` before it repeats one. As an alternative, a commit could swap only when the shadow bank has been written since the last swap.
     - Should be covered by two ``COMMIT`` writes to a silent carrier without a section write between them in ``top:apb``, with ``ACTIVE`` read after each. On ``SectionBanks`` the second commit returns the active bank to the old entries.
   * - R16e
     - A carrier is silent "until its first header beat" and from 131,072 cycles "after its last header beat", which leaves the cycle of the beat itself open. When a header beat arrives in the cycle after a ``COMMIT`` write to a silent carrier, one reading swaps at once and the other holds the commit about 1,200 cycles to the take of that beat's symbol. ``top_regs`` and the model both judge the carrier silent in that cycle, from the count before the beat. Every message is the same under either reading, but a cycle-exact check of ``COMMIT`` cannot be written from the text.
     - minor
     - Open. The specification should state that the cycle of a header beat still counts as silent when the cycle before it did.
     - Should be covered by a self-check of the model. The cycle cannot be reached through the APB port of the top bench. On ``SectionBanks`` the commit clears in the cycle of the beat.
   * - R16f
     - A silent swap can fall in any cycle, apart from any take, so a read of that carrier's ``ACTIVE`` or ``SECTION`` entries can meet it. ``top_regs`` takes the bank from the selection in its decode stage, so a read decoded in the swap cycle returns the entry from before the swap. "Where requests meet" has no row for this, although the requirements (Deliverable) ask for the outcome wherever requests meet on one resource.
     - minor
     - Open. The interface should add the row: a read of ``ACTIVE`` or ``SECTION`` decoded in the cycle of that carrier's swap returns the banks as they were before the swap.
     - Should be covered by an assertion or a formal check on ``top_regs``, since the cycle cannot be reached through the APB port of the top bench.
   * - R16g
     - The hold protects no message. The banks are read only in the cycle after a take, from the index held at it, and the specification already states that a symbol taken in the cycle of the ``COMMIT`` write uses the old bank and every later one the new bank, whichever event swapped. A swap in the cycle after every ``COMMIT`` write would therefore give every carrier the same messages, and ``SectionBanks`` gives the same messages with header beats 131,072 cycles apart, where the commit clears before the take. The hold and its release by silence only delay firmware, and they cost sixteen 17-bit counters in ``top_regs``, the interval with its bound (R16a), and findings R16b, R16c and R16e.
     - minor
     - Open. Swap every commit in the cycle after its ``COMMIT`` write and remove the silence count, so that ``COMMIT`` reads pending for one cycle and firmware reads ``ACTIVE`` to see the new sections. This relies on the one access in flight at the bridge, as the silence rule already does for silent carriers.
     - The ``top:silence``, ``top:workload`` and ``top:apb`` runs, with their expectations changed to a swap at the write.

Closure findings
================

The first full sign-off pass left misses whose fixes changed the design or its tests. Each is listed with the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The synchronized core reset fed about 3,578 register bits across the top in one cycle, and setup missed by 73.4 ps at SS into ``u_top_regs`` at global route. An early clock on the synchronizer only moved the miss.
     - serious
     - One reset register for each unit at both levels, data registers read only under a valid without reset, and the specification's reset table. ``reset_early`` is removed.
     - ``lane:core_reset``, ``lane:both_reset``, every top run, and the four-state reset simulation on both synthesized netlists (``runs/reset_fanout.rst``). Timing at the top is not yet measured on this RTL.
   * - C2
     - The lane's ``rtl`` check left ``u_cpri_rx.boundary_bfn`` unmatched, because the receiver carried four BFN bits that nothing reads, which the flow keeps and the check's reference side removes.
     - minor
     - The receiver stores only the low 8 bits of the BFN, and the CPRI FIFO entry is 70 bits.
     - Sign-off's ``rtl`` check on the synthesized lane (``runs/lane_rtl_bfn.rst``) and on the routed lane's sign-off run.
   * - C3
     - The workload leaves ``bin_i`` bits 0 and 1 and ``bin_q`` bit 0 almost constant, so a fault there would depend on other runs to be seen.
     - minor
     - A case in which every bin bit takes both values, checked against the model. The design is unchanged.
     - ``lane:low_level``, which catches ``bin_i[0]`` stuck at 0 at the port and on bin beats (``runs/low_bits.rst``).
   * - C4
     - The lane's skew stage fed two history macros from the lane's clock input and the root net through long wires, so their arrivals moved by up to 113 ps from the mean between corners.
     - serious
     - A tap qualifies only within 40 um of its pin.
     - The lane's skew and offsets checks on the routed lane (``runs/lane_w14_trial.rst`` for the taps).
   * - C5
     - With the full 8.64 um channel between lanes the 67.50 um lane took a 77.76 um pitch on the 1.728 um grid, and the bounding box came to 411,432 um2 against the 410,000 um2 goal.
     - minor
     - Lanes stand at least 8 um apart on the grid (a 76.03 um pitch), which gives 618.62 by 652.32 um.
     - The top's floorplan stage and the channels check.
