.. ============================================================================
.. release12_rebuild_03.rst : release 1.2's layouts rebuilt at 89afb77
.. ============================================================================

==============================================
downlink_synth Release 1.2 Layouts Rebuilt, 3
==============================================

1 Run
=====

``make release12-layouts`` ran in a fresh clone of commit ``89afb77`` with an
empty build folder, on a machine whose build cache started empty. ``89afb77``
is the last commit that builds release 1.2: after it every top is laid out
from the patched sources of release 1.2.1, and the release 1.2 ECO leaves
the build. The run gives the release 1.2 top's DEF, from which
``flow/downlink_synth/pins_released.tsv`` is written.

2 Result
========

All 13 files are equal to those of ``release_04``::

  PASS  beam_pair/final.def  sha256 5f068b6457a7
  PASS  downlink_synth/final.def  sha256 2174c1b2cd3c
  PASS  downlink_synth/final.gds  gds-sha256 16b29b86d5c8
  PASS  eco/downlink_synth/final.def  sha256 edba37cdafb4
  PASS  eco/downlink_synth/final.gds  gds-sha256 be5f9e39f81b
  release digest: 13 of 13 files equal to runs/release_04.digest

The netlists, the partition's GDS, views and abstract passed too. The pins
of the release 1.1 top and of the release 1.2 top are equal (``python3
scripts/pin_table.py check`` of the release 1.1 top's DEF against the table
written from the release 1.2 top: 344 of 344 pins equal).
