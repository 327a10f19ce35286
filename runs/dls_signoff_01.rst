.. ============================================================================
.. dls_signoff_01.rst : first whole sign-off run of the top level
.. ============================================================================

===================================
downlink_synth Whole Sign-off Run 1
===================================

1 Run
=====

``signoff run signoff/downlink_synth.toml --record -j 8`` ran on the top
built from commit ``404dec0`` (``make final LEVEL=downlink_synth``, eight
layout threads), against the partition's passing run ``bp_signoff_01``. It
took 4,547 s and ended::

  SIGNOFF FAIL downlink_synth (not signed off): 22 passed; failed: equiv, rtl, ir, drc, lvs, exceptions, levels

Timing, clocks, electrical rules, crossings, structure, power, routing,
bench, gate-level runs, coverage and mutants passed. Setup slack was
+3.1 ps (func, SS), hold slack +10.1 ps (func, FF), the clock slew 44.2 ps
and the power 1,007 mW.

2 Failures, causes and fixes
============================

The failing items are listed below with their report lines.

============  ==========================================================  ==========================================
Check         Report                                                      Cause and fix
============  ==========================================================  ==========================================
lvs, drc      ``gds/cells: 6 cells differ ... u_part3 (beam_pair) is not  The GDS merge mirrored the flipped copies
              at its place in the GDS``; 1,349,259 markers, among them    about their DEF location, so they lay a
              ``ACTIVE.S.2A: 24117``, ``LIG.LISD.S.9A: 550408``           partition's height too low, over the
                                                                          spine and the bottom row. The merge now
                                                                          moves every copy onto its DEF box.
ir            ``drop/VDD: 2.3327 % (at most 2), 16.3 mV at u_part3``      The analysis draws each partition's
              ``drop/VSS: 2.1527 %``                                      current from the centres of its 69 M6
                                                                          pins. The M7 stripes were doubled and
                                                                          the M8 and M9 pitch halved (1.07 % on a
                                                                          trial route with 2.0 um straps).
equiv, rtl    ``24 of 1266 macro inputs differ ... u_part5/scan_in[0]``   The stitched chains drive the partitions'
                                                                          scan inputs, now listed as rewired.
rtl           ``193 of 10628 registers' next states differ ...            Equal live-flag pairs of the filter are
              u_filter.g_phase[0].chain_even_live[0]``                    kept as one register by synthesis, now
                                                                          listed as retimed; the equivalence
                                                                          checker proves the netlist.
exceptions    ``1 of 18 exceptions match no path in any mode:             The bound from ``presetn`` to ``clk`` in
              set_max_delay at constraints/downlink_synth/shift.sdc:78``  ``shift`` was removed.
levels        ``beam_pair: ... changed since: rtl/top/apb_regs.sv``       The APB handshake was changed while the
                                                                          run ended, so the partition is run again.
============  ==========================================================  ==========================================

3 Not checked
=============

The deck ran on 360 of the die's 1,800 windows. The memories are black boxes
in DRC and LVS. The three mutant survivors of the control draw (15, 106,
108) and 109 are discussed in Verification, section 3.2. The
figures written to ``runs/signoff.csv`` by this run were replaced by those of
the next whole run.
