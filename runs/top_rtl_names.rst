=======================================================
Top rtl check: u_uplane_tx registers under shifted names
=======================================================

The top's rtl check on the rebuilt top (``runs/top_signoff_rebuild.txt``) reported 648 of 8,986 registers whose next state differed from the RTL, all in ``u_uplane_tx``: ``prb_entry`` (432 of 448 bits), ``serial`` (154 of 160) and ``chunk_data`` (62 of 64). The final netlist equals the synthesized one (equiv passes) and the top's testbench passes on both netlists.

Cause
=====

Bits 7 to 2 of each ``prb_entry`` word are the exponent byte's padding and always 0. Synthesis trimmed those constant lanes from the inferred two-word memory and built the word from what was left (``synth.log`` of the top at 89c5be0)::

    prb_entry: removing const-0 lane 2
    ...
    prb_entry: removing const-0 lane 7
    Adding EN signal on $memory\prb_entry[0] ... D = { \u_compress.out_prb [223:8] \u_compress.out_prb [1:0] }, Q = \prb_entry[0]

``splitnets`` and the renaming of flops after their register then named bit k of the trimmed word ``prb_entry[e][k]``, so the flop that holds RTL bit 8 was called ``prb_entry[e][2]`` and so on up to bit 223, called 217. The check pairs registers by name and compared each flop with the RTL bit six places below it. ``serial`` and ``chunk_data`` read their sources under those names, which gave the rest of the 648.

The cone of each flop was traced in the synthesized module, and the RTL ``uplane_tx`` was simulated beside the synthesized one in Verilator, cells from the SS Liberty, for 200,000 cycles from reset with random stimulus (32,297 PRB writes, 116,334 output beats, two seeds):

.. list-table::
   :header-rows: 1

   * - compared
     - cycles that mismatch
   * - outputs, ``prb_data``, ``serial``, ``chunk_data``
     - 0
   * - ``prb_entry``, same name in both
     - 199,978
   * - ``prb_entry``, netlist bit k against RTL bit k + 6 (RTL bits 7 to 2 checked to be 0)
     - 0

Fix
===

Synthesis now turns register files into flops (``memory_collect``, ``memory_map``) right after ``proc``, ahead of any trimming, so every flop keeps its RTL index. In a trial synthesis of the top, ``prb_entry[0]`` has flops 0, 1 and 8 to 223 under their own names, and the area moved from 27,520.7 to 27,539.4 um2; the lane's moved from 15,152.5 to 15,147.3 um2 with the same 6,148 flops. The same commit keeps equal registers apart (``keep`` on every flop after ``proc``), for the lane's merged groups in ``runs/lane_rebuild.rst``. Whether the rtl check passes with both changes rests on the clean sign-off run that follows; the trial synthesis was not taken through the flow or the check.
