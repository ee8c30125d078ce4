-- SIZES

const
  RING: 4;                              -- SRAM slots
  WINDOW: 1;                            -- pre-trigger window in blocks
  MAX_BLOCKS: 3;                        -- blocks a capture keeps, window included
  BURST: 4;                             -- largest NumP the device serves
  SEQ_MOD: 8;                           -- data sequence numbers
  TAG_MOD: 8;                           -- block tags written into the SRAM
  WIRE_DEPTH: 4;                        -- transaction packets on each wire

type
  slot_t: 0..RING-1;
  block_t: 0..MAX_BLOCKS;
  seq_t: 0..SEQ_MOD-1;
  tag_t: 0..TAG_MOD;                    -- TAG_MOD marks a slot being written
  nump_t: 0..BURST;
  wire_count_t: 0..WIRE_DEPTH;

  capture_t: enum { IDLE, ARMED, RUNNING, ENDING };
  kind_t: enum { DATA, STATUS, NRDY, ERDY, ACK };

  packet_t: record
    kind: kind_t;
    seq: seq_t;
    tag: tag_t;                         -- block data read from the SRAM
    nump: nump_t;
    retry: boolean;
    good: boolean;                      -- CRC-32 correct and DPP present
  end;

var
  -- SRAM RING
  ring: array [slot_t] of tag_t;
  slot_owned: array [slot_t] of boolean;  -- holds a kept block not yet released

  -- SAMPLE DOMAIN
  capture: capture_t;
  in_reset: boolean;
  next_tag: 0..TAG_MOD-1;
  filling: boolean;
  fill_slot: slot_t;
  write_slot: slot_t;
  last_done_slot: slot_t;
  pre_blocks: 0..WINDOW;
  written: block_t;                     -- complete blocks counted from the first kept
  write_pointer: block_t;
  start_slot: slot_t;
  record_toggle: boolean;
  record_ack_seen: boolean;
  status_toggle: boolean;
  status_blocks: block_t;
  status_out: boolean;
  status_ack_seen: boolean;
  released_seen: block_t;
  all_acked_seen: boolean;
  acks_trusted: boolean;                -- acknowledge synchronizers follow the link again
  cleared_pending: boolean;

  -- LINK DOMAIN
  reset_seen: boolean;                  -- partner reset indication after its synchronizer
  frozen: boolean;
  open: boolean;
  link_start_slot: slot_t;
  record_ack: boolean;
  link_pointer: block_t;
  released: block_t;
  release_owed: block_t;
  acked_seq: seq_t;
  acked_block: block_t;
  next_seq: seq_t;
  next_block: block_t;
  window_seq: seq_t;
  window_nump: nump_t;
  read_stage: 0..3;
  read_seq: seq_t;
  read_slot: slot_t;
  status_ack: boolean;
  status_held: boolean;
  total_blocks: block_t;
  status_sent: boolean;
  erdy_owed: boolean;

  -- HOST
  host_seq: seq_t;
  host_blocks: block_t;
  host_waits_erdy: boolean;
  first_tag: 0..TAG_MOD-1;              -- tag of the first kept block

  -- WIRES
  to_host: array [0..WIRE_DEPTH-1] of packet_t;
  to_host_count: wire_count_t;
  to_device: array [0..WIRE_DEPTH-1] of packet_t;
  to_device_count: wire_count_t;

-- WIRE HELPERS

procedure send_to_host(kind: kind_t; seq: seq_t; tag: tag_t; nump: nump_t);
begin
  assert to_host_count < WIRE_DEPTH "wire to host overflows";
  to_host[to_host_count].kind := kind;
  to_host[to_host_count].seq := seq;
  to_host[to_host_count].tag := tag;
  to_host[to_host_count].nump := nump;
  to_host[to_host_count].retry := false;
  to_host[to_host_count].good := true;
  to_host_count := to_host_count + 1;
end;

procedure send_ack(seq: seq_t; nump: nump_t; retry: boolean);
begin
  assert to_device_count < WIRE_DEPTH "wire to device overflows";
  to_device[to_device_count].kind := ACK;
  to_device[to_device_count].seq := seq;
  to_device[to_device_count].tag := 0;
  to_device[to_device_count].nump := nump;
  to_device[to_device_count].retry := retry;
  to_device[to_device_count].good := true;
  to_device_count := to_device_count + 1;
end;

procedure pop_to_host();
begin
  for i: 0..WIRE_DEPTH-2 do
    if i + 1 < to_host_count then
      to_host[i] := to_host[i+1];
    end;
  end;
  undefine to_host[to_host_count-1];
  to_host_count := to_host_count - 1;
end;

procedure pop_to_device();
begin
  for i: 0..WIRE_DEPTH-2 do
    if i + 1 < to_device_count then
      to_device[i] := to_device[i+1];
    end;
  end;
  undefine to_device[to_device_count-1];
  to_device_count := to_device_count - 1;
end;

-- LINK HELPERS

function block_ready(): boolean;
begin
  return open & next_block < link_pointer;
end;

function status_ready(): boolean;
begin
  return open & !status_sent & ((status_held & link_pointer = total_blocks) | frozen)
    & acked_block = link_pointer & release_owed = 0 & read_stage = 0;
end;

function in_window(): boolean;
begin
  return (next_seq + SEQ_MOD - window_seq) % SEQ_MOD < window_nump;
end;

procedure close_capture();
begin
  open := false;
  frozen := false;
  link_pointer := 0;
  released := 0;
  acked_block := 0;
  next_block := 0;
  status_held := false;
  status_sent := false;
  total_blocks := 0;
  undefine link_start_slot;
  -- the acknowledge waits for the host, so ENDING also means the link is done
  status_ack := status_toggle;
end;

-- START

startstate "power on"
begin
  undefine ring;
  for s: slot_t do
    slot_owned[s] := false;
  end;

  capture := IDLE;
  in_reset := false;
  next_tag := 0;
  filling := false;
  undefine fill_slot;
  write_slot := 0;
  undefine last_done_slot;
  pre_blocks := 0;
  written := 0;
  write_pointer := 0;
  undefine start_slot;
  record_toggle := false;
  record_ack_seen := false;
  status_toggle := false;
  status_blocks := 0;
  status_out := false;
  status_ack_seen := false;
  released_seen := 0;
  all_acked_seen := true;
  acks_trusted := true;
  cleared_pending := false;

  reset_seen := false;
  frozen := false;
  open := false;
  undefine link_start_slot;
  record_ack := false;
  link_pointer := 0;
  released := 0;
  release_owed := 0;
  acked_seq := 0;
  acked_block := 0;
  next_seq := 0;
  next_block := 0;
  window_seq := 0;
  window_nump := 0;
  read_stage := 0;
  undefine read_seq;
  undefine read_slot;
  status_ack := false;
  status_held := false;
  total_blocks := 0;
  status_sent := false;
  erdy_owed := false;

  host_seq := 0;
  host_blocks := 0;
  host_waits_erdy := false;
  first_tag := 0;

  undefine to_host;
  to_host_count := 0;
  undefine to_device;
  to_device_count := 0;

  send_ack(0, BURST, false);
end;

-- SAMPLE DOMAIN

rule "ARM accepted"
  !in_reset & capture = IDLE & all_acked_seen
==>
begin
  capture := ARMED;
  pre_blocks := 0;
  written := 0;
  write_pointer := 0;
  released_seen := 0;
end;

rule "block starts"
  !in_reset & !filling
  & (capture = ARMED
     | (capture = RUNNING & written < MAX_BLOCKS & written + 1 - released_seen <= RING))
==>
begin
  assert !slot_owned[write_slot] "block overwrites a slot the link still owns";
  ring[write_slot] := TAG_MOD;
  filling := true;
  fill_slot := write_slot;
  write_slot := (write_slot + 1) % RING;
end;

rule "block completes"
  !in_reset & filling
==>
begin
  ring[fill_slot] := next_tag;
  next_tag := (next_tag + 1) % TAG_MOD;
  filling := false;
  if capture = ARMED then
    if pre_blocks = WINDOW & !isundefined(last_done_slot) then
      undefine ring[last_done_slot];
    end;
    last_done_slot := fill_slot;
    if pre_blocks < WINDOW then
      pre_blocks := pre_blocks + 1;
    end;
  else
    slot_owned[fill_slot] := true;
    written := written + 1;
    if written = MAX_BLOCKS then
      capture := ENDING;
    end;
  end;
end;

rule "trigger"
  !in_reset & capture = ARMED
==>
begin
  capture := RUNNING;
  written := pre_blocks;
  if pre_blocks > 0 then
    start_slot := last_done_slot;
    slot_owned[last_done_slot] := true;
  elsif filling then
    start_slot := fill_slot;
  else
    start_slot := write_slot;
  end;
  undefine last_done_slot;
  first_tag := (next_tag + TAG_MOD - pre_blocks) % TAG_MOD;
  record_toggle := !record_toggle;
end;

rule "write pointer steps"
  !in_reset & capture != IDLE & capture != ARMED
  & record_ack_seen = record_toggle & write_pointer < written
==>
begin
  write_pointer := write_pointer + 1;
end;

rule "STOP or LENGTH ends the capture"
  !in_reset & capture = RUNNING & !filling & written > pre_blocks
==>
begin
  capture := ENDING;
end;

rule "status record sent"
  !in_reset & capture = ENDING & !status_out & write_pointer = written
  & record_ack_seen = record_toggle
==>
begin
  status_blocks := written;
  status_toggle := !status_toggle;
  status_out := true;
end;

rule "capture returns to idle"
  !in_reset & capture = ENDING & status_out & status_ack_seen = status_toggle
==>
begin
  capture := IDLE;
  status_blocks := 0;
  status_out := false;
  written := 0;
  write_pointer := 0;
end;

rule "overrun ends the capture"
  !in_reset & capture = RUNNING & !filling & written + 1 - released_seen > RING
==>
begin
  capture := ENDING;
end;

rule "sample reset asserted"
  !in_reset & capture != IDLE
==>
begin
  -- blocks that the link will never send stop being owned
  for s: slot_t do
    if slot_owned[s] then
      if !open
         | released + (s + 2 * RING - start_slot - released) % RING >= link_pointer then
        slot_owned[s] := false;
      end;
    end;
    if !slot_owned[s] then
      undefine ring[s];
    end;
  end;

  in_reset := true;
  capture := IDLE;
  filling := false;
  undefine fill_slot;
  write_slot := 0;
  undefine last_done_slot;
  pre_blocks := 0;
  written := 0;
  write_pointer := 0;
  undefine start_slot;
  record_toggle := false;
  record_ack_seen := false;
  status_toggle := false;
  status_blocks := 0;
  status_out := false;
  status_ack_seen := false;
  released_seen := 0;
  all_acked_seen := false;
  acks_trusted := false;
  cleared_pending := true;
end;

rule "sample reset released"
  in_reset & reset_seen
==>
begin
  in_reset := false;
end;

-- CROSSINGS

rule "reset indication reaches the link"
  in_reset != reset_seen & (in_reset | !cleared_pending)
==>
begin
  reset_seen := in_reset;
  if reset_seen & open then
    frozen := true;
  end;
end;

-- The cleared pointer is two flops and the cleared toggles one flop behind
-- the indication, so the link has frozen its copy before a cleared value
-- can arrive. The
-- pointer is also cleared when a capture returns to idle, and the link
-- ignores it while no capture is open.
rule "write pointer crosses"
  open & !frozen & link_pointer != write_pointer & !cleared_pending
==>
begin
  assert write_pointer > link_pointer "write pointer copy runs backwards";
  link_pointer := link_pointer + 1;
end;

-- The link takes the cleared toggles as its own while the indication is
-- high, so it never reads them as a new record or status.
rule "cleared values reach the link"
  cleared_pending & reset_seen
==>
begin
  cleared_pending := false;
  record_ack := record_toggle;
  status_ack := status_toggle;
end;

rule "start record reaches the link"
  record_toggle != record_ack & !cleared_pending
==>
begin
  assert !open & !reset_seen "start record while a capture is open";
  open := true;
  link_start_slot := start_slot;
  record_ack := record_toggle;
end;

-- After a sample reset both acknowledges are ignored until all_acked is
-- seen, because until then they may still carry the link's old toggles.
rule "record acknowledge reaches the sample domain"
  !in_reset & acks_trusted & record_ack_seen != record_ack
==>
begin
  record_ack_seen := record_ack;
end;

rule "status record reaches the link"
  status_toggle != status_ack & !status_held & !cleared_pending
==>
begin
  if frozen then
    status_ack := status_toggle;
  else
    assert open "status record with no capture open";
    status_held := true;
    total_blocks := status_blocks;
  end;
end;

rule "status acknowledge reaches the sample domain"
  !in_reset & acks_trusted & status_ack_seen != status_ack
==>
begin
  status_ack_seen := status_ack;
end;

rule "release pointer reaches the sample domain"
  !in_reset & capture != IDLE & capture != ARMED & released_seen < released
==>
begin
  released_seen := released_seen + 1;
end;

-- all_acked stays low while the link still sees the partner reset, so a
-- new capture cannot start before the link is ready for its record.
rule "all_acked reaches the sample domain"
  !in_reset & all_acked_seen != (!open & !reset_seen)
==>
begin
  all_acked_seen := !open & !reset_seen;
  if all_acked_seen then
    acks_trusted := true;
  end;
end;

-- LINK DOMAIN

rule "ACK reaches bulk_in"
  to_device_count > 0 & to_host_count < WIRE_DEPTH
==>
var
  packet: packet_t;
  count: seq_t;
  sent: seq_t;
begin
  packet := to_device[0];
  pop_to_device();
  count := (packet.seq + SEQ_MOD - acked_seq) % SEQ_MOD;
  sent := (next_seq + SEQ_MOD - acked_seq) % SEQ_MOD;
  assert count <= sent "ACK for a packet not yet sent";
  if status_sent & count = sent then
    count := count - 1;
    close_capture();
  end;
  if open then
    release_owed := release_owed + count;
    acked_block := acked_block + count;
  end;
  acked_seq := packet.seq;
  if packet.retry then
    read_stage := 0;
    undefine read_seq;
    undefine read_slot;
    next_seq := packet.seq;
    next_block := acked_block;
    status_sent := false;
  end;
  window_seq := packet.seq;
  window_nump := packet.nump;
  if packet.nump > 0 & next_seq = packet.seq & read_stage = 0
     & !block_ready() & !status_ready() then
    send_to_host(NRDY, 0, 0, 0);
    erdy_owed := true;
  end;
end;

rule "ring_release pulse"
  release_owed > 0
==>
begin
  slot_owned[(link_start_slot + released) % RING] := false;
  undefine ring[(link_start_slot + released) % RING];
  released := released + 1;
  release_owed := release_owed - 1;
end;

rule "ERDY sent"
  erdy_owed & (block_ready() | status_ready()) & to_host_count < WIRE_DEPTH
==>
begin
  send_to_host(ERDY, 0, 0, 0);
  erdy_owed := false;
end;

rule "bulk_in issues a block read"
  read_stage = 0 & !erdy_owed & block_ready() & in_window()
==>
begin
  read_stage := 1;
  read_seq := next_seq;
  read_slot := (link_start_slot + next_block) % RING;
  next_seq := (next_seq + 1) % SEQ_MOD;
  next_block := next_block + 1;
end;

rule "read pipeline advances"
  read_stage = 1 | read_stage = 2
==>
begin
  read_stage := read_stage + 1;
end;

rule "data packet leaves"
  read_stage = 3 & to_host_count < WIRE_DEPTH
==>
begin
  assert ring[read_slot] != TAG_MOD "block sent from a slot being written";
  send_to_host(DATA, read_seq, ring[read_slot], 0);
  read_stage := 0;
  undefine read_seq;
  undefine read_slot;
end;

rule "status packet leaves"
  !erdy_owed & status_ready() & in_window() & to_host_count < WIRE_DEPTH
==>
begin
  send_to_host(STATUS, next_seq, 0, 0);
  next_seq := (next_seq + 1) % SEQ_MOD;
  status_sent := true;
end;

-- HOST

rule "host takes a data packet"
  to_host_count > 0 & to_host[0].kind = DATA & to_device_count < WIRE_DEPTH
==>
var
  packet: packet_t;
begin
  packet := to_host[0];
  pop_to_host();
  if packet.seq = host_seq then
    assert packet.tag = (first_tag + host_blocks) % TAG_MOD
      "block delivered out of order, twice or stale";
    host_blocks := host_blocks + 1;
    host_seq := (host_seq + 1) % SEQ_MOD;
    send_ack(host_seq, BURST, false);
  else
    assert (packet.seq + SEQ_MOD - host_seq) % SEQ_MOD < BURST
      "data packet behind the host's sequence";
  end;
end;

rule "host takes a data packet with a bad DPP or none"
  to_host_count > 0 & to_host[0].kind = DATA & to_device_count < WIRE_DEPTH
==>
var
  packet: packet_t;
begin
  packet := to_host[0];
  pop_to_host();
  if packet.seq = host_seq then
    send_ack(host_seq, BURST, true);
  end;
end;

rule "host takes the status packet"
  to_host_count > 0 & to_host[0].kind = STATUS & to_device_count < WIRE_DEPTH
==>
var
  packet: packet_t;
begin
  packet := to_host[0];
  pop_to_host();
  if packet.seq = host_seq then
    assert host_blocks = link_pointer "status packet before the last block";
    host_seq := (host_seq + 1) % SEQ_MOD;
    host_blocks := 0;
    undefine first_tag;
    send_ack(host_seq, BURST, false);
  end;
end;

rule "host takes NRDY"
  to_host_count > 0 & to_host[0].kind = NRDY
==>
begin
  pop_to_host();
  host_waits_erdy := true;
end;

rule "host takes ERDY"
  to_host_count > 0 & to_host[0].kind = ERDY & to_device_count < WIRE_DEPTH
==>
begin
  pop_to_host();
  assert host_waits_erdy "ERDY the host does not expect";
  host_waits_erdy := false;
  send_ack(host_seq, BURST, false);
end;

-- PROPERTIES

invariant "no block released before its ACK"
  open & !status_sent -> released + release_owed <= host_blocks;

invariant "link never runs ahead of the write pointer"
  open -> next_block <= link_pointer;

liveness "a capture can always finish"
  capture = IDLE & !open & !in_reset;
