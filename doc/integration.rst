=================
Integration notes
=================

Dalhart-FHGW is delivered as one hard macro, ``fhgw_top``, in ASAP7. It takes eight CPRI option 3 links from the SerDes PCS and sends O-RAN split 7.2 downlink U-plane messages on a 64-bit AXI4-Stream to a 25G Ethernet MAC, which is placed in the notch of the macro's L. The core clock runs at 1,105.92 MHz (904 ps). The macro holds eight hardened lanes (``fhgw_lane``) in one row and 72 SRAM macros, eight in each lane and one bin buffer for each lane.

The design is signed off at both levels but not released. In the ``make signoff`` of bcf91eb (``runs/release5.rst``) the lane of 4b119a1's files and the top of bcf91eb both give SIGNOFF PASS (``runs/lane_signoff_bcf91eb.txt``, ``runs/top_signoff_bcf91eb.txt``), and every project check passes: flat setup +6.0 ps at SS and hold +1.2 ps at FF, lane skew 68.2 ps at FF against 80 ps. Each lane input takes an edge of at most 120 ps, the ``max_transition`` that the lane's views carry. Every figure below names the run that made it, and many are of earlier layouts: the lane of 27e1f2d and the top of f81b7a9 (``runs/lane_signoff_27e1f2d.txt``, ``runs/top_signoff_f81b7a9.txt``), and the clean run of a1bf9e4 where no later run has measured them. The outline and pin map below are those of main's top floorplan; the lane's width is 67.5 um against the 67.392 um given below.

Outline and placement
=====================

The macro is an L inside a bounding box of 616.896 by 652.32 um (402,414 um2 against the requirements' goal of 410,000), with its origin at the lower left corner. Its outline runs through (0, 0), (616.896, 0), (616.896, 326.16), (308.448, 326.16), (308.448, 652.32) and (0, 652.32). The upper right quarter, from (308.448, 326.16) to (616.896, 652.32), is the notch, and it is the MAC's. The stream pins face it across the L's inner vertical edge.

.. list-table:: placement inside the macro (floorplan of main's top on the 14-bit lane, run top-main-0921733)
   :header-rows: 1

   * - part
     - placement
   * - lanes ``u_lane0`` to ``u_lane7``
     - one row along the bottom edge, lane N at x = 8.64 + 76.032 N um, y = 8.64 um, unrotated, each 67.392 by 308.88 um, with 8.64 um channels between them
   * - bin buffers (``fakeram7_256x256``)
     - two rows of two facing pairs in the upper left quarter, next to the inner corner, from x = 136.566 um and y = 466.56 um
   * - channel between the lane row and the notch
     - 8.64 um, above lanes 4 to 7

A LEF macro is a rectangle, so ``fhgw_top.lef`` gives the bounding box as its size. Its obstructions cover the L only, and the notch is free on every layer. The chip's floorplan must therefore let the MAC overlap the macro's bounding box in the notch.

Pins
----

Signal pins sit on four edges: the bottom, the left, the notch's vertical edge, and the right edge of the lane row, which carries only the ends of the core-clock scan chains. The notch's lower edge (y = 326.16 um) and the top edge carry none.

.. list-table:: pin map by edge (floorplan of main's top, run top-main-ac787b2)
   :header-rows: 1

   * - edge
     - layer
     - ports
     - position
   * - bottom (y = 0)
     - M5
     - ``cpriN_clk``, ``cpriN_rst_n``, ``cpriN_data``, ``cpriN_k``, ``scan_in[N+4]``, ``scan_out[N+4]``
     - straight below lane N, 40 pins from x = 26.844 + 76.032 N to 57.804 + 76.032 N um, ``scan_in`` first and ``scan_out`` last, the clock in the middle
   * - left (x = 0), lower half
     - M4
     - ``scan_in[0]`` to ``scan_in[3]``
     - y = 308.94 to 315.852 um, level with lane 0's ``scan_core_in`` pins, where the core-clock chains enter the lane row
   * - left (x = 0), upper half
     - M4
     - ``core_clk``, ``core_rst_n``, ``mac_clk``, ``mac_rst_n``, the APB port, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` bits 12 to 17
     - 112 pins in that order from y = 329.58 um up to 646.908 um
   * - right (x = 616.896 um), lower half
     - M4
     - ``scan_out[0]`` to ``scan_out[3]``
     - y = 308.94 to 315.852 um, level with lane 7's ``scan_core_out`` pins, where the core-clock chains leave the lane row
   * - notch (x = 308.448 um)
     - M4
     - ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tlast``, ``m_axis_tuser``, ``m_axis_tvalid``, ``m_axis_tready``
     - 76 pins in that order from y = 328.38 um up to 364.38 um, facing the MAC

Supplies
========

``VDD`` and ``VSS`` (0.7 V) are pins on M9, whose straps run upright over the whole L. In the clean run of a1bf9e4 each net had a 1.6 um strap every 21.6 um on M8 and M9. Main draws a 2.0 um strap of each net every 5.4 um instead.

The drop analyses take ideal supplies at bump points on M9, a 50 um grid for each net with the VSS grid offset by half a pitch. VDD points lie at (25 + 50 i, 25 + 50 j) um and VSS points at (50 + 50 i, 50 + 50 j) um, each moved sideways onto the centre line of the nearest M9 strap of its net, and none lies in the notch. That gives 120 VDD and 114 VSS points (as the top's sign-off counts them), generated by ``flow/fhgw_top/bump_sources.tcl`` and listed as the power sources of the top's sign-off configuration. The chip's bumps must follow this pattern, or the drop must be judged again on the chip's own bumps.

Of the 3% static drop allowed from the bumps to any cell, the top takes 2% (14 mV) up to the lanes' M6 pins and its own cells, and the lane 1% (7 mV) from its pins. Each analysis takes its sources as ideal, so the package and bumps must hold the nominal supply at the bump points.

.. list-table:: static drop and power
   :header-rows: 1

   * - figure
     - limit
     - measured
     - run
   * - lane drop, ideal supplies on its M6 pins
     - 1%
     - passes
     - lane sign-off (``runs/lane_signoff_27e1f2d.txt``)
   * - top drop, VDD
     - 2%
     - 1.53% (10.7 mV) at clkbuf_2_3__f_core_clk_bins_west
     - top sign-off of f81b7a9 (``runs/top_signoff_f81b7a9.txt``)
   * - top drop, VSS
     - 2%
     - 1.79% (12.6 mV) at the same clock buffer; 3.04% on 25d65af, before the bins' macro grid was taken to half the halo and the M5 straps offset to the middle of each gap (``runs/top_ir_channel.rst``)
     - top sign-off of f81b7a9
   * - power, workload at 904 ps, all eight lanes included
     -
     - 538.2 mW
     - top sign-off of f81b7a9
   * - power of one lane
     -
     - 56.0 mW
     - lane sign-off (``runs/lane_signoff_27e1f2d.txt``)

Clocks
======

Every clock port is timed from the pin with a ``BUFx4_ASAP7_75t_R`` driving it. The table gives the late arrival at the registers, derates applied, as the chip's tree sees it from the pin. ``core_clk`` counts every register and SRAM macro of the top and the lanes, and a CPRI clock every register of its lane (all eight agree within 0.2 ps). The chip's tree can take each clock pin as one sink with this insertion behind it. No functional port is timed on ``core_clk``, and the CPRI, stream and APB ports are timed against their clock at the pin with the insertion inside the macro's share, so the chip has only to bring each clock to the pin and to the PCS, MAC or APB master within the skew of its own share.

.. list-table:: insertion from the pin, min / mean / max (ps), from the flat timing of the project checks in the clean run of a1bf9e4
   :header-rows: 1

   * - clock
     - frequency
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 1,105.92 MHz
     - 532.4 / 602.3 / 713.8
     - 429.4 / 478.3 / 578.9
     - 367.0 / 410.3 / 505.0
   * - ``cpriN_clk``
     - 61.44 MHz
     - 140.7 / 148.3 / 156.3
     - 103.7 / 109.7 / 116.5
     - 83.5 / 89.0 / 95.1
   * - ``mac_clk``
     - 390.625 MHz
     - 211.9 / 222.0 / 284.5
     - 163.9 / 173.0 / 225.0
     - 138.8 / 147.5 / 194.2
   * - ``apb_pclk``
     - 100 MHz
     - 101.0 / 105.8 / 112.1
     - 73.4 / 78.2 / 84.3
     - 59.2 / 64.0 / 70.5

The core clock's insertion from the top pin is budgeted at 600 ps, and reaches 533.4 ps at SS, 429.5 ps at TT and 378.6 ps at FF on the flat netlist of main's top of f81b7a9 (``runs/top_checks_f81b7a9.txt``). The lane alone reached 305.8 ps from its pin in its signed-off layout, against 350 ps. The offsets that the flow schedules on purpose at both levels are listed, with the slack of their paths with and without each, in the page Skew schedule.

Port timing
===========

Ports are timed against their clock at the macro's pins, except the scan ports and the test controls, which are timed against the mean arrival of their chain's clock at its registers. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output loaded with 4.0 fF. These budgets are met in both modes at every corner in the top's sign-off of f81b7a9, whose slack check passes (``runs/top_signoff_f81b7a9.txt``).

.. list-table:: port budgets, the outside's share of each path (ns)
   :header-rows: 1

   * - ports
     - clock
     - input delay, max / min
     - output delay, max / min
   * - ``cpriN_data``, ``cpriN_k``
     - ``cpriN_clk`` at the pin
     - 6.5 / 1.0
     -
   * - ``m_axis_tready``
     - ``mac_clk`` at the pin
     - 1.0 / 0
     -
   * - ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tlast``, ``m_axis_tuser``, ``m_axis_tvalid``
     - ``mac_clk`` at the pin
     -
     - 1.0 / 0
   * - APB inputs (``apb_psel`` to ``apb_pprot``)
     - ``apb_pclk`` at the pin
     - 5.0 / 0
     -
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``apb_pclk`` at the pin
     -
     - 5.0 / 0
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode`` in shift
     - the chain's clock (``core_clk`` for the test controls) at the mean register arrival
     - 2.0 / 0.02
     - 2.0 / 0

The CPRI data must therefore be stable from 6.5 ns after a rising edge of its clock at the pin until 1.0 ns after the next. Setup uncertainty is 25 ps on ``core_clk``, 488.3 ps on each CPRI clock, 76.8 ps on ``mac_clk`` and 300 ps on ``apb_pclk``, and hold uncertainty 10 ps on every clock. The reset inputs are asynchronous, and each has 1.0 ns to its synchronizer.

Resets
======

Each clock domain has an active-low reset input that feeds only a synchronizer, which asserts at once and releases on the second rising edge of its clock after the input rises. At power-on every reset input is held active until each clock has run for its own minimum length, and only then released. The specification sets no order among the releases, because each crossing holds both of its sides until both have reset on clock edges. Inside the macro the synchronized core reset reaches each unit through a register of its own. Counted from the first ``core_clk`` edge that samples ``core_rst_n`` high, the top's units leave reset at edge 4, each lane's register block at edge 7 and the other lane units at edge 8 (specification, section Resets). APB accesses complete with ``apb_pslverr`` until the configuration bridge has finished its handshake.

.. list-table:: minimum reset lengths
   :header-rows: 1

   * - input
     - minimum assertion
   * - ``core_rst_n``
     - 8 cycles of ``core_clk`` with the clock running
   * - ``cpriN_rst_n``
     - 4 cycles of ``cpriN_clk``, or 10 ns while the clock is stopped (it then acts when the clock restarts)
   * - ``mac_rst_n``
     - 4 cycles of ``mac_clk``
   * - ``apb_presetn``
     - 4 cycles of ``apb_pclk``

A reset of one domain alone resets both sides of each crossing that it shares. ``core_rst_n`` also returns the configuration to its reset values, ``cpriN_rst_n`` restarts both carriers of lane N, and ``apb_presetn`` loses a pending access but changes no register.

What the PCS and the MAC must do
================================

* Each PCS keeps ``cpriN_clk`` running at all times, also while its CDR is unlocked (design review, case R7). After a reset of either side, a crossing whose other clock is stopped stays in reset until that clock runs again. A lane that sees no entry for 1,024 core cycles declares a link loss.
* Each PCS delivers one 32-bit word with its four K flags on every ``cpriN_clk`` cycle.
* The baseband unit keeps its symbol timing fixed against the CPRI radio frame while the link is up. A step of more than 32 samples is not followed until a discontinuity or a carrier disable.
* ``mac_rst_n`` resets the MAC's transmit path too. The macro drops and counts the rest of a frame that the reset cuts (``CUT_COUNT``), and after the reset it starts on a frame boundary.
* The MAC takes jumbo frames of up to 2,832 bytes, the message of one full carrier (one section of 100 PRBs). A frame starts at the destination address and carries no frame check sequence. Each section entry is checked on its own, so the two entries of a carrier can together reach 200 PRBs and a frame of 5,638 bytes. Firmware that keeps a carrier's sections within 100 PRBs keeps every frame within 2,832 bytes.
* The MAC discards a frame that ends with an abort beat (``m_axis_tuser`` high with ``m_axis_tlast``).
* Inside a frame ``m_axis_tvalid`` does not fall while ``m_axis_tready`` is high, so the MAC may start sending before it holds the whole frame.

Firmware
========

The top's registers and each lane's registers are reached over APB (lane L, register R at 0x1000 + 0x100 L + 4 R). Reset values are those of the interface description, sections Top registers and Lane registers.

.. list-table:: bring-up sequence
   :header-rows: 1

   * - step
     - registers
     - note
   * - 1
     - ``ID`` (0x0000)
     - read until the access completes without ``apb_pslverr``, then expect 0x46480001
   * - 2
     - ``DST_MAC_LO``, ``DST_MAC_HI``, ``SRC_MAC_LO``, ``SRC_MAC_HI``, ``ETHERTYPE``, ``EAXC[c]``
     - addresses, EtherType (0xAEFE after reset) and each carrier's PC_ID
   * - 3
     - lane ``LOOP``, ``DETECT``, ``BACKOFF``, ``GAIN``, ``CTRL``
     - loop gains 2^-(KP+1) and 2^-(KI+1) (0x61 after reset, KP 1 and KI 6), metric threshold and quantizer shift, back-off, gain, carrier enables
   * - 4
     - ``SECTION[c][s]``, then ``COMMIT``
     - write both entries of a carrier's shadow bank, then set its bit in ``COMMIT``
   * - 5
     - ``CTRL`` (0x0004)
     - set ``TX_EN``
   * - 6
     - lane ``STATUS``, the counters
     - each carrier locks after a radio frame boundary

The loop gains, the threshold and the quantizer shift are used from their next use on, so they can be changed while the carriers run. ``BACKOFF`` and ``GAIN`` apply to windows placed after the write.

A carrier's ``COMMIT`` bit reads 1 until the banks swap, and ``ACTIVE[c][s]`` then shows the new entries. The swap comes at the carrier's next take of a completed symbol, or at once while the carrier is silent, that is from 131,072 core cycles (about 118.5 us) after its last header beat and from a core reset until its first (specification, section Sections and commit; design review, case R16). Until the swap a write to that carrier's ``SECTION`` entries ends with ``apb_pslverr``, so firmware reads ``COMMIT`` until the bit clears before the next update. A carrier whose lane has no link therefore clears its commit within that interval. ``COMMIT`` toggles the banks, so firmware reads ``ACTIVE`` before it repeats a commit whose answer was lost (design review, R16d).

Scan
====

In shift mode ``scan_en`` and ``test_mode`` are 1 and every clock port carries a 200 MHz shift clock. A chain shifts one bit on each rising edge of its clock, and no chain mixes clocks. Every scan flop of the kit has only an inverted output, so a chain of odd length returns its pattern inverted.

.. list-table:: scan chains (clean run of a1bf9e4)
   :header-rows: 1

   * - bits
     - clock
     - chain
     - flops
   * - [3:0]
     - ``core_clk``
     - the lanes' core chains, through ``u_lane0`` to ``u_lane7``
     - 9,760, 9,768, 9,768, 9,768
   * - [11:4]
     - ``cpriN_clk``, N = bit - 4
     - lane N's CPRI chain
     - 1,263 each
   * - [15:12]
     - ``core_clk``
     - the top's own core chains
     - 2,164, 2,165, 2,165, 2,165
   * - [16]
     - ``mac_clk``
     - the egress chain
     - 177
   * - [17]
     - ``apb_pclk``
     - the APB chain
     - 104

The longest chain needs 9,768 shift cycles, 48.8 us at 200 MHz. The scan shift simulation of the final netlists shifted all 18 chains in that run. Main's rebuilt lane has 41 more flops, so the lengths will change.

Throughput and latency
======================

In the top testbench's workload at 904 ps the stream carried 3,980 Mb/s against the 3,976 Mb/s stated for its sections at 14 symbols a millisecond (top sign-off, clean run of a1bf9e4). With every carrier at 100 PRBs the messages come to 16 frames of 2,832 bytes 14,000 times a second, 5.07 Gb/s. With both carriers' windows complete in the same cycle, the second window's last bin leaves the lane 25,418 core cycles (23.0 us) later, against 30,000, on the RTL and on the lane's synthesized and final netlists (clean run of a1bf9e4).

Hand-off views
==============

``make views`` writes the views of both levels into ``build/flow/fhgw_lane/views`` and ``build/flow/fhgw_top/views``. They are built from the final layouts and never committed. ``make views-readback`` reads every one of them back, and ``make signoff`` runs both as its views step.

.. list-table:: views of each level (``fhgw_lane`` and ``fhgw_top``)
   :header-rows: 1

   * - file
     - contents
   * - ``NAME.gds``
     - the layout, the top's with the lanes' merged in (the SRAM macros stay empty cells, because the kit's fakeram macros have no layout)
   * - ``NAME.lef``
     - abstract with pins and obstructions, the top's notch left free
   * - ``NAME_slow.lib``, ``NAME_typical.lib``, ``NAME_fast.lib``
     - timing model at SS, TT and FF, each written in a session with that corner alone, from the flow's SDC without the clock ports' driving cell
   * - ``NAME.v``
     - final netlist
   * - ``NAME_slow.spef``, ``NAME_typical.spef``, ``NAME_fast.spef``
     - parasitics, three copies of one extraction, because the kit has one set of extraction rules
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - constraints of each mode, with the mean-arrival references resolved on the final layout at SS

Open items
==========

No miss is listed against sign-off on the layouts of bcf91eb (``runs/release5.rst``), and ``signoff/pending`` is empty. The table gives the items of the layouts before the reset handshake mend, for their history; the flat hold miss there is closed on bcf91eb (+1.2 ps at FF).

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - limit
     - run
   * - flat timing
     - hold -6.1 ps at FF and -1.2 ps at TT on nine paths from lane outputs into the top's registers (``u_lane4/u_regs/resp_data[4]`` to ``u_cfg_bridge/rdata_q[36]`` the worst), which the lane's view times at +2.3 ps; setup passes (+6.0 ps at SS). The ECO since 9f88206 gives every register that a lane output reaches 15 ps more hold margin, not yet judged on a layout
     - 0
     - project checks of f81b7a9 (``runs/top_checks_f81b7a9.txt``)
   * - top pin to lane pin at SS (the project's share of the 600 ps)
     - 270.8 to 273.4 ps at global route
     - 265 ps
     - ``top-main-fd5d648``
   * - top mutants
     - seven survivors; the check passes (26 of 30, 17 of 20)
     - no survivor without a better test
     - top sign-off of f81b7a9
