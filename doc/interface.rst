=====================
Titlis-LAC interface
=====================

Titlis-LAC is seen from outside through four interfaces: the sample port
from the probe front end, the PIPE to the USB 3 PHY wrapper, the controller
port for endpoint 0 and the cross-trigger output. The host reaches the
block over USB. It writes the configuration registers with Bulk-OUT
packets on endpoint 2 and reads blocks and status packets from the Bulk-IN
endpoint 1. This document gives what verification needs at each of them.
The design behind it is in *Titlis-LAC specification*.

Ports
=====

Every input is driven by a ``sg13g2_buf_2`` and every output drives 10 fF
in both modes. Budgets are the input or output delay in the functional
mode, measured from the mean arrival of the named clock at the block's
port registers. The scan chain ports
get a fifth of the 40 ns shift period at each end, and ``scan_en`` and
``scan_mode`` are constant within each mode. All outputs come straight
from a register.

.. list-table::
   :header-rows: 1
   :widths: 19 6 6 9 10 50

   * - Port
     - Dir
     - Width
     - Domain
     - Budget
     - Meaning
   * - ``sample_clk``
     - in
     - 1
     - clock
     -
     - Sample clock, 137.5 MHz
   * - ``sample_rst_n``
     - in
     - 1
     - async
     -
     - Sample-domain reset, active low
   * - ``sample_valid``
     - in
     - 1
     - sample
     - in 2.9 ns
     - The word on ``sample_data`` is a sample word
   * - ``sample_data``
     - in
     - 32
     - sample
     - in 2.9 ns
     - Sample 0 (earlier) in bits 15:0, sample 1 in bits 31:16, bit ``c``
       of a sample is channel ``c``
   * - ``trig_out``
     - out
     - 1
     - sample
     - out 3.6 ns
     - Trigger has fired, high until the capture returns to IDLE
   * - ``pipe_clk``
     - in
     - 1
     - clock
     -
     - Link clock from the PHY, 125 MHz, asynchronous to ``sample_clk``
   * - ``pipe_rst_n``
     - in
     - 1
     - async
     -
     - Link-domain reset, active low
   * - ``pipe_link_up``
     - in
     - 1
     - link
     - in 3.6 ns
     - The PHY wrapper's link training has reached U0
   * - ``pipe_link_recover``
     - out
     - 1
     - link
     - out 3.6 ns
     - Request to the wrapper to enter Recovery
   * - ``pipe_rx_data``
     - in
     - 32
     - link
     - in 3.6 ns
     - Received symbols, lane ``k`` in bits ``8k+7:8k``, lane 0 first in
       time
   * - ``pipe_rx_datak``
     - in
     - 4
     - link
     - in 3.6 ns
     - K flag of each lane
   * - ``pipe_rx_valid``
     - in
     - 1
     - link
     - in 3.6 ns
     - Received word valid (the wrapper may insert invalid cycles)
   * - ``pipe_tx_data``
     - out
     - 32
     - link
     - out 3.6 ns
     - Transmitted symbols, lanes as for receive
   * - ``pipe_tx_datak``
     - out
     - 4
     - link
     - out 3.6 ns
     - K flag of each transmitted lane
   * - ``ctrl_rx_valid``
     - out
     - 1
     - link
     - out 4.0 ns
     - Word to the controller valid
   * - ``ctrl_rx_ready``
     - in
     - 1
     - link
     - in 4.0 ns
     - Controller takes the word
   * - ``ctrl_rx_data``
     - out
     - 32
     - link
     - out 4.0 ns
     - Descriptor or payload word to the controller
   * - ``ctrl_rx_last``
     - out
     - 1
     - link
     - out 4.0 ns
     - Last word of a frame
   * - ``ctrl_rx_keep``
     - out
     - 4
     - link
     - out 4.0 ns
     - Valid bytes of the word, bit ``i`` for bits ``8i+7:8i``
   * - ``ctrl_rx_error``
     - out
     - 1
     - link
     - out 4.0 ns
     - With ``ctrl_rx_last``, the packet failed its CRC or lost words
   * - ``ctrl_tx_valid``
     - in
     - 1
     - link
     - in 4.0 ns
     - Word from the controller valid
   * - ``ctrl_tx_ready``
     - out
     - 1
     - link
     - out 4.0 ns
     - Block takes the word
   * - ``ctrl_tx_data``
     - in
     - 32
     - link
     - in 4.0 ns
     - Descriptor or payload word from the controller
   * - ``ctrl_tx_last``
     - in
     - 1
     - link
     - in 4.0 ns
     - Last word of a frame
   * - ``ctrl_tx_keep``
     - in
     - 4
     - link
     - in 4.0 ns
     - Valid bytes of the word
   * - ``scan_en``
     - in
     - 1
     - test
     - constant
     - Scan shift enable, also the clock gates' test enable, 0 in
       ``func``
   * - ``scan_mode``
     - in
     - 1
     - test
     - constant
     - Test mode, holds internal resets inactive, 0 in ``func``
   * - ``scan_in``
     - in
     - 8
     - test
     - shift 8 ns
     - Chain inputs, 3:0 on ``sample_clk`` and 7:4 on ``pipe_clk``
   * - ``scan_out``
     - out
     - 8
     - test
     - shift 8 ns
     - Chain outputs, numbered as ``scan_in``

A transfer on either controller-port direction happens in a cycle in which
valid and ready are both high. Valid, once raised, is held with its word
until the transfer.

Resets
======

A reset holds every port of its domain idle, including the two release
cycles of its synchronizer, which end at the first and second clock edges
after the pin rises. No transfer is accepted in that time. The first cycle
after the reset is released ends at the third edge.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Port
     - Value in reset
   * - ``trig_out``
     - 0
   * - ``sample_valid``, ``sample_data``
     - Ignored
   * - ``pipe_tx_data``, ``pipe_tx_datak``
     - 0
   * - ``pipe_link_recover``
     - 0
   * - ``ctrl_rx_valid``, ``ctrl_rx_last``, ``ctrl_rx_error``
     - 0
   * - ``ctrl_tx_ready``
     - 0

Each pin must be held low for at least the minimum length derived in the
specification under Minimum reset length. A reset of one domain alone
ends the capture, as the specification describes under Clocks and resets.
The outcome of a reset that meets a transfer is given under Requests that
meet below.

Configuration registers
=======================

The registers are 32 bits wide, addressed by an 8-bit address and written
only by the host. They sit in the sample domain and are reset only by
``sample_rst_n``. The host reads state back from the status packet. Every
reset value is 0. Bits not listed are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Address
     - Register
     - Fields
   * - 0x00
     - CONTROL
     - Bit 0 ARM arms a capture. Bit 1 STOP requests a stop. Bit 2 FORCE
       fires the trigger at once. The bits are commands and hold no state,
       so writing 0 does nothing.
   * - 0x01
     - CHANNELS
     - Bits 2:0 channel code: 0 for 16 channels, 1 for 12, 2 for 8, 3 for
       4, 4 for 2, 5 for 1. Codes 6 and 7 act as 1 channel. The channels
       used are 0 to ``C-1``.
   * - 0x02
     - DECIMATION
     - Bits 23:0 hold the ratio minus 1 (ratio 1 to 2^24). One sample of
       every ratio is kept.
   * - 0x03
     - PRETRIGGER
     - Bits 2:0 window in blocks, 0 to 4. Values above 4 act as 4.
   * - 0x04
     - LENGTH
     - Bits 23:0 number of blocks from the trigger block on, the trigger
       block included. 0 runs until STOP.
   * - 0x05
     - STAGES
     - Bits 2:0 number of active trigger stages, 0 to ``TRIGGER_STAGES``.
       0 fires the trigger on the first valid word after arming. Values
       above ``TRIGGER_STAGES`` act as ``TRIGGER_STAGES``.
   * - 0x10 + 4s
     - STAGE_s_LEVEL
     - Bits 15:0 level mask, bits 31:16 level value. Channel ``c`` must
       equal value bit ``c`` wherever mask bit ``c`` is set.
   * - 0x11 + 4s
     - STAGE_s_EDGE
     - Bits 15:0 edge mask, bits 31:16 polarity of each channel (1 rising,
       0 falling)
   * - 0x12 + 4s
     - STAGE_s_MODE
     - Bit 0 EITHER: an edge of either polarity matches and the polarity
       bits are ignored.
   * - 0x13 + 4s
     - STAGE_s_COUNT
     - Bits 15:0 occurrence count. The stage advances on match number
       COUNT + 1 (0 advances on the first match, 65,535 on the 65,536th).

``s`` runs from 0 to ``TRIGGER_STAGES - 1``. The addresses of absent
stages, and every other address not listed, are unknown, and writes to
them are ignored.

Trigger match
-------------

Only valid words are evaluated, and each word gives two samples, sample 0
first. Sample ``j`` matches stage ``s`` when both terms hold:

- Level: ``(sample & level_mask) == (level_value & level_mask)``.
- Edge: the edge mask is zero, or some channel in the edge mask changed
  between the previous sample and this one in the selected direction
  (either direction with EITHER).

The previous sample of sample 0 is sample 1 of the previous valid word.
The first valid word after arming has no previous sample, so its sample 0
matches no edge term. The sequencer takes sample 0 and then sample 1 in
each word. A match of the current stage uses up one occurrence, the last
occurrence advances the stage, and the next sample is judged against the
new stage with its full count. Advancing past the last active stage fires
the trigger, and that sample is the trigger sample.

``trig_out`` rises at the fourth ``sample_clk`` edge after the edge at
which the port register captures the word that holds the trigger sample.
The bench figure ``trigger_latency_cycles`` counts those edges and must be
at most 6. The trigger time stamp is the time stamp of that word.

FORCE reaches the sequencer one sample cycle after the CONTROL write takes
effect in the sample domain. It fires the trigger in that cycle on sample
0 of the word then in the sequencer, whether that word is valid or not.

Configuration packets
=====================

A configuration packet is the payload of one Bulk-OUT data packet on
endpoint 2. It holds 1 to 8 register writes of two words each: word
``2k`` has the register address in bits 7:0 (bits 31:8 are ignored and
should be zero) and word ``2k+1`` the data. The payload is therefore 8 to
64 bytes.

- ``bulk_out`` buffers the writes and applies them in packet order, only
  after the packet's CRC-32 has been checked good. It answers the packet
  with ACK (OUT, endpoint 2, NumP 1, next sequence number) once the last
  write has been handed to the crossing, so an ACK means that every write
  is on its way.
- A packet with a good CRC-32 but more than eight writes, a length that is
  not a multiple of 8, or no payload is discarded whole. It is
  acknowledged and advances the sequence number, nothing is applied, and
  CONFIG_REJECTED is set in the next status packet.
- A packet with a bad CRC-32, a missing DPP, or a sequence number other
  than the expected one is answered with ACK, RTY and the expected
  sequence number, and nothing is applied. The host resends it. A DPP is
  missing when another header arrives before it starts, or when the DPP
  wait given under Timers and Recovery runs out.
- A DPH that arrives with DL set in its link control word is a resend and
  has no DPP. It is answered at once with ACK, RTY and the expected
  sequence number, and a DPP that follows it is ignored.
- A packet that arrives while the writes of the previous one are still
  crossing to the sample domain is answered NRDY and its DPP is ignored,
  with or without DL. ``bulk_out`` sends ERDY (NumP 1) when its buffer has
  drained.
- When several answers are due, ``bulk_out`` sends ACK first, then NRDY,
  then ERDY. A later ACK replaces an earlier one not yet sent.

Each write crosses to the sample domain on its own and takes effect there
a few sample cycles after the packet's CRC has been checked.

Bulk-IN packets
===============

Data packets
------------

Each Bulk-IN data packet carries one block: 1,024 bytes, the block's 256
words in order, each word little-endian (bits 7:0 first). The block format
is given in the specification under Block format. The packets of a
capture have consecutive data sequence numbers.

Status packet
-------------

Every capture ends with one status packet of 32 bytes (eight words, a
short packet). It is sent only after every data packet of the capture has
been acknowledged, so it is always the last Bulk-IN packet of a capture.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Word
     - Content
   * - 0
     - Bits 7:0 0x53 (status marker). Bits 11:8 end reason: 1 STOP, 2
       LENGTH, 3 OVERRUN (base revision only), 4 RESET. Bit 12 OVERRUN
       (sticky). Bit 13 TRIGGERED. Bit 14 ARM_REFUSED, an ARM was refused
       after the previous capture ended. A refused ARM is reported in the
       status packet of the next capture. Bit 15 CONFIG_REJECTED, a
       configuration packet was discarded since the last status packet.
       Bit 16 trigger sample (0 or 1 within its word). Bits 31:17 zero.
   * - 1
     - Number of blocks sent in this capture, dropped blocks not counted
   * - 2
     - Trigger time stamp, bits 31:0
   * - 3
     - Bits 15:0 trigger time stamp bits 47:32, bits 31:16 zero
   * - 4
     - First block's time stamp, bits 31:0
   * - 5
     - Bits 15:0 first block's time stamp bits 47:32, bits 31:16 zero
   * - 6
     - Valid samples in the last block, 0 to 8,064
   * - 7
     - Zero

OVERRUN is set by an overrun and cleared when the next ARM is accepted.
Word 6 is even, because kept samples enter blocks in pairs. For a full
last block it is 8,064 divided by the channel count (504, 672, 1,008,
2,016, 4,032 or 8,064), and it is 0 for a capture that never triggered or
ended by a reset.

In the base revision an overrun ends the capture with end reason OVERRUN.
In the ECO revision the capture goes on and drops blocks, as the
specification describes under Overrun in the ECO revision, and the status
packet reads as follows:

- The end reason is STOP, LENGTH or RESET, never OVERRUN.
- OVERRUN is set by the first dropped block of the capture. A block that
  opens after the LENGTH's last block is not part of the capture and does
  not set it.
- Word 1 counts the written blocks that were sent.
- Word 6 gives the valid samples of the last written block. It is a full
  block's count when the capture ends by LENGTH, or by STOP while the open
  block holds no sample or is being dropped.
- The trigger and first-block time stamps are as in the base revision,
  because the kept blocks and the trigger block are never dropped.
- The status packet carries no total of lost blocks. The host sums the
  spare bytes, or uses the time stamps, as the specification describes.

Protocol layer
==============

The block implements the subset of the Universal Serial Bus 3.2
Specification, chapter 8, that a bulk device with a control endpoint
needs. Header packets are three header words (DW0 to DW2).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Field
     - Bits
   * - DW0
     - 4:0 type (LMP 0x00, TP 0x04, DPH 0x08, ITP 0x0C), 24:5 route string
       (0), 31:25 device address
   * - TP, DW1
     - 3:0 subtype (ACK 1, NRDY 2, ERDY 3, STATUS 4, STALL 5, PING 7), 6
       RTY, 7 direction (1 IN), 11:8 endpoint, 20:16 NumP, 25:21 sequence
       number, others 0. DW2 is 0.
   * - DPH, DW1
     - 4:0 sequence number, 6 EOB (always 0), 7 direction (1 IN), 11:8
       endpoint, 15 Setup, 31:16 data length in bytes. DW2 is 0.

.. list-table::
   :header-rows: 1
   :widths: 18 14 18 50

   * - Endpoint
     - Type
     - Direction
     - Use
   * - 0
     - control
     - both
     - Bridged to the controller port
   * - 1
     - bulk
     - IN
     - Blocks and status packets, maximum packet 1,024 bytes, burst 4
   * - 2
     - bulk
     - OUT
     - Configuration packets, maximum packet 1,024 bytes

- The device address is 0 after ``pipe_rst_n`` and is set by the
  controller. The block answers only headers that carry its own address.
- Data sequence numbers are 5 bits wide and start at 0 after
  ``pipe_rst_n`` on every endpoint.
- Headers with another address, an unknown endpoint, LMPs and ITPs are
  consumed (LGOOD and LCRD are sent) and dropped.

Bulk-IN transfer
----------------

- The host asks with ACK (IN, endpoint 1, NumP, sequence number ``k``).
  The block may then have up to ``min(NumP, 4)`` data packets from
  sequence number ``k`` on in flight, packets already sent included, each
  a DPH followed by its DPP.
- Every ACK whose sequence number ``k`` lies between the oldest packet not
  acknowledged and the next one to be sent releases the blocks of the
  packets before ``k``, also with NumP 0 or with RTY. Releases reach the
  ring one a cycle. An ACK with ``k`` outside that range is ignored unless
  it has RTY set.
- An ACK with RTY asks for the packets from its sequence number on again.
  They are read again from the ring, which still holds them. A header
  already chosen when the retry arrives still goes out but is not counted.
- A release is held while its block is still being read for a resend, so
  an SRAM is never written while its block is being sent.
- When an ACK with NumP above 0 leaves nothing in flight and nothing to
  send, the block answers NRDY. Nothing more is sent until the host's next
  ACK. The block sends ERDY (IN, endpoint 1) when something is ready, with
  NumP the number of blocks ready, at most 4, or NumP 1 for the status
  packet.
- A block is ready once its write pointer step has crossed to the link
  side. The status packet takes the next sequence number and is sent when
  every block of the capture has been acknowledged and the host has opened
  a window. It is resent on RTY like a block.

Controller port
===============

Endpoint 0 traffic passes between the link and the chip's controller. Each
frame on the port, in either direction, opens with one descriptor word
and ends with ``last``. Payload bytes are little-endian within a word, and
``keep`` marks the valid bytes of the last word, contiguous from bit 0
(4'hF on every other word). A frame carries exactly the bytes of its
packet, so an 18-byte descriptor is 18 bytes on the port and on the link.
A frame that the bridge has to cut short is closed by one extra word with
``last`` and ``ctrl_rx_error`` set, ``keep`` 4'h0 and data zero.

Both directions are registered at the port. The ``ctrl_rx_*`` outputs
come from an output register with a one-word skid register behind it, so
a word never changes while ``ctrl_rx_valid`` is high and not taken, and
the port carries one word a cycle while ``ctrl_rx_ready`` is held high.
The bridge reads ``ctrl_rx_ready`` and the controller's words through port
flops, which sets the timing below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - At the port
     - Effect
   * - ``ctrl_rx_ready`` in cycle ``c``
     - Seen by the bridge in cycle ``c + 1``. The rules below use the
       value seen.
   * - A word from the controller transferred in cycle ``c``
     - Decoded in cycle ``c + 1``, in effect from the end of that cycle
       (device address, STALL, ERDY of kind 4, IN packet loaded)
   * - The last word of a frame transferred in cycle ``c``
     - ``ctrl_tx_ready`` stays high in cycle ``c + 1`` and is low in cycle
       ``c + 2``
   * - A word transferred in cycle ``c + 1`` after a last word, also when
       it is a last word itself
     - Held in the port register, with ``ctrl_tx_ready`` low, until the
       bridge can take it

To the controller
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Descriptor bits
     - Meaning
   * - 3:0
     - Kind: 1 SETUP data packet, 2 OUT data packet on endpoint 0
   * - 15:4
     - Reserved, 0
   * - 31:16
     - Payload length in bytes, the data length of the DPH, or 8 for a
       SETUP

The payload words follow the descriptor. ``keep`` of the last word gives
the bytes received in it (4'h1, 4'h3, 4'h7 or 4'hF), and the bytes above
it are not zero. ``ctrl_rx_error`` is raised with ``ctrl_rx_last`` when
the packet failed its CRC-32 or its byte count differs from the DPH's, and
the controller must then discard the frame. A frame without payload has
``last`` on its descriptor.

- SETUP. The bridge holds a buffer of one SETUP packet (8 bytes). A good
  SETUP data packet (a DPH on endpoint 0, OUT, with Setup set) is always
  accepted. It is answered ACK with the DPH's sequence number plus 1, and
  with NumP 1 if the bridge sees ``ctrl_rx_ready`` high in the cycle in
  which the DPP ends, NumP 0 if it is low. After NumP 0 the bridge sends
  ERDY (endpoint 0, OUT) once it sees ``ctrl_rx_ready`` high. A SETUP with
  a bad CRC-32 is answered ACK with RTY and its own sequence number. Only
  the first 8 bytes of a longer SETUP are kept.
- A good SETUP restarts the data-stage sequence numbers at 0, drops any IN
  data held for the host and clears the status-done flag.
- OUT data. The bridge accepts an OUT data packet only when the port is
  idle (no frame on it and no SETUP waiting), it sees ``ctrl_rx_ready``
  high as the DPH arrives, and the sequence number is the expected one.
  When the port is busy or not ready it answers NRDY and later ERDY
  (endpoint 0, OUT), once it sees ``ctrl_rx_ready`` high with the port
  idle. A packet with an unexpected sequence number is dropped and
  answered ACK with RTY and the expected number. A packet with a bad
  CRC-32 gets the same answer.
- PIPE receive cannot be held. Once an OUT packet is accepted, the bridge
  must see ``ctrl_rx_ready`` high in every cycle up to the one in which
  the DPP ends, which is the cycle before the frame's last word appears
  on the port. At the port, ``ctrl_rx_ready`` must therefore be high from
  the DPH until two cycles before the last word appears. A low cycle after
  that does not drop the packet, because the skid register keeps the
  word.
- A packet dropped by that rule is answered ACK with RTY, so the host
  sends it again. The words already handed to the port stay until taken.
  They can include one more data word, the one handed over in the first
  cycle with ``ctrl_rx_ready`` low. The frame is then closed with the
  error word. If nothing of the frame had reached the port, no frame is
  shown.
- A SETUP or OUT DPH whose DPP has not started when another header
  arrives, or when the DPP wait given under Timers and Recovery runs out,
  is answered as a bad packet (ACK with RTY). The bridge does not read DL,
  so a DPH resent with DL is answered when the wait runs out.

From the controller
-------------------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Kind
     - Meaning of the descriptor
   * - 1
     - IN data for endpoint 0. Bits 31:16 give the length, 1 to 64 bytes,
       and the payload follows. The frame is kept only when its last word
       is word ``ceil(length / 4)`` of the payload with ``keep`` exactly
       the mask of the length (4'h1, 4'h3, 4'h7 or 4'hF), or, for a length
       that is a multiple of 4, when one extra word with ``keep`` 4'h0
       follows the payload and carries ``last``. Any other frame is
       consumed and dropped. The bridge buffers a kept packet and sends it
       as DPH and DPP, with the length in the DPH, when the host asks with
       ACK (endpoint 0, IN, NumP above 0). It holds the packet until the
       host acknowledges it, so a retry is sent from the buffer. Until the
       data is there the bridge answers NRDY, and it sends ERDY (endpoint
       0, IN) when the data arrives.
   * - 2
     - STALL endpoint 0. The bridge sends one STALL TP and keeps no stall
       state.
   * - 3
     - Set the device address to bits 22:16. No payload.
   * - 4
     - Status stage done. The bridge sends ERDY (endpoint 0) and answers
       the host's next STATUS transaction packet with ACK (NumP 0). Until
       then, and after the next SETUP, it answers STATUS with NRDY.

The kind sits in bits 3:0. Frames of any other kind are consumed up to
their ``last`` word. ``ctrl_tx_ready`` is high within a frame. Between
frames it is low while the bridge's 16-word IN buffer holds a packet that
the host has not acknowledged, while an IN data packet is being sent, and
while a STALL or the ERDY of kind 4 is waiting to be sent. It is a
register and follows these conditions one cycle late. A word transferred
while it is high is never lost, but waits in the port register until the
bridge can take it. A descriptor sent right behind a kind 1 frame, for
example, is taken and then held until the host has acknowledged the IN
packet.

Each controller-port control read is limited to 64 bytes, one packet,
because endpoint 0 in USB 3 has a maximum packet size of 512 bytes and a
64-byte packet therefore ends the data stage. A zero-length data stage is
not supported.

When several answers are due the bridge sends them in this order: ACK,
NRDY, ERDY for OUT, ERDY for IN, ERDY of kind 4, STALL, IN data.

USB link subset
===============

The link follows the Universal Serial Bus 3.2 Specification, chapters 6
and 7, for Gen 1 on a 32-bit PIPE. Link training, LFPS and the LTSSM stay
in the PHY wrapper.

Symbols and framing
-------------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 20

   * - Symbol
     - Code
     - Byte
   * - SKP
     - K28.1
     - 0x3C
   * - SDP
     - K28.2
     - 0x5C
   * - EDB
     - K28.3
     - 0x7C
   * - SHP
     - K27.7
     - 0xFB
   * - END
     - K29.7
     - 0xFD
   * - SLC
     - K30.7
     - 0xFE
   * - EPF
     - K23.7
     - 0xF7

A framing ordered set is three identical K symbols followed by EPF:
HPSTART (SHP), DPPSTART (SDP), DPPEND (END), DPPABORT (EDB) and LCSTART
(SLC). On transmit every packet starts on a word boundary, with the set in
lanes 0 to 3. On receive a set is recognised only with all four symbols
exact, at any lane offset.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Packet
     - Words
     - Content
   * - Header packet
     - 5
     - HPSTART, DW0 to DW2 (little-endian), then CRC-16 in bytes 0 and 1
       and the link control word in bytes 2 and 3
   * - DPP
     - ceil(bytes / 4) + 3
     - DPPSTART, payload bytes, the four CRC-32 bytes, DPPEND. A 1,024-byte
       payload gives 259 words.
   * - Link command
     - 2
     - LCSTART, then the 16-bit command word in bytes 0 and 1 and again
       in bytes 2 and 3

A DPP always follows its DPH directly. Logical idle is the data symbol
0x00, scrambled.

Bulk-IN payloads are whole words (1,024 or 32 bytes). Endpoint 0
payloads, and any payload that the host sends, can have any length,
because standard descriptors do (a device descriptor is 18 bytes). The DPH
gives the exact byte count. The CRC-32 bytes follow the last payload byte
directly and DPPEND follows them, so DPPEND can start in any lane and
straddle two words.

- On transmit the block fills the rest of the word that ends DPPEND with
  logical idle, and the next packet starts on a word boundary.
- On receive the payload is the bytes between DPPSTART and the CRC-32 that
  precedes DPPEND. The receiver aligns to a framing set in any lane
  without losing the symbols before it, so a host need not pad after a
  short DPPEND and its next packet can start in any lane.

A received DPP is passed on only if its DPPSTART is the next packet framing
after a delivered DPH. Link commands and idle between them are allowed. It
is good when the CRC-32 run over the payload and CRC bytes leaves the
residue 0xDEBB20E3, no payload symbol is a K symbol, and the payload has
the byte count of its DPH. It is aborted by DPPABORT, by any other framing
before DPPEND, by the link going down, and by more than 1,024 payload
bytes.

SKP ordered sets
----------------

- The transmitter owes one SKP ordered set (two SKP symbols) for every 354
  symbols. It counts the words other than SKP that it sends while the link
  is up, and owes one SKP word (four SKP symbols, two ordered sets) every
  177 words. SKP words go out only at packet boundaries, ahead of
  everything else, and a DPH with its DPP counts as one packet. The owed
  count saturates at 3, and at most two SKP words are owed after a
  1,024-byte packet.
- The receiver removes every SKP symbol in any lane and packs the rest
  into four-symbol words again. The PHY's elastic buffer can add or delete
  SKPs in any lane, so a packet may arrive at any lane offset. The
  receiver finds a framing word at any offset after SKP removal and aligns
  to it.

Scrambling
----------

- The LFSR is ``X^16 + X^5 + X^4 + X^3 + 1`` with seed 0xFFFF, in the
  Galois form of the Universal Serial Bus 3.2 Specification, section
  6.4.1.
- Data symbols are scrambled by XOR with the LFSR output byte, K symbols
  are not. Header words, payload, link command words, CRCs and logical
  idle are all scrambled.
- The LFSR advances on every symbol except SKP.
- Both LFSRs are held at the seed while ``pipe_link_up`` is low. Let edge
  N be the first ``pipe_clk`` edge that samples ``pipe_link_up`` high.
  Edge N never ends a release cycle of a link reset, so with
  ``pipe_link_up`` high through the reset it is the third ``pipe_clk``
  edge after ``pipe_rst_n`` rises. The block's first U0 word appears on
  ``pipe_tx_data`` after edge N + 1 and is scrambled from the seed. On
  receive, the first word with ``pipe_rx_valid`` high that is sampled at
  edge N or later is descrambled from the seed. A host model must start
  its own stream from the seed with the first valid word it drives after
  raising ``pipe_link_up``, and must ignore the block's words before edge
  N + 1.

CRCs
----

All three CRCs are computed in reflected form. The register starts at all
ones. For each byte in transmit order and each bit LSB first, the feedback
is the bit XOR register bit 0, the register shifts right by one, and the
polynomial is XORed in when the feedback is 1. The value sent is the
inverted register.

.. list-table::
   :header-rows: 1
   :widths: 12 18 35 35

   * - CRC
     - Polynomial (reflected)
     - Covers
     - Placement and check value
   * - CRC-32
     - 0xEDB88320
     - DPP payload bytes
     - Four bytes little-endian after the payload. ASCII "123456789"
       gives 0xCBF43926.
   * - CRC-16
     - 0xD008 (0x100B)
     - The 12 header bytes
     - Little-endian in bytes 0 and 1 of the CRC word. ASCII "123456789"
       gives 0x0A3D.
   * - CRC-5
     - 0x14 (0x05)
     - The 11 information bits of a link control or command word, bit 0
       first, register of 5 bits
     - Bits 15:11, register bit 0 at bit 11

Link control and command words
------------------------------

The link control word of a header packet holds the header sequence number
in bits 2:0, the DL flag in bit 9 (set when the header is resent) and the
CRC-5 in bits 15:11. Bits 8:3 and 10 are 0.

A link command word holds 11 information bits and the CRC-5 in bits 15:11.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25

   * - Command
     - Information
     - Command word with CRC-5
   * - LGOOD_n (n 0 to 7)
     - 0x000 + n
     - 0x1000 for LGOOD_0, 0x6807 for LGOOD_7
   * - LCRD_x (A to D)
     - 0x080 + x
     - 0xA080 for LCRD_A, 0xE083 for LCRD_D
   * - LRTY
     - 0x100
     - 0x3900
   * - LBAD
     - 0x180
     - 0x8980

A link command is accepted when its two copies are equal, its CRC-5
checks and none of its symbols is a K symbol. Anything else, and every
other link command, is ignored.

Sequence numbers, credits and retry
-----------------------------------

- Header sequence numbers are 3 bits wide in each direction. After a reset
  the transmitter starts at 0 and the receiver expects 0.
- Each side has a receive buffer of four headers, credits A to D. The
  block sends a new header packet only while it holds a credit, and each
  LCRD_x from the host returns credit ``x``, in the order A, B, C, D, A.
  An LCRD out of that order means that one was lost, and it raises
  ``pipe_link_recover``. The block sends LCRD_x to the host as soon as it
  has delivered one of the host's header packets, because the protocol
  units never stall receive.
- LGOOD_n acknowledges the header packet with sequence number ``n`` and
  every earlier one still outstanding, so a lost LGOOD is covered by the
  next one. An LGOOD whose ``n`` is not outstanding is ignored, except as
  the host's advertisement after link up. The retry buffer holds the four headers sent and not yet
  acknowledged, and no new header is sent while it is full.
- LBAD asks for every unacknowledged header again. The sender answers with
  LRTY and then resends them in order with DL set. A resent header uses
  the credit it already holds. A DPH is resent without its DPP, so the
  host treats the data as missing and asks for it again with an ACK that
  has RTY set.
- A header packet with a bad CRC-16 or CRC-5, a K symbol among its words,
  or cut short by another framing set is answered with LBAD, and later
  header packets are dropped until LRTY arrives. A header packet with good
  CRCs but an unexpected sequence number is dropped and raises
  ``pipe_link_recover``. Every later header is then dropped without LGOOD,
  LCRD or LBAD until ``pipe_link_up`` falls, and the advertisement after
  link up tells the host which headers to resend.
- Every good header in sequence is delivered, whatever its type or
  address, and answered with LGOOD_n and then LCRD_x. One LGOOD can answer
  several headers delivered in quick succession, because it always
  carries the last sequence number delivered.
- At each packet boundary the transmitter chooses, in this order, an owed
  SKP word, a link command (LBAD, then LRTY, then LGOOD, then LCRD), a
  header to resend, and a new header.

Timers and Recovery
-------------------

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Timer
     - Timeout
     - Runs
   * - PENDING_HP_TIMER
     - 3 us (375 link cycles)
     - While a header packet sent is not acknowledged, or the host's
       advertisement is awaited. Restarted by each LGOOD that acknowledges
       a header, by LBAD and by each resent header.
   * - CREDIT_HP_TIMER
     - 5 ms (625,000 link cycles)
     - While the block holds fewer than four credits, restarted by each
       LCRD accepted
   * - DPP wait
     - 4 us (500 link cycles)
     - In ``bulk_out`` and ``ep0_bridge``, from the delivery of an OUT DPH
       of their endpoint until its DPP starts. When it runs out the DPP
       counts as missing.

A timer running out, a header packet received out of sequence, or an LCRD
out of order raises ``pipe_link_recover``, so a lost advertisement LGOOD
or LCRD also ends in Recovery. It is a registered output and stays high
until ``pipe_link_up`` falls. Until then the block keeps running, apart
from the header drop after a sequence error. Link down also clears a
pending LBAD or LRTY and the wait for LRTY, because the resend after link
up replaces them.

While ``pipe_link_up`` is low, ``pipe_tx_data`` and ``pipe_tx_datak`` are
0 and everything received is dropped. A DPP being received is aborted. A
DPP being sent when the link falls is not finished. Its DPH stays in the
retry buffer and is resent without the DPP after link up, so the host asks
for the data again. When ``pipe_link_up`` rises, at the end of training or
of Recovery, the block first sends logical idle until the time at which a
packet cut by the drop would have ended, at most 264 link cycles after the
first edge that samples ``pipe_link_up`` low (the packet can have begun
in the cycle of the drop, with no word shown). The SKP words owed by then
go out next. The block then:

1. sends LGOOD_n with ``n`` one less than its next expected receive
   sequence number, modulo 8 (LGOOD_7 after a reset),
2. sends LCRD for each entry of its receive buffer, A to D in order (all
   four, because every header has been delivered), and expects the host's
   LCRDs from A again,
3. waits for the host's first LGOOD, applies it as an acknowledgment, and
   resends the headers still outstanding with DL set, each with a credit
   from the host's new advertisement,
4. sends new headers once both advertisements are done.

Its own transmit credit count is set to 0 when ``pipe_link_up`` falls and
is rebuilt from the host's LCRD advertisement. A ``pipe_link_up`` that is
high in the first cycle after ``pipe_rst_n`` is released counts as a
rising edge.

Requests that meet
==================

The table gives the outcome wherever two requests can meet on one
register, buffer or packet.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - ARM while a capture is armed, running or ending
     - Ignored, and not reported.
   * - ARM in IDLE before the host has acknowledged every block and the
       status packet of the previous capture, while the link side still
       has a capture open, while the link side still sees a sample reset,
       or while the link domain is in reset
     - Dropped, and reported with ARM_REFUSED.
   * - A write to any register but CONTROL during a capture (armed,
       running or ending)
     - Dropped. The capture keeps its settings.
   * - Writes in one configuration packet
     - Applied in packet order. A write after an ARM in the same packet
       is dropped, because the capture is then armed.
   * - ARM, STOP and FORCE bits in one CONTROL write
     - Each bit is judged on the state before the write. In IDLE only ARM
       acts. While ARMED, STOP ends the capture and FORCE then finds no
       armed trigger and has no effect. While running only STOP acts.
   * - STOP in IDLE or while ending
     - Ignored.
   * - STOP while ARMED
     - The capture ends without a trigger. No block is sent, and the
       status packet reports STOP with TRIGGERED clear and a block count
       of 0.
   * - STOP in the cycle in which the trigger's fire flag reaches the
       capture state
     - The trigger is taken first. The STOP is held for one cycle and then
       ends the capture like any STOP while running. A STOP one cycle
       earlier is a STOP while ARMED, and ``trig_out`` stays low.
   * - FORCE and a stage match in the same sequencer cycle
     - FORCE wins. The trigger sample is sample 0 of that word.
   * - FORCE in the cycle in which the trigger's fire flag reaches the
       capture state
     - FORCE is dropped and the stage match is the trigger.
   * - FORCE in IDLE or while running
     - Ignored.
   * - STOP in the cycle in which the LENGTH's last block takes its last
       pair
     - The capture ends at that boundary with end reason STOP and a full
       block's count in status word 6.
   * - The trigger on the last kept sample of a block
     - That block is the trigger block, and the capture sends exactly
       LENGTH blocks counted from it. With LENGTH 1 the capture ends at
       the trigger, and the block that opens in the same cycle is not
       kept.
   * - A host ACK that acknowledges a block while that block is being
       read for a resend
     - The release waits until the read has finished. The packet goes out
       complete and the host ignores it.
   * - ACK with RTY for a sequence number before the oldest unreleased
       block
     - The resend starts from the oldest unreleased block.
   * - ``sample_rst_n`` in mid-burst
     - Every block whose pointer step crossed before the freeze is sent,
       retries included, from the intact SRAMs. Then the status packet
       with end reason RESET is sent.
   * - ``sample_rst_n`` while ARMED
     - The capture ends. The status packet reports RESET with TRIGGERED
       clear and a block count of 0. Measured from the end of the
       ``sample_clk`` cycle in which the ARM acted, the status packet is
       sent when ``sample_rst_n`` falls 40 ns or more later, and not when it
       falls less than 5 ns later, when the ARM leaves no trace. In between
       it may come or not, and once ``trig_out`` has risen it comes unless
       a synchronizer goes metastable (specification, Reset of the sample
       domain alone).
   * - ``pipe_rst_n`` in mid-burst, or before the host has acknowledged
       the status packet
     - A packet being sent is cut and the link goes down, and the ring
       starts empty. The status packet reports end reason RESET and a
       block count of 0, also for a capture that the sample side has
       ended, and is sent once the link is up and the host asks for it.
   * - ECO revision: ``ring_room`` rises while a dropped block is open
     - The block stays dropped to its end. The next block that opens is
       written, with the count of the gap in its spare byte.
   * - ECO revision: STOP while a dropped block is open, or in the cycle in
       which a dropped block opens
     - The capture ends at the end of that block. Its remaining words are
       padded and not written, and the last written block, before the gap,
       is the capture's last. The capture returns to IDLE once every
       written block is complete and committed, without waiting for the
       padding. The status packet reports STOP with OVERRUN
       set and a full block's count in word 6. The blocks dropped after the
       last written block are reported in no header, and the status packet
       does not give their number.
   * - ECO revision: STOP in the cycle in which the first block after a gap
       opens
     - That block is written and padded like any block under STOP and is
       the capture's last. Its spare byte holds the count of the gap, and
       word 6 counts its samples.
   * - ECO revision: the LENGTH's last blocks dropped
     - The capture ends when the LENGTH's last block, though dropped, has
       taken its last pair. The status packet reports LENGTH with OVERRUN
       set and a full block's count in word 6. The blocks dropped after the
       last written block are reported in no header.
   * - ECO revision: ``sample_rst_n`` while blocks are being dropped
     - As in mid-burst. Every written block whose pointer step crossed
       before the freeze is sent, then the status packet with end reason
       RESET, valid samples 0 and the count of the blocks sent. Measured
       from the end of the ``sample_clk`` cycle in which the first dropped
       block opened, OVERRUN is clear when ``sample_rst_n`` falls less than
       10 ns later and set when it falls 50 ns or more later. In between it
       may read either way, because the update that carries it may not
       have crossed. The lost-block count is discarded.
   * - ECO revision: ``pipe_rst_n`` while blocks are being dropped
     - As in mid-burst. The sample side builds the final record itself, so
       OVERRUN is set exactly when a block was dropped up to and including
       the first ``sample_clk`` cycle in which the sample side sees the
       link reset (``pipe_reset_seen`` high). The status packet, with a
       block count of 0, is sent once the link is up.
   * - ECO revision: both resets while blocks are being dropped
     - The block returns to its power-on state, as in the base revision.
       The lost-block count and OVERRUN are cleared, and the next capture's
       blocks start with spare byte 0.
   * - ``pipe_rst_n`` during a frame on the controller port
     - ``ctrl_rx_valid`` falls at once and the frame is not finished.
       After the reset the bridge takes the next word from the controller
       as a descriptor, so the controller must not continue a frame begun
       before the reset.
   * - A configuration packet being applied when ``sample_rst_n`` is
       asserted
     - Writes applied before the reset are cleared with the registers,
       and the write in the crossing at the assertion is lost. The
       crossing takes no write while the sample domain is in reset, so the
       packet's remaining writes wait, are applied after the reset ends,
       and the ACK follows them.
   * - ``pipe_rst_n`` while a configuration packet's writes cross to the
       sample domain
     - The sample domain applies the writes that reached it before it saw
       the reset. The write then in the crossing may act or not, and the
       rest are lost. Unless the packet's ACK went out before the reset, no
       ACK comes, so the host sends the packet again once the link is up.
   * - A sample word in the first cycle after ``sample_rst_n`` is
       released
     - Ignored, because the block is IDLE.
   * - A configuration write waiting when ``sample_rst_n`` is released
     - Handed to the crossing once the link side sees the reset end, a
       few link cycles later, and applied normally.
   * - A controller-port word in the first cycle after ``pipe_rst_n`` is
       released
     - ``ctrl_tx_ready`` is still low in that cycle and rises at its end,
       the third ``pipe_clk`` edge after the pin rises, so the word is
       taken in the next cycle at the earliest. The first word taken is a
       descriptor and is accepted normally.
   * - PIPE words in the first cycle after ``pipe_rst_n`` is released
     - Dropped while ``pipe_link_up`` is low. If it is already high, the
       edge that ends the cycle is edge N (Scrambling) and the link starts
       its advertisement at once.
   * - A new SETUP while an earlier SETUP is still unsent to the
       controller
     - The new SETUP replaces the old one, which is never passed on.
   * - A new SETUP while an earlier SETUP is being passed to the
       controller
     - The frame in progress is closed with the error word, and the new
       SETUP follows in a frame of its own. A SETUP is being passed once
       its descriptor is on the port with ``ctrl_rx_valid`` high, taken or
       not.
   * - ``ctrl_rx_ready`` low in a cycle from an accepted OUT DPH to two
       cycles before the frame's last word appears
     - The rest is dropped, the frame is closed with the error word, and
       the packet is answered ACK with RTY. A low cycle later than that
       only delays the frame.
   * - A Bulk-OUT DPH resent with DL
     - ACK with RTY at once, or NRDY while the previous packet is still
       being applied. An endpoint 0 DPH resent with DL is handled like
       any DPH whose DPP is missing, so an accepted one is answered ACK
       with RTY when the DPP wait runs out or the next header arrives.
   * - A Bulk-OUT packet while the previous one is still being applied
     - NRDY, then ERDY when the buffer has drained.
   * - Headers from ``bulk_out``, ``ep0_bridge`` and ``bulk_in`` ready in
       the same cycle
     - Sent in that order of priority. A grant is held from a header's
       acceptance until its DPP has been read.
   * - Link commands, a resend and a new header due at one packet
       boundary
     - Sent in the order given under Sequence numbers, credits and retry.
