=====================
Dalhart-FHGW interface
=====================

This is what is seen at the ports and registers of ``fhgw_top`` and ``fhgw_lane``. Behaviour behind the registers is in the specification. Times are in cycles of the clock named for the port.

Top ports
=========

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1,105.92 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``cpriN_clk`` (N = 0 to 7)
     - in
     - 1
     -
     - recovered clock of CPRI link N, 61.44 MHz
   * - ``cpriN_rst_n``
     - in
     - 1
     - async
     - reset of lane N's CPRI receiver, active low
   * - ``cpriN_data``
     - in
     - 32
     - ``cpriN_clk``
     - PCS word
   * - ``cpriN_k``
     - in
     - 4
     - ``cpriN_clk``
     - K flag of each byte
   * - ``mac_clk``
     - in
     - 1
     -
     - MAC transmit clock, 390.625 MHz
   * - ``mac_rst_n``
     - in
     - 1
     - async
     - egress reset, active low
   * - ``m_axis_tdata``
     - out
     - 64
     - ``mac_clk``
     - stream data, byte 0 of a beat in bits [7:0]
   * - ``m_axis_tkeep``
     - out
     - 8
     - ``mac_clk``
     - bytes present
   * - ``m_axis_tlast``
     - out
     - 1
     - ``mac_clk``
     - last beat of a frame
   * - ``m_axis_tuser``
     - out
     - 1
     - ``mac_clk``
     - abort: the MAC discards the frame
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``mac_clk``
     - beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``mac_clk``
     - MAC accepts the beat
   * - ``apb_pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz
   * - ``apb_presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``apb_pclk``
     - APB4 control
   * - ``apb_paddr``
     - in
     - 16
     - ``apb_pclk``
     - byte address, bits [1:0] ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_pclk``
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - ``apb_pclk``
     - write strobes, must be ``4'hF``
   * - ``apb_pprot``
     - in
     - 3
     - ``apb_pclk``
     - ignored
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_pclk``
     - read data, 0 on a write or an error
   * - ``apb_pready``
     - out
     - 1
     - ``apb_pclk``
     - access complete
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_pclk``
     - access failed and changed nothing
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 18
     - chain's clock
     - scan chains (below)

.. list-table:: Scan chains at the top
   :header-rows: 1

   * - bits
     - clock
     - chain
   * - [3:0]
     - ``core_clk``
     - lane core chains, through ``u_lane0`` to ``u_lane7`` in order
   * - [11:4]
     - ``cpriN_clk``
     - the CPRI chain of lane N = bit - 4
   * - [15:12]
     - ``core_clk``
     - the top's own core chains
   * - [16]
     - ``mac_clk``
     - the top's egress chain
   * - [17]
     - ``apb_pclk``
     - the top's APB chain

In the RTL the scan outputs are driven low and the scan inputs are unused. The chains are stitched in the netlist, and a chain shifts one bit on each rising edge of its clock while ``scan_en`` is 1.

Lane ports
==========

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - synchronous core reset from the top, active low
   * - ``cpri_clk``
     - in
     - 1
     -
     - recovered CPRI clock
   * - ``cpri_rst_n``
     - in
     - 1
     - async
     - CPRI receiver reset, active low
   * - ``cpri_data``, ``cpri_k``
     - in
     - 32, 4
     - ``cpri_clk``
     - PCS word and K flags
   * - ``reg_valid``
     - in
     - 1
     - ``core_clk``
     - register bus byte valid, top to lane
   * - ``reg_wdata``
     - in
     - 8
     - ``core_clk``
     - register bus byte, top to lane
   * - ``reg_rvalid``
     - out
     - 1
     - ``core_clk``
     - read response byte valid
   * - ``reg_rdata``
     - out
     - 8
     - ``core_clk``
     - read response byte
   * - ``bin_valid``
     - out
     - 1
     - ``core_clk``
     - bin port beat valid
   * - ``bin_carrier``
     - out
     - 1
     - ``core_clk``
     - carrier of the beat
   * - ``bin_first``
     - out
     - 1
     - ``core_clk``
     - header beat
   * - ``bin_last``
     - out
     - 1
     - ``core_clk``
     - last bin of a window
   * - ``bin_i``, ``bin_q``
     - out
     - 12, 12
     - ``core_clk``
     - bin or header fields
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - scan controls
   * - ``scan_core_in``, ``scan_core_out``
     - in, out
     - 4
     - ``core_clk``
     - core chains
   * - ``scan_cpri_in``, ``scan_cpri_out``
     - in, out
     - 1
     - ``cpri_clk``
     - CPRI chain

Every input except the clocks, ``cpri_rst_n``, ``scan_en`` and ``test_mode`` is registered by the lane on its clock before use, and every output comes straight from a flip-flop.

Lane registers
==============

Registers are 32 bits wide and reached by number over the register bus. At the top, lane ``L`` register ``R`` is at APB address ``0x1000 + 0x100 * L + 4 * R``. Unlisted bits read 0.

.. list-table::
   :header-rows: 1

   * - number
     - name
     - access
     - bits
     - reset
     - function
   * - 0
     - ``CTRL``
     - RW
     - [0] ``C0_EN``, [1] ``C1_EN``
     - 0x3
     - carrier enable; clearing a bit holds that carrier's correlator and loop in restart until the bit is set again, and drops its open window
   * - 1
     - ``LOOP``
     - RW
     - [2:0] ``KP``, [7:4] ``KI``
     - 0x61
     - loop gains 2^-(KP+1) and 2^-(KI+1)
   * - 2
     - ``DETECT``
     - RW
     - [6:0] ``THR``, [11:8] ``QSHIFT``
     - 0xA18
     - metric threshold (in 64ths) and quantizer shift (0 to 14; 15 acts as 14)
   * - 3
     - ``BACKOFF``
     - RW
     - [6:0]
     - 36
     - window back-off in samples; a value above 72 in bits [6:0] stores 72
   * - 4
     - ``GAIN``
     - RW
     - [11:0]
     - 16
     - output gain in sixteenths
   * - 5
     - ``STATUS``
     - RO
     - [0] ``CPRI_SYNC``, [1] ``LINK_UP``, [2] ``C0_LOCKED``, [3] ``C1_LOCKED``, [4] ``C0_FRAME``, [5] ``C1_FRAME``
     - 0
     - receiver in sync (synchronized), link up (set by every entry and cleared by a link loss), loop locked, frame count valid
   * - 6
     - ``LOS_COUNT``
     - RO
     - [15:0]
     - 0
     - losses of CPRI sync seen on ``core_clk``, wrapping
   * - 7
     - ``DISC_COUNT``
     - RO
     - [15:0]
     - 0
     - discontinuities (marks and link losses), wrapping
   * - 8
     - ``WIN_COUNT``
     - RO
     - [15:0] carrier 0, [31:16] carrier 1
     - 0
     - windows sent, wrapping
   * - 9
     - ``DROP_COUNT``
     - RO
     - [15:0]
     - 0
     - windows dropped (late placement, discontinuity or disable), wrapping
   * - 10
     - ``ID``
     - RO
     - [31:0]
     - 0x4C4E0001
     - lane identification

A write takes effect in the cycle after its last byte. ``KP``, ``KI``, ``THR`` and ``QSHIFT`` are used from their next use on. ``BACKOFF`` and ``GAIN`` are used by windows placed after the write.

Top registers
=============

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
     - function
   * - 0x0000
     - ``ID``
     - RO
     - [31:0]
     - 0x46480001
     - identification
   * - 0x0004
     - ``CTRL``
     - RW
     - [0] ``TX_EN``
     - 0
     - send U-plane messages
   * - 0x0008
     - ``COMMIT``
     - RW1S
     - [15:0]
     - 0
     - write 1 to bit c to swap carrier c's section banks at its next message, or at once while the carrier is silent; reads the pending bits
   * - 0x000C
     - ``DROP_COUNT``
     - RO
     - [15:0]
     - 0
     - symbols dropped because the next symbol's bins arrived first, wrapping
   * - 0x0010
     - ``CUT_COUNT``
     - RO
     - [15:0]
     - 0
     - frames that the core side was still writing when ``mac_rst_n`` came, wrapping; a frame already wholly in ``egress_fifo`` or ``axis_tx`` is lost without a count
   * - 0x0014
     - ``FRAME_COUNT``
     - RO
     - [31:0]
     - 0
     - messages started, wrapping
   * - 0x0020
     - ``DST_MAC_LO``
     - RW
     - [31:0]
     - 0
     - destination address bytes 2 to 5 (byte 5 in bits [7:0])
   * - 0x0024
     - ``DST_MAC_HI``
     - RW
     - [15:0]
     - 0
     - destination address bytes 0 and 1 (byte 0 in bits [15:8])
   * - 0x0028
     - ``SRC_MAC_LO``
     - RW
     - [31:0]
     - 0
     - source address bytes 2 to 5
   * - 0x002C
     - ``SRC_MAC_HI``
     - RW
     - [15:0]
     - 0
     - source address bytes 0 and 1
   * - 0x0030
     - ``ETHERTYPE``
     - RW
     - [15:0]
     - 0xAEFE
     - EtherType
   * - 0x0040 + 4c
     - ``EAXC[c]``
     - RW
     - [15:0]
     - c
     - PC_ID of carrier c (c = 0 to 15)
   * - 0x0100 + 8c + 4s
     - ``SECTION[c][s]``
     - RW
     - [31:20] ID, [14:8] start PRB, [6:0] PRB count
     - 0
     - shadow bank entry s (0 or 1) of carrier c
   * - 0x0200 + 8c + 4s
     - ``ACTIVE[c][s]``
     - RO
     - as ``SECTION``
     - 0
     - active bank entry
   * - 0x1000 to 0x17FF
     - lane registers
     - as listed
     -
     -
     - lane ``(addr - 0x1000) / 0x100``, register ``(addr mod 0x100) / 4``

Unused addresses, including lane register numbers above 10, complete with ``apb_pslverr``.

``EAXC`` is read when a symbol is taken, and ``DST_MAC``, ``SRC_MAC`` and ``ETHERTYPE`` as each header beat is formed, so a message in flight may carry old or new bytes of them. Write them while ``TX_EN`` is clear.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - bin write and ``uplane_tx`` read at one 256x256 in one cycle
     - the write is done, the read waits a cycle
   * - sample write and engine access at one buffer bank in one cycle
     - never happens during passes (phases 1 and 2 are free); during readout the write waits for a cycle in which the engine does not read that bank
   * - a carrier's next header beat and ``uplane_tx`` still reading its previous symbol
     - the rest of the previous symbol is dropped, its message ends with an abort beat if started, ``DROP_COUNT`` counts one
   * - ``COMMIT`` write and the start of that carrier's message in one cycle
     - the message uses the old bank, and the commit waits for the carrier's next message or for the carrier to become silent
   * - ``SECTION`` write to a carrier with its commit pending
     - rejected with ``apb_pslverr``
   * - APB access while the core side is held in reset
     - completes with ``apb_pslverr``, reads return 0
   * - ``apb_presetn`` during an access
     - the access is lost; the next access after the reset is answered normally
   * - two windows complete in the same cycle
     - carrier 0 is transformed first
   * - a register write to ``BACKOFF`` or ``GAIN`` and a window placement in one cycle
     - the window takes the old value
   * - ``CTRL`` carrier enable cleared while its window is in the engine
     - the window in the engine is finished and sent; only an open window is dropped
   * - core reset and a frame in flight on ``mac_clk``
     - ``axis_tx`` ends the frame with an abort beat
   * - ``mac_rst_n`` and a frame being written on ``core_clk``
     - the rest of the frame is dropped and ``CUT_COUNT`` counts one
