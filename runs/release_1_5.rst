Release 1.5: six RTL repairs, both designs laid out again
=========================================================

Release 1.5 mends six faults that were seen at the ports of the RTL,
which both designs share, and lays out again every configuration of both
designs from the repaired RTL: the released design's base revision, its
metal-only ECO revision and fallback, and the same three of the compact
derivative. The ECO stage needed three changes to close on the new bases,
and the check against the RTL of the derivative's ECO configurations now
runs with the patience that its time under load asks for. The released
design was then laid out a second time, after CI failed its first
placement on the floorplan check: shared SRAM tie cells, blockages at the
centre gaps' mouths, a wider metal-only repair and a read back of the
final DEF (sections *The released design laid out again* and *Sign-off
of release 1.5, at 3a9eda5*).

RTL repairs
-----------

Each repair has a test in the project's testbench that fails on the RTL
before it (commit 43eac15) and passes after it, on the base revision, the
ECO revision and the derivative.

.. list-table::
   :header-rows: 1

   * - Fault at the ports
     - Cause
     - Repair
   * - A LENGTH capture whose front end stops after block L never ends:
       ``trig_out`` stays high, no status packet, every later ARM ignored
     - ``capture_ctrl`` ended the capture at ``block_open`` of block L + 1
     - The capture ends when block L, counted from the trigger block, takes
       its last pair (``block_close`` from ``packer``), kept or dropped; a
       trigger pair that closes the trigger block ends a LENGTH 1 capture
       at once
   * - A link reset after the sample side ended a capture loses its
       status packet, and the next ARM is taken
     - ``status_sync`` clears the request on the sample side and the
       acknowledge on the link side, so the final record in flight is
       forgotten, and ``capture_ctrl`` in IDLE does not abort
     - ``capture_ctrl`` keeps a flag for a final record not yet
       acknowledged (``final_open``); the first cycle of a link reset
       turns it into a RESET record with no blocks, sent again once the
       link is up, and no ARM is taken until the host acknowledges it
   * - CREDIT_HP_TIMER never runs once the advertisement is done
     - The timer ran while held plus outstanding credits differed from
       four, which they never do after the advertisement
     - The timer runs while the block holds fewer than four credits; the
       count of credits in use is gone
   * - Endpoint 0 drops a 64-byte IN frame closed by an empty word
     - The empty-word match refused a word index with bit 4 set, which
       a full frame's index of 16 has
     - The index stops at 17, one past a full frame's empty word, so a
       longer frame is still dropped
   * - An IN request decoded with the last word of the controller's IN
       frame gets NRDY and never an ERDY
     - ``erdy_in_due`` was set only from the owed flag of the cycle
       before
     - A frame that loads in the cycle of an NRDY sets the ERDY due
   * - ``trig_out`` pulses for a capture that a STOP ended untriggered
     - ``trig_out`` followed the fire flag whatever the capture state
     - ``trig_out`` rises only for a fire flag taken while ARMED

The second repair first pulsed the abort in every cycle of the link
reset, so that the status update, registered, was still set when the
reset ended and the record went out twice. The bench's reset run caught
it ("Bulk-IN packets after the last status packet"); the abort of an
ended capture now acts in the first cycle of each link reset alone.

The tests
~~~~~~~~~

The tests are in the bench's existing runs, so the bench keeps eleven
runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Test
   * - ``stop``
     - LENGTH 2 with ``sample_valid`` low after the two blocks, and LENGTH 1
       with the trigger on the last kept sample and no sample after it: the
       status packet must follow the last block within 1,000 link cycles,
       ``trig_out`` fall within 64 sample cycles and the next ARM be taken.
       Then STOP against the trigger word: a search brackets the offset at
       which the outcome flips and sweeps it in 1 ns steps, and ``trig_out``
       must agree with TRIGGERED in the status packet at every step.
   * - ``resets``
     - ``pipe_rst_n`` 0.5 to 2.75 us after the sample side ended a LENGTH 3
       capture whose blocks are still being sent: the status packet must
       come once the link is up with RESET, 0 blocks and 0 valid samples,
       and an ARM before its acknowledgment must be refused.
   * - ``link``
     - One LCRD lost after the advertisement: ``pipe_link_recover`` must
       rise 625,000 link cycles (within 8) after the header that took the
       credit. The sample clock stops for the wait.
   * - ``ep0``
     - A 64-byte IN frame closed by a keep 0 word must be kept and sent, and
       one word more dropped. Then the IN request is swept in single cycles
       from 4 cycles after to 24 before the end of a 16-byte frame (the
       bench checks that every offset was reached and that the sweep runs
       from an answer with data to an NRDY), each answered with data or
       with NRDY, ERDY and data.

On the RTL before the repairs (43eac15) the new tests failed with these
lines, the same on the base revision, the ECO revision and the
derivative:

.. code-block:: text

   stop:   no status packet within 60 us (capture 5)                       (both LENGTH cases)
   resets: trig_out rose: an ARM before the host acknowledged the status packet
           no status packet within 40 us                                   (every offset)
           ARM_REFUSED clear after an ARM before the acknowledgment of a status packet
   link:   pipe_link_recover low 627000 link cycles after a header whose LCRD was lost
   ep0:    64-byte IN frame closed by an empty word: NRDY followed by no ERDY
           IN request 7 cycles before the end of the frame: NRDY followed by no ERDY
   stop:   trig_out rose without a trigger                                 (7 of the 9 STOP steps)

On the repaired RTL all eleven runs pass on the three. The credit timer
ran out 624,999 link cycles after the header's HPSTART was sampled at the
port, the LENGTH cases sent their status 308 and 339 link cycles after
the last block and ``trig_out`` fell 12 and 16 sample cycles after the
last sample, and the IN request that meets the frame's last word (offset
7) is answered NRDY, ERDY and the data. The STOP sweep showed the old
fault wider than one step: STOPs two and three cycles ahead of the fire
flag pulsed ``trig_out`` as well, and the repair covers them all. The
link reset of the resets test comes at most 2.75 us after the last
sample, because at 3.5 us all three blocks had already reached the host.

The credit timer's wait of 5 ms makes the link run the longest: all runs
together take 20 to 25 s in the simulator, against 9 to 16 s before (the
sample clock stops during the wait). The reference model is unchanged.


Layouts from the repaired RTL
-----------------------------

Every stage of both designs ran again from synthesis with the flow
settings of release 1.4.1. The bases closed at the first run. The
metal-only ECO revisions did not, and the ECO stage took three changes,
each at a cause read from the paths.

Spare mapping
~~~~~~~~~~~~~

The derivative's timed mapping of the change onto the ten spare logic
types put one buffer into the cone (a ``buf_1`` that isolates one
reader of a late net), and ``scripts/eco_remap.py`` refused the netlist,
since the pool's logic types hold no buffer:

.. code-block:: text

   FAIL  mapped cell _122_ is a sg13g2_buf_1, not a spare type

A buffer of the mapping is now taken as a wire, and the report counts it
(``buffers of the mapping taken as wires: 1``). The random-vector check
of the mapping against the edits is unchanged, and the timing repair on
the layout buffers that net again with a spare buffer if it needs one.

The east band of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's first metal-only ECO on the new base started at
-4.216 ns at the slow corner and its repair stopped at -1.807 ns, with
"no free buffer in the south band" for four nets. Its worst path ran
from the configuration crossing through ``capture_ctrl`` into
``valid_pairs`` over six spare gates of the south band, each driving 85
to 152 fF (``spare_south_5_general_2``, an ``inv_1``, took 1.04 ns).
The stage cuts bands by height alone, for the released design's SRAM
rows that span the core. The derivative's SRAMs stand at the west end
and end at x = 1,401 um, and its capture logic sits east of them, between
the rows' heights, where no row stands. Its cells were therefore clamped
to the top strip of the south band (y = 76.9 um for all 42 of them), up
to 200 um from their loads, in a band whose few spare buffers ran out.

Where the SRAMs end 100 um or more short of the core's east edge, the
core east of them (from x = 1,411 um in the derivative) is now an east
band that meets every other band, in the ECO stage's first places and
spare choice and in the repair's spare choice. The released design's
SRAMs span its core, so it has no east band, and its three final DEFs
were byte for byte those before the change. On the derivative the ECO
then started at -1.369 ns and its repair ended at +0.475 ns after three
rounds, with 145 gates on spares and none added.

Fanout and weak buffers
~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's slack and electrical checks (``--only slack,electrical``) on
both metal-only ECOs then failed:

.. code-block:: text

   titlis_lac_compact_eco
     fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_capture_ctrl._1449_/Y 14 (at most 8)
   titlis_lac_eco
     fail setup/func/slow_1p08V_125C: -0.045677 ns (at least 0), u_packer.pair_index[5]$_DFFE_PP0P_/Q
          to u_ring_write.write_enable[6]$_DFF_PN0_/D; 1 of 10412 endpoints miss, by 0.04568 ns in all

The derivative's change wired new readers onto an existing capture gate
until it had 14 loads, and the released design's worst path passed a
base ``buf_1`` (``load_slew8572``) that the change's new load left with
124 fF, 0.84 ns of the path. The repair could not touch it: it buffers
no net driven by a buffer, and a buffer had no stronger spare type to
take its function, so the stage had stopped at -0.009 ns with rounds
that changed nothing. The repair now splits a net that the change leaves
with more than eight loads (the seven nearest stay, the rest go to a
spare buffer among them), and a buffer of drive 1 or 2 may hand its
function to a spare ``buf_4``, as the logic types already may to their
larger drives.

.. list-table::
   :header-rows: 1

   * - Metal-only ECO, slow corner
     - Before repair
     - Stage after repair
     - Sign-off (``--only slack,electrical``)
   * - Derivative, bands by height
     - -4.216 ns
     - -1.807 ns
     - not run
   * - Derivative, east band
     - -1.369 ns
     - +0.475 ns
     - setup +0.466 ns, fanout 14 (fails)
   * - Derivative, east band, splits and buffer swaps
     - -1.369 ns
     - +0.194 ns (round 7)
     - setup +0.217 ns, hold +0.096 ns, pass
   * - Released, as in release 1.4.1
     - -3.089 ns
     - -0.009 ns
     - setup -0.046 ns (fails)
   * - Released, splits and buffer swaps
     - -3.089 ns
     - +0.227 ns (round 5)
     - setup +0.273 ns, hold +0.066 ns, pass

The derivative's split took one net (``eco_net_177``, 7 loads to a
spare ``buf_4``); the released repair swapped ``load_slew8572`` and
``fanout8575`` onto spare ``buf_4`` cells. The derivative gives up 0.28
ns of its stage result against the east band alone, because its greedy
rounds took another course after the split; it still meets the stage's
goal of +0.1 ns.

Time of the check against the RTL
---------------------------------

Sign-off's check against the RTL reads the RTL and the final netlist,
builds the compare points, proves them with ABC (``&fraig -x -C N; &sat
-a -z -C N``: a large proof at a conflict limit of 3,000 and small ones
at 100) and simulates what stays unproved. Its folder shows each step's
time by its files. Alone, on four cores, the released ECO revision's
check took 160 s: the RTL read 8 s, the large proof 15 s and the random
runs 83 s.

In a whole run the check waits for cores behind the netlist
simulations, whose bench builds each hold four cores for 15 to 20
minutes while one compiler process runs. A first whole run of the
repaired design (with the testbench before its new tests, both designs
side by side on 6 and 4 cores) and the release's own runs gave:

.. list-table::
   :header-rows: 1

   * - Configuration, run
     - Patience
     - RTL read ends after
     - Check time
     - Result
   * - ``titlis_lac``, first whole run
     - 1
     - 4 min
     - 957 s
     - pass
   * - ``titlis_lac_compact``, first whole run
     - 1
     - 11 min
     - 1,585 s
     - pass
   * - ``titlis_lac_eco_fallback``, first whole run
     - 1
     - 36 min
     - stopped after 54 min
     - not judged
   * - ``titlis_lac_compact_eco_fallback``, first whole run
     - 4
     - 56 min
     - stopped after 66 min
     - not judged
   * - ``titlis_lac``, release sign-off
     - 1
     - 4 min
     - 1,396 s
     - pass
   * - ``titlis_lac_compact``, release sign-off
     - 1
     - 3 min
     - 998 s
     - pass
   * - ``titlis_lac_eco_fallback``, release sign-off
     - 16
     - 22 min
     - 5,797 s
     - pass
   * - ``titlis_lac_eco``, release sign-off
     - 16
     - 25 min
     - 5,550 s
     - pass
   * - ``titlis_lac_compact_eco_fallback``, release sign-off
     - 16
     - 19 min
     - 4,451 s
     - pass
   * - ``titlis_lac_compact_eco``, release sign-off
     - 16
     - 22 min
     - 4,613 s
     - pass
   * - ``titlis_lac_compact_eco_fallback``, ``--release``
     - 16
     - 21 min
     - 4,412 s
     - pass

In release 1.4.1 two such runs, of 6,220 s and 8,178 s, read the RTL a
second time and ended without pairing the counter's spare flops, which
is how the check ends when its time runs out, and the check then stood
waived in the list of open items. The wait grows with the number of bench
builds ahead of the check, and the ECO configurations' runs, with the
ECO bench's longer builds, wait longest. Those four configurations set
``patience = 16``; the waiver is gone, and every check against the RTL
passed in the release's runs, the longest in 5,797 s,
about 36 times its time alone. The bases keep patience 1, since their
checks took at most 1,585 s.

First sign-off, at ec33771
--------------------------

The released design's figures in this section are those of its first
layouts of release 1.5, which the next section replaces; the derivative's
layouts are those of the release.

A fresh clone of ec33771 with an empty build folder built both designs
from synthesis in about five minutes each; the released design's three
final DEFs matched ``runs/release_1_5_defs.sha256`` (written from the
working build) and the derivative's equalled the working build's byte
for byte. ``make signoff SIGNOFF_ARGS=--record CPUS=0-5`` and ``make
signoff DESIGN=titlis_lac_compact SIGNOFF_ARGS=--record CPUS=6-13`` then
ran side by side. To save an hour, the metal-only ECO revisions'
part (``make signoff-eco``, with its own output folders
``signoff-eco-p`` and ``own/eco-p``) was started separately while the
fallbacks' sign-offs ran, on the same cores, and the part that each
``make signoff`` would have started after its fallback was stopped at
its start, so each ``make signoff`` ends with that part listed as
failed:

.. code-block:: text

   make signoff (released design)          5 passed, 2 failed   161 min
     SIGNOFF PASS titlis_lac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
     SIGNOFF PASS titlis_lac_eco_fallback: 30 passed; not applicable: rebuilt, levels, faults, record
     FAILED: signoff-base    (the equivalence with release 1.1's RTL: INCONCLUSIVE, budget exhausted)
     FAILED: signoff-eco     (stopped at its start; run separately below)
     released-defs: base/6_final.def: OK, eco/6_final.def: OK, eco_fallback/6_final.def: OK
   make signoff-eco (released, own folders)                         83 min
     SIGNOFF PASS titlis_lac_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   make signoff DESIGN=titlis_lac_compact  5 passed, 1 failed   116 min
     SIGNOFF PASS titlis_lac_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
     SIGNOFF PASS titlis_lac_compact_eco_fallback: 30 passed; not applicable: rebuilt, levels, faults, record
     FAILED: signoff-eco     (stopped at its start; run separately below)
   make signoff-eco DESIGN=titlis_lac_compact (own folders)          98 min
     SIGNOFF PASS titlis_lac_compact_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The equivalence with release 1.1's RTL compares the synthesized netlist
with release 1.1's function, which the repairs change, so it cannot pass
any more. It ended inconclusive after its time budget, naming
``u_trigger.trig_out`` and gates of ``ep0_bridge`` as suspects and the
new ``final_open`` and ``reset_held`` registers as without a partner. It
stays in the tree, outside CI and ``make signoff`` (d379601), and runs
as intended at 84c2468.

Every other part passed: the own checks (routed utilization, skew and
SRAM clock slew, TopMetal2, ``scan_en`` in shift), the scan shift
through all eight chains of every revision, the four-state reset
simulations, the ECO equivalence jobs (EQUIVALENT on all four ECO
configurations), the survivors' match (released 6: 5 proved and mutant 4
listed; derivative 5: 4 proved and mutant 4), the ECO's own cases and
both designs' views. ``runs/signoff.csv`` is these runs' record.

.. list-table::
   :header-rows: 1

   * - Figure
     - Released: base / ECO / fallback
     - Derivative: base / ECO / fallback
   * - Power (mW)
     - 22.80 / 22.85 / 22.82
     - 19.05 / 19.07 / 19.06
   * - Setup, slow, ``func`` (ns)
     - +0.697 / +0.273 / +0.569
     - +0.487 / +0.217 / +0.487
   * - Setup, slow, ``shift`` (ns)
     - +0.959 / +0.444 / +0.717
     - +1.400 / +0.787 / +1.399
   * - Hold, fast (ns)
     - +0.067 / +0.066 / +0.067
     - +0.094 / +0.096 / +0.097
   * - Skew, slow, own check (ns)
     - 0.223 / 0.229 / 0.223
     - 0.234 / 0.233 / 0.234
   * - Added, moved, removed, resized; nets rerouted
     - - / 0, 0, 0, 0; 590 / 56, 5, 68, 16; 446
     - - / 0, 0, 0, 0; 477 / 75, 0, 69, 0; 412
   * - Static IR drop
     - 0.097%
     - 0.065%

Against the earlier releases, the released base reads setup +0.697 ns
(release 1.3: +0.736 ns) and 22.80 mW (22.47 mW), and the derivative's
base +0.487 ns (release 1.4.1: +0.463 ns) and 19.05 mW (20.57 mW). The
causes of these power changes were not studied.


``signoff run --release`` in the same clone, each with its own
``--out``:

.. code-block:: text

   SIGNOFF PASS titlis_lac_compact_eco_fallback: 31 passed; not applicable: rebuilt, levels, faults   (85 min)
   titlis_lac_compact_eco: stopped unfinished after 20 minutes, 5 checks passed by then
   SIGNOFF PASS titlis_lac_compact_eco: 31 passed; not applicable: rebuilt, levels, faults   (run again, 86 min)

The first ``titlis_lac_compact_eco`` release run was stopped at the end
of a session; the second ran in the same clone in the next session.
The release runs of the released design and of the derivative's base
came with the second sign-off (below).

CI (``.ci/run``, empty HOME) on a clean clone of ec33771 ran 14 targets
and failed two: the equivalence with release 1.1's RTL (above, since
taken out of CI) and the floorplan check of the released base's
placement:

.. code-block:: text

   FAIL  placed utilization 52.0% lies between 41.6% and 52%

The repaired RTL's cells put the placed utilization above the check's
bound of 52% by less than 0.05 points (the printed figure is rounded).
The outline is frozen, and the routed utilization, 53.2%, lay within
the check's two points of the specification's 52%. The miss was listed
in ``tb/pending``, and CI failed on it, so the released design was laid
out again (next section).

The released design laid out again
----------------------------------

CI on the clean clone of ec33771 failed the floorplan check of the
released base's placement (above), so ec33771 is not the release. The
placed base held 558,278 um2 of cells, 52.03% with the SRAMs, 640 um2
over the check's bound. Its tie cells took 18,246 um2, and 2,024 of them
stood on SRAM pins, one for each constant input (bit masks, test-port
inputs, delay selects; about 253 a macro): the first repair merges tie
cells and then gives every load of a tie that serves many pins or much
wire its own.

Shared tie cells
~~~~~~~~~~~~~~~~

After the first repair, ``flow/sram_ties.tcl`` lets up to eight pins of
one constant within 40 um along a macro's pin edge share the first pin's
tie cell, and marks the kept ones ``dont_touch`` so that later repairs
leave them. It kept 336 and removed 1,696, and the placed base held 51.5%.
The derivative keeps one tie cell a pin (its placed utilization is 50.4%,
within the check's bounds), and its layouts come out as before.

Global routing then ended with one edge over:

.. code-block:: text

   global route overflow 1 after the first route, 1 edges over after repair
   FAIL  global routing left an overflow

The edge was a Metal4 gcell at (1,440, 540) to (1,447, 547) um, which
straddles the east edge of the upper row's second macro at the mouth of
the centre gap (capacity 7 tracks, 8 used), taken by nets from
``ring_read`` and the status crossing turning into the gap. The router
also named the mouths as its tightest areas in the earlier layouts: 101%
of what detailed routing can fill at (1,411, 547) to (1,440, 576) um in
release 1.5's first base, and 99% at the middle channel's mouth in this
one. Soft blockages now keep the global placer's cells 30 um back from
each mouth of both centre gaps (``flow/floorplan.tcl``); global placement
left 5 cells in the north mouth, and legalization and repair later put
72 there. Global routing then had no overflow, its tightest area at 98%.

.. list-table::
   :header-rows: 1

   * - Base
     - Placed utilization
     - Global routing
     - Base stage, slow setup / fast hold
   * - First base of release 1.5 (ec33771)
     - 52.03% (fails the bound of 52%)
     - no overflow, tightest 101%
     - sign-off +0.697 / +0.067 ns
   * - Shared tie cells
     - 51.5%
     - 1 edge over (Metal4, centre gap mouth)
     - not routed further
   * - Shared tie cells, mouth blockages
     - 51.5%
     - no overflow, tightest 98%
     - +0.809 / +0.041 ns; sign-off (``--only slack,electrical,clocks``) +0.783 / +0.040 ns

Metal-only ECO on the new base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fallback closed at once (+0.301 ns at the stage). The metal-only ECO
started at -4.594 ns and its repair ended at -0.049 ns after ten rounds.
Its worst path ran from ``channel_code[0]`` to ``valid_pairs[5]``, like
the first base's second worst, but the base gates ahead of the change
took 3.85 ns against 3.54 ns there: ``load_slew6224`` (a ``buf_1`` with
six loads, 0.35 ns) and ``_2441_`` (a ``nand2_1`` with five loads, 0.57
ns), which had 0.8 ns of slack before the change. The repair mended ECO
stages alone. The next path, ``pair_index[3]`` to ``length_left[23]``,
met a spare ``buf_4`` whose net also ran 400 um across the lower SRAM
row to a gate of the channel band's spare logic (0.288 pF). The trials,
each from the same routed ECO:

.. list-table::
   :header-rows: 1

   * - Repair of the metal-only ECO, released design
     - Stage after repair
   * - T2: as on the first base
     - -0.049 ns
   * - T3: base stages of a late path mended too
     - -0.071 ns (no spare of a larger drive lay near the base gates)
   * - T4: T3, and each round that lost slack taken back
     - -0.157 ns (the rounds took another course after the first undo; dropped)
   * - T5: T3, and drive-1 gates with four loads or more buffered on short nets
     - -0.014 ns
   * - T6: T5, and far loads split off every ECO net at the start of each round
     - -0.572 ns (44 splits used the spare buffers up)
   * - T7: T5, and far loads split off only slow nets on late paths
     - +0.220 ns (round 7; 9 splits)

T7 is the released design's repair (``ECO_REPAIR_BASE``, set for
the released design in ``eco/eco.mk``). The derivative's metal-only ECO
is built without it, and its final DEF is byte for byte the one of the
first sign-off. Sign-off's slack, electrical and clock checks on the
three released revisions then passed: setup +0.783 / +0.215 / +0.431 ns
and hold +0.040 / +0.052 / +0.040 ns for the base, the ECO and the
fallback.

Final DEF read back
~~~~~~~~~~~~~~~~~~~

The first sign-off of the new released base, in a fresh clone of
37fa7c4, failed one check:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 1450 s
           fail slow_1p08V_125C: 1 of 30460 loaded nets have no or partial parasitics (unrouted or open?): spare_channel_2_general_low_14
   SIGNOFF FAIL titlis_lac (not signed off): 28 passed; failed: parasitics

The net is a spare tie net of the channel band with seven loads. In
sign-off's extraction its resistor network left one load
(``spare_channel_2_general_10/A1``) apart from the tie cell and the six
others, while the flow's own extraction in the routing session had joined
it. Read back from the DEF and extracted with the kit's rules, as
sign-off does, the net showed the same split, and no other net did. The
router had written the net as 19 single segments and vias, among them a
Metal2 stub to that pin that meets the Metal3 wire only at the stub's
end; read back, it formed a tree of its own. The same net stood unchanged
in the ECO revision and the fallback, so their runs were stopped. Routing
the net again in the same session gave the same 19 paths in the same
order. The final stage now reads each revision's DEF back, extracts it,
lists each net with a pin apart and writes that net's paths in an order
in which every path starts on the wiring before it; the shapes read back
are the same 19 (compared segment by segment and via by via), and the
three released DEFs differ from the earlier ones in that net's 32 lines
alone. Read back again, no net of any revision of either design has a
pin apart; the derivative's three DEFs are unchanged.

A first attempt to run the parts of ``make signoff`` side by side in one
clone stopped at once: each make process rewrote the same stamp draft
(``inputs.sum.new``), and one's ``mv`` found the draft that another had
already taken. Each process now writes its draft under a name of its own
(37fa7c4; twenty makes on one stamp: 51 of 60 failed before, none after).
The derivative's parts were then stopped to keep the machine's memory in
hand, since its layouts were those of the first sign-off; they shared a
process group with the released parts, which stopped too and were started
again.

Sign-off of release 1.5, at 3a9eda5
-----------------------------------

A fresh clone (built from an empty build folder at 674128f, whose layouts
the later commits keep, and brought to 3a9eda5 for the final stage's read
back) ran the released design's parts of ``make signoff`` as targets of
their own, side by side, with ``SIGNOFF_ARGS=--record``:
``signoff-base mutant-survivors released-defs`` on cores 0-4,
``signoff-eco`` on 5-9 and ``signoff-eco-fallback eco-cases views-all``
on 10-14.

.. code-block:: text

   signoff-base mutant-survivors released-defs       3 passed, 0 failed    37 min
     SIGNOFF PASS titlis_lac: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
     released-defs: base/6_final.def: OK, eco/6_final.def: OK, eco_fallback/6_final.def: OK
   signoff-eco                                       1 passed, 0 failed   102 min
     SIGNOFF PASS titlis_lac_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   signoff-eco-fallback eco-cases views-all          3 passed, 0 failed   113 min
     SIGNOFF PASS titlis_lac_eco_fallback: 30 passed; not applicable: rebuilt, levels, faults, record

Every part passed: the own checks (routed utilization, skew and SRAM
clock slew, TopMetal2, ``scan_en`` in shift), the scan shift through all
eight chains of each revision, the four-state reset simulations, both ECO
equivalence jobs (EQUIVALENT), the survivors' match (six survivors: five
proved and mutant 4 listed), the ECO's own cases and the views, whose
Liberty insertion delays the integration notes give. ``runs/signoff.csv``
holds these runs' record of the released design and the first sign-off's
of the derivative.

.. list-table::
   :header-rows: 1

   * - Figure
     - Released: base / ECO / fallback
   * - Power (mW)
     - 22.55 / 22.60 / 22.56
   * - Setup, slow, ``func`` (ns)
     - +0.783 / +0.215 / +0.431
   * - Setup, slow, ``shift`` (ns)
     - +1.096 / +0.644 / +0.818
   * - Hold, fast (ns)
     - +0.040 / +0.052 / +0.040
   * - Skew, slow, own check (ns)
     - 0.201 / 0.201 / 0.201
   * - Added, moved, removed, resized; nets rerouted
     - - / 0, 0, 0, 0; 536 / 48, 2, 70, 10; 436
   * - Routed utilization
     - 52.8% (578,394 um2 of cells) / 52.8% / 52.8%
   * - Static IR drop
     - 0.057%

Against the released design's first layouts of this release the base
reads setup +0.783 ns (+0.697 ns) and 22.55 mW (22.80 mW); the causes of
the power change were not studied.

``signoff run --release``, each with its own ``--out``:

.. code-block:: text

   at 3a9eda5
   SIGNOFF PASS titlis_lac: 30 passed; not applicable: frozen, rebuilt, levels, faults                (24 min)
   SIGNOFF PASS titlis_lac_eco: 31 passed; not applicable: rebuilt, levels, faults                    (64 min)
   SIGNOFF PASS titlis_lac_eco_fallback: 31 passed; not applicable: rebuilt, levels, faults           (60 min)
   at 37fa7c4
   SIGNOFF PASS titlis_lac_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults        (15 min)
   SIGNOFF PASS titlis_lac_compact_eco: 31 passed; not applicable: rebuilt, levels, faults            (61 min)
   SIGNOFF PASS titlis_lac_compact_eco_fallback: 31 passed; not applicable: rebuilt, levels, faults   (61 min)

The derivative's release runs ran in the same clone at 37fa7c4, whose
derivative layouts, configurations and design files 3a9eda5 keeps (its
three final DEFs read back with no pin apart and are byte for byte those
of the first sign-off), and compared the derivative's record of the
first sign-off in ``runs/signoff.csv``. At ec33771 the derivative's
metal-only ECO revision's release run, in the first sign-off's clone,
also passed (31 checks).

CI (``.ci/run``, empty HOME) on a clean clone of 3a9eda5 ran its 14
targets, the read-back cases among them, and passed all of them in 27
minutes, beside the release runs. An earlier CI run, on a clean clone of
37fa7c4 (before the read back), passed its 13 targets, the floorplan
check among them.

What was not run
----------------

- The kit's extra DRC rules on the GDS of this release: ``make drc-extra``
  on the working build, whose three released DEFs equal the release's
  digests, was stopped after 52 minutes, unfinished, to free memory for CI
  and the release runs. Its stricter antenna deck had finished on the
  three released GDS files (1,430 to 1,500 s each), and their marker
  databases hold no item; the summary script did not run, and the
  derivative's GDS were not checked.
- Plain (non-release) sign-off runs of the derivative at 3a9eda5; its
  release runs at 37fa7c4 stand for them, on the same layouts.
- The released design's ECO bench build was not shortened (the STOP
  sweep's forked process makes it take 18 to 20 minutes).
