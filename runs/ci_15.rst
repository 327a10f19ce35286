.. ============================================================================
.. ci_15.rst : continuous integration of the release 1.2.1 tree, first run
.. ============================================================================

===============================
Continuous Integration, Run 15
===============================

``.ci/run`` ran with an empty ``HOME`` in a fresh clone of commit ``2e2e031``
(the first tree that lays out release 1.2.1 in CI, with the patch sets'
bench steps, the pin check and the utilization checks of both outlines) with
an empty build folder, at the lowest CPU priority, beside the first minutes
of a release run of the same commit. It took 1,612 s (27 minutes) and
ended::

  26 passed, 2 listed misses, 2 failed

Its step lines were::

  ci: tables: pass (0 s)
  ci: model: pass (7 s)
  ci: patched_sources: pass (0 s)
  ci: function_beam_pair: pass (30 s)
  ci: function_downlink_synth: pass (34 s)
  ci: eco_bench: pass (38 s)
  ci: eco_bench_frozen: pass (58 s)
  ci: eco_mutants_dac_iq: pass (83 s)
  ci: eco_mutants_out_gain: listed miss eco_mutants_out_gain (58 s): ECO MUTANTS FAIL
  ci: flow_beam_pair: pass (437 s)
  ci: flow_downlink_synth: pass (322 s)
  ci: early_beam_pair: pass (219 s)
  ci: early_downlink_synth: pass (158 s)
  ci: floorplan_beam_pair: pass (3 s)
  ci: flow_reports_beam_pair: pass (0 s)
  ci: floorplan_downlink_synth: pass (2 s)
  ci: flow_reports_downlink_synth: pass (0 s)
  ci: pins_downlink_synth: pass (2 s)
  ci: utilization_beam_pair: pass (1 s)
  ci: utilization_beam_pair_compact: listed miss partition_utilization_compact (17 s): FAIL  partition_utiliza
  ci: clock_beam_pair: pass (32 s)
  ci: clock_downlink_synth: FAIL (25 s), last lines of build/ci/clock_downlink_synth.log:
  ci: reserved_tracks_beam_pair: pass (8 s)
  ci: reserved_tracks_downlink_synth: pass (10 s)
  ci: xcheck: pass (1 s)
  ci: scan_shift: pass (13 s)
  ci: equiv_beam_pair: pass (31 s)
  ci: equiv_downlink_synth: pass (20 s)
  ci: mutants_beam_pair: pass (0 s)
  ci: mutants_downlink_synth: FAIL (0 s), last lines of build/ci/mutants_downlink_synth.log:

The two listed misses are those of ``signoff/pending``: the mutants of the
output gain mend (4 of 8) and the compact partition's utilization (89.58 %
against 63 %).

``clock_downlink_synth`` failed on the top's layout: ``clock-pin slew: FAIL,
98.8 ps at TT against 60 ps``, at the clock pins of three IFFT row clock
gates (``u_ifft.g_a_row[0,1,3].u_gate.u_icg``), which hung with five tree
buffers on one 200 um leaf net driven by a BUFx16f. ``make signoff`` did not
run the clock check, so the sign-off of ``mend_01`` had passed on that
layout. ``cea4b48`` gives such gates a buffer of their own and adds the
clock check of both levels to ``make signoff``.

``mutants_downlink_synth`` failed because its sign-off run was stopped from
outside: the release run of ``2e2e031`` was stopped for the clock fault by
ending every running ``signoff run`` of the top's configuration, which
took CI's mutant run of the same configuration with it. It says nothing of
the design; the step passed in every earlier CI run.
