Surviving mutants of the base testbench
=======================================

Sign-off's mutant check on the base RTL caught 26 of 30 general mutants and 17 of 20 in
control logic, which meets both bars, but left seven survivors. We went through each one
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

``tests/cases/mutant_proof_observable.toml`` moves every frame address of the packer by one,
which shows at its ports. The script reports it as a difference and exits 1, which the make
target requires.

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
       with its own third word, since the link passes a DPP as good only with the DPH's byte
       count. Proof ``bulk_out_address_enable`` with the link's receive side in front
       (``tests/formal/link_bulk_out.sv``).
     - undecided, open
   * - 108
     - ``ep0_bridge``: every descriptor sets the IN word count
     - Descriptors are refused while an IN packet is held or sent, and a kind 1 descriptor
       sets the count again before the next one loads. Proof ``ep0_in_count``, the count
       compared while a data header is offered.
     - undecided, open
   * - 99
     - ``link_layer``: taking the last resend no longer ends the resend
     - ``resend_on`` falls a cycle later, so ``new_header_ok`` rises a cycle later, while the
       transmitter is still sending the resent header for four cycles. Proof
       ``link_resend_on`` on ``usb_link``.
     - undecided (time-out), open
   * - 97
     - ``bulk_in``: a header is not counted when an ACK without RTY arrives as it is taken
     - The ACK's ``ack_event`` comes two cycles after the link delivers it, in the cycle in
       which the LGOOD that it is owed makes ``command_pending`` high, and the transmitter
       then takes no header. So the two never meet while ``pipe_link_up`` stays high. A
       one-cycle drop of ``pipe_link_up`` in the delivery cycle clears ``command_pending``
       and could let them meet. A trial in ``test=link`` dropped ``pipe_link_up`` for one
       cycle at offsets 0 to 15 after each of 97 ACKs (12 channels, ratio 3, seeds 1 to 21),
       with the mutant built in, and passed: at ratio 3 no block header waits when an ACK
       arrives. The trial was not kept. Ratio 1 or 2, with the ACK delivered near the end of
       a data packet, is the next case to try.
     - open
   * - 4
     - ``bulk_in``: the state after an NRDY or ERDY goes through the data state
     - The next Bulk-IN decision comes one link cycle later. The transmitter is busy with the
       NRDY or ERDY for longer than that, so only the order against a header of another unit
       that becomes ready in that one cycle can change. The interface leaves that order free,
       so no check from the specification can fail, and no proof can pass.
     - open

A directed run that stepped the host's ACK delay by one link cycle with every block, from 2 to
401 cycles over 400 blocks at 12 channels, passed with mutant 97 built into the RTL, as the
analysis above expects. It caught nothing, so it was not added to the testbench.

Open
----

- Proofs of mutants 1, 108 and 99 are undecided. They need invariants that PDR did not find in
  900 s (the byte count behind a good DPP, the IN buffer's hold on descriptors) or a smaller
  unit than ``usb_link`` (the link layer with the transmitter alone).
- Mutant 97 needs a run that drops ``pipe_link_up`` for one cycle at a swept offset after each
  ACK sent while a block header waits.
- Mutant 4 stays a survivor unless the interface fixes the order of headers that become ready
  in consecutive cycles.
