.. ============================================================================
.. ci_08.rst : continuous integration on the commit of release run 4
.. ============================================================================

==============================
Continuous Integration, Run 8
==============================

``.ci/run`` ran with an empty ``HOME`` in a fresh clone of commit ``4cb18c3``
with an empty build folder, at the lowest CPU priority, beside the first
35 minutes of the release run ``release_04`` on the same commit (a load of
about 15 on 15 cores), so its times are longer than on an idle machine.
Its steps are those of ``ci_07``. It took 2,101 s (35 minutes) and ended::

  26 passed, 0 listed misses, 0 failed

Its step lines were::

  ci: tables: pass (0 s)
  ci: model: pass (10 s)
  ci: function_beam_pair: pass (44 s)
  ci: function_downlink_synth: pass (42 s)
  ci: eco_bench: pass (46 s)
  ci: eco_bench_frozen: pass (35 s)
  ci: eco_mutants: pass (62 s)
  ci: flow_beam_pair: pass (612 s)
  ci: flow_downlink_synth: pass (456 s)
  ci: early_beam_pair: pass (341 s)
  ci: early_downlink_synth: pass (206 s)
  ci: floorplan_beam_pair: pass (4 s)
  ci: floorplan_downlink_synth: pass (3 s)
  ci: flow_reports_beam_pair: pass (1 s)
  ci: flow_reports_downlink_synth: pass (0 s)
  ci: clock_beam_pair: pass (50 s)
  ci: clock_downlink_synth: pass (48 s)
  ci: reserved_tracks_beam_pair: pass (13 s)
  ci: reserved_tracks_downlink_synth: pass (18 s)
  ci: xcheck: pass (0 s)
  ci: scan_shift: pass (19 s)
  ci: equiv_beam_pair: pass (51 s)
  ci: equiv_downlink_synth: pass (37 s)
  ci: flow_eco: pass (0 s)
  ci: mutants_beam_pair: pass (0 s)
  ci: mutants_downlink_synth: pass (0 s)

The ECO's final DEF in the CI build folder is equal, byte for byte, to that
of ``eco_01`` in the main build folder (``edba37cd...``).

The run is over the CI budget of about 30 minutes by five minutes, on a
loaded machine; ``ci_07`` took 1,796 s beside other runs. CI does not run
the own equivalence proof of the release 1.2 top (``make equiv
LEVEL=downlink_synth_eco``); ``make eco-checks`` does.
