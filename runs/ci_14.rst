.. ============================================================================
.. ci_14.rst : continuous integration after the check scripts' cleanup
.. ============================================================================

===============================
Continuous Integration, Run 14
===============================

``.ci/run`` ran with an empty ``HOME`` in a fresh clone of commit ``63064f6``
(the floorplan check counting padded cells with the clock-layer report's pin
counts, the targets check without its outline-file guard, the congestion
map without its unused table) with an empty build folder, at the lowest CPU
priority, on an otherwise idle machine. It took 1,550 s (26 minutes) and
ended::

  25 passed, 0 listed misses, 0 failed

Its step lines were::

  ci: tables: pass (0 s)
  ci: model: pass (8 s)
  ci: function_beam_pair: pass (39 s)
  ci: function_downlink_synth: pass (52 s)
  ci: eco_bench: pass (57 s)
  ci: eco_bench_frozen: pass (40 s)
  ci: eco_mutants: pass (78 s)
  ci: flow_beam_pair: pass (333 s)
  ci: flow_downlink_synth: pass (291 s)
  ci: early_beam_pair: pass (196 s)
  ci: early_downlink_synth: pass (186 s)
  ci: floorplan_beam_pair: pass (3 s)
  ci: flow_reports_beam_pair: pass (0 s)
  ci: floorplan_downlink_synth: pass (3 s)
  ci: flow_reports_downlink_synth: pass (0 s)
  ci: clock_beam_pair: pass (50 s)
  ci: clock_downlink_synth: pass (48 s)
  ci: reserved_tracks_beam_pair: pass (21 s)
  ci: reserved_tracks_downlink_synth: pass (20 s)
  ci: xcheck: pass (1 s)
  ci: scan_shift: pass (25 s)
  ci: equiv_beam_pair: pass (55 s)
  ci: equiv_downlink_synth: pass (41 s)
  ci: mutants_beam_pair: pass (0 s)
  ci: mutants_downlink_synth: pass (0 s)
