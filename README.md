# Titlis-LAC

Titlis-LAC is the capture and streaming block of a USB 3 logic analyzer chip in IHP SG13G2.
It takes 16 probe channels at two samples per 137.5 MHz cycle, decimates them, watches them
with a sequential trigger of six stages, packs the kept samples into 1,024-byte blocks in an
8 KB ring of eight two-port SRAMs, and streams the blocks to the host as USB 3 Bulk-IN
packets over a 32-bit PIPE at 125 MHz. Configuration arrives on a Bulk-OUT endpoint, and
endpoint 0 passes to the chip's controller over a 32-bit valid/ready port.

The block ships in two revisions in one outline and pin map. The base revision `titlis_lac`
ends a capture at an overrun with a sticky flag. The ECO revision `titlis_lac_eco` drops the
blocks that do not fit, resumes at the next block boundary and puts a saturating count of
lost blocks in each header's spare byte. It is built from the base revision's final layout
by a functional ECO in metal and via layers alone, on the base revision's spare cells, so that
both revisions share one set of base layers.

Two designs are built from the same RTL and testbench. The released design `titlis_lac` has
the ring of eight 256x32 SRAMs that the requirements name. The compact derivative
`titlis_lac_compact` holds the same 8 KB ring in four 512x32 SRAMs of two blocks each, on a
die 13% smaller; its function, ports, pin edges, modes, limits and power goal are the released
design's (`doc/spec.rst`, Compact derivative). Each design has the base revision, the
metal-only ECO revision and the ECO's all-layer fallback.

![Routed layout of the released design's base revision, release 1.6](runs/release_1_6_routed.png)

## Release 1.6

Release 1.6 is commit 23f87c6, on which the sign-off runs of both designs ran; the commits after it
change documents and run records alone. It mends a fault seen at the ports of the RTL, which both
designs share, corrects the first-request figures of the specification's pre-trigger table, and
lays out every configuration of both designs again from the repaired RTL
(`runs/release_1_6.rst`).

- A sample reset that falls a few cycles after an ARM has acted, as early as the `sample_clk` edge
  at which `trig_out` rises, ends the capture with a status packet, end reason RESET and a block
  count of 0. The start and status records cross to the link side through one delay flop beyond
  the synchronizer instead of two, and the ARM's status record leaves a cycle sooner. A reset
  within 5 ns of the edge that ends the ARM's cycle still clears that record before it leaves,
  and the ARM then leaves no trace (*Titlis-LAC specification*, Reset of the sample domain
  alone). The ECO revision's bounds for OVERRUN after the first dropped block move to 10 ns and
  50 ns.
- The host's first request after a trigger is due within
  (7 - W) x 2.44 - 0.24 - 2.16 - 1.0 - 0.16 us: 13.5, 11.0, 8.6, 6.2 and 3.7 us for windows 0 to
  4 (*Titlis-LAC specification*, Ring and throughput budget). The design does not change for it.

The repair's test is a new case of the testbench's resets run: it fails on the RTL of release 1.5
and passes on the repaired RTL, in the base bench and in the ECO revision's (the simulator's
resets run, one error before, none after); sign-off's bench passes it on all six configurations.
Every existing test stays as it was. `make probe-reset-sweep`, `make probe-first-request` and `make probe-budget`
measure the reset's window and the budget's terms (outside CI).

On the released design's new base the metal-only ECO stage ended at -0.623 ns. A cluster of six
NAND2 spares at the valid sample count's registers, where the change had used up the NAND2s, and
a far-load split only where the late path runs through a near load close it at +0.108 ns at the
stage. The fallback then ended at -0.452 ns; a base net's far gates of the change now hang behind
a new buffer beside its driver, +0.232 ns. The derivative's clusters and stages are unchanged.

A fresh clone with an empty build folder built both designs from synthesis at e064773; its
released final DEFs equal `runs/release_1_6_defs.sha256` and the derivative's equal the working
build's byte for byte. Brought to 23f87c6 (bench and documents only), `make signoff` of both designs
ran side by side with `SIGNOFF_ARGS=--record` (cores 0-6 and 7-13); their metal-only ECO parts ran
apart as `make signoff-eco` with their own output folders, and each `make signoff` was stopped
at the start of its own ECO part and its `eco-cases views-all` (and `released-defs`) run after.
SIGNOFF PASS on all six configurations: `titlis_lac` 29 checks, `titlis_lac_eco` 30,
`titlis_lac_eco_fallback` 30, `titlis_lac_compact` 29, `titlis_lac_compact_eco` 30,
`titlis_lac_compact_eco_fallback` 30 (a `--record` run passes one check fewer than a plain run).
The own checks, scan simulations, four-state simulations, the four ECO equivalence jobs
(EQUIVALENT), the mutant survivors' match (6 each, 5 proved and mutant 4 listed), the ECO cases,
the views of both revisions and the DEF comparison passed. `runs/signoff.csv` is these runs'
record. `signoff run --release` was not run on release 1.6. CI (`.ci/run`, empty HOME, clean clone
of 23f87c6) passed all 14 targets in 35 minutes.

`runs/release_1_6_defs.sha256` holds the released design's final DEFs of this release, which
`make released-defs` compares. Release 1.5's digests stay in `runs/release_1_5_defs.sha256`, which
`make released-defs` at 652f52b compares against, and release 1.3's in
`runs/release_1_3_defs.sha256` (84c2468). No ECO script or patch of the earlier layouts was left
out of the build: the ECO revisions of both designs are rebuilt by the same stages.

![Routed layout of the derivative's base revision, release 1.6](runs/compact_1_6_routed.png)

## Targets and results

Timing is extracted, with 5% OCV and the specification's uncertainties, in both modes. The
figures are those of the sign-off runs of release 1.6 named above, at 23f87c6.

| Target | Specification | Released: base | Released: ECO (metal only) | Released: fallback | Derivative: base | Derivative: ECO (metal only) | Derivative: fallback |
|---|---|---|---|---|---|---|---|
| Workload power | at most 25.0 mW | 22.41 mW | 22.43 mW | 22.44 mW | 20.74 mW | 20.76 mW | 20.76 mW |
| Setup, slow corner, `func` / `shift` | 7.272 ns (sample), 8.0 ns (link); uncertainty 0.22 / 0.24 ns | +0.831 / +1.170 ns | +0.165 / +0.825 ns | +0.317 / +0.580 ns | +0.420 / +0.810 ns | +0.276 / +0.276 ns | +0.420 / +0.812 ns |
| Hold, every corner (worst at fast) | 50 ps uncertainty | +0.026 ns | +0.028 ns | +0.027 ns | +0.083 ns | +0.083 ns | +0.083 ns |
| Modes | `func` and `shift` (25 MHz) | timed at slow, typical and fast | the same | the same | the same | the same | the same |
| Port budgets | 2.9 ns samples, 3.6 ns PIPE and trigger out, 4.0 ns controller; scan ports and `scan_en` a fifth of the shift period | met (`sdc`, `slack`) | met | met | met | met | met |
| `scan_en` in shift (own check) | timed against both shift clocks | setup +21.00 ns, hold +0.026 ns (fast) | setup +21.00 ns, hold +0.028 ns | setup +20.98 ns, hold +0.027 ns | setup +20.87 ns, hold +0.168 ns (fast) | setup +20.87 ns, hold +0.168 ns | setup +20.86 ns, hold +0.167 ns |
| Utilization (own check) | 52% routed | 52.7% (576,348 um2 of cells) | 52.7% | 52.7% | 52.2% (551,432 um2) | 52.2% | 52.2% |
| Outline | about 3.5:1, frozen at RTL freeze; die at most 2,640,000 um2 (derivative: goal 2,430,000) | 3,009.12 x 876.96 um, 212 pins | the same | the same | 2,804.16 x 816.48 um, 212 pins | the same | the same |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | met; nothing on TopMetal2 | met; only Metal1 to Metal5 and Via1 to Via4 differ from the base | met | met | met; only Metal1 to Metal5 and Via1 to Via4 differ from the base | met |
| Static IR drop | 3% per rail | 0.052% | 0.052% | 0.052% | 0.052% | 0.053% | 0.052% |
| Clock skew and SRAM clock slew, slow (own check) | 0.3 ns skew, 0.2 ns SRAM clock slew | 0.257 ns, 0.127 ns | 0.247 ns, 0.127 ns | 0.253 ns, 0.127 ns | 0.219 ns, 0.129 ns | 0.220 ns, 0.131 ns | 0.217 ns, 0.132 ns |
| Sustained stream | 3,300 Mb/s, no overrun | 3,300 Mb/s, 0 blocks lost | the same | the same | the same | the same | the same |
| Trigger latency | at most 6 sample cycles | 4 | 4 | 4 | 4 | 4 | 4 |
| ECO size: added, moved (removed, resized), nets rerouted | at most 150 added, 300 moved | - | 0, 0 (0, 0), 526 | 60, 0 (68, 2), 459 | - | 0, 0 (0, 0), 493 | 77, 0 (69, 0), 427 |
| Size | about 31,000 cells (estimate), 2 to 6 trigger stages | 21,397 cells at six stages, and the pool | 21,520 cells | 21,520 cells | 21,037 cells at six stages, and the pool | 21,048 cells | 21,048 cells |
| Scan (own check) | full scan | 4,997 flops in eight chains | the same chains | the same chains | 4,875 flops in eight chains | the same chains | the same chains |
| Coverage, mutants (sign-off) | 90% lines and branches; 26 of 30 and 14 of 20 | 97.2% / 94.7%; 27 of 30, 17 of 20 | 97.2% / 94.8%; 27 of 30, 18 of 20 | 97.2% / 94.8%; 27 of 30, 18 of 20 | 97.2% / 94.7%; 27 of 30, 17 of 20 | 97.2% / 94.8%; 27 of 30, 17 of 20 | 97.2% / 94.8%; 27 of 30, 17 of 20 |

Setup and hold at every corner, worst over both clocks, in ns:

| Mode, corner | Released: base | Released: ECO | Released: fallback | Derivative: base | Derivative: ECO | Derivative: fallback |
|---|---|---|---|---|---|---|
| func, slow | setup +0.831, hold +0.195 | setup +0.165, hold +0.197 | setup +0.317, hold +0.196 | setup +0.420, hold +0.206 | setup +0.276, hold +0.219 | setup +0.420, hold +0.223 |
| func, typ | setup +1.283, hold +0.108 | setup +1.283, hold +0.110 | setup +1.283, hold +0.109 | setup +1.134, hold +0.133 | setup +1.126, hold +0.140 | setup +1.134, hold +0.144 |
| func, fast | setup +1.527, hold +0.033 | setup +1.527, hold +0.033 | setup +1.527, hold +0.033 | setup +1.422, hold +0.083 | setup +1.418, hold +0.083 | setup +1.422, hold +0.083 |
| shift, slow | setup +1.170, hold +0.195 | setup +0.825, hold +0.197 | setup +0.580, hold +0.196 | setup +0.810, hold +0.206 | setup +0.276, hold +0.219 | setup +0.812, hold +0.223 |
| shift, typ | setup +1.489, hold +0.108 | setup +1.489, hold +0.110 | setup +1.489, hold +0.109 | setup +1.265, hold +0.133 | setup +1.258, hold +0.140 | setup +1.266, hold +0.144 |
| shift, fast | setup +1.661, hold +0.026 | setup +1.661, hold +0.028 | setup +1.661, hold +0.027 | setup +1.512, hold +0.083 | setup +1.508, hold +0.083 | setup +1.513, hold +0.083 |

The metal-only ECO revisions give up setup against their bases at the slow corner in `func`
(the released design 0.67 ns, the derivative 0.14 ns). The released ECO's worst path runs from
`channel_code` through the change's valid sample count logic on spares (`runs/release_1_6.rst`).
The fallbacks, with added cells beside their loads, give up less. The derivative's new base holds
551,432 um2 of cells and draws 20.74 mW, against 535,731 um2 and 19.05 mW in release 1.5: its
timing repair added about 1,080 buffers more and its clock tree about 120 buffers more, from the
same flow settings; the cause was not traced further.

## Earlier releases

Each release's figures, trials and fresh runs stand in its run record.

| Release | Commit | What it did | Record |
|---|---|---|---|
| 1.5 | 3a9eda5 | six RTL repairs, both designs laid out again, shared SRAM tie cells | `runs/release_1_5.rst` |
| 1.4.1 | 84c2468 | the derivative's hand-off: extra DRC and antenna runs, hold repair on the routed extraction | `runs/release_1_4_1.rst` |
| 1.4 | e97338b | the compact derivative on four 512x32 SRAMs, both revisions | `runs/release_1_4.rst` |
| 1.3 | 64d12c7 | a spare pool in the base revision and the ECO revision in metal alone | `runs/release_1_3.rst` |
| 1.2 | 5aa9839 | clock gates and the project's clock trees, 28.67 mW to 21.81 mW | `runs/release_1_2.rst` |
| 1.1 | 6ef97cd | the link layer's advertisement fix | `runs/link_fix.rst` |

## Status

Closed: release 1.6 repairs the sample reset fault with a failing-then-passing test, corrects the
first-request budget, and lays out all six configurations of both designs again and signs them
off at 23f87c6 with the locked limits compared (SIGNOFF PASS). The floorplan check passes on both
designs' placements, CI passes, and `tb/pending` is empty. Both metal-only ECO revisions add and
move no cell. Sign-off's check against the RTL is not waived: it passes on every configuration,
with `patience = 16` on the four ECO configurations. The release runs (`signoff run --release`)
were not repeated for release 1.6.

After release 1.6 the bench's host fails a Bulk-IN data packet that follows an NRDY before the
host's next ACK (*Titlis-LAC interface*, Bulk-IN transfer). A copy of the RTL whose window update
at an ACK is inverted passed every test before; it now fails every run of the base, ECO and
derivative benches, on this error alone, and `make bulk-in-nrdy-case` shows it in CI
(`runs/bulk_in_nrdy.rst`). The RTL and the layouts did not change: the released design's final
DEFs rebuilt at 20a08b9 equal release 1.6's digests. With the new bench, `make signoff`'s parts
for both designs ran at 20a08b9 without `--record` (three configurations side by side per design,
cores 0-4, 5-9 and 10-14): SIGNOFF PASS on all six configurations (30, 31 and 31 checks for each design; a plain run counts one check more than a `--record` run); every figure of the tables above came out the
same, the survivors are release 1.6's six (5 proved, mutant 4 listed), and the own checks, scan
and four-state simulations, ECO cases and views passed. CI (`.ci/run`, empty HOME, clean clone of
20a08b9) passed 15 of 15 targets in 25 minutes.

Open points, each with its reason:

- The host's NRDY check takes an NRDY as the answer to every Bulk-IN ACK that the host sent
  before the NRDY arrived. An ACK that crossed an NRDY on the link would make it fail a correct
  block. Read from the host model, only a test that starts Bulk-IN while an NRDY is on its way
  could send one; the bench starts Bulk-IN after the reset and once in the ep0 run, and no run
  met such a crossing (the runs of `runs/bulk_in_nrdy.rst`, sign-off's netlist runs from random
  starts, CI).

- A sample reset that falls within 5 ns of the edge that ends the cycle in which an ARM acts
  clears the ARM's status record before it leaves the sample domain: the ARM leaves no trace and
  no status packet is sent, though the host's configuration packet was acknowledged. Between
  5 ns and 40 ns the outcome depends on the clocks' phase and on metastability; without
  metastability the record is taken from 24 ns, before `trig_out` can rise (29 ns). The sample
  side holds the only evidence of the ARM, and its reset clears it asynchronously, so the window
  cannot close in this design; the specification and the interface state it.
- The metal-only ECO revisions close setup with a few tenths of a nanosecond in hand
  (+0.165 ns on the released design, +0.276 ns on the derivative at slow in `func`). Their greedy rounds follow the base's routes and keep the last
  round, not the best, so a small change of the base moves the result by tenths of a nanosecond
  (on release 1.6's first base the released design's stage ended at -0.623 ns); a later change in
  metal alone must be judged by a whole trial run on the base it meets.
- The released design's metal-only repair (`ECO_REPAIR_BASE`) also mends base gates, buffers
  loaded drive-1 gates and splits far loads, its pool has a NAND2 cluster at the valid sample
  count, and its fallback buffers the change's far gates on base nets; the derivative is built
  without these. The derivative keeps one tie cell for each SRAM constant pin, and its
  placements have no gap-mouth blockages, since it has no centre gaps.
- The ECO stage's bands are cut by height, with the core east of the SRAMs as a band of its own
  where the SRAMs end short of the core's east edge. The spare table (`scripts/spare_table.py`)
  still counts the pool by height alone.
- Sign-off's check against the RTL waits for cores behind the netlist simulations' bench builds
  in a whole run; its time there grows with the number of builds ahead of it. The ECO
  configurations set `patience = 16`, and a run on fewer cores than the README's commands give
  may still need more.
- The final DEF's read back reorders the paths of a net that comes back with a pin apart; it
  does not change the router, which may write such nets again in a later layout. A net whose
  paths touch each other only inside a segment, not at a point, would stop the stage.
- The equivalence job does not prove the spare map: a map with two registers traded ends as
  inconclusive after the checker's time budget, with a traded flop named as suspect
  (`make eco-spare-map-cases`). Sign-off's check against the RTL pairs the registers itself.
- The design comes out at about 21,400 cells before the pool, two thirds of the 31,000-cell
  estimate, with the trigger at its largest stage count. Nothing was added to reach the
  estimate; the pool's cells are spares.
- Of the six mutant survivors of the released design's base run, five are proved to change no
  port of their unit (`make mutant-proofs`, `runs/mutants.rst`), and of the derivative's five,
  four are; `make mutant-survivors` matches each survivor with its proof. The proof of mutant 1
  assumes four rules of the link's receive side from the interface specification rather than
  proving them. Mutant 4 is observable at the PIPE, where it moves the decision after an NRDY or
  ERDY by a cycle; the interface leaves that cycle free, so no test from the specification
  catches it.
- A link reset in the short time after the host has received a capture's status packet and
  before its acknowledgment reaches the block reports that capture a second time, with end
  reason RESET and no blocks. A link reset while the last write of a configuration packet
  crosses to the sample domain, after the packet's ACK went out, leaves that write's effect open,
  and the host does not send the packet again (*Titlis-LAC interface*, Requests that meet).
- The resets run's link reset after an ended capture comes at most 2.75 us after the last
  sample, since at 3.5 us all three blocks had reached the host and the case would no longer
  meet blocks in flight.
- The ECO revision's bench takes 18 to 20 minutes to build in the simulator, against about 4 for
  the base's, because the STOP sweep's task forks a process that reads the task's own
  variables. Sign-off's runs of the ECO configurations are the longer for it.
- The equivalence with release 1.1 gives no counterexample for a wrong enable: such a copy ends
  as inconclusive after the check's time budget, with the gate named as the suspect
  (`make release-equiv-cases`, about 25 minutes, outside CI).
- The trigger's level and edge groups have no reset and their gates read their own value, so a
  netlist simulation from unknown values keeps an armed edge-only stage unknown. Any two-state
  start converges in one cycle; the four-state run does not arm the trigger (review row P1).
- The clock balance works at the slow corner; hold at the fast corner is read again after the
  routed balance and after every metal-only route, but is not balanced itself.
- The STOP sweep of review row A3 runs on the ECO revision's RTL only; sign-off's bench and its
  netlist simulations do not run it, because it watches the capture control from its own top.
- Density is not checked on the block: both designs are delivered without fill, and the chip's
  fill step and density check judge it on the filled chip (`doc/integration.rst`, Metal fill
  and density). The kit's extra DRC rules and the stricter antenna deck (`make drc-extra`,
  outside `make signoff` and CI) were not run on the GDS of release 1.6. On release 1.5 the
  extra rules did not finish (stopped after 52 minutes to free memory) and the antenna deck
  found no marker on the released design's three GDS files; both decks found no marker on
  release 1.4.1's derivative and on release 1.3's released base and ECO revision.
- The static IR drop assumes the chip's TopMetal2 straps at the pitch and offsets that
  `doc/integration.rst` states.
- A gap of 2^24 cycles in `sample_valid`, and a whole block at the largest decimation ratio,
  are too long for the testbench and are not simulated.

## Building

The project needs the IHP SG13G2 PDK, OpenROAD-flow-scripts, OpenROAD, OpenSTA, KLayout,
Verilator, Yosys, the rumur model checker (for `make model` only) and the machine's sign-off
command `signoff`, which is the project's sign-off: only its verdict SIGNOFF PASS counts. The
implementation tools and the steps each one runs are listed in `tools/README.rst`.

The test command is `make ci` (run by `.ci/run`).

| Command | What it does |
|---|---|
| `make ci` | the lock, design, bench, coverage and mutation checks of `signoff`, the Bulk-IN flow control case, the gate-copy, spare-mapping and STOP-sweep cases, the cases of the extra-DRC summary, of the survivor match and of the final DEF's read back, then synthesis, floorplan and placement (with the spare pool), the floorplan check, the equivalence check, the early sign-off run and the four-state reset simulation; then the same for the compact derivative (`make ci-compact`), with the ring case of review row C3 |
| `make gds` | the base revision from synthesis to GDS, each stage redone when its inputs' content changes; the final DEF is read back and extracted, and a net with a pin apart has its paths reordered |
| `make eco-gds` | the ECO revision in metal alone: the patches of `eco/` applied to a copy, its synthesis, the timed mapping of the change onto spare types, and the ECO stage on the base revision's final layout; `ECO_VARIANT=fallback` builds the all-layer fallback |
| `make signoff` | both revisions and the fallback to GDS, the sign-off command on each, the own checks, the survivors of the base run's mutant draw against the proofs, the ECO's own cases and the hand-off views (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`); for the released design also the comparison of its final DEFs with release 1.6's; `DESIGN=titlis_lac_compact` for the derivative |
| `make released-defs` | the released design's base, ECO and fallback rebuilt and their final DEFs compared with release 1.6's digests |
| `make bulk-in-nrdy-case` | the workload run on a copy of the RTL whose Bulk-IN window update at an ACK is inverted, which must fail on the host's rule that nothing but ERDY follows an NRDY until the host's next ACK; `NRDY_CASE_PATCH=` runs it on the RTL as it is, where it must fail (`runs/bulk_in_nrdy.rst`) |
| `make compact-slot-case` | the bench on a derivative whose macros hold slots 2k and 2k+1, which must fail at 16 channels and ratio 1 (review row C3) |
| `make views-all` | GDS, netlist, LEF, Liberty and SPEF at three corners, and an SDC per mode, for both revisions, with the outline and pin comparison |
| `make path-table`, `make path-table-cases` | the worst setup paths per clock and the worst hold path of a sign-off run (`REVISION_SIGNOFF`), with stage counts and SRAM row crossings, as an RST table for the run record; the cases show it failing on a folder without its timing section and on a cut report line |
| `make scan-sim`, `make xsim` | scan shift through every chain, four-state reset simulation |
| `make release-equiv`, `make release-equiv-cases` | the synthesized netlist of the RTL against release 1.1's RTL with clock gates read as enables, and a copy with a narrowed enable that must fail; outside CI and `make signoff`, since the repairs of release 1.5 change the function (they run as intended at 84c2468) |
| `make eco-remap`, `make eco-remap-cases` | the ECO's logic mapped onto the spare types and checked with random vectors, and four bad inputs that must be refused |
| `make eco-spare-cases` | the metal-only ECO stage with the channel band's and the east band's `a22oi_1` spares held back, which must stop naming such a band and that type |
| `make eco-spare-map-cases` | the equivalence job's spare step on bad maps and an untied spare, and the job on a map with two registers traded, which must not pass (about 25 minutes, outside CI and `make signoff`) |
| `make eco-stop-sweep`, `make eco-stop-sweep-cases` | STOPs steered to every cycle around two block openings of the ECO revision's RTL from four random starts, and a copy whose `valid_pairs` takes the keep decision a cycle late, which must fail it (under a minute each on four cores) |
| `make model`, `make mutant-proofs` | the two protocol models and the mutant proofs (outside CI; `DESIGN=titlis_lac_compact` runs the same proofs from the derivative's build folder) |
| `make mutant-survivors`, `make mutant-survivors-cases` | the survivors of a sign-off run's mutant draw (`SURVIVOR_REPORT`, by default the base revision's run of `make signoff`) matched with the proof cases and with the listed reasons in `tests/mutants/unproved.toml`, and a report with an unproved survivor that must fail it |
| `make drc-extra`, `make drc-extra-cases` | the kit's extra DRC rules (through `signoff run signoff/DESIGN_drc.toml --only drc`) and the stricter antenna deck on the final GDS of the base, metal-only ECO and fallback, six runs side by side on pinned cores (`DRC_EXTRA_JOBS`, by default `base:0-2:9 eco:3-5:10 eco_fallback:6-8:11`), outside CI; about an hour; the cases show the summary failing on a marker, a DRC count, a missing report, a changed GDS and a deck it cannot edit |
| `make probe-reset-sweep`, `make probe-first-request`, `make probe-budget` | bench runs that measure rather than check, from the patches in `tests/probes/`: sample resets swept over the 56 ns after an ARM's edge at eight phases; the first request held to a time after the trigger at windows 4 and 0; the answer to a first request and an ACK's way to the writer in six runs (outside CI; a few minutes each) |
| `make hold-estimate` | one hold path at the fast corner (`HOLD_FROM`, `HOLD_TO`) timed with the global routes' wire estimate and with the routed extraction (outside CI) |

`build/` holds every result and is not committed; it may be a link to a larger disk.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `titlis_lac` (base revision; changed after freeze by the fix in `runs/link_fix.rst`, the clock gates of release 1.2 and the repairs of releases 1.5 and 1.6; `ring_sram_pair` is the derivative's ring) |
| `compact/` | the derivative's design files, its floorplan, grid and placement hooks, flow settings and ring case |
| `tb/`, `model/` | the self-checking testbench and its reference model |
| `eco/` | the ECO revision's RTL and bench patches, its design file, and the ECO stage's scripts |
| `constraints/` | the SDC for the `func` and `shift` modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, timing ECO and view scripts and the flow settings |
| `scripts/` | the project's own checks, the ECO's netlist comparison and report helpers |
| `murphi/` | the protocol models |
| `signoff/` | the sign-off configurations of both designs' revisions and the locked limits |
| `doc/` | specification, interface, design review, integration notes, protocol models |
| `runs/` | the run table, run records, layout pictures and report excerpts |
| `tools/` | everything that names the implementation tools |
| `tests/` | the own checks' harnesses, the mutant proofs (`tests/mutants/`, `tests/open/`), the probes' bench patches (`tests/probes/`) and, in `tests/cases/`, the inputs they are run on |
