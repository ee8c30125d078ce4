=========================
Titlis-LAC specification
=========================

Titlis-LAC is the capture and streaming block of a USB 3 logic analyzer chip
in IHP SG13G2. It takes 16 probe channels, two samples per 137.5 MHz sample
cycle, decimates and triggers on them, packs the kept samples into
1,024-byte blocks and holds the blocks in an 8 KB ring of eight two-port
SRAMs. The link side reads the ring on the PHY's 125 MHz clock and streams
each block to the host as one USB 3 Bulk-IN data packet over a 32-bit PIPE.
Configuration arrives on a Bulk-OUT endpoint, and endpoint 0 traffic passes
to the chip's controller over a valid/ready port.

The block is one flat level, ``titlis_lac``, with eight
``RM_IHPSG13_2P_256x32_c2_bm_bist`` macros. The parameter
``TRIGGER_STAGES`` sets the number of trigger stages, 2 to 6. It is the
only parameter that moves the size, and the throughput does not depend on
it. The block was estimated at about 31,000 cells with four stages. The
trial synthesis counted 16,911 cells at four stages and 18,168 at six, so
we build six stages, the count nearest the estimate.

What the block shows at its ports, its registers and its packet formats is
specified in *Titlis-LAC interface*. The chip-level view is in *Titlis-LAC
integration notes*. Physical figures marked "plan" come from the floorplan
plan and are replaced by layout figures as runs produce them.

Data flow and units
===================

Samples enter at the south edge and pass through ``sample_in`` and
``packer`` into the SRAMs. The trigger watches the raw port word beside
them. Blocks leave the SRAMs through ``ring_read``, ``bulk_in`` and
``pipe_tx`` at the north edge. The floorplan follows the same order.

.. list-table::
   :header-rows: 1
   :widths: 16 9 20 55

   * - Unit
     - Domain
     - Region
     - Job
   * - ``sample_in``
     - sample
     - south band
     - Port registers, decimation by any ratio up to 2^24, regrouping of
       kept samples into pairs
   * - ``trigger``
     - sample
     - south band, east end
     - ``TRIGGER_STAGES`` stages of level and edge match on the raw port
       word, occurrence counts, sequencer, ``trig_out``
   * - ``packer``
     - sample
     - south band
     - Channel select (16, 12, 8, 4, 2 or 1), gearbox into 32-bit words,
       block header words
   * - ``capture_ctrl``
     - sample
     - south band
     - Capture states, pre-trigger window and start record, stop padding,
       overrun, 48-bit time stamp, sample-domain configuration registers
   * - ``ring_write``
     - sample
     - middle channel
     - Write bus register, per-SRAM write enables, write block pointer,
       release pointer synchronizer
   * - ``ring_sram`` (x8)
     - both
     - SRAM rows
     - SRAM wrapper: port A writes on ``sample_clk``, port B reads on
       ``pipe_clk``, BIST and unused pins tied, read-data register
   * - ``ring_read``
     - link
     - middle channel
     - Eight-way AND-OR read mux and its output register, write pointer
       synchronizer, start record receiver, ready-block count
   * - ``pipe_rx``
     - link
     - north band
     - PIPE input registers, SKP removal and realignment, descrambler,
       framing and link command decode
   * - ``link_layer``
     - link
     - north band
     - Header sequence numbers, credits, four-entry header retry buffer,
       LGOOD, LBAD, LRTY, link timers, Recovery request
   * - ``crc`` units
     - link
     - north band
     - CRC-5, CRC-16 and CRC-32, each for transmit and receive
   * - ``bulk_in``
     - link
     - north band
     - Bulk-IN endpoint with bursts of four, data sequence numbers, retry
       from the ring, ring release on ACK, status packet
   * - ``bulk_out``
     - link
     - north band
     - Bulk-OUT endpoint, buffer of eight register writes applied after a
       good CRC-32, DPP wait
   * - ``ep0_bridge``
     - link
     - north band, east end
     - Endpoint 0 traffic to and from the controller port, port registers
       and skid word, SETUP buffer, 16-word IN buffer, DPP wait, device
       address
   * - ``tx_arbiter``
     - link
     - north band
     - Fixed-priority choice of the next header among ``bulk_out``,
       ``ep0_bridge`` and ``bulk_in``
   * - ``pipe_tx``
     - link
     - north band
     - Framing, CRC insertion, scrambler, SKP insertion, PIPE output
       registers
   * - ``cfg_sync``, ``status_sync``
     - both
     - middle channel
     - Configuration writes from link to sample, status record from sample
       to link

Pipelines
=========

Trigger loop
------------

The trigger matches the raw port word at every decimation ratio, so its
latency does not depend on the ratio and a pulse between kept samples can
still fire it. For every stage and for each of the two samples of a word
the level and edge terms are computed in parallel and registered as a
match bit. The sequencer's one-cycle loop is then only the stage index, a
mux of registered match bits and a down-counting occurrence counter with a
registered last-occurrence flag.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge after capture
     - Register
   * - 0
     - ``sample_in`` port register (``sample_valid``, ``sample_data``)
   * - 1
     - Level and edge terms of every stage for both samples, with the
       previous sample held for the edge terms
   * - 2
     - Match bit of every stage for each sample
   * - 3
     - Sequencer state (stage index, remaining count, last-occurrence
       flag) and fire flag
   * - 4
     - ``trig_out`` output register

The requirement is at most six sample cycles from the port to
``trig_out``. We use four and keep two for timing repair.

Within one cycle the sequencer processes sample 0 and then sample 1. A
match of the current stage takes one occurrence off its count. On the last
occurrence the stage advances, and sample 1 is then judged against the next
stage with that stage's full count. The next stage's match bit and its
"count is zero" flag are selected ahead of the loop, so processing two
samples adds one mux level and no adder. Leaving the last active stage
fires the trigger, and the sample that did it is the trigger sample.

SRAM read path
--------------

The SRAM read is the tightest path in the block. The slow Liberty of the
macro gives 5.25 to 5.5 ns from ``B_CLK`` to ``B_DOUT`` with a 64 fF output
limit. Each SRAM's read data is therefore captured by its own 32-bit
register at its pin face in the cycle of the read, and the eight-way mux
takes the next cycle. ``bulk_in`` drives the request from its own flops
straight to the port B pins and prefetches to cover the three-cycle
latency.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Link cycle
     - Work
     - Register at the end of the cycle
   * - 0
     - ``bulk_in`` requests a word (``ring_rd_en``, ``ring_rd_slot``,
       ``ring_rd_word``), which reaches the port B pins through the centre
       gap and the hold buffers
     - SRAM input latch at ``B_CLK``
   * - 1
     - SRAM access
     - Read-data register at the pin face
   * - 2
     - Two AND-OR mux halves meet at the channel centre
     - ``ring_read`` output register
   * - 3
     - ``ring_rd_valid`` and ``ring_rd_data`` are presented to ``bulk_in``
     - ``bulk_in`` prefetch FIFO

The plan review found about 1.6 ns of slack in cycle 1 at the slow corner.
SRAM inputs need up to 1.03 ns of hold at slow and 0.40 ns at fast, so the
address, data and enable pins carry hold buffers, paid for by the setup
slack of the write path. Because the hold requirement grows with clock slew
(1.16 ns at 0.35 ns of slew), the clock slew at every SRAM clock pin is held
to 0.2 ns and measured at every corner.

SRAM write path
---------------

At 16 channels and ratio 1 the packer delivers a data word in every sample
cycle, and every block also needs its four header words. The ring
therefore has two registered write buses. Bus 0 feeds the even SRAMs and
bus 1 the odd ones. Consecutive blocks sit in consecutive slots, so a
block's header words and the next block's data words use different buses
and are written in the same cycle. Each bus register drives the address
and data pins of its four SRAMs, and the write enables are registered per
SRAM.

- Header words 0 and 1 are written in the cycle in which the block opens
  and in the cycle after it, before its first data word can reach the
  SRAM.
- Words 2 and 3 are written in any later cycle in which no data word goes
  to the same bus. At full rate that is in the first cycles of the next
  block, or right after the last data word at the end of a capture.
- A block is complete when its data words and its four header words are
  all written. Only then does the write pointer step, so the link side
  never reads a header that is still being written. At full rate a block
  completes two cycles after its last data word.
- The trigger marker that sizes the pre-trigger window waits until the
  block before the trigger block is complete, at most three cycles.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 16 24 14 16 14

   * - Clock
     - Functional mode ``func``
     - Scan shift mode ``shift``
     - Setup uncertainty
     - Hold uncertainty
   * - ``sample_clk``
     - 7.272 ns (137.5 MHz)
     - 40 ns
     - 0.22 ns
     - 0.05 ns
   * - ``pipe_clk``
     - 8.000 ns (125 MHz, from the PHY)
     - 40 ns
     - 0.24 ns
     - 0.05 ns

The two functional clocks are asynchronous, and every path between them is
one of the crossings listed below. In ``shift`` both clock ports carry the
25 MHz tester clock. Each scan chain stays within one domain, so no chain
needs a lockup latch.

``sample_rst_n`` and ``pipe_rst_n`` are active low. Each is asserted
asynchronously and released through a two-flop reset synchronizer of its
own domain (``reset_sync``). While ``scan_mode`` is high every internal
reset is held inactive at the synchronizer output.

Partner-reset indication
------------------------

Each domain also needs to know that the other domain is or was in reset.
The other domain's reset pin sets a capture flop asynchronously, so that a
short pulse is never missed. The capture flop clears on the first edge
after the pin is released, and its output passes two flops of the
receiving domain before any logic reads it, in both directions. The
indication therefore changes only on the receiving clock and is safe to
use in running logic. On the link side this indication is
``sample_reset_seen``.

A reset clears the pointer and request toggles that its domain drives into
a crossing. The write pointer and the configuration request toggle
therefore pass two more flops in the receiving domain than the
partner-reset indication, and the start and status record toggles one
more. One is what the order needs: a cleared toggle still arrives no
earlier than the indication when the indication's capture flop takes the
reset one edge after the toggle's synchronizer takes the cleared value.
The receiving logic then knows of the reset before a cleared toggle could
look like a new request, and the link side freezes its copy of the write
pointer before a cleared pointer can arrive. While the indication is high
the receiving side copies the cleared toggles into its own acknowledges
and ignores them. A record whose toggle the link side's synchronizer has
taken at two edges before it takes the reset arrives before the
indication and is taken.

After a sample reset the sample side ignores its acknowledge synchronizers
until it sees ``all_acked`` high, because until then they may still carry
the link side's old toggles. ``all_acked`` is low while a capture is open
on the link side or the link side still sees the sample reset, so no ARM
is accepted before the link side is ready for the next start record.

The link side returns the acknowledge of a capture's final status record
only when the host has acknowledged the status packet. The sample side
refuses an ARM until that acknowledge has arrived, so a new capture can
never start while the link side still serves the previous one.

Reset of the sample domain alone
--------------------------------

A reset of the sample domain ends the capture. The link side sees the
indication two link cycles later and then:

- freezes its copy of the write pointer until it closes the capture,
- sends every block whose pointer step crossed before the freeze, retries
  included, from the SRAMs, where those blocks stay intact,
- sends a status packet with end reason RESET.

As after any capture, an ARM is refused until every block sent and the
status packet have been acknowledged. The refused write is dropped and
reported with ARM_REFUSED. The configuration registers return to their
reset values because they are in the sample domain.

The status record of such a capture is completed on the link side,
because the sample side has lost it. The link side takes the last record
it received (sent at the ARM, at the trigger and, in the ECO revision, at
the first dropped block), sets end reason RESET,
and adds the block count and first time stamp that it keeps itself. So
TRIGGERED and the trigger time stamp are as last received, and the valid
samples are 0. A sample reset before the trigger ends the capture the same
way with TRIGGERED clear, because every capture that the link side knows
of, whatever ends it, closes with a status packet.

The link side knows of a capture from the status record sent at its ARM.
That record leaves one sample cycle after the edge that ends the cycle in
which the ARM acts, a cycle sooner than other updates, and crosses as
derived for the OVERRUN update in section Status update after the first
drop. Measured from that edge, a sample reset that falls 40 ns or more
later always finds the record taken and ends the capture with a status
packet. One that falls within 5 ns clears the record before it leaves: the
ARM then leaves no trace, and no status packet is sent. In between the
outcome depends on the phase of ``pipe_clk`` and on whether a synchronizer
goes metastable. Without metastability the record is taken whenever the
reset falls 24 ns or more after the edge, so always once ``trig_out`` has
risen, which is four sample cycles (29 ns) after the edge at the earliest.

Reset of the link domain alone
------------------------------

A reset of the link domain also ends the capture. The sample side stops
writing, records end reason RESET and returns to IDLE. Its status record
waits and is sent as the status packet once the link is up again, with a
block count of 0 because the link side's count was reset. A capture that
the sample side has ended, and whose status packet the host has not
acknowledged, is reported after the link reset with end reason RESET and a
block count of 0, and no ARM is taken before the host acknowledges it. The
link side starts from an empty ring, with its sequence numbers, credits
and device address at their reset values, and the PHY wrapper retrains the
link. The sample-domain configuration registers keep their values. When
both resets are asserted together the block returns to its power-on state.

No port accepts a transfer while the logic behind it is in reset, the two
release cycles of the synchronizer included. The values driven during that
time are given in *Titlis-LAC interface*, section Resets.

Minimum reset length
--------------------

Each reset pin must be held low for at least 32 ns, four cycles of the
slower clock (``pipe_clk``). We count in cycles of the receiving domain and
round up to the slower clock, so the figure holds in both directions.

- The pointer and toggles that the reset clears reach the receiving logic
  through four flops, two of synchronizer and two of delay, so they arrive
  four cycles after the pin falls; the start and status record toggles
  pass one delay flop and arrive a cycle earlier.
- The partner indication rises two cycles after the pin falls. The capture
  flop clears at the first edge after the pin rises, and the indication
  falls two cycles later, so a pin held low for ``L`` cycles keeps the
  indication high until about ``L + 2`` cycles after its fall.
- The cleared values must arrive while the indication is still high, so
  that they are taken as the reset's and not as new requests. That needs
  ``L + 2 > 4``, so ``L`` of 3 cycles would do, and the 4 cycles that we
  require leave one cycle of margin.
- While the indication is high, the receiving side also clears its own
  half of each handshake (the configuration request toggle, for one)
  before the reset domain leaves reset and samples it.

The domain's own logic is cleared at the asynchronous assertion and needs
no length. It leaves reset two of its own cycles after the pin rises. The
testbench asserts each reset for exactly this minimum length as well as
longer.

Crossings
=========

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Signal
     - From, to
     - Scheme
   * - Write block pointer, 4-bit Gray
     - sample to link
     - Two-flop synchronizer and two delay flops
   * - Release pointer, 4-bit Gray
     - link to sample
     - Two-flop synchronizer
   * - Configuration write (address and data held) and its request toggle
     - link to sample
     - Toggle through a two-flop synchronizer and two delay flops, data
       qualified by it
   * - Configuration acknowledge toggle
     - sample to link
     - Two-flop synchronizer
   * - Start record (start slot, kept blocks) and its toggle
     - sample to link
     - Toggle through a two-flop synchronizer and one delay flop, record
       qualified by it
   * - Start record acknowledge toggle
     - link to sample
     - Two-flop synchronizer
   * - Status record and its update toggle
     - sample to link
     - Toggle through a two-flop synchronizer and one delay flop, record
       qualified by it and held until acknowledged
   * - Status record acknowledge toggle (for a final record, after the
       host's ACK of the status packet)
     - link to sample
     - Two-flop synchronizer
   * - ``all_acked`` (no capture open on the link side, every block
       acknowledged, no sample reset seen)
     - link to sample
     - Two-flop synchronizer of a level
   * - Reset pins
     - each pin to its own domain
     - Reset synchronizer, asynchronous assertion, two-flop release
   * - Partner-reset indication
     - each pin to the other domain
     - Capture flop set by the pin, then two flops of the receiving domain
   * - Ring data
     - SRAM port A to port B
     - Ordered by the pointers. A block is read only after its pointer
       step has crossed.

Every pointer moves by one Gray code per source clock at most. Every record
qualified by a toggle is held by its source until the acknowledge toggle
comes back, so a record can never change while it is being captured.
Changes to the status record that arrive while an update is in flight are
merged and sent as one new update after the acknowledge.

Capture
=======

Sampling and time stamps
------------------------

A raw sample cycle is a ``sample_clk`` cycle with ``sample_valid`` high at
the port register. Its word carries sample 0 in bits 15:0 and the later
sample 1 in bits 31:16, and bit ``c`` of a sample is channel ``c``.

The time stamp is a 48-bit count of ``sample_clk`` cycles, valid or not.
It is cleared when an ARM takes effect, so the first cycle of a capture has
the count 0. A sample's time stamp is the count of the cycle in which its
word was in the port register, so both samples of a word share one. At 137.5 MHz the count wraps after 23.7 days.

Decimation by a ratio R keeps raw samples 0, R, 2R and so on, counted over
valid samples only from the first valid word after arming. Sample 0 of
that word is number 0 and its sample 1 is number 1. The trigger does not
use decimation.

Capture states
--------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - State
     - Meaning
   * - IDLE
     - Samples are ignored, ``trig_out`` is low, configuration writes are
       applied. An ARM is accepted only once the host has acknowledged
       every block and the status packet of the previous capture and both
       domains are out of reset. The cases are listed in *Titlis-LAC
       interface*, section Requests that meet.
   * - ARMED
     - Kept samples are packed into blocks that reuse the ring locally
       while the trigger looks for its sequence. The ring pointers do not
       move.
   * - RUNNING
     - The trigger has fired. Blocks go to the link side and are released
       only by the host's acknowledgment.
   * - ENDING
     - The last block is completed or padded and its pointer step is
       sent. The state then returns to IDLE and hands the status record to
       the link side.

A capture ends by STOP, by reaching its length, by a reset or, in the
base revision only, by an overrun.

Block format
------------

A block is 256 words in one SRAM. Four header words are followed by 252
data words.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Word
     - Content
   * - 0
     - Bits 31:24 spare byte, bits 23:0 time stamp bits 23:0 of the
       block's first kept sample. The spare byte is zero in the base
       revision and holds the lost-block count in the ECO revision.
   * - 1
     - Bits 31:24 zero, bits 23:0 time stamp bits 47:24
   * - 2, 3
     - Zero (reserved)
   * - 4 to 255
     - Data words 0 to 251

With ``C`` channels, kept sample ``k`` of a block occupies bits
``k*C + C-1`` down to ``k*C`` of the block's data stream. Data word ``j``
holds stream bits ``32*j + 31`` down to ``32*j``. The channels used are the
low ones, 0 to ``C-1``.

The 252 data words hold 8,064 bits. Since 8,064 = 168 x 48 and 48 is a
multiple of every channel count, every block holds a whole number of
samples and no sample straddles two blocks. At 12 channels a sample may
straddle two data words, which the gearbox handles.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Channels
     - Samples a block
     - Data words a sample cycle at ratio 1
     - Block fill time at ratio 1
   * - 16
     - 504
     - 1
     - 252 cycles, 1.83 us
   * - 12
     - 672
     - 0.75
     - 336 cycles, 2.44 us
   * - 8
     - 1,008
     - 0.5
     - 504 cycles, 3.67 us
   * - 4
     - 2,016
     - 0.25
     - 1,008 cycles, 7.33 us
   * - 2
     - 4,032
     - 0.125
     - 2,016 cycles, 14.7 us
   * - 1
     - 8,064
     - 0.0625
     - 4,032 cycles, 29.3 us

Each header carries the full 48-bit time stamp. The host therefore places
every block exactly, after a gap in ``sample_valid``, a long loss of blocks
or any decimation ratio, without extending a short count.

Pre-trigger window
------------------

The window ``W`` is given in whole blocks, 0 to 4. Both ring pointers start
every capture equal and count the capture's blocks from there. The link
side ignores the write pointer while no capture is open. The link side reads the blocks from a start
slot on, one SRAM after the other, modulo 8. Before the trigger the write
side reuses the ring on its own and the pointers do not move. The trigger
block is the block being filled when the trigger sample arrives, whether
or not that sample is kept. It is the block that holds the first kept
sample at or after sample 0 of the trigger word.

At the trigger the write side keeps the last ``min(W, n)`` completed blocks
before the trigger block, where ``n`` is the number of blocks that this
capture has completed, plus the trigger block. It sends the start slot and
the number of kept blocks to the link side as the start record. Its write
pointer takes its first step only after the link side has acknowledged the
record, so the link side never sees a pointer jump.

Length and STOP
---------------

With LENGTH ``L`` above zero the capture ends when block ``L``, counted
from the trigger block as block 1, has taken its last pair. With ``L`` at
zero it runs until STOP. The last block of a capture that ends by LENGTH
is full, and the status packet gives a full block's count of samples for
it.

The trigger sample can be the last kept sample of its block, so that the
next block opens in the cycle in which the trigger fires. The packer
sends its trigger marker to ``ring_write`` from the select register, so
the marker never arrives after the trigger block's last data word and the
block is counted as the trigger block, not as a pre-trigger block. With
LENGTH 1 the capture flags the end at the trigger, and the packer does not
keep the block that opens in that cycle.

STOP ends the capture at the end of the current block. The rest of that
block is filled with zero words at once, without waiting for samples,
because the front end may have stopped asserting ``sample_valid`` or may be
sampling so slowly that a block would take minutes. The status packet gives
the number of valid samples in the last block. Kept samples enter blocks
in pairs, so the number is even. If the current block holds no sample at
the STOP, the previous block is the last one and the number is that of a
full block, 8,064 divided by the channel count. A STOP before the trigger
block holds a pair sends the kept blocks alone, and status word 6 gives a
full block's count even when no block is sent. A STOP before the trigger
ends the capture with no block sent.

Overrun
-------

The write side reserves an SRAM for a block when the block opens, which is
the cycle in which the block's first kept pair enters the packer
(``block_open``). The block is kept only if ``ring_room`` is high in that
cycle. ``ring_room`` is registered from the pointers of the cycle before
and is low while all eight SRAMs hold blocks that are written or being
written and not yet released. A kept block is written to its end, so a
block is either written whole or not at all. An overrun is the opening of a
block while ``ring_room`` is low.

Until the trigger marker reaches ``ring_write`` the ring is reused locally
and ``ring_room`` is held high. No block can overrun before the trigger,
and the kept blocks and the trigger block are never dropped.

In the base revision an overrun ends the capture. Every completed block is
still sent, the samples of the block that found no free SRAM are
discarded, the sticky OVERRUN flag is set and the end reason is OVERRUN.

Sixteen channels at ratio 1 give 4,400 Mb/s, which is more than the link's
raw 4,000 Mb/s. That setting overruns by design once the ring has filled,
and a capture that fits in the ring completes normally. The write side
takes one data word in every sample cycle together with the header words
(see SRAM write path). Ratio 2 or higher, or 12 channels or fewer, streams
without overrun.

Overrun in the ECO revision
---------------------------

In the ECO revision an overrun drops the block and the capture goes on.

- A dropped block writes no word, takes no SRAM slot and makes no pointer
  step. The packer, the word counter and the block framing run through it
  as through a kept block, with its words marked not kept.
- Every block that opens while ``ring_room`` is still low is dropped as
  well. The first block that opens with ``ring_room`` high is written in
  the slot after the last written block, so the link side still finds the
  capture's blocks in consecutive slots.
- The lost-block count is the number of blocks dropped since the last
  written block of the capture, saturating at 255. Header word 0 bits
  31:24 of every written block carry the count as it stood when the block
  opened, and the count is cleared in that cycle. It is also cleared at
  every capture start and by the sample reset, so the kept blocks, the
  trigger block and every block written right after another carry 0.
- With ``K`` kept blocks, the ring holds ``K + 1`` blocks once the trigger
  block is written, and the first block that can be dropped is block
  ``9 - K``, counting the trigger block as block 1. Which block is dropped
  first depends on when the host's releases cross to the sample domain.
- The header of the first block after a gap carries the time stamp of its
  own first kept sample (word 0 bits 23:0 and word 1 bits 23:0, time stamp
  bits 23:0 and 47:24), like any header. The host places it by that 48-bit
  time stamp, as it places every block. With ``sample_valid`` held high, a
  ratio ``R`` and ``S`` samples a block, a block spans ``S x R / 2`` sample
  cycles, and a block written after ``n`` dropped blocks is stamped
  ``(n + 1) x S x R / 2`` cycles after the last written block. A spare byte
  of 255 means 255 or more, and the host then takes the exact count from
  the time stamps.
- LENGTH counts block openings, kept or dropped, so LENGTH is sample time
  in both revisions. A dropped block ``L`` ends the capture when it has
  taken its last pair, as a kept one does. From the trigger block on, the
  host receives LENGTH blocks less the dropped ones. A dropped block that
  is followed by a written block is reported in that block's spare byte.
  With ``K`` blocks sent ahead of the trigger block (``min(W, n)`` under
  Pre-trigger window), the number of blocks dropped after the last written
  block is LENGTH + ``K`` less status word 1, less the sum of the spare
  bytes. It is exact while no spare byte has saturated. The status packet
  does not carry ``K``, so a host that cannot rule out a trigger within
  the capture's first ``W`` blocks finds the trigger block from the time
  stamps.
- A capture ends only by STOP, by LENGTH or by a reset. The sticky OVERRUN
  flag is set at the first dropped block, and the sample side sends a
  status record update at that block, so the flag reaches the link side
  before a later reset of the sample domain (see Status update after the
  first drop).

The status packet fields and the outcome of STOP, LENGTH and each reset
while blocks are dropped are given in *Titlis-LAC interface*, sections
Status packet and Requests that meet.

Status packet
-------------

Every capture ends with one short status packet on Bulk-IN. It carries the
end reason, the sticky flags, the 48-bit time stamps of the trigger and of
the first block, the block count and the number of valid samples in the
last block. ``bulk_in`` sends it only after every block of the capture has
been sent and acknowledged, so it is always the last Bulk-IN packet of a
capture. Its fields are listed in *Titlis-LAC interface*.

The sample side supplies the end reason, the flags, the trigger time stamp
and the valid samples. The link side supplies the block count, which it
counts from the write-pointer steps, and the first block's time stamp,
which it takes from that block's header words as it sends them.

Ring and throughput budget
==========================

The sustained workload streams 12 channels at 275 MS/s, two samples in
each of the 137.5 M sample cycles a second.

- Input: 12 x 275 MS/s = 3,300 Mb/s. A sample cycle brings 24 bits, which
  is 0.75 data words, or 103.1 M words/s.
- Block fill: 252 data words / 0.75 = 336 sample cycles = 2.44 us.
- Packet on the link: DPH 5 words, DPP 259 words (start, 256 payload
  words, CRC-32, end), LGOOD and LCRD for the host's ACK 4 words, and a
  SKP share of 1.5 words (one SKP word of four symbols per 177 words),
  about 270 words. At 8 ns a word that is 2.16 us.
- Margin: the link sends a block in 2.16 us while one fills in 2.44 us.
  It carries 8,064 sample bits in 2.16 us, 3,733 Mb/s, 13% above the input
  rate.

With acknowledgments within 1 us the ring holds at most about four blocks
(one filling, one waiting, one being sent and one awaiting its ACK). The
other four absorb a host stall of 4 x 2.44 us = 9.8 us at full rate.

A pre-trigger window takes ring space from the same budget. We take the
worst case, the trigger at a block end, so that right after the trigger
the ring holds the ``W`` kept blocks, the complete trigger block and a new
block being filled. The writer first needs a released SRAM for block
``8 - W`` after the trigger, which it starts ``(7 - W) x 2.44 us`` after the
trigger. The first release reaches the writer after the block's answer
to the host's first request (0.24 us from the request's arrival to the
start of its first DPH), one packet time, one ACK delay and the way of the
host's ACK through the link side and the crossing to the writer (0.16 us),
so the request must arrive within
``(7 - W) x 2.44 - 0.24 - 2.16 - 1.0 - 0.16`` us of the trigger. The backlog of ``W``
blocks drains at the 13% margin, one block every 18.6 us, and during that
time the stall budget rises back to 9.8 us.

.. list-table::
   :header-rows: 1
   :widths: 15 25 30 30

   * - Window ``W``
     - Blocks held right after the trigger
     - Host's first request due within
     - Back to the steady 9.8 us after
   * - 0
     - 2
     - 13.5 us
     - at once
   * - 1
     - 3
     - 11.0 us
     - 18.6 us
   * - 2
     - 4
     - 8.6 us
     - 37 us
   * - 3
     - 5
     - 6.2 us
     - 56 us
   * - 4
     - 6
     - 3.7 us
     - 74 us

The workload run uses a window of four with the trigger at a block end,
the worst case for the ring, and requires no overrun.

Floorplan
=========

The plan's figures are derived first, then the figures of the committed
floorplan.

Outline
-------

Utilization is the standard-cell area (no fill, tap or decap) plus the
SRAM area, over the core area, on the routed layout. One SRAM is
702.83 x 136.97 um = 96,267 um2, so the eight take 770,133 um2. With about
550,000 um2 of placed cells at 52%, the core area is
(550,000 + 770,133) / 0.52 = 2.539 mm2. At 3.5:1 that gives a core of
about 2,980 x 852 um.

The SRAM rows need 4 x 702.83 + 2 x 5 + 80 = 2,901 um: four macros, two
5 um spacings and the 80 um centre gap. With about 20 um at each row end
the core must be at least 2,940 um wide. The aspect ratio may move within
5% of 3.5:1 if the rows need it, and the size is never padded to fit them.

The floorplan script sizes the core from the synthesized netlist, adding
the scan flops' extra area and 18% for clock trees and timing repair. At
six trigger stages synthesis gives 400,131 um2 of cells and scan adds
71,901 um2, so the core must hold (400,131 + 71,901) x 1.18 + 770,133 =
1,327,131 um2 at 52%, which is 2.55 mm2. At 3.5:1 the core is
2,988.96 x 854.28 um, wide enough for the SRAM rows with the 120 um centre
gaps below. The routed layout holds 544,090 um2 of cells, 51.5% with the
SRAMs (sign-off run 6 of *Clock trees, routing and the first sign-off*).
The outline was frozen at RTL freeze. The floorplan keeps it and stops if
a netlist sizes the core more than 1% away from it. With the flow's data
slew limit the signed-off layout holds 567,553 um2 of cells, 52.4% with
the SRAMs (run record *Closure from a clean checkout*).

The first timing repair gives every constant input its own tie cell, about
250 for each SRAM's bit masks, test-port inputs and delay selects. Along
each SRAM's pin edge, up to eight pins of the same constant within 40 um
then share the first pin's tie cell (``flow/sram_ties.tcl``); the kept tie
cells are ``dont_touch``. In release 1.5 this keeps 336 of 2,032 tie
cells, and the base holds 51.5% placed and 52.8% routed (578,394 um2 of
cells, run record *Release 1.5*). The derivative keeps a tie cell for each
pin.

Regions
-------

.. code-block:: text

    north edge: PIPE pins
   +-------------------------------------------------------------+
   | north band: pipe_rx, link_layer, crc, bulk_in, bulk_out,    |  ctrl_*
   |   tx_arbiter, pipe_tx                        ep0_bridge     |  (east)
   +-----------------------------+ gap +-------------------------+
   | SRAM 4 (R0)    | SRAM 5     |     | SRAM 6     | SRAM 7     |
   +-------------------------------------------------------------+
   | middle channel: ring_write, ring_read, read registers,      |
   |   read mux, write bus, cfg_sync, status_sync                |
   +-------------------------------------------------------------+
   | SRAM 0 (MX)    | SRAM 1     |     | SRAM 2     | SRAM 3     |
   +-----------------------------+ gap +-------------------------+
   | south band: sample_in, packer, capture_ctrl       trigger   |  trig_out
   +-------------------------------------------------------------+  (east)
    south edge: sample pins

- Two rows of four unrotated SRAMs face the middle channel with their pin
  edges. The lower row is mirrored (MX), so both pin faces look into the
  channel.
- Of the core height the two rows take 2 x 136.97 = 274 um. The middle
  channel gets the two 10 um pin-edge halos plus the area of its logic at
  50% density over the core width, and at least 12 cell rows (45 um). The
  rest is shared between the south and north bands in proportion to their
  logic. The rows stand at y 162.54 um (MX) and 412.02 um (R0), with
  112.51 um of middle channel between their pin edges.
- The read mux is split into two AND-OR halves that meet at the channel
  centre, so no channel segment carries more than 64 read-data wires.
- The write logic beside the macros is kept at about 50% local density and
  filled with plain fill cells only, so that the ECO's cells fit there
  without moving a macro.

Macro spacing
-------------

Neighbouring SRAMs are never abutted. The kit's GDS has Metal3 wordlines
and NWell on both side edges of the macro, so abutted macros short. We keep
at least 5 um between macros in a row, to be confirmed as DRC-clean on the
merged GDS. Each macro has a 2.5 um halo on its side edges, which gives the
5 um, and a 10 um halo on its pin edge, where the GDS reaches 0.225 um past
the LEF outline and the read and write registers need room for pin access.

Centre gaps
-----------

The SRAMs block Metal1 to Metal4, and Metal5 runs horizontally, so no
north-south route can cross a macro. Every such route (write bus,
configuration and status handshakes, read data to ``bulk_in``, clock
trunks) passes through the gap in the middle of each row or round its
ends.

- Each centre gap is 120 um wide. It holds 250 Metal2 and 250 Metal4
  tracks at the 0.48 um vertical pitch, less the halos beside the macros
  and the share that global routing holds back. The 5 um slots between
  neighbouring macros carry no signal wire on Metal2 to Metal4.
- Every cell is held to its band through global placement: the link units
  north of the upper row, the sample units south of the lower row, and
  ``ring_write``, ``ring_read`` and the SRAM wrappers in the channel.
  ``cfg_sync`` and ``status_sync`` stand in columns over the centre gaps.
- Counted on the placed layout, 218 nets cross the lower row and 293 the
  upper row, against 546 vertical tracks that pass each row. The largest
  groups are the 72-bit status record, which crosses both rows, and the
  109 nets from ``ring_read`` to ``bulk_in``. Global routing then has no
  overflow.
- The mouths of the centre gaps, where every north-south route turns into
  the gap beside the cells placed there, are the layout's tightest areas at
  global routing. Soft blockages 30 um deep, reaching 30 um past each gap's
  sides, stand north of the upper row, south of the lower row and on both
  sides of the middle channel; they hold through global placement, and
  legalization and repair may still place cells in them.

Layers and power grid
---------------------

- Signals are routed on Metal1 to Metal5. TopMetal2 belongs to the chip
  and holds nothing of the block.
- The grid is Metal5 horizontal straps (1.8 um wide, 75.6 um pitch, set
  midway between two cell rails) and TopMetal1 vertical straps (4 um wide,
  91.2 um pitch). The cell rails on Metal1 connect to the TopMetal1 straps
  through via stacks where they cross. At 4 um the TopMetal1 straps stay
  below the width at which the kit's wide-metal spacing applies.
- Each SRAM gets Metal5 straps, 2 um wide, across its Metal4 supply pins:
  closely over the VDD! strip near the pin edge and sparsely over the
  array strip, so that tracks remain over the macros for east-west routes.
  ``VDDARRAY!`` joins VDD.
- The block's supply pins are its TopMetal1 straps. The chip feeds them
  from its TopMetal2 straps where they cross, and these crossings are the
  sources for the block's static IR-drop analysis. The limit is 3% per
  rail, shared between the block and the chip as the integration notes
  state.
- Rows are cut 2.5 um round each SRAM, and the pieces left beside the row
  ends (21.6 um) are dropped. Their rails could reach the grid only
  through short TopMetal1 pieces, and the clock buffers that release 1.1
  placed there raised the static drop from 0.050% to 0.180% (run record
  *Static IR drop*). The 114 um rows of the centre gaps stay.

Clock structure
---------------

Both clock trees are built by the flow's own script from the floorplan,
and the tree builder only keeps them. Every register of a clock sits
behind the same seven cells, so that the trees are balanced by
construction and tuned only by size.

.. list-table::
   :header-rows: 1
   :widths: 16 40 22

   * - Level
     - What it drives
     - Cell
   * - Root
     - The band roots, from beside the clock pin (``sample_clk`` enters
       the south edge at x 1,373.28 um, ``pipe_clk`` the north edge at
       x 1,504.80 um).
     - ``buf_16``
   * - Trunk 3
     - One band root for each band: the south band, the middle channel
       and the north band, split by lines through the middle of each
       SRAM row. A band with fewer than eight gates and taps joins the
       middle channel's trunk.
     - ``buf_16``
   * - Trunk 2, trunk 1
     - The long axis of the band is cut into eight slices of 373.6 um.
       Trunk 2 joins four slices and trunk 1 two, each with at most
       eight loads.
     - ``buf_8``
   * - Gate or tap
     - A clock gate drives one part of its registers, at most 64 within
       150 um. A tap drives up to eight free branches of one slice.
     - ``slgcp_1``, ``buf_8``
   * - Branch
     - Up to eight leaves.
     - ``buf_4``
   * - Leaf
     - Up to eight registers or SRAM clock pins within 150 um.
     - ``buf_2``

- The registers behind a clock gate are grouped by slice and cut into
  parts of at most 64 within 150 um. A part of fewer than eight registers
  joins a larger part of the same gate if both then lie within 250 um.
  The gate keeps the largest part, and every other part gets a copy of the
  gate with the same clock, enable and test enable. Each gate stands at
  the centre of its part and drives one branch buffer beside it, so a
  closed gate stops its whole branch and no gated branch is wider than
  the free branches beside it. A gate takes the place that a tap holds on
  a free path, and both add about 0.2 ns at the slow corner.
- SRAM clock pins sit on leaves of their own, apart from the registers.
- The gate copies exist only in the layout. Sign-off's equivalence check
  compares them as they stand. The project's own equivalence jobs fold
  each copy back into its gate first, after checking that it takes the
  gate's enable, test enable and clock through buffers and inverters
  alone, because their checker pairs the latch of each gate with one of
  the reference.
- Free registers of ``sample_clk`` in the middle channel sit on leaves of
  four with a ``buf_4``, so that the ECO's new flops beside the
  ``ring_write`` pointers find leaves of drive strength 4 with room under
  the fanout limit of eight (ECO revision, Clock leaf and scan chain).
- The tree aims at 0.15 ns of slew at the slow corner. The flops' clock
  pin energy changes by under 3% between 0.08 and 0.33 ns of slew in the
  kit's Liberty, so small leaf drivers cost no flop power.
- After the structure is built, each trunk buffer, tap, branch buffer and
  leaf takes the size that brings its registers nearest the middle
  arrival of its clock at the slow corner, with placement estimates.
  After routing, the timing ECO does the same for branch buffers and
  leaves with extracted wires, against the arrival that seven tenths of
  the clock's cells reach, so that more cells shrink than grow. The ECO
  leaves stay at ``buf_4`` or larger. Leaves may become a delay cell
  (``dlygate4sd1_1``) where a branch is far ahead. The balance looks at
  the slow corner alone, so hold at the fast corner is read again on the
  rerouted wires and the stage stops on a miss.

Final DEF
---------

Sign-off reads each revision's final DEF. The final stage reads that DEF
back and extracts it with the kit's rules, as sign-off does, and lists
every net whose resistor network leaves a pin apart from the rest of the
net. The router writes a net's wiring as single segments and vias, and a
branch that meets the paths before it only at its end comes back
unjoined: one spare tie net of release 1.5's released base read back with
one of its seven loads apart, which sign-off's parasitics check failed.
Each such net's paths are put in an order in which every path starts on
the wiring before it, with the same shapes, and the DEF is read back
again; the stage fails if a pin is still apart (``scripts/spef_open.py``,
``scripts/def_order_paths.py``, ``make readback-cases``).

Power
=====

On the workload (12 channels streamed at 3.3 Gb/s, endpoint 0 idle) the
block took 28.67 mW in release 1.1, by sign-off's power report. The
specification asks for at most 25.0 mW. The report put 13.89 mW in the
4,949 scan flops, 8.56 mW in the 2,657 cells of the clock trees and
5.24 mW in the rest of the logic. A flop on a free-running clock costs
about 2.7 uW at 125 MHz for its clock pin alone, whether its data moves
or not, and the 1,637 flops without a clock gate took 9.58 mW. The
endpoint-0 bridge, idle for the whole workload, took 1.84 mW.

We therefore do two things. The clock trees are built by our own script
with seven cells on every path (Clock structure), and registers that
hold in most cycles get clock gates in the RTL.

Clock gating
------------

Each new gate is a ``clock_gate`` wrapper with ``scan_en`` as its test
enable, so that shift opens every gate. Its enable is true in every cycle
in which a register behind it can change, so each register loads the
same value in every cycle as in release 1.1. The netlist of the changed
RTL is proved equal to release 1.1's RTL with clock gates read as
enables (``make release-equiv``), and the locked testbench passes
unchanged. An enable is built from registered state and decoded inputs,
so that it reaches the gate's latch well before the clock edge, which
arrives there 0.43 to 0.62 ns before the flops' at the slow corner (the
gate, the branch, the leaf and their wires). An enable must hold in every
state of its unit's registers, not only in the states that operation
reaches, because the check takes registers as free. An enable that relied
on a link-layer invariant (``link_active`` implying ``advertised``) came
out inconclusive until the states outside the invariant were added.

.. list-table::
   :header-rows: 1
   :widths: 14 18 34 34

   * - Unit
     - Gate
     - Registers
     - Enable
   * - ``ep0_bridge``
     - ``u_header_gate``
     - event flags, ``dph_seq``, ``dph_length``, ``tp_seq``,
       ``tp_count``, ``tp_direction`` (37)
     - a header arrives, or an event flag is set
   * - ``ep0_bridge``
     - ``u_receive_gate``
     - receive state, ``receive_seq``, ``setup_index``, ``out_seq``,
       ``dpp_wait``, ``setup_write_done_q`` (25)
     - a data packet header, a receive in progress, or a wait count not
       yet zero
   * - ``ep0_bridge``
     - ``u_port_gate``
     - port state, stage and skid registers, the controller port's
       receive outputs (118)
     - the port is busy, a SETUP waits or arrives, an OUT header, or words
       are held
   * - ``ep0_bridge``
     - ``u_command_gate``
     - command state, write and IN counters, ``device_address``, status
       flags, ``ctrl_tx_ready`` (41)
     - a command is held or open, a status flag is set, or
       ``ctrl_tx_ready`` is about to change
   * - ``ep0_bridge``
     - ``u_request_gate``
     - ACK, NRDY and ERDY requests, ``dp_seq``, IN state (28)
     - a receive, an endpoint 0 event, a command, a data send or a
       pending request
   * - ``ep0_bridge``
     - ``u_transmit_gate``
     - sender state, packet fields, ``read_index``, ``dpp_head`` (50)
     - the sender is busy, something is due, or a header field is not
       back at its idle value
   * - ``bulk_out``
     - ``u_header_gate``, ``u_receive_gate``, ``u_response_gate``
     - header fields (24), receive and drain state (32), responses (14)
     - a header arrives, a data packet header, a receive or drain in
       progress, a response due or busy, or a flag or count not yet clear
   * - ``bulk_in``
     - ``u_ack_gate``
     - ``ack_event``, ``ack_retry``, ``ack_seq``, ``ack_count`` (12)
     - a header arrives, or the ACK flag is set
   * - ``bulk_in``
     - ``u_status_gate``
     - ``status_word`` (32)
     - a status word is fetched
   * - ``bulk_in``
     - ``u_sequence_gate``
     - ``base_seq``, ``outstanding``, ``window`` and the flow-control
       flags (20)
     - an ACK, a header leaving, a flow-control flag, a release, or a
       block start that moves ``fetch_offset``
   * - ``bulk_in``
     - ``u_released_gate``
     - ``released_count``, ``released_carry`` (33)
     - a release, the carry, or the clear at the end of a status packet
   * - ``ring_read``
     - ``u_pointer_gate``
     - ``frozen``, ``ready_pointer``, step counters, ``write_pointer``,
       ``ring_base_slot``, ``capture_open`` (21)
     - a sample reset, a realign, a release, a start, the status taken,
       or a pointer step pending
   * - ``ring_read``
     - ``u_status_gate``
     - ``count_carry``, ``block_count``, ``first_time`` (81)
     - the status taken, a realign, a count step or carry, or a header
       word read
   * - ``pipe_rx``
     - ``u_parse_gate``
     - parser state, header and payload fields, receive CRC-16 and
       CRC-32, ``command_info`` and the packet pulses (92)
     - a framing word, the parser not idle, or a pulse that must clear
   * - ``link_layer``
     - ``u_timer_gate``
     - ``pending_timer``, ``credit_timer``, ``recover`` (30)
     - waiting for an acknowledgment, a credit missing, a timer not at
       zero, ``recover`` set, or a received header or command
   * - ``link_layer``
     - ``u_state_gate``
     - receive and transmit state: sequence numbers, resend and credit
       pointers, advertisement and credit counts, pending flags (44)
     - the link down or not yet active, the advertisement not done, a
       credit above four, any packet event or link command, a resend, or
       a pulse to clear
   * - ``pipe_tx``
     - ``u_packet_gate``
     - ``command_info``, ``packet_seq``, ``packet_delayed``,
       ``packet_has_dpp``, ``packet_tail`` (18)
     - a command or header taken at a packet boundary
   * - ``pipe_tx``
     - ``u_crc16_gate``
     - ``crc16_state`` (16)
     - a header word, or the CRC not back at its seed
   * - ``trigger``
     - ``g_terms[s].u_level_gate``, ``u_edge_gate`` (six of each)
     - ``level_group[s]``, ``edge_group[s]`` (8 each)
     - the stage has a level (edge) mask, or the groups are not yet at
       their resting value
   * - ``trigger``
     - ``u_armed_gate``
     - ``term_valid``, ``match_valid``, ``match``, ``at_last``,
       ``next_last``, ``fired``, ``fire``, ``fire_sample`` (19)
     - the trigger is armed, a capture starts, or one of these is still
       set
   * - ``trigger``
     - ``u_stage_gate``
     - ``stage_index``, ``remaining``, ``remaining_zero``,
       ``remaining_one`` (21)
     - a capture starts, or an evaluated cycle matches the current stage
   * - ``sample_in``
     - ``u_ratio_gate``
     - ``ratio_minus_two``, ``ratio_one`` (25)
     - the registers differ from their next value, compared bit by bit

Registers that move in most cycles (the PIPE words, the scramblers, the
transmit CRC-32 and word counters while streaming, the receive stream
word, the sample port word) stay on the free clock, as do synchronizers and the ``ring_write`` pointers, whose leaves
the ECO uses. ``command_data`` of the endpoint-0 bridge loads the
controller port's word in every idle cycle, so it cannot be gated without
changing what it holds, and stays free. The trigger's level and edge
groups are read only while ``term_valid`` is set; gating them on the
armed trigger would save about 0.05 mW more but changes their contents,
so it is not done.

Test
====

- Full scan. Every flop is a scan flop, stitched by location after global
  placement into eight chains, four in each domain (``scan_in[3:0]`` and
  ``scan_out[3:0]`` for ``sample_clk``, ``[7:4]`` for ``pipe_clk``),
  balanced in length. No chain ends on the first stage of a synchronizer.
- Clock gating throughout, with ``sg13g2_slgcp_1`` behind a wrapper whose
  test enable is ``scan_en``.
- While ``scan_en`` is high the SRAMs' memory enables are held low, so
  shifting writes nothing into the ring.
- ``scan_mode`` holds every internal reset inactive.

ECO readiness
=============

The ECO changes only the overrun handling. The base revision is built so
that the change stays beside the macros:

- After an overrun the packer, word counter and block framing keep running,
  and only the write enables stop.
- The header's spare byte already passes through the header mux, from a
  zero source.
- The ECO adds a saturating 8-bit lost-block counter. The packer's
  ``block_keep`` register already tells whether the open block is written,
  so no separate dropping flag is needed.
- The write enables and the ring pointers already follow the packer's keep
  mark, so the ECO leaves them as they are and changes the slot step, the
  end of capture and the spare byte's source (see ECO revision).

The target is at most 150 added and 300 moved cells, with the macros, clock
tree and power grid frozen. The ECO is proved equivalent to the patched RTL
and signed off again in the same outline and pin map.

Spare cells
-----------

From release 1.3 the base revision carries a pool of spare cells, so that
a change found after the base layers are made can be wired in metal and
via layers alone. ``flow/spares.tcl`` builds the pool after global
placement and before the scan chains are stitched and the clock trees are
built. It finds its places by query and names no coordinate.

- A general cluster stands at the mean place of the registers of each band
  and slice (the bands and eight slices of Clock structure) that holds at
  least 16 registers.
- Write clusters stand beside the registers that decide what happens to a
  block. These are ``u_capture_ctrl.valid_pairs*`` (two clusters),
  ``u_capture_ctrl.state*`` (one), ``u_packer.open_slot*`` (one),
  ``u_ring_write.g_bus*.bus_data*`` (four) and
  ``u_ring_write.commit_pointer*`` (one). A group with several clusters is
  split along the long axis into equal parts.
- The released design adds a cluster of four ``nand2_1`` and two
  ``nand2_2`` at the mean place of ``u_capture_ctrl.valid_pairs*``,
  where the change ends its valid sample count on more NAND2 gates than
  the write clusters hold (``flow/global_place_post.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 48

   * - Type
     - General
     - Write
     - Use
   * - ``inv_1``, ``nand2_1``, ``nor2_1``, ``nand3_1``, ``nor3_1``,
       ``a21oi_1``, ``o21ai_1``, ``a22oi_1``, ``mux2_1``, ``xor2_1``
     - 16
     - 32
     - Logic of a change, mapped onto these ten types alone
   * - ``inv_4``, ``nand2_2``, ``nor2_2``, ``a21oi_2``
     - 0
     - 4
     - Swaps for a weak gate on a slow path
   * - ``buf_4``, ``buf_8``
     - 1
     - 4
     - Buffers on long nets
   * - ``dlygate4sd3_1``
     - 1
     - 2
     - Hold repair
   * - ``sdfrbpq_1``
     - 1
     - 3
     - Registers of a change, sample clock

The write kit's mix follows the trial ECO below, at about twice the cells
of each type that the trial's gates took. Every input of a spare gate is
tied low, at most seven pins on one ``tielo``, which leaves a pin under the
fanout limit of eight, and each spare that a change wires frees its own
pins for the gates that the change leaves unused. Six pins a tie cell put
the placed design 0.04 points over the floorplan's 52%. The north band
keeps six, because with seven sign-off's extraction read one of its routed
tie nets as partial (run record *Release 1.3*). Spare gates and
tie cells are ``dont_touch``, so repair leaves them alone. Their outputs
stay open, and they get no antenna diode, since an open output and a short
tie net carry no antenna charge.

Spare flops are placed with their cluster and left free, because the tree
builder stops on a ``dont_touch`` sink. Each takes its domain's clock port
(``pipe_clk`` in the north band, ``sample_clk`` elsewhere), the reset net
that most free flops of that domain use, and ``scan_en``. The clock tree
then treats them as sinks like any other, on the leaves of at most eight
registers, and the scan stitch puts them on the chains of their domain.
Their D input is tied low, so in functional mode they hold zero after one
clock.

On release 1.3's base layout the pool holds 810 gates, 51 flops and 278
tie cells in 33 clusters, about 13,200 um2 with the tie cells or 0.52% of
the core; on release 1.6's released base, with the NAND2 cluster, 816
gates, 51 flops and 280 tie cells in 34 clusters (11,258 um2 as the
floorplan step counts it). The routed
utilization check allows 54%, about 39,000 um2 above release 1.2's
layout.

Trial ECO
---------

The pool was counted from trial ECOs in metal alone on base layouts with
a draft pool, run by ``make eco-gds ECO_VARIANT=metal``. The overrun patch
maps onto the ten logic types as 151 gates and the eight counter flops.
On the draft pool (one 21-cell cluster a slice and 42-cell clusters beside
the write units' registers, 1,040 gates) the gates' first places fell 7 in
channel slice 0, 57 in channel slice 1, 19 in channel slice 2, 63 in
south slice 2 and 13 in south slice 3, and the nearest free spares lay a
median 58 um and at most 724 um from them. The worst setup slack was
-11.4 ns at the slow corner before repair. The trials that followed are
given in the run record *Release 1.3*. The pool above is the one of the
fifth trial, and with the timed mapping of the sixth the change met
timing in metal alone.

ECO stage
---------

The ECO stage (``eco/apply.tcl``) starts from the base revision's final
database and the edits that ``scripts/eco_diff.py`` finds between the base
netlist and the patched RTL's netlist. Spares are found by name
(``spare_*``) and taken as free only if every data input is on a tie net
and no output is read. ``ECO_SPARES`` selects one of three ways.

- ``only`` (the ECO revision, ``make eco-gds``) builds the change in metal
  alone. The edits are first mapped onto the ten logic types
  (``scripts/eco_remap.py``), and the mapping is checked against the edits
  with random vectors. The mapping is timed. It takes the latest arrival
  at each existing net that the change reads and the required time at
  each pin it drives from the base layout at the slow corner, so that late
  sources pass few gates. A buffer that the timed mapping puts in is
  taken as a wire, since the pool's logic types hold none.
- ``first`` (the fallback, ``make eco-gds ECO_VARIANT=fallback``) wires a
  free spare of the cell's type where one stands within 60 um of the
  cell's first place, and adds the rest on every layer.
- ``none`` adds every cell, as in release 1.2.

The assignment works in this order.

1. Each cell's band is that of the registers its logic ends at, passed
   back through the new cells. A gate of ``capture_ctrl`` therefore never
   takes a spare across the lower SRAM row, which blocks Metal1 to Metal4.
   Where the SRAMs end 100 um or more short of the core's east edge, as in
   the derivative, the core east of them is an east band that meets every
   other band, because no row stands there.
2. Each register takes the nearest free spare flop in its band whose clock
   traces back to ``sample_clk`` through buffers alone and whose reset net
   is one of the register's reset nets. The spare keeps its leaf, scan
   enable and chain link, and its output net takes the register's loads.
3. In metal-only mode the changed inputs are moved first, and gates whose
   outputs then reach nothing are disconnected, their inputs tied to the
   nearest tie net with room, and added to the free spares. Nets that the
   edits name as sources stay alive until the new gates are wired.
4. Each gate takes the nearest free spare of its type in its band, the
   scarcest types first. Then each gate moves to the free spare of its
   type nearest the mean of what it connects to, its loads weighed four
   times, until no gate moves. Where a band has no free spare of a type
   left, the metal-only stage stops with the band and type named.

Timing is repaired by wiring alone in metal-only mode
(``eco/spare_timing.tcl``). In each of up to ten rounds the routed wires
are extracted, every path within 0.15 ns of failing setup at the slow
corner has its slowest ECO stage mended if that stage takes 0.4 ns or
more, and every register input that misses hold at the fast corner gets a
spare delay cell. When no such stage is left while setup is short of
0.1 ns, the floor drops to 0.25 ns and then 0.15 ns. A weak gate, or a
buffer of drive 1 or 2, hands its function to a free spare of a larger
drive within 40 um. Failing that, a net that spans more than 80 um and is
not driven by a buffer gets a spare buffer within 60 um of its driver. A
net that the change leaves with more than eight loads, the kit's fanout
limit, keeps its seven nearest and hands the rest to a spare buffer among
them. On the released design (``ECO_REPAIR_BASE``) the rounds also mend the
base revision's gates and nets on such a path, a drive-1 gate with four
loads or more gets a spare buffer on a shorter net too, and a slow net with
loads within 60 um of its driver and others more than 150 um away hands
the far ones to a spare buffer beside the driver, when the late path's own
load is one of the near ones. The derivative's
metal-only revision is built without these. The changed nets are routed
again after each round, and fast hold is read again on the new wires. In
the fallback repair may add and size cells, as in release 1.2. On the
released design the fallback first hands the change's gates that stand
more than 150 um from the driver of a base net, when other loads stand
within 60 um of it, to a new buffer beside the driver.

Layers and checks
-----------------

A metal-only change may touch Metal1 to Metal5 and Via1 to Via4. Metal1
is needed because the spares' pins and tie wiring are on it. TopVia1,
TopMetal1, the grid, every cell and the fill stay as they are. The
metal-only build's sign-off configuration keeps ``base_layers`` and the
layers TopVia1 and TopMetal1 in ``[frozen]``, besides ports, pins, pin
order, outline and clock tree, and counts 0 cells added and 0 moved.

The equivalence job sets the unused spares aside after a structural check
of their tied inputs and open outputs, and renames each spare flop that
the ECO used to its register by the map that the ECO stage writes
(``spare_map.txt``). A map with two registers swapped must fail it.
Sign-off's own equivalence pairs registers by itself and sees the unused
spares as logic that drives nothing. The clock-tree part of ``[frozen]``
needs no exception for the counter's flops, because they are sinks of the
base tree already.

RTL freeze
==========

The RTL is frozen at commit 0e4fb1b, the last commit that changes
``rtl/``. At six trigger stages it synthesizes to 21,110 cells (19,563
logic cells without buffers and ties, 4,949 registers), and the routed
layout holds 544,090 um2 of cells in a core of 2,988.96 x 854.28 um, 51.5%
with the SRAMs. From here on a change to ``rtl/`` needs a reason from a
sign-off report, a review or a failing test, written in its commit.

One change followed release 1.0. A proof of the link layer with its
transmitter found that after ``pipe_link_up`` was low for a single cycle
the new-header offer still stood, so a waiting header went out ahead of the
advertisement (Titlis-LAC interface, Timers and Recovery). Commit d1d7076
adds ``link_up`` to that offer, one gate in ``link_layer``. The design then
synthesizes to 21,095 cells (19,627 logic cells, 4,949 registers), and
both revisions were built again from it in the same outline.

Release 1.2 changes the RTL for power, with sign-off's power report of
release 1.1 as the reason (section Power). It adds 35 clock gates ahead of
929 registers and changes no register's function: the synthesized netlist
is proved equal to release 1.1's RTL with clock gates read as enables. The
design then synthesizes to 21,413 cells (19,872 logic cells, 4,949
registers, 111 clock gates).

ECO revision
============

The ECO revision implements the overrun handling given under Overrun in
the ECO revision. The base revision's RTL stays as it is, and the patch is
applied to a copy. This section fixes the patch at register level before
it is written.

Plan
----

The base revision already does most of the work. The ring reserves an SRAM
at each block opening, a block that opens without room is marked not kept
in the packer, and the write enables, the bus clock gates, ``busy`` and the
done and commit pointers only ever see kept words and kept blocks. The
patch therefore needs three things:

- a lost-block count that goes into the spare byte of the next written
  block,
- a slot step that skips dropped blocks, so written blocks stay in
  consecutive slots,
- a capture state that no longer ends on an overrun, sets OVERRUN instead,
  and reports the last written block's samples when a STOP meets a dropped
  block.

One register is added.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Register
     - Bits
     - Next state
   * - ``u_ring_write.lost_blocks``
     - 8
     - Cleared by the sample reset and when ``capture_start`` is high. In a
       cycle with ``block_open`` high it is cleared if ``ring_room`` is
       high, and otherwise incremented unless it is 255. Held in every
       other cycle. ``capture_start`` is already an input of
       ``ring_write``.

These existing registers change their next state.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - Register
     - Bits
     - Next state in the ECO revision
   * - ``u_ring_write.g_bus[0].bus_data[31:24]``,
       ``u_ring_write.g_bus[1].bus_data[31:24]``
     - 16
     - ``frame_data[31:24]`` when the bus takes a data word, as before.
       ``lost_blocks`` when it takes a header word with
       ``header_address`` 0, and zero for header words 1 to 3. Header
       word 0 is offered in the opening cycle (``header_load``), so the
       bus register takes the count at the same edge that clears or
       increments ``lost_blocks`` and stores the value from before that
       edge. ``header_address`` is shared by both buses and only
       qualifies the bus that takes the header word, which is bus
       ``header_slot[0]``. The other bus takes a data word in that cycle or
       holds.
   * - ``u_packer.open_slot``
     - 3
     - Steps at a block opening only when ``block_keep_now`` is high, so a
       dropped block takes no slot. The slot that a dropped block's words
       carry is not used, because they are never written and never hold
       back a header word.
   * - ``u_capture_ctrl.state[0]``, ``u_capture_ctrl.capture_active``
     - 2
     - ``end_now`` loses the term ``room_end`` and becomes
       ``stop_now | length_end``, so an overrun no longer leads to ENDING.
       ``state[1]`` is high in both RUNNING and ENDING and keeps its
       function.
   * - ``u_capture_ctrl.end_reason``
     - 3
     - The OVERRUN code is never loaded.
   * - ``u_capture_ctrl.overrun``
     - 1
     - Cleared when an ARM is accepted. Set by ``room_end`` while
       ``length_done`` is low, that is by a dropped block within LENGTH.
       This holds whatever else happens in that cycle, so a STOP in the
       opening cycle of a dropped block, or the first cycle of
       ``pipe_reset_seen``, still sets it.
   * - ``u_capture_ctrl.status_update``
     - 1
     - Also set by ``room_end`` while ``length_done`` and ``overrun`` are
       low, so it is high in the cycle after the first dropped block opens,
       the same edge that sets ``overrun``.
   * - ``u_capture_ctrl.valid_pairs``
     - 12
     - No longer loaded by an overrun. In the cycle of ``stop_pad``, which
       follows the STOP and in which no pair enters, it takes the full
       block's count when ``block_pairs`` is zero or the packer's
       ``block_keep`` register is low, and ``block_pairs`` otherwise.
       ``block_keep`` is loaded at every block opening, so in that cycle it
       belongs to the block that ``block_pairs`` counts, also for a STOP
       in the opening cycle.

The changed registers are, by hierarchical RTL name:

.. code-block:: text

   u_ring_write.lost_blocks[7:0]            (new)
   u_ring_write.g_bus[0].bus_data[31:24]
   u_ring_write.g_bus[1].bus_data[31:24]
   u_packer.open_slot[2:0]
   u_capture_ctrl.state[0]
   u_capture_ctrl.capture_active
   u_capture_ctrl.end_reason[2:0]
   u_capture_ctrl.overrun
   u_capture_ctrl.status_update
   u_capture_ctrl.valid_pairs[11:0]

That is 46 registers, 8 new and 38 changed, and the comparison of the
synthesized netlists under Cell count finds exactly these. Every other register keeps its
next-state function. ``stop_pad`` is set only at the edge after
``stop_now`` in RUNNING, and ``stop_pending`` is cleared with every end of
a capture. Both read ``end_now`` but keep their functions, because
``room_end`` needs the state RUNNING, in which ``stop_now`` is already
high whenever ``stop_pending`` is set. Neither has a term of its own for
an overrun or for LENGTH. The length counter keeps counting every block
opening, which is what makes LENGTH sample time.

The base revision's ENDING is kept. It waits for ``ring_settled``, that
is for every kept block to be complete and committed and for the start
record's acknowledge. A dropped block never enters ``busy``, so ENDING
does not wait for it. When a STOP meets a dropped block, the packer pads
that block's remaining words as not kept, and those words may still pass
the framing after the capture has returned to IDLE. They write nothing,
and the next ``capture_start`` clears the framing.

The bus clock gates open for a kept data word or a header word of their
bus, so they stay closed for the words of a dropped block and still open
for the header words 2 and 3 of the last written block. Those two words
take their slot from the packer's block record, which was loaded when
their block opened, and only a kept data word on the same bus holds them
back. A kept block that is followed by a dropped block therefore
completes two cycles after its last data word, as at full rate, also
when a STOP arrives in the dropped block.

The RTL patch adds one port, which brings the packer's ``block_keep`` out
to ``capture_ctrl``. Both units are in the south band. The count stays
inside ``ring_write``. The packer's header mux was prepared for the count
through ``header_spare``, but its select ``header_load`` is formed in the
south band, so the count would cross the lower SRAM row twice. The patch
leaves ``header_spare`` tied to zero and inserts the count at the bus
registers instead, where ``header_address`` 0 marks header word 0 exactly
and already arrives.

The counter is placed beside ``busy``, where ``block_open`` and
``ring_room`` already end, and its eight outputs run along the channel to
the bus registers. That path is a single-cycle path with no exception.
The first block of a capture can open a few cycles after ``capture_start``
clears the count, so the count may have changed in the cycle before the
bus takes it. At the opening edge the bus must take the old count while
the counter clears. The wire of about 900 um should cover that hold check
against the later clock of the gated bus registers, and the ECO stage
adds hold buffers where it does not. No term is added to the write
enables, so the path from the capture state to ``write_enable[3]``, once
the base revision's worst, keeps its logic.

Status update after the first drop
----------------------------------

OVERRUN reaches the link side with the status record update that the
first dropped block starts. A reset of the sample domain that follows
soon after decides whether the flag is in the status packet. Let ``t0`` be
the ``sample_clk`` edge that ends the cycle in which the first dropped
block opens. The sample cycle is 7.27 ns and the link cycle 8 ns.

- At ``t0`` both ``overrun`` and ``status_update`` are set. ``pending``
  follows one cycle later, and the request toggle flips and the record is
  held at ``t0`` + 14.5 ns.
- The first flop of the request synchronizer takes the toggle at the next
  ``pipe_clk`` edge ``L1``, or one link cycle later if it goes
  metastable. ``L1`` therefore lies between ``t0`` + 14.5 ns and
  ``t0`` + 30.5 ns.
- The toggle then passes the second synchronizer flop and the delay flop,
  at ``L1`` + 8 and + 16 ns, and the record is copied at ``L1`` + 24 ns,
  provided that ``sample_reset_seen`` is still low in the cycle before.
- The sample reset pin sets the link side's capture flop at once. The
  indication ``sample_reset_seen`` rises two link edges later, or three if
  the first of them goes metastable. The copy is made only if the first
  edge that can take the reset is at ``L1`` + 16 ns or later, or at
  ``L1`` + 8 ns if that edge goes metastable.
- The copy is therefore always made when the reset pin falls after
  ``L1`` + 8 ns, which is ``t0`` + 38.5 ns at the latest. It is never made
  when the pin falls before the toggle flips, at ``t0`` + 14.5 ns.

The reset itself clears only the sample side's request, never the link
side's copy of the record, so a copy once made is kept. We round the two
bounds to 10 ns and 50 ns, which leaves 4.5 ns and 11.5 ns for clock
insertion, clock-to-output and reset-pin delays. *Titlis-LAC interface*,
section Requests that meet, states them. No other update can be in flight
at the first drop, because the first droppable block opens at least three
block times after the trigger's update.

Clock leaf and scan chain
-------------------------

From release 1.3 the counter's flops are spare flops of the base layout
(ECO readiness, Spare cells), which are sinks of its tree and links of
its chains already, so the ECO changes neither. The rest of this section
describes releases 1.0 to 1.2, where the flops were added.

In the RTL the pointer registers of ``ring_write`` are on the free-running
``clk`` with no clock gate. Leaf names change from build to build, so the
ECO stage finds the leaves in the base layout it starts from. It takes the leaves that clock ``commit_pointer``, ``done_pointer``
and ``commit_step``, follows each back to the ``sample_clk`` port, and
stops if any path passes anything but a buffer or an inverter. Each new
flop joins the nearest of those leaves that still has fewer than eight
sinks, the kit's fanout limit, and whose driver has a drive strength of 4
or more. The tree sizes a weaker leaf driver for the few sinks it has, and
seven new flops on a ``buf_1`` leaf broke the clock slew limit.

In release 1.2 the clock structure puts the free ``sample_clk`` registers
of the middle channel on leaves of at most four registers with a
``buf_4`` (Clock structure), named ``*_eco_N``, and keeps SRAM clock pins
off them. In the base layout of release 1.2 the pointer registers sit on
``clock_sample_clk_channel_3_1_eco_0`` to ``_eco_2`` and
``clock_sample_clk_channel_3_0_eco_3``, and the stage puts the eight
``lost_blocks`` flops on those leaves. Releases 1.0 and 1.1 put them on
two leaves of the tree builder (run record *Link layer fix and release
1.1*). The only gated leaves of ``ring_write`` are those of the two bus
clock gates, which open only for kept data words and header words.

The control registers of ``ring_write`` are on scan chain 2, and the new
flops join it after ``u_ring_write.commit_pointer[3]``. Chain 2 would then
hold 399 flops against 391, 391 and 392 on the other sample-clock chains,
a spread of 8. The ECO stage therefore moves flops between the four
sample-clock chains until they differ by at most two, which keeps the base
revision's limit. Each step takes one flop of a chain that is at least
two flops longer than another and puts it between the two flops of the
shorter chain where that adds least scan wire. Six such steps gave 392,
394, 394 and 393 flops, and each of them shortened the scan wiring. Only
scan nets change, no cell moves, and shift takes less than 1% longer. The
floorplan check's scan targets and the scan shift simulation through every
chain run on the ECO's layout and netlist as on the base revision's.

Cell count
----------

The ECO copies the logic of each changed register's cone that the base
layout has nowhere else. The ECO stage simulates both netlists with random
words on every register, port and SRAM output, taken alike for a source
of either netlist, and a gate of the patched netlist whose output matches
an existing net is not copied. The existing net nearest to the new gate
that carries the function is wired instead. The equivalence runs on the
result check that nothing was matched wrongly.

Against the same base layout, the
patched RTL of commit 0a70253 changes 38 register inputs and needs 132
new cells, eight of them the counter's flops.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Part
     - Cells added
   * - ``lost_blocks``: 8 flops, saturating increment, clear and hold
     - 39
   * - Spare byte at both bus registers
     - 35
   * - ``open_slot`` step enable
     - 7
   * - ``state``, ``capture_active``, ``end_reason``
     - 12
   * - ``overrun``, ``status_update``
     - 6
   * - ``valid_pairs``: new select
     - 34
   * - Total against the layout of sign-off run 6, by part
     - 133

Synthesis builds every spare-byte bit as an AND-OR pair, because it uses
no two-input mux cell, and ``valid_pairs`` needs new logic in every bit
because both its enable and its select change. Writing the spare byte as
a separate load after the base revision's bus mux gave 133 cells, against
154 for a mux inside the header branch. Clearing the count on the keep
decision instead of ``ring_room`` gave 145, and loading zero into
``valid_pairs`` at a drop gave 151, so neither was kept.

The new flops stand beside their leaf's driver, among the pointer
registers. Each new gate starts nearest what it drives and keeps to the
band of the registers its logic ends at: the gates of ``capture_ctrl``'s
registers stay in the band below the SRAM rows and those of the bus
registers in the channel, so the counter's outputs run along the channel
from the pointer group to the bus registers. Repair then buffers and
sizes only what misses Liberty's slew, capacitance and fanout limits or
0.2 ns of setup, and adds hold buffers only where hold misses. The base
layout meets each with more in hand, so repair touches the ECO's nets
alone. It added one buffer and resized ten cells, and the 64 gates whose
loads the change removed are swept, which sign-off counts as 133 cells
added and 2 moved. The ECO stage's run record gives the sign-off figures.

On the base layout of release 1.2 the same patch changes 38 register and
gate inputs and needs 146 new cells. Release 1.2's synthesis builds the
base logic with other sharing, so fewer of the patch's gates find an
existing net. No changed input belongs to a clock gate, so the gate
copies of the clock structure take no part. Sign-off counts 147 cells
added, 2 moved, 70 removed and 12 resized, within the targets of 150 and
300, with three cells in hand.

Release 1.3 adds no cell. The timed mapping gives 149 gates of the spare
types and the counter's 8 flops. The ECO stage puts the flops on spare
flops, 131 gates on pool spares and 18 on gates that the change left
unused (69 were freed before the gates were wired and 72 stay unused at
the end, tied off in place). Repair then wires 13 spare buffers and moves
7 gates to spares of a larger drive, and needs no delay cell. The
fallback on the same base puts 74 gates on spares and adds 64, and its
repair adds 3 more.

Tests
-----

The ECO revision's testbench runs every base test. Its overrun test
(``test=overrun``) expects the ECO behaviour, and it adds the directed
tests below. Which block is dropped first depends on when releases cross,
so the bench checks every written block against its time stamp and spare
byte rather than predicting the drop pattern.

- 16 channels at ratio 1 with acknowledgments held back to 5 us: drops and
  resumes, written blocks in consecutive slots, spare byte and time stamp
  of each block after a gap, OVERRUN set, no block repeated or torn.
- The host stalled for more than 256 block times: gaps of 254, 255 and
  256 blocks read 254, 255 and 255, and the time stamps give the exact
  count.
- Windows 0 to 4 with the host silent after the trigger: kept blocks and
  trigger block written with spare byte 0, and the first drop exactly at
  block ``9 - K``. The host then resumes, and the ``K`` kept blocks and the
  trigger block arrive whole and in order before any later block. A
  mutant in which ``ring_room`` lags by one slot must fail it.
- A kept block followed directly by a dropped block, with and without a
  STOP in the dropped block: the kept block's pointer step within two
  cycles of its last data word, and the block arrives complete.
- Room returning in the middle of a dropped block: the block stays
  dropped and the next one is written.
- STOP while a dropped block is open, in the cycle in which a dropped block
  opens, and in the cycle in which the block after a gap opens. A STOP acts
  a few sample cycles after its CRC check, so the two opening cycles are
  reached by a sweep that steers STOPs to every cycle around each opening
  and judges each capture by the cycle in which its STOP acted. Only a top
  that watches the capture control sees that cycle, so the sweep runs
  outside the sign-off bench, from several random starts. A
  ``valid_pairs`` select that takes ``block_keep`` a cycle late must fail
  it.
- LENGTH reached with blocks dropped, the LENGTH's last block dropped
  included: end reason LENGTH, full count, trailing loss from the status.
- ``sample_rst_n`` while blocks are dropped, 19 ns and 60 ns after ``t0``
  of the first drop, each at eight phases of ``pipe_clk``, and in
  mid-burst: RESET status, OVERRUN clear at 19 ns and set at 60 ns.
- ``pipe_rst_n`` while blocks are dropped: RESET status after link up with
  OVERRUN set and a block count of 0. Also with the first drop in the
  first cycle of ``pipe_reset_seen``.
- Both resets while blocks are dropped, then a new capture: power-on
  state, spare bytes 0 and OVERRUN clear.
- An ARM after a capture that ended by STOP while a dropped block was
  open, so that the count is at least 1 at the ARM, and the trigger in
  the new capture's first block: OVERRUN clear and spare byte 0 in that
  block. A mutant that leaves out the ``capture_start`` clear must fail
  it.
- The workload (12 channels at 275 MS/s, window 4, trigger at a block end):
  ``FIGURE stream_mbps`` at least 3,300, ``FIGURE overrun_blocks`` 0,
  every spare byte 0 and OVERRUN clear.

Compact derivative
==================

``titlis_lac_compact`` is the same block on a smaller die. Its 8 KB ring
is four two-port ``RM_IHPSG13_2P_512x32_c2_bm_bist`` macros of two blocks
each, in place of the eight ``RM_IHPSG13_2P_256x32_c2_bm_bist`` macros that
the requirements name for the block. Every port, pin edge, function,
format, clock, mode, I/O budget, uncertainty, corner, layer rule, the IR
drop limit, the power goal, full scan and clock gating are those of the
released design, and the same testbench and reference model verify it.
Only the macros and the outline differ.

The reason is die area. The eight 256x32 macros take 770,133 um2 and their
two rows of four set the core's width. The four 512x32 macros
(685.49 x 219.77 um) take 602,600 um2 and two of them span 1,376 um, so
the outline follows from the cell area alone. The derivative's die goal
is 2,430,000 um2, 8% under the released die.

The derivative has two revisions in one outline and pin map, as the
released design has: the base revision with a spare-cell pool, and the ECO
revision with the overrun change of section ECO revision, wired in metal
and via layers alone. Its all-layer fallback is built and signed off first
(section ECO of the derivative).

Ring
----

The derivative's design file names its own ring. It sets the define
``RING_FOUR_MACROS``, under which the top instantiates ``ring_sram_pair``
four times in place of the eight ``ring_sram`` instances, and it lists the
512x32 macro. The released design's sources are read without the define,
so its synthesized netlist is unchanged. The testbench instantiates
``titlis_lac`` with no parameter, and it simulates, covers and mutates the
derivative's ring because the design file, not the bench, selects it. Its
gate-level runs read the derivative's own netlists.

A block keeps its 256 words. Slot ``s`` of the ring maps to macro
``s mod 4`` at address bit 8 = ``s[2]``, so consecutive blocks always lie
in different macros. The write bus stays the slot's bit 0, as in the
released design, so bus 0 feeds macros 0 and 2 and bus 1 feeds macros 1
and 3. A block's header words and the next block's data words are
therefore written in one cycle through two different A ports, as in the
released ring. Two slots of one macro are four blocks apart, and one bus
offers one word a cycle, so a macro's A port never sees two writes at
once.

.. list-table::
   :header-rows: 1
   :widths: 12 12 18 14 44

   * - Slot
     - Macro
     - Address bit 8
     - Write bus
     - Row
   * - 0, 4
     - 0
     - 0, 1
     - 0
     - lower, west
   * - 1, 5
     - 1
     - 0, 1
     - 1
     - lower, east
   * - 2, 6
     - 2
     - 0, 1
     - 0
     - upper, west
   * - 3, 7
     - 3
     - 0, 1
     - 1
     - upper, east

The ring units keep their ports. ``ring_sram_pair`` ORs the two slots'
write enables into the macro's ``A_MEN`` and ``A_WEN`` and takes address
bit 8 from the upper slot's enable. On the read side it registers which of
its two slots was read, so the per-slot ``read_valid`` that the read mux
ANDs with the data stays exact. Both slots of a macro share its read-data
register.

Read path of the derivative
---------------------------

The derivative's first timing class is the SRAM read. The slow Liberty of
the 512x32 macro gives 6.56 to 6.70 ns from ``B_CLK`` to ``B_DOUT``
(256x32: 5.25 to 5.39 ns), so cycle 1 of the read, from ``B_CLK`` to the
read-data register at the pin face, keeps only a small margin.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Item, slow corner, ``pipe_clk``
     - ns
   * - Period
     - 8.000
   * - ``B_CLK`` to ``B_DOUT``, worst bit
     - -6.70
   * - 5% OCV on the access
     - -0.34
   * - Setup uncertainty
     - -0.24
   * - Setup of the read-data register, about
     - -0.20
   * - Left for the wire from the pin and for clock skew
     - about 0.5

Each read-data register therefore stands within a few tens of microns of
its macro's output pins, in the channel that the pins face. Its clock is
balanced against the macro's ``B_CLK``, and the output load on each
``B_DOUT`` pin stays under the macro's Liberty limit with no buffer on the
way. The class is read at placement, before anything else is tuned, and
the sign-off slack of these paths is reported with every run.

Floorplan of the derivative
---------------------------

The macros stand as two rows of two with their pin faces toward a shared
channel, the lower row mirrored (MX) and the upper row upright (R0), as in
the released floorplan. Macros 0 and 1 form the lower row and macros 2
and 3 the upper row, west to east. The block of macros is 1,376 um wide
and stands at the west end of the core, 15 um from its edge, with the
channel opening east into the open core.

The position follows the data flow. Samples enter on the south edge
between 45% and 90% of the width, and the sampling logic needs the full
height above those pins, so the macros keep clear of that stretch. Blocks
leave on the north edge between 25% and 75%, and ``pipe_tx`` and the link
units take the band over the upper row and the open core above the
channel. The ring units stand in the channel and in a 100 um mouth east of
it, where the write data arrives from the south and the read data leaves
to the north. The crossing units ``cfg_sync`` and ``status_sync`` take a
400 um column beside the mouth, between the north and south bands, so that
their buses run straight from band to band. North-south routes pass the
macros in the open core, since the block has no centre gap. The pin edges
and their spans are the released design's, scaled to the new width.

Each read-data register is placed before global placement on the first
free row beside its own ``B_DOUT`` pin, centred on it, and locked there.
The 32 output pins of a macro are spread over its whole width, 17.7 um
apart, so a register placed by the placer alone stood up to 790 um from
its pin and needed two buffers (+0.19 ns at placement, against +0.53 ns
with the registers at their pins, flow estimates without the clock tree).

The outline is derived from the synthesized netlist as for the released
design: cells plus the scan flops' extra area, plus 18% for clock trees
and timing repair, plus the macros, at 52% and 3.5:1. From the released
netlist (403,301 um2 of cells and 71,901 um2 of scan growth) the core holds
(403,301 + 71,901) x 1.18 + 602,600 = 1,163,339 um2 at 52%, which is
2.237 mm2, a core of about 2,798 x 800 um and a die of about 2.32 mm2.
The derivative's first synthesis gives 395,157 um2 of cells and 70,029 um2
of scan growth, so the core holds (395,157 + 70,029) x 1.18 + 602,600 =
1,151,520 um2 at 52%. At 3.5:1 the core is 2,784.00 x 793.80 um, frozen
for both revisions, and the die is 2,804.16 x 816.48 um = 2,289,541 um2,
under the goal of 2,430,000 um2.

The grid, the SRAM clock slew limit of 0.2 ns, the hold buffers at the
SRAM inputs and the TopMetal2 rule are the released design's. The
derivative's write buses each run to two macros, and the global routes'
estimate puts about twice the extracted capacitance on those nets at the
fast corner, so the hold margin of 0.1 ns that the repair before routing
aims at does not survive routing there. The derivative's post-route stage
therefore repairs hold once more on the routed extraction, every end under
0.1 ns at the fast corner to 0.1 ns (``ECO_HOLD_MARGIN``); the released
design repairs only ends that miss. The bands,
slices, clock trunks, spare regions and the ECO's assignment rules are
derived again from where the derivative's macros stand.

ECO of the derivative
---------------------

The derivative's spare pool is counted and placed by the rules of section
ECO readiness: the pool is sized from a repaired trial ECO, each gate of
the change takes a spare only in the band of the registers that its logic
ends at, the fallback is built on the new base, and the used spare flops
are named in a map for the equivalence job. The pool also keeps a group of
spare flops with an increment kit beside the write logic that the
lost-block counter feeds, so that the counter is wired locally.

The derivative's metal-only ECO starts over on a new floorplan and pool.
The fallback (spares within reach first, then added cells, all layers,
at most 150 added and 300 moved) is built and signed off before any
metal-only attempt, so that a passing ECO revision of the derivative
exists throughout. If three different, well-founded attempts in metal
alone miss, the fallback ships, and the best metal-only result is listed
as pending with what limits it.

On the derivative's base the fallback wired 97 gates on spares and added
34 cells, and the metal-only ECO met timing at its first attempt with
146 pool spares, 9 gates freed by the change and 8 spare flops, five of
them the counter cluster's (run record *Release 1.4*). On the base of
release 1.5, laid out from the repaired RTL, the capture logic stands
east of the SRAMs between the rows' heights, which the east band of
section ECO stage serves. The metal-only ECO closes there with 0 cells
added and 0 moved (run record *Release 1.5*). Its sign-off configuration
lists no retimed registers: the check against the RTL pairs the counter's
spare flops with their registers when it runs with its full effort, and
the configuration's patience keeps that effort under the load of a whole
run.
