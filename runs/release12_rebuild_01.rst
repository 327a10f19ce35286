.. ============================================================================
.. release12_rebuild_01.rst : release 1.2's layouts rebuilt from the current tree
.. ============================================================================

==============================================
downlink_synth Release 1.2 Layouts Rebuilt
==============================================

1 Run
=====

``make release12-layouts`` ran in the main build folder with the flow of
commit ``3c8bafe`` (equal in ``flow/``, ``tools/``, ``constraints/``,
``rtl/``, ``signoff/`` and the ``Makefile`` to ``16b8830``), after the
changes for the compact outline: outline settings, lane slot shares, the row
cut of the top's channels, the grid's distance from the partitions, the
routing stage's stop for trials and the report hook of the layout tool.
Every layout stage of the partition, the release 1.1 top and the release 1.2
ECO ran again, since the content of their scripts had changed. The target
then compared 13 files with the digests of ``release_04``'s build folder
(``runs/release_04.digest``, written by ``make release12-digest``).

2 Result
========

All 13 files are equal to those of ``release_04``::

  PASS  beam_pair/final.def  sha256 5f068b6457a7
  PASS  beam_pair/final.v  sha256 2e6eca0106f5
  PASS  beam_pair/final.gds  gds-sha256 12af9e66c6df
  PASS  beam_pair/views/abstract.lef  sha256 358e25a7ed48
  PASS  beam_pair/views/SS.lib  sha256 5e10f5f7e2c5
  PASS  beam_pair/views/TT.lib  sha256 d9415abba42b
  PASS  beam_pair/views/FF.lib  sha256 c859ea5a4a80
  PASS  downlink_synth/final.def  sha256 2174c1b2cd3c
  PASS  downlink_synth/final.v  sha256 d8893105666e
  PASS  downlink_synth/final.gds  gds-sha256 16b29b86d5c8
  PASS  eco/downlink_synth/final.def  sha256 edba37cdafb4
  PASS  eco/downlink_synth/final.v  sha256 e578f757f62d
  PASS  eco/downlink_synth/final.gds  gds-sha256 be5f9e39f81b
  release digest: 13 of 13 files equal to runs/release_04.digest

The GDS files are compared with the dates in their library and structure
records set to zero, since the stream writer takes them from the clock;
the main build, CI's build and ``release_04``'s differ in those bytes alone.
With one digest changed by a single character, the check printed that file
as FAIL and exited with 1, and a digest list with a line that it cannot read
stops it with an error and exit code 1.

3 Not covered
=============

Equal layouts do not cover the moved ``[[macro]] beam_pair`` entries, the
split partition settings, the locked bench or the renamed make targets.
Release 1.2's whole sign-off (``make signoff-release12``) has not run since
these changes. The release 1.1 hand-off and the release 1.2 hand-off were
not rebuilt here.
