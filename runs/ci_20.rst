.. ============================================================================
.. ci_20.rst : continuous integration after the release 1.2.1 records
.. ============================================================================

===============================
Continuous Integration, Run 20
===============================

``.ci/run`` ran with an empty ``HOME`` in a fresh clone of commit ``be9f540``
(the release 1.2.1 records and documents after ``6dd47b5``) with an empty
build folder, at the lowest CPU priority, on an otherwise idle machine. It
took 1,656 s (28 minutes) and ended::

  29 passed, 1 listed misses, 0 failed

Its step lines were::

  ci: tables: pass (0 s)
  ci: model: pass (8 s)
  ci: patched_sources: pass (1 s)
  ci: function_beam_pair: pass (45 s)
  ci: function_downlink_synth: pass (44 s)
  ci: eco_bench: pass (53 s)
  ci: eco_bench_frozen: pass (67 s)
  ci: eco_mutants_dac_iq: pass (70 s)
  ci: eco_mutants_out_gain: pass (47 s)
  ci: flow_beam_pair: pass (184 s)
  ci: flow_downlink_synth: pass (302 s)
  ci: early_beam_pair: pass (253 s)
  ci: early_downlink_synth: pass (169 s)
  ci: floorplan_beam_pair: pass (2 s)
  ci: flow_reports_beam_pair: pass (0 s)
  ci: floorplan_downlink_synth: pass (3 s)
  ci: flow_reports_downlink_synth: pass (1 s)
  ci: pins_downlink_synth: pass (2 s)
  ci: utilization_beam_pair: pass (1 s)
  ci: utilization_beam_pair_compact: listed miss partition_utilization_compact (17 s): FAIL  partition_utilization          89.58 % of 158.112 x 102.060 um (cells 8,856.9, padding 794.8 (27,255 cells), taps 67.6, macros 4,736.9 um2 at the floorplan; one layout for all six) against the specification's start at 63 % (compact outline)
  ci: clock_beam_pair: pass (38 s)
  ci: clock_downlink_synth: pass (37 s)
  ci: reserved_tracks_beam_pair: pass (13 s)
  ci: reserved_tracks_downlink_synth: pass (15 s)
  ci: xcheck: pass (0 s)
  ci: scan_shift: pass (21 s)
  ci: equiv_beam_pair: pass (43 s)
  ci: equiv_downlink_synth: pass (32 s)
  ci: mutants_beam_pair: pass (0 s)
  ci: mutants_downlink_synth: pass (185 s)

The one listed miss is the compact partition's utilization (89.58 %), as in
``ci_19``.
