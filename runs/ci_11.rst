.. ============================================================================
.. ci_11.rst : continuous integration after the synthesis settings' mend
.. ============================================================================

===============================
Continuous Integration, Run 11
===============================

``.ci/run`` ran with an empty ``HOME`` in a fresh clone of commit ``9fcd3a5``
(the synthesis settings written once in the make include and called by the
equivalence proof's stage run) with an empty build folder, at the lowest CPU
priority, on an otherwise idle machine. It took 1,496 s (25 minutes) and
ended::

  26 passed, 0 listed misses, 0 failed

Its step lines were::

  ci: tables: pass (1 s)
  ci: model: pass (11 s)
  ci: function_beam_pair: pass (44 s)
  ci: function_downlink_synth: pass (44 s)
  ci: eco_bench: pass (44 s)
  ci: eco_bench_frozen: pass (38 s)
  ci: eco_mutants: pass (73 s)
  ci: flow_beam_pair: pass (238 s)
  ci: flow_downlink_synth: pass (355 s)
  ci: early_beam_pair: pass (236 s)
  ci: early_downlink_synth: pass (170 s)
  ci: floorplan_beam_pair: pass (3 s)
  ci: floorplan_downlink_synth: pass (3 s)
  ci: flow_reports_beam_pair: pass (0 s)
  ci: flow_reports_downlink_synth: pass (0 s)
  ci: clock_beam_pair: pass (38 s)
  ci: clock_downlink_synth: pass (45 s)
  ci: reserved_tracks_beam_pair: pass (13 s)
  ci: reserved_tracks_downlink_synth: pass (13 s)
  ci: xcheck: pass (1 s)
  ci: scan_shift: pass (16 s)
  ci: equiv_beam_pair: pass (42 s)
  ci: equiv_downlink_synth: pass (33 s)
  ci: flow_eco: pass (0 s)
  ci: mutants_beam_pair: pass (0 s)
  ci: mutants_downlink_synth: pass (31 s)

The ECO's final DEF in the CI build folder is equal, byte for byte, to that
of the main build folder and of ``release_04`` (``edba37cd...``).
