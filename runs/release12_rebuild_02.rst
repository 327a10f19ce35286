.. ============================================================================
.. release12_rebuild_02.rst : release 1.2's layouts after the shared stage procedures
.. ============================================================================

==============================================
downlink_synth Release 1.2 Layouts Rebuilt, 2
==============================================

1 Run
=====

``make release12-layouts`` ran again in the main build folder with the flow
of commit ``43329c6``. Since ``release12_rebuild_01`` the top's routing stage
and the release 1.2 ECO take the clock trunk list from one procedure
(``top_trunk_names``), the final stage and the ECO their fill, database,
netlist and extracted timing from another (``fill_and_save``), and the top's
clock stage can change the driver of a slow clock gate
(``GATE_CLOCK_BUFFER``, empty for the released outline). The stages that
read the changed files ran again: the partition's final stage, every stage
of the release 1.1 top from its floorplan, and the ECO.

2 Result
========

All 13 files are equal to those of ``release_04``::

  PASS  beam_pair/final.def  sha256 5f068b6457a7
  PASS  downlink_synth/final.def  sha256 2174c1b2cd3c
  PASS  downlink_synth/final.gds  gds-sha256 16b29b86d5c8
  PASS  eco/downlink_synth/final.def  sha256 edba37cdafb4
  PASS  eco/downlink_synth/final.gds  gds-sha256 be5f9e39f81b
  release digest: 13 of 13 files equal to runs/release_04.digest

The netlists, the partition's GDS, views and abstract passed too (the full
list is in the target's log). Release 1.2's whole sign-off has not run since
the changes.
