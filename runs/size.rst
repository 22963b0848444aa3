=========
Lane size
=========

``ENGINE_WIDTH`` is the engine's internal sample width, which the requirements allow from 14 to 16 bits. The lane was synthesized at each width by ``make size-lane``, which sets the parameter at elaboration (``read_slang -G``, the slang counterpart of ``chparam``) and leaves the RTL as it is. The flow's synthesis settings were used: units kept as modules, no adder map, ABC's speed script on LVT and RVT against the 904 ps core clock, and ``DFFHQx4`` barred so that every flop has a scan twin.

.. list-table::
   :header-rows: 1

   * - ``ENGINE_WIDTH``
     - cells
     - flops
     - standard-cell area (um2)
     - with scan flops (um2)
     - butterfly cells
     - lane width at 53% (um)
   * - 14
     - 40,345
     - 5,797
     - 5,180
     - 5,602
     - 7,548
     - 66.5
   * - 15
     - 41,746
     - 5,909
     - 5,351
     - 5,782
     - 8,469
     - 67.6
   * - 16
     - 42,387
     - 6,013
     - 5,442
     - 5,880
     - 8,974
     - 68.2

Cells and areas are those of the synthesized netlist, macros excluded. The flops include the two asynchronous-reset flops of the CPRI reset synchronizer, which have no scan twin. The scan-flop swap adds 0.073 um2 a flop (``SDFHx1`` for ``DFFHQNx1``). The lane width is the outline width that gives a starting utilization of 53% with the ``plan`` shape, whose core is 306.72 um tall and holds 9,831 um2 of macros.

The width moves the lane by 5% in cells and 5% in area, almost all of it in the butterfly's multiplier and the readout. At 16 bits the placed lane has 41,661 cells. Port and hold buffers are added, and timing repair removes more of the synthesis buffers than that.

The design now uses 14 bits, the width nearest the plan's estimate of 25,000 cells and 3,100 um2 a lane. Even so the lane is 1.6 times the estimate in cells and 1.7 times in area, and its outline at 53% is 66.5 um wide rather than about 55 um.

The table was taken on the RTL of its time. Synthesis has since kept every register as single-bit flops, and both levels were synthesized again on the RTL of f782e45 (``make build/flow/fhgw_lane/synth.v`` and ``make build/flow/fhgw_top/synth.v``, the lane at its new default width).

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - estimate (cells)
     - sign-off limit (cells)
   * - ``fhgw_lane``, 14 bits
     - 40,918
     - 5,999
     - 25,000
     - 50,000
   * - ``fhgw_top``, lanes as blocks
     - 40,852
     - 8,942
     - 17,000
     - 34,000

The top's count does not depend on the engine's width, and it was 41,052 in the sign-off of a1bf9e4. Both levels stay within the size check's 1.5 times their sign-off limits, while the top is 2.4 times its estimate. Nothing here was placed except at 16 bits, and the lane built so far (68.36 um wide) is the 16-bit one.
