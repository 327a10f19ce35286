.. ============================================================================
.. ci_10.rst : continuous integration after release 1.2
.. ============================================================================

===============================
Continuous Integration, Run 10
===============================

``.ci/run`` ran with an empty ``HOME`` in a fresh clone of commit ``67cac34``
(the release 1.2 commit ``4cb18c3`` with its records, the equivalence
proof of the release 1.2 top among the make targets, and document changes)
with an empty build folder, at the lowest CPU priority, on an otherwise idle
machine and with no process left from an earlier run. It took
1,414 s (24 minutes) and ended::

  26 passed, 0 listed misses, 0 failed

Its step lines were::

  ci: tables: pass (1 s)
  ci: model: pass (12 s)
  ci: function_beam_pair: pass (50 s)
  ci: function_downlink_synth: pass (36 s)
  ci: eco_bench: pass (37 s)
  ci: eco_bench_frozen: pass (29 s)
  ci: eco_mutants: pass (57 s)
  ci: flow_beam_pair: pass (214 s)
  ci: flow_downlink_synth: pass (302 s)
  ci: early_beam_pair: pass (212 s)
  ci: early_downlink_synth: pass (172 s)
  ci: floorplan_beam_pair: pass (3 s)
  ci: floorplan_downlink_synth: pass (4 s)
  ci: flow_reports_beam_pair: pass (1 s)
  ci: flow_reports_downlink_synth: pass (0 s)
  ci: clock_beam_pair: pass (48 s)
  ci: clock_downlink_synth: pass (55 s)
  ci: reserved_tracks_beam_pair: pass (20 s)
  ci: reserved_tracks_downlink_synth: pass (24 s)
  ci: xcheck: pass (2 s)
  ci: scan_shift: pass (26 s)
  ci: equiv_beam_pair: pass (55 s)
  ci: equiv_downlink_synth: pass (38 s)
  ci: flow_eco: pass (0 s)
  ci: mutants_beam_pair: pass (0 s)
  ci: mutants_downlink_synth: pass (11 s)

The ECO's final DEF in the CI build folder is equal, byte for byte, to that
of the main build folder and of ``release_04`` (``edba37cd...``).
