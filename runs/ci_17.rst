.. ============================================================================
.. ci_17.rst : continuous integration after the release 1.2.1 records
.. ============================================================================

===============================
Continuous Integration, Run 17
===============================

``.ci/run`` ran with an empty ``HOME`` in a fresh clone of commit ``dc81507``
(the release 1.2.1 tree with its records and documents, and the hand-off
view miss in ``signoff/pending``) with an empty build folder, at the lowest
CPU priority, on an otherwise idle machine. It took 1,462 s (24 minutes)
and ended::

  28 passed, 2 listed misses, 0 failed

Its step lines were::

  ci: tables: pass (1 s)
  ci: model: pass (6 s)
  ci: patched_sources: pass (0 s)
  ci: function_beam_pair: pass (36 s)
  ci: function_downlink_synth: pass (36 s)
  ci: eco_bench: pass (50 s)
  ci: eco_bench_frozen: pass (72 s)
  ci: eco_mutants_dac_iq: pass (64 s)
  ci: eco_mutants_out_gain: listed miss eco_mutants_out_gain (47 s): ECO MUTANTS FAIL
  ci: flow_beam_pair: pass (163 s)
  ci: flow_downlink_synth: pass (232 s)
  ci: early_beam_pair: pass (147 s)
  ci: early_downlink_synth: pass (100 s)
  ci: floorplan_beam_pair: pass (1 s)
  ci: flow_reports_beam_pair: pass (1 s)
  ci: floorplan_downlink_synth: pass (1 s)
  ci: flow_reports_downlink_synth: pass (1 s)
  ci: pins_downlink_synth: pass (1 s)
  ci: utilization_beam_pair: pass (0 s)
  ci: utilization_beam_pair_compact: listed miss partition_utilization_compact (11 s): FAIL  partition_utiliza
  ci: clock_beam_pair: pass (22 s)
  ci: clock_downlink_synth: pass (26 s)
  ci: reserved_tracks_beam_pair: pass (9 s)
  ci: reserved_tracks_downlink_synth: pass (9 s)
  ci: xcheck: pass (1 s)
  ci: scan_shift: pass (14 s)
  ci: equiv_beam_pair: pass (30 s)
  ci: equiv_downlink_synth: pass (23 s)
  ci: mutants_beam_pair: pass (0 s)
  ci: mutants_downlink_synth: pass (356 s)

The two listed misses are those of ``ci_16``: the mutants of the output gain
mend (4 of 8) and the compact partition's utilization (89.58 %).
