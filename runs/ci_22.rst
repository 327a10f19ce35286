.. ============================================================================
.. ci_22.rst : continuous integration after the case generator's clean-up
.. ============================================================================

===============================
Continuous Integration, Run 22
===============================

``.ci/run`` ran with an empty ``HOME`` in a fresh clone of commit ``b0e909f``
(one helper for the outcome windows of ``lanes5``, whose cases stay
byte-identical, and a corrected docstring of ``scripts/rtl_variant.py``) with
an empty build folder, at the lowest CPU priority, on an otherwise idle
machine. It took 1,603 s (27 minutes) and ended::

  31 passed, 1 listed misses, 0 failed

Its step lines were::

  ci: tables: pass (1 s)
  ci: model: pass (5 s)
  ci: patched_sources: pass (0 s)
  ci: function_beam_pair: pass (26 s)
  ci: function_downlink_synth: pass (25 s)
  ci: eco_bench: pass (33 s)
  ci: eco_bench_frozen: pass (52 s)
  ci: eco_mutants_dac_iq: pass (58 s)
  ci: eco_mutants_out_gain: pass (37 s)
  ci: bench_lanes5: pass (27 s)
  ci: bench_faults: pass (233 s)
  ci: flow_beam_pair: pass (127 s)
  ci: flow_downlink_synth: pass (218 s)
  ci: early_beam_pair: pass (159 s)
  ci: early_downlink_synth: pass (108 s)
  ci: floorplan_beam_pair: pass (2 s)
  ci: flow_reports_beam_pair: pass (0 s)
  ci: floorplan_downlink_synth: pass (2 s)
  ci: flow_reports_downlink_synth: pass (0 s)
  ci: pins_downlink_synth: pass (1 s)
  ci: utilization_beam_pair: pass (1 s)
  ci: utilization_beam_pair_compact: listed miss partition_utilization_compact (11 s): FAIL  partition_utilization          89.58 % of 158.112 x 102.060 um (cells 8,856.9, padding 794.8 (27,255 cells), taps 67.6, macros 4,736.9 um2 at the floorplan; one layout for all six) against the specification's start at 63 % (compact outline)
  ci: clock_beam_pair: pass (23 s)
  ci: clock_downlink_synth: pass (26 s)
  ci: reserved_tracks_beam_pair: pass (9 s)
  ci: reserved_tracks_downlink_synth: pass (11 s)
  ci: xcheck: pass (1 s)
  ci: scan_shift: pass (14 s)
  ci: equiv_beam_pair: pass (29 s)
  ci: equiv_downlink_synth: pass (19 s)
  ci: mutants_beam_pair: pass (0 s)
  ci: mutants_downlink_synth: pass (344 s)

The one listed miss is the compact partition's utilization (89.58 %), as in
``ci_21``.
