# downlink_synth

`downlink_synth` is the transmit baseband of a LEO satellite IoT gateway
modem. It synthesizes 768 Doppler-precompensated chirp downlinks for twelve
beams and drives one complex 16-bit sample to the DAC interface every four
cycles of its 1.4 GHz core clock (350 MS/s). Six hardened `beam_pair`
partitions generate and sum the streams of two beams each; the top level
collects the twelve beam channels, runs a 16-point IFFT and a 2x-oversampled
polyphase synthesis filter, and holds the APB registers and the distribution
of the time base and ingress. The design is SystemVerilog on the ASAP7 kit.

![Routed top level of release 1.2.1 (release_06): six partitions around the spine](doc/images/downlink_synth_final.png)

## Releases

A release is named by a commit of `main`, with the run behind its figures;
the records and documents that report it come in the commits after. A git
tag does not reach the repository that is handed over, so the releases are
named by commit.

| Release | Commit | Run behind its figures | Verdict | Top laid out from this tree's sources |
|---|---|---|---|---|
| 1.2.1 | `6dd47b5` | `release_06`: `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of `6dd47b5`, then `make handoff` and `make check-handoff` | SIGNOFF PASS at the release bars for the partition (29 checks) and the top (30); every own check of `make signoff` passed; the hand-off views passed | yes |
| 1.3 (open) | not released | `compact_01`: the compact levels' sign-off with `--record` at `43329c6` (the recipe of `make signoff-compact`) in the main build folder, daily bars | SIGNOFF PASS for both compact levels; four own checks miss, listed in `signoff/pending`; no release run | no: `compact_01` laid out release 1.2's sources |
| 1.2 | `4cb18c3` | `release_04`: `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of `4cb18c3`, which signs off release 1.1 again and then the release 1.2 top, then `make handoff-eco` and `make check-handoff-eco` | SIGNOFF PASS at the release bars for the partition, the release 1.1 top and the release 1.2 top; every own check passed | no: an ECO of the release 1.1 top, built at `89afb77` |
| 1.1 | `de89007` | `release_02`: `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of `0ace1d0`, then the hand-off and its checks | SIGNOFF PASS at both levels at the release bars; every own check passed | no: the frozen RTL, built at `89afb77` |
| 1.0 | `907f30a` | `release_01`: the same from a clean checkout of `1f36a51` | SIGNOFF PASS at both levels; the partition views check failed (178 of 596), listed | no |

The partition of releases 1.0 to 1.2.1 is one layout: its final DEF, netlist,
GDS and abstract in `release_06` are equal, byte for byte, to those of
`release_04`. Its timing views differ, since release 1.2.1 corrects their
clock-to-output arcs by the derates (section Release 1.2.1).

Which command builds which release:

| Command | Release | Build folder |
|---|---|---|
| `make signoff` | 1.2.1: the partition and the top from their sources, the sign-off of both (`signoff/beam_pair.toml`, `signoff/downlink_synth.toml`), every own check, the clock and pin checks and the bench checks of the patch sets | `build/` |
| `make handoff`, `make check-handoff` | 1.2.1: the hand-off and its view check | `build/handoff` |
| `make signoff-compact` | 1.3: both compact levels and their sign-off (`signoff/beam_pair_compact.toml`, `signoff/downlink_synth_compact.toml`) and own checks | `build/compact` |
| `make handoff-compact`, `make check-handoff-compact` | 1.3: the compact hand-off and its view check | `build/compact/handoff` |
| `make signoff-release12`, `make release12-layouts`, `make eco`, `make handoff-eco` at commit `89afb77` | 1.1 and 1.2: the released levels from the frozen RTL, then the ECO top | `build/`, `build/eco` |
| any command at commit `907f30a` | 1.0 | `build/` |

The scripts of the release 1.2 ECO stay in the tree, outside the build and
CI, and run at `89afb77`: `flow/downlink_synth/eco.tcl`,
`flow/common/eco_cones.py`, `scripts/eco_picture.py`,
`eco/dac_iq/changes.tsv`, `signoff/downlink_synth_eco.toml`, and the rebuild
check `scripts/release_digest.py` with `runs/release_04.digest`. At
`89afb77`, on this machine, `make release12-layouts` rebuilt release 1.2's
three layouts equal to `release_04`'s, 13 of 13 files (`release12_rebuild_03`).

## Release 1.2.1

Release 1.2.1 is release 1.2 with one gain for both rails of every output
sample. The formatter's one multiplier multiplies the in-phase value in one
cycle and the quadrature value in the next, and an `OUT_GAIN` write that
reached it between the two gave one sample two gains. `eco/out_gain/rtl.patch`
takes the gain into a register, `held_gain`, with the sample; like the
sample registers beside it, it has no reset, since no output takes a
product made before the first capture after reset. The bench runs
`gain_order` and `gain_round` write `OUT_GAIN` 40 times each while both
rails carry signal, their writes landing in every cycle of the sample
period, `gain_round` with gains that put samples next to a rounding step of
the output (Verification Plan, section 5). No other setting is read in more
than one cycle of one output sample or, ahead of the IFFT, of one frame:
`OUT_ENABLE`, `IQ_SWAP` and `Q_NEGATE` act in the one cycle of the output
register, and `GUARD_LEVEL` and `GUARD_MASK` in the one cycle that captures
a frame's bins.

The timing views of both levels give each output's clock-to-output arcs
with the constraints' 5 % derates: the layout tool's timing-model writer
leaves the derates out of those arcs, on the clock path and the data path
alike, and the view correction stage adds, for each output, side and edge,
the difference between its arrival with the derates and without them
(Integration Notes, section 10).

Which sources build which part:

| Sources | Builds |
|---|---|
| `rtl/`, `tb/` (RTL of `3420ca3`, locked bench) | the partition; the base of the top's sources |
| `eco/dac_iq/*.patch`, then `eco/out_gain/*.patch`, on copies of `rtl/` and `tb/` (`make eco-src`, in `build/eco/src`) | the top's RTL and bench, for every top that the tree builds |
| `flow/downlink_synth/pins_released.tsv` | the top's pins, those of releases 1.1 and 1.2 (`make check-pins`) |

The top is laid out anew from these sources in the released outline, on
the partition of release 1.1, with the flow of the tree. Every signal pin
takes its layer and shape from the release 1.2 top (Physical Description,
section 2.3), so the outline, the pins and the partitions' places are those
of releases 1.1 and 1.2; without the table the pin placer had moved 335 of
344 pins.

Release 1.2.1 is signed off at `6dd47b5` by its release run `release_06`,
from a clean checkout with an empty build folder: SIGNOFF PASS for the
partition (29 checks) and the top (30 checks) at the release bars, and
every own check of `make signoff` passed; `make handoff` and `make
check-handoff` then passed in the same clone. The figures below are those
of `release_06`, beside release 1.2's from `release_04`.

| Figure | Release 1.2 (`release_04`) | Release 1.2.1 (`release_06`) |
|---|---|---|
| Sign-off of the top at the release bars | SIGNOFF PASS, 31 checks (an ECO of the release 1.1 top) | SIGNOFF PASS, 30 checks |
| Setup, func SS, sign-off: partition, top | +21.5 ps, +8.3 ps | +21.5 ps, +17.0 ps |
| Hold, func FF, sign-off: partition, top | +7.8 ps, +9.5 ps | +7.8 ps, +9.0 ps |
| Flat timing, func SS setup (own check, layout tool's extraction) | +1.7 ps, IFFT column path | +9.2 ps, a filter path (`u_filter`) |
| Top slack through the views against flat timing | within 4.21 ps, 176 paths | within 4.15 ps, 176 paths |
| Views against the layout: partition, top | 0 of 596, 0 of 670 | 0 of 596, 0 of 670 |
| Clock insertion at SS; top clock at the partition pins | 422.1 ps; 224.0 ps | 432.1 ps; 228.1 ps |
| Scan chains | 8 at the top, 86,223 flops | 8, 86,235 (the 12 `held_gain` flops added) |
| Cell area of the top; wire length | 7,648.4 um2; 452,976 um | 7,591.5 um2; 468,654 um |
| Power with the partitions; static IR drop of the top | 1,004.0 mW; 1.15 % | 1,003.8 mW; 1.15 % |
| SLVT share of the block | 12.6 % | 13.1 % |
| Pins, outline, partition places | those of release 1.1 | equal to release 1.2's (`make check-pins`, 344 of 344) |

What release 1.2.1 leaves as listed weaknesses (none is a miss of a check):

- One mutant of the output gain mend survives (`make eco-mutants-out_gain`,
  7 of 8 caught against 85 %): it inverts bit 0 of the lower partial
  product, which the rounding sum drops without a carry, so no output can
  show it; this rests on reasoning, not on a proof. The set's lines hold no
  control logic, so its control bar has nothing to judge.
- The sign-off command takes a bench of twelve runs at most, so its bench
  of the top holds the eleven runs of release 1.1 and `dac_order`;
  `gain_order` and `gain_round` run in `make eco-bench` and `make
  eco-bench-frozen`, and the sign-off's coverage and mutant figures do not
  include them.
- `gain_order` and `gain_round` place each write's setup phase from the
  bench's own `pclk` offset and period; a change of the bench clock moves
  the spread (the runs print the phases they measured). Writes of
  `GUARD_LEVEL` and `GUARD_MASK` while samples flow are not tested.
- The top's clock-pin slew at the typical corner is 57.1 ps against the
  limit of 60 ps (`make check-clock-levels`).
- The partition's views pass their check with little room on the hold
  arrivals of its outputs at SS: the nearest, `evt_underrun[2]`, is 4.96 ps
  late in the view against 5 ps (4.33 ps with the earlier correction). The
  views' clock tree paths stay as the writer gives them, without the
  derates, since the top's clock tree is balanced to them; whether they
  cause this residue was not examined.
- Ten mutants of release 1.2's change (`dac_iq`) survive, as in release
  1.2 (section Release 1.2), and the items of release 1.1 below hold:
  sampled DRC, typical-only SRAM views, the sign-off's `rtl` check not a
  full proof for 366 of 33,497 compare points at the top (the DAC's gain
  products among them; the project's own proof is full), the surviving
  mutants 15, 106 and 108 at the top and 6 and 103 in the partition, and
  no shift-mode view of the partition.
- The product is built with `LANES = 4`, and the sign-off bench runs that
  build only (its design check allows no parameter override), so the
  sign-off's coverage and mutant figures do not count the code that other
  lane counts switch on. `make bench-lanes5` runs the run `lanes5` on a
  copy of the patched sources at five lanes, and `make bench-faults` checks
  that it sees eleven one-line faults of that code (Verification Plan,
  section 3.4; `lanes_01`); both run in CI. Three more changes of those
  lines are seen by no run and, by reasoning without a proof, by no
  output. The lane counts 2 and 3 are built by no bench, and nothing is
  synthesized, laid out or signed off at five lanes.
- The compact outline's misses, listed under release 1.3, stay in
  `signoff/pending` beside it.

## Release 1.3 (open)

Release 1.3 is a derivative in a smaller outline, for a chip that carries
two of these blocks. Both levels are laid out anew in `build/compact`
(`OUTLINE=compact`), the partition at 90 % utilization by the floorplan's
measure and the top about 2:1 with 2.16 um channels without rows (Physical
Description, section 14). `make signoff-compact` builds it, and its top
takes the same patched sources and view correction as release 1.2.1; its
one whole sign-off, `compact_01` at `43329c6` (daily bars, in the main build
folder), laid out the sources of release 1.2, before the output gain mend
and the views' derate correction, and its levels have not been laid out
with either. That run gave SIGNOFF PASS for both compact
levels, and the project's own checks passed but for those listed in
`signoff/pending`:

- `make check-utilization OUTLINE=compact`: the partition is at 89.58 % by
  the floorplan's measure, against the specification's start at 63 %; its
  outline's own bound (at least 70 %) is met.
- `make check-partition-views`: 23 of 596 ports of the compact partition
  beyond 5 ps at SS (3 at TT, none at FF), the worst `scan_in[0]`'s required
  time, 9.45 ps early for setup.
- `make check-boundary-paths`: 14 paths beyond 5 ps, two in the functional
  mode at SS (the views 6.10 and 5.47 ps under flat timing, on the safe side)
  and the scan hops between partitions in the shift mode (8.5 to 9.3 ps
  over, on slacks above 9,300 ps).
- `make check-handoff-compact` (run `handoff_04`): `scan_out[0]`'s hold
  arrival 5.38 ps early in the view at SS.

The causes of the view and boundary misses in the compact partition are not
found yet. The figures of `compact_01` beside those of release 1.2
(`release_04`):

| Figure | Release 1.2 (`release_04`) | Release 1.3 (`compact_01`) |
|---|---|---|
| Die: partition, top | 24,420 um2, 175,356 um2 | 17,280 um2, 123,592 um2 (goals: at most 22,000 and 160,000) |
| Setup, func SS, sign-off: partition, top | +21.5 ps, +8.3 ps | +14.6 ps, +9.4 ps |
| Hold, func FF, sign-off: partition, top | +7.8 ps, +9.5 ps | +5.2 ps, +10.1 ps |
| Flat timing, func SS (own check) | +1.7 ps | +4.5 ps |
| Clock insertion at SS; top clock at the partition pins | 422.1 ps; 224.0 ps | 417.8 ps; 228.0 ps |
| Power with the partitions; static drop, partition and top | 1,004.0 mW; 0.55 %, 1.15 % | 1,002.4 mW; 0.63 %, 1.41 % |
| SLVT share of the block | 12.6 % | 12.6 % |
| Partition utilization, floorplan's measure | 62.75 % | 89.58 % (a miss against 63 %) |

![Release 1.3 compact top, routed (compact_01)](doc/images/downlink_synth_compact_final.png)

Also open in release 1.3: the IFFT's worst path runs from the column
registers into the second stage (+6.0 ps flat at func SS; the column clock
gate's branch is 47 ps late and a 27.7 ps hold buffer stands on the path,
Physical Description, section 14.6); parts of lanes 0 and 3 are placed on
the far side of their context stacks, and the partition's rows are 97.5 %
full with padding before the clock tree; the sign-off's equivalence check
of the compact top left 357 of 33,527 compare points to random simulation
(the project's own proof is a full one); the trials' congestion maps
(`scripts/congestion_map.py`) are an estimate from route guides. The trials
and the first layouts are recorded in `compact_trials` and
`compact_layout_01`.

## Release 1.2

Release 1.2 lets software set the order and the spectral sense of the DAC
samples: `CTRL` bit 1 `IQ_SWAP` puts the quadrature sample on `dac_i` and
the in-phase sample on `dac_q`, and bit 2 `Q_NEGATE` negates the quadrature
sample first, with -32768 taken to +32767 (Interface Specification, section
3.1). With both bits 0, their reset value, the output is release 1.1's,
sample for sample. The change is a late one, so it is made as an ECO of the
routed release 1.1 top, and the partition is not touched. Commit `89afb77`
is the last that builds it; what follows describes that commit's build.
This tree lays the top out anew for release 1.2.1 instead (section Release
1.2.1).

Which tree builds which release:

| Sources | Builds |
|---|---|
| `rtl/`, `tb/` (RTL of `3420ca3`) | release 1.1: both levels, as signed off in `release_02` |
| `eco/dac_iq/rtl.patch`, `eco/dac_iq/tb.patch` on copies of `rtl/` and `tb/` (`make eco-src`, in `build/eco/src`) | release 1.2: the top's RTL and bench |
| `eco/dac_iq/changes.tsv` | the registers that the change alters or adds, with the anchors of the new ones |

`make eco` starts from the release 1.1 top's final database, which `make`
rebuilds from the committed files (its final DEF is equal, byte for byte,
to that of `release_02`), and ends in a routed and filled top with its
merged GDS in `build/eco/downlink_synth`:

- The changed top is synthesized with the settings and partition views of
  release 1.1, its operators built as in the release 1.1 synthesis
  (`LEVEL_LIKE`), so that the equivalence check pairs the unchanged logic.
- `flow/common/eco_cones.py` lists the fan-in cones of the changed and new
  registers of that netlist, less the gates that the layout already has
  with the same inputs, and the old gates that fed only the changed
  registers. No tool computes the patch.
- `flow/downlink_synth/eco.tcl` makes those edits with every start cell
  locked, makes the six new registers scan flops on their anchors' clock
  leaves and scan chains, places each new gate by what it drives, repairs
  only the new logic and the nets that the edits touched, and routes in one
  incremental session on M2 to M7 with the trunk layers and the reserved M7
  tracks kept (Physical Description, section 2.13).
- `signoff/downlink_synth_eco.toml` signs the result off with the locked
  limits of `downlink_synth` and a `[frozen]` section against the release
  1.1 top: ports, pins, pin order, outline, placement and clock tree kept,
  M8, M9, V7 and V8 unchanged, and exceptions only for the six new registers
  and the cells of the replaced cones. Its goals are at most 400 cells
  added and none moved.
- `make signoff-release12` (at `4cb18c3`, `make signoff`) builds and signs
  off release 1.1 and then, with `make signoff-eco`, the release 1.2 top and its checks in `build/eco`, whose
  partition is release 1.1's; `make signoff-eco` alone does the second half
  on a built release 1.1.

Release 1.2 is signed off at `4cb18c3`. Its release run `release_04`, from
a clean checkout with an empty build folder, signed off the partition and
the release 1.1 top again (on layouts equal, byte for byte, to
`release_02`'s) and then the release 1.2 top, all three with SIGNOFF PASS
at the release bars and nothing open in `signoff/pending`. The release 1.2
top's record is that of `eco_02`, a whole sign-off with `--record` in the
build folder of the earlier release run `release_03`, whose only miss was
that record.

The figures of the release 1.2 top come from `release_04`, beside release
1.1's from the same run:

| Figure | Release 1.1 (`release_04`) | Release 1.2 (`release_04`) |
|---|---|---|
| Cells added, removed, resized, moved | | 312, 65, 0, 0 (goals: at most 400 added, none moved) |
| Nets rerouted | | 581 (goal: at most 650) |
| Setup, func SS, sign-off | +8.5 ps | +8.3 ps |
| Hold, func FF, sign-off | +9.5 ps | +9.5 ps |
| Flat timing, func SS setup (own check) | +1.6 ps | +1.7 ps, same IFFT path |
| Top slack through the views against flat timing | within 4.22 ps, 176 paths | within 4.21 ps, 176 paths |
| Clock insertion at SS; top clock at the partition pins | 420.5 ps; 224.0 ps | 422.1 ps; 224.0 ps |
| Scan chains | 8 at the top, 86,217 flops on the chains of both levels | 8, 86,223 (chain 6 +4, chain 7 +2) |
| Cell area of the top | 7,620.5 um2 | 7,648.4 um2 |
| Power with the partitions; static IR drop | 1,004.0 mW; 1.15 % | 1,004.0 mW; 1.15 % |
| Sign-off of the top at the release bars | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks |

The release 1.2 hand-off (`make handoff-eco`, `make check-handoff-eco`,
0 of 670 ports beyond tolerance at SS and FF) comes from `release_04`; its
abstract is equal, byte for byte, to release 1.1's.

![Release 1.2 ECO: cells added in red, removed in blue](doc/images/eco_cells.png)

What is not signed off in release 1.2, or is a listed miss, beside the
items of release 1.1 below, which hold for the release 1.2 top too:

- Ten mutants of the changed lines survive `make eco-mutants` (64 of 74
  caught, 43 of 53 in control logic, against bars of 85 % and 70 %): the
  reset value inverted or dropped on `swap_stage`, `swap_local`,
  `negate_stage` and `negate_local`, which reload from `u_apb` before any
  output sample can show them, and the bound 32767 taken to 32766 in both
  compares of the clamped negation, where both values give the same result
  (Verification Plan, section 5.2). No test was found that reveals them.
- The cones are cut only at registers and ports. The new flops' reset
  therefore copies the reset bypass gates of the core and east reset
  synchronizers (`u_reset.u_core_sync.u_bypass` and
  `u_reset.u_east_sync.u_bypass`, instantiated AO22 cells) and takes
  `test_mode` and `rst_n` from their ports, where the repair put 18 of the
  ECO's 118 repeaters. Cutting the cones also at cells that
  the layout has under the same name would save those; it was not tried.
- The project's own equivalence proof of the release 1.2 top (`make equiv
  LEVEL=downlink_synth_eco`, in `make eco-checks`) proves the ECO's final
  netlist against the patched RTL (`release_04`); against the frozen RTL it
  fails, with `apb_prdata[1]`, the read-back of `CTRL.IQ_SWAP`, differing
  (main build folder, with the files of `56117c1`). CI does not run it.
- `flow/downlink_synth/eco.tcl` repeated the route stage's list of clock
  trunk nets and the final stage's fill and save lines at `4cb18c3`. Both
  stand once now (`top_trunk_names` and `fill_and_save`), and `make
  release12-layouts` rebuilt the three layouts equal to `release_04`'s after
  the change.

## Release 1.1

Release 1.1 corrects the partition's timing views at their cause and signs
the top off again on them. The RTL is that of release 1.0, and so is the
partition's layout: its final DEF in `release_02` is equal, byte for byte,
to that of `release_01`.

- The flow's views stage writes the timing-model writer's views to
  `build/beam_pair/views/raw`, with the launching register of each output;
  a view correction stage (`flow/common/correct_view.py`) puts the late
  clock latency into the setup arcs and the early latency into the hold
  arcs at SS, TT and FF. Those are the views that the top's synthesis,
  layout and sign-off read, and that the hand-off delivers.
- The top's constraints set the derates of the partition's view cells to
  1, since the views' arcs hold the partition's own 5 % (Timing
  Constraints, section 2). At release 1.0 the views' midway latency and the
  doubled derate nearly cancelled at the top (`views_02`, section 3).
- `make signoff` runs `make check-partition-views` after the own checks,
  so that no run signs the top off on views that fail it, and `make
  check-boundary-paths` sets the top's slack through the views beside flat
  timing's across the partition pins, in both modes.

Release 1.1 rests on the release run `release_02`: `make signoff
SIGNOFF_FLAGS=--release` in a fresh clone of `0ace1d0` with an empty build
folder (109 minutes), which built both levels from their RTL, ran `signoff
run --release` on each, then the own checks and the partition views check.
Both levels ended in **SIGNOFF PASS** with the release bars:

    SIGNOFF PASS beam_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS downlink_synth: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's hand-off views failed their check in that run (16 of 670 ports,
the top's scan outputs), because the top views' correction still added a
term that had stood in for the doubled derate. `de89007` drops it, and the
hand-off, built again in the same clone at that commit, passes
(`release_02`, section 6). `de89007` changes no layout or sign-off
result: the partition views that its correction stage writes are equal,
byte for byte, to those that `release_02` signed off on.

What is signed off: both levels, by the sign-off command at the release
bars, with the product's three layout rules in force (cell padding, the
reserved M7 tracks and the clock trunk layers, each also reported by the
project's own rule reports), on partition views that agree with the
partition's layout within 5 ps at SS, TT and FF.

What is not signed off, or is a listed miss:

- Mutants 15, 106 and 108 at the top and 6 and 103 in the partition survive
  the sign-off's mutation check, which judges each level's ports alone. Four
  of them fail an assertion of the testbench (`mutants_01`), but the
  sign-off bench cannot hold those checkers (Verification Plan, section
  3.3). Mutant 15 has no rule that does not restate its line. The bars of
  85 % and 70 % are met.
- The project's flat timing check (`make flat-timing`) meets setup at SS by
  only +1.6 ps, on the top's IFFT path from `u_ifft.column_q[2][5]` to
  `u_ifft.u_second_stage.even_diff_q[19]`, on the layout tool's own
  extraction. On the sign-off parasitics the same flat timing gives +8.5
  ps, equal to the top's sign-off slack (`release_02`, section 5). No
  repair of that path was tried in this release.
- DRC is sampled by the sign-off command: 360 of 1,800 windows at the top
  and 50 of 247 in the partition.
- The SRAM macros have typical-only timing views, so memory paths at SS
  and FF are estimates, and their power is that of their Liberty views.
- The sign-off's RTL check is not a full proof for 368 of 33,509 compare
  points at the top and 1,375 of 39,513 in the partition, which rest on
  20,000 random cycles; the project's own proofs of the final netlists
  (`make equiv`) end in exit 0 at both levels.
- The scan enable's buffer tree is repaired on global routes at the top
  only; the partition's passes the electrical check without it.
- The partition's views are written in the functional mode only; the top's
  shift mode reads them at the scan ports, and the shift runs of the
  boundary path check time those arcs against the partition's netlist
  (`views_02`, section 5). No shift-mode view is written.

## Runs

The figures of this README come from these runs, each with a record in
`runs/`:

- `release_06`: `make signoff SIGNOFF_FLAGS=--release` from a clean
  checkout of `6dd47b5`, both levels of release 1.2.1, then `make handoff`
  and `make check-handoff` in the same clone
- `lanes_01`: `make bench-lanes5` and `make bench-faults` in the main
  build folder at `e8aaaee`, with the faults that shaped the run `lanes5`
- `mend_03`: the view miss's cause and the views' derate correction, the
  output gain mend's mutants, and the top laid out again and signed off
  with `--record`, with every check of `make signoff`, in the main build
  folder, at `16d5d09`
- `ci_22`: `.ci/run` on a fresh clone of `b0e909f`, with an empty `HOME`
  (`ci_21` passed the same way on `e97a09e`, `ci_20` on `be9f540`, and
  `ci_19` on `6dd47b5`, beside `release_06`)
- `release_05`: the same release run at `2e044c8`, before the mend of the
  view correction and of `held_gain`'s reset; `make signoff` exited 2 on
  the mutants of the mend, and `make check-handoff` failed one port
- `mend_02`: the top laid out again with its clock gates' own buffer and
  signed off with `--record`, with the top's checks, in the main build
  folder, at `cea4b48`
- `mend_01`: the first sign-off of the top laid out with the gain mend,
  with `--record`, and the project's checks, in the main build folder, at
  `a219ef4`; its top failed the clock check in CI (`ci_15`)
- `release12_rebuild_03`: `make release12-layouts` in a fresh clone of
  `89afb77` on an empty build cache, 13 of 13 files equal to `release_04`'s
- `ci_18`: `.ci/run` on a fresh clone of `1a92815`, with an empty `HOME`
  (`ci_17` passed the same way on `dc81507`)
- `ci_16`: `.ci/run` on a fresh clone of `2e044c8`, with an empty `HOME`,
  beside `release_05` (`ci_15` on `2e2e031` failed the top's clock check,
  mended in `cea4b48`, and a mutant step that was stopped from outside)

- `compact_01`, `compact_trials`, `compact_layout_01`, `handoff_04`: release
  1.3's sign-off at `43329c6`, trials and first layouts, and hand-off
  (section Release 1.3)
- `release12_rebuild_01` and `_02`: `make release12-layouts` at `3c8bafe`
  and `43329c6`, 13 of 13 files equal to `release_04`'s
- `ci_14`: `.ci/run` on a fresh clone of `63064f6`, with an empty `HOME`
  (`ci_13` passed on `e9e362a` beside the compact sign-off; `ci_12` on
  `26382e8` failed two steps of the compact levels, mended since)
- `release_04`: `make signoff SIGNOFF_FLAGS=--release` from a clean
  checkout of `4cb18c3`, release 1.1 again and then the release 1.2 top,
  and the release 1.2 hand-off and its check; its release 1.1 verdicts and
  checks repeat those of `release_02` on layouts equal to them
- `eco_02`: the whole sign-off of the release 1.2 top with `--record` in
  `release_03`'s build folder, at `fda1349`
- `ci_11`: `.ci/run` on a fresh clone of `9fcd3a5`, with an empty `HOME`
- `ci_10`: `.ci/run` on a fresh clone of `67cac34`, with an empty `HOME`
  (`ci_09` on `867a9c9` failed one step, whose output folder a stopped
  earlier CI run had written into; `ci_08` passed on `4cb18c3`)
- `ci_08`: `.ci/run` on a fresh clone of `4cb18c3`, with an empty `HOME`
- `release_03`: `make signoff SIGNOFF_FLAGS=--release` from a clean
  checkout of `fda1349`, release 1.1 again and then the release 1.2 top;
  its release 1.1 verdicts and checks repeat those of `release_02` on
  layouts equal to them
- `eco_01`: the release 1.2 ECO, its sign-off (not at the release bars),
  checks and hand-off in the main build folder, at `70c1a07`
- `ci_07`: `.ci/run` on a fresh clone of `0bc5c9b`, with an empty `HOME`

- `release_02`: `make signoff SIGNOFF_FLAGS=--release` from a clean
  checkout of `0ace1d0` (both release sign-off runs, `make own-checks` and
  `make check-partition-views`), then `make handoff`, `make
  check-handoff`, `make check-partition-views`, `make check-boundary-paths`
  and `make equiv` at both levels in the same clone, and `make handoff` and
  `make check-handoff` again at `de89007`; the whole boundary table is
  `runs/release_02_boundary.txt`
- `views_02`: the corrected views checked on the release 1.0 partition
  layout, the derates counted twice, and the boundary path check on the
  release 1.0 layouts, where it fails with the uncorrected views; commits
  `6c806c7` to `dc4354f`
- `release_01`: release 1.0, from a clean checkout of `1f36a51`
- `views_01`, `handoff_03`: the partition views' miss at release 1.0
- `top_v11`: the top laid out on the corrected views and signed off whole in
  the main build folder before the release run, at `b4a25e1`
- `closure_01`: the placed top's timing, at `18192e3`
- `mutants_01`: the testbench checkers for the surviving mutants, at
  `0e262d3`
- `ci_06`: `.ci/run` on a fresh clone of `b37683a`, with an empty `HOME`
  (`ci_05` passed the same way on the release commit `de89007`); `ci_07`
  on `0bc5c9b` has the release 1.2 steps

The pictures in `doc/images/` are drawn by `flow/common/picture.tcl`:
`downlink_synth_final.png` is the release 1.2.1 top as `make final` wrote it
in `release_06`, `beam_pair_final.png` and `beam_pair_place.png` the
partition of `release_02` (equal to every later release's), and
`downlink_synth_place.png` the placement density of the release 1.1 top of
`release_02`, 480 pixels wide.

## Targets

The targets of the specification, with the figures of release 1.2.1 and the
run that gave each. The partition is the one layout of releases 1.0 to
1.2.1, so its layout figures are those of every run since `release_02`.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| DAC sample rate | one sample every 4 cycles | 4 cycles per sample | bench `workload` | met |
| Active streams in the workload | 768 | 768 | bench `workload` | met |
| Start latency L | at most 192 cycles | 75 cycles | bench `latency` | met |
| Latency spread over slots | 0 | 0 | bench `latency` | met |
| Testbench runs | all pass | 14 of 14 on the patched top (`make eco-bench`), 12 in the sign-off bench | `release_06` | met |
| Testbench at five lanes | all pass, each listed fault seen | `lanes5` passes; 11 of 11 faults of `tests/faults.txt` seen | `lanes_01` | met |
| Coverage of lines and branches | 90% | partition 98.8% / 96.7%, top 99.3% / 97.8% (the sign-off bench's twelve runs) | `release_06` | met |
| Mutants caught | 85% overall, 70% control | partition 29/30, 19/20; top 29/30, 18/20 | `release_06` | met, survivors listed |
| Mutants of the patch sets' lines | 85% overall, 70% control | `dac_iq` 64/74, 43/53; `out_gain` 7/8, no control mutant (N/A) | `release_06` | met, survivors listed |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS at the release bars, 29 checks | `release_06` | met |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS at the release bars, 30 checks | `release_06` | met |
| Setup slack, every mode and corner | >= 0 | partition +21.5 ps, top +17.0 ps | `release_06` | met |
| Hold slack, every mode and corner | >= 0 | partition +7.8 ps, top +9.0 ps | `release_06` | met |
| Flat timing across the hierarchy | >= 0 | func SS +9.2 ps, func FF hold +7.8 ps; shift met | `release_06` | met |
| Top slack through the partition views against flat timing | within 5 ps, 20 worst paths each way, func and shift | within 4.15 ps, 176 paths | `release_06` | met |
| Partition views against the layout | every port within 5 ps, SS, TT, FF | VIEWS PASS, 0 of 596 | `release_06` | met |
| Top views against the layout | every port within 5 ps (APB 25 ps) | VIEWS PASS, 0 of 670 at SS and FF | `release_06` | met |
| Static IR drop | 1% partition, 2% top | 0.55% partition, 1.15% top | `release_06` | met |
| DRC, LVS | no marker | clean at both levels (DRC on 360 of 1,800 top and 50 of 247 partition windows) | `release_06` | met |
| Die area | 24,500 um2 partition, 176,000 um2 top | 24,420 um2, 175,356 um2 | `release_06` | met |
| Clock insertion, pin to any flop | at most 650 ps | 432.1 ps (SS) | `release_06` | met |
| Top clock to partition pins | at most 250 ps | 228.1 ps (SS) | `release_06` | met |
| Partition clock tree | at most 350 ps | 194.8 ps (SS) | `release_06` | met |
| Clock trunk layers | M5/M6 partition, M6/M7 top | 0 shapes off the trunk layers at both levels | `release_06` | met |
| Reserved M7 tracks | no shape on one | 0 of 2,326 tracks | `release_06` | met |
| Cell padding | one site beside cells of five or more signal pins | no padded cell closer than its padding | `release_06` | met |
| SLVT share, all cells | at most 28% | 13.1 % | `release_06` | met |
| Partition utilization, release 1.2.1 | starts at 63% | 62.75% by the floorplan's measure (cells after the scan swap, padding, taps, macros over the core) | `release_06` | met |
| Partition utilization, release 1.3 | starts at 63% | 89.58% by the same measure | `compact_01`, `make check-utilization OUTLINE=compact` | missed, listed |
| Scan shift through every chain | pattern out unchanged or inverted | 4 partition and 8 top chains, 86,235 flops | `release_06` | met |
| Equivalence, final netlist to RTL | proved | proved at both levels | `release_06` | met |
| CI | green, about 30 minutes | 31 passed, 1 listed miss (release 1.3's utilization), 0 failed, 27 minutes on an idle machine | `ci_22` at `b0e909f` | met |

What is closed in release 1.2.1: the specification, the reference model,
the RTL of both levels at full size with `LANES = 4` (768 streams, 90 SRAM
macros) with the patch sets of the top, the testbench, the testbench at
five lanes with its list of faults, full scan at both
levels, both levels routed to GDS with the partition's GDS placed six times
at the top, the sign-off of both levels at the release bars with every own
check of `make signoff` passing, the three layout rules (cell padding,
reserved M7 tracks, clock trunk layers), flat timing, the equivalence of
both final netlists to the RTL, the mutants of both patch sets, the
partition's and the top's timing views against their layouts, the top's
slack across the partition pins against flat timing, the top's pins against
release 1.2's, and the hand-off folder. Open: release 1.3's four misses,
the rows of `signoff/pending`.

## Hand-off

`make handoff` builds the hand-off of the newest release, release 1.2.1, in
`build/handoff/`, and `make handoff-compact` that of the compact levels in
`build/compact/handoff/`. Each is built from the final layouts of both
levels and the parasitics of the sign-off runs, with a manifest of every
file's size and checksum (`MANIFEST.tsv`); none of its files is committed.
The Integration Notes, section 9, say what each is for, and section 13 what
release 1.2.1 changes.

| Folder | Contents |
|---|---|
| `gds/` | the merged top with the six partitions in place, and the partition's GDS |
| `lef/` | the abstracts of `downlink_synth` (pins, blockages on M1 to M7, M8/M9 power pins, the reserved M7 tracks left open) and of `beam_pair` |
| `lib/` | timing views of `downlink_synth` at SS, TT and FF in the functional mode, and the partition's |
| `netlist/` | final hierarchical netlists of both levels, with and without fill and taps |
| `spef/` | each level's extracted parasitics at SS, TT and FF |
| `sdc/` | the constraints of each mode as delivered, and the boundary constraints that the views assume |
| `db/`, `def/` | the routed databases and DEFs of both levels |

`make check-handoff` times the top's released LEF and Liberty in a
one-instance wrapper against the top's own timing at SS and FF, and `make
check-partition-views` does the same for the partition's views at SS, TT
and FF. `make check-boundary-paths` sets the top's slack through the
partition views beside flat timing's across the partition pins. `make
rule-reports` writes the two rule reports to `build/reports/`.

**RTL freeze** is declared at the RTL of commit `3420ca3`, which `rtl/` and
`tb/` keep. Each change since is a patch set in `eco/` with its reason and
its bench run (Verification Plan, section 5): `dac_iq` for a feature of
release 1.2 and `out_gain` for the output gain defect of release 1.2.1.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, physical description, constraints, verification plan, design review, integration notes |
| `rtl/` | frozen RTL by unit, wrappers of the SRAMs, clock gates and synchronizers, the project's macro models |
| `eco/` | the patch sets of the top's RTL and bench, in the order of `PATCH_SETS`, and the release 1.2 ECO's list of changed registers |
| `model/` | bit-exact Python reference model and the generator of the constant tables |
| `tb/`, `tests/` | self-checking top-level testbench, its generated cases, the model tests and the list of faults that runs must see |
| `constraints/` | SDC per level and mode |
| `flow/` | layout flow library and each level's floorplan, pins (with the released top's pin table), power grid, clock and routing stages |
| `signoff/`, `design.json`, `designs/` | sign-off configurations, the locked limits and the open items (`signoff/pending`) |
| `scripts/` | the project's own checks (floorplan, reserved tracks, clock layers and insertion, scan shift, flat timing, targets and utilization, pins, boundary paths, views), and the copies of the RTL at other lane counts or with one fault |
| `runs/` | table and records of the runs, and the sign-off figures |
| `tools/` | everything that names a particular tool, with versions and the tool of each step |

## Building

`make signoff` builds release 1.2.1 in `build/` from its sources and signs
it off: `make final views LEVEL=beam_pair` (the partition, from its RTL to
GDS, and its views), `make final LEVEL=downlink_synth` (the top, from the
patched sources that `make eco-src` writes to `build/eco/src`), the sign-off
command on each level, then the project's own checks (`make own-checks`,
which also writes the clock-tree layer and reserved-track reports to
`build/reports/`), `make check-partition-views`, `make check-boundary-paths`,
`make check-pins`, the bench checks of the patch sets (`make eco-bench`,
`make eco-bench-frozen`, `make eco-mutants`) and `make equiv` at each
level. `SIGNOFF_FLAGS=--release` runs both sign-offs at the release bars,
as a release does. Then `make handoff` builds the hand-off folder and `make
check-handoff` checks its views (section Hand-off). With `OUTLINE=compact`
the same level targets build the compact outline of release 1.3 in
`build/compact`, and `make signoff-compact` signs it off. `make bench` runs
the testbench on the frozen sources, `make eco-bench` on the patched ones,
`make bench-lanes5` on the patched ones at five lanes, `make bench-faults`
checks that each fault of `tests/faults.txt` fails its run,
`make check-utilization` judges the partition's floorplan against the
specification's 63 %, and `python3 -m pytest tests` runs the model tests.
The tool behind each step is listed in Tools, section 2, in `tools/`. Each
level's layout runs at a fixed thread count, set in the `Makefile`, because
a layout repeats exactly only at the count that built it. On this machine (15 cores) the release's `make signoff` took 99 minutes from an empty build folder beside a CI run (`release_06`), and `make handoff` and `make check-handoff` 4 more.

`make trial-route OUTLINE=compact BUILD=build/trials/N
OUTLINE_TRIAL=FILE` lays a trial floorplan out to the repair on global
routes and maps its routing demand (run `compact_trials`). `make -n
signoff` and `make -n signoff-compact` are no dry runs: their recipes call
make, so make runs them whole, sign-off included.

The project needs the installed `signoff` command, which is its sign-off:
`signoff run signoff/beam_pair.toml` and `signoff run
signoff/downlink_synth.toml` for release 1.2.1, `signoff run
signoff/beam_pair_compact.toml` and `signoff run
signoff/downlink_synth_compact.toml` for release 1.3. A release is signed
off when one `make signoff` run from a clean checkout gives SIGNOFF PASS at
every level and every own check of that run passes; until then each miss
stands in `signoff/pending` with its figure.
