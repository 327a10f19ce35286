.. ============================================================================
.. ci_05.rst : continuous integration of the release 1.1 code
.. ============================================================================

==============================
Continuous Integration, Run 5
==============================

``.ci/run`` ran with an empty ``HOME`` in a fresh clone of commit ``de89007``
with an empty build folder, at the lowest CPU priority. For its first five
minutes the hand-off of ``release_02`` (``make handoff`` and ``make
check-handoff`` at four threads) ran beside it; nothing else ran after
that. Since ``ci_04`` the views stage writes to ``views/raw`` and the view
correction stage writes the partition's views, the top's constraints set the
view cells' derates to 1, and the boundary path check and the hand-off's
top view correction changed. CI does not run the partition views check or
the boundary path check. It took 1,539 s and ended::

  22 passed, 0 listed misses, 0 failed

Its step lines were::

  ci: tables: pass (0 s)
  ci: model: pass (9 s)
  ci: function_beam_pair: pass (49 s)
  ci: function_downlink_synth: pass (47 s)
  ci: flow_beam_pair: pass (295 s)
  ci: flow_downlink_synth: pass (382 s)
  ci: early_beam_pair: pass (275 s)
  ci: early_downlink_synth: pass (200 s)
  ci: floorplan_beam_pair: pass (3 s)
  ci: floorplan_downlink_synth: pass (4 s)
  ci: flow_reports_beam_pair: pass (0 s)
  ci: flow_reports_downlink_synth: pass (0 s)
  ci: clock_beam_pair: pass (47 s)
  ci: clock_downlink_synth: pass (57 s)
  ci: reserved_tracks_beam_pair: pass (18 s)
  ci: reserved_tracks_downlink_synth: pass (23 s)
  ci: xcheck: pass (1 s)
  ci: scan_shift: pass (26 s)
  ci: equiv_beam_pair: pass (57 s)
  ci: equiv_downlink_synth: pass (43 s)
  ci: mutants_beam_pair: pass (0 s)
  ci: mutants_downlink_synth: pass (0 s)
