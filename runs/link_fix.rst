Link layer fix and release 1.1
==============================

A proof written for mutant 97 found a defect in the link layer of release 1.0. We fixed it in
the RTL, built both revisions again in the frozen outline, and signed them off from a fresh
clone. This record covers the defect, the rebuild and the runs that make release 1.1.

Defect
------

The link layer offers a new header to the transmitter through a register, ``new_header_ok``,
loaded from ``link_active``, which is itself a register after ``link_up``. When
``pipe_link_up`` is low for a single cycle, the offer still stands in the first cycle with the
link up again. Link commands and resends follow ``link_up`` directly and are not pending then,
so a header that waits at a packet boundary in that cycle goes out at once: ahead of the LGOOD
advertisement, with no credit, and the credit count then reads four instead of zero. Titlis-LAC
interface, Timers and Recovery, sends new headers only once both advertisements are done.

The model checker found it in frame 21 of the lemma ``bulk_in_ack_lemma`` (run record
*Surviving mutants of the base testbench*). Its trace, read back as waveforms, has the drop one
cycle long, an ACK delivered while a Bulk-IN header waits behind the LGOOD it owes, and the
header taken in the first cycle after the drop. The testbench had one single-cycle drop, inside
a device header at a ratio at which no header waits, and its host model did not check what
comes ahead of the advertisement, so the defect passed every run.

Fix
---

Commit d1d7076 adds ``link_up`` to the offer. The lemma then holds for link drops of any length,
and ``tests/cases/mutant_proof_stale_offer.toml`` keeps the lemma on the old link layer as a
case that must be found false. The change is one gate in the link domain. Synthesis gives
21,095 cells against 21,089, and the frozen floorplan takes the netlist unchanged.

Rebuild
-------

The base revision was built again from synthesis in the working checkout and signed off at
commit ffb33a3 (``make signoff``, the testbench of release 1.0)::

   SIGNOFF PASS titlis_lac: 30 passed; not applicable: frozen, rebuilt, levels, faults

The first ECO build on it failed the clock check:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 289 s
           fail slew/func/typ_1p20V_25C: 168.64 ps (at most 150), u_ring_write.lost_blocks[4]$_DFFE_PN0P_/CLK; 8 of 4957 pins over

The ECO stage puts each new flop on the nearest leaf of the sample clock that clocks the
``ring_write`` pointers and has room for it. In the new base layout the nearest such leaf,
``clknet_leaf_154_sample_clk``, is driven by an ``sg13g2_buf_1`` that the tree had sized for
its single sink, and it took seven of the eight flops. The leaves beside it are driven by
``sg13g2_buf_4``. Commit 2f9a6f1 lets only leaves driven at strength 4 or more take new flops.
The next build put six flops on ``clknet_leaf_121_sample_clk`` and two on
``clknet_leaf_122_sample_clk``, both driven by ``buf_4``, and passed every check but the run
record, whose setup figure it beat by more than its tolerance (0.460 ns against 0.265 ns):

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 567 s
   PASS  goals        6 of 6 items passed, 0 s
   FAIL  record       17 of 18 items passed, 0 s
           fail setup_slack_ns: 0.45973, recorded as 0.26509 (within 0.145)

The ECO's own equivalence job passed on that layout, and the ECO added 138 cells, moved 3,
removed 65 and resized 10.

Testbench
---------

The host model now fails a device header that comes ahead of the device's LGOOD advertisement
after link up, and a new header ahead of its four LCRDs. ``test=link`` gained a capture at
ratio 1 that drops ``pipe_link_up`` for one cycle at each of 0 to 15 cycles after the DPPEND of
an accepted Bulk-IN block, with four blocks between drops, timed from what the host sees at the
PIPE so that it also runs on the netlists. Built with the link layer of release 1.0 it fails
at offsets 2 and 3, and with the repository RTL it passes (seed 1)::

   old link layer   test=link  BENCH FAIL, exit 1, "device header before its advertisement" at offsets 2 and 3
   repository RTL   test=link  BENCH PASS, 395 us simulated
   repository RTL   workload, errors, resets, stop  BENCH PASS

A run that prints ``BENCH FAIL`` now also ends with a non-zero exit status. The run is longer
than before (395 us against 94 us simulated), and only seed 1 was run by hand.

Fresh clone
-----------

A fresh clone of commit 6ef97cd, with an empty build folder, built both layouts with ``make
gds`` and ``make eco-gds`` and then ran ``make signoff SIGNOFF_ARGS=--record``. Its final DEFs
are byte for byte those of the working checkout's builds above. Every part passed::

   SIGNOFF PASS titlis_lac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  routed utilization 52.6% lies within 2 points of 52%
   PASS  skew within 0.3 ns and SRAM clock slew within 0.2 ns in every mode and corner
   PASS  nothing on TopMetal2, so no TM2.bR spacing to keep
   SCAN-SIM PASS  8 chains, 4949 flops, build/place/results/ihp-sg13g2/titlis_lac/base/6_final.v
   XSIM PASS  2 runs (rtl, synth), no unknown control output after reset
   SIGNOFF PASS titlis_lac_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   floorplan and scan targets met
   SCAN-SIM PASS  8 chains, 4957 flops, build/place/results/ihp-sg13g2/titlis_lac/eco/6_final.v
   XSIM PASS  3 runs (rtl, synth, final), no unknown control output after reset
   PASS  build/views/titlis_lac_eco/titlis_lac_eco.lef: same outline and 212 pins on the same layers and places
   PASS  build/place/results/ihp-sg13g2/titlis_lac/eco/6_final.def: same outline and 212 pins on the same layers and places
   3 passed, 0 failed

The lock was compared in both runs, the ECO netlist was found equivalent to the patched RTL by
the project's own job as well, and sign-off's mutant check drew the same seven survivors as
before. ``runs/signoff.csv`` is that run's record.

======================  ==========================  ==========================
Figure                  Base revision               ECO revision
======================  ==========================  ==========================
Setup, func, slow       +0.499 ns (``sample_clk``)  +0.460 ns (``sample_clk``)
Setup, shift, slow      +0.937 ns                   +0.937 ns
Hold, fast              +0.064 ns                   +0.064 ns
Routed utilization      52.56%                      52.60%
IR drop                 0.180%                      0.180%
Power on the workload   28.67 mW                    28.79 mW
ECO cells               -                           138 added, 3 moved
======================  ==========================  ==========================

``scripts/clock_slack.tcl`` on the same parasitics reads +0.499 ns into ``sample_clk`` and
+0.623 ns into ``pipe_clk`` for the base revision, and +0.460 ns and +0.620 ns for the ECO
revision, setup and recovery together. The scan enable's worst slacks in shift mode are
+20.35 ns setup and +0.160 ns hold (fast) in the base revision, +20.29 ns and +0.160 ns in the
ECO revision. The static IR drop reads 0.180% against 0.050% in release 1.0, on the same grid
and feed points; it stays far inside the 3% limit, and we did not look into the change.

Release bars
------------

In the same clone, with the new record in place, ``signoff run --release`` ran on each
configuration in turn:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS titlis_lac: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS titlis_lac_eco: 31 passed; not applicable: rebuilt, levels, faults

A release of over 10,000 cells leaves the kit's extra DRC rules out, as in release 1.0.

Extra DRC rules
---------------

``signoff/titlis_lac_drc.toml`` ran the kit's DRC with its extra rules once on each revision's
final GDS, from copies of the working checkout's final DEF and GDS, whose DEFs are byte for byte
those of the fresh clone:

.. code-block:: text

   titlis_lac      PASS  drc          3 of 3 items passed, 5350 s
   titlis_lac_eco  PASS  drc          3 of 3 items passed, 5277 s

Both notes of release 1.0 stand: the SRAMs are black boxes, and density was not checked. A run
on the first ECO layout of this rebuild was stopped once that layout failed the clock check.
