.. ============================================================================
.. ci_06.rst : continuous integration after the boundary check's clean-up
.. ============================================================================

==============================
Continuous Integration, Run 6
==============================

``.ci/run`` ran with an empty ``HOME`` in a fresh clone of commit ``b37683a``
with an empty build folder, at the lowest CPU priority, with nothing else
running. Since ``ci_05`` (``de89007``) only the boundary path check's
script and its Makefile target changed, which CI does not run, and records
and documents. It took 1,650 s and ended::

  22 passed, 0 listed misses, 0 failed

Its step lines were::

  ci: tables: pass (0 s)
  ci: model: pass (12 s)
  ci: function_beam_pair: pass (46 s)
  ci: function_downlink_synth: pass (47 s)
  ci: flow_beam_pair: pass (266 s)
  ci: flow_downlink_synth: pass (429 s)
  ci: early_beam_pair: pass (334 s)
  ci: early_downlink_synth: pass (226 s)
  ci: floorplan_beam_pair: pass (4 s)
  ci: floorplan_downlink_synth: pass (4 s)
  ci: flow_reports_beam_pair: pass (0 s)
  ci: flow_reports_downlink_synth: pass (1 s)
  ci: clock_beam_pair: pass (47 s)
  ci: clock_downlink_synth: pass (58 s)
  ci: reserved_tracks_beam_pair: pass (21 s)
  ci: reserved_tracks_downlink_synth: pass (24 s)
  ci: xcheck: pass (2 s)
  ci: scan_shift: pass (28 s)
  ci: equiv_beam_pair: pass (61 s)
  ci: equiv_downlink_synth: pass (37 s)
  ci: mutants_beam_pair: pass (0 s)
  ci: mutants_downlink_synth: pass (0 s)
