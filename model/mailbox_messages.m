-- Mailbox hand-over between the datagram threads and the MCU, one message per rule

const
  THREADS : 2;
  CELLS : 2;
  NO_OWNER : THREADS;

  -- cell contents, named by who wrote them
  STALE : 0;
  MESSAGE : 1;
  PENDING_DATA : 2;
  FRAME_DATA : 3;

type
  thread_id : 0..THREADS-1;
  owner_id : 0..THREADS;
  cell_id : 0..CELLS-1;
  position : 0..CELLS;
  cell_data : 0..FRAME_DATA+THREADS-1;
  mailbox_id : enum { WRITE_MBX, READ_MBX };
  owner_phase : enum { OPEN, AWAIT_EOF, PENDING };

  mailbox_state : record
    full : boolean;
    owner : owner_id;
    phase : owner_phase;
    tail_on_wire : boolean;
    delivered : boolean;
    cell : array [cell_id] of cell_data;
    holders : array [thread_id] of boolean;
    sequence : boolean;
  end;

  thread_state : record
    in_frame : boolean;
    next_cell : array [mailbox_id] of position;
    datagram_granted : array [mailbox_id] of boolean;
    read_cell : array [cell_id] of boolean;
  end;

  mcu_state : record
    read_next : position;
    read_sequence : boolean;
    write_next : position;
  end;

var
  mailbox : array [mailbox_id] of mailbox_state;
  thread : array [thread_id] of thread_state;
  mcu : mcu_state;
  resets_over : boolean;


function RightState(m : mailbox_id) : boolean;
begin
  if m = WRITE_MBX then
    return !mailbox[m].full;
  else
    return mailbox[m].full;
  endif;
end;

function HolderCount(m : mailbox_id) : 0..THREADS;
var count : 0..THREADS;
begin
  count := 0;
  for t : thread_id do
    if mailbox[m].holders[t] then
      count := count + 1;
    endif;
  endfor;
  return count;
end;


-- Ownership ends

procedure Release(m : mailbox_id);
begin
  if m = WRITE_MBX then
    for c : cell_id do
      if mailbox[m].cell[c] != MESSAGE then
        mailbox[m].cell[c] := STALE;
      endif;
    endfor;
  endif;
  mailbox[m].owner := NO_OWNER;
  undefine mailbox[m].phase;
  undefine mailbox[m].tail_on_wire;
  undefine mailbox[m].delivered;
  for t : thread_id do
    mailbox[m].holders[t] := false;
  endfor;
end;

procedure Commit(m : mailbox_id);
begin
  assert mailbox[m].delivered "hand-over committed for a frame that did not leave whole";
  if m = WRITE_MBX then
    assert !mailbox[m].full "commit into a FULL write mailbox";
    for c : cell_id do
      assert mailbox[m].cell[c] = PENDING_DATA "committed write mailbox holds data of another frame";
      mailbox[m].cell[c] := MESSAGE;
    endfor;
    mailbox[m].full := true;
    mailbox[m].sequence := !mailbox[m].sequence;
  else
    assert mailbox[m].full "read mailbox emptied twice";
    for c : cell_id do
      mailbox[m].cell[c] := STALE;
    endfor;
    mailbox[m].full := false;
  endif;
  Release(m);
end;


-- Thread messages to a mailbox

procedure Access(t : thread_id; m : mailbox_id; c : cell_id);
var granted : boolean;
begin
  granted := false;

  -- Ownership is taken at the first cell only, so that a datagram that meets the
  -- mailbox in mid-message is ignored as a whole.
  if mailbox[m].owner = NO_OWNER then
    if RightState(m) & c = 0 then
      mailbox[m].owner := t;
      mailbox[m].phase := OPEN;
      granted := true;
    endif;
  elsif mailbox[m].owner = t then
    switch mailbox[m].phase
    case OPEN:
      assert RightState(m) "owned mailbox changed state under its owner";
      granted := true;
    case AWAIT_EOF, PENDING:
      granted := false;
    endswitch;
  endif;

  -- a datagram is taken or ignored as a whole
  if c = 0 then
    thread[t].datagram_granted[m] := granted;
  else
    assert thread[t].datagram_granted[m] = granted "datagram partly taken";
  endif;

  if granted then
    mailbox[m].holders[t] := true;
    assert HolderCount(m) = 1 "two threads own one mailbox";
    if m = WRITE_MBX then
      assert !mailbox[m].full "datagram write into a FULL write mailbox";
      mailbox[m].cell[c] := FRAME_DATA + t;
    else
      assert mailbox[m].cell[c] = MESSAGE "datagram read a cell that is not the MCU's message";
      thread[t].read_cell[c] := true;
    endif;
    if c = CELLS-1 then
      mailbox[m].phase := AWAIT_EOF;
    endif;
  endif;
end;

procedure MailboxFrameEnd(m : mailbox_id; t : thread_id; good : boolean);
begin
  if mailbox[m].owner = t then
    switch mailbox[m].phase
    case OPEN:
      Release(m);
    case AWAIT_EOF:
      if good then
        if m = WRITE_MBX then
          for c : cell_id do
            if mailbox[m].cell[c] = FRAME_DATA + t then
              mailbox[m].cell[c] := PENDING_DATA;
            endif;
          endfor;
        else
          for c : cell_id do
            assert thread[t].read_cell[c] "read mailbox handed over by a frame that read part of it";
          endfor;
        endif;
        mailbox[m].phase := PENDING;
        mailbox[m].tail_on_wire := true;
        mailbox[m].delivered := false;
      else
        Release(m);
      endif;
    case PENDING:
      -- end of a later frame of the owner, whose accesses were all ignored
    endswitch;
  else
    for c : cell_id do
      assert mailbox[m].cell[c] != FRAME_DATA + t "frame data left by a thread that does not own the mailbox";
    endfor;
  endif;
end;

procedure FrameEnd(t : thread_id; good : boolean);
begin
  thread[t].in_frame := false;
  for m : mailbox_id do
    thread[t].next_cell[m] := CELLS;
    undefine thread[t].datagram_granted[m];
  endfor;
  for m : mailbox_id do
    MailboxFrameEnd(m, t, good);
  endfor;
  for c : cell_id do
    thread[t].read_cell[c] := false;
  endfor;
end;


-- MCU messages

procedure McuRead(c : cell_id);
begin
  assert mailbox[WRITE_MBX].full "MCU read a write mailbox that is not FULL in mid-message";
  assert mailbox[WRITE_MBX].sequence = mcu.read_sequence "MCU read a mixture of two messages";
  assert mailbox[WRITE_MBX].cell[c] = MESSAGE "MCU read data that no good frame wrote";
  if c = CELLS-1 then
    for d : cell_id do
      mailbox[WRITE_MBX].cell[d] := STALE;
    endfor;
    mailbox[WRITE_MBX].full := false;
    mcu.read_next := CELLS;
    undefine mcu.read_sequence;
  else
    mcu.read_next := c + 1;
  endif;
end;

procedure McuWrite(c : cell_id);
begin
  assert !mailbox[READ_MBX].full "MCU wrote a read mailbox that is not EMPTY in mid-message";
  assert mailbox[READ_MBX].owner = NO_OWNER "EMPTY read mailbox has an owner";
  mailbox[READ_MBX].cell[c] := MESSAGE;
  if c = CELLS-1 then
    mailbox[READ_MBX].full := true;
    mcu.write_next := CELLS;
  else
    mcu.write_next := c + 1;
  endif;
end;


-- Resets

procedure TransmitReset();
begin
  for t : thread_id do
    if thread[t].in_frame then
      FrameEnd(t, false);
    endif;
  endfor;
  -- A pending hand-over whose frame has left whole waits for its commit.
  for m : mailbox_id do
    if mailbox[m].owner != NO_OWNER then
      if mailbox[m].phase = PENDING & mailbox[m].tail_on_wire then
        assert !mailbox[m].delivered "hand-over dropped for a frame that left whole";
        mailbox[m].tail_on_wire := false;
        Release(m);
      elsif mailbox[m].phase = PENDING then
        cover "rst_tx_n between a frame that left whole and its commit" true;
      endif;
    endif;
  endfor;
end;

procedure CoreReset();
begin
  -- The macros keep their contents, so a message the MCU is writing survives.
  for c : cell_id do
    mailbox[WRITE_MBX].cell[c] := STALE;
  endfor;
  for m : mailbox_id do
    mailbox[m].full := false;
    Release(m);
  endfor;
  for t : thread_id do
    thread[t].in_frame := false;
    for m : mailbox_id do
      thread[t].next_cell[m] := CELLS;
      undefine thread[t].datagram_granted[m];
    endfor;
    for c : cell_id do
      thread[t].read_cell[c] := false;
    endfor;
  endfor;

  -- The MCU sees the core reset and drops the message it was reading.
  mcu.read_next := CELLS;
  undefine mcu.read_sequence;
end;


startstate "reset"
begin
  for m : mailbox_id do
    mailbox[m].sequence := false;
  endfor;
  for c : cell_id do
    mailbox[READ_MBX].cell[c] := STALE;
  endfor;
  mcu.read_next := CELLS;
  undefine mcu.read_sequence;
  mcu.write_next := CELLS;
  resets_over := false;
  CoreReset();
end;


-- Threads

ruleset t : thread_id do

  rule "frame start"
    !thread[t].in_frame
  ==>
  begin
    thread[t].in_frame := true;
  end;

  ruleset m : mailbox_id do

    rule "datagram start"
      thread[t].in_frame & thread[t].next_cell[m] = CELLS
    ==>
    begin
      thread[t].next_cell[m] := 0;
    end;

    rule "datagram access"
      thread[t].in_frame & thread[t].next_cell[m] < CELLS
    ==>
    var c : cell_id;
    begin
      c := thread[t].next_cell[m];
      thread[t].next_cell[m] := c + 1;
      Access(t, m, c);
    end;

  endruleset;

  rule "frame end good"
    thread[t].in_frame &
    forall m : mailbox_id do thread[t].next_cell[m] = CELLS endforall
  ==>
  begin
    FrameEnd(t, true);
  end;

  rule "frame end bad"
    thread[t].in_frame
  ==>
  begin
    FrameEnd(t, false);
  end;

  rule "rst_rx_n"
    !resets_over
  ==>
  begin
    if thread[t].in_frame then
      FrameEnd(t, false);
    endif;
  end;

endruleset;


-- Pending hand-overs

ruleset m : mailbox_id do

  rule "frame tail sent"
    mailbox[m].owner != NO_OWNER &
    mailbox[m].phase = PENDING &
    mailbox[m].tail_on_wire
  ==>
  begin
    mailbox[m].tail_on_wire := false;
    mailbox[m].delivered := true;
  end;

  -- The commit follows the transmit port's report that the frame's last byte has left.
  rule "hand-over commit"
    mailbox[m].owner != NO_OWNER &
    mailbox[m].phase = PENDING &
    !mailbox[m].tail_on_wire
  ==>
  begin
    cover "hand-over committed" true;
    Commit(m);
  end;

endruleset;


-- MCU

rule "MCU read start"
  mcu.read_next = CELLS & mailbox[WRITE_MBX].full
==>
begin
  mcu.read_next := 0;
  mcu.read_sequence := mailbox[WRITE_MBX].sequence;
end;

rule "MCU read"
  mcu.read_next < CELLS
==>
begin
  McuRead(mcu.read_next);
end;

rule "MCU write start"
  mcu.write_next = CELLS & !mailbox[READ_MBX].full
==>
begin
  mcu.write_next := 0;
end;

rule "MCU write"
  mcu.write_next < CELLS
==>
begin
  McuWrite(mcu.write_next);
end;


-- Resets alone

rule "rst_tx_n"
  !resets_over
==>
begin
  TransmitReset();
end;

rule "rst_core_n"
  !resets_over
==>
begin
  CoreReset();
end;

-- Resets stop for good at some point, so that the liveness checks cannot lean on a
-- reset to free a mailbox.
rule "resets over"
  !resets_over
==>
begin
  resets_over := true;
end;


-- Properties

invariant "an owner in AWAIT_EOF or OPEN is in its frame"
  forall m : mailbox_id do
    mailbox[m].owner != NO_OWNER & mailbox[m].phase != PENDING
      -> thread[mailbox[m].owner].in_frame
  endforall;

invariant "EMPTY read mailbox has no owner"
  mailbox[READ_MBX].owner != NO_OWNER -> mailbox[READ_MBX].full;

invariant "FULL write mailbox has no owner"
  mailbox[WRITE_MBX].owner != NO_OWNER -> !mailbox[WRITE_MBX].full;

liveness "write mailbox ownership is released"
  mailbox[WRITE_MBX].owner = NO_OWNER;

liveness "read mailbox ownership is released"
  mailbox[READ_MBX].owner = NO_OWNER;

liveness "write mailbox handed to the MCU"
  mailbox[WRITE_MBX].full;

liveness "read mailbox handed to the master"
  !mailbox[READ_MBX].full;

cover "two threads in frames while a mailbox is owned"
  thread[0].in_frame & thread[1].in_frame &
  mailbox[WRITE_MBX].owner != NO_OWNER;
