.. ============================================================================
.. ci_04.rst : continuous integration after the hand-off recipes were shared
.. ============================================================================

==============================
Continuous Integration, Run 4
==============================

``.ci/run`` ran with an empty ``HOME`` in a fresh clone of commit ``26836a1``
with an empty build folder, at the lowest CPU priority, with nothing else
running. Since ``ci_03`` the ``Makefile`` and ``tools/handoff.mk`` share
one recipe each for the two view checks and the view sessions, and records,
pictures and the README changed. It took 1,466 s and ended::

  22 passed, 0 listed misses, 0 failed

Its step lines were::

  ci: tables: pass (0 s)
  ci: model: pass (12 s)
  ci: function_beam_pair: pass (51 s)
  ci: function_downlink_synth: pass (50 s)
  ci: flow_beam_pair: pass (258 s)
  ci: flow_downlink_synth: pass (428 s)
  ci: early_beam_pair: pass (266 s)
  ci: early_downlink_synth: pass (192 s)
  ci: floorplan_beam_pair: pass (3 s)
  ci: floorplan_downlink_synth: pass (2 s)
  ci: flow_reports_beam_pair: pass (1 s)
  ci: flow_reports_downlink_synth: pass (0 s)
  ci: clock_beam_pair: pass (38 s)
  ci: clock_downlink_synth: pass (40 s)
  ci: reserved_tracks_beam_pair: pass (12 s)
  ci: reserved_tracks_downlink_synth: pass (15 s)
  ci: xcheck: pass (0 s)
  ci: scan_shift: pass (19 s)
  ci: equiv_beam_pair: pass (44 s)
  ci: equiv_downlink_synth: pass (32 s)
  ci: mutants_beam_pair: pass (0 s)
  ci: mutants_downlink_synth: pass (0 s)
