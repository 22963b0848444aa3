======================
Top core-clock trunk
======================

The first top build reached the lane pins at about 332 ps at the slow corner, which with a lane's own 300 ps or so leaves no room in the 600 ps budget from the top pin. The trunk then had three BUFx24 from the left-edge pin to the middle of the row, three levels of BUFx24 branches and a BUFx16f leaf buffer beside each lane pin, seven cells on every path.

The trunk part of ``flow/fhgw_top/cts_hook.tcl`` was run alone on the placed database of that build (``build/flow/top_r1/place.odb``, lanes from their routed views), with placement parasitics and the clock wire taken as M7, for a few variants. Arrivals are at the slow corner.

.. list-table::
   :header-rows: 1

   * - variant
     - buffers to the middle
     - trunk and branch cell
     - leaf buffers
     - lane pin (ps)
     - slew at the branch input (ps)
   * - as built
     - 3
     - BUFx24
     - yes
     - 332 to 334
     - 24
   * - one hop to the middle
     - 2
     - BUFx24
     - yes
     - 345 to 347
     - 24
   * - four hops
     - 5
     - BUFx24
     - yes
     - 358 to 360
     - 24
   * - first branch level only, then wire
     - 3
     - BUFx24
     - yes
     - 323 to 325
     - 71
   * - BUFx16f
     - 3
     - BUFx16f
     - yes
     - 312 to 313
     - 26
   * - BUFx16f, no leaf buffer
     - 3
     - BUFx16f
     - no
     - 296 to 297
     - 54 at the lane pin

Stage by stage, with BUFx16f and leaf buffers, the cells took 28 to 45 ps each and the wires 4 to 27 ps, because each cell sees an input slew of 80 to 94 ps from the long segment before it. Extra hops add a cell for little wire, and one long hop makes the wire quadratic, so both were slower. BUFx24 loses to BUFx16f through its larger input, which loads the segment that drives it.

The flow now builds the last variant: BUFx16f throughout, and the last branch buffer drives its two lane pins directly. The nets into lane pins carry no non-default rule, since the lane's abstract blocks the pin's gcell row. The lane pins' arrivals differ by 1.4 ps across the row.
