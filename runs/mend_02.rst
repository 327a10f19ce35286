.. ============================================================================
.. mend_02.rst : sign-off of the top with its clock gates' own buffer
.. ============================================================================

==============================================
Output Gain Mend, Sign-off Run 2
==============================================

1 Run
=====

CI run ``ci_15`` found three IFFT row clock gates of the ``mend_01`` top at
97 to 99 ps of clock-pin slew at TT against 60 ps. ``cea4b48`` gives such
gates a BUFx16f of their own and adds the clock check of both levels to
``make signoff``. In the main build folder the top was laid out again from
its floorplan with the flow of ``cea4b48`` (the partition unchanged), and
``signoff run signoff/downlink_synth.toml --record`` (12 jobs) ran on it,
with the top's checks beside it.

2 Verdict and checks
====================

::

  SIGNOFF PASS downlink_synth: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=========================================  =====================================================
Check                                      Result
=========================================  =====================================================
``make check-clock-levels``                pass: partition 43.8 ps and top 54.0 ps of clock-pin
                                           slew at TT against 60 ps; insertion 424.8 ps at SS,
                                           block pins 227.7 ps
``make check-pins``                        pass, 344 of 344 pins equal to release 1.2's
``make flat-timing``                       pass: func SS +17.2 ps (a partition lane path; the
                                           top alone +19.4 ps, the IFFT +20.7 ps), func FF hold
                                           +7.8 ps, shift met
``make check-boundary-paths``              pass, 176 paths, the view within 3.59 ps of flat
``make equiv LEVEL=downlink_synth``        exit 0, 17 s
``make scan-shift``                        pass, 12,601 and 86,235 flops on the chains
=========================================  =====================================================

3 Record
========

``--record`` replaced the top's rows of ``mend_01`` in ``runs/signoff.csv``:
setup slack +30.5 ps (+11.3 ps in ``mend_01``), hold +8.4 ps (+9.1 ps), cell
area 7,635.8 um2, wire length 458,186 um, power 1,004.0 mW. The ``rtl``
check proved 10,376 of 10,737 registers, with 361 of 33,497 compare points
on 20,000 random cycles.
