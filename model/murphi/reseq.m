-- Resequencer pipeline, cycle level

const
  SEQ_COUNT : 4;
  WINDOW : 2;
  FIFO_WORDS : 4;
  MAX_LENGTH : 1;
  QUEUE_FRAMES : 2;
  FAULT_LIMIT : 1;
  RESET_LIMIT : 1;
  CORRUPTION_FAULTS : true;
  RESTART_FAULTS : true;
  DISCARD_FAULTS : true;
  CHECK_PROGRESS : true;

  -- Faults without a count, so any number of them is explored
  FAULTS_UNLIMITED : false;

  -- Release point advances allowed past a frame that a lane still holds (hold limit
  -- and replay timeout fire long before the numbers wrap). The skip timeout is also far
  -- longer than a frame, so no skip passes a frame that is arriving.
  AGE_LIMIT : 2;

  -- Protocol decisions
  ROLLBACK_ON_LEAVE : true;
  LEAVE_IN_ORDER : true;
  HEADER_CLOSES_OPEN : true;
  OPEN_PER_LANE : true;
  RESET_HOLDS_LANES : true;
  REWIND : true;

type
  seq_t : 0..SEQ_COUNT-1;
  full_t : 0..2*SEQ_COUNT-1;
  lane_t : 0..1;
  epoch_t : 0..1;
  slot_index_t : 0..WINDOW-1;
  address_t : 0..FIFO_WORDS-1;
  fill_t : 0..FIFO_WORDS;
  length_t : 1..MAX_LENGTH;
  position_t : 0..MAX_LENGTH+1;
  word_index_t : 0..MAX_LENGTH;
  kind_t : enum { HEADER, PAYLOAD, GOOD_END, BAD_END };
  slot_state_t : enum { EMPTY, WRITING, PRESENT };
  write_state_t : enum { IDLE, STORING, DROPPING };

  frame_t : record
    link : full_t;
    length : length_t;
    epoch : epoch_t;
  end;

  lane_word_t : record
    kind : kind_t;
    link : full_t;
    length : length_t;
    epoch : epoch_t;
    index : word_index_t;
  end;

  memory_word_t : record
    link : full_t;
    epoch : epoch_t;
    index : word_index_t;
  end;

  lane_state_t : record
    count : 0..QUEUE_FRAMES;
    frame : array [0..QUEUE_FRAMES-1] of frame_t;
    position : position_t;
    sent_link : full_t;
    corrupt : boolean;
    repeat : boolean;
    leave : boolean;
    hold : lane_word_t;
    holding : boolean;
  end;

  slot_t : record
    state : slot_state_t;
    lane : lane_t;
    length : length_t;
  end;

  fifo_t : record
    write : address_t;
    read : address_t;
    used : fill_t;
    start : address_t;
    state : write_state_t;
    open_seq : seq_t;
    open_link : full_t;
    memory : array [address_t] of memory_word_t;
  end;

  dist_entry_t : record
    lane : lane_t;
    length : length_t;
    accepted : boolean;
  end;

var
  -- far end and lanes
  far_next : full_t;
  far_release : seq_t;
  far_table : array [slot_index_t] of dist_entry_t;
  far_epoch : epoch_t;
  lane : array [lane_t] of lane_state_t;

  -- resequencer
  release : full_t;
  base : slot_index_t;
  slot : array [slot_index_t] of slot_t;
  fifo : array [lane_t] of fifo_t;
  turn : lane_t;
  copying : boolean;
  copy_lane : lane_t;
  copy_left : position_t;
  copy_index : word_index_t;
  reset_pending : boolean;
  expect_epoch : epoch_t;
  parity : boolean;

  faults : 0..FAULT_LIMIT;
  resets : 0..RESET_LIMIT;

-- Arithmetic

function seq_of(f : full_t) : seq_t;
begin
  return f % SEQ_COUNT;
end;

function seq_diff(a : seq_t; b : seq_t) : seq_t;
begin
  return (a + SEQ_COUNT - b) % SEQ_COUNT;
end;

function next_address(a : address_t) : address_t;
begin
  return (a + 1) % FIFO_WORDS;
end;

function physical(d : seq_t) : slot_index_t;
begin
  return (base + d) % WINDOW;
end;

function far_count() : seq_t;
begin
  return seq_diff(seq_of(far_next), far_release);
end;

-- Far end credit

function far_words(l : lane_t) : 0..SEQ_COUNT*(MAX_LENGTH+1);
var n : 0..SEQ_COUNT*(MAX_LENGTH+1);
begin
  n := 0;
  for i : slot_index_t do
    if i < far_count() then
      if far_table[i].lane = l then
        n := n + far_table[i].length + 1;
      end;
    end;
  end;
  return n;
end;

-- Age guard

function behind(f : full_t) : full_t;
begin
  return (release + 2 * SEQ_COUNT - f) % (2 * SEQ_COUNT);
end;

function may_advance() : boolean;
begin
  for l : lane_t do
    for i : 0..QUEUE_FRAMES-1 do
      if i < lane[l].count then
        if lane[l].frame[i].epoch = far_epoch & behind(lane[l].frame[i].link) = AGE_LIMIT then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

-- Lane FIFO writes

procedure store(l : lane_t; m : memory_word_t);
begin
  alias f : fifo[l] do
    assert f.used < FIFO_WORDS "reorder FIFO overrun";
    f.memory[f.write] := m;
    f.write := next_address(f.write);
    f.used := f.used + 1;
  end;
end;

procedure rollback(l : lane_t);
var d : seq_t;
begin
  alias f : fifo[l] do
    if f.state = STORING then
      d := seq_diff(f.open_seq, seq_of(release));
      if !OPEN_PER_LANE & d < WINDOW then
        if slot[physical(d)].state = WRITING & slot[physical(d)].lane = l then
          slot[physical(d)].state := EMPTY;
          undefine slot[physical(d)].lane;
        end;
      end;
      while f.write != f.start do
        f.write := (f.write + FIFO_WORDS - 1) % FIFO_WORDS;
        undefine f.memory[f.write];
        f.used := f.used - 1;
      end;
    end;
    undefine f.start;
    undefine f.open_seq;
    undefine f.open_link;
  end;
end;

-- Write stage: one lane word per cycle

procedure take_word(l : lane_t; w : lane_word_t);
var d : seq_t;
var m : memory_word_t;
var commit : boolean;
begin
  alias f : fifo[l] do
    switch w.kind
    case HEADER:
      -- A header inside an unfinished frame leaves that frame's words in place
      if f.state = STORING then
        if HEADER_CLOSES_OPEN then
          rollback(l);
        else
          undefine f.start;
        end;
      end;
      d := seq_diff(seq_of(w.link), seq_of(release));
      if d >= WINDOW then
        f.state := DROPPING;
      elsif slot[physical(d)].state = PRESENT
            | (!OPEN_PER_LANE & slot[physical(d)].state = WRITING) then
        f.state := DROPPING;
      else
        f.start := f.write;
        f.state := STORING;
        f.open_seq := seq_of(w.link);
        f.open_link := w.link;
        m.link := w.link;
        m.epoch := w.epoch;
        m.index := 0;
        store(l, m);
        if !OPEN_PER_LANE then
          slot[physical(d)].state := WRITING;
          slot[physical(d)].lane := l;
        end;
      end;
      if f.state = DROPPING then
        undefine f.start;
        undefine f.open_seq;
        undefine f.open_link;
      end;

    case PAYLOAD:
      if f.state = IDLE then
        error "payload without header at reseq";
      end;
      if f.state = STORING then
        m.link := w.link;
        m.epoch := w.epoch;
        m.index := w.index;
        store(l, m);
      end;

    else
      if f.state = IDLE then
        error "frame end without header at reseq";
      end;
      if f.state = STORING then
        d := seq_diff(f.open_seq, seq_of(release));
        commit := w.kind = GOOD_END & d < WINDOW;
        if commit then
          if OPEN_PER_LANE then
            commit := slot[physical(d)].state = EMPTY;
          else
            commit := slot[physical(d)].state = WRITING & slot[physical(d)].lane = l;
          end;
        end;
        if commit then
          slot[physical(d)].state := PRESENT;
          slot[physical(d)].lane := l;
          slot[physical(d)].length := w.length;
          undefine f.start;
          undefine f.open_seq;
          undefine f.open_link;
        else
          rollback(l);
        end;
      end;
      f.state := IDLE;
    end;
  end;
end;

-- Release point

procedure advance_release();
begin
  slot[base].state := EMPTY;
  undefine slot[base].lane;
  undefine slot[base].length;
  release := (release + 1) % (2 * SEQ_COUNT);
  base := (base + 1) % WINDOW;
end;

procedure reseq_clear();
begin
  for i : slot_index_t do
    slot[i].state := EMPTY;
    undefine slot[i].lane;
    undefine slot[i].length;
  end;
  for l : lane_t do
    fifo[l].write := 0;
    fifo[l].read := 0;
    fifo[l].used := 0;
    undefine fifo[l].start;
    undefine fifo[l].open_seq;
    undefine fifo[l].open_link;
    undefine fifo[l].memory;
    fifo[l].state := IDLE;
  end;
  release := 0;
  base := 0;
  undefine expect_epoch;
end;

-- Lane word source

function lane_word(l : lane_t) : lane_word_t;
var w : lane_word_t;
begin
  undefine w;
  alias n : lane[l] do
    alias fr : n.frame[0] do
      if n.position = 0 then
        w.kind := HEADER;
        w.link := n.sent_link;
        w.epoch := fr.epoch;
      elsif n.position <= fr.length then
        w.kind := PAYLOAD;
        w.link := fr.link;
        w.epoch := fr.epoch;
        w.index := n.position;
      elsif n.corrupt then
        w.kind := BAD_END;
      else
        w.kind := GOOD_END;
        w.length := fr.length;
      end;
    end;
  end;
  return w;
end;

-- Far end table entry of a link number

function far_offset(f : full_t) : seq_t;
begin
  return seq_diff(seq_of(f), far_release);
end;

procedure lane_word_sent(l : lane_t);
var d : seq_t;
begin
  alias n : lane[l] do
    if n.position = n.frame[0].length + 1 then
      if !n.corrupt then
        d := far_offset(n.frame[0].link);
        if d < far_count() then
          far_table[d].accepted := true;
        end;
      end;
      if n.corrupt | n.repeat then
        n.repeat := false;
      else
        for i : 0..QUEUE_FRAMES-2 do
          n.frame[i] := n.frame[i + 1];
        end;
        undefine n.frame[QUEUE_FRAMES - 1];
        n.count := n.count - 1;
      end;
      n.position := 0;
      n.corrupt := false;
      if n.count > 0 then
        n.sent_link := n.frame[0].link;
      else
        undefine n.sent_link;
      end;
    else
      n.position := n.position + 1;
    end;
  end;
end;

procedure lane_restart(l : lane_t);
begin
  alias n : lane[l] do
    n.position := 0;
    n.corrupt := false;
    n.repeat := false;
    if n.count > 0 then
      n.sent_link := n.frame[0].link;
    end;
    if ROLLBACK_ON_LEAVE then
      n.leave := true;
    end;
  end;
end;

startstate "link up"
begin
  far_next := 0;
  far_release := 0;
  undefine far_table;
  far_epoch := 0;
  for l : lane_t do
    lane[l].count := 0;
    undefine lane[l].frame;
    lane[l].position := 0;
    undefine lane[l].sent_link;
    lane[l].corrupt := false;
    lane[l].repeat := false;
    lane[l].leave := false;
    undefine lane[l].hold;
    lane[l].holding := false;
  end;
  undefine slot;
  undefine fifo;
  reseq_clear();
  expect_epoch := 0;
  turn := 0;
  copying := false;
  undefine copy_lane;
  undefine copy_left;
  undefine copy_index;
  reset_pending := false;
  parity := false;
  faults := 0;
  resets := 0;
end;

-- Clock cycle

ruleset deliver0 : boolean; deliver1 : boolean; ready : boolean; skip : boolean do
  rule "cycle"
    (deliver0 -> !lane[0].holding & !lane[0].leave & lane[0].count > 0
                  & !(RESET_HOLDS_LANES & reset_pending))
    & (deliver1 -> !lane[1].holding & !lane[1].leave & lane[1].count > 0
                  & !(RESET_HOLDS_LANES & reset_pending))
    & (ready -> copying)
    & (skip -> !copying & !reset_pending & slot[base].state != PRESENT & may_advance()
              & (exists d : 1..WINDOW-1 do slot[physical(d)].state = PRESENT end)
              & forall l : lane_t do
                  !lane[l].holding
                  & !(fifo[l].state = STORING & fifo[l].open_link = release)
                  & !(lane[l].count > 0 & lane[l].position > 0 & !lane[l].corrupt
                      & lane[l].frame[0].link = release)
                end)
  ==>
  var l : lane_t;
  var w : lane_word_t;
  var m : memory_word_t;
  var finish : boolean;
  begin
    -- Lane leave marks, in order behind the words already received
    for k : lane_t do
      if lane[k].leave & !(LEAVE_IN_ORDER & lane[k].holding) then
        rollback(k);
        fifo[k].state := DROPPING;
        lane[k].leave := false;
      end;
    end;

    -- Release engine reads the state at the start of the cycle
    finish := false;
    if copying then
      if ready then
        alias f : fifo[copy_lane] do
          m := f.memory[f.read];
          assert !isundefined(m.link) "released word was never written";
          assert m.link = release & m.index = copy_index "released word belongs to another frame";
          if copy_index = 0 then
            if isundefined(expect_epoch) then
              expect_epoch := m.epoch;
            end;
            assert m.epoch = expect_epoch "frame from another link start released";
          end;
          undefine f.memory[f.read];
          f.read := next_address(f.read);
          f.used := f.used - 1;
        end;
        copy_left := copy_left - 1;
        if copy_left = 0 then
          finish := true;
        else
          copy_index := copy_index + 1;
        end;
      end;
    elsif slot[base].state = PRESENT & may_advance() & !reset_pending then
      copying := true;
      copy_lane := slot[base].lane;
      copy_left := slot[base].length + 1;
      copy_index := 0;
    end;

    -- Write stage
    if lane[turn].holding then
      l := turn;
    else
      l := 1 - turn;
    end;
    if lane[l].holding then
      take_word(l, lane[l].hold);
      undefine lane[l].hold;
      lane[l].holding := false;
      turn := 1 - l;
    end;

    -- Advance the release point
    if finish then
      copying := false;
      undefine copy_lane;
      undefine copy_left;
      undefine copy_index;
      advance_release();
      parity := !parity;
    elsif skip then
      -- A skipped frame that its lane accepted as good is lost for good
      assert !far_table[far_offset(release)].accepted "accepted frame skipped";
      advance_release();
    end;

    -- Deferred link reset
    if reset_pending & !copying then
      reseq_clear();
      reset_pending := false;
    end;

    -- Lane words for the next cycle
    if deliver0 then
      lane[0].hold := lane_word(0);
      lane[0].holding := true;
      lane_word_sent(0);
    end;
    if deliver1 then
      lane[1].hold := lane_word(1);
      lane[1].holding := true;
      lane_word_sent(1);
    end;
  end;
end;

-- Far end

ruleset l : lane_t; length : length_t do
  rule "far end sends a frame"
    far_count() < WINDOW & lane[l].count < QUEUE_FRAMES
    & far_words(l) + length + 1 <= FIFO_WORDS
  ==>
  begin
    alias n : lane[l] do
      n.frame[n.count].link := far_next;
      n.frame[n.count].length := length;
      n.frame[n.count].epoch := far_epoch;
      if n.count = 0 then
        n.sent_link := far_next;
      end;
      n.count := n.count + 1;
    end;
    far_table[far_count()].lane := l;
    far_table[far_count()].length := length;
    far_table[far_count()].accepted := false;
    far_next := (far_next + 1) % (2 * SEQ_COUNT);
  end;
end;

rule "flow control word arrives"
  far_release != seq_of(release) & !reset_pending
==>
var d : seq_t;
begin
  d := seq_diff(seq_of(release), far_release);
  for i : slot_index_t do
    if i + d < far_count() then
      far_table[i] := far_table[i + d];
    else
      undefine far_table[i];
    end;
  end;
  far_release := seq_of(release);
end;

-- The FCT is taken in the cycle it leaves, which stands for an FCT sent after every frame of
-- the far end reached its lane FIFO. A rewind to the far end's own N changes nothing.
rule "far end rewinds on an empty FCT"
  REWIND & !reset_pending & !copying & seq_of(far_next) != seq_of(release)
  & forall l : lane_t do
      fifo[l].used = 0 & lane[l].count = 0 & !lane[l].holding & !lane[l].leave
    end
==>
begin
  far_next := release;
  far_release := seq_of(release);
  undefine far_table;

  -- Start a new round, so that no frame sent before it may be released after it
  far_epoch := 1 - far_epoch;
  expect_epoch := far_epoch;
end;

-- Faults

function fault_allowed() : boolean;
begin
  return FAULTS_UNLIMITED | faults < FAULT_LIMIT;
end;

procedure count_fault();
begin
  if !FAULTS_UNLIMITED then
    faults := faults + 1;
  end;
end;

ruleset l : lane_t do
  ruleset v : seq_t do
    rule "header link number corrupted"
      CORRUPTION_FAULTS & fault_allowed() & lane[l].count > 0 & lane[l].position = 0
      & !lane[l].corrupt & seq_of(lane[l].frame[0].link) != v
    ==>
    begin
      lane[l].sent_link := v;
      lane[l].corrupt := true;
      count_fault();
    end;
  end;

  rule "frame check fails"
    CORRUPTION_FAULTS & fault_allowed() & lane[l].count > 0 & !lane[l].corrupt
  ==>
  begin
    lane[l].corrupt := true;
    count_fault();
  end;

  rule "acknowledge lost"
    RESTART_FAULTS & fault_allowed() & lane[l].count > 0 & !lane[l].corrupt & !lane[l].repeat
  ==>
  begin
    lane[l].repeat := true;
    count_fault();
  end;

  rule "lane restarts"
    RESTART_FAULTS & fault_allowed() & lane[l].count > 0 & lane[l].position > 0
  ==>
  begin
    lane_restart(l);
    count_fault();
  end;

  rule "hold limit discards"
    DISCARD_FAULTS & fault_allowed() & lane[l].count > 0
  ==>
  begin
    lane_restart(l);
    lane[l].count := 0;
    undefine lane[l].frame;
    undefine lane[l].sent_link;
    count_fault();
  end;
end;

rule "link reset"
  resets < RESET_LIMIT & !reset_pending
  & forall l : lane_t do !lane[l].holding & !lane[l].leave end
==>
begin
  for l : lane_t do
    lane_restart(l);
    lane[l].count := 0;
    undefine lane[l].frame;
    undefine lane[l].sent_link;
  end;
  far_next := 0;
  far_release := 0;
  undefine far_table;
  far_epoch := 1 - far_epoch;
  reset_pending := true;
  resets := resets + 1;
end;

liveness "releases continue (even)" !CHECK_PROGRESS | parity;
liveness "releases continue (odd)" !CHECK_PROGRESS | !parity;
