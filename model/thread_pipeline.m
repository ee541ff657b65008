-- Thread memory stages and the arbiter of one macro, one rule firing per clk_core cycle

const
  -- size of a run, set per run by the Makefile; OTHERS are threads that only load the ports
  THREADS : 2;
  OTHERS : 0;
  PM_WORDS : 1;
  WRITE_MBX_WORDS : 0;
  READ_MBX_WORDS : 0;
  TRACKED_PM_BYTES : 1;
  PM_READS : 1;
  PM_WRITES : 1;
  VALUES : 2;
  LANES : 2;

  -- cycles between two bytes of a thread, and from EOF to the commit
  MIN_GAP : 5;
  COMMIT_MIN : 7;
  MERGE_DEPTH : 1;

  WORDS : PM_WORDS + WRITE_MBX_WORDS + READ_MBX_WORDS;
  WRITE_MBX_WORD : PM_WORDS;
  READ_MBX_WORD : PM_WORDS + WRITE_MBX_WORDS;
  LAST_LANE : LANES - 1;
  READERS : THREADS + OTHERS;
  WRITERS : THREADS + OTHERS + 1;
  HOST : THREADS + OTHERS;
  READ_WAIT_MAX : READERS - 1;
  WRITE_WAIT_MAX : WRITERS - 1;
  NO_OWNER : THREADS;

  -- choices of a thread at stage 3: nothing, PM reads and writes, mailbox bytes, datagram end
  PM_SLOT_CHOICES : 2 * (PM_WORDS + 1) - 1;
  WRITE_MBX_CHOICE : PM_SLOT_CHOICES + 1;
  READ_MBX_CHOICE : PM_SLOT_CHOICES + 2;
  END_CHOICE : PM_SLOT_CHOICES + 3;
  THREAD_CHOICES : PM_SLOT_CHOICES + 4;

  -- choices of the host: nothing, PM write, write mailbox read, read mailbox write
  HOST_PM_WRITE : 1;
  HOST_MBX_READ : HOST_PM_WRITE + PM_WORDS * VALUES;
  HOST_MBX_WRITE : HOST_MBX_READ + 3;
  HOST_CHOICES : HOST_MBX_WRITE + 3 * VALUES;


type
  thread_id : 0..THREADS-1;
  reader_id : 0..READERS-1;
  writer_id : 0..WRITERS-1;
  word_id : 0..WORDS-1;
  lane_id : 0..LANES-1;
  value : 0..VALUES-1;
  lane_mask : array [lane_id] of boolean;
  word_data : array [lane_id] of value;
  value_set : array [value] of boolean;
  word_values : array [lane_id] of value_set;
  merge_index : 0..MERGE_DEPTH-1;
  mailbox_id : enum { WRITE_MBX, READ_MBX };
  owner_id : 0..THREADS;
  owner_phase : enum { OPEN, AWAIT_EOF, PENDING };
  datagram_kind : enum { NO_DATAGRAM, WRITE_MBX_DATAGRAM, READ_MBX_DATAGRAM };
  host_op : enum { PM_WRITE, WRITE_MBX_READ, READ_MBX_WRITE };
  host_phase : enum { HOST_IDLE, HOST_REQUEST, HOST_ACCESS };
  thread_choice : 0..THREAD_CHOICES-1;
  host_choice : 0..HOST_CHOICES-1;

  merge_entry : record
    valid : boolean;
    countdown : 0..3;
    reads : boolean;
    mailbox_read : boolean;
    needs_fetch : boolean;
    writes : boolean;
    write_word : word_id;
    write_lane : lane_id;
    write_value : value;
  end;

  thread_state : record
    age : 0..MIN_GAP;

    -- slot at stage 3 to 5, until its write enters the buffer
    slot_writes : boolean;
    slot_end : boolean;
    slot_mailbox : boolean;
    slot_lane : lane_id;

    -- read side
    read_word : word_id;
    read_request : boolean;
    read_waited : 0..READ_WAIT_MAX;
    overlay_mask : lane_mask;
    overlay_data : word_data;
    fetch_allowed : word_values;
    held_valid : boolean;
    held_fresh : boolean;
    held_word : word_id;
    held_data : word_data;
    held_allowed : word_values;
    merge : array [merge_index] of merge_entry;

    -- write side
    buffer_mask : lane_mask;
    buffer_word : word_id;
    buffer_data : word_data;
    write_request : boolean;
    write_word : word_id;
    write_mask : lane_mask;
    write_data : word_data;
    write_waited : 0..WRITE_WAIT_MAX;

    -- datagram
    datagram : datagram_kind;
    mailbox_lane : 0..LANES;
    mailbox_granted : boolean;
  end;

  host_state : record
    phase : host_phase;
    op : host_op;
    word : word_id;
    mask : lane_mask;
    data : word_data;
    waited : 0..WRITE_WAIT_MAX;
    expected : word_data;
  end;

  mailbox_state : record
    full : boolean;
    owner : owner_id;
    phase : owner_phase;
    countdown : 0..COMMIT_MIN;
    message : word_data;
  end;

  port0_state : record
    active : boolean;
    writes : boolean;
    word : word_id;
    mask : lane_mask;
    data : word_data;
  end;

  port1_state : record
    active : boolean;
    reader : reader_id;
    word : word_id;
  end;

var
  memory : array [word_id] of word_data;
  thread : array [thread_id] of thread_state;
  host : host_state;
  mailbox : array [mailbox_id] of mailbox_state;
  port0 : port0_state;
  port1 : port1_state;
  round_robin0 : writer_id;
  round_robin1 : reader_id;
  other_read : array [reader_id] of boolean;
  other_write : array [reader_id] of boolean;

  -- inputs of the coming cycle
  thread_input : array [thread_id] of thread_choice;
  host_input : host_choice;


-- Small helpers

-- byte enables of a two-byte word: 1 lane 0, 2 lane 1, 3 both
function MaskOf(index : 1..3; l : lane_id) : boolean;
begin
  if l = 0 then
    return index != 2;
  else
    return index != 1;
  endif;
end;

function Empty(mask : lane_mask) : boolean;
begin
  return forall l : lane_id do !mask[l] endforall;
end;

procedure SetOnly(var s : value_set; v : value);
begin
  for x : value do
    s[x] := (x = v);
  endfor;
end;

-- Data is kept for byte 0 of PM word 0 (unless TRACKED_PM_BYTES is 0) and the last byte
-- of a mailbox word, every other byte stays 0. Words and lanes are handled alike, so a
-- fault on any byte shows on the tracked one.
function Tracked(w : word_id; l : lane_id) : boolean;
begin
  if w < PM_WORDS then
    return TRACKED_PM_BYTES > 0 & w = 0 & l = 0;
  else
    return l = LAST_LANE;
  endif;
end;

function OwnPending(t : thread_id; w : word_id; l : lane_id) : boolean;
begin
  return (thread[t].buffer_mask[l] & thread[t].buffer_word = w) |
         (thread[t].write_request & thread[t].write_word = w & thread[t].write_mask[l]);
end;


-- Decisions that each cycle needs

function ThreadNeedsInput(t : thread_id) : boolean;
begin
  return thread[t].age = MIN_GAP |
         (thread[t].age = 3 & thread[t].slot_writes);
end;

function ThreadChoiceValid(t : thread_id; k : thread_choice) : boolean;
begin
  if thread[t].age = MIN_GAP then
    if k = 0 then
      return true;
    elsif k <= PM_SLOT_CHOICES then
      return PM_WORDS > 0 & thread[t].datagram = NO_DATAGRAM &
             (k / 2 = 0 | PM_READS > 0) & (k % 2 = 0 | PM_WRITES > 0);
    elsif k = WRITE_MBX_CHOICE then
      return WRITE_MBX_WORDS > 0 &
             (thread[t].datagram = NO_DATAGRAM |
              (thread[t].datagram = WRITE_MBX_DATAGRAM & thread[t].mailbox_lane < LANES));
    elsif k = READ_MBX_CHOICE then
      return READ_MBX_WORDS > 0 &
             (thread[t].datagram = NO_DATAGRAM |
              (thread[t].datagram = READ_MBX_DATAGRAM & thread[t].mailbox_lane < LANES));
    elsif k = END_CHOICE then
      if thread[t].datagram = NO_DATAGRAM then
        return !Empty(thread[t].buffer_mask) | !isundefined(thread[t].read_word);
      else
        return thread[t].mailbox_lane = LANES;
      endif;
    else
      return false;
    endif;
  else
    -- write of the slot at age 3: PM word, lane and value, or the mailbox byte's value
    if thread[t].slot_mailbox then
      return k = 0 | (k < VALUES & Tracked(WRITE_MBX_WORD, thread[t].slot_lane));
    else
      return k < PM_WORDS * LANES * VALUES &
             (k % VALUES = 0 | Tracked(k / (LANES * VALUES), (k / VALUES) % LANES));
    endif;
  endif;
end;

-- The host writes process memory by whole words, since threads already bring single bytes.
-- It reads the write mailbox and writes the read mailbox with any byte enables.
function HostChoiceValid(k : host_choice) : boolean;
var mask : 1..3;
begin
  if k = 0 then
    return true;
  elsif k < HOST_MBX_READ then
    return (k - HOST_PM_WRITE) % VALUES = 0 | Tracked((k - HOST_PM_WRITE) / VALUES, 0);
  elsif k < HOST_MBX_WRITE then
    return WRITE_MBX_WORDS > 0;
  else
    mask := (k - HOST_MBX_WRITE) / VALUES + 1;
    return READ_MBX_WORDS > 0 & ((k - HOST_MBX_WRITE) % VALUES = 0 | mask != 1);
  endif;
end;


-- Mailbox state, seen by a thread at stage 3

procedure Release(m : mailbox_id);
begin
  mailbox[m].owner := NO_OWNER;
  undefine mailbox[m].phase;
  undefine mailbox[m].countdown;
end;

function MailboxAccess(t : thread_id; m : mailbox_id; l : lane_id) : boolean;
var right_state : boolean;
var granted : boolean;
begin
  if m = WRITE_MBX then
    right_state := !mailbox[m].full;
  else
    right_state := mailbox[m].full;
  endif;
  granted := false;
  if mailbox[m].owner = NO_OWNER then
    if right_state & l = 0 then
      mailbox[m].owner := t;
      mailbox[m].phase := OPEN;
      granted := true;
    endif;
  elsif mailbox[m].owner = t & mailbox[m].phase = OPEN then
    assert right_state "owned mailbox changed state under its owner";
    granted := true;
  endif;
  if granted & l = LAST_LANE then
    mailbox[m].phase := AWAIT_EOF;
  endif;
  return granted;
end;

procedure MailboxFrameEnd(t : thread_id);
begin
  for m : mailbox_id do
    if mailbox[m].owner = t then
      switch mailbox[m].phase
      case OPEN:
        Release(m);
      case AWAIT_EOF:
        mailbox[m].phase := PENDING;
        mailbox[m].countdown := COMMIT_MIN;
      case PENDING:
        -- a later frame of the owner, all its accesses were ignored
      endswitch;
    endif;
  endfor;
end;


-- Stage 3: mailbox check, fetch request, own data for the fetch, merge entry

procedure PushMerge(t : thread_id; reads : boolean; mailbox_read : boolean;
                    needs_fetch : boolean; writes : boolean);
var placed : boolean;
begin
  placed := false;
  for i : merge_index do
    if !placed & !thread[t].merge[i].valid then
      thread[t].merge[i].valid := true;
      thread[t].merge[i].countdown := 3;
      thread[t].merge[i].reads := reads;
      thread[t].merge[i].mailbox_read := mailbox_read;
      thread[t].merge[i].needs_fetch := needs_fetch;
      thread[t].merge[i].writes := writes;
      placed := true;
    endif;
  endfor;
  assert placed "more slots waiting for their merge than the thread holds";
end;

procedure StartRead(t : thread_id; w : word_id; mailbox_read : boolean; writes : boolean);
var fetch : boolean;
begin
  fetch := isundefined(thread[t].read_word) | thread[t].read_word != w;
  if fetch then
    assert !thread[t].read_request & !(port1.active & port1.reader = t) "fetch requested before the previous fetch returned";
    thread[t].read_word := w;
    thread[t].read_request := true;
    thread[t].read_waited := 0;

    -- own-write forwarding: earlier writes of this thread still in the request or the buffer
    for l : lane_id do
      thread[t].overlay_mask[l] := false;
      undefine thread[t].overlay_data[l];
      if thread[t].write_request & thread[t].write_word = w & thread[t].write_mask[l] then
        thread[t].overlay_mask[l] := true;
        thread[t].overlay_data[l] := thread[t].write_data[l];
      endif;
      if thread[t].buffer_mask[l] & thread[t].buffer_word = w then
        thread[t].overlay_mask[l] := true;
        thread[t].overlay_data[l] := thread[t].buffer_data[l];
      endif;
    endfor;
  endif;
  PushMerge(t, true, mailbox_read, fetch | thread[t].read_request, writes);
end;

procedure Stage3(t : thread_id; k : thread_choice);
var read_index : 0..PM_WORDS;
var granted : boolean;
var lane : lane_id;
begin
  thread[t].slot_writes := false;
  thread[t].slot_end := false;
  thread[t].slot_mailbox := false;
  undefine thread[t].slot_lane;

  if k <= PM_SLOT_CHOICES then
    read_index := k / 2;
    thread[t].slot_writes := k % 2 = 1;
    if read_index > 0 then
      StartRead(t, read_index - 1, false, thread[t].slot_writes);
    else
      PushMerge(t, false, false, false, true);
    endif;

  elsif k = WRITE_MBX_CHOICE | k = READ_MBX_CHOICE then
    if thread[t].datagram = NO_DATAGRAM then
      thread[t].mailbox_lane := 0;
    endif;
    lane := thread[t].mailbox_lane;
    thread[t].mailbox_lane := lane + 1;
    if k = WRITE_MBX_CHOICE then
      thread[t].datagram := WRITE_MBX_DATAGRAM;
      granted := MailboxAccess(t, WRITE_MBX, lane);
    else
      thread[t].datagram := READ_MBX_DATAGRAM;
      granted := MailboxAccess(t, READ_MBX, lane);
    endif;

    -- the whole datagram is taken or ignored
    if lane = 0 then
      thread[t].mailbox_granted := granted;
    else
      assert thread[t].mailbox_granted = granted "mailbox datagram partly taken";
    endif;

    if granted then
      if k = WRITE_MBX_CHOICE then
        assert !mailbox[WRITE_MBX].full "datagram write into a FULL write mailbox";
        thread[t].slot_writes := true;
        thread[t].slot_mailbox := true;
        thread[t].slot_lane := lane;
        PushMerge(t, false, false, false, true);
      else
        StartRead(t, READ_MBX_WORD, true, false);
      endif;
    endif;

  else
    thread[t].slot_end := true;
    MailboxFrameEnd(t);
    thread[t].datagram := NO_DATAGRAM;
    undefine thread[t].mailbox_lane;
    undefine thread[t].mailbox_granted;
  endif;
end;


-- Stage 6: merge the held word into the frame byte, then the slot's own write

procedure Merge(t : thread_id);
var entry : merge_entry;
begin
  entry := thread[t].merge[0];
  if entry.reads then
    assert thread[t].held_valid "merge without a held word";
    assert thread[t].held_fresh "held word used in a later datagram";
    for l : lane_id do
      assert thread[t].held_allowed[l][thread[t].held_data[l]] "thread read data that is neither the latest committed nor its own";
      if entry.mailbox_read then
        assert thread[t].held_data[l] = mailbox[READ_MBX].message[l] "thread read a read mailbox word that is not the MCU's message";
      endif;
    endfor;
  endif;

  -- write-through into the held word keeps the thread's own order for later bytes
  if entry.writes & thread[t].held_valid then
    if thread[t].held_word = entry.write_word then
      thread[t].held_data[entry.write_lane] := entry.write_value;
      SetOnly(thread[t].held_allowed[entry.write_lane], entry.write_value);
    endif;
  endif;

  for i : merge_index do
    if i < MERGE_DEPTH - 1 then
      thread[t].merge[i] := thread[t].merge[i + 1];
    endif;
  endfor;
  undefine thread[t].merge[MERGE_DEPTH - 1];
  thread[t].merge[MERGE_DEPTH - 1].valid := false;
end;


-- Age 3: the slot's write enters the buffer; a new word or the datagram end flushes it

procedure Flush(t : thread_id);
begin
  assert !thread[t].write_request "write buffer flushed while its last flush still waits";
  thread[t].write_request := true;
  thread[t].write_word := thread[t].buffer_word;
  thread[t].write_mask := thread[t].buffer_mask;
  thread[t].write_data := thread[t].buffer_data;
  thread[t].write_waited := 0;
  for l : lane_id do
    thread[t].buffer_mask[l] := false;
    undefine thread[t].buffer_data[l];
  endfor;
  undefine thread[t].buffer_word;
end;

procedure Age3(t : thread_id; k : thread_choice);
var w : word_id;
var l : lane_id;
var v : value;
var tail : merge_index;
var found : boolean;
begin
  if thread[t].slot_writes then
    if thread[t].slot_mailbox then
      w := WRITE_MBX_WORD;
      l := thread[t].slot_lane;
      v := k;
      mailbox[WRITE_MBX].message[l] := v;
    else
      w := k / (LANES * VALUES);
      l := (k / VALUES) % LANES;
      v := k % VALUES;
    endif;

    if !Empty(thread[t].buffer_mask) & thread[t].buffer_word != w then
      Flush(t);
    endif;
    thread[t].buffer_word := w;
    thread[t].buffer_mask[l] := true;
    thread[t].buffer_data[l] := v;

    -- the youngest merge entry belongs to this slot
    found := false;
    for i : merge_index do
      if thread[t].merge[i].valid then
        tail := i;
        found := true;
      endif;
    endfor;
    assert found "slot write without its merge entry";
    thread[t].merge[tail].write_word := w;
    thread[t].merge[tail].write_lane := l;
    thread[t].merge[tail].write_value := v;
  endif;

  if thread[t].slot_end then
    thread[t].held_fresh := false;
    if !Empty(thread[t].buffer_mask) then
      Flush(t);
    endif;
    for i : merge_index do
      assert !thread[t].merge[i].valid "held word dropped before a merge";
    endfor;
    assert !thread[t].read_request & !(port1.active & port1.reader = t) "held word dropped during a fetch";
    thread[t].held_valid := false;
    undefine thread[t].held_word;
    undefine thread[t].held_data;
    undefine thread[t].held_allowed;
    undefine thread[t].read_word;
  endif;

  thread[t].slot_writes := false;
  thread[t].slot_end := false;
  thread[t].slot_mailbox := false;
  undefine thread[t].slot_lane;
end;


-- One clk_core cycle: grants and macro results first, then the thread stages, then what
-- the edge stores

procedure Cycle(others_request : boolean);
var visible : array [word_id] of word_data;
var grant0 : 0..WRITERS;
var grant1 : 0..READERS;
var arrival : word_data;
var arrival_thread : 0..THREADS;
var g : 0..WRITERS;
var merge_now : boolean;
var fetcher_seen : boolean;
var host_start : host_phase;
var pending_start : array [mailbox_id] of boolean;
var committed : port0_state;
begin
  host_start := host.phase;
  for m : mailbox_id do
    pending_start[m] := mailbox[m].owner != NO_OWNER & mailbox[m].phase = PENDING;
  endfor;

  -- round robin per port over the requests registered last cycle; the other threads
  -- keep a request up until it is granted
  grant1 := READERS;
  for i : reader_id do
    g := (round_robin1 + i) % READERS;
    if grant1 = READERS then
      if (g < THREADS & thread[g].read_request) | (g >= THREADS & other_read[g]) then
        grant1 := g;
      endif;
    endif;
  endfor;
  grant0 := WRITERS;
  for i : writer_id do
    g := (round_robin0 + i) % WRITERS;
    if grant0 = WRITERS then
      if (g < THREADS & thread[g].write_request) |
         (g >= THREADS & g < HOST & other_write[g]) |
         (g = HOST & host.phase = HOST_REQUEST) then
        grant0 := g;
      endif;
    endif;
  endfor;

  -- macro port 1 reads what was granted last cycle; a write on port 0 to the same word
  -- in the same cycle is undefined in the macro, so the arbiter forwards its bytes
  arrival_thread := THREADS;
  if port1.active & port1.reader < THREADS then
    arrival_thread := port1.reader;
    arrival := memory[port1.word];
    if port0.active & port0.writes & port0.word = port1.word then
      for l : lane_id do
        if port0.mask[l] then
          arrival[l] := port0.data[l];
        endif;
      endfor;
    endif;
    for l : lane_id do
      if thread[arrival_thread].overlay_mask[l] then
        arrival[l] := thread[arrival_thread].overlay_data[l];
      endif;
    endfor;
  endif;

  -- macro port 0: the MCU's mailbox read, or the write
  if port0.active then
    if !port0.writes then
      for l : lane_id do
        if port0.mask[l] then
          assert memory[port0.word][l] = host.expected[l] "MCU read a write mailbox word that is not the committed message";
        endif;
      endfor;
    else
      for l : lane_id do
        if port0.mask[l] then
          memory[port0.word][l] := port0.data[l];
        endif;
      endfor;
    endif;
  endif;

  -- data as committed at the end of this cycle, this cycle's port 0 grant included
  visible := memory;
  if grant0 < THREADS then
    for l : lane_id do
      if thread[grant0].write_mask[l] then
        visible[thread[grant0].write_word][l] := thread[grant0].write_data[l];
      endif;
    endfor;
  elsif grant0 = HOST then
    if host.op = PM_WRITE | (host.op = READ_MBX_WRITE & !mailbox[READ_MBX].full) then
      for l : lane_id do
        if host.mask[l] then
          visible[host.word][l] := host.data[l];
        endif;
      endfor;
    endif;
  endif;

  -- port 1 grant
  for t : thread_id do
    if thread[t].read_request then
      if grant1 = t then
        thread[t].read_request := false;
        undefine thread[t].read_waited;
        for l : lane_id do
          if thread[t].overlay_mask[l] then
            SetOnly(thread[t].fetch_allowed[l], thread[t].overlay_data[l]);
          else
            SetOnly(thread[t].fetch_allowed[l], visible[thread[t].read_word][l]);
          endif;
        endfor;
      else
        assert thread[t].read_waited < READ_WAIT_MAX "thread read waits longer than its bound";
        thread[t].read_waited := thread[t].read_waited + 1;
      endif;
    endif;
  endfor;
  port1.active := grant1 < READERS;
  undefine port1.reader;
  undefine port1.word;
  if grant1 < READERS then
    round_robin1 := (grant1 + 1) % READERS;
    port1.reader := grant1;
    if grant1 < THREADS then
      port1.word := thread[grant1].read_word;
    else
      other_read[grant1] := false;
    endif;
  endif;

  -- port 0 grant
  port0.active := false;
  undefine port0.writes;
  undefine port0.word;
  undefine port0.mask;
  undefine port0.data;
  if grant0 < WRITERS then
    round_robin0 := (grant0 + 1) % WRITERS;
  endif;
  if grant0 >= THREADS & grant0 < HOST then
    other_write[grant0] := false;
  endif;
  for t : thread_id do
    if thread[t].write_request then
      if grant0 = t then
        port0.active := true;
        port0.writes := true;
        port0.word := thread[t].write_word;
        port0.mask := thread[t].write_mask;
        port0.data := thread[t].write_data;
        thread[t].write_request := false;
        undefine thread[t].write_word;
        undefine thread[t].write_mask;
        undefine thread[t].write_data;
        undefine thread[t].write_waited;
      else
        assert thread[t].write_waited < WRITE_WAIT_MAX "thread write waits longer than its bound";
        thread[t].write_waited := thread[t].write_waited + 1;
      endif;
    endif;
  endfor;
  if host.phase = HOST_REQUEST & grant0 != HOST then
    assert host.waited < WRITE_WAIT_MAX "host access waits longer than its bound";
    host.waited := host.waited + 1;
  endif;
  if grant0 = HOST then
    switch host.op
    case PM_WRITE:
      port0.active := true;
      port0.writes := true;
    case WRITE_MBX_READ:
      -- the read of the last byte empties the mailbox at once
      if mailbox[WRITE_MBX].full then
        port0.active := true;
        port0.writes := false;
        for l : lane_id do
          if host.mask[l] then
            host.expected[l] := mailbox[WRITE_MBX].message[l];
          endif;
        endfor;
        if host.mask[LAST_LANE] then
          mailbox[WRITE_MBX].full := false;
        endif;
      endif;
    case READ_MBX_WRITE:
      -- the write of the last byte fills the mailbox at once
      if !mailbox[READ_MBX].full then
        port0.active := true;
        port0.writes := true;
        for l : lane_id do
          if host.mask[l] then
            mailbox[READ_MBX].message[l] := host.data[l];
          endif;
        endfor;
        if host.mask[LAST_LANE] then
          mailbox[READ_MBX].full := true;
        endif;
      endif;
    endswitch;
    undefine host.waited;
    if port0.active then
      port0.word := host.word;
      port0.mask := host.mask;
      if port0.writes then
        port0.data := host.data;
      endif;
      host.phase := HOST_ACCESS;
    else
      host.phase := HOST_IDLE;
      undefine host.op;
      undefine host.word;
      undefine host.mask;
      undefine host.data;
    endif;
  endif;
  committed := port0;

  -- age 3: writes enter the buffer
  for t : thread_id do
    if thread[t].age = 3 then
      if thread[t].slot_writes then
        Age3(t, thread_input[t]);
      else
        Age3(t, 0);
      endif;
    endif;
  endfor;

  -- stage 6
  for t : thread_id do
    merge_now := thread[t].merge[0].valid;
    if merge_now then
      merge_now := thread[t].merge[0].countdown = 0 & !thread[t].merge[0].needs_fetch;
    endif;
    if merge_now then
      Merge(t);
    endif;
  endfor;

  -- fetched word registered at the end of its macro cycle
  if arrival_thread < THREADS then
    fetcher_seen := false;
    for i : merge_index do
      if thread[arrival_thread].merge[i].valid then
        if thread[arrival_thread].merge[i].needs_fetch then
          fetcher_seen := true;
          thread[arrival_thread].merge[i].needs_fetch := false;
        elsif !fetcher_seen & thread[arrival_thread].merge[i].reads then
          error "fetched word overwrites a held word that an older byte still needs";
        endif;
      endif;
    endfor;
    thread[arrival_thread].held_valid := true;
    thread[arrival_thread].held_fresh := true;
    thread[arrival_thread].held_word := thread[arrival_thread].read_word;
    thread[arrival_thread].held_data := arrival;
    thread[arrival_thread].held_allowed := thread[arrival_thread].fetch_allowed;
    undefine thread[arrival_thread].fetch_allowed;
    undefine thread[arrival_thread].overlay_mask;
    undefine thread[arrival_thread].overlay_data;
  endif;

  -- stage 3 of new slots, lowest thread first
  for t : thread_id do
    if thread[t].age = MIN_GAP & thread_input[t] != 0 then
      Stage3(t, thread_input[t]);
    endif;
  endfor;

  -- Order between writers is free, so a held copy may also show any write committed
  -- after its fetch, except where the holder's own write to that byte still waits.
  if committed.active & committed.writes then
    for t : thread_id do
      if thread[t].held_valid & thread[t].held_word = committed.word then
        for l : lane_id do
          if committed.mask[l] & !OwnPending(t, committed.word, l) then
            thread[t].held_allowed[l][committed.data[l]] := true;
          endif;
        endfor;
      endif;
    endfor;
  endif;

  -- pending hand-overs
  for m : mailbox_id do
    if pending_start[m] then
      if mailbox[m].countdown > 0 then
        mailbox[m].countdown := mailbox[m].countdown - 1;
      else
        if m = WRITE_MBX then
          for l : lane_id do
            assert !OwnPending(mailbox[m].owner, WRITE_MBX_WORD, l) "write mailbox committed before its data left the owner's write buffer";
          endfor;
        endif;
        mailbox[m].full := (m = WRITE_MBX);
        Release(m);
      endif;
    endif;
  endfor;

  -- host: one access at a time, the next one registered after the data came back
  switch host_start
  case HOST_ACCESS:
    host.phase := HOST_IDLE;
    undefine host.op;
    undefine host.word;
    undefine host.mask;
    undefine host.data;
    undefine host.expected;
  case HOST_IDLE:
    if host_input != 0 then
      host.phase := HOST_REQUEST;
      host.waited := 0;
      if host_input < HOST_MBX_READ then
        host.op := PM_WRITE;
        host.word := (host_input - HOST_PM_WRITE) / VALUES;
        for l : lane_id do
          host.mask[l] := true;
          if Tracked(host.word, l) then
            host.data[l] := (host_input - HOST_PM_WRITE) % VALUES;
          else
            host.data[l] := 0;
          endif;
        endfor;
      elsif host_input < HOST_MBX_WRITE then
        host.op := WRITE_MBX_READ;
        host.word := WRITE_MBX_WORD;
        for l : lane_id do
          host.mask[l] := MaskOf(host_input - HOST_MBX_READ + 1, l);
        endfor;
      else
        host.op := READ_MBX_WRITE;
        host.word := READ_MBX_WORD;
        for l : lane_id do
          host.mask[l] := MaskOf((host_input - HOST_MBX_WRITE) / VALUES + 1, l);
          if host.mask[l] & Tracked(host.word, l) then
            host.data[l] := (host_input - HOST_MBX_WRITE) % VALUES;
          elsif host.mask[l] then
            host.data[l] := 0;
          endif;
        endfor;
      endif;
    endif;
  case HOST_REQUEST:
  endswitch;

  -- other threads only load the ports; they raise their requests together or not at all
  if others_request then
    for o : reader_id do
      if o >= THREADS then
        other_read[o] := true;
        other_write[o] := true;
      endif;
    endfor;
  endif;

  -- time
  for t : thread_id do
    if thread[t].age = MIN_GAP & thread_input[t] != 0 then
      thread[t].age := 1;
    elsif thread[t].age < MIN_GAP then
      thread[t].age := thread[t].age + 1;
    endif;
    for i : merge_index do
      if thread[t].merge[i].valid & thread[t].merge[i].countdown > 0 then
        thread[t].merge[i].countdown := thread[t].merge[i].countdown - 1;
      endif;
    endfor;
  endfor;

  undefine thread_input;
  undefine host_input;
end;


startstate "reset"
begin
  for w : word_id do
    for l : lane_id do
      memory[w][l] := 0;
    endfor;
  endfor;
  for t : thread_id do
    undefine thread[t];
    thread[t].age := MIN_GAP;
    thread[t].slot_writes := false;
    thread[t].slot_end := false;
    thread[t].slot_mailbox := false;
    thread[t].read_request := false;
    thread[t].held_valid := false;
    thread[t].held_fresh := false;
    for i : merge_index do
      thread[t].merge[i].valid := false;
    endfor;
    for l : lane_id do
      thread[t].buffer_mask[l] := false;
    endfor;
    thread[t].write_request := false;
    thread[t].datagram := NO_DATAGRAM;
  endfor;
  undefine host;
  host.phase := HOST_IDLE;
  for m : mailbox_id do
    mailbox[m].full := false;
    mailbox[m].owner := NO_OWNER;
    undefine mailbox[m].phase;
    undefine mailbox[m].countdown;
    for l : lane_id do
      mailbox[m].message[l] := 0;
    endfor;
  endfor;
  undefine port0;
  port0.active := false;
  undefine port1;
  port1.active := false;
  round_robin0 := 0;
  round_robin1 := 0;
  for o : reader_id do
    other_read[o] := false;
    other_write[o] := false;
  endfor;
  undefine thread_input;
  undefine host_input;
end;


-- Inputs: threads first, one after the other, then the clock edge with the host and the
-- other threads

ruleset t : thread_id; k : thread_choice do
  rule "thread input"
    ThreadNeedsInput(t) & isundefined(thread_input[t]) &
    (forall u : thread_id do
       u < t & ThreadNeedsInput(u) -> !isundefined(thread_input[u]) endforall) &
    ThreadChoiceValid(t, k)
  ==>
  begin
    thread_input[t] := k;
  end;
endruleset;

ruleset h : host_choice; r : boolean do
  rule "clock"
    (h = 0 | (host.phase = HOST_IDLE & HostChoiceValid(h))) &
    (!r | OTHERS > 0) &
    (forall t : thread_id do
       ThreadNeedsInput(t) -> !isundefined(thread_input[t]) endforall)
  ==>
  begin
    host_input := h;
    Cycle(r);
  end;
endruleset;


-- Properties

invariant "FULL write mailbox has no owner"
  mailbox[WRITE_MBX].owner != NO_OWNER -> !mailbox[WRITE_MBX].full;

invariant "EMPTY read mailbox has no owner"
  mailbox[READ_MBX].owner != NO_OWNER -> mailbox[READ_MBX].full;

cover "write mailbox handed to the MCU"
  WRITE_MBX_WORDS = 0 | mailbox[WRITE_MBX].full;

cover "read mailbox hand-over about to commit"
  READ_MBX_WORDS = 0 |
  (mailbox[READ_MBX].owner != NO_OWNER & mailbox[READ_MBX].phase = PENDING &
   mailbox[READ_MBX].countdown = 0);

cover "MCU reads a committed write mailbox"
  WRITE_MBX_WORDS = 0 | (host.phase = HOST_ACCESS & host.op = WRITE_MBX_READ);

cover "same-cycle write forwarded to a read"
  PM_READS = 0 |
  (port1.active & port0.active & port0.writes & port1.reader < THREADS &
   port1.word = port0.word);

cover "own write forwarded to a read"
  PM_READS = 0 | PM_WRITES = 0 |
  (port1.active & port1.reader < THREADS &
   exists l : lane_id do thread[port1.reader].overlay_mask[l] endexists);

cover "thread read waited its bound"
  PM_READS = 0 |
  exists t : thread_id do
    thread[t].read_request & thread[t].read_waited = READ_WAIT_MAX endexists;

cover "thread write waited its bound"
  PM_WRITES = 0 |
  exists t : thread_id do
    thread[t].write_request & thread[t].write_waited = WRITE_WAIT_MAX endexists;

cover "host waited its bound"
  PM_WRITES = 0 | (host.phase = HOST_REQUEST & host.waited = WRITE_WAIT_MAX);
