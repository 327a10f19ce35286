.. ============================================================================
.. ci_02.rst : continuous integration on the closed layouts
.. ============================================================================

==============================
Continuous Integration, Run 2
==============================

``.ci/run`` ran with an empty ``HOME`` in a fresh clone of commit ``00f63fa``
with an empty build folder, at the lowest CPU priority beside
``signoff run --only electrical,slack`` and the own checks of the main build
folder. It took 1,331 s and ended::

  22 passed, 0 listed misses, 0 failed

Its step lines were::

  ci: tables: pass (0 s)
  ci: model: pass (8 s)
  ci: function_beam_pair: pass (39 s)
  ci: function_downlink_synth: pass (41 s)
  ci: flow_beam_pair: pass (316 s)
  ci: flow_downlink_synth: pass (310 s)
  ci: early_beam_pair: pass (240 s)
  ci: early_downlink_synth: pass (156 s)
  ci: floorplan_beam_pair: pass (3 s)
  ci: floorplan_downlink_synth: pass (3 s)
  ci: flow_reports_beam_pair: pass (0 s)
  ci: flow_reports_downlink_synth: pass (0 s)
  ci: clock_beam_pair: pass (38 s)
  ci: clock_downlink_synth: pass (36 s)
  ci: reserved_tracks_beam_pair: pass (13 s)
  ci: reserved_tracks_downlink_synth: pass (14 s)
  ci: xcheck: pass (0 s)
  ci: scan_shift: pass (19 s)
  ci: equiv_beam_pair: pass (48 s)
  ci: equiv_downlink_synth: pass (33 s)
  ci: mutants_beam_pair: pass (0 s)
  ci: mutants_downlink_synth: pass (11 s)

The flow-report steps passed with an empty ``signoff/pending`` list for
the placed and routed stages, so the placed top meets setup with nothing
listed for it. The top's scan-enable slew item of ``signoff/pending`` is
not judged by any CI step.
