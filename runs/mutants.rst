Surviving mutants of the base testbench
=======================================

Sign-off's mutant check on the base RTL caught 26 of 30 general mutants and 17 of 20 in
control logic, which meets both bars, but left seven survivors. The RTL of release 1.1 draws
the same seven. We went through each one
against the RTL and the specification, and answered it with a proof where it cannot change a
port. The proofs are ``make mutant-proofs`` (outside CI), one case for each mutant in
``tests/mutants/``.

How the proofs work
-------------------

``scripts/mutant_proof.py`` copies the unit with the mutant's change, renames its modules,
and builds a miter of the original and the mutant on the same inputs. Yosys reads both with
a latch model of the kit's clock gate, so the gated clocks run as in silicon, and the clock is
a free input. Both copies start from zeros with the reset asserted, inputs change only right
after a rising edge (they all come from flops on the same clock), and the reset may assert at
any time. Every output of the unit is compared in every step, except where the case names a
condition under which its only reader looks at it. ABC's ``dprove`` (signal correspondence,
then BMC and PDR) decides the miter, and an undecided reduced miter gets another 900 s of PDR.
Only "equivalent" passes. The equivalence checker was tried first and refuses RTL as its
candidate (``tools/``).

A mutant that only changes a register which the unit reads under some condition cannot be
merged this way, because the two registers differ while nothing reads them. Such a case names
a lemma. The signals it needs are brought out of the unit (``expose``), and a checker beside
the original alone keeps a register that follows the mutant's rule and asserts that it equals
the original wherever the original reads it. The lemma is proved first, and the miter then
assumes the two copies' registers equal under the same condition. This is sound: until the
copies first differ in some other state, the mutant's register sees the same inputs as the
checker's, so the assumption holds on every trace up to the first difference, and that
difference would still be found. Signal correspondence takes the assumptions as constraints
(``scorr -c``) before they are folded into the outputs. A case can also hold the unit's inputs
to rules of the specification (``constraints``), with assumptions only.

``tests/cases/mutant_proof_observable.toml`` moves every frame address of the packer by one,
which shows at its ports. The script reports it as a difference and exits 1, which the make
target requires. Two more cases check the lemmas:

- ``mutant_proof_false_lemma.toml`` asserts the IN word count of ``ep0_bridge`` equal to one
  that every descriptor sets, in every cycle. The lemma is found false in frame 7, and the
  script exits 2.
- ``mutant_proof_lemma_observable.toml`` keeps the lemma of ``link_resend_on`` assumed and
  changes the LBAD command word, which shows at the PIPE. The lemma is proved and the miter
  comes out different (exit 1), so the assumption does not hide a change.

Survivors
---------

The confirming run, ``signoff run signoff/titlis_lac.toml --only design,bench,coverage,mutants``
on commit 29dcc5c, drew the same seven survivors as before, because the testbench did not
change::

   PASS  bench        15 of 15 items passed, 403 s
   PASS  coverage     3 of 3 items passed, 403 s
   PASS  mutants      2 of 2 items passed, 625 s
   all pass 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   control pass 85 % (at least 70), 17 of 20 caught (2 others proved equivalent)

The numbers below are that run's.

.. list-table::
   :header-rows: 1
   :widths: 8 30 40 22

   * - Mutant
     - Change
     - Answer
     - Result
   * - 11
     - ``packer``: the capture start no longer clears ``block_keep``
     - The first pair after a start always opens a block and takes ``block_keep_now``, so the
       stale flag never reaches a kept word. Proof ``packer_block_keep``.
     - equivalent, 25 s
   * - 21
     - ``packer``: the header gate's clock inverted
     - The time stamp and slot are captured half a cycle early, from flops that hold them
       through the cycle, and are read a cycle later. Proof ``packer_header_clock``.
     - equivalent, 1 s
   * - 1
     - ``bulk_out``: slot 1's address loads whenever ``word_index`` is 2
     - Slot 1 is drained only after a good DPP of two or more writes, which overwrites it
       with its own third word. The unit is ``bulk_out`` alone, with its inputs held to the
       link's receive rules below. The lemma ``bulk_out_slot_lemma`` proves that slot 1
       equals a register loaded whenever ``word_index`` is 2 in every cycle that drains it.
       Proof ``bulk_out_address_enable``.
     - equivalent under the link's receive rules, 79 s
   * - 108
     - ``ep0_bridge``: every descriptor sets the IN word count
     - Descriptors are refused while an IN packet is held or sent, and a kind 1 descriptor
       sets the count again before the next one loads. The lemma ``ep0_in_count_lemma``
       proves the count equal to one that every descriptor sets while a data frame is
       taken, a DPP is sent or a data header is offered. Proof ``ep0_in_count``.
     - equivalent, 10 s
   * - 99
     - ``link_layer``: taking the last resend no longer ends the resend
     - ``resend_on`` falls a cycle later, so ``new_header_ok`` rises a cycle later, while the
       transmitter is still sending the resent header for four cycles. A resend taken from a
       stale offer just after an LBAD sets ``resend_on`` in the original only, and the LRTY
       that must go out first sets it in both. The unit is the link layer with the
       transmitter (``tests/formal/link_tx.sv``), with the received headers and commands
       free. The lemma ``link_resend_lemma`` proves that both offers, made from a flag that
       only the pointer catching up, an LBAD or the link going down ends, match at every
       packet boundary. Proof ``link_resend_on``.
     - equivalent, 30 s
   * - 97
     - ``bulk_in``: a header is not counted when an ACK without RTY arrives as it is taken
     - The ACK's ``ack_event`` comes in the cycle in which the LGOOD that it is owed holds the
       transmitter, so no Bulk-IN header is taken then. The unit is ``bulk_in`` behind the
       arbiter and the link layer with its transmitter (``tests/formal/link_bulk_in.sv``), with
       the received events, the other units' headers and the ring free, and ``pipe_link_up``
       free as well. The lemma ``bulk_in_ack_lemma`` proves that no Bulk-IN header is taken
       while ``ack_event`` is high. Proof ``bulk_in_ack_count``. The first run of this lemma
       found a defect of the link layer (below).
     - equivalent, after the fix of the link layer
   * - 4
     - ``bulk_in``: the state after an NRDY or ERDY goes through the data state
     - The next Bulk-IN decision comes one link cycle later, so the ERDY or DPH that follows
       an NRDY or ERDY can be offered a cycle later, its NumP can count a block that became
       ready in that cycle, and a header of another unit that becomes ready then can go first.
       The interface fixes none of these, so no check from the specification can fail. The
       miter in the same harness as mutant 97 (``tests/open/``) comes out different, also
       with no header delivered or offered and the ring's inputs held for three cycles after
       the NRDY or ERDY is taken (below).
     - open, observable

Proof runs
----------

``make mutant-proofs CPUS=9-13`` passed in 251 s at commit 69675eb, with the proof of mutant
97 and the stale-offer case. Each lemma is proved first, and each miter is then left without
flops by signal correspondence under its constraints, so a combinational check closes it::

   bulk_in_ack_count lemma: PROVED            Property proved using interpolation.
   bulk_in_ack_count: EQUIVALENT              Running CEC.  UNSATISFIABLE
   bulk_out_address_enable lemma: PROVED      Networks are equivalent.  Time =    80.03 sec
   bulk_out_address_enable: EQUIVALENT        Running CEC.  UNSATISFIABLE
   ep0_in_count lemma: PROVED                 Property proved using interpolation.
   ep0_in_count: EQUIVALENT                   Running CEC.  UNSATISFIABLE
   link_resend_on lemma: PROVED               Property proved using interpolation.
   link_resend_on: EQUIVALENT                 Running CEC.  UNSATISFIABLE
   packer_block_keep: EQUIVALENT
   packer_header_clock: EQUIVALENT
   mutant_proof_observable: DIFFERENT
   mutant_proof_stale_offer lemma: FALSE

Mutant 99's lemma keeps its own copy of the new-header offer. After the link layer fix it was
found false until the copy took ``link_up`` as well (commit 69675eb).

The lemma cases in ``tests/cases`` were run on their own, again at commit 69675eb::

   mutant_proof_false_lemma lemma: FALSE       (asserted in frame 7, exit 2)
   mutant_proof_lemma_observable lemma: PROVED
   mutant_proof_lemma_observable: DIFFERENT    (exit 1)

Before the lemmas, ``link_resend_on`` on all of ``usb_link`` timed out, and the first try at
mutant 1's lemma with the link's receive side in front of ``bulk_out`` was undecided after 900
s of PDR. In the make run the lemmas took under 1 s (``bulk_in_ack_count``, ``ep0_in_count``),
3 s (``link_resend_on``) and 80 s (``bulk_out_address_enable``). Every proof runs on ABC alone,
and none covers a 64-bit sum.

The link's receive rules
------------------------

The proof of mutant 1 takes ``bulk_out`` without the link in front, because PDR did not decide
the lemma through the link's receive side in 900 s. Its inputs are held instead to these rules
(``tests/formal/link_dpp_byte_count.sv``), which follow from Titlis-LAC interface, USB link
subset, Symbols and framing:

- No header is delivered in the cycle in which a DPP starts or while it is passed on. Any
  other framing before DPPEND aborts the DPP, and a header is delivered only after its own
  framing and words have followed.
- Payload words come only from the cycle in which a DPP starts until it ends or aborts,
  because the payload lies between DPPSTART and the CRC-32 before DPPEND.
- A DPP ends or aborts in a cycle after its start, and only once it has started.
- A DPP that ends good has ``ceil(L / 4)`` payload words, where ``L`` is the data length of
  the header delivered last before it. A DPP is passed on only if its DPPSTART is the next
  packet framing after a delivered DPH, and it is good only with its DPH's byte count.

These rules are assumed, not proved on the link, and the proof depends on them. Without the
third rule the lemma is false: a DPP that starts and aborts in the same cycle is not seen by
``bulk_out``, which then commits a later one-word DPP under the longer DPH before it. The rules
leave the drain of slot 1 reachable. A checker that asserts slot 1 is never drained after a
four-word DPP was found false under them (the check was not kept).

A link drop of one cycle
-----------------------

The lemma of mutant 97 was first run on the link layer of release 1.0 and found false in frame
21. The model checker's trace, read back as waveforms, shows the sequence. ``pipe_link_up`` is
low for one cycle while a Bulk-IN header waits for the transmitter. The link layer's offer of
a new header is a register loaded from ``link_active``, which is itself a register after
``link_up``, so the offer still stands in the first cycle in which the link is up again. The
transmitter is at a packet boundary, with no link command or resend pending yet, and takes the
header at once: ahead of the LGOOD advertisement, with no credit, and in the cycle of an ACK's
event. The credit count then reads four instead of zero. Titlis-LAC interface, Timers and
Recovery, sends new headers only once both advertisements are done, so this is a defect of
the RTL, not of the mutant.

The offer now takes ``link_up`` as well (commit d1d7076), the lemma holds for link drops of
any length, and mutant 97 is equivalent. The case ``tests/cases/mutant_proof_stale_offer.toml``
runs the lemma on the link layer before the fix (``link_layer_stale_offer.patch``) and must
find it false, which ``make mutant-proofs`` checks::

   bulk_in_ack_count lemma: PROVED
   bulk_in_ack_count: EQUIVALENT
   mutant_proof_stale_offer lemma: FALSE

The testbench had one single-cycle drop, in ``test=link``, inside a device header at a ratio
at which no Bulk-IN header waits, and its host model did not check that nothing comes ahead
of the advertisement. The host now fails a device header that comes ahead of the device's
LGOOD advertisement, and a new header ahead of its four LCRDs. ``test=link`` drops
``pipe_link_up`` for one cycle at each of 0 to 15 cycles after the DPPEND of an accepted
Bulk-IN block, at ratio 1 with four blocks between drops, timed from what the host sees at the
PIPE alone. Built with the old link layer, it fails at offsets 2 and 3 (seed 1)::

   host: ERROR device header before its advertisement: DPH ep1  in seq 10 length 1024
   host: ERROR new device header after 0 of the four advertised LCRDs: DPH ep1  in seq 10 length 1024
   link: drop 2 cycles after DPPEND failed

With the repository RTL it passes, as do ``workload``, ``errors``, ``resets`` and ``stop``,
and ``test=link`` with both ECO patches applied. The run record *Link layer fix and release
1.1* gives the sign-off runs.

Mutant 4
--------

The two miters of mutant 4 in ``tests/open/`` use the harness of mutant 97 on the corrected
link layer. Run with ``scripts/mutant_proof.py CASE --out DIR`` on one core, both come out
different:

.. code-block:: text

   bulk_in_flow_state: DIFFERENT         asserted in frame 27 of the reduced miter, 16 min
   bulk_in_flow_state_quiet: DIFFERENT   asserted in frame 39 of the reduced miter, 20 min

The second holds ``bulk_out`` and ``ep0_bridge`` silent, delivers no header and keeps the
ring's inputs for three cycles after an NRDY or ERDY is taken
(``tests/formal/bulk_in_flow_quiet.sv``), so its difference lies outside those three causes.
One candidate by reading the RTL is an ACK that reaches Bulk-IN in the cycle in which the NRDY
is taken, which the window does not cover: the original then decides the next block a cycle
earlier. We did not confirm it, because a witness from bounded model checking had reached only
frame 19 of 39 after 150 s, and each further frame took longer, so we stopped it.

A directed run that stepped the host's ACK delay by one link cycle with every block, from 2 to
401 cycles over 400 blocks at 12 channels, passed with mutant 97 built into the RTL, as the
analysis above expects. It caught nothing, so it was not added to the testbench.

Open
----

- The proof of mutant 1 rests on the link's receive rules, which are assumed. Proving them as
  properties of ``usb_link`` would close it. The same lemma with the link's receive side in
  front of ``bulk_out`` stayed undecided after 900 s of PDR.
- Mutant 4 changes when Bulk-IN's next decision is made after an NRDY or ERDY, which shows at
  the PIPE. The interface does not fix that cycle, so no test from the specification can catch
  it, and no equivalence holds. The two miters in ``tests/open/`` show it is observable. The
  second one still found a difference with the inputs held, which we did not trace to its
  sequence, because the model checker's witness at that depth did not come back in the time
  we gave it.
