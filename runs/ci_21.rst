.. ============================================================================
.. ci_21.rst : continuous integration with the bench at five lanes
.. ============================================================================

===============================
Continuous Integration, Run 21
===============================

``.ci/run`` ran with an empty ``HOME`` in a fresh clone of commit ``e97a09e``
(the bench at five lanes, its list of faults and their records) with an
empty build folder, at the lowest CPU priority, on an otherwise idle
machine. It took 1,586 s (26 minutes) and ended::

  31 passed, 1 listed misses, 0 failed

Its step lines were::

  ci: tables: pass (0 s)
  ci: model: pass (6 s)
  ci: patched_sources: pass (0 s)
  ci: function_beam_pair: pass (32 s)
  ci: function_downlink_synth: pass (28 s)
  ci: eco_bench: pass (36 s)
  ci: eco_bench_frozen: pass (55 s)
  ci: eco_mutants_dac_iq: pass (50 s)
  ci: eco_mutants_out_gain: pass (35 s)
  ci: bench_lanes5: pass (29 s)
  ci: bench_faults: pass (309 s)
  ci: flow_beam_pair: pass (132 s)
  ci: flow_downlink_synth: pass (164 s)
  ci: early_beam_pair: pass (140 s)
  ci: early_downlink_synth: pass (115 s)
  ci: floorplan_beam_pair: pass (1 s)
  ci: flow_reports_beam_pair: pass (0 s)
  ci: floorplan_downlink_synth: pass (2 s)
  ci: flow_reports_downlink_synth: pass (0 s)
  ci: pins_downlink_synth: pass (2 s)
  ci: utilization_beam_pair: pass (1 s)
  ci: utilization_beam_pair_compact: listed miss partition_utilization_compact (11 s): FAIL  partition_utilization          89.58 % of 158.112 x 102.060 um (cells 8,856.9, padding 794.8 (27,255 cells), taps 67.6, macros 4,736.9 um2 at the floorplan; one layout for all six) against the specification's start at 63 % (compact outline)
  ci: clock_beam_pair: pass (22 s)
  ci: clock_downlink_synth: pass (21 s)
  ci: reserved_tracks_beam_pair: pass (7 s)
  ci: reserved_tracks_downlink_synth: pass (9 s)
  ci: xcheck: pass (0 s)
  ci: scan_shift: pass (11 s)
  ci: equiv_beam_pair: pass (26 s)
  ci: equiv_downlink_synth: pass (21 s)
  ci: mutants_beam_pair: pass (0 s)
  ci: mutants_downlink_synth: pass (318 s)

The two new steps are ``bench_lanes5`` (29 s) and ``bench_faults`` (309 s,
eleven of eleven faults seen). The one listed miss is the compact
partition's utilization (89.58 %), as in ``ci_20``.
