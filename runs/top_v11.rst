.. ============================================================================
.. top_v11.rst : the top laid out and signed off on the corrected views
.. ============================================================================

=============================================================
The Top on the Corrected Partition Views, Before the Release
=============================================================

1 Layout
========

In the main build folder, with the inputs of commit ``b4a25e1`` (corrected
partition views, view cells at derate 1 in the top's constraints) and the
partition layout of ``release_01``, ``make final LEVEL=downlink_synth``
synthesized and laid out the top again in 324 s. The flow's final stage
reported::

  scene            wns_ps     tns_ps    hold_ps hold_tns_ps
  slow                1.6        0.0       27.4        0.0
  fast              153.8        0.0       10.0        0.0
  shift_slow        122.8        0.0       27.4        0.0
  shift_fast        423.0        0.0       10.0        0.0

with a cell area of 7,618.9 um2 (release 1.0: 7,597.0 in the same report).
Its final DEF is the one that ``release_02`` built again, byte for byte.

2 Sign-off of the top
=====================

``signoff run signoff/downlink_synth.toml -j 12`` on that layout (not the
release bars) ended ``SIGNOFF FAIL`` with 28 checks passed and two failed::

  FAIL  levels       0 of 1 items passed, 0 s
        fail beam_pair: no run of its own has judged this GDS; see 'signoff help levels'
  FAIL  record       19 of 21 items passed, 0 s
        fail power_mw: 24.219, recorded as 1006.7 (within 20.1)
        fail wire_length_um: 4.4666e+05, recorded as 4.6669e+05 (within 9.33e+03)

- ``levels``: the partition's run in that build folder was a partial one
  (``--only``), so no whole run had judged its GDS. The power figure then
  left out the six partitions, which is the ``power_mw`` miss. Both passed
  in ``release_02``, where the partition's whole run came first.
- ``wire_length_um``: the top routes 446,657 um, 4.3 % under the recorded
  figure. ``signoff run signoff/downlink_synth.toml --only routing --record``
  (905 s for the check) renewed it, committed as ``2ba3d62`` before the
  release run.

Setup at func SS was +8.5 ps and hold at FF +9.5 ps; ``sdc`` passed with
the instance derates named under ``[timing] depth_derates``. The project's
own checks on the same layouts all passed (flat setup at SS +1.6 ps, hold at
FF +7.8 ps). Flat timing at func SS run by hand on the sign-off netlists and
parasitics of both levels gave +8.5 ps (``release_02``, section 5).
