.. ============================================================================
.. ci_03.rst : continuous integration on the release commit
.. ============================================================================

==============================
Continuous Integration, Run 3
==============================

``.ci/run`` ran with an empty ``HOME`` in a fresh clone of commit ``0dab429``
with an empty build folder, at the lowest CPU priority beside the
equivalence proofs, ``make handoff`` and the two view checks of
``release_01``'s build folder. The commits after it change records and
documents only. It took 1,386 s and ended::

  22 passed, 0 listed misses, 0 failed

Its step lines were::

  ci: tables: pass (0 s)
  ci: model: pass (11 s)
  ci: function_beam_pair: pass (52 s)
  ci: function_downlink_synth: pass (49 s)
  ci: flow_beam_pair: pass (266 s)
  ci: flow_downlink_synth: pass (329 s)
  ci: early_beam_pair: pass (258 s)
  ci: early_downlink_synth: pass (213 s)
  ci: floorplan_beam_pair: pass (4 s)
  ci: floorplan_downlink_synth: pass (3 s)
  ci: flow_reports_beam_pair: pass (1 s)
  ci: flow_reports_downlink_synth: pass (0 s)
  ci: clock_beam_pair: pass (45 s)
  ci: clock_downlink_synth: pass (37 s)
  ci: reserved_tracks_beam_pair: pass (11 s)
  ci: reserved_tracks_downlink_synth: pass (12 s)
  ci: xcheck: pass (1 s)
  ci: scan_shift: pass (17 s)
  ci: equiv_beam_pair: pass (43 s)
  ci: equiv_downlink_synth: pass (32 s)
  ci: mutants_beam_pair: pass (0 s)
  ci: mutants_downlink_synth: pass (0 s)
