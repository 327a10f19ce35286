.. ============================================================================
.. ci_16.rst : continuous integration of release 1.2.1
.. ============================================================================

===============================
Continuous Integration, Run 16
===============================

``.ci/run`` ran with an empty ``HOME`` in a fresh clone of commit ``2e044c8``
(the release commit of release 1.2.1) with an empty build folder, at the
lowest CPU priority, beside the release run ``release_05`` of the same
commit. It took 1,518 s (25 minutes) and ended::

  28 passed, 2 listed misses, 0 failed

Its step lines were::

  ci: tables: pass (0 s)
  ci: model: pass (5 s)
  ci: patched_sources: pass (0 s)
  ci: function_beam_pair: pass (26 s)
  ci: function_downlink_synth: pass (28 s)
  ci: eco_bench: pass (31 s)
  ci: eco_bench_frozen: pass (45 s)
  ci: eco_mutants_dac_iq: pass (64 s)
  ci: eco_mutants_out_gain: listed miss eco_mutants_out_gain (50 s): ECO MUTANTS FAIL
  ci: flow_beam_pair: pass (347 s)
  ci: flow_downlink_synth: pass (249 s)
  ci: early_beam_pair: pass (185 s)
  ci: early_downlink_synth: pass (142 s)
  ci: floorplan_beam_pair: pass (2 s)
  ci: flow_reports_beam_pair: pass (0 s)
  ci: floorplan_downlink_synth: pass (3 s)
  ci: flow_reports_downlink_synth: pass (0 s)
  ci: pins_downlink_synth: pass (2 s)
  ci: utilization_beam_pair: pass (1 s)
  ci: utilization_beam_pair_compact: listed miss partition_utilization_compact (15 s): FAIL  partition_utiliza
  ci: clock_beam_pair: pass (28 s)
  ci: clock_downlink_synth: pass (33 s)
  ci: reserved_tracks_beam_pair: pass (9 s)
  ci: reserved_tracks_downlink_synth: pass (13 s)
  ci: xcheck: pass (1 s)
  ci: scan_shift: pass (17 s)
  ci: equiv_beam_pair: pass (38 s)
  ci: equiv_downlink_synth: pass (34 s)
  ci: mutants_beam_pair: pass (0 s)
  ci: mutants_downlink_synth: pass (148 s)

The two listed misses are those of ``signoff/pending``: the mutants of the
output gain mend (4 of 8) and the compact partition's utilization (89.58 %
against the specification's 63 %). The top's clock check, which failed in
``ci_15``, passed.
