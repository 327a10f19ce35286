.. ============================================================================
.. targets_02.rst : partition utilization on the floorplan's measure
.. ============================================================================

==================================================
downlink_synth Target Checks on the Floorplan Area
==================================================

1 Change
========

The target checks judged ``partition_utilization`` on the partition's final
DEF, as cells, taps and macros over the core, against a fixed 63 %. That
measure holds no padding and reads about 1.4 points below the one that sized
the outline, and a fixed ceiling fails the compact outline, which must stand
at 70 % or more.

From commit ``1804c3f`` the script measures utilization as the floorplan
stage does (physical description, section 4.1): standard cells after the scan
swap, two sites (0.054 x 0.27 um) of padding for every core cell with five or
more signal pins, tap and end cells, and macros, over the bounding box of the
rows. It reads them from the level's floorplan DEF, in which the scan swap and
the taps are already made and no buffer is yet. The bound is
``UTILIZATION_BOUND`` of the partition's settings, read through tclsh with
the outline given by ``--outline`` (or the environment's ``OUTLINE``). It is
``{max 0.63}`` for the released outline and ``{min 0.70}`` for the compact
one. A missing DEF, settings file or bound fails as ``cannot be judged``.
The top's utilization by the same measure, with its six partition blocks,
is reported as ``top_utilization``, which passes when it was measured and
has no bound.

The script now takes these options, which replace ``--max-utilization-pct``.

=========================  =====================================================
Option                     Meaning
=========================  =====================================================
``--partition-floorplan``  partition DEF of the floorplan stage (required)
``--top-floorplan``        top DEF of the floorplan stage (required)
``--outline``              outline whose settings give the bound (default: the
                           environment's ``OUTLINE``, else the released outline)
=========================  =====================================================

2 Runs
======

Every run used a clean release build of both levels, whose final DEFs are
those of ``release_03`` (partition ``5f068b64...``, top ``2174c1b2...``),
with their floorplan DEFs, flat clock reports, the kit's LEFs, the three macro
LEFs and the partition abstract of that build. Case (c) took the partition
floorplan of trial 3 of the compact outline (``ff410a79...``), which was built
at ``CORE_UTILIZATION`` 0.78. The bound of cases (b) and (c) comes from the
compact outline's settings in both.

The terms of the released partition equal those of its floorplan log
(cells 8,856.9, padding 794.8, macros 4,736.9 um2) and the taps come to
84.3 um2, so the figure of 62.75 % is the 62.8 % of the physical description.
The results are given below.

====  ====================  ========  ===========  ========  ======  ====
Case  Partition floorplan   Outline   Utilization  Bound     Result  Exit
====  ====================  ========  ===========  ========  ======  ====
a     released (63 %)       released  62.75 %      max 63 %  pass    0
b     released (63 %)       compact   62.75 %      min 70 %  fail    1
c     compact trial 3       compact   77.91 %      min 70 %  pass    0
====  ====================  ========  ===========  ========  ======  ====

Case (b) is the required failure of the compact partition on a 63 % layout::

  FAIL  partition_utilization        62.75 % of 184.896 x 124.740 um against min 70 % (compact outline,
        CORE_UTILIZATION 0.78; cells 8,856.9, padding 794.8 (27,255 cells), taps 84.3, macros 4,736.9 um2
        at the floorplan; one layout for all six)

Case (c) read::

  PASS  partition_utilization        77.91 % of 169.344 x 109.620 um against min 70 % (compact outline, ...
        taps 74.0, macros 4,736.9 um2 at the floorplan; one layout for all six)

Every case gave the same top figure::

  PASS  top_utilization              89.35 % of 590.976 x 290.250 um, reported only (PASS means measured;
        cells 6,082.6, padding 493.8 (16,935 cells), taps 158.5, macros 0.0, 6 partitions 146,521.3 um2
        at the floorplan)

Case (b) failed in the same way with ``OUTLINE=compact`` in the environment
and no ``--outline``. With ``--outline nosuch`` and with a missing partition
floorplan DEF the item failed as ``cannot be judged``, and a bound of ``''``,
``max``, ``below 0.7`` or ``min 70`` was refused by the parser.

3 Other items
=============

The script of ``a652e48`` and that of ``1804c3f`` were run on the same final
DEFs and flat clock reports. Every item other than utilization printed the
same line in both, for example::

  PASS  slvt_share                   12.6 % of 411,262 cells against 28 % (top 18.0 % of 49,366, ...
  PASS  clock_insertion_SS           420.5 ps against 650 ps, clk to u_filter.g_phase[7]...
  PASS  reserved_tracks              0 M7 shapes on reserved tracks; 2326 reserved M7 tracks ...

The old measure read 61.4 % on the final DEF of the same partition, against
62.75 % now.

4 Open points
=============

The ``check-targets`` rule of the Makefile still passes the old options, so
``make check-targets`` fails on the missing ``--partition-floorplan`` and
``--top-floorplan`` until the rule is changed. The physical description gives
27,219 padded cells, while both the floorplan DEF and the padding of its log
(794.8 um2, 27,255 x 2 x 0.01458) give 27,255. The settings reader runs
tclsh on a pipe, which goes on after a failed ``source``, so the script
checks that the outline's settings file exists before it reads them. Any
other error in the settings is not seen. The compact outline was run only on
a trial floorplan, because no compact partition had been built.
