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

## Status

The closing run `closing_01` (`make signoff` in a fresh clone of commit
`f5f12c6` with an empty build folder) ended with SIGNOFF PASS for
`beam_pair` and SIGNOFF FAIL for `downlink_synth`, whose only failed check
was `electrical`: 33 scan-enable pins of the spine's flops had up to 382 ps
of slew at SS against 320 ps. Every own check of that run passed, flat
timing across the hierarchy among them. Commit `00f63fa` repairs the scan
enable's tree again on the top's global routes, and the top rebuilt with it
passes `electrical` and `slack` alone (run `elec_01`). A whole run of the
top on that layout has not been made yet, so the item stays in
`signoff/pending`, and the block is not yet released.

The figures below come from these runs. Each has a record in `runs/`.

- `closing_01`: `make signoff` from a clean checkout of `f5f12c6` (both
  whole sign-off runs and `make own-checks`)
- `own_checks_04`: `make own-checks` and `make equiv` on the layouts of
  `18192e3`, byte for byte those of `closing_01`
- `own_checks_05`: `make own-checks` and `make equiv` on the top of
  `00f63fa` with the partition of `closing_01`
- `elec_01`: `signoff run signoff/downlink_synth.toml --only electrical,slack`
  on the top of `00f63fa`
- `handoff_02`: `make handoff` and `make check-handoff` on the layouts of
  `own_checks_05` (VIEWS PASS, 0 of 670 ports beyond tolerance at SS and FF)
- `ci_02`: `.ci/run` on a fresh clone of `00f63fa`

The layout pictures are those of the `closing_01` layouts. The top of
`00f63fa` keeps that placement and clock tree up to its routing stage, which
adds the scan enable's repair and routes the top again.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| DAC sample rate | one sample every 4 cycles | 4 cycles per sample | bench `workload` | met |
| Active streams in the workload | 768 | 768 | bench `workload` | met |
| Start latency L | at most 192 cycles | 75 cycles | bench `latency` | met |
| Latency spread over slots | 0 | 0 | bench `latency` | met |
| Testbench runs | all pass | 11 of 11 | `closing_01` | met |
| Coverage of lines and branches | 90% | partition 98.8% / 96.7%, top 99.3% / 97.7% | `closing_01` | met |
| Mutants caught | 85% overall, 70% control | partition 29/30, 19/20; top 29/30, 18/20 | `closing_01` | met |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | `closing_01` | met |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL, electrical (scan-enable slew); fixed layout passes electrical alone | `closing_01`, `elec_01` | open |
| Setup slack, every mode and corner | >= 0 | partition +21.5 ps, top +5.0 ps | `closing_01` | met |
| Hold slack, every mode and corner | >= 0 | partition +7.8 ps, top +9.0 ps | `closing_01` | met |
| Flat timing across the hierarchy | >= 0 | func SS +6.4 ps, FF hold +7.8 ps; shift met; +1.8 ps at SS on the top of `00f63fa` | `closing_01`, `own_checks_05` | met |
| Placed top, func SS | >= 0 | met (was -187.7 ps) | `closure_01` | met |
| Static IR drop | 1% partition, 2% top | 0.55% partition, 1.15% top | `closing_01` | met |
| DRC, LVS | no marker | partition clean; top clean (360 of 1,800 windows) | `closing_01` | met |
| Die area | 24,500 um2 partition, 176,000 um2 top | 24,420 um2, 175,356 um2 | `closing_01` | met |
| Clock insertion, pin to any flop | at most 650 ps | 434.8 ps (SS) | `closing_01` | met |
| Top clock to partition pins | at most 250 ps | 240.4 ps (SS, flat); 228.8 ps on the top of `00f63fa` | `closing_01`, `own_checks_05` | met |
| Partition clock tree | at most 350 ps | 194.7 ps (SS) | `closing_01` | met |
| Clock trunk layers | M5/M6 partition, M6/M7 top | 0 shapes off the trunk layers at both levels | `closing_01` | met |
| Reserved M7 tracks | no shape on one | 0 of 2,326 tracks | `closing_01` | met |
| Cell padding | one site beside cells of five or more signal pins | no padded cell closer than its padding | `closing_01` | met |
| SLVT share, all cells | at most 28% | 12.8% | `closing_01` | met |
| Partition utilization | 63% | 61.4% | `closing_01` | met |
| Scan shift through every chain | pattern out unchanged or inverted | 4 partition and 8 top chains, 86,217 flops | `closing_01` | met |
| Equivalence, final netlist to RTL | proved | proved at both levels | `own_checks_04`, `own_checks_05` | met |
| CI | green, about 30 minutes | 22 passed, 0 failed, 22 minutes | `ci_02` | met |

What is closed: the specification, the reference model, the RTL of both
levels at full size with `LANES = 4` (768 streams, 90 SRAM macros), the
testbench, full scan at both levels, both levels routed to GDS with the
partition's GDS placed six times at the top, the partition's sign-off, the
three layout rules (cell padding, reserved M7 tracks, clock trunk layers),
flat timing, the placed top's timing and the equivalence of both final
netlists to the RTL. `make handoff` builds the hand-off folder (GDS, LEF,
Liberty, netlists, SPEF, SDC, databases, with a manifest), described in
the Integration Notes.

What is open:

- The top's whole sign-off run on the layout of `00f63fa`, and with it the
  clean `make signoff` and the release runs (`signoff run --release` at
  both levels). The hand-off folder (`handoff_02`) copies parasitics
  extracted by a partial sign-off run and must be built again from the
  top's whole run.
- Mutants 15, 106 and 108 at the top and 6 and 103 in the partition
  survive the sign-off's mutation check. Four of them now fail an assertion
  of the testbench (`mutants_01`), but the sign-off bench cannot hold those
  checkers, as the Verification Plan, section 3.3, explains.
- The partition's timing views come from the layout tool's view writer,
  whose clock-to-output arcs were found wrong in the top's views
  (`handoff_01`). The top's sign-off times the partitions through them; the
  flat timing check, which reads both netlists, covers the same paths.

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
clock-tree layer and reserved-track reports to `build/reports/`). `make
handoff` builds the hand-off folder `build/handoff/` from the final layouts
and the sign-off runs' parasitics, and `make check-handoff` times its top
views against the layout. `make bench` runs the
testbench, `make equiv LEVEL=...` the equivalence proof, and
`python3 -m pytest tests` the model tests. The tool behind each step is
listed in Tools, section 2, in `tools/`. Each level's layout runs at a fixed thread
count, set in the `Makefile`, because a layout repeats exactly only at the
count that built it.

The project needs the installed `signoff` command, which is its sign-off:
`signoff run signoff/beam_pair.toml`, then `signoff run
signoff/downlink_synth.toml`. Only its verdict SIGNOFF PASS counts as signed
off.
