==============
Design review
==============

The plan was reviewed twice before design work, each time against the
requirements by reviewers with no part in it. The first review (rows D1 to
D12) worked ordinary operation, limits and error cases, and the budgets.
The second (rows R1 to R6) worked hazards between the clock domains and in
the protocol. Each row below held for the plan and is fixed in the
specification.

The last column names what covers each row and where it stands. A
testbench run is named by its argument (``test=stop``), and at commit
d9ffd9c all eleven runs pass except ``test=channels``, which fails on its
sixteen-channel capture at ratio 1 (the case given in *Titlis-LAC
specification*, section Overrun). The two Murphi models ran at commit
1cd91ad with no error found (``murphi/link_layer.m`` in 0.89 M states and
``murphi/bulk_in.m`` in 11.8 M states, see *Protocol models*). Sign-off
run 4 is the full sign-off of the routed layout, recorded in *Clock trees,
routing and the first sign-off* at commit 41c87c4. Anything marked planned
has not run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 31 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The trigger matched the decimated pair, so ``trig_out`` came
       4 + floor(N/2) cycles late, 504 cycles at ratio 1,000.
     - serious
     - The trigger matches the raw port word at every ratio, and its time
       stamp counts raw cycles.
     - ``test=decimation`` at ratios 1, 2, 6, 1,000 and 2^24 with the
       event in each sample of the word passes at d9ffd9c, with
       ``FIGURE trigger_latency_cycles`` 4 against a bound of 6. An RTL
       assertion on the bound (planned)
   * - D2
     - At the trigger the link's Gray pointer had to jump to the first
       kept block and could be read as a wrong code. A window larger than
       the data captured sent stale blocks.
     - serious
     - Both pointers start each capture equal. A start record with an
       acknowledge hands over the start slot and the kept blocks, and
       each pointer moves one code a clock.
     - ``test=pretrigger`` with windows 0 to 4 and the trigger in each of
       the first nine blocks and in block 41, each capture starting from
       the slot where the last one ended, passes at d9ffd9c. In
       ``murphi/bulk_in.m`` the invariant "link never runs ahead of the
       write pointer" and the check that no block is read from a slot
       being written hold at 1cd91ad. A bench assertion that a Gray
       pointer moves at most one code (planned)
   * - D3
     - Bulk-OUT delivered writes faster than the crossing took them, and
       a flipped bit could arm a capture before the CRC-32 arrived.
     - serious
     - At most eight writes a packet, buffered and applied in order after
       a good CRC-32. A packet that arrives before the buffer drains is
       answered NRDY.
     - ``test=errors`` with a four-stage setup and ARM as back-to-back
       packets, a bad CRC-32, one flipped bit, nine writes, a length that
       is not whole writes and a DPH resent with DL passes at d9ffd9c.
       The 4 us DPP wait is not reached by the bench (planned)
   * - D4
     - Endpoint 0 packets could reach the controller corrupt, or cut when
       ``ctrl_rx_ready`` fell.
     - serious
     - ``ctrl_rx_error`` on the last word. NRDY when the controller is not
       ready at the DPH. A packet cut mid-way ends with the error flag and
       is answered with a retry.
     - ``test=errors`` with a bad CRC-32 and a flipped bit in endpoint 0
       data, and ``test=ep0`` with NRDY for a busy controller and
       ``ctrl_rx_ready`` dropped mid-packet, pass at d9ffd9c
   * - D5
     - A sample reset alone cleared the link's pointers, leaving retries
       with no data or new data under old sequence numbers, and a late ACK
       made the next capture's ring look full.
     - serious
     - The link side freezes its pointer copy, finishes every announced
       packet from the intact SRAMs and sends a status packet with end
       reason RESET. ARM is refused until every block is acknowledged.
     - ``test=resets`` with the sample reset alone in mid-burst and late
       ACKs, an ARM refused while blocks are unacknowledged, and the reset
       in each of twelve cycles around the start record passes at d9ffd9c.
       In ``murphi/bulk_in.m`` a sample reset at any point, the invariant
       "no block released before its ACK" and the liveness "a capture can
       always finish" hold at 1cd91ad. The model's five counterexamples as
       directed cases of their own (planned)
   * - D6
     - A lost LGOOD or LCRD needs Recovery, but training is in the PHY
       wrapper and the block could not ask for it.
     - serious
     - Registered output ``pipe_link_recover``, and the advertisement and
       retry-buffer resend when ``pipe_link_up`` rises again.
     - ``test=workload`` with one LGOOD and one LCRD dropped, a Recovery
       and ``FIGURE overrun_blocks`` 0, and ``test=link`` with a lost LCRD,
       withheld LGOODs, a lost header and LBAD both ways, pass at d9ffd9c.
       In ``murphi/link_layer.m`` any lost LGOOD, LCRD, LBAD or LRTY, lost
       and corrupted headers and Recovery, with the liveness "a header can
       always be delivered", hold at 1cd91ad. The model's link sequences
       as directed cases of their own (planned)
   * - D7
     - Abutted SRAMs short, because the macro's Metal3 wordlines and NWell
       reach both side edges.
     - serious
     - At least 5 um between SRAMs, a halo on each pin edge, and the row
       width budgeted as 2,901 um.
     - ``scripts/check_floorplan.py`` (macro spacing and halos) passes
       on the placed layout of the flow at c5432b1. DRC and LVS on the
       merged GDS pass in sign-off run 4. The kit's extra DRC rules
       (planned)
   * - D8
     - The status packet could overtake the last block, because the two
       cross on separate synchronizers.
     - minor
     - ``bulk_in`` sends the status packet only after every block of the
       capture has been sent and acknowledged.
     - The scoreboard of every run counts the blocks before the status
       packet against its block count, and ``test=overrun`` with the
       trigger and the end of the capture one cycle apart passes at
       d9ffd9c. The property "status packet after the last block" in
       ``murphi/bulk_in.m`` holds at 1cd91ad
   * - D9
     - A window of four leaves the ring nearly full for tens of
       microseconds after the trigger.
     - minor
     - The specification gives the host stall budget for each window.
     - ``test=workload`` with window 4 and the trigger on the last sample
       of a block passes at d9ffd9c, with ``FIGURE stream_mbps`` 3,300 and
       ``FIGURE overrun_blocks`` 0
   * - D10
     - SRAM hold grows with clock slew, to 1.16 ns at 0.35 ns of slew.
     - minor
     - Clock slew at the SRAM clock pins held to 0.2 ns.
     - The project's clock check on sign-off run 4 reads the slew at every
       SRAM clock pin at each corner and mode, at most 0.082 ns at the
       slow corner
   * - D11
     - The 24-bit header time stamp wraps within one block at large
       ratios.
     - minor
     - Replaced by R6: every header carries the full 48-bit time stamp.
     - As R6
   * - D12
     - ECO flops on a leaf gated by the write enable would stop counting
       while blocks are dropped.
     - minor
     - The ECO flops join an ungated leaf, or one open throughout a
       capture, named in the ECO plan.
     - Check of the leaf in the base netlist and the ECO's sign-off
       (planned)
   * - R1
     - The partner-reset indication was set asynchronously into running
       logic, so flops of one state machine could see it in different
       cycles and hang.
     - serious
     - The indication passes two flops of the receiving domain before
       use. The link's write-pointer copy passes two more.
     - ``test=resets`` with the sample reset edge 0.2 ns before and after
       a link clock edge and in each cycle around the start record passes
       at d9ffd9c, and the crossing check passes in sign-off run 4. The
       order of the indication and the cleared toggles holds in
       ``murphi/bulk_in.m`` at 1cd91ad, assumed there rather than timed
   * - R2
     - The status toggle could change twice within one link cycle and be
       missed, or the record could change while being captured, and the
       host then waited for ever.
     - serious
     - An acknowledge toggle back. The record is held until it returns,
       and later changes are merged into one update.
     - ``test=overrun`` with the trigger on the last samples of a block
       and LENGTH 1, so that the trigger and the end of the capture update
       the record one cycle apart, passes at d9ffd9c
   * - R3
     - STOP waited for a block boundary that never came when
       ``sample_valid`` stopped or sampling was slow.
     - serious
     - STOP pads the current block with zero words at once. The status
       packet gives the valid samples in the last block.
     - ``test=stop`` with STOP after the samples have stopped in
       mid-block at 8 and 12 channels, STOP while armed and long gaps in
       ``sample_valid``, and ``test=decimation`` with STOP at ratios 1,000
       and 2^24, pass at d9ffd9c
   * - R4
     - A SETUP was answered NRDY, which USB 3 forbids, and no unit owned
       the ERDY that must follow an NRDY.
     - serious
     - A one-packet SETUP buffer always accepts and acknowledges a good
       SETUP. The bridge sends ERDY after any flow control it started.
     - ``test=ep0`` with a new SETUP while the controller is busy, and OUT
       and IN data that meet a busy controller, passes at d9ffd9c
   * - R5
     - One sequencer step a word missed a two-stage sequence that
       completed within one word, and miscounted pulses within a word.
     - serious
     - A match bit for each sample in every stage. The sequencer takes
       sample 0 and then sample 1 in each cycle.
     - ``test=trigger`` with both edges of a two-stage sequence in one
       word, a one-sample pulse on an EITHER stage and a count of 65,535
       passes at d9ffd9c
   * - R6
     - A 24-bit header time stamp cannot be extended after a long loss or
       a gap in ``sample_valid`` that is a multiple of 2^24 cycles.
     - serious
     - Header word 1 carries time stamp bits 47:24, and 252 data words
       remain.
     - Every block header is compared with the reference model in every
       run, and ``test=stop`` with gaps of up to 3,000 cycles in
       ``sample_valid`` passes at d9ffd9c. A gap of 2^24 cycles is too long
       for the testbench and is not simulated.

ECO plan review
===============

The ECO plan (*Titlis-LAC specification*, sections Overrun in the ECO
revision and ECO revision) was reviewed before its RTL patch was written,
by a reviewer who had no part in it, given the requirements, the
specification and the plan. The review found four faults (rows E1 to E4)
and nine places where two engineers would build differently (rows A1 to
A9). Each row is settled in the specification or the interface, and the
patch at commit 0a70253 implements the result. It also recomputed two
figures of the base plan, the middle channel (112.51 um) and the link
rate (3,733 Mb/s), which are corrected where they stand. The ECO
revision's bench (``eco/bench.patch``) runs ``test=overrun`` and
``test=drops`` for these rows. The two mutants named in E3 and E4 were
built into the ECO source and both are caught by ``test=overrun``
(run record *ECO review mutants*). A STOP in the exact opening cycle of a
dropped block or of the block after a gap (A3) is covered by a sweep of
STOPs outside the sign-off bench, and the row counts as closed only while
that sweep passes and its bad copy fails it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 31 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The eight new flops on chain 2 gave 399 flops against 391, 391 and
       392, a spread of 8 against the limit of 3, and the plan waived it.
     - medium
     - The ECO stage restitches flops at the ends of chain 2's region onto
       the neighbouring chains until the spread is at most 3. No
       exception.
     - The floorplan and scan check and the scan shift simulation on the
       ECO's layout and netlist in ``make signoff``
   * - E2
     - The 60 ns bound for OVERRUN at a sample reset was not derived, and
       the 20 ns test point could not fail.
     - medium
     - The edges of the update are fixed and the bounds derived: clear
       below ``t0`` + 20 ns, set from ``t0`` + 60 ns.
     - ``test=drops``: sample resets at 19 ns and 60 ns after ``t0``, each
       at eight link clock phases
   * - E3
     - The count was said to be stable for a block's time before the bus
       takes it, which is false after ``capture_start``.
     - low
     - Sentence removed. The count-to-bus path stays single-cycle with no
       exception.
     - ``test=overrun``: ARM after a capture ended by STOP in a dropped
       block, spare byte 0 in the first block. The mutant without the
       ``capture_start`` clear is caught by ``test=overrun`` (run record
       *ECO review mutants*)
   * - E4
     - "First drop no earlier than block ``9 - K``" passes a ``ring_room``
       that lags by one slot.
     - low
     - The test asserts the first drop exactly at block ``9 - K`` and the
       kept blocks in order after the host resumes.
     - ``test=overrun``: windows 0 to 4 with the host silent, first gap
       exactly after block ``9 - K``. The off-by-one mutant is caught by
       ``test=overrun`` (run record *ECO review mutants*)
   * - A1
     - The bus gates were said to close while a block is dropped, which
       would block the last written block's header words 2 and 3.
     - low
     - The gates open for kept data words and header words. Words 2 and 3
       take their slot from the block record and wait only for kept data.
     - ``test=overrun``: every written block located by its time stamp
       and checked whole, with and without a STOP in the dropped block
   * - A2
     - Whether the bus takes header word 0 at the opening edge, and whose
       ``header_address`` it reads.
     - low
     - At the opening edge, old count. ``header_address`` is shared and
       qualifies only the bus that takes the header word.
     - ``test=overrun`` and ``test=drops``: spare byte checked on every
       written block
   * - A3
     - Which ``block_keep`` and cycle select ``valid_pairs`` for a STOP in
       an opening cycle.
     - low
     - The ``block_keep`` register in the ``stop_pad`` cycle, which always
       belongs to the counted block.
     - ``make eco-stop-sweep``: STOPs steered to each of the 13 cycles
       from 6 before to 6 after the opening of block 8 (dropped) and of
       block 10 (after a gap of 2), each capture judged by the cycle in
       which its STOP acted, seen in the capture control by the sweep's
       own top. A STOP acts 37.1 to 51.6 ns after the link edge that
       ends its CRC check. On the patched RTL from random starts 1 to 4
       every cycle was reached, with 1 to 3 STOPs in each opening cycle.
       ``make eco-stop-sweep-cases``: the select that takes
       ``block_keep`` a cycle late fails in every opening-cycle run and
       in no other (run record *STOP sweep of review row A3*). Closed
       only while the sweep passes and the bad copy fails it. Not run on
       the netlists. Two earlier cases rested on a fixed delay from the
       STOP's header and were taken out (run record *Release 1.2*).
   * - A4
     - What ENDING waits for when the padded block is dropped.
     - low
     - ``ring_settled``, every kept block complete and committed. The
       dropped block's padding is not waited for.
     - ``test=overrun``: STOP while a dropped block is open
   * - A5
     - ``stop_pad`` was argued unchanged only for one form of its logic.
     - low
     - ``stop_pad`` is set only after ``stop_now`` in RUNNING and has no
       overrun or LENGTH term.
     - Equivalence of the ECO netlist with the patched RTL, sign-off's
       ``equiv`` and the equivalence job in ``make signoff``
   * - A6
     - The trailing-loss formula missed the kept blocks ``K``.
     - low
     - LENGTH + ``K`` less status word 1, less the spare bytes.
     - ``test=overrun``: LENGTH's last 2 to 6 blocks dropped
   * - A7
     - Whether a drop in the cycle in which the link reset is seen counts.
     - low
     - It counts. OVERRUN is set by a drop up to and including the first
       cycle of ``pipe_reset_seen``.
     - ``test=drops``: ``pipe_rst_n`` falling 4 to 0 cycles before the
       first drop and 8 cycles after it
   * - A8
     - A leaf gated open only during a capture would miss
       ``capture_start``.
     - low
     - The rule asks for an ungated leaf. The ECO stage takes only leaves
       that it traces to the port through buffers and inverters.
     - The ECO stage's leaf trace, and sign-off's ``clocks`` and the clock
       check on the ECO layout
   * - A9
     - Whether ``capture_start`` already reaches ``ring_write``.
     - low
     - It does. The one new port carries ``block_keep`` from the packer to
       ``capture_ctrl``, both in the south band.
     - The patch at 0a70253

Power plan review
=================

The power plan of release 1.2 (*Titlis-LAC specification*, sections
Clock structure and Power) was reviewed by a reviewer with no part in it,
given the requirements, the specification and the plan's scripts and RTL
changes. The review worked the enables in functional mode, scan shift
and scan capture, each reset alone and together, link drops,
configuration writes during a capture, the enable timing, hold and skew
at the fast corner, and the ECO's rule for clock leaves. It found every
new enable true in each cycle in which a register behind it can change.
It found four faults of medium and five of low severity (rows P1 to P9)
and five places where two engineers would build differently (rows Q1 to
Q5).

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 31 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - ``level_group[s]`` of the trigger has no reset and its gate's
       enable reads its own value. In a four-state netlist simulation
       from X, an edge-only stage (level mask 0) never opens the gate, so
       the group, the match bits and ``trig_out`` stay unknown once
       armed.
     - medium
     - None in the RTL. Any two-state start converges: the enable is true
       unless the group already holds its resting value of all ones, so
       the first open cycle loads it. Sign-off's netlist simulation starts
       from random two-state values and from all ones. Adding a reset
       would be a change for the simulator alone.
     - Weakness in the README: the four-state run does not arm an
       edge-only stage.
   * - P2
     - A narrowed enable whose missing term no test reaches, such as
       ``released_carry`` of ``bulk_in``'s released-block count (a carry
       after 65,536 releases), passes CI, because CI's equivalence check
       compares the netlist with the changed RTL.
     - medium
     - ``make release-equiv`` runs in CI and in ``make signoff``.
     - ``make release-equiv-cases``: the copy without ``released_carry``
       must fail the check (run record *Release 1.2*).
   * - P3
     - The clock balance looks at the slow corner alone. Delay-cell leaves
       sit 14 to 48 ps early at the fast corner, and hold was read only
       before the resized leaves' nets were routed again.
     - medium
     - The timing ECO reads hold at the fast corner again on the rerouted
       wires and stops on a miss. The balance itself stays at the slow
       corner.
     - Sign-off's hold at every corner and the project's clock check in
       ``make signoff``.
   * - P4
     - The ECO leaves were never balanced after routing, and the earliest
       and latest ``sample_clk`` registers sat on them.
     - low
     - They take part in the routed balance, kept at ``buf_4`` or larger.
     - The project's clock check on both revisions.
   * - P5
     - The plan gave 0.2 ns for the lead of a gate's clock over its
       flops'. It is 0.43 to 0.62 ns at the slow corner.
     - low
     - Corrected in the specification. The worst gate enable of the new
       gates had 2.47 ns of setup slack in that layout.
     - Sign-off's gating checks (``slack``).
   * - P6
     - An ECO leaf could carry an SRAM clock pin, whose hold buffers were
       sized for the base layout.
     - low
     - SRAM clock pins sit on leaves of their own.
     - The clock check's SRAM slew on the ECO layout.
   * - P7
     - The plan credited the endpoint-0 bridge's gates with 2.1 mW, more
       than the 1.84 mW the whole bridge took.
     - low
     - Figures are taken from the power report of each run.
     - Run record *Release 1.2*.
   * - P8
     - The gating table left out the link units' five gates, and a
       sentence kept the transmit CRCs on the free clock although
       ``crc16_state`` is gated.
     - low
     - Rows added and the sentence corrected.
     - This document and the specification.
   * - P9
     - The ECO section Clock leaf and scan chain named release 1.1's
       leaves.
     - low
     - Restated for the leaves of release 1.2.
     - The ECO stage's log in ``make eco-gds``.
   * - Q1
     - Whether a small group of gated registers joins a part of another
       band.
     - low
     - It joins any part of the same gate within 250 um, whatever the
       band.
     - The specification, Clock structure.
   * - Q2
     - Which arrival the routed balance aims at.
     - low
     - The one that seven tenths of the clock's cells reach.
     - The specification, Clock structure.
   * - Q3
     - Whether SRAM clock pins count among the four sinks of an ECO leaf.
     - low
     - They sit on leaves of their own (P6).
     - The specification, Clock structure.
   * - Q4
     - The figure of 0.2 ns stood for both a gate's own delay and its
       lead over the flops.
     - low
     - The two are given apart (P5).
     - The specification, Clock gating.
   * - Q5
     - Whether the ECO revision's own logic is gated.
     - low
     - It is not. The lost-block counter clocks in every cycle of a
       capture and joins free leaves.
     - The specification, ECO revision.

Spare pool plan review
======================

The plan of release 1.3 (*Titlis-LAC specification*, sections ECO
readiness and ECO revision) was reviewed before the pool was built. The
review found four serious faults, each fixed in the plan as it now
stands.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 31 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A pool counted from the patch's mapped logic alone cannot close
       timing. On release 1.2's base the patch needed a buffer and 12
       resized cells after its 146, and release 1.1's best trial read
       -0.898 ns at slow before repair.
     - high
     - The pool is counted from a trial ECO on a base with a draft pool,
       repaired only by swaps to stronger spares and by spare buffers and
       delay cells, with stronger drives in the write kits.
     - Trial ECOs with ``make eco-gds ECO_VARIANT=metal``, slack before
       and after and spares used by band in the run record *Release 1.3*.
   * - S2
     - "Nearest free spare of its type" drops the band rule. A
       ``capture_ctrl`` gate can find its nearest spare across the lower
       SRAM row, and release 1.1's trial with gates out of their band read
       -16.5 ns and needed 105 buffers.
     - high
     - Each gate takes a spare only in the band of the registers that its
       logic ends at. The metal-only stage stops when a band runs out of a
       type.
     - ``make eco-spare-cases``: the channel band's ``a22oi_1`` spares
       held back, the metal-only stage must stop naming that band and
       type.
   * - S3
     - The fallback, the all-layer ECO on the new base, would be built
       last, so no passing ECO revision would exist while the metal-only
       build is tried. The pool also takes the free sites beside the write
       logic, so that ECO's cells land farther away.
     - high
     - The fallback wires free spares of each cell's type within 60 um
       before it adds a cell. It was built on each trial base before the
       metal-only build, and ``make signoff`` signs off both.
     - ``make signoff-eco ECO_VARIANT=fallback`` on the base with the pool,
       with its added and moved counts in the run record *Release 1.3*.
   * - S4
     - Spare flops are registers that the RTL lacks, and in the ECO the
       counter's registers are spares under pool names.
     - high
     - The ECO stage writes a map from each used spare flop to its
       register. The equivalence job renames by it and sets the unused
       spares aside after a structural check of their tied inputs. The
       layout keeps the spare names, and the clock-tree exception for
       ``u_ring_write.lost_blocks*`` is gone.
     - ``make eco-equiv`` with the map, and ``make eco-spare-map-cases``,
       where a map with two registers swapped must fail.

Derivative plan review
======================

The plan of the compact derivative (*Titlis-LAC specification*, section
Compact derivative) was reviewed before its RTL. The review found five
serious faults, each fixed in the plan as it now stands.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 31 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The testbench instantiates ``titlis_lac`` with no parameter. A top
       parameter whose default is the released ring would have sign-off
       simulate, cover and mutate eight 256x32 macros while the
       derivative's netlist holds four 512x32.
     - high
     - The derivative's design file sets ``RING_FOUR_MACROS`` and lists
       ``ring_sram_pair`` and its macro. Its bench, coverage and mutants
       run on its own RTL, its gate-level runs on its own netlists.
     - ``make function DESIGN=titlis_lac_compact`` in CI, and the
       derivative's sign-off (gate-level runs on its synthesized and
       final netlists).
   * - C2
     - A parameter edited into the released ring files moves the released
       layout even where equivalence holds. The metal-only ECO of release
       1.3 keeps only 0.150 ns at slow, and the ECO's RTL patch has hunks
       in the same lines of ``ring_write``.
     - high
     - The released ring files stay as released. The top selects the
       derivative's ring by a define that the released design file does
       not set, so the released netlist does not change.
     - ``make released-defs``: the released base and ECO final DEFs
       rebuilt from the working tree must equal release 1.3's digests.
   * - C3
     - A block's header is written while the next block's data words
       arrive on the other bus. With slots 2k and 2k+1 in one 512x32
       macro both writes reach one A port, every cycle at 16 channels
       and ratio 1.
     - high
     - Slot ``s`` maps to macro ``s mod 4`` at address bit 8 = ``s[2]``,
       and bus 0 feeds macros 0 and 2, bus 1 macros 1 and 3.
     - The bench's runs at 16 channels and ratio 1 on the derivative, and
       ``make compact-slot-case``: a ring with slots 2k and 2k+1 in one
       macro must fail them.
   * - C4
     - The derivative's metal-only ECO starts over on a new floorplan and
       pool, and release 1.3 took eleven trials to reach +0.150 ns.
     - high
     - The fallback is built and signed off first, so that a passing ECO
       revision exists throughout. It ships if three different,
       well-founded metal-only attempts miss, and the best metal-only
       result is then listed as pending with what limits it.
     - ``make signoff DESIGN=titlis_lac_compact`` signs off the fallback
       ahead of the ECO revision. Attempts in the run record *Release
       1.4*.
   * - C5
     - The requirements name eight 256x32 macros for the block.
     - medium
     - The specification's section Compact derivative and the README's
       table of both designs state the difference.
     - The documents.
