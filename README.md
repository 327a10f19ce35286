# downlink_synth

`downlink_synth` is the transmit baseband of a LEO satellite IoT gateway
modem. It synthesizes 768 Doppler-precompensated chirp downlinks for twelve
beams and drives one complex 16-bit sample to the DAC interface every four
cycles of its 1.4 GHz core clock (350 MS/s). Six hardened `beam_pair`
partitions generate and sum the streams of two beams each; the top level
collects the twelve beam channels, runs a 16-point IFFT and a 2x-oversampled
polyphase synthesis filter, and holds the APB registers and the distribution
of the time base and ingress. The design is SystemVerilog on the ASAP7 kit.

![Routed top level: six partitions around the spine](doc/images/downlink_synth_final.png)

## Release 1.0

Release 1.0 is the commit tagged `release-1.0`, which adds this section.
Its layouts are those of the release run `release_01`: `make signoff
SIGNOFF_FLAGS=--release` in a fresh clone of commit `1f36a51` with an empty
build folder, which built both levels from their RTL and ran `signoff run
--release` on each, then the project's own checks. Both levels ended in **SIGNOFF PASS** with the release bars:

    SIGNOFF PASS beam_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS downlink_synth: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The commits after `1f36a51` change records, documents and the hand-off
checks only; no layout, constraint or RTL file differs. The partition's and
the top's final DEFs of `release_01` are equal, byte for byte, to those of
the closing run `closing_02` and of the main build folder.

What is signed off: both levels, by the sign-off command at the release
bars, with the product's three layout rules in force (cell padding, the
reserved M7 tracks and the clock trunk layers, each also reported by the
project's own rule reports).

What is not signed off, or is a listed miss:

- Mutants 15, 106 and 108 at the top and 6 and 103 in the partition survive
  the sign-off's mutation check, which judges each level's ports alone. Four
  of them fail an assertion of the testbench (`mutants_01`), but the
  sign-off bench cannot hold those checkers (Verification Plan, section
  3.3). Mutant 15 has no rule that does not restate its line. The bars of
  85 % and 70 % are met.
- The partition's timing views, which the top's synthesis, layout and
  sign-off read, fail the project's view check (`make
  check-partition-views`, runs `views_01` and `handoff_03`): every partition output arrives
  up to 15.9 ps too early for setup and 19.1 ps too late for hold at SS in
  the view, the view writer's midway-latency fault. The top's sign-off slack
  on paths from a partition output is optimistic by as much. Flat timing
  across both levels (`make flat-timing`), which times those paths through
  the partition's own cells, passes: +1.8 ps setup at SS and +7.8 ps hold
  at FF. The correction that the top's released views get is not yet
  applied to the partition's views.
- DRC is sampled by the sign-off command: 360 of 1,800 windows at the top
  and 50 of 247 in the partition.
- The SRAM macros have typical-only timing views, so memory paths at SS
  and FF are estimates, and their power is that of their Liberty views.
- Flat setup at SS is +1.8 ps, on a path of the top's own logic, and the
  top clock reaches the partition pins in 228.8 ps against 250 ps.

The figures below come from these runs, each with a record in `runs/`:

- `release_01`: `make signoff SIGNOFF_FLAGS=--release` from a clean
  checkout of `1f36a51` (both release sign-off runs and `make own-checks`),
  then `make equiv` at both levels on its layouts
- `closing_02`: `make signoff` from a clean checkout of `d0b92ea`, the same
  layouts; the partition passed, the top failed only the record check on
  its cell area, which `1f36a51` renews
- `handoff_03`: `make handoff`, `make check-handoff` and `make
  check-partition-views` at `0dab429` on the `release_01` layouts and
  parasitics
- `views_01`: the first run of `make check-partition-views`, at `255f0a7`
  on the same partition layout, with the cause of its miss
- `closure_01`: the placed top's timing, at `18192e3`, whose placement the
  release layout keeps
- `mutants_01`: the testbench checkers for the surviving mutants, at
  `0e262d3`
- `ci_04`: `.ci/run` on a fresh clone of `26836a1`, with an empty `HOME`
  (`ci_03` passed the same way on `0dab429`)

The pictures in `doc/images/` are of the `release_01` layouts, drawn by
`flow/common/picture.tcl`: `*_final.png` as `make final` wrote them, and
`*_place.png` (the placement density) as `make picture` wrote them at 480
pixels wide.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| DAC sample rate | one sample every 4 cycles | 4 cycles per sample | bench `workload` | met |
| Active streams in the workload | 768 | 768 | bench `workload` | met |
| Start latency L | at most 192 cycles | 75 cycles | bench `latency` | met |
| Latency spread over slots | 0 | 0 | bench `latency` | met |
| Testbench runs | all pass | 11 of 11 | `release_01` | met |
| Coverage of lines and branches | 90% | partition 98.8% / 96.7%, top 99.3% / 97.7% | `release_01` | met |
| Mutants caught | 85% overall, 70% control | partition 29/30, 19/20; top 29/30, 18/20 | `release_01` | met, 5 survivors listed |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS at the release bars, 29 checks | `release_01` | met |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS at the release bars, 30 checks | `release_01` | met |
| Setup slack, every mode and corner | >= 0 | partition +21.5 ps, top +3.2 ps | `release_01` | met |
| Hold slack, every mode and corner | >= 0 | partition +7.8 ps, top +9.0 ps | `release_01` | met |
| Flat timing across the hierarchy | >= 0 | func SS +1.8 ps, func FF hold +7.8 ps; shift met | `release_01` | met |
| Placed top, func SS | >= 0 | met (was -187.7 ps) | `closure_01` | met |
| Static IR drop | 1% partition, 2% top | 0.55% partition, 1.15% top | `release_01` | met |
| DRC, LVS | no marker | clean at both levels (DRC on 360 of 1,800 top and 50 of 247 partition windows) | `release_01` | met |
| Die area | 24,500 um2 partition, 176,000 um2 top | 24,420 um2, 175,356 um2 | `release_01` | met |
| Clock insertion, pin to any flop | at most 650 ps | 423.1 ps (SS) | `release_01` | met |
| Top clock to partition pins | at most 250 ps | 228.8 ps (SS) | `release_01` | met |
| Partition clock tree | at most 350 ps | 194.7 ps (SS) | `release_01` | met |
| Clock trunk layers | M5/M6 partition, M6/M7 top | 0 shapes off the trunk layers at both levels | `release_01` | met |
| Reserved M7 tracks | no shape on one | 0 of 2,326 tracks | `release_01` | met |
| Cell padding | one site beside cells of five or more signal pins | no padded cell closer than its padding | `release_01` | met |
| SLVT share, all cells | at most 28% | 12.7% | `release_01` | met |
| Partition utilization | 63% | 61.4% | `release_01` | met |
| Scan shift through every chain | pattern out unchanged or inverted | 4 partition and 8 top chains, 86,217 flops | `release_01` | met |
| Equivalence, final netlist to RTL | proved | proved at both levels | `release_01` | met |
| Top views against the layout | every port within 5 ps (APB 25 ps) | VIEWS PASS, 0 of 670 ports beyond tolerance at SS and FF | `handoff_03` | met |
| Partition views against the layout | every port within 5 ps | VIEWS FAIL, 178 of 596: every output, by up to 19.1 ps at SS | `handoff_03` | missed, listed |
| CI | green, about 30 minutes | 22 passed, 0 failed, 24 minutes | `ci_04` | met |

What is closed: the specification, the reference model, the RTL of both
levels at full size with `LANES = 4` (768 streams, 90 SRAM macros), the
testbench, full scan at both levels, both levels routed to GDS with the
partition's GDS placed six times at the top, the sign-off of both levels at
the release bars, the three layout rules (cell padding, reserved M7 tracks,
clock trunk layers), flat timing, the placed top's timing, the equivalence
of both final netlists to the RTL, and the hand-off folder with its top
views checked against the layout.

## Hand-off

`make handoff` builds `build/handoff/` from the final layouts of both levels
and the parasitics of the sign-off runs, with a manifest of every file's
size and checksum (`MANIFEST.tsv`); none of its files is committed. The
Integration Notes, section 9, say what each is for.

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
check-partition-views` does the same for the partition's views. `make
rule-reports` writes the two rule reports to `build/reports/`.

**RTL freeze** is declared at the RTL of commit `3420ca3`. That commit made
the last RTL change, to the APB handshake after a core reset of the minimum
length, which the `reset_pulse` run found; the runs since call for no
further RTL change. A later RTL change needs a reason from a report, a
review or a failing test.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, physical description, constraints, verification plan, design review, integration notes |
| `rtl/` | RTL by unit, wrappers of the SRAMs, clock gates and synchronizers, the project's macro models |
| `model/` | bit-exact Python reference model and the generator of the constant tables |
| `tb/`, `tests/` | self-checking top-level testbench, its generated cases and the model tests |
| `constraints/` | SDC per level and mode |
| `flow/` | layout flow library and each level's floorplan, pins, power grid, clock and routing stages |
| `signoff/`, `design.json`, `designs/` | sign-off configuration, the locked limits and the open items |
| `scripts/` | the project's own checks (floorplan, reserved tracks, clock layers and insertion, scan shift, flat timing, targets) |
| `runs/` | table and records of the runs, and the sign-off figures |
| `tools/` | everything that names a particular tool, with versions and the tool of each step |

## Building

`make final views LEVEL=beam_pair` builds the partition from its RTL to GDS
and writes its views; `make final LEVEL=downlink_synth` then builds the top.
`make signoff` rebuilds both levels and runs the sign-off command on each,
then the project's own checks (`make own-checks`, which also writes the
clock-tree layer and reserved-track reports to `build/reports/`); `make
signoff SIGNOFF_FLAGS=--release` runs both at the release bars, as the
release did. Then `make handoff` builds the hand-off folder, and `make
check-handoff` and `make check-partition-views` check its views (section
Hand-off). `make bench` runs the testbench, `make equiv LEVEL=...` the
equivalence proof, and `python3 -m pytest tests` the model tests. The tool
behind each step is listed in Tools, section 2, in `tools/`. Each level's
layout runs at a fixed thread count, set in the `Makefile`, because a
layout repeats exactly only at the count that built it. On this machine
(15 cores, 47 GB) the release's `make signoff` took 99 minutes from an empty
build folder (`release_01`).

The project needs the installed `signoff` command, which is its sign-off:
`signoff run signoff/beam_pair.toml`, then `signoff run
signoff/downlink_synth.toml`. Only its verdict SIGNOFF PASS counts as signed
off.
