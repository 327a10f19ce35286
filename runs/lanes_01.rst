.. ============================================================================
.. lanes_01.rst : the bench at five lanes and the faults it must see
.. ============================================================================

==============================================
Five Lanes, Bench Run 1
==============================================

1 Cause
=======

Every bench run before ``48bba78`` was built at the package's
``LANES = 4``, the product's value. The code that ``LANES = 5`` switches on
(one descriptor entry and one symbol word per stream, the lane rotations
over five lanes, three lanes on beam ``2p``, streams 768 to 959) therefore
ran in no test, and the sign-off command does not count it: its bench may
not override a parameter, and it counts no code that parameters switch off.
A one-line fault there, ``ENTRIES > 1`` changed to ``ENTRIES > 0`` in line
175 of ``rtl/part/packet_scheduler.sv``, passes every step of CI at
``d95a329``, since no step there builds five lanes. At five lanes it lets the scheduler move a stream's head to the
second entry, which the ingress decoder never writes, so a stream plays its
first packet and never another.

2 What was run
==============

In the main build folder, with 4 threads for each bench build:

1. ``scripts/rtl_variant.py`` on bad inputs: ``--lanes 7`` and a fault on a
   line that does not hold its text both exit 1 and write nothing.
2. ``make bench-lanes5`` at ``e8aaaee``: the patched sources at five lanes
   build in 15 s, and ``lanes5`` passes in 2.6 s of simulation (48,136
   cycles; 8,865 compared samples, 0 differ; ``lane_rotation`` outcome 80
   of 100 with 10 of 25 packets late; ``fetch_rotation`` outcome 36 of 96).
3. ``make bench-faults`` at ``e8aaaee``: all eleven rows of
   ``tests/faults.txt`` seen, in 4 minutes 55 seconds::

     fault 1: rtl/part/packet_scheduler.sv:175 'ENTRIES > 1' -> 'ENTRIES > 0' at LANES = 5, run lanes5: seen
     fault 2: rtl/part/packet_scheduler.sv:149 'ENTRIES == 1' -> 'ENTRIES != 1' at LANES = 5, run lanes5: seen
     fault 3: rtl/part/packet_scheduler.sv:211 '(ENTRIES == 1)' -> '(ENTRIES != 1)' at LANES = 5, run lanes5: seen
     fault 4: rtl/part/ingress_decoder.sv:160 'entry < ENTRIES' -> 'entry <= ENTRIES' at LANES = 5, run lanes5: seen
     fault 5: rtl/part/ingress_decoder.sv:166 'free_entry = 1'b0' -> 'free_entry = 1'b1' at LANES = 5, run lanes5: seen
     fault 6: rtl/part/symbol_queue.sv:72 '== WORDS' -> '== 2' at LANES = 5, run lanes5: seen
     fault 7: rtl/part/symbol_queue.sv:136 'WORDS == 1' -> 'WORDS != 1' at LANES = 5, run lanes5: seen
     fault 8: rtl/part/symbol_queue.sv:175 '(WORDS == 1)' -> '(WORDS != 1)' at LANES = 5, run lanes5: seen
     fault 9: rtl/part/beam_pair.sv:41 '(LANES + 1) / 2' -> 'LANES / 2' at LANES = 5, run lanes5: seen
     fault 10: rtl/part/packet_scheduler.sv:104 'LANES - 1' -> 'LANES - 2' at LANES = 5, run lanes5: seen
     fault 11: rtl/part/symbol_queue.sv:91 'LANES - 1' -> 'LANES - 2' at LANES = 5, run lanes5: seen

   Fault 1, the one above, fails ``lanes5`` with 6,290 of 8,865 samples
   different, ``CNT_WORD_DROP`` and ``CNT_DESC_DROP`` at 12 instead of 6,
   and no outcome of ``lane_rotation`` matching.
4. ``make bench-faults`` on bad lists: a fault that five lanes switch off
   (``ingress_decoder.sv`` line 168) is reported MISSED, a row whose line
   does not hold its text gets no copy, and a list without rows fails; each
   exits 2.

3 How the run grew
==================

The first form of ``lanes5`` (``48bba78``) saw the fault above. A probe of
the other lines that five lanes switch on, with the same target, then
found four faults that it missed:

=====================================  ==========================  ==========================================
Fault                                  First missed because        Seen since
=====================================  ==========================  ==========================================
``symbol_queue.sv`` line 72            no word met a held word     ``14c8bee``: a further word while the
                                                                   stream's word waits
``ingress_decoder.sv`` line 160        no descriptor met a taken   ``14c8bee``: a further descriptor while
                                       entry                       the stream's entry waits
``packet_scheduler.sv`` line 104       no five lanes contended     ``d977a31``: ``lane_rotation``
``symbol_queue.sv`` line 91            no five lanes contended     ``d977a31``: ``fetch_rotation``
=====================================  ==========================  ==========================================

Two faults first looked missed because the target then took a failed
assertion of the checkers for a miss (``packet_scheduler.sv`` lines 149 and
211); ``84e6f19`` counts such an assertion as seen.

Three more changes of those lines are seen by no run, and by reasoning no
output can show them (Verification Plan, section 3.4): ``symbol_queue.sv``
lines 160 and 174 and ``ingress_decoder.sv`` line 159. No formal proof was
run for them.

4 Not covered
=============

* The lane counts 2 and 3 are built by no bench.
* No synthesis, layout or sign-off is made at five lanes.
* ``fetch_rotation`` does not judge ``CNT_UNDERRUN``, which depends on the
  outcome.
* The sign-off command's coverage and mutant figures still count the
  four-lane build only.
