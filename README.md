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
by a functional ECO.

![Routed layout](runs/layout.png)

## Release 1.2

Release 1.2 is commit 5aa9839. It brings the workload's power from 28.67 mW (release 1.1,
commit 6ef97cd) to 21.81 mW, under the specification's goal of 25.0 mW, with the same
function, outline, pin map and timing targets. Two changes do it:

- Clock gates in the RTL ahead of 929 registers that hold in most cycles, in the endpoint-0
  bridge, Bulk-OUT, Bulk-IN, the ring's read side, the trigger, the sample input and the link
  units. The synthesized netlist is proved equal to release 1.1's RTL with clock gates read as
  enables (`make release-equiv`, now in CI and in `make signoff`).
- Both clock trees are built by `flow/clock_tree.tcl` from the floorplan, with seven cells on
  every path: a root at the pin, three trunk levels along each band, a clock gate or a tap,
  a branch buffer and a leaf. Gates are copied into each part of their registers, so that a
  closed gate stops a compact branch. The trees have 1,331 cells against 2,657 and 1.4 ns of
  insertion delay against 1.9 to 2.2 ns.

The row pieces beside the SRAM row ends are gone, which brought the static IR drop from
0.180% back to 0.046% (`runs/ir_drop.rst`). Drivers of register data pins slower than 0.3 ns
are sized up in the timing ECO. `runs/release_1_2.rst` gives the plan's trials, the figures
before and after, the worst paths and a picture of the two trees (`runs/clock_trees.png`).
The plan and its review are in `doc/spec.rst` (Clock structure, Power) and
`doc/design_review.rst` (Power plan review). The chip's clock tree must balance against the
shorter insertion delay that `doc/integration.rst` gives.

A fresh clone of 5aa9839 with an empty build folder ran `make signoff SIGNOFF_ARGS=--record`
in 25 minutes. It builds both revisions to GDS, runs the sign-off command on each with the
locked limits compared, the project's own checks and the hand-off views. Every part passed,
and both revisions gave SIGNOFF PASS (29 and 30 checks passed), with the power goal met on
both. `runs/signoff.csv` was written by that run, and its final layouts are byte for byte
those of the working build. `signoff run --release` then passed on both configurations in
the same clone (30 and 31 checks passed, the record compared). The figures below are that
run's. Later commits change only documents, run records and the pictures.

Release 1.1 (commit 6ef97cd) keeps its own figures in `runs/link_fix.rst` and the run table.

## Targets and results

Timing is extracted, with 5% OCV and the specification's uncertainties, in both modes.

| Target | Specification | Release 1.1, base | Release 1.2, base | Release 1.2, ECO |
|---|---|---|---|---|
| Workload power | at most 25.0 mW | 28.67 mW | 21.81 mW | 21.90 mW |
| Setup, slow corner | 7.272 ns (sample), 8.0 ns (link); uncertainty 0.22 / 0.24 ns | +0.499 ns | +0.411 ns (func); +1.067 ns (shift) | +0.342 ns (func); +0.554 ns (shift) |
| Hold, every corner | 50 ps uncertainty | +0.064 ns (fast) | +0.056 ns (fast) | +0.056 ns (fast) |
| Modes | `func` and `shift` (25 MHz) | timed at slow, typical and fast | the same | the same |
| Port budgets | 2.9 ns samples, 3.6 ns PIPE and trigger out, 4.0 ns controller; scan ports and `scan_en` a fifth of the shift period | met | met (`sdc`, `slack`) | met |
| `scan_en` in shift | timed against both shift clocks | setup +20.35 ns, hold +0.160 ns | setup +21.88 ns, hold +0.236 ns (fast) | setup +21.85 ns, hold +0.240 ns (fast) |
| Utilization | 52% routed | 52.6% | 52.5% (569,595 um2 of cells) | 52.5% (570,694 um2) |
| Outline | about 3.5:1, frozen at RTL freeze; die at most 2,640,000 um2 | die 3,009.12 x 876.96 um | the same, and the same 212 pins | the same |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | met | met; nothing on TopMetal2 | met |
| Static IR drop | 3% per rail | 0.180% | 0.046% | 0.046% |
| Clock skew and slew | (own check) 0.3 ns skew, 0.2 ns SRAM clock slew | 0.266 ns skew | 0.159 ns skew, 0.135 ns SRAM slew (slow) | 0.174 ns skew, 0.135 ns SRAM slew (slow) |
| Clock insertion (slow, mean) | (no limit) | 1.92 ns sample, 2.18 ns pipe | 1.44 ns sample, 1.42 ns pipe | - |
| Clock tree cells | (no limit) | 2,657 | 1,331, and 318 clock gates | - |
| Sustained stream | 3,300 Mb/s, no overrun | 3,300 Mb/s, 0 blocks lost | 3,300 Mb/s, 0 blocks lost | 3,300 Mb/s, 0 blocks lost |
| Trigger latency | at most 6 sample cycles | 4 | 4 | 4 |
| ECO size | at most 150 cells added, 300 moved | 138 added, 3 moved | - | 147 added, 2 moved (70 removed, 12 resized) |
| Size | about 31,000 cells (estimate), 2 to 6 trigger stages | 21,095 cells at six stages | 21,413 cells at six stages | 21,480 cells |
| Scan | full scan | 4,949 flops in eight chains | the same | 4,957 flops, chains within two flops |

## Status

Closed: the power goal of release 1.2 is met on both revisions, both sign off from a clean
checkout of release 1.2, and the hand-off views of both are built by `make views-all`. The
plan's review found no enable that misses a change (`doc/design_review.rst`, Power plan
review); its faults are fixed or listed below. The static IR drop rise of release 1.1 is
explained and fixed, and the release review's endpoint driver is fixed in the flow.

Open points, each with its reason:

- The design comes out at 21,413 cells, about two thirds of the 31,000-cell estimate, with
  the trigger at its largest stage count. Nothing was added to reach the estimate.
- Of the seven mutant survivors of the base bench, six are proved to change no port of their
  unit (`make mutant-proofs`, `runs/mutants.rst`); the proof of mutant 1 assumes four rules of
  the link's receive side from the interface specification rather than proving them. Mutant
  4 is observable at the PIPE, where it moves the decision after an NRDY or ERDY by a cycle;
  the interface leaves that cycle free, so no test from the specification catches it. Sign-off
  still counts the survivors that its own draw finds, since proofs do not enter its draw.
- The equivalence with release 1.1 gives no counterexample for a wrong enable: such a copy ends
  as inconclusive after the check's time budget, with the gate named as the suspect
  (`make release-equiv-cases`, about 25 minutes, outside CI).
- The trigger's level and edge groups have no reset and their gates read their own value, so a
  netlist simulation from unknown values keeps an armed edge-only stage unknown. Any two-state
  start converges in one cycle; the four-state run does not arm the trigger (review row P1).
- The clock balance works at the slow corner; hold at the fast corner is read again after the
  routed balance but is not balanced itself.
- A STOP in the exact opening cycle of a dropped block, or of the first block after a gap, is
  covered by a sweep on the ECO revision's RTL from random starts (`make eco-stop-sweep`,
  review row A3 in `doc/design_review.rst`, `runs/a3_sweep.rst`). Sign-off's bench and its
  netlist simulations do not run it, because the sweep watches the capture control from its
  own top.
- The new single-cycle link drops in `test=link` fail the old link layer at two of their
  sixteen offsets, with seed 1; other seeds were not run by hand.
- Density rules are not checked. The kit's extra DRC rules were not run on release 1.2; they
  are run by hand outside `make signoff`, which keeps the command's default of leaving them out
  at this size.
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
| `make ci` | the lock, design, bench, coverage and mutation checks of `signoff`, the equivalence with release 1.1's RTL, then synthesis, floorplan and placement, the floorplan check, the equivalence check, the early sign-off run and the four-state reset simulation |
| `make gds` | the base revision from synthesis to GDS, each stage redone when its inputs' content changes |
| `make eco-gds` | the ECO revision: the patches of `eco/` applied to a copy, its synthesis, and the ECO stage on the base revision's final layout |
| `make signoff` | both revisions to GDS, the sign-off command on each, the own checks and the hand-off views (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make views-all` | GDS, netlist, LEF, Liberty and SPEF at three corners, and an SDC per mode, for both revisions, with the outline and pin comparison |
| `make path-table`, `make path-table-cases` | the worst setup paths per clock and the worst hold path of a sign-off run (`REVISION_SIGNOFF`), with stage counts and SRAM row crossings, as an RST table for the run record; the cases show it failing on a folder without its timing section and on a cut report line |
| `make scan-sim`, `make xsim` | scan shift through every chain, four-state reset simulation |
| `make release-equiv`, `make release-equiv-cases` | the synthesized netlist of the RTL against release 1.1's RTL with clock gates read as enables, and a copy with a narrowed enable that must fail |
| `make eco-stop-sweep`, `make eco-stop-sweep-cases` | STOPs steered to every cycle around two block openings of the ECO revision's RTL from four random starts, and a copy whose `valid_pairs` takes the keep decision a cycle late, which must fail it (under a minute each on four cores, outside CI) |
| `make model`, `make mutant-proofs` | the two protocol models and the mutant proofs (outside CI) |

`build/` holds every result and is not committed; it may be a link to a larger disk.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `titlis_lac` (base revision; changed after freeze by the fix in `runs/link_fix.rst` and the clock gates of release 1.2) |
| `tb/`, `model/` | the self-checking testbench and its reference model |
| `eco/` | the ECO revision's RTL and bench patches, its design file, and the ECO stage's scripts |
| `constraints/` | the SDC for the `func` and `shift` modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, timing ECO and view scripts and the flow settings |
| `scripts/` | the project's own checks, the ECO's netlist comparison and report helpers |
| `murphi/` | the protocol models |
| `signoff/` | the sign-off configurations of both revisions and the locked limits |
| `doc/` | specification, interface, design review, integration notes, protocol models |
| `runs/` | the run table, run records, layout pictures and report excerpts |
| `tools/` | everything that names the implementation tools |
| `tests/` | the own checks' harnesses, the mutant proofs (`tests/mutants/`, `tests/open/`) and, in `tests/cases/`, the inputs they are run on |
