.. ============================================================================
.. ci_19.rst : continuous integration on the release 1.2.1 commit
.. ============================================================================

===============================
Continuous Integration, Run 19
===============================

``.ci/run`` ran with an empty ``HOME`` in a fresh clone of commit ``6dd47b5``
(the release commit of ``release_06``: ``held_gain`` without reset, the
mutant script on ``$signed`` lines, ``gain_round``, and the views' derate
correction) with an empty build folder, at the lowest CPU priority, beside
the release run ``release_06``. It took 1,961 s (33 minutes) and ended::

  29 passed, 1 listed misses, 0 failed

Its step lines were::

  ci: tables: pass (1 s)
  ci: model: pass (7 s)
  ci: patched_sources: pass (0 s)
  ci: function_beam_pair: pass (43 s)
  ci: function_downlink_synth: pass (49 s)
  ci: eco_bench: pass (62 s)
  ci: eco_bench_frozen: pass (92 s)
  ci: eco_mutants_dac_iq: pass (125 s)
  ci: eco_mutants_out_gain: pass (67 s)
  ci: flow_beam_pair: pass (492 s)
  ci: flow_downlink_synth: pass (306 s)
  ci: early_beam_pair: pass (250 s)
  ci: early_downlink_synth: pass (200 s)
  ci: floorplan_beam_pair: pass (3 s)
  ci: flow_reports_beam_pair: pass (0 s)
  ci: floorplan_downlink_synth: pass (3 s)
  ci: flow_reports_downlink_synth: pass (0 s)
  ci: pins_downlink_synth: pass (3 s)
  ci: utilization_beam_pair: pass (1 s)
  ci: utilization_beam_pair_compact: listed miss partition_utilization_compact (25 s): FAIL  partition_utilization          89.58 % of 158.112 x 102.060 um (cells 8,856.9, padding 794.8 (27,255 cells), taps 67.6, macros 4,736.9 um2 at the floorplan; one layout for all six) against the specification's start at 63 % (compact outline)
  ci: clock_beam_pair: pass (41 s)
  ci: clock_downlink_synth: pass (41 s)
  ci: reserved_tracks_beam_pair: pass (12 s)
  ci: reserved_tracks_downlink_synth: pass (16 s)
  ci: xcheck: pass (0 s)
  ci: scan_shift: pass (22 s)
  ci: equiv_beam_pair: pass (46 s)
  ci: equiv_downlink_synth: pass (38 s)
  ci: mutants_beam_pair: pass (0 s)
  ci: mutants_downlink_synth: pass (13 s)

The output gain mend's mutants are a plain step since ``7dc86a8`` and pass
(7 of 8). The one listed miss is the compact partition's utilization
(89.58 %), as in ``ci_18``.
