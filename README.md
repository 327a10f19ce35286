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

Both levels pass the sign-off command: `beam_pair` and `downlink_synth`
each end with SIGNOFF PASS on their final layouts. The block is not yet
signed off as a whole, because two of the project's own targets that the
command does not measure are still open (listed below and in
`signoff/pending`).

The figures come from these runs, all on the layouts built by
`make final views LEVEL=beam_pair` (commit `3ba1aee`, unchanged since) and
`make final LEVEL=downlink_synth` (commit `39a863b`, routed from M2). Each
run has a record in `runs/`.

- `bp_signoff_02`: `signoff run signoff/beam_pair.toml`, commit `3420ca3`
- `dls_signoff_03`: `signoff run signoff/downlink_synth.toml`, commit `95f8512`
- `own_checks_03`: `make own-checks`, `make check-clock` and `make equiv`, commit `39a863b`
- `ci_01`: `.ci/run` on a fresh clone of commit `49a4c84`

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| DAC sample rate | one sample every 4 cycles | 4 cycles per sample | bench `workload` | met |
| Active streams in the workload | 768 | 768 | bench `workload` | met |
| Start latency L | at most 192 cycles | 75 cycles | bench `latency` | met |
| Latency spread over slots | 0 | 0 | bench `latency` | met |
| Testbench runs | all pass | 11 of 11 | `bp_signoff_02`, `dls_signoff_03` | met |
| Coverage of lines and branches | 90% | partition 98.8% / 96.7%, top 99.3% / 97.7% | `bp_signoff_02`, `dls_signoff_03` | met |
| Mutants caught | 85% overall, 70% control | partition 29/30, 19/20; top 29/30, 18/20 | `bp_signoff_02`, `dls_signoff_03` | met |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `bp_signoff_02` | met |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | `dls_signoff_03` | met |
| Setup slack, every mode and corner | >= 0 | partition +14.1 ps, top +19.0 ps | `bp_signoff_02`, `dls_signoff_03` | met |
| Hold slack, every mode and corner | >= 0 | partition +7.5 ps, top +8.6 ps | `bp_signoff_02`, `dls_signoff_03` | met |
| Flat timing across the hierarchy | >= 0 | func SS -29.0 ps; func FF, shift SS and FF met | `own_checks_03` | open |
| Static IR drop | 1% partition, 2% top | 0.72% partition, top 1.15% | `bp_signoff_02`, `dls_signoff_03` | met |
| DRC, LVS | no marker | partition clean; top clean (360 of 1,800 windows) | `bp_signoff_02`, `dls_signoff_03` | met |
| Clock insertion, pin to any flop | at most 650 ps | 419.4 ps (SS) | `own_checks_03` | met |
| Top clock to partition pins | at most 250 ps | 218.6 ps (SS, top alone), 221.6 ps (SS, flat) | `own_checks_03` | met |
| Partition clock tree | at most 350 ps | 197.7 ps (SS) | `own_checks_03` | met |
| Clock trunk layers | M5/M6 partition, M6/M7 top | 0 shapes off the trunk layers at both levels | `own_checks_03` | met |
| Reserved M7 tracks | no shape on one | 0 at both levels | `own_checks_03` | met |
| Cell padding | one site beside cells of five or more signal pins | applied from the first placement | flow | met |
| SLVT share, all cells | at most 28% | 11.9% | `own_checks_03` | met |
| Partition utilization | 63% | 61.5% | `own_checks_03` | met |
| Scan shift through every chain | pattern out unchanged or inverted | 4 partition and 8 top chains, 86,217 flops | `own_checks_03` | met |
| Equivalence, final netlist to RTL | proved | proved at both levels | `own_checks_02`, `own_checks_03` | met |
| CI | green | 22 passed, 0 failed, about 25 minutes | `ci_01` | met |

What is closed: the specification, the reference model, the RTL of both
levels at full size with `LANES = 4` (768 streams, 90 SRAM macros), the
testbench, full scan at both levels, both levels routed to GDS with the
partition's GDS placed six times at the top, the sign-off command at both
levels, the three layout rules (cell padding, reserved M7 tracks, clock
trunk layers), and the equivalence of both final netlists to the RTL.

What is open, each with its figure and reason in `signoff/pending`:

- Flat timing at the slow corner misses by 29.0 ps on six paths inside the
  partitions. The flat run in the layout tool adds a simultaneous-switching
  delay of about 8 ps to each full-adder carry arc of those paths, which the
  partition's own timing (+23.6 ps on the same path) and the sign-off
  command do not add. The fix is setup margin in the partition's repair,
  with new partition and top runs.
- The top's placed design reads -187.7 ps, on the port-to-partition
  `scan_in` paths that exist only until the clock stage stitches the chains.

**RTL freeze** is declared at the RTL of commit `3420ca3`. That commit made
the last RTL change, to the APB handshake after a core reset of the minimum
length, which the `reset_pulse` run found; the whole sign-off runs that
followed call for no further RTL change. A later RTL change needs a reason
from a report, a review or a failing test.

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
then the project's own checks (`make own-checks`). `make bench` runs the
testbench, `make equiv LEVEL=...` the equivalence proof, and
`python3 -m pytest tests` the model tests. The tool behind each step is
listed in Tools, section 2, in `tools/`. Each level's layout runs at a fixed thread
count, set in the `Makefile`, because a layout repeats exactly only at the
count that built it.

The project needs the installed `signoff` command, which is its sign-off:
`signoff run signoff/beam_pair.toml`, then `signoff run
signoff/downlink_synth.toml`. Only its verdict SIGNOFF PASS counts as signed
off.
