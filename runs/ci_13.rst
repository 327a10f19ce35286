.. ============================================================================
.. ci_13.rst : continuous integration of the compact release, green
.. ============================================================================

===============================
Continuous Integration, Run 13
===============================

``.ci/run`` ran with an empty ``HOME`` in a fresh clone of commit ``e9e362a``
with an empty build folder, at the lowest CPU priority, beside the whole
sign-off of the compact levels in the main build (``compact_01``: the
partition's sign-off with 8 jobs for the first half of the run, then the
top's with 12). It took 1,745 s (29 minutes) and ended::

  25 passed, 0 listed misses, 0 failed

Its step lines were::

  ci: tables: pass (0 s)
  ci: model: pass (11 s)
  ci: function_beam_pair: pass (47 s)
  ci: function_downlink_synth: pass (41 s)
  ci: eco_bench: pass (41 s)
  ci: eco_bench_frozen: pass (26 s)
  ci: eco_mutants: pass (62 s)
  ci: flow_beam_pair: pass (541 s)
  ci: flow_downlink_synth: pass (348 s)
  ci: early_beam_pair: pass (237 s)
  ci: early_downlink_synth: pass (185 s)
  ci: floorplan_beam_pair: pass (2 s)
  ci: flow_reports_beam_pair: pass (0 s)
  ci: floorplan_downlink_synth: pass (2 s)
  ci: flow_reports_downlink_synth: pass (1 s)
  ci: clock_beam_pair: pass (32 s)
  ci: clock_downlink_synth: pass (33 s)
  ci: reserved_tracks_beam_pair: pass (11 s)
  ci: reserved_tracks_downlink_synth: pass (14 s)
  ci: xcheck: pass (1 s)
  ci: scan_shift: pass (22 s)
  ci: equiv_beam_pair: pass (51 s)
  ci: equiv_downlink_synth: pass (34 s)
  ci: mutants_beam_pair: pass (0 s)
  ci: mutants_downlink_synth: pass (0 s)

Both failures of ``ci_12`` are gone: the floorplan check of the partition
reads the floorplan's measure, and the top's clock-pin slew check passes
after the clock stage's change of the slow clock gate's driver. The final
DEFs of both compact levels equal those of the main build (partition
``e6050885``, top ``e24b3c9c``).
