=======================
Protocol models
=======================

The link side's ordering and replay rules were model-checked with Rumur before
the link RTL was written. There are two Murphi models in ``murphi/``. The first
covers the USB 3 link layer between the device and the host. The second covers
the Bulk-IN burst of four together with the ring pointers and the crossings
between the two clock domains. Both models use one message per step. A message
that a state does not expect stops the check with an error. Each model checks
ownership, data, order and deadlock.

``make model`` generates the C checker for each model in ``build/murphi/``,
compiles it with ``-O2 -mcx16``, runs it with four threads and fails on any
error. It is not part of CI.

Link layer
==========

The model has the device's transmit side, the host's receive side and the two
wires between them. Each wire is a FIFO.

- The device holds a 3-bit header sequence number, credits A to D with the
  letter it expects next, and the four-entry retry buffer. Each buffer entry
  records whether it owns a host buffer since the last link up.
- The host holds the sequence number it expects next and a four-entry receive
  buffer that its protocol layer empties at any time. An LCRD is sent for each
  header that the protocol layer takes, in the order A, B, C, D.
- The wire towards the host can lose a header, corrupt a header (the host then
  sends LBAD) or lose an LRTY. The wire towards the device can lose any LGOOD,
  LCRD or LBAD.
- PENDING_HP_TIMER can run out whenever the retry buffer is not empty, and
  CREDIT_HP_TIMER whenever the device holds fewer than four credits. Either
  one raises ``pipe_link_recover``. Recovery drops everything on both wires.
  At link up the host advertises LGOOD and one LCRD for each free buffer.

Because the timers are free to run out at any time, Recovery can fall in any
state, in the middle of a retry or of an advertisement too.

The model runs at the specification's full size: 3-bit sequence numbers, four
credits and four retry entries. Each wire holds up to nine messages, and no
run fills them (the state count is the same with twelve).

.. list-table:: Link-layer properties
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - a retry entry is freed only for a header that the host has accepted
   * - Data and order
     - the host's protocol layer takes every header exactly once and in order
   * - Credits
     - the host never receives a header with its buffer full, and the device
       never holds more than four credits
   * - Messages
     - no LGOOD outside the outstanding headers, no LBAD with an empty retry
       buffer, no LRTY that the host is not waiting for
   * - Deadlock
     - Rumur's deadlock check, and from every state a header can still be
       delivered

Bulk-IN burst
=============

The model has the sample domain's writer and capture states, the SRAM ring,
the crossings, ``bulk_in`` and ``ring_read`` on the link side, and a host that
answers every data packet with an ACK of NumP 4.

- The writer laps the ring before the trigger. At the trigger it keeps the last
  completed block, sends the start record with its toggle and steps its write
  pointer only after the acknowledge has returned.
- The capture ends by STOP, LENGTH or overrun. The status record crosses with
  its own acknowledge.
- ``bulk_in`` serves NumP and SeqNum from each ACK, sends NRDY when an ACK finds
  nothing to send and ERDY when a block becomes ready. It restarts from SeqNum
  on an ACK with Retry and releases the ring one block per ``ring_release``
  pulse.
- The block read is a three-stage pipeline from the issue of the read to the
  data packet. An ACK can arrive between any two stages.
- The host can find any data packet bad, or see a DPH that arrives without its
  DPP. It answers both with an ACK with Retry.
- A sample reset can fall in any state of a capture. The partner reset
  indication, the cleared write pointer, the cleared toggles and the release of
  the reset then cross in the order that the design guarantees.

Each crossing step is a separate rule, so the model covers every interleaving
of the two clocks. That is more than the exact timing allows, and it gives no
timing argument.

.. list-table:: Bulk-IN properties
   :header-rows: 1

   * - Property
     - Check
   * - Ownership of the ring
     - no block is released before the host has acknowledged it, and the
       writer never starts a block in a slot that the link may still read
   * - Pointer
     - no block is read before its write pointer step has crossed, and no
       block is read from a slot being written
   * - Data and order
     - every block reaches the host exactly once and in order, with the tag
       that the writer put into its slot (a stale slot fails this)
   * - Status
     - the status packet reaches the host after the last block
   * - Messages
     - no start record while a capture is open, no status record without a
       capture, no ACK for a packet not yet sent, no ERDY the host does not
       expect
   * - Deadlock
     - Rumur's deadlock check, and from every state the capture can finish
       with both domains idle

Sizes and what the models leave out
===================================

.. list-table:: Model sizes
   :header-rows: 1

   * - Item
     - Design
     - Link-layer model
     - Bulk-IN model
   * - Header sequence number
     - 3 bits
     - 3 bits
     - not modelled
   * - Credits and retry entries
     - 4 and 4
     - 4 and 4
     - not modelled
   * - Data sequence number
     - 5 bits
     - not modelled
     - modulo 8
   * - Burst (NumP served)
     - 4
     - not modelled
     - 4
   * - Ring
     - 8 blocks
     - not modelled
     - 4 blocks
   * - Pre-trigger window
     - 0 to 4 blocks
     - not modelled
     - 0 or 1 block
   * - Blocks in a capture
     - any
     - not modelled
     - up to 3, window included

While every ring slot kept its last tag, the Bulk-IN model explored 158
million states in 310 s and its deadlock proof did not finish in ten
minutes. A slot is now undefined whenever no block in it can be read, and
the model has under 12 million states. The ring is cut from eight slots to four. The
tags written into the slots run modulo 8, twice the ring, so a block from the
previous lap still differs from the one expected.

The models leave out:

- the host-to-device header direction of the link layer. The device's own
  receiver (LBAD, LGOOD_7 at link up, its LCRD advertisement) is the same
  protocol with the roles swapped, and it is covered by the bench alone.
- the DL bit, which no receiver reads, and the link command CRC-5, whose
  failure is modelled as a lost link command.
- the exact timer lengths. A timer may run out at any time while its
  condition holds, which covers a slow host as well as a lost message.
- NumP below 4 and ACKs with NumP 0, Bulk-OUT and endpoint 0 traffic, and a
  link reset (the models start from it but do not apply it again).
- pre-trigger windows above one block and blocks that cross the ring edge
  more than once in one capture.
- any timing argument. Where the design relies on a number of cycles (for
  example that the cleared pointer arrives two flops after the indication)
  the model takes the order as given.

Results
=======

The results below were produced by ``make model`` on commit ``1cd91ad``,
with four checker threads.

.. list-table:: Model runs
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time
     - Result
   * - ``link_layer``
     - 891,944
     - 5,047,712
     - 9 s
     - no error found
   * - ``bulk_in``
     - 11,796,856
     - 50,460,840
     - 172 s
     - no error found

To show that the checks can fail, we ran broken copies by hand. None is kept
in the repository.

.. list-table:: Broken copies
   :header-rows: 1

   * - Change
     - Rumur's report
   * - Link layer: entries keep their credit across Recovery
     - ``Assertion failed: LCRD beyond four credits`` after 26 steps
       (a resend after Recovery spends no credit, and the host's
       advertisement then gives the device a fifth)
   * - Link layer: LGOOD frees one entry more than it acknowledges
     - ``retry entry freed before the host accepted it`` after 13 steps
   * - Link layer: the host accepts any sequence number
     - ``invariant "host holds consecutive headers" failed`` after 13 steps
       (a lost header)
   * - Link layer: PENDING_HP_TIMER does not restart at link up
     - ``deadlock`` after 16 steps (the LGOOD advertisement is lost)
   * - Bulk-IN: a block is ready one pointer step early
     - ``invariant "link never runs ahead of the write pointer" failed``
       after 6 steps

Findings
========

Each finding below is a rule for *Titlis-LAC specification* and a case for
the testbench. Step counts include the start state.

Link layer:

- A resent header takes a fresh credit when its host buffer was given up at
  Recovery, and none when it is resent after LBAD. The retry buffer
  therefore keeps one "owns a credit" bit for each entry. All bits clear when
  ``pipe_link_up`` falls.
- PENDING_HP_TIMER restarts at link up while the retry buffer is not empty.
  Otherwise a lost LGOOD advertisement leaves the device waiting for it with
  no timer running.
- After link up the device sends no header until the host's LGOOD has
  trimmed the retry buffer. The check also passes without this wait, but
  the device can then resend a header that the host already holds, and
  each such resend costs a further Recovery.
- Both sides restart the credit letters at A at link up. The check also
  passes with letters that run on, but then a lost LCRD leaves the two sides
  a letter apart, and each Recovery repeats until the number of free host
  buffers at link up happens to realign them.
- An LCRD with a letter other than the expected one requests Recovery. The
  check also passes when it is ignored and CREDIT_HP_TIMER runs out instead.
- A lost LGOOD followed by a corrupted header makes the device resend a
  header that the host already holds. The host sees a sequence error, and
  the link recovers through Recovery.

Bulk-IN:

- A sample reset clears the start record's toggle. Its two-flop
  synchronizer can pass the change to the link before the partner reset
  indication, and the link then takes a record that was never sent. Rumur
  found this in 6 steps. The record and status toggles are therefore one
  flop behind the indication, the write pointer two. The link takes their
  cleared values as its own acknowledges while the indication is high.
- The sample domain ignores both acknowledge toggles after its reset until
  it sees all_acked high, because until then they still carry the link's
  old toggles.
- all_acked is low while the link sees the partner reset, so an ARM is
  refused until the link is ready for the next start record.
- The status record can cross before the last step of the write pointer.
  ``bulk_in`` holds the status packet until its copy of the write pointer
  equals the block count in the record and every block is released.
- The status acknowledge returns only after the host has acknowledged the
  status packet, so a capture leaves ENDING only when the link is done.
- The write pointer is cleared when a capture returns to idle, and the link
  ignores it while no capture is open.
- Every ACK, with or without Retry and whatever its NumP, releases the
  blocks before its SeqNum.
- A block read in flight when an ACK with Retry arrives can still be sent,
  and the host drops it by its sequence number. Flushing the read pipeline
  is allowed but not required.
