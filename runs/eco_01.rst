.. ============================================================================
.. eco_01.rst : first ECO of the routed top for release 1.2
.. ============================================================================

=====================================================
The Release 1.2 ECO in the Main Build Folder
=====================================================

1 Layout
========

In the main build folder, on the release 1.1 layouts (the top's final DEF
equal, byte for byte, to that of ``release_02``), ``make eco`` at commit
``70c1a07`` synthesized the changed top and laid it out as an ECO of the
routed top in 81 s. The edit list of ``flow/common/eco_cones.py`` held::

  eco_cones: 41 registers (6 new), 183 cells added, 68 cone cells found in the layout, 65 removed, 189 nets

The final stage of the ECO reported, against the final stage of the release
1.1 top in the same four scenes (ps):

=============  =========  =========  ==========  ==========
Figure         func slow  func fast  shift slow  shift fast
=============  =========  =========  ==========  ==========
Setup, 1.1     +1.6       +153.8     +122.8      +423.0
Setup, 1.2     +1.7       +154.5     +114.1      +415.5
Hold, 1.1      +27.4      +10.0      +27.4       +10.0
Hold, 1.2      +27.3      +10.0      +27.3       +10.0
=============  =========  =========  ==========  ==========

Three earlier tries of the same stage showed what it needed. The first
placed each new gate at the centre of all the cells on its nets, which put
the AND gate of ``u_dac.negate_stage``'s reset 430 um east of its flop,
beside the loads of the east reset; a gate now starts at the centre of the
cells that it drives. The second held the start nets with the database's
flag, which the repair did not read, and buffered 148 nets that the edits
never touched; the timer's ``set_dont_touch`` holds them now. The third
repaired only on extracted wires, where the repair set the spine hops
aside as too far behind and left ``u_apb.q_negate`` to
``u_dac.negate_stage`` at -988 ps; the repair on global routes now gives
the hops their repeaters first. The synthesis of the changed top then built
its operators anew, and the equivalence check left 16 IFFT registers
undecided against the layout; with the operators of the release 1.1
synthesis (``LEVEL_LIKE``) they were proved, and ``u_apb.core_rdata[0]``,
whose next state still differed, joined the changed registers.

2 Sign-off
==========

``signoff run signoff/downlink_synth_eco.toml -j 12 --record`` on that layout
(not the release bars) ended ``SIGNOFF FAIL`` with 29 checks passed and one
failed::

  PASS  frozen       11 of 11 items passed, 434 s
        note: placement: frozen.except allows 65 changes
        note: clock_tree: frozen.except allows 6 changes
  PASS  equiv        6 of 6 items passed, 416 s
  PASS  drc          3 of 3 items passed, 2958 s
  FAIL  levels       0 of 1 items passed, 0 s
        fail beam_pair: no run of its own has judged this GDS; see 'signoff help levels'
  PASS  goals        8 of 8 items passed, 0 s

- ``levels``: the partition's last whole run in this build folder was older
  than its GDS, which the ECO's GDS rule had streamed again (the same layout
  with new time stamps). For the same reason the power figure left out the
  six partitions (24.3 mW against some 1,004 mW with them). The run wrote
  its 19 figures to ``runs/signoff.csv`` as the first record of
  ``downlink_synth_eco``; they were not committed, because that power figure
  is not the block's, and the release run of 1.2, whose partition run comes
  first, records them instead.
- ``frozen``: ports, pins, pin order, outline, M8, M9, V7 and V8 unchanged;
  cells added 312, removed 65, resized 0, moved 0; nets rerouted 581.
- Setup +8.3 ps at func SS (release 1.1: +8.5 ps), hold +9.5 ps at FF
  (+9.5 ps).

3 Own checks
============

``make own-checks BUILD=build/eco`` passed. The scan chains of the top are
8 as before; chain 6 has 10,781 flops (four more) and chain 7 10,779 (two
more), and every chain shifts its pattern out. Flat timing gives +1.7 ps of
setup at func SS (release 1.1: +1.6 ps) on the same IFFT path, and clock
insertion reads 422.1 ps at SS (420.5 ps), with the top's clock at the
partition pins unchanged at 224.0 ps.

``make check-boundary-paths BUILD=build/eco`` compared 176 paths across the
partition pins, all within 4.21 ps (``BOUNDARY PATHS PASS``). ``make
eco-bench-frozen`` ended::

  BENCH FAIL 19 errors, the first is printed above
  dac_order fails on the frozen RTL, as it must

and ``make handoff-eco`` and ``make check-handoff-eco`` built the release 1.2
hand-off in ``build/eco/handoff`` and timed its top views against the
layout::

  SS      ports beyond tolerance     0 of 670 compared, 6 unconstrained    pass
  FF      ports beyond tolerance     0 of 670 compared, 6 unconstrained    pass
  VIEWS PASS

Its abstract ``lef/downlink_synth.lef`` is equal, byte for byte, to release
1.1's; the timing views have the same 342 pins and 672 arcs at each corner.
