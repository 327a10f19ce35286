.. ============================================================================
.. rule_reports_01.rst : first clock-layer and reserved-track reports
.. ============================================================================

==========================================
Rule Reports on Both Final Layouts
==========================================

1 Run
=====

``make rule-reports REPORTS=build/rule_reports/run`` was run at commit
``d531c0c``. It reads the final DEFs of both levels and
builds neither. The layouts are the partition of commit ``3ba1aee`` and the
top routed from M2 at commit ``39a863b``, the ones that ``bp_signoff_02``
and ``dls_signoff_03`` passed. Each report took about 30 s on one thread.
Both reports passed, and the target exited 0. The
clock-tree layer report saw a clean tree. By the time the reserved-track
report ran, other work had changed the ``Makefile`` after make had read it,
so that report states one changed file.

The layouts named in both reports are listed below.

==================  ====================================  ===============  ==================
Level               DEF                                   Size (bytes)     sha256 prefix
==================  ====================================  ===============  ==================
``beam_pair``       ``build/beam_pair/final.def``         86,464,161       ``f3b57b7d41194c1a``
``downlink_synth``  ``build/downlink_synth/final.def``    117,941,741      ``56e7e47378caaf65``
==================  ====================================  ===============  ==================

2 Clock-tree layers
===================

Every net of the clock tree above the leaf buffers is listed with its wire
length on each layer, its vias, its pin-access shapes below the trunk
layers and its shapes off them. Lines of ``clock_layers.rpt``::

  Commit   d531c0c07c40253043c67c478390b352780df680 (clean)
  net                             M2       M3       M4       M5       M6       M7   vias  access   off
  clock_branch_east_clock        0.0      0.0      0.0      0.0      0.8     32.3     10      11     0
  clock_centre_clock             0.1      0.1      0.1      0.1    201.5      4.0     44      48     0
  clock_root_clock               0.0      0.0      0.0      0.0    146.0      0.4     14      22     0
  all                            5.7      6.1      9.5      6.6   6750.9   1413.2   3712    6132     0
    level            layers  trunk   leaf    wire_um   access     off
    beam_pair        M5/M6      29    224     2843.3     2416       0  PASS
    downlink_synth   M6/M7     128    278     8192.0     6132       0  PASS
  clock-tree layers: PASS

The wire below the trunk layers (13.8 um in the partition, 27.9 um at the
top) lies in the pin-access stacks, each inside the footprint of a cell on
its net grown by 0.3 um.

3 Cell padding
==============

The padding rule is a placement setting and is not stored in the layout, so
the report counts the core cells whose master has five or more signal and
clock pins, and checks the free space beside each of them in its row. A cell
closer to its neighbour than their padding fails the report. Lines of
``clock_layers.rpt``::

  level             masters   padded    cells     cell      tap    macro
  beam_pair              88   27,248   59,835        0        0        0
  downlink_synth         93   17,024   44,371        0        0        0
  cell padding: PASS

No padded cell has less free space beside it than the padding asks (one
site for each padded cell of a pair). In the same partition layout 10,686
pairs of unpadded cells abut, so the count does find close cells.

4 Reserved tracks
=================

Every reserved M7 track of the top is listed with the signal, clock and
power shapes on it. The partition's shapes are taken to each of its six
placements (R0 and MX). Lines of ``reserved_tracks.rpt``::

  layout             signal    clock    power
  downlink_synth       7370     3072   246983
  beam_pair               0        0        0
   track      x_um  signal   clock   power
       0     0.016       0       0       0
       4     0.272       0       0       0
    9300   595.216       0       0       0
     all                 0       0       0
  2326 reserved tracks, 0 with a block shape on them, 0 shapes in all
  reserved tracks: PASS

5 Bad inputs
============

Each report was run on changed copies of a final DEF, each made with one
line of ``awk`` in ``build/rule_reports/bad/`` and removed after the runs.
They went through the same make target with ``RULE_DEF_downlink_synth`` or
``RULE_DEF_beam_pair``, or through the script alone where named. The padding
copy ran at commit ``d531c0c`` and the others at ``2c5e54e``, whose layer and
track checks are the same. The results are listed below.

==================================  ======================================  ================================  ==========
Copy                                Change                                  Report                            Result
==================================  ======================================  ================================  ==========
top, ``clock_wire_m4.def``          the 93.3 um M6 wire of                  clock-tree layers, by make        FAIL, exit 1
                                    ``clock_root_clock`` moved to M4
top, ``signal_on_track.def``        M7 wire of signal net ``_10429_``       reserved tracks, by make          FAIL, exit 1
                                    moved one track east, onto track 1960
partition, ``partition_m7.def``     M7 wire added to signal net             reserved tracks, script alone     FAIL, exit 1
                                    ``_000001_`` at x = 0.416 um
partition, ``padding_abut.def``     inverter ``_063442_`` moved one site    cell padding, by make             FAIL, exit 1
                                    west, against the padded flop
                                    ``g_lane[1].u_lane.frq_sf[2]``
==================================  ======================================  ================================  ==========

The failing lines were::

  off trunk: clock_root_clock wire on M4 (3.420, 147.280) (96.720, 147.280)
  on a reserved track: downlink_synth _10429_ wire (125.440 146.688) (125.472 157.024) at x = 125.456
  on a reserved track: u_part0 _000001_ wire (2.560 62.144) (2.592 64.176) at x = 2.576
  on a reserved track: u_part3 _000001_ wire (2.560 230.394) (2.592 232.426) at x = 2.576
  beam_pair              88   27,248   59,835        1        0        0
  cell padding: FAIL

The scripts exit 1 and make stops with ``Error 1`` (make itself returns 2).
The other report of each bad run passed. The added partition wire landed on
a reserved track in ``u_part0`` and ``u_part3`` only, where the column's x
offset puts it, at the y of each placement, which checks the mapping of the
R0 and MX copies.

6 Not checked
=============

The reports read the DEFs, and name the databases beside them without
reading them. The clock trace follows buffers, inverters and clock gates,
as the clock check does. Clock shapes on reserved tracks are found by the
nets' ``USE CLOCK``. The top's layout read here predates the scan
stitching at placement of commit ``d975cbd``, so a new top layout needs a
new run.
