-- Link protocol, message level

const
  SEQ_COUNT : 4;
  LANE_SEQ_COUNT : 4;
  WINDOW : 2;
  START_COUNT : 4;
  REPLAY_FRAMES : 2;
  LANE_FRAMES : 2;
  CHANNEL_WORDS : 3;
  FAULT_LIMIT : 2;
  RESET_LIMIT : 1;
  LOSS_FAULTS : true;
  CORRUPTION_FAULTS : true;
  SIGNAL_FAULTS_X : true;
  SIGNAL_FAULTS_Y : true;
  RESET_X : true;
  RESET_Y : true;

  -- Loss of signal at x only with frames held, which the hold limit then discards at once
  DISCARD_ON_LOSS : false;

  -- Release point advances allowed past a frame that a lane still holds. This stands
  -- for the hold limit and replay timeout firing long before 256 - 2 x RESEQ_WINDOW
  -- releases.
  AGE_LIMIT : 2;
  AGE_GUARD : true;
  CHECK_PROGRESS : true;

  -- Frames sent in all (0 for no limit). A limit keeps the loss-of-signal runs finite.
  FRAME_LIMIT : 0;

  -- Protocol decisions
  ROLLBACK_ON_LEAVE : true;
  OPEN_PER_LANE : true;
  RESET_MEMORY_LATEST : true;
  RESET_FORCES_OTHER : true;
  FLAG_HELD_UNTIL_FAR_RUN : true;
  NO_FRAMES_WHILE_FLAG : true;
  RESET_ONCE_PER_REQUEST : true;
  REWIND : true;
  FRESH_FCT : true;

type
  seq_t : 0..SEQ_COUNT-1;
  lane_seq_t : 0..LANE_SEQ_COUNT-1;
  full_t : 0..2*SEQ_COUNT-1;
  lane_t : 0..1;
  epoch_t : 0..3;
  start_t : 0..START_COUNT-1;
  fault_t : 0..FAULT_LIMIT;
  reset_t : 0..RESET_LIMIT;
  lane_state_t : enum { START, RUN };
  kind_t : enum { INIT, SDF, EDF, ACK, NACK, FCT };
  request_t : enum { NO_REQUEST, ACK_REQUEST, NACK_REQUEST };
  slot_state_t : enum { EMPTY, WRITING, PRESENT };
  write_state_t : enum { IDLE, STORING, DROPPING };

  word_t : record
    lane : lane_t;
    kind : kind_t;
    number : seq_t;
    link : full_t;
    epoch : epoch_t;
    bad : boolean;
    start_num : start_t;
    ack_num : start_t;
    ack_valid : boolean;
    running : boolean;
    link_reset : boolean;
    empty : boolean;
    fresh : boolean;
  end;

  channel_t : record
    count : 0..CHANNEL_WORDS;
    word : array [0..CHANNEL_WORDS-1] of word_t;
  end;

  handshake_t : record
    state : lane_state_t;
    start_num : start_t;
    far_num : start_t;
    got_init : boolean;
    acked : boolean;
    reset_seen : boolean;
    reply_due : boolean;
  end;

  frame_t : record
    link : full_t;
    epoch : epoch_t;
  end;

  replay_t : record
    count : 0..REPLAY_FRAMES;
    entry : array [0..REPLAY_FRAMES-1] of frame_t;
    base : lane_seq_t;
    sent : 0..REPLAY_FRAMES;
    done : 0..REPLAY_FRAMES;
    next : 0..REPLAY_FRAMES;
    sending : boolean;
    current : 0..REPLAY_FRAMES-1;
    rewind : boolean;
  end;

  receiver_t : record
    expected : lane_seq_t;
    nacked : boolean;
    open : boolean;
    open_bad : boolean;
    open_link : full_t;
    open_epoch : epoch_t;
    request : request_t;
    request_number : lane_seq_t;
  end;

  slot_t : record
    state : slot_state_t;
    lane : lane_t;
  end;

  stored_t : record
    link : full_t;
    epoch : epoch_t;
    open : boolean;
    garbage : boolean;
  end;

  fifo_t : record
    count : 0..LANE_FRAMES;
    entry : array [0..LANE_FRAMES-1] of stored_t;
    write : write_state_t;
    open_seq : seq_t;
  end;

var
  to_y : channel_t;
  to_x : channel_t;

  -- sending end
  x_lane : array [lane_t] of handshake_t;
  x_replay : array [lane_t] of replay_t;
  x_flag : boolean;
  x_episode : boolean;
  x_next : full_t;
  x_far : seq_t;
  x_owner : array [0..WINDOW-1] of lane_t;
  x_last_lane : lane_t;
  x_epoch : epoch_t;

  -- receiving end
  y_lane : array [lane_t] of handshake_t;
  y_rx : array [lane_t] of receiver_t;
  y_flag : boolean;
  y_episode : boolean;
  y_release : full_t;
  y_slot : array [0..WINDOW-1] of slot_t;
  y_fifo : array [lane_t] of fifo_t;
  y_expect_epoch : epoch_t;
  y_accepted : array [0..WINDOW-1] of boolean;
  y_fct : seq_t;
  y_parity : boolean;

  -- Ghost: frame numbers line up with x, which a far reset that x does not take breaks
  y_aligned : boolean;

  faults : fault_t;
  resets : reset_t;
  frames_sent : 0..FRAME_LIMIT;
  frames_passed : 0..FRAME_LIMIT;

-- Sequence arithmetic

function seq_of(f : full_t) : seq_t;
begin
  return f % SEQ_COUNT;
end;

function seq_diff(a : seq_t; b : seq_t) : seq_t;
begin
  return (a + SEQ_COUNT - b) % SEQ_COUNT;
end;

function lane_add(a : lane_seq_t; b : 0..LANE_SEQ_COUNT) : lane_seq_t;
begin
  return (a + b) % LANE_SEQ_COUNT;
end;

function lane_diff(a : lane_seq_t; b : lane_seq_t) : lane_seq_t;
begin
  return (a + LANE_SEQ_COUNT - b) % LANE_SEQ_COUNT;
end;

function other(l : lane_t) : lane_t;
begin
  return 1 - l;
end;

-- Channels

procedure push(var ch : channel_t; w : word_t);
begin
  assert ch.count < CHANNEL_WORDS "channel overflow";
  ch.word[ch.count] := w;
  ch.count := ch.count + 1;
end;

procedure send(var ch : channel_t; l : lane_t; w : word_t);
var v : word_t;
begin
  v := w;
  v.lane := l;
  push(ch, v);
end;

procedure pop(var ch : channel_t);
begin
  for i : 0..CHANNEL_WORDS-1 do
    if i + 1 < ch.count then
      ch.word[i] := ch.word[i + 1];
    end;
  end;
  ch.count := ch.count - 1;
  undefine ch.word[ch.count];
end;

function carries(ch : channel_t; l : lane_t) : boolean;
begin
  for i : 0..CHANNEL_WORDS-1 do
    if i < ch.count then
      if ch.word[i].lane = l then
        return true;
      end;
    end;
  end;
  return false;
end;

function carries_frame(ch : channel_t) : boolean;
begin
  for i : 0..CHANNEL_WORDS-1 do
    if i < ch.count then
      if ch.word[i].kind = SDF | ch.word[i].kind = EDF then
        return true;
      end;
    end;
  end;
  return false;
end;

function holds(ch : channel_t; l : lane_t; k : kind_t) : boolean;
begin
  for i : 0..CHANNEL_WORDS-1 do
    if i < ch.count then
      if ch.word[i].lane = l & ch.word[i].kind = k then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Lane start

function init_word(h : handshake_t; flag : boolean) : word_t;
var w : word_t;
begin
  undefine w;
  w.kind := INIT;
  w.start_num := h.start_num;
  w.ack_valid := h.state = RUN | h.got_init;
  if w.ack_valid then
    w.ack_num := h.far_num;
  end;
  w.running := h.state = RUN;
  w.link_reset := flag;
  return w;
end;

procedure enter_start(var h : handshake_t);
begin
  h.state := START;
  h.start_num := (h.start_num + 1) % START_COUNT;
  h.got_init := false;
  h.acked := false;
  h.reset_seen := false;
  h.reply_due := false;
end;

procedure chip_start(var h : handshake_t);
begin
  h.state := START;
  h.start_num := 0;
  undefine h.far_num;
  h.got_init := false;
  h.acked := false;
  h.reset_seen := false;
  h.reply_due := false;
end;

function leaves_run(h : handshake_t; w : word_t) : boolean;
begin
  return h.state = RUN & (!w.ack_valid | w.ack_num != h.start_num | w.start_num != h.far_num);
end;

procedure take_init(var h : handshake_t; w : word_t);
begin
  if h.state = START then
    if RESET_MEMORY_LATEST then
      h.reset_seen := w.link_reset;
    elsif w.link_reset then
      h.reset_seen := true;
    end;
    h.far_num := w.start_num;
    h.got_init := true;
    if w.ack_valid & w.ack_num = h.start_num then
      h.acked := true;
    end;
  elsif !w.running then
    h.reply_due := true;
  end;
end;

-- Frame age guard

function behind(f : full_t) : full_t;
begin
  return (y_release + 2 * SEQ_COUNT - f) % (2 * SEQ_COUNT);
end;

-- A far reset moves the ghost R by up to WINDOW, so the guard holds at any age from AGE_LIMIT on
function too_old(f : full_t) : boolean;
begin
  return behind(f) >= AGE_LIMIT & behind(f) < SEQ_COUNT;
end;

function may_advance() : boolean;
begin
  if !AGE_GUARD then
    return true;
  end;
  for l : lane_t do
    for i : 0..REPLAY_FRAMES-1 do
      if i < x_replay[l].count then
        if too_old(x_replay[l].entry[i].link) then
          return false;
        end;
      end;
    end;
    if y_lane[l].state = RUN then
      if y_rx[l].open then
        if too_old(y_rx[l].open_link) then
          return false;
        end;
      end;
    end;
  end;
  for i : 0..CHANNEL_WORDS-1 do
    if i < to_y.count then
      if to_y.word[i].kind = SDF & !to_y.word[i].bad & too_old(to_y.word[i].link) then
        return false;
      end;
    end;
  end;
  return true;
end;

-- Sending end: replay buffer

procedure replay_restart(var r : replay_t);
begin
  r.base := 0;
  r.sent := 0;
  r.done := 0;
  r.next := 0;
  r.sending := false;
  undefine r.current;
  r.rewind := false;
end;

procedure replay_idle(var r : replay_t);
begin
  undefine r.base;
  undefine r.sent;
  undefine r.done;
  undefine r.next;
  undefine r.sending;
  undefine r.current;
  undefine r.rewind;
end;

procedure replay_clear(var r : replay_t);
begin
  r.count := 0;
  undefine r.entry;
end;

procedure replay_free(var r : replay_t; k : 0..REPLAY_FRAMES);
begin
  for i : 0..REPLAY_FRAMES-1 do
    if i + k < r.count then
      r.entry[i] := r.entry[i + k];
    elsif i < r.count then
      undefine r.entry[i];
    end;
  end;
  r.count := r.count - k;
  r.sent := r.sent - k;
  if r.done > k then r.done := r.done - k; else r.done := 0; end;
  if r.next > k then r.next := r.next - k; else r.next := 0; end;
  r.base := lane_add(r.base, k);
  if r.sending & !isundefined(r.current) then
    if r.current < k then
      undefine r.current;
    else
      r.current := r.current - k;
    end;
  end;
end;

procedure go_back(var r : replay_t);
begin
  if r.sending then
    r.rewind := true;
  else
    r.next := 0;
  end;
end;

-- Sending end: lane state changes

procedure x_leave_run(l : lane_t);
begin
  enter_start(x_lane[l]);
  replay_idle(x_replay[l]);
end;

-- End the quiet time of every FCT on its way
procedure end_quiet();
begin
  if REWIND then
    for i : 0..CHANNEL_WORDS-1 do
      if i < to_x.count then
        if to_x.word[i].kind = FCT then
          if to_x.word[i].empty then
            to_x.word[i].fresh := false;
          end;
        end;
      end;
    end;
  end;
end;

-- Ghost wrap of link number 0 as the far end stands, so the release checks stay aligned
function restart_number() : full_t;
begin
  if seq_of(y_release) = 0 then
    return y_release;
  end;
  return 0;
end;

procedure x_link_reset();
begin
  y_aligned := true;
  for l : lane_t do
    replay_clear(x_replay[l]);
  end;
  x_next := restart_number();
  x_far := 0;
  undefine x_owner;
  end_quiet();
  x_epoch := (x_epoch + 1) % 4;
end;

procedure x_enter_run(l : lane_t);
begin
  if x_lane[l].reset_seen & (RESET_FORCES_OTHER | x_lane[other(l)].state != RUN)
     & !(RESET_ONCE_PER_REQUEST & x_episode) then
    x_episode := true;
    x_link_reset();
    if x_lane[other(l)].state = RUN then
      x_leave_run(other(l));
    end;
  end;
  if !FLAG_HELD_UNTIL_FAR_RUN then
    x_flag := false;
  end;
  x_lane[l].state := RUN;
  undefine x_lane[l].got_init;
  undefine x_lane[l].acked;
  undefine x_lane[l].reset_seen;
  x_lane[l].reply_due := false;
  replay_restart(x_replay[l]);
end;

-- Receiving end: reorder buffer

function slot_offset(s : seq_t) : seq_t;
begin
  return seq_diff(s, seq_of(y_release));
end;

procedure fifo_drop_open(l : lane_t);
begin
  alias f : y_fifo[l] do
    assert f.count > 0 & f.entry[f.count - 1].open "open entry missing";
    f.count := f.count - 1;
    undefine f.entry[f.count];
  end;
end;

procedure rollback(l : lane_t);
var d : seq_t;
begin
  alias f : y_fifo[l] do
    if f.write = STORING then
      d := slot_offset(f.open_seq);
      if !OPEN_PER_LANE & d < WINDOW then
        if y_slot[d].state = WRITING & y_slot[d].lane = l then
          y_slot[d].state := EMPTY;
          undefine y_slot[d].lane;
        end;
      end;
      fifo_drop_open(l);
    end;
    f.write := IDLE;
    undefine f.open_seq;
  end;
end;

procedure reseq_header(l : lane_t; w : word_t);
var d : seq_t;
begin
  alias f : y_fifo[l] do
    -- Abandoned frame: its words stay in the FIFO and its slot stays marked
    if f.write = STORING then
      assert f.count > 0 "abandoned entry missing";
      f.entry[f.count - 1].open := false;
      f.entry[f.count - 1].garbage := true;
      undefine f.entry[f.count - 1].link;
      undefine f.entry[f.count - 1].epoch;
    end;

    d := slot_offset(seq_of(w.link));
    if d >= WINDOW then
      f.write := DROPPING;
      undefine f.open_seq;
      return;
    end;
    if y_slot[d].state = PRESENT | (!OPEN_PER_LANE & y_slot[d].state = WRITING) then
      f.write := DROPPING;
      undefine f.open_seq;
      return;
    end;

    assert f.count < LANE_FRAMES "reorder FIFO overrun";
    f.entry[f.count].link := w.link;
    f.entry[f.count].epoch := w.epoch;
    f.entry[f.count].open := true;
    f.entry[f.count].garbage := false;
    f.count := f.count + 1;
    f.write := STORING;
    f.open_seq := seq_of(w.link);
    if !OPEN_PER_LANE then
      y_slot[d].state := WRITING;
      y_slot[d].lane := l;
    end;
  end;
end;

procedure reseq_end(l : lane_t; good : boolean);
var d : seq_t;
var commit : boolean;
begin
  alias f : y_fifo[l] do
    if f.write = IDLE then
      error "frame end without header at reseq";
    end;
    if f.write = DROPPING then
      f.write := IDLE;
      return;
    end;

    d := slot_offset(f.open_seq);
    commit := good & d < WINDOW;
    if commit then
      if OPEN_PER_LANE then
        commit := y_slot[d].state = EMPTY;
      else
        commit := y_slot[d].state = WRITING & y_slot[d].lane = l;
      end;
    end;

    if commit then
      y_slot[d].state := PRESENT;
      y_slot[d].lane := l;
      f.entry[f.count - 1].open := false;
      f.write := IDLE;
      undefine f.open_seq;
    else
      rollback(l);
    end;
  end;
end;

procedure reseq_clear();
begin
  for d : 0..WINDOW-1 do
    y_slot[d].state := EMPTY;
    undefine y_slot[d].lane;
  end;
  for l : lane_t do
    y_fifo[l].count := 0;
    undefine y_fifo[l].entry;
    y_fifo[l].write := IDLE;
    undefine y_fifo[l].open_seq;
  end;
  y_release := 0;
  undefine y_expect_epoch;
  for d : 0..WINDOW-1 do
    y_accepted[d] := false;
  end;
end;

procedure advance_release();
begin
  if frames_passed < FRAME_LIMIT then
    frames_passed := frames_passed + 1;
  end;
  y_release := (y_release + 1) % (2 * SEQ_COUNT);
  for d : 0..WINDOW-2 do
    y_slot[d] := y_slot[d + 1];
    y_accepted[d] := y_accepted[d + 1];
  end;
  y_accepted[WINDOW - 1] := false;
  y_slot[WINDOW - 1].state := EMPTY;
  undefine y_slot[WINDOW - 1].lane;
end;

-- Receiving end: lane receiver

procedure request(l : lane_t; r : request_t; n : lane_seq_t);
begin
  y_rx[l].request := r;
  y_rx[l].request_number := n;
end;

procedure rx_close(l : lane_t; good : boolean);
var d : full_t;
begin
  alias rx : y_rx[l] do
    if good then
      d := (rx.open_link + 2 * SEQ_COUNT - y_release) % (2 * SEQ_COUNT);
      if d < WINDOW & rx.open_epoch = x_epoch & y_aligned then
        y_accepted[d] := true;
      end;
      request(l, ACK_REQUEST, rx.expected);
      rx.expected := lane_add(rx.expected, 1);
    elsif !rx.nacked then
      request(l, NACK_REQUEST, rx.expected);
      rx.nacked := true;
    end;
    rx.open := false;
    undefine rx.open_bad;
    undefine rx.open_link;
    undefine rx.open_epoch;
    reseq_end(l, good);
  end;
end;

procedure rx_sdf(l : lane_t; w : word_t);
var d : lane_seq_t;
begin
  alias rx : y_rx[l] do
    if rx.open then
      rx_close(l, false);
    end;
    d := lane_diff(w.number, rx.expected);
    if d = 0 then
      rx.nacked := false;
      rx.open := true;
      rx.open_bad := w.bad;
      rx.open_link := w.link;
      rx.open_epoch := w.epoch;
      reseq_header(l, w);
    elsif rx.nacked then
      -- discard silently until the expected frame arrives
    elsif d >= LANE_SEQ_COUNT / 2 then
      request(l, ACK_REQUEST, lane_diff(rx.expected, 1));
    else
      request(l, NACK_REQUEST, rx.expected);
      rx.nacked := true;
    end;
  end;
end;

procedure rx_edf(l : lane_t; w : word_t);
begin
  alias rx : y_rx[l] do
    -- An end without its start (start word lost) is ignored
    if rx.open then
      rx_close(l, !rx.open_bad & !w.bad);
    end;
  end;
end;

procedure y_leave_run(l : lane_t);
begin
  enter_start(y_lane[l]);
  if ROLLBACK_ON_LEAVE then
    rollback(l);
  end;
  undefine y_rx[l];
end;

procedure y_enter_run(l : lane_t);
begin
  if y_lane[l].reset_seen & (RESET_FORCES_OTHER | y_lane[other(l)].state != RUN)
     & !(RESET_ONCE_PER_REQUEST & y_episode) then
    y_episode := true;
    reseq_clear();
    y_aligned := true;
    if y_lane[other(l)].state = RUN then
      y_leave_run(other(l));
    end;
  end;
  if !FLAG_HELD_UNTIL_FAR_RUN then
    y_flag := false;
  end;
  y_lane[l].state := RUN;
  undefine y_lane[l].got_init;
  undefine y_lane[l].acked;
  undefine y_lane[l].reset_seen;
  y_lane[l].reply_due := false;
  y_rx[l].expected := 0;
  y_rx[l].nacked := false;
  y_rx[l].open := false;
  undefine y_rx[l].open_bad;
  y_rx[l].request := NO_REQUEST;
  undefine y_rx[l].request_number;
end;

-- Chip resets

-- A chip reset loses the words on their way to that end. Its receive side stays in reset for far
-- longer than a word slot, so its INIT words still on their way out, and the INIT replies that
-- the other end owes for them, are lost as well.
procedure flush(var inward : channel_t; var outward : channel_t; var h : array [lane_t] of handshake_t);
var kept : channel_t;
begin
  undefine inward;
  inward.count := 0;
  undefine kept;
  kept.count := 0;
  for i : 0..CHANNEL_WORDS-1 do
    if i < outward.count then
      if outward.word[i].kind != INIT then
        push(kept, outward.word[i]);
      end;
    end;
  end;
  outward := kept;
  for l : lane_t do
    h[l].reply_due := false;
  end;
end;

procedure x_chip_reset();
begin
  flush(to_x, to_y, y_lane);
  for l : lane_t do
    chip_start(x_lane[l]);
    replay_clear(x_replay[l]);
    replay_idle(x_replay[l]);
  end;
  x_flag := true;
  x_episode := false;
  x_next := 0;
  x_far := 0;
  undefine x_owner;
  x_last_lane := 1;
  x_epoch := (x_epoch + 1) % 4;
end;

-- The far end restarts at R = 0. Its ghost wrap is taken from the nearest 0 to its old R, since
-- every frame that the sender still holds or may send before the numbers line up again lies
-- within WINDOW of the old R, and so keeps its order against the new R when the sender takes no
-- link reset.
function reset_number() : full_t;
var ahead : seq_t;
begin
  ahead := seq_diff(0, seq_of(y_release));
  if ahead <= WINDOW then
    return (y_release + ahead) % (2 * SEQ_COUNT);
  end;
  return (y_release + ahead + SEQ_COUNT) % (2 * SEQ_COUNT);
end;

procedure y_chip_reset();
var start : full_t;
begin
  flush(to_y, to_x, x_lane);
  for l : lane_t do
    chip_start(y_lane[l]);
    undefine y_rx[l];
  end;
  y_flag := true;
  y_episode := false;
  start := reset_number();
  reseq_clear();
  y_release := start;
  y_aligned := false;
  y_fct := 0;
end;

-- Credit

function in_flight() : 0..SEQ_COUNT-1;
begin
  return seq_diff(seq_of(x_next), x_far);
end;

function outstanding(l : lane_t) : 0..WINDOW;
var n : 0..WINDOW;
begin
  n := 0;
  for i : 0..WINDOW-1 do
    if i < in_flight() then
      if x_owner[i] = l then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function can_take(l : lane_t) : boolean;
begin
  return x_lane[l].state = RUN
       & !(NO_FRAMES_WHILE_FLAG & x_flag)
       & x_replay[l].count < REPLAY_FRAMES
       & in_flight() < WINDOW
       & outstanding(l) < LANE_FRAMES;
end;

-- A rewind to N itself does what the ordinary FCT does, so it is taken as one
function rewinds(w : word_t) : boolean;
begin
  if !REWIND | x_replay[0].count > 0 | x_replay[1].count > 0 then
    return false;
  end;
  if !w.empty | w.number = seq_of(x_next) then
    return false;
  end;
  return w.fresh | !FRESH_FCT;
end;

procedure take_fct(w : word_t);
var d : seq_t;
begin
  -- Rewind, with the ghost wrap of R from the far end and a new round for the release checks.
  -- A far end that has released nothing since its own reset takes the first round it sees.
  if rewinds(w) then
    x_next := (y_release + 2 * SEQ_COUNT - seq_diff(seq_of(y_release), w.number)) % (2 * SEQ_COUNT);
    x_far := w.number;
    undefine x_owner;
    y_aligned := true;
    x_epoch := (x_epoch + 1) % 4;
    if !isundefined(y_expect_epoch) then
      y_expect_epoch := x_epoch;
    end;
    return;
  end;

  d := seq_diff(w.number, x_far);
  if d <= in_flight() then
    for i : 0..WINDOW-1 do
      if i + d < in_flight() then
        x_owner[i] := x_owner[i + d];
      else
        undefine x_owner[i];
      end;
    end;
    x_far := w.number;
  end;
end;

-- No frame left anywhere, so only later traffic could skip a discarded one
function drained() : boolean;
begin
  return frames_sent = FRAME_LIMIT & to_y.count = 0
       & forall l : lane_t do
           x_replay[l].count = 0 & (y_lane[l].state != RUN | !y_rx[l].open)
         end
       & forall d : 0..WINDOW-1 do y_slot[d].state != PRESENT end;
end;

startstate "link up"
begin
  undefine to_y;
  undefine to_x;
  to_y.count := 0;
  to_x.count := 0;
  x_flag := false;
  y_flag := false;
  x_episode := false;
  y_episode := false;
  for l : lane_t do
    undefine x_replay[l];
    replay_clear(x_replay[l]);
    chip_start(x_lane[l]);
    chip_start(y_lane[l]);
    x_lane[l].far_num := 0;
    y_lane[l].far_num := 0;
    x_enter_run(l);
    y_enter_run(l);
  end;
  x_next := 0;
  x_far := 0;
  undefine x_owner;
  x_last_lane := 1;
  x_epoch := 0;
  reseq_clear();
  y_expect_epoch := 0;
  y_fct := 0;
  y_parity := false;
  y_aligned := true;
  faults := 0;
  resets := 0;
  frames_sent := 0;
  frames_passed := 0;
end;

-- Sending end transmitter

ruleset l : lane_t do
  rule "x sends INIT in START"
    x_lane[l].state = START & to_y.count < CHANNEL_WORDS & !holds(to_y, l, INIT)
  ==>
  begin
    send(to_y, l, init_word(x_lane[l], x_flag));
  end;

  rule "x sends INIT reply"
    x_lane[l].state = RUN & x_lane[l].reply_due & to_y.count < CHANNEL_WORDS
  ==>
  begin
    send(to_y, l, init_word(x_lane[l], x_flag));
    x_lane[l].reply_due := false;
  end;

  rule "x sends SDF"
    x_lane[l].state = RUN & !x_lane[l].reply_due & !x_replay[l].sending
    & x_replay[l].next < x_replay[l].count & to_y.count < CHANNEL_WORDS
  ==>
  var w : word_t;
  begin
    alias r : x_replay[l] do
      if r.next = r.sent then
        r.sent := r.sent + 1;
      end;
      undefine w;
      w.kind := SDF;
      w.number := lane_add(r.base, r.next);
      w.link := r.entry[r.next].link;
      w.epoch := r.entry[r.next].epoch;
      w.bad := false;
      send(to_y, l, w);
      r.sending := true;
      r.current := r.next;
      r.next := r.next + 1;
    end;
  end;

  rule "x sends EDF"
    x_lane[l].state = RUN & !x_lane[l].reply_due & x_replay[l].sending
    & to_y.count < CHANNEL_WORDS
  ==>
  var w : word_t;
  begin
    alias r : x_replay[l] do
      undefine w;
      w.kind := EDF;
      w.bad := false;
      send(to_y, l, w);
      if !isundefined(r.current) then
        if r.done <= r.current then
          r.done := r.current + 1;
        end;
      end;
      r.sending := false;
      undefine r.current;
      if r.rewind then
        r.next := 0;
        r.rewind := false;
      end;
    end;
  end;

  -- The replay timeout is far longer than a round trip, so it fires only on a quiet lane
  rule "x replay timeout"
    x_lane[l].state = RUN & x_replay[l].done > 0 & !x_replay[l].rewind
    & (x_replay[l].sending | x_replay[l].next > 0)
    & !carries(to_y, l) & !carries(to_x, l)
    & (y_lane[l].state != RUN | y_rx[l].request = NO_REQUEST)
  ==>
  begin
    go_back(x_replay[l]);
  end;

  rule "x hold limit"
    x_lane[l].state != RUN & x_replay[l].count > 0
  ==>
  begin
    replay_clear(x_replay[l]);
  end;

  rule "x dist stripes a frame"
    can_take(l) & (l != x_last_lane | !can_take(other(l)))
    & (FRAME_LIMIT = 0 | frames_sent < FRAME_LIMIT)
  ==>
  begin
    if frames_sent < FRAME_LIMIT then
      frames_sent := frames_sent + 1;
    end;
    alias r : x_replay[l] do
      r.entry[r.count].link := x_next;
      r.entry[r.count].epoch := x_epoch;
      r.count := r.count + 1;
    end;
    x_owner[in_flight()] := l;
    x_next := (x_next + 1) % (2 * SEQ_COUNT);
    x_last_lane := l;
    end_quiet();
  end;
end;

-- Sending end receiver

ruleset l : lane_t do
  rule "x receives"
    to_x.count > 0 & to_x.word[0].lane = l
  ==>
  var w : word_t;
  var d : seq_t;
  begin
    w := to_x.word[0];
    pop(to_x);
    if x_lane[l].state = RUN & (w.kind != INIT | w.running) then
      x_flag := false;
    end;
    if w.kind = INIT & !w.link_reset then
      x_episode := false;
    end;
    alias h : x_lane[l] do
      switch w.kind
      case INIT:
        if leaves_run(h, w) then
          x_leave_run(l);
        end;
        take_init(x_lane[l], w);
        if h.state = START & h.got_init & h.acked then
          x_enter_run(l);
        end;
      case ACK:
        if h.state = RUN then
          alias r : x_replay[l] do
            d := lane_diff(w.number, r.base);
            if d < r.sent then
              replay_free(r, d + 1);
            end;
          end;
        end;
      case NACK:
        if h.state = RUN then
          alias r : x_replay[l] do
            d := lane_diff(w.number, r.base);
            if d <= r.sent then
              replay_free(r, d);
              go_back(r);
            end;
          end;
        end;
      case FCT:
        if h.state = RUN then
          take_fct(w);
        end;
      else
        error "frame word on the acknowledge path";
      end;
    end;
  end;
end;

-- Receiving end transmitter

ruleset l : lane_t do
  rule "y sends INIT in START"
    y_lane[l].state = START & to_x.count < CHANNEL_WORDS & !holds(to_x, l, INIT)
  ==>
  begin
    send(to_x, l, init_word(y_lane[l], y_flag));
  end;

  rule "y sends ACK or NACK"
    y_lane[l].state = RUN & y_rx[l].request != NO_REQUEST & to_x.count < CHANNEL_WORDS
  ==>
  var w : word_t;
  begin
    undefine w;
    if y_rx[l].request = ACK_REQUEST then
      w.kind := ACK;
    else
      w.kind := NACK;
    end;
    w.number := y_rx[l].request_number;
    send(to_x, l, w);
    y_rx[l].request := NO_REQUEST;
    undefine y_rx[l].request_number;
  end;

  rule "y sends INIT reply"
    y_lane[l].state = RUN & y_rx[l].request = NO_REQUEST & y_lane[l].reply_due
    & to_x.count < CHANNEL_WORDS
  ==>
  begin
    send(to_x, l, init_word(y_lane[l], y_flag));
    y_lane[l].reply_due := false;
  end;

  rule "y sends FCT"
    y_lane[l].state = RUN & y_rx[l].request = NO_REQUEST & !y_lane[l].reply_due
    & to_x.count < CHANNEL_WORDS
    & (y_fct != seq_of(y_release) | (to_x.count = 0 & to_y.count = 0))
  ==>
  var w : word_t;
  begin
    undefine w;
    w.kind := FCT;
    w.number := seq_of(y_release);

    -- Mark the FCT fresh when every frame of x has reached reseq
    if REWIND then
      w.empty := y_fifo[0].count = 0 & y_fifo[1].count = 0;
      if w.empty then
        w.fresh := x_replay[0].count = 0 & x_replay[1].count = 0 & !carries_frame(to_y);
      end;
    end;
    send(to_x, l, w);
    y_fct := w.number;
  end;
end;

-- Receiving end receiver

ruleset l : lane_t do
  rule "y receives"
    to_y.count > 0 & to_y.word[0].lane = l
  ==>
  var w : word_t;
  begin
    w := to_y.word[0];
    pop(to_y);
    if y_lane[l].state = RUN & (w.kind != INIT | w.running) then
      y_flag := false;
    end;
    if (w.kind = INIT & !w.link_reset) | (w.kind = SDF & y_lane[l].state = RUN) then
      y_episode := false;
    end;
    alias h : y_lane[l] do
      switch w.kind
      case INIT:
        if leaves_run(h, w) then
          y_leave_run(l);
        end;
        take_init(y_lane[l], w);
        if h.state = START & h.got_init & h.acked then
          y_enter_run(l);
        end;
      case SDF:
        if h.state = RUN then
          rx_sdf(l, w);
        end;
      case EDF:
        if h.state = RUN then
          rx_edf(l, w);
        end;
      else
        error "acknowledge word on the frame path";
      end;
    end;
  end;
end;

-- Release and skip

rule "y releases"
  y_slot[0].state = PRESENT & may_advance()
==>
var l : lane_t;
begin
  l := y_slot[0].lane;
  alias f : y_fifo[l] do
    assert f.count > 0 "present slot with empty FIFO";
    assert !f.entry[0].garbage "abandoned words released as a frame";
    assert !f.entry[0].open "open frame released";
    assert f.entry[0].link = y_release "frame released out of link order";
    if isundefined(y_expect_epoch) then
      y_expect_epoch := f.entry[0].epoch;
    end;
    assert f.entry[0].epoch = y_expect_epoch "frame from another link start released";
    for i : 0..LANE_FRAMES-1 do
      if i + 1 < f.count then
        f.entry[i] := f.entry[i + 1];
      end;
    end;
    f.count := f.count - 1;
    undefine f.entry[f.count];
  end;
  advance_release();
  y_parity := !y_parity;
end;

rule "y skip timeout"
  y_slot[0].state != PRESENT & may_advance()
  & exists d : 1..WINDOW-1 do y_slot[d].state = PRESENT end
==>
begin
  assert !y_accepted[0] "accepted frame skipped";
  advance_release();
end;

-- Faults

rule "word lost towards y"
  LOSS_FAULTS & faults < FAULT_LIMIT & to_y.count > 0
==>
begin
  pop(to_y);
  faults := faults + 1;
end;

rule "word lost towards x"
  LOSS_FAULTS & faults < FAULT_LIMIT & to_x.count > 0
==>
begin
  pop(to_x);
  faults := faults + 1;
end;

rule "frame end corrupted"
  CORRUPTION_FAULTS & faults < FAULT_LIMIT & to_y.count > 0 & to_y.word[0].kind = EDF
==>
begin
  to_y.word[0].bad := true;
  faults := faults + 1;
end;

ruleset v : seq_t do
  rule "frame start link number corrupted"
    CORRUPTION_FAULTS & faults < FAULT_LIMIT & to_y.count > 0 & to_y.word[0].kind = SDF
    & seq_of(to_y.word[0].link) != v
  ==>
  begin
    to_y.word[0].bad := true;
    to_y.word[0].link := v;
    faults := faults + 1;
  end;
end;

ruleset v : lane_seq_t do
  rule "frame start lane number corrupted"
    CORRUPTION_FAULTS & faults < FAULT_LIMIT & to_y.count > 0 & to_y.word[0].kind = SDF
    & to_y.word[0].number != v
  ==>
  begin
    to_y.word[0].bad := true;
    to_y.word[0].number := v;
    faults := faults + 1;
  end;
end;

ruleset l : lane_t do
  rule "loss of signal at x"
    SIGNAL_FAULTS_X & faults < FAULT_LIMIT & x_lane[l].state = RUN
    & (!DISCARD_ON_LOSS | x_replay[l].count > 0)
  ==>
  begin
    x_leave_run(l);
    if DISCARD_ON_LOSS then
      replay_clear(x_replay[l]);
    end;
    faults := faults + 1;
  end;

  rule "loss of signal at y"
    SIGNAL_FAULTS_Y & faults < FAULT_LIMIT & y_lane[l].state = RUN
  ==>
  begin
    y_leave_run(l);
    faults := faults + 1;
  end;
end;

rule "chip reset of x"
  RESET_X & resets < RESET_LIMIT
==>
begin
  x_chip_reset();
  resets := resets + 1;
end;

rule "chip reset of y"
  RESET_Y & resets < RESET_LIMIT
==>
begin
  y_chip_reset();
  resets := resets + 1;
end;

liveness "releases continue (even)" !CHECK_PROGRESS | FRAME_LIMIT > 0 | y_parity;
liveness "releases continue (odd)" !CHECK_PROGRESS | FRAME_LIMIT > 0 | !y_parity;
liveness "every frame released, skipped or discarded"
  !CHECK_PROGRESS | frames_passed = FRAME_LIMIT | drained();
