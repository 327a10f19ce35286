.. ============================================================================
.. ci_07.rst : continuous integration with the release 1.2 steps
.. ============================================================================

==============================
Continuous Integration, Run 7
==============================

``.ci/run`` ran with an empty ``HOME`` in a fresh clone of commit ``0bc5c9b``
with an empty build folder, at the lowest CPU priority. It shared the
machine with a whole sign-off run of the partition in the main build folder
for its first 17 minutes and then with the first half hour of the release
run ``release_03``, so its times are longer than on an idle machine. Since
``ci_06`` it has four new steps: ``eco_bench``, ``eco_bench_frozen`` and
``eco_mutants`` (the bench of release 1.2, Verification Plan, section 5),
and ``flow_eco``, the ECO layout of the release 1.2 top, which ran in the
background beside the checks after ``flow_downlink_synth``. It took 1,796 s
and ended::

  26 passed, 0 listed misses, 0 failed

Its step lines were::

  ci: tables: pass (0 s)
  ci: model: pass (9 s)
  ci: function_beam_pair: pass (39 s)
  ci: function_downlink_synth: pass (44 s)
  ci: eco_bench: pass (46 s)
  ci: eco_bench_frozen: pass (38 s)
  ci: eco_mutants: pass (70 s)
  ci: flow_beam_pair: pass (430 s)
  ci: flow_downlink_synth: pass (341 s)
  ci: early_beam_pair: pass (252 s)
  ci: early_downlink_synth: pass (211 s)
  ci: floorplan_beam_pair: pass (3 s)
  ci: floorplan_downlink_synth: pass (6 s)
  ci: flow_reports_beam_pair: pass (0 s)
  ci: flow_reports_downlink_synth: pass (1 s)
  ci: clock_beam_pair: pass (82 s)
  ci: clock_downlink_synth: pass (58 s)
  ci: reserved_tracks_beam_pair: pass (18 s)
  ci: reserved_tracks_downlink_synth: pass (22 s)
  ci: xcheck: pass (1 s)
  ci: scan_shift: pass (25 s)
  ci: equiv_beam_pair: pass (53 s)
  ci: equiv_downlink_synth: pass (44 s)
  ci: flow_eco: pass (0 s)
  ci: mutants_beam_pair: pass (0 s)
  ci: mutants_downlink_synth: pass (0 s)

The ECO's final DEF in the CI build folder is equal, byte for byte, to that
of ``eco_01`` in the main build folder (``edba37cd...``), so the ECO repeats
from the committed files, and its final stage reported the same four
scenes (func slow +1.7 ps setup).
