.. ============================================================================
.. ci_18.rst : continuous integration after the clock-gate rule mend
.. ============================================================================

===============================
Continuous Integration, Run 18
===============================

``.ci/run`` ran with an empty ``HOME`` in a fresh clone of commit ``1a92815``
(the order of the clock-gate rule's two cases mended; the release 1.2.1
top's final DEF unchanged) with an empty build folder, at the lowest CPU
priority, on an otherwise idle machine. It took 1,443 s (24 minutes) and
ended::

  28 passed, 2 listed misses, 0 failed

Its step lines were::

  ci: tables: pass (0 s)
  ci: model: pass (6 s)
  ci: patched_sources: pass (0 s)
  ci: function_beam_pair: pass (32 s)
  ci: function_downlink_synth: pass (34 s)
  ci: eco_bench: pass (43 s)
  ci: eco_bench_frozen: pass (57 s)
  ci: eco_mutants_dac_iq: pass (56 s)
  ci: eco_mutants_out_gain: listed miss eco_mutants_out_gain (45 s): ECO MUTANTS FAIL
  ci: flow_beam_pair: pass (158 s)
  ci: flow_downlink_synth: pass (208 s)
  ci: early_beam_pair: pass (163 s)
  ci: early_downlink_synth: pass (107 s)
  ci: floorplan_beam_pair: pass (1 s)
  ci: flow_reports_beam_pair: pass (0 s)
  ci: floorplan_downlink_synth: pass (2 s)
  ci: flow_reports_downlink_synth: pass (0 s)
  ci: pins_downlink_synth: pass (2 s)
  ci: utilization_beam_pair: pass (0 s)
  ci: utilization_beam_pair_compact: listed miss partition_utilization_compact (11 s): FAIL  partition_utiliza
  ci: clock_beam_pair: pass (25 s)
  ci: clock_downlink_synth: pass (25 s)
  ci: reserved_tracks_beam_pair: pass (7 s)
  ci: reserved_tracks_downlink_synth: pass (10 s)
  ci: xcheck: pass (1 s)
  ci: scan_shift: pass (13 s)
  ci: equiv_beam_pair: pass (32 s)
  ci: equiv_downlink_synth: pass (24 s)
  ci: mutants_beam_pair: pass (0 s)
  ci: mutants_downlink_synth: pass (379 s)

The two listed misses are those of ``ci_16`` and ``ci_17``: the mutants of the output gain
mend (4 of 8) and the compact partition's utilization (89.58 %).
