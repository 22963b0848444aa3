============
Low bin bits
============

At ``GAIN`` 1024 the readout gives ``Z = Y << (18 - ENGINE_WIDTH)``, so at 14 bits the four lowest bits of ``bin_i`` and ``bin_q`` are 0 in every bin of the ``workload``, ``align``, ``los``, ``reset`` and ``false_peak`` cases (bits 0 and 1 at 16 bits). Only ``regs``, whose windows at ``GAIN`` 1100, 4095 and 300 set them, used those bits before. The ``low_level`` case now adds a second carrier pair whose bins use every bit: both carriers at rms 256 with white noise of rms 3, ``QSHIFT`` 7 and ``GAIN`` 4000. The generator asserts that each of the 24 bits is 0 in some bin beat and 1 in another.

.. list-table:: share of bin beats with the bit set, cases at 14 bits
   :header-rows: 1

   * - case
     - bin beats
     - ``bin_i[0]``
     - ``bin_i[1]``
     - ``bin_q[0]``
     - ``bin_q[1]``
     - bits that toggle
   * - ``workload``, ``align``, ``los``, ``reset``, ``false_peak``
     - 56,400
     - 0
     - 0
     - 0
     - 0
     - 16 of 24
   * - ``regs``
     - 14,400
     - 18.3%
     - 10.9%
     - 18.5%
     - 10.8%
     - 24 of 24
   * - ``low_level``
     - 4,800
     - 65.6%
     - 51.3%
     - 65.0%
     - 51.8%
     - 24 of 24

Mutants
=======

Two mutants written into the RTL force ``bin_i[0]`` to 0, each in a copy of the project under ``build/scratch`` taken with ``git archive`` and then patched, never in ``rtl/``. The first ties the lane's output port (``assign bin_i = {engine_bin_i[11:1], 1'b0}`` in ``fhgw_lane``), which also reaches the header beats. The second changes only the bin beats, in ``fft_readout`` (``bin_i <= {saturated_re[11:1], 1'b0}``). The design files name the RTL directly and the sign-off configuration has no variable for it, so each copy was run from its own root with

.. code-block:: text

   signoff run signoff/fhgw_lane.toml --only bench --out build/scratch/out_<copy> -j 3

The copies were taken at f782e45 (14 bits, before the new case) and 3eea0e7 (with it). The port mutant was also run at 8cbd697, where the engine was 16 bits wide.

.. code-block:: text

   f782e45, port:  FAIL  bench        11 of 13 items passed, 68 s
           fail run/test=regs: BENCH FAIL regs: window 4 (carrier 0 frame 78 subframe 0 symbol 7) differs from the model in 157 of 1200 bins, first at bin 8
           fail run/test=false_peak: BENCH FAIL false_peak: window 12 header: got carrier 0 frame 9 subframe 0 symbol 0, model carrier 0 frame 9 subframe 1 symbol 0
   3eea0e7, beat:  FAIL  bench        12 of 14 items passed, 58 s
           fail run/test=regs: BENCH FAIL regs: window 4 (carrier 0 frame 78 subframe 0 symbol 7) differs from the model in 157 of 1200 bins, first at bin 8
           fail run/test=low_level: BENCH FAIL low_level: window 0 (carrier 0 frame 175 subframe 0 symbol 3) differs from the model in 927 of 1200 bins, first at bin 0

.. list-table:: runs that fail under each mutant
   :header-rows: 1

   * - copy
     - mutant
     - ``regs``
     - ``false_peak``
     - ``low_level``
     - other runs
   * - 8cbd697 (16 bits)
     - port
     - fail
     - fail
     - no such run
     - pass
   * - f782e45 (14 bits)
     - port
     - fail
     - fail
     - no such run
     - pass
   * - f782e45 (14 bits)
     - beat
     - fail
     - pass
     - no such run
     - pass
   * - 3eea0e7 (14 bits)
     - port
     - fail
     - fail
     - fail
     - pass
   * - 3eea0e7 (14 bits)
     - beat
     - fail
     - pass
     - fail
     - pass

The lane bench caught both mutants before the new case as well, through ``regs`` and, for the port mutant, through the one header of ``false_peak`` with subframe 1. A fault on the lowest bin bits passes the ``workload`` run alone, but never the whole bench, at either width. The new case adds a second catch that does not depend on the register test's saturating and unusual gains, at the cost of one more run of 34,016 words. The ten runs took 41 s together in ``signoff run signoff/fhgw_lane.toml --only design,bench --out build/so_lane_quick -j 3``, just over the 40 s that the sign-off tool advises.

Not checked
===========

Mutants on ``bin_i[1]``, ``bin_q[0]`` and ``bin_q[1]``, and stuck-at-1 faults, were not simulated, and the table above is their only evidence. The top bench was left as it is. Its lanes on stream a run at ``GAIN`` 1024, whose bins have their four lowest bits at 0, and block floating point drops the lowest two or three bits of stream b's bins (exponents 2 and 3). Only lane 0 after the relock (``GAIN`` 800, exponent 0) carries bit 0 to the stream, and a new top stream would lengthen runs that already take about 60 s against the 40 s that the sign-off tool advises.
