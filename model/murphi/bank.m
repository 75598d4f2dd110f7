-- Track-buffer bank protocol of both directions, one rule per message or step.

const
  BANKS : 2;
  BAND_TOP : 2;
  LBA_TOP : 2;
  SEQUENCE_TOP : 3;
  CHANNEL_TOP : 2;

  -- transfers of a full record
  RECORD_LENGTH : 2;

  -- the window releases only its lowest LBA, and only once that verdict is out
  RELEASE_LOWEST_ONLY : true;

  -- band done once the whole closed window is released
  BAND_DONE_WHEN_EMPTY : true;

  -- the window releases only when it is full or closed
  RELEASE_NEEDS_FULL_WINDOW : true;

  -- rx_slot_ready stays low until nrz_rx has sampled the low level
  SLOT_LOW_SEEN : true;

type
  bank_t : 0..BANKS - 1;
  lba_t : 0..LBA_TOP;
  sequence_t : 0..SEQUENCE_TOP;
  index_t : 0..BAND_TOP - 1;
  band_size_t : 0..BAND_TOP;
  transfer_t : 0..RECORD_LENGTH;
  channel_size_t : 0..CHANNEL_TOP;

  bank_state_t : enum {
    FREE,
    STAGING, STAGED, SENDING, AWAIT_SENT,
    RESERVED, FILLING, VERDICT, DRAINING
  };

  bank_info_t : record
    state : bank_state_t;
    data : sequence_t;
    index : index_t;
    lba : lba_t;
  end;

  kind_t : enum { MARK_START, TRANSFER, MARK_END };

  message_t : record
    kind : kind_t;
    tag : sequence_t;
    failed : boolean;
  end;

  channel_t : record
    size : channel_size_t;
    entry : array [0 .. CHANNEL_TOP - 1] of message_t;
  end;

  ready_state_t : enum { WAIT_LOW, WAIT_HIGH, READY };

var
  -- CORE SIDE
  bank : array [bank_t] of bank_info_t;
  read_mode : boolean;
  band_read : boolean;
  intake_sequence : sequence_t;
  send_sequence : sequence_t;
  sender_busy : boolean;
  sender_bank : bank_t;
  sender_step : kind_t;
  fetch_index : band_size_t;
  window_closed : boolean;
  record_index : band_size_t;
  checker_busy : boolean;
  checker_bank : bank_t;
  checker_count : transfer_t;
  slot_ready : boolean;

  -- WRITE ELASTIC BUFFER AND NRZ TRANSMIT
  write_buffer : channel_t;
  sent_queue : channel_t;
  transmit_busy : boolean;
  transmit_tag : sequence_t;
  transmit_expected : sequence_t;

  -- READ CHANNEL, NRZ RECEIVE AND READ ELASTIC BUFFER
  read_buffer : channel_t;
  slot_ready_synchronised : boolean;
  ready_state : ready_state_t;
  receive_busy : boolean;
  receive_count : transfer_t;
  receive_error : boolean;
  receive_index : band_size_t;

  -- FIRMWARE AND CHECKS
  band_size : band_size_t;
  band_last : boolean;
  band_lba : array [index_t] of lba_t;
  released : band_size_t;
  last_released_lba : lba_t;

-- CHANNELS
procedure push(var channel : channel_t; kind : kind_t; tag : sequence_t; failed : boolean);
begin
  assert channel.size < CHANNEL_TOP "put into a full channel";
  channel.entry[channel.size].kind := kind;
  channel.entry[channel.size].tag := tag;
  channel.entry[channel.size].failed := failed;
  channel.size := channel.size + 1;
end;

procedure pop(var channel : channel_t);
begin
  for i := 0 to CHANNEL_TOP - 2 do
    if i + 1 < channel.size then
      channel.entry[i] := channel.entry[i + 1];
    endif;
  endfor;
  channel.size := channel.size - 1;
  undefine channel.entry[channel.size];
end;

procedure clear_bank(b : bank_t);
begin
  bank[b].state := FREE;
  undefine bank[b].data;
  undefine bank[b].index;
  undefine bank[b].lba;
end;

-- Band done: CTRL.BAND_READ clears, read mode ends and the window and the
-- descriptor bookkeeping start afresh for the next band.
procedure finish_band();
begin
  band_read := false;
  read_mode := false;
  band_size := 0;
  band_last := false;
  undefine band_lba;
  released := 0;
  undefine last_released_lba;
  fetch_index := 0;
  window_closed := false;
  record_index := 0;
  receive_index := 0;
end;

-- HELPERS
function is_write_state(s : bank_state_t) : boolean;
begin
  return s = STAGING | s = STAGED | s = SENDING | s = AWAIT_SENT;
end;

function is_read_state(s : bank_state_t) : boolean;
begin
  return s = RESERVED | s = FILLING | s = VERDICT | s = DRAINING;
end;

function banks_in(s : bank_state_t) : 0..BANKS;
var
  total : 0..BANKS;
begin
  total := 0;
  for b : bank_t do
    if bank[b].state = s then
      total := total + 1;
    endif;
  endfor;
  return total;
end;

function all_banks_free() : boolean;
begin
  return banks_in(FREE) = BANKS;
end;

function next_slot_reserved() : boolean;
begin
  for b : bank_t do
    if bank[b].state = RESERVED then
      if bank[b].index = record_index then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- Lowest LBA among the unreleased read banks that are not yet draining.
function window_lowest_is(b : bank_t) : boolean;
begin
  for other : bank_t do
    if other != b & (bank[other].state = RESERVED | bank[other].state = FILLING | bank[other].state = VERDICT) then
      if bank[other].lba < bank[b].lba then
        if RELEASE_LOWEST_ONLY | bank[other].state = VERDICT then
          return false;
        endif;
      endif;
    endif;
  endfor;
  return true;
end;

function quiet() : boolean;
begin
  return !read_mode & !band_read & all_banks_free()
    & write_buffer.size = 0 & sent_queue.size = 0 & read_buffer.size = 0
    & !transmit_busy & !receive_busy & !checker_busy & !sender_busy;
end;

-- WRITE INTAKE
ruleset b : bank_t do
  rule "first word of a write sector"
    !read_mode & !band_read & bank[b].state = FREE & banks_in(STAGING) = 0
  ==>
  begin
    bank[b].state := STAGING;
    bank[b].data := intake_sequence;
    intake_sequence := (intake_sequence + 1) % (SEQUENCE_TOP + 1);
  end;

  rule "last word of a write sector"
    bank[b].state = STAGING
  ==>
  begin
    bank[b].state := STAGED;
  end;
end;

-- TX SEQUENCER
ruleset b : bank_t do
  rule "start sending the oldest staged sector"
    !sender_busy & bank[b].state = STAGED & bank[b].data = send_sequence
    & write_buffer.size < CHANNEL_TOP
  ==>
  begin
    push(write_buffer, MARK_START, bank[b].data, false);
    bank[b].state := SENDING;
    sender_busy := true;
    sender_bank := b;
    sender_step := TRANSFER;
  end;
end;

rule "send sector data"
  sender_busy & sender_step = TRANSFER & write_buffer.size < CHANNEL_TOP
==>
begin
  push(write_buffer, TRANSFER, bank[sender_bank].data, false);
  sender_step := MARK_END;
end;

rule "send record end"
  sender_busy & sender_step = MARK_END & write_buffer.size < CHANNEL_TOP
==>
begin
  push(write_buffer, MARK_END, bank[sender_bank].data, false);
  bank[sender_bank].state := AWAIT_SENT;
  send_sequence := (send_sequence + 1) % (SEQUENCE_TOP + 1);
  sender_busy := false;
  undefine sender_bank;
  undefine sender_step;
end;

-- NRZ TRANSMIT (rc_clk)
rule "nrz transmit takes a message"
  write_buffer.size > 0 & sent_queue.size < CHANNEL_TOP
==>
var
  message : message_t;
begin
  message := write_buffer.entry[0];
  pop(write_buffer);
  switch message.kind
  case MARK_START:
    assert !transmit_busy "write record start inside a record";
    assert message.tag = transmit_expected "write sectors sent out of intake order";
    transmit_busy := true;
    transmit_tag := message.tag;
  case TRANSFER:
    assert transmit_busy "write transfer outside a record";
    assert message.tag = transmit_tag "write record carries another sector's data";
  case MARK_END:
    assert transmit_busy "write record end outside a record";
    assert message.tag = transmit_tag "write record end of another sector";
    push(sent_queue, MARK_END, message.tag, false);
    transmit_busy := false;
    undefine transmit_tag;
    transmit_expected := (transmit_expected + 1) % (SEQUENCE_TOP + 1);
  endswitch;
end;

-- The rc-side read pointer has passed a record's end (tx_record_sent).
rule "record sent reaches the core"
  sent_queue.size > 0
==>
var
  found : boolean;
begin
  found := false;
  for b : bank_t do
    if bank[b].state = AWAIT_SENT then
      if bank[b].data = sent_queue.entry[0].tag then
        assert !found "two banks wait for one sent record";
        found := true;
        clear_bank(b);
      endif;
    endif;
  endfor;
  assert found "record sent with no bank waiting for it";
  pop(sent_queue);
end;

-- FIRMWARE
-- Descriptors may be written before or after the band read request; the
-- window polls for one that is not written yet.
ruleset lba : lba_t; last : boolean do
  rule "firmware writes a read descriptor"
    !band_last & band_size < BAND_TOP & (band_size = BAND_TOP - 1 -> last)
    & !exists i : index_t do i < band_size & band_lba[i] = lba endexists
  ==>
  begin
    band_lba[band_size] := lba;
    band_size := band_size + 1;
    band_last := last;
  end;
end;

rule "firmware requests a band read"
  !band_read
==>
begin
  band_read := true;
end;

rule "staged writes drained, enter read mode"
  band_read & !read_mode & all_banks_free() & !sender_busy
  & write_buffer.size = 0 & sent_queue.size = 0
==>
begin
  read_mode := true;
end;

-- RELEASE WINDOW
ruleset b : bank_t do
  rule "fetch the next read descriptor into a free bank"
    read_mode & !window_closed & fetch_index < band_size & bank[b].state = FREE
  ==>
  begin
    bank[b].state := RESERVED;
    bank[b].index := fetch_index;
    bank[b].lba := band_lba[fetch_index];
    if fetch_index = band_size - 1 & band_last then
      window_closed := true;
    endif;
    fetch_index := fetch_index + 1;
  end;

  -- The window releases only when it is full or closed by last_in_band,
  -- because a descriptor not yet fetched may hold a lower LBA.
  rule "release the window's lowest sector"
    bank[b].state = VERDICT & banks_in(DRAINING) = 0
    & (!RELEASE_NEEDS_FULL_WINDOW | window_closed | banks_in(FREE) = 0)
    & window_lowest_is(b)
  ==>
  begin
    bank[b].state := DRAINING;
  end;

  rule "last word of a released sector"
    bank[b].state = DRAINING
  ==>
  begin
    if !isundefined(bank[b].data) then
      assert bank[b].data = bank[b].index "released sector is not the record written into its bank";
    endif;
    if released > 0 then
      assert bank[b].lba > last_released_lba "releases of a band out of LBA order";
    endif;
    last_released_lba := bank[b].lba;
    released := released + 1;
    if !BAND_DONE_WHEN_EMPTY & band_last & bank[b].index = band_size - 1 then
      finish_band();
    endif;
    clear_bank(b);
  end;
end;

rule "band done"
  BAND_DONE_WHEN_EMPTY & read_mode & window_closed & released = fetch_index
==>
begin
  finish_band();
end;

-- SLOT READY HANDSHAKE
-- The core lowers rx_slot_ready when it takes a record start and keeps it
-- low until the rc side has seen the low level (the 8-cycle minimum).
rule "core raises slot ready"
  !slot_ready & (!SLOT_LOW_SEEN | !slot_ready_synchronised)
  & read_mode & next_slot_reserved()
==>
begin
  slot_ready := true;
end;

-- nrz_rx samples the synchroniser output at every rc_clk edge, so the
-- synchroniser and the ready state move in one rule.
rule "slot ready crosses to rc_clk"
  slot_ready_synchronised != slot_ready
==>
begin
  slot_ready_synchronised := slot_ready;
  if ready_state = WAIT_LOW & !slot_ready_synchronised then
    ready_state := WAIT_HIGH;
  endif;
  if ready_state = WAIT_HIGH & slot_ready_synchronised then
    ready_state := READY;
  endif;
end;

rule "nrz receive sees slot ready low"
  ready_state = WAIT_LOW & !slot_ready_synchronised
==>
begin
  ready_state := WAIT_HIGH;
end;

rule "nrz receive sees slot ready high"
  ready_state = WAIT_HIGH & slot_ready_synchronised
==>
begin
  ready_state := READY;
end;

-- READ CHANNEL AND NRZ RECEIVE (rc_clk)
rule "read channel starts a record"
  ready_state = READY & receive_index < band_size & !receive_busy
  & read_buffer.size < CHANNEL_TOP
==>
begin
  push(read_buffer, MARK_START, receive_index, false);
  receive_busy := true;
  receive_count := 0;
  receive_error := false;
  receive_index := receive_index + 1;
  ready_state := WAIT_LOW;
end;

rule "read channel starts a record early"
  ready_state = READY & receive_index < band_size & receive_busy
  & receive_count > 0 & receive_count < RECORD_LENGTH
  & read_buffer.size + 2 <= CHANNEL_TOP
==>
begin
  push(read_buffer, MARK_END, receive_index - 1, receive_error);
  push(read_buffer, MARK_START, receive_index, false);
  receive_count := 0;
  receive_error := false;
  receive_index := receive_index + 1;
  ready_state := WAIT_LOW;
end;

rule "read channel sends a transfer"
  receive_busy & receive_count < RECORD_LENGTH & read_buffer.size < CHANNEL_TOP
==>
begin
  push(read_buffer, TRANSFER, receive_index - 1, false);
  receive_count := receive_count + 1;
end;

rule "transfer lost to overflow"
  receive_busy & receive_count < RECORD_LENGTH
==>
begin
  receive_count := receive_count + 1;
  receive_error := true;
end;

rule "record end after its last transfer or an idle gap"
  receive_busy & receive_count > 0 & read_buffer.size < CHANNEL_TOP
==>
begin
  push(read_buffer, MARK_END, receive_index - 1, receive_error);
  receive_busy := false;
  receive_count := 0;
  receive_error := false;
end;

-- CHECKER (core side of the read elastic buffer)
rule "checker takes a message"
  read_buffer.size > 0
==>
var
  message : message_t;
  found : boolean;
begin
  message := read_buffer.entry[0];
  pop(read_buffer);
  switch message.kind
  case MARK_START:
    assert !checker_busy "read record start inside a record";
    assert message.tag = record_index "read record out of descriptor order";
    found := false;
    for b : bank_t do
      if !found & bank[b].state = RESERVED then
        if bank[b].index = record_index then
          found := true;
          bank[b].state := FILLING;
          checker_bank := b;
        endif;
      endif;
    endfor;
    assert found "read record with no bank reserved for it";
    checker_busy := true;
    checker_count := 0;
    record_index := record_index + 1;
    slot_ready := false;
  case TRANSFER:
    assert checker_busy "read transfer outside a record";
    assert checker_count < RECORD_LENGTH "read record longer than its length";
    bank[checker_bank].data := message.tag;
    checker_count := checker_count + 1;
  case MARK_END:
    assert checker_busy "read record end outside a record";
    assert checker_count > 0 | message.failed "read record end with no transfer and no error";
    bank[checker_bank].state := VERDICT;
    checker_busy := false;
    undefine checker_bank;
    checker_count := 0;
  endswitch;
end;

startstate "after reset"
begin
  for b : bank_t do
    clear_bank(b);
  endfor;
  read_mode := false;
  band_read := false;
  intake_sequence := 0;
  send_sequence := 0;
  sender_busy := false;
  undefine sender_bank;
  undefine sender_step;
  fetch_index := 0;
  window_closed := false;
  record_index := 0;
  checker_busy := false;
  undefine checker_bank;
  checker_count := 0;
  slot_ready := false;
  write_buffer.size := 0;
  undefine write_buffer.entry;
  sent_queue.size := 0;
  undefine sent_queue.entry;
  transmit_busy := false;
  undefine transmit_tag;
  transmit_expected := 0;
  read_buffer.size := 0;
  undefine read_buffer.entry;
  slot_ready_synchronised := false;
  ready_state := WAIT_HIGH;
  receive_busy := false;
  receive_count := 0;
  receive_error := false;
  receive_index := 0;
  band_size := 0;
  band_last := false;
  undefine band_lba;
  released := 0;
  undefine last_released_lba;
end;

-- PROPERTIES
invariant "one direction at a time"
  !(exists b : bank_t do is_write_state(bank[b].state) endexists
    & exists b : bank_t do is_read_state(bank[b].state) endexists);

invariant "write mode holds no read sector"
  !read_mode -> !exists b : bank_t do is_read_state(bank[b].state) endexists;

invariant "read mode holds no write sector"
  read_mode -> !exists b : bank_t do is_write_state(bank[b].state) endexists;

invariant "one bank per write sector"
  forall b : bank_t do forall c : bank_t do
    (b != c & is_write_state(bank[b].state) & is_write_state(bank[c].state)) -> bank[b].data != bank[c].data
  endforall endforall;

invariant "one bank per read descriptor"
  forall b : bank_t do forall c : bank_t do
    (b != c & is_read_state(bank[b].state) & is_read_state(bank[c].state)) -> bank[b].index != bank[c].index
  endforall endforall;

invariant "nrz_rx_ready low in write mode"
  !read_mode -> ready_state != READY;

liveness "every band read completes and the block returns to idle"
  quiet();
