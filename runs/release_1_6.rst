Release 1.6: records that meet a sample reset, the first-request budget, both designs laid out again
====================================================================================================

Release 1.6 mends a fault seen at the ports of the RTL, which both
designs share: a sample reset a few cycles after an ARM had acted ended
the capture with no status packet. It corrects the pre-trigger table of
the specification's Ring and throughput budget, whose first-request
figures were too long, and lays out again every configuration of both
designs from the repaired RTL: the released design's base revision, its
metal-only ECO revision and fallback, and the same three of the compact
derivative. The released design's ECO stage needed two changes and a
spare cluster to close on its new base.

The fault
---------

With 16 channels, no decimation or pre-trigger window, LENGTH 2 and no
trigger stage, and ``sample_valid`` high with random words, the host
writes CONTROL = ARM. The trigger fires on the first word after the ARM,
and ``trig_out`` rises. ``sample_rst_n`` falls within 1 ns after the
``sample_clk`` edge at which ``trig_out`` rose and is held low for
32 ns, with the link up. No status packet came, a STOP 3 us later was
ignored, and the next ARM ran normally. A reset one sample cycle later
gave the RESET status packet.

The start record and the status record crossed to the link side as
toggles through a two-flop synchronizer and two delay flops, two flops
more than the sample reset indication, and while the indication was high
the link side acknowledged every toggle and ignored it. The status
record sent at the ARM and the start record sent at the trigger had been
taken by the synchronizer, but were still in the delay flops when the
indication rose, so both were dropped: ``capture_open`` never rose, and
no record of the capture reached ``bulk_in``.

The repair
----------

- ``ring_read`` (start record) and ``status_sync`` (status record): one
  delay flop beyond the synchronizer instead of two (7894eb1). A toggle
  that the reset clears still arrives no earlier than the indication
  when the indication's capture flop takes the reset one edge after the
  toggle's synchronizer takes the cleared value, so one is what the order
  needs; a record that the synchronizer takes at two edges before the
  reset now arrives before the indication and is taken.
- ``status_sync``: the ARM's update leaves with ``capture_start``, in the
  cycle in which it is made, a cycle before ``pending`` could send it
  (3ae66b1). All of the ARM record's fields are set at the same edge,
  so the record is the same; later updates still go through ``pending``.

Two designs were tried first and dropped:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - Four-phase handshakes for both records, a rising request always a
       record, taken also while the indication is high
     - The ECO revision's drops run failed with 5 errors: a sample reset
       19 ns after the first dropped block found the OVERRUN update
       taken at five of eight phases of ``pipe_clk``, where the bench
       expects the flag clear
   * - One delay flop alone
     - The drops run passed, but a sweep of sample resets after the ARM
       gave a status packet at every phase only from 28.3 ns after the
       edge that ends the ARM's cycle (either way from 24.8 ns), against
       ``trig_out`` at 29.09 ns, too close for the fault's case

The timing of both records and the bounds that the specification and
the interface state are derived in the specification (Reset of the
sample domain alone, and Status update after the first drop): a sample
reset 40 ns or more after the ARM's edge always ends the capture with
the status packet, one within 5 ns leaves no trace, and without
metastability the record is taken from 24 ns on. The ECO revision's
OVERRUN bounds after the first drop are now 10 ns and 50 ns (20 ns and
60 ns before).

The test
--------

The resets run of the bench has a new case (a2df969): the fault's input
with the sample reset at the edge at which ``trig_out`` rises and in each
of the three cycles after it, each followed by a STOP 3 us later; the
capture must end with one status packet, end reason RESET and a block
count of 0, and no packet may follow. The simulator ran the resets run:

- on the RTL of release 1.5 (652f52b) with the new bench: 1 error, ``no
  status packet within 30 us`` for the reset at the trigger edge; the
  three later cycles passed. The ECO revision's bench on that RTL with
  the ECO's patches gave the same error;
- on the repaired RTL: BENCH PASS. All eleven runs of the base bench and
  all twelve of the ECO revision's bench (``eco/bench.patch`` on the
  patched RTL) passed on the repaired RTL.

Probes
------

``make probe-reset-sweep`` (c48ff7f) resets the sample domain from
0.3 ns to 55.8 ns after the edge that ends the ARM's cycle, in steps of
4 ns at eight phases of ``pipe_clk``, with the fault's setup, and logs
whether the status packet comes. On the repaired RTL no status packet
came up to 16.3 ns, it came at some phases from 16.8 ns and at all
eight from 18.8 ns to 55.8 ns; an earlier run of the same probe under
another run name, whose ``pipe_clk`` starts at another offset, gave none
up to 17.8 ns and all from 20.3 ns. ``trig_out`` rose 29.09 ns after the
edge. The same probe on the RTL of release 1.5 (652f52b, with this
bench) gave no status packet up to 34.3 ns, some from 34.8 ns and all
from 38.3 ns, so a reset at the rise of ``trig_out`` found none.

First-request budget
--------------------

The specification's pre-trigger table gave the host's first request
13.9, 11.5, 9.1, 6.6 and 4.2 us for windows 0 to 4. Its derivation left
out the block's answer from the arrival of the request to the start of
its first DPH, and the way of the host's ACK through the link side and
the crossing to a free SRAM at the writer. ``make probe-budget`` logs the
host's emissions and the writer's release pointer in six of the bench's
runs: a first request, one that follows an ERDY, was answered in 20 to
26 link cycles (0.16 to 0.21 us, 109 requests), and an ACK reached the
writer's release pointer in 15 to 19 link cycles (213 ACKs), which
``ring_room`` follows a sample cycle later (0.16 us at most). The
specification now takes 0.24 us and 0.16 us, and the column is 13.5,
11.0, 8.6, 6.2 and 3.7 us (977ff1d).

``make probe-first-request`` holds the first request of a capture with
12 channels, PRETRIGGER 4 (and 0), LENGTH 40 and the trigger on the last
kept sample of block 5, and acknowledges every DPP exactly 1 us after its
end. At window 4 the capture ran without an overrun with the request
3.6 to 3.9 us after the trigger word and ended with OVERRUN at 4.0 us; at
window 0 without an overrun from 13.4 to 13.6 us and with OVERRUN at
13.7 us. The new figures, 3.7 and 13.5 us, hold with 0.2 and 0.1 us to
spare.

Layouts from the repaired RTL
-----------------------------

Every stage of both designs ran again from synthesis. The bases closed
at the first run; the derivative's ECO revisions too. The released
design's metal-only ECO and then its fallback did not, and took three
changes, each at a cause read from the paths (trials in ``runs/README.rst``).

.. list-table::
   :header-rows: 1

   * - Trial, released design
     - ECO stage, worst setup at slow
   * - U1: metal-only ECO on the first new base
     - -0.623 ns (``channel_code[2]`` to ``valid_pairs[2]``). Every NAND2
       spare within 120 um of the valid sample count was in use, and the
       last two gates of the path stood in the next slice's general
       cluster, 330 um away (two long wires, 0.85 ns)
   * - U2: U1 and a cluster of four ``nand2_1`` and two ``nand2_2`` at the
       valid sample count's registers (b35b3d1)
     - -0.236 ns (+0.011 ns at its best round). A round had split the
       late path's own far load off a slow net, which put a buffer stage
       on it, and the rounds after it lost slack
   * - U3: U2, far loads split off only when the late path's load is a
       near one (2c181ac)
     - +0.108 ns (round 10)
   * - V1: fallback on U1's base
     - +0.204 ns
   * - V2: fallback on U2's base
     - -0.452 ns (``pair_index[8]`` to ``entry_slot[2]``). An added
       ``a21oi_1`` in the channel band hung 400 um of wire on the net that
       drives the packer's slot inverter, and repair sized the inverter up
       from ``inv_4`` to ``inv_16``, which made its driver slower
   * - V3: V2, a base net's far gates of the change behind a new buffer
       beside its driver before repair (0ea9c72, 15 buffers)
     - +0.232 ns

The derivative's clusters and stages are unchanged; its metal-only ECO
stage ended at +0.237 ns and its fallback at +0.343 ns.

Sign-off
--------

A fresh clone of e064773 with an empty build folder built both designs
from synthesis; its released final DEFs matched
``runs/release_1_6_defs.sha256`` and the derivative's equalled the working
build's. Brought to 23f87c6 (the bench's sample reset case without a fork,
and documents), ``make signoff SIGNOFF_ARGS=--record`` ran for both
designs side by side (cores 0-6 and 7-13). The metal-only ECO parts ran
apart (``make signoff-eco`` with folders ``signoff-eco-p`` and
``own/eco-p``), each ``make signoff`` was stopped at the start of its own
ECO part, and ``eco-cases views-all`` (and ``released-defs``) then ran.
A first start at c48ff7f was stopped after an hour: the sample reset
case forked a process inside its task, and the sign-off bench builds were
still compiling after 55 minutes (23f87c6 sends the ARM from a process of
its own).

.. code-block:: text

   SIGNOFF PASS titlis_lac: 29 passed              (base, 30 min)
   SIGNOFF PASS titlis_lac_eco_fallback: 30 passed (76 min)
   SIGNOFF PASS titlis_lac_eco: 30 passed          (83 min)
   SIGNOFF PASS titlis_lac_compact: 29 passed
   SIGNOFF PASS titlis_lac_compact_eco_fallback: 30 passed
   SIGNOFF PASS titlis_lac_compact_eco: 30 passed
   not applicable in each: rebuilt, levels, faults, record (and frozen on the bases)
   released-defs: base, eco, eco_fallback 6_final.def: OK
   scan simulation 4,997 / 4,875 flops, four-state runs, ECO equivalence jobs EQUIVALENT,
   survivors 6 (5 proved, mutant 4 listed), eco-cases 4 passed, views of both revisions

.. list-table::
   :header-rows: 1

   * - Figure
     - Released: base / ECO / fallback
     - Derivative: base / ECO / fallback
   * - Power (mW)
     - 22.41 / 22.43 / 22.44
     - 20.74 / 20.76 / 20.76
   * - Setup, slow, ``func`` (ns)
     - +0.831 / +0.165 / +0.317
     - +0.420 / +0.276 / +0.420
   * - Setup, slow, ``shift`` (ns)
     - +1.170 / +0.825 / +0.580
     - +0.810 / +0.276 / +0.812
   * - Hold, worst (ns)
     - +0.026 / +0.028 / +0.027
     - +0.083 / +0.083 / +0.083
   * - Skew, slow, own check (ns)
     - 0.257 / 0.247 / 0.253
     - 0.219 / 0.220 / 0.217
   * - Added, moved, removed, resized; nets rerouted
     - - / 0, 0, 0, 0; 526 / 60, 0, 68, 2; 459
     - - / 0, 0, 0, 0; 493 / 77, 0, 69, 0; 427
   * - Routed utilization
     - 52.7%
     - 52.2%

The released ECO closed at sign-off with +0.165 ns against +0.108 ns at
its stage. The derivative's base holds 551,432 um2 of cells (535,731 um2
in release 1.5), with about 1,080 more timing repair buffers, 120 more
clock buffers and 41 more clock gate cells, from the same flow settings,
and draws 20.74 mW (19.05 mW); the cause was not traced further. CI
(``.ci/run``, empty HOME, clean clone of 23f87c6): 14 passed, 0 failed,
35 minutes. ``signoff run --release`` was not run on release 1.6.

What was not run
----------------

- The kit's extra DRC rules and the stricter antenna deck (``make
  drc-extra``) on the GDS of release 1.6.
- The protocol models (``make model``): the change to ``murphi/bulk_in.m``
  is a comment; the model's order of the indication and the cleared
  toggles is the design's.
- The mutant proofs (``make mutant-proofs``), the equivalence job on bad
  spare maps (``make eco-spare-map-cases``), the hold estimate and
  ``make release-equiv``.
