// Far-end link model

`timescale 1ns/1ps

package sfr_partner_pkg;

  import sfr_link_pkg::*;
  import sfr_scoreboard_pkg::*;

  typedef class partner_port;

  typedef enum int {
    ERR_ACK,
    ERR_NACK,
    ERR_FCT,
    ERR_INIT,
    ERR_SDF,
    ERR_EDF,
    ERR_PAYLOAD,
    ERR_SYMBOL,
    ERR_KINDS
  } error_kind_e;

  class held_frame;
    sfr_frame frame;
    bit edf_done;
    longint edf_cycle;

    function new(sfr_frame frame);
      this.frame = frame;
    endfunction
  endclass

  class partner_lane;
    int index;
    string name;
    partner_port port;
    real half_period;
    real quarter;

    // Lane start
    bit running;
    bit [3:0] start_num;
    bit [3:0] far_num;
    bit got_init;
    bit got_ack_init;
    bit link_reset_seen;
    bit init_reply;
    longint out_of_run;

    // Transmit symbols
    word_t tx_word;
    int tx_tag;
    int tx_symbol;
    bit tx_rd;
    int pattern_pos;
    bit tx_bits[$];
    int tx_tags[$];
    longint tx_cycle;
    int shift_bits;

    // Replay
    held_frame held[$];
    int held_words;
    bit [7:0] base_seq;
    int sent_count;
    int edf_count;
    bit rewind;
    held_frame current;
    int current_word;
    bit [7:0] current_seq;
    bit [15:0] current_crc;
    bit current_clean;
    int replay_limit;
    int hold_limit;

    // Mirror of the far receiver, for ACK latency
    bit far_running;
    real last_flip;
    int words_since_init;
    real far_start_time;
    bit far_pattern;
    int far_idles;
    bit [7:0] far_expected;
    bit latency_open[256];
    real latency_start[256];
    int latency_queue[$];
    real latency_min;
    real latency_max;
    int latency_count;

    // ACK and NACK request
    bit reply_pending;
    bit reply_nack;
    bit [7:0] reply_seq;

    // Flow control words
    int fct_slots;
    bit [7:0] fct_last;

    // Words queued by the test, each with the number of symbols to send of it
    word_t inject[$];
    int inject_symbols[$];
    int tx_length;

    // Receiver
    bit [9:0] rx_shift;
    longint rx_bit_count;
    bit rx_aligned;
    int rx_phase;
    bit rx_rd;
    int error_level;
    int rx_position;
    word_t rx_word;
    bit rx_word_error;
    bit rx_in_frame;
    bit [7:0] rx_vc;
    bit [7:0] rx_link;
    bit [7:0] rx_lane_seq;
    bit [31:0] rx_words[$];
    bit [15:0] rx_crc;
    bit rx_bad;
    bit rx_code_error;
    bit [7:0] rx_expected;
    bit rx_nacked;
    bit lock_checks;
    bit check_latency;
    bit expect_clean;
    bit trace;

    // Injection requests
    int corrupt[ERR_KINDS];
    int drop_ack;
    int drop_fct;
    int drop_payload;
    int drop_frame;
    int ignore_ack;
    int ignore_nack;
    int ignore_ack_seq;
    int fake_bad;
    int flips_in_expected;
    int corrupt_ack_init;
    bit [7:0] corrupted_seq;
    int ignore_ack_init;
    int drop_ack_seq;
    int burst_symbols;
    bit tx_paused;
    int sdf_link_override;
    bit deaf_to_run;
    bit run_since_mark;
    int alternate_swaps;
    int alternate_x;
    bit alternate_rd;
    bit alternate_comma;
    bit [9:0] last_code;

    // INIT words held back, and the check that the chip does not acknowledge them early
    bit withhold_init;
    bit check_init_ack;
    int init_checked;

    // A far lane held in DISABLED records none of the chip's INIT words, so its own carry ack_valid 0
    bit hold_disabled;

    // Frames spoilt on the wire from the chip, which this end drops without an answer
    bit lose_frames;
    int frames_lost;

    // First comma after a mark
    bit comma_watch;
    real comma_time;
    bit [9:0] comma_code;

    // Line held at zero until the first INIT after mute_until, which starts at running disparity mute_rd
    bit mute;
    bit mute_rd;
    bit mute_no_ack;
    real mute_until;
    real mute_end;
    word_t mute_word;

    // Statistics
    int frames_sent;
    int frames_resent;
    int retries;
    int nacks_in;
    int duplicates_in;
    int gaps_in;
    int bad_frames_in;
    int good_frames_in;
    int control_bad;
    int symbol_errors;
    int realigns;
    int restarts;
    int runs;
    int hold_discards;
    int fct_out;
    int init_replies_in;
    int init_without_ack_in;
    int words_in;

    function new(partner_port port, int index, string name, real half_period);
      this.port = port;
      this.index = index;
      this.name = name;
      this.half_period = half_period;
      this.quarter = half_period / 2.0;
      replay_limit = 32 * 16;
      hold_limit = 4 * 256;
      foreach (corrupt[kind])
        corrupt[kind] = 0;
      drop_ack = 0;
      drop_fct = 0;
      drop_payload = 0;
      drop_frame = 0;
      ignore_ack = 0;
      ignore_nack = 0;
      ignore_ack_seq = -1;
      drop_ack_seq = -1;
      fake_bad = 0;
      flips_in_expected = 0;
      corrupt_ack_init = 0;
      ignore_ack_init = 0;
      burst_symbols = 0;
      tx_paused = 0;
      sdf_link_override = -1;
      deaf_to_run = 0;
      withhold_init = 0;
      check_init_ack = 0;
      hold_disabled = 0;
      lose_frames = 0;
      frames_lost = 0;
      alternate_swaps = 0;
      alternate_comma = 0;
      far_start_time = -1.0;
      shift_bits = 0;
      comma_watch = 0;
      mute = 0;
      mute_no_ack = 0;
      trace = 0;
      lock_checks = 0;
      expect_clean = 0;
      check_latency = 1;
      latency_min = 1.0e9;
      latency_max = 0.0;
      reset();
    endfunction

    // Chip reset of the far end
    function void reset();
      running = 0;
      start_num = 0;
      far_num = 0;
      got_init = 0;
      got_ack_init = 0;
      link_reset_seen = 0;
      init_reply = 0;
      out_of_run = 0;
      tx_symbol = 0;
      tx_rd = 0;
      pattern_pos = 0;
      tx_bits.delete();
      tx_tags.delete();
      for (int i = 0; i < shift_bits; i++) begin
        tx_bits.push_back(i[0]);
        tx_tags.push_back(0);
      end
      held.delete();
      held_words = 0;
      base_seq = 0;
      sent_count = 0;
      edf_count = 0;
      rewind = 0;
      current = null;
      forget_latency();
      reply_pending = 0;
      fct_slots = 0;
      fct_last = 0;
      drop_injected();
      tx_length = 4;
      rx_aligned = 0;
      rx_shift = 0;
      rx_bit_count = 0;
      rx_rd = 0;
      error_level = 0;
      rx_position = -1;
      rx_in_frame = 0;
      rx_expected = 0;
      rx_nacked = 0;
      far_pattern = 0;
      far_idles = 0;
    endfunction

    // Drop the bit stream and the alignment taken from it
    // Start the first-FCT watch again too, because IDLEs counted before a chip reset say nothing
    // of the START sequence after it
    function void restart_receiver();
      rx_shift = 0;
      rx_aligned = 0;
      rx_position = -1;
      far_pattern = 0;
      far_idles = 0;
    endfunction

    // Lane start states
    function void enter_start(string reason);
      if (running)
        note($sformatf("%s leaves RUN (%s)", name, reason));
      running = 0;
      start_num++;
      got_init = 0;
      got_ack_init = 0;
      link_reset_seen = 0;
      init_reply = 0;
      current = null;
      rx_in_frame = 0;
      reply_pending = 0;
      forget_latency();
      restarts++;
    endfunction

    function void forget_latency();
      far_running = 0;
      far_expected = 0;
      foreach (latency_open[i])
        latency_open[i] = 0;
      latency_queue.delete();
    endfunction

    function void enter_run();
      running = 1;
      run_since_mark = 1;
      runs++;
      out_of_run = 0;
      base_seq = 0;
      sent_count = 0;
      edf_count = 0;
      rewind = 0;
      current = null;
      rx_expected = 0;
      rx_nacked = 0;
      rx_in_frame = 0;
      reply_pending = 0;
      forget_latency();
      fct_slots = 256;
      note($sformatf("%s enters RUN (start %0d, far start %0d, %0d frames held)", name, start_num, far_num,
                     held.size()));
      port.lane_entered_run(index, link_reset_seen);
    endfunction

    function bit can_take(int length);
      return running && LANE_WORDS - held_words >= length + 1;
    endfunction

    function void accept(sfr_frame frame);
      held_frame entry;
      entry = new(frame);
      held.push_back(entry);
      held_words += frame.length + 1;
    endfunction

    function void discard_held(string reason);
      string ids;
      ids = "";
      foreach (held[i])
        ids = {ids, $sformatf(" %0d/%0d", held[i].frame.id, held[i].frame.link_seq)};
      if (held.size() > 0)
        note($sformatf("%s discards %0d held frames (%s), id/link:%s", name, held.size(), reason, ids));
      hold_discards += held.size();
      held.delete();
      held_words = 0;
      sent_count = 0;
      edf_count = 0;
      rewind = 0;
      current = null;
    endfunction

    // A word of fewer than four symbols is cut short by the K symbol of the next word, so queue a
    // control word after it
    function void queue_word(word_t word, int symbols = 4);
      inject.push_back(word);
      inject_symbols.push_back(symbols);
    endfunction

    function void drop_injected();
      inject.delete();
      inject_symbols.delete();
    endfunction

    function bit [7:0] next_lane_seq();
      return base_seq + 8'(held.size());
    endfunction

    // One lane clock cycle on the transmit side
    function void tx_step();
      bit [9:0] code;
      bit rd_before;

      // Drop held frames past the hold limit
      tx_cycle++;
      if (!running) begin
        out_of_run++;
        if (out_of_run > hold_limit && held.size() > 0)
          discard_held("hold limit");
      end

      // Resend on replay timeout
      if (running && sent_count > 0 && held.size() > 0 && held[0].edf_done
          && tx_cycle - held[0].edf_cycle > replay_limit) begin
        rewind = 1;
        retries++;
        held[0].edf_cycle = tx_cycle;
      end

      // Look for accepted frames that no reply has freed; a flipped line bit can spoil the disparity
      // of a later frame unseen, so frames sent shortly after one are left out
      while (latency_queue.size() > 0 && !latency_open[latency_queue[0]])
        void'(latency_queue.pop_front());
      if (running && check_latency && latency_queue.size() > 0
          && $realtime - latency_start[latency_queue[0]] > 40.0 * 2.0 * half_period) begin
        if (latency_start[latency_queue[0]] - last_flip > 2000.0)
          fail("ack_missing", $sformatf("%s frame %0d accepted at %0.3f ns has no ACK after 40 lane cycles", name,
                                      latency_queue[0], latency_start[latency_queue[0]]));
        latency_open[latency_queue[0]] = 0;
      end

      // Pick a word at each word boundary
      if (tx_symbol == 0) begin
        tx_tag = 0;
        tx_length = 4;
        tx_word = choose_word();

        // End a mute at an INIT, with ack_valid 0 if asked
        if (mute && tx_word.k && tx_word.bytes[0] == K_INIT && $realtime >= mute_until) begin
          if (mute_no_ack)
            tx_word = init_word(0, tx_word.bytes[2][6]);
          mute = 0;
          tx_rd = mute_rd;
          mute_end = $realtime;
          mute_word = tx_word;
        end

        // A word cut short inside a frame spoils the frame
        if (tx_length < 4 && current != null) begin
          current_clean = 0;
          corrupted_seq = current_seq;
        end
        if (running && run_since_mark && !(tx_word.k && tx_word.bytes[0] == K_IDLE))
          port.watch_chip_flag = 0;
        if (trace && tx_word.k && tx_word.bytes[0] != K_IDLE)
          note($sformatf("%s tx %s", name, word_name(tx_word)));
      end

      // Encode, spoil on request, and queue the ten bits
      rd_before = tx_rd;
      code = encode(tx_word.bytes[tx_symbol], tx_word.k && tx_symbol == 0, tx_rd);
      if (burst_symbols > 0) begin
        burst_symbols--;
        code = code_of("1101110101");
        if (current != null)
          current_clean = 0;
      end

      // A code without a safe bit to flip leaves the request for the next payload word
      if (corrupt[ERR_SYMBOL] > 0 && running && !tx_word.k && tx_symbol == 1) begin
        bit [9:0] flipped;
        flipped = flip_line_bit(code);
        if (flipped != code) begin
          corrupt[ERR_SYMBOL]--;
          code = flipped;
          last_flip = $realtime;
          current_clean = 0;
          corrupted_seq = current_seq;

          // Count flips in a frame that the far receiver takes in, not one it drops as a duplicate or gap
          if (current_seq == far_expected)
            flips_in_expected++;
          note($sformatf("%s flips a line bit in payload word %0d of %0d of frame %0d, lane sequence %0d, far receiver expects %0d",
                         name, current_word - 1, current.frame.length, current.frame.id, current_seq, far_expected));
        end
      end

      // Swap the A7 and P7 forms of D.x.7, which keeps the byte, the CRC and the disparity
      // Only a frame that the far receiver expects is spoiled, because it drops a gap frame unchecked.
      if (alternate_swaps > 0 && running && current != null && current_clean && current_seq == far_expected && !tx_word.k
          && tx_word.bytes[tx_symbol] == {3'd7, 5'(alternate_x)} && rd_before == alternate_rd
          && (alternate_comma || !joins_comma(other_form(code)))) begin
        code = other_form(code);
        alternate_swaps--;
        current_clean = 0;
        corrupted_seq = current_seq;
        note($sformatf("%s sends D.%0d.7 in its other y = 7 form at disparity %s in frame %0d, lane sequence %0d",
                       name, alternate_x, alternate_rd ? "+" : "-", current.frame.id, current_seq));
      end

      // Send zeros while muted
      if (mute)
        code = '0;

      for (int i = 0; i < 10; i++) begin
        tx_bits.push_back(code[i]);
        tx_tags.push_back(tx_symbol == 3 && i == 9 ? tx_tag : 0);
      end
      last_code = code;
      tx_symbol = (tx_symbol + 1) % 4;
      if (tx_symbol == tx_length)
        tx_symbol = 0;
    endfunction

    // A wrong y = 7 form can make a comma with the symbol before or after it, which moves the far
    // receiver's alignment. The next symbol must be in the same data word to be known here.
    function bit joins_comma(bit [9:0] swapped);
      bit [29:0] stream;
      bit next_rd;
      if (tx_symbol == 3)
        return 1;
      next_rd = tx_rd;
      stream = {encode(tx_word.bytes[tx_symbol + 1], 0, next_rd), swapped, last_code};
      for (int k = 1; k <= 23; k++)
        if (k != 10 && k != 20 && (stream[k +: 7] == 7'b1111100 || stream[k +: 7] == 7'b0000011))
          return 1;
      return 0;
    endfunction

    // Five bits for the next half cycle; launch is the time they reach the pads
    function bit [4:0] tx_group(real launch);
      bit [4:0] group;
      for (int i = 0; i < 5; i++) begin
        int tag;
        if (tx_bits.size() == 0) begin
          group[i] = 0;
          continue;
        end
        group[i] = tx_bits.pop_front();
        tag = tx_tags.pop_front();

        // Skip a frame that a NACK or lane restart has cancelled since its EDF was encoded
        if (tag > 0 && 8'(far_expected - 8'(tag - 1)) != 0 && 8'(far_expected - 8'(tag - 1)) <= 128) begin
          latency_open[tag - 1] = 1;
          latency_start[tag - 1] = launch + quarter;
          latency_queue.push_back(tag - 1);
        end
      end
      return group;
    endfunction

    // Flip one line bit without forming a run of five, which could pass for a comma
    function bit [9:0] flip_line_bit(bit [9:0] code);
      int start;
      start = $urandom_range(9, 0);
      for (int k = 0; k < 10; k++) begin
        bit [9:0] flipped;
        bit stream[$];
        int run;
        int longest;

        flipped = code;
        flipped[(start + k) % 10] ^= 1'b1;
        for (int i = tx_bits.size() > 6 ? tx_bits.size() - 6 : 0; i < tx_bits.size(); i++)
          stream.push_back(tx_bits[i]);
        for (int i = 0; i < 10; i++)
          stream.push_back(flipped[i]);
        run = 1;
        longest = 1;
        for (int i = 1; i < stream.size(); i++) begin
          run = stream[i] == stream[i - 1] ? run + 1 : 1;
          if (run > longest)
            longest = run;
        end
        if (longest < 5 && run <= 2)
          return flipped;
      end
      return code;
    endfunction

    function void slip(int count);
      for (int i = 0; i < count; i++) begin
        tx_bits.push_front(1'b0);
        tx_tags.push_front(0);
      end
    endfunction

    function word_t flip_byte_bit(word_t word, int first, int last);
      int position;
      position = $urandom_range(8 * last + 7, 8 * first);
      word.bytes[position / 8][position % 8] ^= 1'b1;
      return word;
    endfunction

    // Word scheduler
    function word_t choose_word();
      word_t word;

      // Send the START sequence outside RUN
      if (!running) begin
        if (pattern_pos == 0 && !withhold_init) begin
          check_init_ack = 0;
          word = init_word(got_init, 0);
          if (corrupt[ERR_INIT] > 0 || (got_init && corrupt_ack_init > 0)) begin
            if (corrupt[ERR_INIT] > 0)
              corrupt[ERR_INIT]--;
            else
              corrupt_ack_init--;
            word = flip_byte_bit(word, 1, 3);
          end
        end
        else
          word = idle_word();
        pattern_pos = (pattern_pos + 1) % 4;
        return word;
      end

      // Send a pending ACK or NACK first
      fct_slots++;
      if (reply_pending) begin
        reply_pending = 0;
        if (reply_nack) begin
          word = control_word(K_NACK, reply_seq, 8'h00);
          if (corrupt[ERR_NACK] > 0) begin
            corrupt[ERR_NACK]--;
            return flip_byte_bit(word, 1, 3);
          end
          return word;
        end
        if (drop_ack > 0)
          drop_ack--;
        else if (drop_ack_seq == int'(reply_seq)) begin
          drop_ack_seq = -1;
          note($sformatf("%s drops its ACK %0d", name, reply_seq));
        end
        else begin
          word = control_word(K_ACK, reply_seq, 8'h00);
          if (corrupt[ERR_ACK] > 0) begin
            corrupt[ERR_ACK]--;
            return flip_byte_bit(word, 1, 3);
          end
          return word;
        end
      end

      // Send words queued by the test
      if (inject.size() > 0) begin
        tx_length = inject_symbols.pop_front();
        return inject.pop_front();
      end

      // Answer an INIT in RUN
      if (init_reply && !withhold_init) begin
        init_reply = 0;
        check_init_ack = 0;
        word = init_word(1, 1);
        if (corrupt[ERR_INIT] > 0) begin
          corrupt[ERR_INIT]--;
          word = flip_byte_bit(word, 1, 3);
        end
        return word;
      end

      // Advertise the release point, with the empty bit taken at the same step
      if ((port.release_point != fct_last && fct_slots >= 64) || fct_slots >= 256) begin
        bit empty;
        fct_last = port.release_point;
        fct_slots = 0;
        empty = port.reorder_empty() && !port.hide_empty;
        port.advertise(fct_last, empty);
        if (drop_fct > 0)
          drop_fct--;
        else begin
          fct_out++;
          word = fct_word(fct_last, empty);
          if (corrupt[ERR_FCT] > 0) begin
            corrupt[ERR_FCT]--;
            return flip_byte_bit(word, 1, 3);
          end
          return word;
        end
      end

      // Continue or start a frame
      if (current == null)
        start_frame();
      if (current != null)
        return frame_word();
      return idle_word();
    endfunction

    // FCT b2 carries the empty bit and the port's link-reset flag
    // A word that a test injects claims no empty reorder buffer unless asked, so that it can never
    // start a rewind at the chip.
    function word_t fct_word(bit [7:0] value, bit empty = 0);
      return control_word(K_FCT, value, {6'b0, empty, port.sent_flag()});
    endfunction

    function word_t init_word(bit ack_valid, bit running_bit);
      return control_word(K_INIT, {start_num, far_num}, {ack_valid, running_bit, port.sent_flag(), 5'b0});
    endfunction

    function void start_frame();
      if (tx_paused)
        return;
      if (rewind) begin
        rewind = 0;
        if (sent_count > 0)
          frames_resent += sent_count;
        sent_count = 0;
      end
      while (sent_count < held.size()) begin
        current = held[sent_count];
        current_seq = base_seq + 8'(sent_count);
        sent_count++;
        current.edf_done = 0;
        current_word = 0;
        current_clean = 1;
        frames_sent++;
        if (trace)
          note($sformatf("%s sends frame %0d link %0d lane %0d length %0d", name, current.frame.id,
                         current.frame.link_seq, current_seq, current.frame.length));
        if (drop_frame > 0) begin
          drop_frame--;
          current.edf_done = 1;
          current.edf_cycle = tx_cycle;
          if (sent_count > edf_count)
            edf_count = sent_count;
          current = null;
          continue;
        end
        if (8'(far_expected - current_seq) != 0 && 8'(far_expected - current_seq) <= 128)
          latency_open[current_seq] = 0;
        return;
      end
    endfunction

    function word_t frame_word();
      word_t word;
      sfr_frame frame;
      int position;

      // Send the SDF
      frame = current.frame;
      if (current_word == 0) begin
        word.k = 1;
        word.bytes = {current_seq, frame.link_seq, 6'b0, 2'(frame.vc), K_SDF};
        current_crc = 16'hFFFF;
        for (int i = 1; i < 4; i++)
          current_crc = crc16_byte(current_crc, word.bytes[i]);
        current_word = 1;
        if (corrupt[ERR_SDF] > 0) begin
          corrupt[ERR_SDF]--;
          current_clean = 0;
          corrupted_seq = current_seq;
          position = $urandom_range(1, 0);
          word.bytes[1][position] ^= 1'b1;
        end

        // Spoil the link sequence byte after the CRC has taken the true one
        if (sdf_link_override >= 0) begin
          note($sformatf("%s sends frame %0d (link %0d) with link byte %0d", name, frame.id, frame.link_seq,
                         sdf_link_override));
          word.bytes[2] = 8'(sdf_link_override);
          sdf_link_override = -1;
          current_clean = 0;
          corrupted_seq = current_seq;
        end
        return word;
      end

      // Send a payload word
      if (current_word <= frame.length) begin
        bit [31:0] data;
        data = frame.words[current_word - 1];
        for (int i = 0; i < 4; i++)
          current_crc = crc16_byte(current_crc, data[8 * i +: 8]);
        current_word++;
        if (drop_payload > 0) begin
          drop_payload--;
          current_clean = 0;
          return frame_word();
        end
        word = data_word(data);
        if (corrupt[ERR_PAYLOAD] > 0) begin
          corrupt[ERR_PAYLOAD]--;
          current_clean = 0;
          corrupted_seq = current_seq;
          word = flip_byte_bit(word, 0, 3);
        end
        return word;
      end

      // Send the EDF and note a frame the far receiver will accept
      word.k = 1;
      current_crc = crc16_byte(current_crc, 8'(frame.length));
      word.bytes = {current_crc[15:8], current_crc[7:0], 8'(frame.length), K_EDF};
      if (corrupt[ERR_EDF] > 0) begin
        corrupt[ERR_EDF]--;
        current_clean = 0;
        corrupted_seq = current_seq;
        word = flip_byte_bit(word, 1, 3);
      end
      current.edf_done = 1;
      current.edf_cycle = tx_cycle;
      if (8'(current_seq - base_seq) < 128 && int'(8'(current_seq - base_seq)) + 1 > edf_count)
        edf_count = int'(8'(current_seq - base_seq)) + 1;
      if (current_clean && current_seq == far_expected) begin
        far_expected++;
        if (far_running)
          tx_tag = current_seq + 1;
        port.board.entered(port.index, index, frame.length, $realtime);
      end
      current = null;
      return word;
    endfunction

    // Close the latency of every accepted frame that a reply frees
    function void measure_latency(bit [7:0] seq, bit nack, bit [7:0] answer, real word_end);
      real cycles;

      if (!latency_open[seq])
        return;
      latency_open[seq] = 0;
      cycles = (word_end - latency_start[seq]) / (2.0 * half_period);
      latency_count++;
      if (cycles < latency_min)
        latency_min = cycles;
      if (cycles > latency_max)
        latency_max = cycles;
      if (cycles > 15.0 && check_latency)
        fail("ack_latency", $sformatf("%s frame %0d: %s %0d sampled %0.2f lane cycles after EDF b3 (sampled at %0.3f ns)",
                                      name, seq, nack ? "NACK" : "ACK", answer, cycles, latency_start[seq]));
    endfunction

    function void ack_received(bit [7:0] seq, real word_end);
      int count;

      for (int i = 127; i >= 0; i--)
        measure_latency(8'(seq - i), 0, seq, word_end);

      if (ignore_ack > 0 || ignore_ack_seq == int'(seq)) begin
        if (ignore_ack_seq == int'(seq))
          ignore_ack_seq = -1;
        else
          ignore_ack--;
        note($sformatf("%s ignores ACK %0d", name, seq));
        return;
      end

      // Frames count as sent once their EDF has gone out
      count = int'(8'(seq - base_seq)) + 1;
      if (count > edf_count) begin
        if (expect_clean && count <= 128)
          fail("ack_range", $sformatf("%s ACK %0d is past the last frame sent (%0d held from %0d, %0d sent)", name,
                                      seq, held.size(), base_seq, edf_count));
        return;
      end
      free_frames(count);
    endfunction

    function void nack_received(bit [7:0] seq, real word_end);
      int count;

      for (int i = 128; i >= 1; i--)
        measure_latency(8'(seq - i), 1, seq, word_end);
      for (int i = 0; i < 128; i++)
        latency_open[8'(seq + i)] = 0;

      far_expected = seq;
      if (ignore_nack > 0) begin
        ignore_nack--;
        note($sformatf("%s ignores NACK %0d", name, seq));
        return;
      end

      nacks_in++;
      count = int'(8'(seq - base_seq));
      if (count > edf_count) begin
        if (expect_clean && count <= 128)
          fail("nack_range", $sformatf("%s NACK %0d is past the next frame to send (%0d held from %0d, %0d sent)",
                                       name, seq, held.size(), base_seq, edf_count));
        return;
      end
      free_frames(count);
      rewind = 1;
      retries++;
    endfunction

    function void free_frames(int count);
      for (int i = 0; i < count; i++) begin
        held_words -= held[0].frame.length + 1;
        void'(held.pop_front());
      end
      base_seq += 8'(count);
      sent_count = sent_count > count ? sent_count - count : 0;
      edf_count -= count;
    endfunction

    function void request_reply(bit nack, bit [7:0] seq);
      reply_pending = 1;
      reply_nack = nack;
      reply_seq = seq;
    endfunction

    // Receive side: five bits per forwarded clock edge
    function void rx_group(bit [4:0] group, real sample_time);
      for (int i = 0; i < 5; i++)
        rx_bit(group[i], sample_time);
    endfunction

    function void rx_bit(bit value, real sample_time);
      rx_shift = {value, rx_shift[9:1]};
      rx_bit_count++;
      if (rx_bit_count >= 10 && is_comma(rx_shift)) begin
        int phase;
        if (comma_watch && (decode_table[0][rx_shift].valid || decode_table[1][rx_shift].valid)) begin
          comma_watch = 0;
          comma_time = sample_time;
          comma_code = rx_shift;
        end
        phase = int'(rx_bit_count % 10);
        if (!rx_aligned || phase != rx_phase) begin
          if (rx_aligned && lock_checks)
            fail("comma_realign", $sformatf("%s comma moved from bit %0d to %0d", name, rx_phase, phase));
          rx_aligned = 1;
          rx_phase = phase;
          rx_position = -1;
          realigns++;
        end
      end
      if (rx_aligned && int'(rx_bit_count % 10) == rx_phase)
        rx_symbol(rx_shift, sample_time);
    endfunction

    function void rx_symbol(bit [9:0] code, real sample_time);
      bit k;
      bit [7:0] value;
      int error;

      decode(code, rx_rd, k, value, error);
      if (error != 0) begin
        symbol_errors++;
        error_level += 4;
        if (error_level >= 16) begin
          error_level = 0;
          rx_aligned = 0;
          rx_position = -1;
          if (running)
            enter_start("code error burst");
          return;
        end
      end
      else if (error_level > 0)
        error_level--;

      if (error == 0 && k) begin
        if (!k_allowed(value))
          error = 1;
        rx_position = 0;
        rx_word.k = 1;
        rx_word_error = 0;
      end
      else if (rx_position < 0)
        return;
      else if (rx_position == 0) begin
        rx_word.k = 0;
        rx_word_error = 0;
      end

      rx_word.bytes[rx_position] = value;
      if (error != 0)
        rx_word_error = 1;
      rx_position++;
      if (rx_position == 4) begin
        rx_position = 0;
        rx_word_done(rx_word, rx_word_error, sample_time + quarter);
      end
    endfunction

    // One received word
    function void rx_word_done(word_t word, bit error, real word_end);
      bit start_word;

      words_in++;
      if (trace && word.k && word.bytes[0] != K_IDLE)
        note($sformatf("%s rx %s error %0d", name, word_name(word), error));
      if (error) begin
        if (rx_in_frame)
          rx_code_error = 1;
        rx_bad = rx_bad || rx_in_frame;
        far_pattern = 0;
        return;
      end

      if (!word.k) begin
        if (!running || !rx_in_frame || deaf_to_run)
          return;
        rx_words.push_back(word.bytes);
        for (int i = 0; i < 4; i++)
          rx_crc = crc16_byte(rx_crc, word.bytes[i]);
        if (rx_words.size() > 64) begin
          rx_in_frame = 0;
          bad_frame("payload past 64 words");
        end
        return;
      end

      if (word.bytes[0] inside {K_INIT, K_ACK, K_NACK, K_FCT} && !check_control(word))
        return;
      start_word = word.bytes[0] == K_INIT && !word.bytes[2][6];
      watch_first_fct(word, start_word);

      // After its chip reset the chip holds frames back until a far lane has sent in RUN
      if (word.bytes[0] == K_SDF && port.watch_chip_flag) begin
        port.watch_chip_flag = 0;
        if (expect_clean)
          fail("frame_before_far_run", $sformatf("%s: SDF from the chip before this far end sent any word in RUN", name));
      end
      if (word.bytes[0] == K_SDF && running && port.chip_frame_time < 0.0)
        port.chip_frame_time = $realtime;

      // Drop what the far end sends only in RUN while the test keeps this lane deaf to it
      if (deaf_to_run && running && !start_word && word.bytes[0] != K_IDLE)
        return;

      // The far end is in RUN once it answers like it, or sends eight words without INIT
      if (start_word)
        words_since_init = 0;
      else
        words_since_init++;
      if (running && (word.bytes[0] inside {K_ACK, K_NACK, K_FCT, K_SDF} || words_since_init >= 8
                      || (word.bytes[0] == K_INIT && !start_word)))
        far_running = 1;

      // Words that only a far lane in RUN sends
      if (running && (word.bytes[0] inside {K_ACK, K_NACK, K_FCT, K_SDF, K_EDF} || (word.bytes[0] == K_INIT && !start_word)))
        port.far_run_seen(index);
      if (running && (word.bytes[0] == K_SDF || (word.bytes[0] == K_FCT && !word.bytes[2][0])))
        port.rearm(word.bytes[0] == K_SDF ? "SDF" : "FCT with flag 0", index);
      if (running && word.bytes[0] == K_FCT)
        check_fct_flag(word.bytes[2]);

      case (word.bytes[0])
        K_IDLE: ;
        K_INIT: got_init_word(word.bytes[1], word.bytes[2]);
        K_ACK: if (running) ack_received(word.bytes[1], word_end);
        K_NACK: if (running) nack_received(word.bytes[1], word_end);
        K_FCT: if (running) port.fct_received(index, word.bytes[1], word.bytes[2][1]);
        K_SDF: if (running) got_sdf(word);
        K_EDF: if (running && rx_in_frame) got_edf(word);
        default: control_bad++;
      endcase
    endfunction

    // Expect FCT as the far lane's first word in RUN, after any ACK, NACK or INIT reply
    function void watch_first_fct(word_t word, bit start_word);
      if (start_word) begin
        far_pattern = 1;
        far_idles = 0;
        far_start_time = $realtime;
        return;
      end
      if (!far_pattern)
        return;
      case (word.bytes[0])
        K_FCT: far_pattern = 0;
        K_ACK, K_NACK, K_INIT: far_idles = 3;
        K_IDLE: begin
          far_idles++;
          if (far_idles > 3) begin
            far_pattern = 0;
            if (expect_clean)
              fail("fct_first_in_run", $sformatf("%s: chip lane sent a fourth IDLE after its START sequence, no FCT",
                                                 name));
          end
        end
        default: begin
          far_pattern = 0;
          if (expect_clean)
            fail("fct_first_in_run", $sformatf("%s: chip lane sent %s after its START sequence, before any FCT", name,
                                               word_name(word)));
        end
      endcase
    endfunction

    // The chip's flag is set from its chip reset until a far lane's RUN word reaches it, and stays clear
    // once the chip has sent a frame; a microsecond of grace covers the flag's way into each lane
    function void check_fct_flag(bit [7:0] b2);
      if (!expect_clean)
        return;
      if (b2[7:2] != 0)
        fail("fct_format", $sformatf("%s: FCT from the chip with b2 %02h, bits 7:2 must be 0", name, b2));
      if (!b2[0] && port.watch_chip_flag)
        fail("fct_flag", $sformatf("%s: FCT from the chip with flag 0 before this far end sent any word in RUN", name));
      if (b2[0] && port.chip_frame_time >= 0.0 && $realtime - port.chip_frame_time > 1000.0)
        fail("fct_flag", $sformatf("%s: FCT from the chip with flag 1, %0.3f us after the chip sent a frame", name,
                                   ($realtime - port.chip_frame_time) / 1000.0));
    endfunction

    function bit check_control(word_t word);
      if (word.bytes[3] == crc8_word(word.bytes[0], word.bytes[1], word.bytes[2]))
        return 1;
      control_bad++;
      if (expect_clean)
        fail("control_crc", $sformatf("%s received %s with CRC-8 %02h", name, word_name(word), word.bytes[3]));
      return 0;
    endfunction

    function void got_init_word(bit [7:0] b1, bit [7:0] b2);
      bit [3:0] far_start;
      bit [3:0] ack_num;
      bit ack_valid;
      bit running_bit;

      far_start = b1[7:4];
      ack_num = b1[3:0];
      ack_valid = b2[7];
      running_bit = b2[6];

      if (hold_disabled)
        return;
      if (!ack_valid)
        init_without_ack_in++;
      if (check_init_ack && !running_bit) begin
        init_checked++;
        if (ack_valid)
          fail("init_ack_before_init", $sformatf("%s: chip INIT with ack_valid = 1 (ack %0d, start %0d) before this far lane sent any INIT",
                                                 name, ack_num, far_start));
      end
      if (!running && running_bit)
        init_replies_in++;
      if (!running && ack_valid && !running_bit && ignore_ack_init > 0) begin
        ignore_ack_init--;
        note($sformatf("%s ignores INIT with ack_valid", name));
        return;
      end
      if (!b2[5])
        port.rearm("INIT with link_reset 0", index);

      // Remember the link_reset bit of the latest INIT only
      if (!running) begin
        far_num = far_start;
        got_init = 1;
        link_reset_seen = b2[5];
        if (ack_valid && ack_num == start_num)
          got_ack_init = 1;
        if (got_init && got_ack_init)
          enter_run();
        return;
      end

      if (!ack_valid || ack_num != start_num || far_start != far_num)
        enter_start($sformatf("INIT start %0d ack %0d valid %0d", far_start, ack_num, ack_valid));
      else if (!running_bit)
        init_reply = 1;
    endfunction

    function void got_sdf(word_t word);
      bit [7:0] seq;

      if (rx_in_frame) begin
        rx_in_frame = 0;
        bad_frame("SDF inside a frame");
      end
      seq = word.bytes[3];
      if (lose_frames) begin
        frames_lost++;
        note($sformatf("%s loses frame link %0d lane %0d on the wire", name, word.bytes[2], seq));
        return;
      end
      if (seq == rx_expected) begin
        rx_in_frame = 1;
        rx_vc = word.bytes[1];
        rx_link = word.bytes[2];
        rx_lane_seq = seq;
        rx_words.delete();
        rx_crc = 16'hFFFF;
        for (int i = 1; i < 4; i++)
          rx_crc = crc16_byte(rx_crc, word.bytes[i]);
        rx_bad = word.bytes[1][7:2] != 0;
        rx_code_error = 0;
      end
      else if (8'(rx_expected - seq) <= 128) begin
        duplicates_in++;
        request_reply(0, rx_expected - 1);
      end
      else begin
        gaps_in++;
        if (!rx_nacked) begin
          rx_nacked = 1;
          request_reply(1, rx_expected);
        end
      end
    endfunction

    function void got_edf(word_t word);
      bit [15:0] crc;
      bit good;
      sfr_frame frame;

      rx_in_frame = 0;
      crc = crc16_byte(rx_crc, word.bytes[1]);
      good = !rx_bad && crc == {word.bytes[3], word.bytes[2]} && word.bytes[1] == rx_words.size()
             && rx_words.size() >= 1 && rx_words.size() <= 64;
      if (expect_clean && !rx_bad && !rx_code_error && crc != {word.bytes[3], word.bytes[2]})
        fail("frame_crc", $sformatf("%s frame lane %0d link %0d: CRC-16 %04h, computed %04h", name, rx_lane_seq,
                                    rx_link, {word.bytes[3], word.bytes[2]}, crc));
      if (crc == {word.bytes[3], word.bytes[2]} && word.bytes[1] != rx_words.size())
        fail("frame_length_field", $sformatf("%s frame lane %0d: EDF length %0d, %0d words", name, rx_lane_seq,
                                             word.bytes[1], rx_words.size()));
      if (good && fake_bad > 0) begin
        fake_bad--;
        good = 0;
        note($sformatf("%s treats frame lane %0d link %0d as bad", name, rx_lane_seq, rx_link));
      end
      if (!good) begin
        bad_frame("bad frame");
        return;
      end
      good_frames_in++;
      if (trace)
        note($sformatf("%s receives frame %0d link %0d lane %0d length %0d", name, rx_words[0][22:0], rx_link,
                       rx_lane_seq, rx_words.size()));
      port.board.left(port.index, index, rx_words.size(), $realtime);
      port.chip_frame(index, rx_link, rx_words.size(), $realtime);
      request_reply(0, rx_lane_seq);
      rx_expected++;
      rx_nacked = 0;
      frame = new(-1, -1, rx_vc, 0);
      frame.words = rx_words;
      frame.length = rx_words.size();
      frame.link_seq = rx_link;
      frame.lane = index;
      port.reseq_receive(frame);
    endfunction

    function void bad_frame(string reason);
      bad_frames_in++;
      if (!rx_nacked) begin
        rx_nacked = 1;
        request_reply(1, rx_expected);
      end
    endfunction
  endclass

  class partner_port;
    int index;
    string name;
    partner_lane lanes[2];
    sfr_scoreboard board;

    // Distributor
    sfr_frame queue[4][$];
    int vc_turn;
    int lane_turn;
    bit [7:0] next_seq;
    bit [7:0] far_release;
    int record_lane[256];
    int record_length[256];
    int record_id[256];
    bit record_charged[256];
    int outstanding[2];
    bit lane_allowed[2];
    bit link_reset_flag;
    bit link_armed;
    bit watch_chip_flag;
    real chip_frame_time;
    string rearm_cause;

    // Rewind of this end's dist. Its port steps once per transmit cycle of lane 0, so the quiet time
    // of 512 steps lasts 10.24 us.
    localparam int QUIET_STEPS = 512;
    int quiet_steps;
    int rewinds;

    // FCT and INIT words carry link_reset 1 while a test holds the chip's link-reset request open
    bit flag_held;

    // FCTs carry an empty bit of 0 while set, so that the chip never rewinds
    bit hide_empty;

    // Resequencer
    bit [7:0] release_point;
    sfr_frame slot[256];
    int stored_words[2];
    bit hold_release;
    int skip_limit;
    int skip_wait;
    bit check_credit;
    int fifo_drops;
    int drops;

    // Time per payload word of the copy that releases a frame, as the router of a chip like this one
    // takes; 0 releases at once
    real copy_word_ns;
    bit copying;
    real copy_done;

    // The chip's dist as this end sees it: frames taken from it, their charge and the release point
    // advertised to it
    bit chip_seen[256];
    int chip_lane[256];
    int chip_words[256];
    bit chip_charged[256];
    bit [7:0] advertised;
    bit credit_view;

    // Statistics
    int stamped;
    int released;
    int fct_ignored;
    int skips;
    int link_resets;
    int skipped_links[$];

    function new(int index, string name, sfr_scoreboard board, real half_period0, real half_period1);
      this.index = index;
      this.name = name;
      this.board = board;
      lanes[0] = new(this, 0, {name, "0"}, half_period0);
      lanes[1] = new(this, 1, {name, "1"}, half_period1);
      lane_allowed[0] = 1;
      lane_allowed[1] = 1;
      skip_limit = 4000;
      copy_word_ns = 0.0;
      check_credit = 1;
      flag_held = 0;
      reset();
    endfunction

    function void reset();
      next_seq = 0;
      far_release = 0;
      outstanding[0] = 0;
      outstanding[1] = 0;
      foreach (record_charged[i])
        record_charged[i] = 0;
      quiet_steps = 0;
      release_point = 0;
      foreach (slot[i])
        slot[i] = null;
      stored_words[0] = 0;
      stored_words[1] = 0;
      skip_wait = 0;
      copying = 0;
      link_reset_flag = 1;
      link_armed = 1;
      watch_chip_flag = 0;
      chip_frame_time = -1.0;
      forget_chip();

      // After a reset of this end only, it no longer knows how far the chip's R_far has come
      credit_view = 0;
      lanes[0].reset();
      lanes[1].reset();
    endfunction

    // Set the skip timeout of the resequencer as TIMERS.skip would at a core clock period
    function void set_skip(int units, real core_period);
      skip_limit = int'((units == 0 ? 1 : units) * 256.0 * core_period / 20.0);
    endfunction

    function string state();
      string text;
      int present;
      present = 0;
      foreach (slot[i])
        if (slot[i] != null)
          present++;
      text = $sformatf("%s queued %0d next %0d far release %0d outstanding %0d/%0d quiet %0d rewinds %0d release %0d present %0d stored %0d/%0d drops %0d",
                       name, queued(), next_seq, far_release, outstanding[0], outstanding[1], quiet_steps, rewinds,
                       release_point, present, stored_words[0], stored_words[1], drops);
      for (int l = 0; l < 2; l++)
        text = {text, $sformatf("\n  %s run %0d held %0d words %0d base %0d sent %0d rewind %0d expected %0d nacked %0d current %0d word %0d cycle %0d words in %0d fct out %0d realign %0d errors %0d aligned %0d pos %0d",
                                lanes[l].name, lanes[l].running, lanes[l].held.size(), lanes[l].held_words,
                                lanes[l].base_seq, lanes[l].sent_count, lanes[l].rewind, lanes[l].rx_expected,
                                lanes[l].rx_nacked, lanes[l].current != null, lanes[l].current_word, lanes[l].tx_cycle,
                                lanes[l].words_in, lanes[l].fct_out, lanes[l].realigns, lanes[l].symbol_errors,
                                lanes[l].rx_aligned, lanes[l].rx_position)};
      return text;
    endfunction

    function void queue_frame(sfr_frame frame);
      queue[frame.vc].push_back(frame);
    endfunction

    function int queued();
      return queue[0].size() + queue[1].size() + queue[2].size() + queue[3].size();
    endfunction

    function int held();
      return lanes[0].held.size() + lanes[1].held.size();
    endfunction

    // One link reset per request, and a lane still in RUN restarts with the link
    function void lane_entered_run(int lane, bit link_reset_seen);
      if (!link_reset_seen || !link_armed)
        return;
      link_reset();
      link_armed = 0;
      if (lanes[1 - lane].running)
        lanes[1 - lane].enter_start("link reset");
    endfunction

    // Keep the flag until the far end shows that it has acted on it
    function void far_run_seen(int lane);
      if (link_reset_flag)
        note($sformatf("%s clears its link-reset flag on a RUN word from lane %0d", name, lane));
      link_reset_flag = 0;
    endfunction

    function void rearm(string cause, int lane);
      if (!link_armed)
        note($sformatf("%s accepts link-reset requests again on %s from lane %0d", name, cause, lane));
      link_armed = 1;
      rearm_cause = cause;
    endfunction

    // The chip's transmit pins are defined only once its reset has acted, so the far receivers start
    // over from there and take their alignment from the first comma after it
    function void chip_reset_acted();
      lanes[0].restart_receiver();
      lanes[1].restart_receiver();
    endfunction

    // Chip reset released: the chip's link-reset flag is set until it hears from a far lane in RUN
    // The chip's dist has started again, so its charge is known again only after a link reset.
    function void mark_chip_reset();
      credit_view = 0;
      watch_chip_flag = 1;
      chip_frame_time = -1.0;
      lanes[0].run_since_mark = 0;
      lanes[1].run_since_mark = 0;
    endfunction

    // Held frames are lost by rule, including those stamped after the test allowed for the loss
    function void link_reset();
      note($sformatf("%s link reset", name));
      link_resets++;
      for (int l = 0; l < 2; l++)
        foreach (lanes[l].held[i])
          board.allow_loss_frame(lanes[l].held[i].frame.id);
      lanes[0].discard_held("link reset");
      lanes[1].discard_held("link reset");
      next_seq = 0;
      far_release = 0;
      outstanding[0] = 0;
      outstanding[1] = 0;
      foreach (record_charged[i])
        record_charged[i] = 0;
      quiet_steps = 0;
      release_point = 0;
      foreach (slot[i])
        slot[i] = null;
      stored_words[0] = 0;
      stored_words[1] = 0;
      skip_wait = 0;
      copying = 0;
      forget_chip();
      credit_view = 1;
    endfunction

    function void forget_chip();
      foreach (chip_seen[i]) begin
        chip_seen[i] = 0;
        chip_charged[i] = 0;
      end
      advertised = 0;
    endfunction

    // One port cycle: stripe one frame, release what is in order
    function void step(real now);
      dist_step();
      release_step(now);
    endfunction

    // Both lane FIFOs hold no word, committed or open
    function bit reorder_empty();
      return stored_words[0] == 0 && stored_words[1] == 0 && !lanes[0].rx_in_frame && !lanes[1].rx_in_frame;
    endfunction

    function bit sent_flag();
      return link_reset_flag || flag_held;
    endfunction

    // Count the steps in which no frame of this end is held for replay or written
    function void dist_step();
      bit idle;
      idle = stripe();
      if (!idle || held() > 0)
        quiet_steps = 0;
      else if (quiet_steps < QUIET_STEPS)
        quiet_steps++;
    endfunction

    // Take one frame into a replay buffer; 1 when none was taken
    function bit stripe();
      int vc;
      sfr_frame frame;
      bit ok[2];
      int lane;

      vc = -1;
      for (int i = 0; i < 4; i++)
        if (queue[(vc_turn + i) % 4].size() > 0) begin
          vc = (vc_turn + i) % 4;
          break;
        end
      if (vc < 0 || link_reset_flag || 8'(next_seq - far_release) >= RESEQ_WINDOW)
        return 1;
      frame = queue[vc][0];
      for (int l = 0; l < 2; l++)
        ok[l] = lane_allowed[l] && lanes[l].can_take(frame.length) && outstanding[l] + frame.length + 1 <= LANE_WORDS;
      if (!ok[0] && !ok[1])
        return 1;

      if (ok[0] && ok[1])
        lane = lane_turn;
      else if (ok[0])
        lane = 0;
      else
        lane = 1;
      lane_turn = 1 - lane;
      void'(queue[vc].pop_front());
      vc_turn = (vc + 1) % 4;
      frame.link_seq = next_seq;
      frame.lane = lane;
      record_lane[next_seq] = lane;
      record_length[next_seq] = frame.length;
      record_id[next_seq] = frame.id;
      record_charged[next_seq] = 1;
      outstanding[lane] += frame.length + 1;
      next_seq++;
      stamped++;
      lanes[lane].accept(frame);
      board.stamped(frame);
      return 0;
    endfunction

    // An FCT that shows an empty chip after the quiet time rewinds N and R_far to its value
    // A value far behind comes from an FCT overtaken on the other lane and is dropped without a count.
    function void fct_received(int lane, bit [7:0] value, bit empty);
      bit [7:0] distance;
      if (empty && quiet_steps >= QUIET_STEPS) begin
        rewind(value);
        return;
      end
      distance = value - far_release;
      if (distance > 8'(next_seq - far_release)) begin
        if (distance < 128)
          fct_ignored++;
        return;
      end
      while (far_release != value) begin
        if (record_charged[far_release])
          outstanding[record_lane[far_release]] -= record_length[far_release] + 1;
        record_charged[far_release] = 0;
        far_release++;
      end
    endfunction

    // The frames from the FCT's R to N are lost, or every charged frame when R lies outside the
    // frames sent, as after a chip reset at the far end. Only a move of N counts as a rewind.
    function void rewind(bit [7:0] value);
      bit [7:0] first;
      string ids;
      first = 8'(value - far_release) <= 8'(next_seq - far_release) ? value : far_release;
      if (value != next_seq) begin
        ids = "";
        for (bit [7:0] s = first; s != next_seq; s++)
          if (record_charged[s]) begin
            board.allow_loss_frame(record_id[s]);
            ids = {ids, $sformatf(" %0d/%0d", record_id[s], s)};
          end
        note($sformatf("%s rewinds from R_far %0d and N %0d to %0d, %0d and %0d words charged, id/link:%s", name,
                       far_release, next_seq, value, outstanding[0], outstanding[1], ids));
        rewinds++;
      end
      foreach (record_charged[i])
        record_charged[i] = 0;
      outstanding[0] = 0;
      outstanding[1] = 0;
      far_release = value;
      next_seq = value;
    endfunction

    // An FCT leaves this end: the chip's R_far can be no further on, so its frames before the value
    // are no longer counted. An empty bit lets the chip rewind, which frees every charge.
    function void advertise(bit [7:0] value, bit empty);
      while (advertised != value) begin
        chip_seen[advertised] = 0;
        chip_charged[advertised] = 0;
        advertised++;
      end
      if (empty)
        foreach (chip_seen[i]) begin
          chip_seen[i] = 0;
          chip_charged[i] = 0;
        end
    endfunction

    // Charged words of the chip's lane with this frame, counted from the advertised release point.
    // The chip's R_far is at or before that point, and frames lost on the way are not counted, so
    // the sum never exceeds the chip's own.
    function void chip_frame(int lane, bit [7:0] link, int length, real now);
      int words;
      if (!credit_view || chip_seen[link] || 8'(link - advertised) >= 128)
        return;
      words = length + 1;
      for (bit [7:0] s = advertised; s != link; s++)
        if (chip_seen[s] && chip_charged[s] && chip_lane[s] == lane)
          words += chip_words[s];
      if (words > LANE_WORDS && check_credit)
        fail("lane_credit_charge", $sformatf("%s lane %0d: link %0d takes the chip's charged words to %0d from advertised release point %0d",
                                             name, lane, link, words, advertised));
      chip_seen[link] = 1;
      chip_lane[link] = lane;
      chip_words[link] = length + 1;
      chip_charged[link] = 1;
    endfunction

    // Without a link reset since the last chip reset at either end, the chip's link numbers may lie
    // outside the window until it rewinds, and the frames that it sends there are lost by rule
    function void lose_outside(sfr_frame frame);
      int id;
      id = frame.words[0][22:0];
      note($sformatf("%s drops frame %0d, link %0d on lane %0d, outside the window from release point %0d", name, id,
                     frame.link_seq, frame.lane, release_point));
      if (id < board.records.size())
        board.allow_loss_frame(id);
    endfunction

    // A frame that finds no room in its lane FIFO is dropped, which the chip's credit must prevent
    function void reseq_receive(sfr_frame frame);
      bit [7:0] offset;

      offset = frame.link_seq - release_point;
      if (offset >= RESEQ_WINDOW) begin
        drops++;
        if (!credit_view)
          lose_outside(frame);
        else if (offset < 128)
          fail("window_overrun", $sformatf("%s got link %0d on lane %0d with release point %0d", name,
                                           frame.link_seq, frame.lane, release_point));
        return;
      end
      if (slot[frame.link_seq] != null) begin
        drops++;
        return;
      end
      if (stored_words[frame.lane] + frame.length + 1 > LANE_WORDS) begin
        if (check_credit)
          fail("lane_credit_overrun", $sformatf("%s lane %0d holds %0d words, link %0d adds %0d", name, frame.lane,
                                                stored_words[frame.lane], frame.link_seq, frame.length + 1));
        fifo_drops++;
        drops++;
        return;
      end
      stored_words[frame.lane] += frame.length + 1;
      slot[frame.link_seq] = frame;
      board.committed(frame.words[0], frame.link_seq);
    endfunction

    function void release_step(real now);
      bit waiting;

      if (hold_release)
        return;

      // R advances once the frame at it has been copied
      while (slot[release_point] != null) begin
        sfr_frame frame;
        frame = slot[release_point];
        if (copy_word_ns > 0.0 && !copying) begin
          copying = 1;
          copy_done = now + frame.length * copy_word_ns;
        end
        if (copying && now < copy_done)
          break;
        copying = 0;
        slot[release_point] = null;
        stored_words[frame.lane] -= frame.length + 1;
        release_point++;
        released++;
        skip_wait = 0;
        board.deliver(index, frame.vc, frame.words, now);
      end

      waiting = 0;
      for (int i = 1; i < RESEQ_WINDOW; i++)
        if (slot[8'(release_point + i)] != null)
          waiting = 1;
      if (!waiting) begin
        skip_wait = 0;
        return;
      end
      skip_wait++;
      if (skip_wait > skip_limit) begin
        note($sformatf("%s skips link %0d", name, release_point));
        skipped_links.push_back(release_point);
        skips++;
        release_point++;
        skip_wait = 0;
      end
    endfunction
  endclass

endpackage
