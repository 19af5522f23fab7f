// Lane loopback testbench

`timescale 1ps/1ps

module lane_loopback_tb;

  // Symbol stream monitor
  // Aligns on commas, decodes symbols through a table built from enc_8b10b, and collects words with the pad time at which their last symbol ends.
  class stream_monitor;
    static bit [9:0] decode_table [1024];

    typedef struct {
      bit      k;
      bit [7:0] bytes [4];
      longint  start_bit;
      realtime end_time;
    } word_t;

    bit       bits [$];
    realtime  bit_end [$];
    longint   base;
    longint   pushed;
    longint   next_symbol;
    bit       aligned;
    int       position;
    word_t    building;
    word_t    words [$];

    function new();
      base        = 0;
      pushed      = 0;
      next_symbol = 0;
      aligned     = 0;
      position    = 0;
    endfunction

    function void push(bit [4:0] group, realtime end_time);
      bit [9:0] code;
      bit [9:0] entry;

      for (int i = 0; i < 5; i++) begin
        bits.push_back(group[i]);
        bit_end.push_back(end_time);
        pushed++;

        // Realign on a comma that ends with this bit
        if (pushed - base >= 7) begin
          bit [6:0] seven;
          for (int j = 0; j < 7; j++) begin
            seven[j] = bits[pushed - 7 + j - base];
          end
          if ((seven == 7'b1111100) || (seven == 7'b0000011)) begin
            if (!aligned || (((pushed - 7 - next_symbol) % 10) != 0)) begin
              next_symbol = pushed - 7;
              position    = 0;
            end
            aligned = 1;
          end
        end
      end

      // Cut symbols and assemble words
      while (aligned && (next_symbol + 10 <= pushed)) begin
        for (int j = 0; j < 10; j++) begin
          code[j] = bits[next_symbol + j - base];
        end
        entry = decode_table[code];
        if (entry[8] && entry[9]) begin
          position = 0;
        end
        if (position == 0) begin
          building.k         = entry[8] && entry[9];
          building.start_bit = next_symbol;
        end
        building.bytes[position] = entry[7:0];
        if (position == 3) begin
          building.end_time = bit_end[next_symbol + 9 - base];
          words.push_back(building);
          position = 0;
        end else begin
          position++;
        end
        next_symbol += 10;
      end

      // Forget old bits
      while (pushed - base > 200) begin
        void'(bits.pop_front());
        void'(bit_end.pop_front());
        base++;
      end
    endfunction
  endclass

  // Serial line between two lanes
  // Holds a queue of bits, so that a word can be corrupted or removed after it was recognized on the sending side.
  class serial_line;
    bit            bits [$];
    longint        index [$];
    longint        pushed;
    stream_monitor sending;
    stream_monitor receiving;
    stream_monitor::word_t sent [$];
    realtime       fct_ends [$];
    bit [7:0]      fct_flags [$];
    stream_monitor::word_t fct_words [$];
    string         inject;
    int            injected;
    bit [7:0]      sdf_sequences [$];

    function new(int fill);
      pushed    = 0;
      sending   = new();
      receiving = new();
      inject    = "";
      injected  = 0;
      for (int i = 0; i < fill; i++) begin
        bits.push_back(1'b0);
        index.push_back(-1);
      end
    endfunction

    function bit wanted(stream_monitor::word_t word);
      case (inject)
        "swap_payload":                 return !word.k && swappable(word);
        "flip_payload", "drop_payload": return !word.k;
        "flip_ack", "drop_ack":         return word.k && (word.bytes[0] == 8'h7C);
        "flip_nack":                    return word.k && (word.bytes[0] == 8'h9C);
        "flip_fct":                     return word.k && (word.bytes[0] == 8'hDC);
        "drop_sdf":                     return word.k && (word.bytes[0] == 8'hFB);
        "flip_edf":                     return word.k && (word.bytes[0] == 8'hFD);
        default:                        return 0;
      endcase
    endfunction

    // Find symbols 1 and 2 of a word in the queue
    function int locate(longint bit_number);
      for (int i = 0; i < index.size(); i++) begin
        if (index[i] == bit_number) begin
          return i;
        end
      end
      return -1;
    endfunction

    // Accept two different balanced codes, whose exchange keeps the running disparity and passes every code check
    function bit swappable(stream_monitor::word_t word);
      int first;
      int ones_first;
      int ones_second;
      bit differ;
      first = locate(word.start_bit + 10);
      if ((first < 0) || (first + 20 > bits.size())) begin
        return 0;
      end
      ones_first  = 0;
      ones_second = 0;
      differ      = 0;
      for (int j = 0; j < 10; j++) begin
        ones_first  += bits[first + j];
        ones_second += bits[first + 10 + j];
        differ      |= bits[first + j] != bits[first + 10 + j];
      end
      return (ones_first == 5) && (ones_second == 5) && differ;
    endfunction

    function void push(bit [4:0] group, realtime end_time);
      stream_monitor::word_t word;
      int                    first;
      bit                    held;

      for (int i = 0; i < 5; i++) begin
        bits.push_back(group[i]);
        index.push_back(pushed);
        pushed++;
      end
      sending.push(group, end_time);

      // Corrupt or remove the first matching word
      while (sending.words.size() > 0) begin
        word = sending.words.pop_front();
        sent.push_back(word);
        if (word.k && (word.bytes[0] == 8'hDC)) begin
          fct_ends.push_back(word.end_time);
          fct_flags.push_back(word.bytes[2]);
          fct_words.push_back(word);
        end
        if (word.k && (word.bytes[0] == 8'hFB)) begin
          sdf_sequences.push_back(word.bytes[3]);
        end
        if ((inject == "swap_payload") && wanted(word)) begin
          first = locate(word.start_bit + 10);
          for (int j = 0; j < 10; j++) begin
            held                 = bits[first + j];
            bits[first + j]      = bits[first + 10 + j];
            bits[first + 10 + j] = held;
          end
          inject = "";
          injected++;
        end else if ((inject != "") && wanted(word)) begin
          for (int i = 0; i < index.size(); i++) begin
            if (index[i] == word.start_bit + 13) begin
              if (inject.substr(0, 3) == "flip") begin
                bits[i] = !bits[i];
              end else begin
                for (int j = 0; j < 40; j++) begin
                  bits.delete(i - 13);
                  index.delete(i - 13);
                end
              end
              break;
            end
          end
          inject = "";
          injected++;
        end
      end
    endfunction

    function bit [4:0] pop(realtime end_time);
      bit [4:0] group;

      for (int i = 0; i < 5; i++) begin
        group[i] = bits.pop_front();
        void'(index.pop_front());
      end
      receiving.push(group, end_time);
      return group;
    endfunction

    // Add one bit of delay, which moves the symbol boundary by one bit
    function void slip();
      bits.push_front(1'b0);
      index.push_front(-1);
    endfunction
  endclass

  // Clocks
  localparam int CORE_HALF_A = 4235;
  localparam int CORE_HALF_B = 4250;
  localparam int TX_HALF_A   = 10000;
  localparam int TX_HALF_B   = 10005;

  logic core_clk_a = 1'b0;
  logic core_clk_b = 1'b0;
  logic tx_clk_a   = 1'b0;
  logic tx_clk_b   = 1'b0;
  logic fwd_clk_a  = 1'b0;
  logic fwd_clk_b  = 1'b0;
  logic rx_clk_a   = 1'b0;
  logic rx_clk_b   = 1'b0;

  initial forever #(CORE_HALF_A) core_clk_a = !core_clk_a;
  initial forever #(CORE_HALF_B) core_clk_b = !core_clk_b;
  initial forever #(TX_HALF_A) tx_clk_a = !tx_clk_a;
  initial begin
    #3300;
    forever #(TX_HALF_B) tx_clk_b = !tx_clk_b;
  end

  // Forward each transmit clock a quarter period late, and deliver it to the far receiver centred on the data
  always @(tx_clk_a) fwd_clk_a <= #5000 tx_clk_a;
  always @(tx_clk_b) fwd_clk_b <= #5000 tx_clk_b;
  always @(fwd_clk_a) rx_clk_b <= #10000 fwd_clk_a;
  always @(fwd_clk_b) rx_clk_a <= #10000 fwd_clk_b;

  // Resets, as the clock control block makes them
  logic chip_rst_n_a = 1'b0;
  logic chip_rst_n_b = 1'b0;
  logic los_a        = 1'b0;
  logic los_b        = 1'b0;
  logic core_rst_n_a;
  logic core_rst_n_b;
  logic tx_rst_n_a;
  logic tx_rst_n_b;
  logic rx_rst_n_a;
  logic rx_rst_n_b;
  logic rx_off_a;
  logic rx_off_b;

  reset_sync u_core_reset_a (.clk(core_clk_a), .arst_n(chip_rst_n_a), .test_mode(1'b0), .test_rst_n(1'b1), .rst_n_out(core_rst_n_a));
  reset_sync u_core_reset_b (.clk(core_clk_b), .arst_n(chip_rst_n_b), .test_mode(1'b0), .test_rst_n(1'b1), .rst_n_out(core_rst_n_b));
  reset_sync u_tx_reset_a (.clk(tx_clk_a), .arst_n(chip_rst_n_a), .test_mode(1'b0), .test_rst_n(1'b1), .rst_n_out(tx_rst_n_a));
  reset_sync u_tx_reset_b (.clk(tx_clk_b), .arst_n(chip_rst_n_b), .test_mode(1'b0), .test_rst_n(1'b1), .rst_n_out(tx_rst_n_b));
  reset_sync u_rx_reset_a (.clk(rx_clk_a), .arst_n(chip_rst_n_a && !los_a && !rx_off_a), .test_mode(1'b0), .test_rst_n(1'b1), .rst_n_out(rx_rst_n_a));
  reset_sync u_rx_reset_b (.clk(rx_clk_b), .arst_n(chip_rst_n_b && !los_b && !rx_off_b), .test_mode(1'b0), .test_rst_n(1'b1), .rst_n_out(rx_rst_n_b));

  // Lane ports
  logic [4:0]  txd_a;
  logic [4:0]  txd_b;
  logic [4:0]  rxd_a = '0;
  logic [4:0]  rxd_b = '0;
  logic        enable_a = 1'b1;
  logic        enable_b = 1'b1;
  logic        force_start_a = 1'b0;
  logic        force_start_b = 1'b0;
  logic [7:0]  replay_timeout = 8'h20;
  logic [7:0]  hold_limit = 8'h04;
  logic        running_a;
  logic        running_b;
  logic        link_flag_a;
  logic        link_flag_b;
  logic        link_reset_req_a;
  logic        link_reset_req_b;
  logic        link_reset_a;
  logic        link_reset_b;
  logic        far_run_seen_a;
  logic        far_run_seen_b;
  logic        link_rearm_seen_a;
  logic        link_rearm_seen_b;
  logic        armed_a;
  logic        armed_b;
  logic        disarm_b = 1'b0;
  logic        other_reset_b = 1'b0;
  logic        lane_reset_b;
  logic        tx_accept_a;
  logic        tx_accept_b;
  logic [8:0]  tx_space_a;
  logic [8:0]  tx_space_b;
  logic        wr_valid_a = 1'b0;
  logic        wr_valid_b = 1'b0;
  logic [31:0] wr_data_a = '0;
  logic [31:0] wr_data_b = '0;
  logic        wr_last_a = 1'b0;
  logic        wr_last_b = 1'b0;
  logic [8:0]  fct_release_a = '0;
  logic [8:0]  fct_release_b = '0;
  logic        rx_valid_a;
  logic        rx_valid_b;
  logic [1:0]  rx_kind_a;
  logic [1:0]  rx_kind_b;
  logic [31:0] rx_data_a;
  logic [31:0] rx_data_b;
  logic        fct_valid_a;
  logic        fct_valid_b;
  logic [8:0]  fct_value_a;
  logic [8:0]  fct_value_b;
  logic        held_empty_a;
  logic        held_empty_b;
  logic [5:0]  events_a;
  logic [5:0]  events_b;

  sfr_lane u_lane_a (
    .core_clk        (core_clk_a),
    .core_rst_n      (core_rst_n_a),
    .tx_clk          (tx_clk_a),
    .tx_rst_n        (tx_rst_n_a),
    .rx_clk          (rx_clk_a),
    .rx_rst_n        (rx_rst_n_a),
    .rxd             (rxd_a),
    .txd             (txd_a),
    .los             (los_a),
    .enable          (enable_a),
    .replay_timeout  (replay_timeout),
    .hold_limit      (hold_limit),
    .running         (running_a),
    .link_reset_flag (link_flag_a),
    .link_reset_req  (link_reset_req_a),
    .link_reset      (link_reset_a),
    .force_start     (force_start_a),
    .far_run_seen    (far_run_seen_a),
    .link_rearm_seen (link_rearm_seen_a),
    .rx_off          (rx_off_a),
    .tx_accept       (tx_accept_a),
    .tx_space        (tx_space_a),
    .held_empty      (held_empty_a),
    .tx_wr_valid     (wr_valid_a),
    .tx_wr_data      (wr_data_a),
    .tx_wr_last      (wr_last_a),
    .fct_release     (fct_release_a),
    .rx_valid        (rx_valid_a),
    .rx_kind         (rx_kind_a),
    .rx_data         (rx_data_a),
    .fct_valid       (fct_valid_a),
    .fct_value       (fct_value_a),
    .ev_rx_bad       (events_a[0]),
    .ev_retry        (events_a[1]),
    .ev_ignored      (events_a[2]),
    .ev_restart      (events_a[3]),
    .ev_run          (events_a[4]),
    .ev_discard      (events_a[5])
  );

  sfr_lane u_lane_b (
    .core_clk        (core_clk_b),
    .core_rst_n      (core_rst_n_b),
    .tx_clk          (tx_clk_b),
    .tx_rst_n        (tx_rst_n_b),
    .rx_clk          (rx_clk_b),
    .rx_rst_n        (rx_rst_n_b),
    .rxd             (rxd_b),
    .txd             (txd_b),
    .los             (los_b),
    .enable          (enable_b),
    .replay_timeout  (replay_timeout),
    .hold_limit      (hold_limit),
    .running         (running_b),
    .link_reset_flag (link_flag_b),
    .link_reset_req  (link_reset_req_b),
    .link_reset      (lane_reset_b),
    .force_start     (force_start_b),
    .far_run_seen    (far_run_seen_b),
    .link_rearm_seen (link_rearm_seen_b),
    .rx_off          (rx_off_b),
    .tx_accept       (tx_accept_b),
    .tx_space        (tx_space_b),
    .held_empty      (held_empty_b),
    .tx_wr_valid     (wr_valid_b),
    .tx_wr_data      (wr_data_b),
    .tx_wr_last      (wr_last_b),
    .fct_release     (fct_release_b),
    .rx_valid        (rx_valid_b),
    .rx_kind         (rx_kind_b),
    .rx_data         (rx_data_b),
    .fct_valid       (fct_valid_b),
    .fct_value       (fct_value_b),
    .ev_rx_bad       (events_b[0]),
    .ev_retry        (events_b[1]),
    .ev_ignored      (events_b[2]),
    .ev_restart      (events_b[3]),
    .ev_run          (events_b[4]),
    .ev_discard      (events_b[5])
  );

  // Port stand-in: link-reset flag, one link reset per request, and the rearm
  always @(posedge core_clk_a or negedge core_rst_n_a) begin
    if (!core_rst_n_a) begin
      link_flag_a  <= 1'b1;
      armed_a      <= 1'b1;
      link_reset_a <= 1'b0;
    end else begin
      link_reset_a <= link_reset_req_a && armed_a;
      if (far_run_seen_a) begin
        link_flag_a <= 1'b0;
      end
      if (link_reset_req_a && armed_a) begin
        armed_a <= 1'b0;
      end else if (link_rearm_seen_a) begin
        armed_a <= 1'b1;
      end
    end
  end

  always @(posedge core_clk_b or negedge core_rst_n_b) begin
    if (!core_rst_n_b) begin
      link_flag_b  <= 1'b1;
      armed_b      <= 1'b1;
      link_reset_b <= 1'b0;
    end else begin
      link_reset_b <= link_reset_req_b && armed_b;
      if (far_run_seen_b) begin
        link_flag_b <= 1'b0;
      end
      if ((link_reset_req_b && armed_b) || disarm_b) begin
        armed_b <= 1'b0;
      end else if (link_rearm_seen_b) begin
        armed_b <= 1'b1;
      end
    end
  end

  // Add the link reset that the other lane of port B would take
  assign lane_reset_b = link_reset_b || other_reset_b;

  // Lines with a base delay of 140 bits
  serial_line line_ab = new(140);
  serial_line line_ba = new(140);

  always @(posedge fwd_clk_a or negedge fwd_clk_a) begin
    bit [4:0] group;
    line_ab.push(txd_a, $realtime + 5000);
    group = line_ab.pop($realtime + 15000);
    rxd_b <= #5000 group;
  end

  always @(posedge fwd_clk_b or negedge fwd_clk_b) begin
    bit [4:0] group;
    line_ba.push(txd_b, $realtime + 5000);
    group = line_ba.pop($realtime + 15000);
    rxd_a <= #5000 group;
  end

  // Decode table
  logic       table_clk = 1'b0;
  logic       table_rst_n = 1'b0;
  logic [7:0] table_data = '0;
  logic       table_k = 1'b0;
  logic [9:0] table_code;

  enc_8b10b u_table_encoder (
    .clk   (table_clk),
    .rst_n (table_rst_n),
    .data  (table_data),
    .k     (table_k),
    .code  (table_code)
  );

  task automatic build_table();
    bit [7:0] k_codes [12] = '{8'h1C, 8'h3C, 8'h5C, 8'h7C, 8'h9C, 8'hBC, 8'hDC, 8'hFC, 8'hF7, 8'hFB, 8'hFD, 8'hFE};
    for (int positive = 0; positive < 2; positive++) begin
      for (int v = 0; v < 268; v++) begin
        table_rst_n = 1'b0;
        #1;
        table_rst_n = 1'b1;
        #1;
        if (positive == 1) begin
          table_data = 8'hBC;
          table_k    = 1'b1;
          #1;
          table_clk = 1'b1;
          #1;
          table_clk = 1'b0;
          #1;
        end
        table_k    = v >= 256;
        table_data = (v >= 256) ? k_codes[v - 256] : 8'(v);
        #1;
        stream_monitor::decode_table[table_code] = {1'b1, table_k, table_data};
      end
    end
  endtask

  // Frame traffic
  // Payload word 0 carries the frame number, and the other words a mix of it and their index.
  localparam int FRAMES = 8192;

  typedef struct {
    bit [7:0] link;
    bit [1:0] vc;
    bit [6:0] length;
  } frame_record_t;

  frame_record_t sent_ab [FRAMES];
  frame_record_t sent_ba [FRAMES];

  function automatic bit [31:0] payload_word(bit direction, int frame, int word);
    if (word == 0) begin
      return {direction, 7'h2A, 24'(frame)};
    end
    return (32'(frame) * 32'h9E3779B1) ^ (32'(word) * 32'h85EBCA77) ^ {31'd0, direction};
  endfunction

  // Writer per sending lane, standing in for the distributor
  class frame_writer;
    bit          direction;
    int          frames;
    int          target;
    bit [7:0]    link;
    int          left;
    int          word;
    int          max_length;
    bit [6:0]    length;
    logic        valid;
    logic [31:0] data;
    logic        last;

    function new(bit direction_in);
      direction  = direction_in;
      frames     = 0;
      target     = 0;
      max_length = 64;
      length     = 7'($urandom_range(1, max_length));
      reset();
    endfunction

    function void reset();
      link  = 0;
      left  = -1;
      valid = 1'b0;
      data  = '0;
      last  = 1'b0;
    endfunction

    function void step(bit accept, logic [8:0] space, bit link_reset);
      frame_record_t record;
      valid = 1'b0;
      last  = 1'b0;
      if (link_reset) begin
        link = 0;
      end
      if (left >= 0) begin
        valid = 1'b1;
        data  = payload_word(direction, frames, word);
        last  = left == 0;
        word++;
        left--;
        if (left < 0) begin
          frames++;
        end
      end else if ((frames < target) && accept) begin
        record.length = length;
        if (space >= 9'(record.length + 1)) begin
          length      = 7'($urandom_range(1, max_length));
          record.vc   = 2'($urandom_range(0, 3));
          record.link = link;
          link++;
          if (direction) begin
            sent_ba[frames] = record;
          end else begin
            sent_ab[frames] = record;
          end
          valid = 1'b1;
          data  = {9'd0, record.length, 6'd0, record.vc, record.link};
          left  = record.length - 1;
          word  = 0;
        end
      end
    endfunction
  endclass

  frame_writer writer_a = new(1'b0);
  frame_writer writer_b = new(1'b1);

  always @(posedge core_clk_a) begin
    if (!core_rst_n_a) begin
      writer_a.reset();
    end else begin
      writer_a.step(tx_accept_a && !link_flag_a, tx_space_a, link_reset_a);
    end
    wr_valid_a <= writer_a.valid;
    wr_data_a  <= writer_a.data;
    wr_last_a  <= writer_a.last;
  end

  always @(posedge core_clk_b) begin
    if (!core_rst_n_b) begin
      writer_b.reset();
    end else begin
      writer_b.step(tx_accept_b && !link_flag_b, tx_space_b, lane_reset_b);
    end
    wr_valid_b <= writer_b.valid;
    wr_data_b  <= writer_b.data;
    wr_last_b  <= writer_b.last;
  end

  // Checker state per receiving lane
  typedef struct {
    int delivered;
    int last_frame;
    int duplicates;
    int lost;
    int errors;
    int bad_ends;
  } check_t;

  check_t check_ab = '{0, -1, 0, 0, 0, 0};
  check_t check_ba = '{0, -1, 0, 0, 0, 0};

  bit [31:0] received_b [$];
  bit [31:0] received_a [$];
  bit [9:0]  header_b;
  bit [9:0]  header_a;

  task automatic check_frame(input bit direction, input bit [9:0] header, input bit [31:0] words [$],
                             input bit [6:0] length, inout check_t check);
    frame_record_t record;
    int            frame;
    bit            good;
    frame = int'(words[0][23:0]);
    good  = (words[0][31:24] == {direction, 7'h2A}) && (frame < (direction ? writer_b.frames + 1 : writer_a.frames + 1));
    if (good) begin
      record = direction ? sent_ba[frame] : sent_ab[frame];
      good   = (record.length == length) && (words.size() == int'(length))
               && (header == {record.vc, record.link});
      for (int i = 0; good && (i < words.size()); i++) begin
        good = words[i] == payload_word(direction, frame, i);
      end
    end
    if (!good) begin
      check.errors++;
      $display("[%0t] ERROR %s frame %0d arrived damaged", $time, direction ? "B->A" : "A->B", frame);
    end else if (frame <= check.last_frame) begin
      check.duplicates++;
    end else begin
      check.lost      += frame - check.last_frame - 1;
      check.last_frame = frame;
      check.delivered++;
    end
  endtask

  always @(posedge core_clk_b) begin
    if (core_rst_n_b && rx_valid_b) begin
      case (rx_kind_b)
        2'd0: begin
          received_b.delete();
          header_b = rx_data_b[9:0];
        end
        2'd1: received_b.push_back(rx_data_b);
        2'd2: check_frame(0, header_b, received_b, rx_data_b[6:0], check_ab);
        default: check_ab.bad_ends++;
      endcase
    end
  end

  always @(posedge core_clk_a) begin
    if (core_rst_n_a && rx_valid_a) begin
      case (rx_kind_a)
        2'd0: begin
          received_a.delete();
          header_a = rx_data_a[9:0];
        end
        2'd1: received_a.push_back(rx_data_a);
        2'd2: check_frame(1, header_a, received_a, rx_data_a[6:0], check_ba);
        default: check_ba.bad_ends++;
      endcase
    end
  end

  // Count event pulses
  // Entries 0 to 5 are the lane events, then link_reset_req, link_reset, far_run_seen and link_rearm_seen.
  logic [9:0] pulses_a;
  logic [9:0] pulses_b;
  int         count_a [10];
  int         count_b [10];
  int         fct_seen_a;
  int         fct_seen_b;
  int         early_rearms;
  logic       link_flag_a_late = 1'b1;
  logic       link_flag_b_late = 1'b1;

  // Delay each flag by more than the flight of a word, so that a word sent before a chip reset is not blamed
  always @(link_flag_a) link_flag_a_late <= #1000000 link_flag_a;
  always @(link_flag_b) link_flag_b_late <= #1000000 link_flag_b;

  assign pulses_a = {link_rearm_seen_a, far_run_seen_a, link_reset_a, link_reset_req_a, events_a};
  assign pulses_b = {link_rearm_seen_b, far_run_seen_b, lane_reset_b, link_reset_req_b, events_b};

  always @(posedge core_clk_a) begin
    for (int i = 0; i < 10; i++) begin
      if (pulses_a[i] === 1'b1) begin
        count_a[i]++;
      end
    end
    if (fct_valid_a === 1'b1) begin
      fct_seen_a = fct_value_a;
    end
    if ((link_rearm_seen_a === 1'b1) && (link_flag_b === 1'b1) && (link_flag_b_late === 1'b1)) begin
      early_rearms++;
    end
  end

  always @(posedge core_clk_b) begin
    for (int i = 0; i < 10; i++) begin
      if (pulses_b[i] === 1'b1) begin
        count_b[i]++;
      end
    end
    if (fct_valid_b === 1'b1) begin
      fct_seen_b = fct_value_b;
    end
    if ((link_rearm_seen_b === 1'b1) && (link_flag_a === 1'b1) && (link_flag_a_late === 1'b1)) begin
      early_rearms++;
    end
  end

  // Check the flag byte of every FCT against the sender's port flag and empty bit
  // A flag or empty bit that changed less than 1 us ago may still be on its way into the transmit clock, so either value
  // passes then.
  int   fct_flag_errors = 0;
  int   fct_flagged_a   = 0;
  int   fct_flagged_b   = 0;
  int   fct_emptied_a   = 0;
  int   fct_emptied_b   = 0;
  logic empty_a_late    = 1'b0;
  logic empty_b_late    = 1'b0;

  always @(fct_release_a[8]) empty_a_late <= #1000000 fct_release_a[8];
  always @(fct_release_b[8]) empty_b_late <= #1000000 fct_release_b[8];

  function automatic int check_fct_flags(serial_line line, string name, logic flag, logic flag_late, logic empty,
                                         logic empty_late, inout int emptied);
    bit [7:0] flags;
    int       flagged;
    flagged = 0;
    while (line.fct_flags.size() > 0) begin
      flags    = line.fct_flags.pop_front();
      flagged += int'(flags[0]);
      emptied += int'(flags[1]);
      if ((flags[7:2] != 6'd0) || ((flags[0] != flag) && (flag == flag_late))
          || ((flags[1] != empty) && (empty == empty_late))) begin
        fct_flag_errors++;
        $display("[%0t] ERROR FCT from %s carries flag byte %02h while its port flag is %0d and its empty bit %0d", $time,
                 name, flags, flag, empty);
      end
    end
    return flagged;
  endfunction

  always @(posedge tx_clk_a) begin
    fct_flagged_a += check_fct_flags(line_ab, "A", link_flag_a, link_flag_a_late, fct_release_a[8], empty_a_late,
                                     fct_emptied_a);
    fct_flagged_b += check_fct_flags(line_ba, "B", link_flag_b, link_flag_b_late, fct_release_b[8], empty_b_late,
                                     fct_emptied_b);
  end

  // Time the FCTs that lane A sends
  int       fct_count_a = 0;
  realtime  fct_end_a   = 0.0;
  bit [7:0] fct_bytes_a [4];

  always @(posedge tx_clk_a) begin
    while (line_ab.fct_words.size() > 0) begin
      stream_monitor::word_t word;
      word        = line_ab.fct_words.pop_front();
      fct_end_a   = word.end_time;
      fct_bytes_a = word.bytes;
      fct_count_a++;
    end
    line_ba.fct_words.delete();
  end

  // Compare held_empty with the replay space and the record being written
  // The space reads 255 exactly when the buffer holds no word, in the same cycle as held_empty.
  int   held_mismatches = 0;
  int   held_cycles [2] = '{0, 0};
  logic writing_a       = 1'b0;
  logic writing_b       = 1'b0;

  always @(posedge core_clk_a) begin
    if (core_rst_n_a) begin
      held_cycles[0] += int'(held_empty_a === 1'b0);
      if (held_empty_a !== (tx_space_a == 9'd255 && !writing_a)) begin
        held_mismatches++;
        $display("[%0t] ERROR lane A held_empty %0d with space %0d, writing %0d", $time, held_empty_a, tx_space_a,
                 writing_a);
      end
    end
    if (!core_rst_n_a) begin
      writing_a <= 1'b0;
    end else if (wr_valid_a) begin
      writing_a <= !wr_last_a;
    end
  end

  always @(posedge core_clk_b) begin
    if (core_rst_n_b) begin
      held_cycles[1] += int'(held_empty_b === 1'b0);
      if (held_empty_b !== (tx_space_b == 9'd255 && !writing_b)) begin
        held_mismatches++;
        $display("[%0t] ERROR lane B held_empty %0d with space %0d, writing %0d", $time, held_empty_b, tx_space_b,
                 writing_b);
      end
    end
    if (!core_rst_n_b) begin
      writing_b <= 1'b0;
    end else if (wr_valid_b) begin
      writing_b <= !wr_last_b;
    end
  end

  // Watch every RUN entry of a lane
  // ev_run must rise with running, and the lane must send an FCT soon after, also when it entered RUN on an INIT reply.
  localparam realtime FCT_LIMIT = 1.0e6;

  class entry_watch;
    string   name;
    bit      running_last;
    bit      reply_next;
    int      entries;
    int      reply_entries;
    int      ev_run_mismatches;
    int      far_run_outside;
    int      fct_missing;
    bit      flag_at_entry;
    realtime fct_delay_max;
    realtime pending [$];

    function new(string name_in);
      name              = name_in;
      running_last      = 0;
      reply_next        = 0;
      entries           = 0;
      reply_entries     = 0;
      ev_run_mismatches = 0;
      far_run_outside   = 0;
      fct_missing       = 0;
      flag_at_entry     = 0;
      fct_delay_max     = 0.0;
    endfunction

    function void step_core(bit running, bit ev_run, bit enter_now, bit init_running, bit far_run_seen, bit link_flag);
      bit rise;
      rise = running && !running_last;
      if (rise != ev_run) begin
        ev_run_mismatches++;
        $display("[%0t] ERROR lane %s: ev_run %0d while running went %0d to %0d", $time, name, ev_run, running_last,
                 running);
      end
      if (rise) begin
        entries++;
        reply_entries += reply_next;
        flag_at_entry  = link_flag;
        pending.push_back($realtime);
      end
      if (!running) begin
        pending.delete();
      end
      if (far_run_seen && !running) begin
        far_run_outside++;
      end
      reply_next   = enter_now && init_running;
      running_last = running;
    endfunction

    function void step_line(serial_line line);
      realtime fct_end;
      while (line.fct_ends.size() > 0) begin
        fct_end = line.fct_ends.pop_front();
        if ((pending.size() > 0) && (pending[0] < fct_end)) begin
          if (fct_end - pending[0] > fct_delay_max) begin
            fct_delay_max = fct_end - pending[0];
          end
          pending.delete();
        end
      end
      while ((pending.size() > 0) && ($realtime - pending[0] > FCT_LIMIT)) begin
        fct_missing++;
        $display("[%0t] ERROR lane %s: no FCT within %0.1f us of entering RUN", $time, name, FCT_LIMIT / 1.0e6);
        void'(pending.pop_front());
      end
    endfunction
  endclass

  entry_watch entry_a = new("A");
  entry_watch entry_b = new("B");

  always @(posedge core_clk_a) begin
    entry_a.step_core(running_a, events_a[4], u_lane_a.u_start.enter_run, u_lane_a.u_start.init_running, far_run_seen_a,
                      link_flag_a);
  end

  always @(posedge core_clk_b) begin
    entry_b.step_core(running_b, events_b[4], u_lane_b.u_start.enter_run, u_lane_b.u_start.init_running, far_run_seen_b,
                      link_flag_b);
  end

  always @(posedge tx_clk_a) begin
    entry_a.step_line(line_ab);
    entry_b.step_line(line_ba);
  end

  // Watch the word stream to reseq
  // A frame cut off by leaving RUN must end with a bad end within a few cycles, and no word of it may follow.
  class stream_watch;
    string name;
    bit    running_last;
    bit    open;
    bit    cut;
    int    cut_cycles;
    int    payload_words;
    int    violations;
    int    abandoned;

    function new(string name_in);
      name          = name_in;
      running_last  = 0;
      open          = 0;
      cut           = 0;
      cut_cycles    = 0;
      payload_words = 0;
      violations    = 0;
      abandoned     = 0;
    endfunction

    function void restart();
      running_last = 0;
      open         = 0;
      cut          = 0;
    endfunction

    function void report(string what);
      violations++;
      $display("[%0t] ERROR stream to reseq %s: %s", $time, name, what);
    endfunction

    function void step(bit running, bit valid, bit [1:0] kind);
      if (valid) begin
        case (kind)
          2'd0: begin
            if (open) begin
              report(cut ? "header after leaving RUN with a frame open" : "header inside an open frame");
            end
            open          = 1;
            cut           = 0;
            payload_words = 0;
          end
          2'd1: begin
            if (!open || cut) begin
              report(cut ? "payload after leaving RUN" : "payload outside a frame");
            end
            payload_words++;
          end
          2'd2: begin
            if (!open || cut) begin
              report(cut ? "good end after leaving RUN" : "good end outside a frame");
            end
            open = 0;
            cut  = 0;
          end
          default: begin
            if (!open) begin
              report("bad end outside a frame");
            end
            abandoned += cut;
            open       = 0;
            cut        = 0;
          end
        endcase
      end
      if (cut) begin
        cut_cycles++;
        if (cut_cycles > 20) begin
          report("no bad end within 20 cycles of leaving RUN");
          open = 0;
          cut  = 0;
        end
      end
      if (running_last && !running && open) begin
        cut        = 1;
        cut_cycles = 0;
      end
      running_last = running;
    endfunction
  endclass

  stream_watch stream_a = new("A");
  stream_watch stream_b = new("B");

  always @(posedge core_clk_a) begin
    if (core_rst_n_a) begin
      stream_a.step(running_a, rx_valid_a, rx_kind_a);
    end else begin
      stream_a.restart();
    end
  end

  always @(posedge core_clk_b) begin
    if (core_rst_n_b) begin
      stream_b.step(running_b, rx_valid_b, rx_kind_b);
    end else begin
      stream_b.restart();
    end
  end

  // Measure ACK latency at the pads
  // From the end of EDF b3 on a lane's rxd to the end of the matching ACK's b3 on its txd, in lane cycles.
  bit      measuring     = 0;
  realtime latency_min   = 1.0e12;
  realtime latency_max   = 0.0;
  int      latency_count = 0;

  class latency_probe;
    typedef struct {
      bit [7:0] sequence_number;
      realtime  end_time;
    } mark_t;

    bit [7:0] sdf_seen;
    mark_t    marks [$];
    realtime  latencies [$];

    function void scan(stream_monitor incoming, serial_line outgoing, bit measure);
      stream_monitor::word_t word;
      while (incoming.words.size() > 0) begin
        word = incoming.words.pop_front();
        if (word.k && (word.bytes[0] == 8'hFB)) begin
          sdf_seen = word.bytes[3];
        end else if (word.k && (word.bytes[0] == 8'hFD) && measure) begin
          marks.push_back('{sdf_seen, word.end_time});
        end
      end
      while (outgoing.sent.size() > 0) begin
        word = outgoing.sent.pop_front();
        if (word.k && (word.bytes[0] == 8'h7C)) begin
          for (int i = 0; i < marks.size(); i++) begin
            if (marks[i].sequence_number == word.bytes[1]) begin
              latencies.push_back((word.end_time - marks[i].end_time) / 20000.0);
              marks.delete(i);
              break;
            end
          end
        end
      end
      while ((marks.size() > 0) && ($realtime - marks[0].end_time > 2.0e6)) begin
        void'(marks.pop_front());
      end
    endfunction
  endclass

  latency_probe probe_b = new();
  latency_probe probe_a = new();

  always @(posedge tx_clk_a) begin
    probe_b.scan(line_ab.receiving, line_ba, measuring);
    probe_a.scan(line_ba.receiving, line_ab, measuring);
    while (probe_b.latencies.size() + probe_a.latencies.size() > 0) begin
      realtime latency;
      latency = (probe_b.latencies.size() > 0) ? probe_b.latencies.pop_front() : probe_a.latencies.pop_front();
      latency_count++;
      if (latency < latency_min) begin
        latency_min = latency;
      end
      if (latency > latency_max) begin
        latency_max = latency;
      end
    end
  end

  // Results
  int passed = 0;
  int failed = 0;

  task automatic expect_that(input string name, input bit condition, input string detail);
    if (condition) begin
      passed++;
      $display("[%0t] PASS %s %s", $time, name, detail);
    end else begin
      failed++;
      $display("[%0t] FAIL %s %s", $time, name, detail);
    end
  endtask

  task automatic wait_us(input int microseconds);
    #(longint'(microseconds) * 1000000);
  endtask

  // Send a number of frames each way and wait until they are through
  task automatic traffic(input int count, input int limit_us);
    int waited;
    if (count > 0) begin
      writer_a.target = writer_a.frames + count;
      writer_b.target = writer_b.frames + count;
    end
    waited = 0;
    while (((check_ab.last_frame + 1 < writer_a.target) || (check_ba.last_frame + 1 < writer_b.target)) && (waited < limit_us)) begin
      wait_us(1);
      waited++;
    end
  endtask

  // Wait until lane B is inside a received frame with at least four words still to come
  task automatic wait_mid_frame_b(input int limit_us);
    int frame;
    for (int waited = 0; waited < limit_us * 118; waited++) begin
      @(posedge core_clk_b);
      if (stream_b.open && !stream_b.cut && (received_b.size() >= 2)) begin
        frame = int'(received_b[0][23:0]);
        if ((frame < FRAMES) && (int'(sent_ab[frame].length) >= received_b.size() + 4)) begin
          return;
        end
      end
    end
    $display("[%0t] ERROR no frame in reception on B within %0d us", $time, limit_us);
  endtask

  task automatic wait_running(input int limit_us);
    for (int waited = 0; (waited < limit_us) && !(running_a && running_b); waited++) begin
      wait_us(1);
    end
  endtask

  function automatic string totals();
    return $sformatf("(A->B %0d delivered, %0d lost, %0d duplicates, %0d damaged; B->A %0d, %0d, %0d, %0d)",
                     check_ab.delivered, check_ab.lost, check_ab.duplicates, check_ab.errors,
                     check_ba.delivered, check_ba.lost, check_ba.duplicates, check_ba.errors);
  endfunction

  function automatic bit clean();
    return (check_ab.lost == 0) && (check_ba.lost == 0) && (check_ab.errors == 0) && (check_ba.errors == 0)
           && (check_ab.last_frame + 1 == writer_a.frames) && (check_ba.last_frame + 1 == writer_b.frames);
  endfunction

  // Count SDFs that lane B sends from its entry to RUN until its transmitter has applied a discard
  bit watch_held_b = 1'b0;
  int held_sent_b  = 0;
  bit parity_seen_b;

  always @(posedge tx_clk_b) begin
    if (watch_held_b && u_lane_b.u_tx.send_sdf) begin
      held_sent_b++;
    end
    if (watch_held_b && (u_lane_b.u_tx.discard_parity != parity_seen_b)) begin
      watch_held_b = 1'b0;
    end
  end

  // Reset end A while B holds frames, with port B disarmed until after lane B's request, and give
  // lane B the link reset of its other lane a number of core cycles after lane B enters RUN, as a
  // port does for a lane that enters RUN one cycle after the lane that asked
  task automatic late_entry(input int delay);
    mark_counts();
    writer_b.target = writer_b.frames + 150;
    wait_us(3);
    disarm_b      <= 1'b1;
    held_sent_b   = 0;
    parity_seen_b = u_lane_b.u_tx.discard_parity;
    chip_rst_n_a  = 1'b0;
    wait_us(1);
    chip_rst_n_a = 1'b1;
    @(posedge core_clk_b iff u_lane_b.u_start.enter_run);
    watch_held_b = 1'b1;
    repeat (delay) @(posedge core_clk_b);
    other_reset_b <= 1'b1;
    @(posedge core_clk_b);
    other_reset_b <= 1'b0;
    repeat (2) @(posedge core_clk_b);
    disarm_b <= 1'b0;
    wait_us(20);
    expect_that($sformatf("late_entry_%0d", delay), running_a && running_b && (delta_b(3) == 1) && (delta_b(4) == 1) && (delta_b(6) == 1)
                && (delta_b(7) == 1) && (delta_b(5) == 1) && !watch_held_b && (held_sent_b == 0),
                $sformatf("(B exits %0d, entries %0d, requests %0d, link resets %0d, discards %0d, SDFs before the discard %0d)",
                          delta_b(3), delta_b(4), delta_b(6), delta_b(7), delta_b(5), held_sent_b));
    traffic(60, 400);
    expect_that($sformatf("after_late_entry_%0d", delay), (check_ab.errors == 0) && (check_ba.errors == 0)
                && (check_ba.last_frame + 1 == writer_b.frames) && running_a && running_b,
                $sformatf("(frames lost B->A %0d) %s", check_ba.lost, totals()));
    check_ab.lost = 0;
    check_ba.lost = 0;
  endtask

  int before_a [10];
  int before_b [10];

  task automatic mark_counts();
    before_a = count_a;
    before_b = count_b;
  endtask

  function automatic int delta_a(int i);
    return count_a[i] - before_a[i];
  endfunction

  function automatic int delta_b(int i);
    return count_b[i] - before_b[i];
  endfunction

  // Replay events of lane A for the expiry rounds
  localparam realtime TX_PERIOD_A = 2.0 * TX_HALF_A;
  localparam realtime TX_PERIOD_B = 2.0 * TX_HALF_B;
  localparam int EXPIRY_OUTSIDE = 0;
  localparam int EXPIRY_ACK     = 1;
  localparam int EXPIRY_NACK    = 2;

  typedef struct {
    realtime  at;
    bit [7:0] sequence_number;
    bit       accept;
    bit       expiry;
  } replay_event_t;

  bit            expiry_watch = 1'b0;
  replay_event_t expiry_answers [$];
  replay_event_t expiry_sdfs [$];

  always @(posedge tx_clk_a) begin
    if (expiry_watch && u_lane_a.u_tx.remote_new) begin
      expiry_answers.push_back('{$realtime, u_lane_a.u_tx.link_item[7:0], u_lane_a.u_tx.remote_accept,
                                 u_lane_a.u_tx.timeout});
    end
    if (expiry_watch && u_lane_a.u_tx.send_sdf) begin
      expiry_sdfs.push_back('{$realtime, u_lane_a.u_tx.next_sequence, 1'b0, 1'b0});
    end
  end

  // Delay from B's send of an answer to its arrival in lane A's transmitter, 0 until measured
  realtime  answer_delay = 0.0;
  bit [7:0] answer_sequence;
  int       expiry_rounds [3];
  int       expiry_before [3];
  int       expiry_hits [3];
  int       expiry_after [3];
  int       expiry_errors [3];

  // One round: A sends a 1-word frame and B holds its ACK, then sends the answer of the given kind at
  // the word boundary that brings it nearest to the expiry of A's replay timer
  task automatic expiry_round(input int kind);
    string         names [3] = '{"ACK(a - 1)", "ACK(a)", "NACK(a)"};
    bit [7:0]      frame;
    int            waited;
    int            last;
    int            units;
    int            prescale;
    int            offset;
    int            copies;
    int            retries_early;
    int            ignored_early;
    int            retries;
    int            ignored;
    int            retries_start;
    int            ignored_start;
    realtime       expiry;
    realtime       send_at;
    realtime       first_copy;
    replay_event_t answer;
    bit            good;

    retries_start = count_a[1];
    ignored_start = count_a[2];

    // Send the frame and time its expiry from the timer's first running cycle
    writer_a.length = 7'd1;
    writer_a.target = writer_a.frames + 1;
    waited = 0;
    do begin
      @(posedge tx_clk_a);
      waited++;
    end while ((u_lane_a.u_tx.timer_active !== 1'b1) && (waited < 20000));
    frame    = u_lane_a.u_tx.target;
    last     = u_lane_a.u_tx.timer_last;
    units    = u_lane_a.u_tx.timer_units;
    prescale = u_lane_a.u_tx.timer_prescale;
    expiry   = $realtime + TX_PERIOD_A * ((last - units) * 16 + 15 - prescale);
    expiry_answers.delete();
    expiry_sdfs.delete();
    expiry_watch = 1'b1;

    // Let B's answer go at the chosen boundary, two B cycles after it is picked, so that the
    // released send_ack is evaluated again before it counts
    // The first round lands 1 us early to measure the delay.
    forever begin
      @(posedge tx_clk_b);
      send_at = $realtime + 2.0 * TX_PERIOD_B;
      if ((u_lane_b.u_tx.symbol_index == 2'd2)
          && (send_at + answer_delay > ((answer_delay > 0.0) ? expiry : expiry - 1.0e6) - 2.0 * TX_PERIOD_A)) begin
        break;
      end
    end
    good = u_lane_b.u_tx.ack_pending && !u_lane_b.u_tx.ack_nack && (u_lane_b.u_tx.ack_sequence == frame);
    if (kind == EXPIRY_OUTSIDE) begin
      answer_sequence = frame - 8'd1;
      force u_lane_b.u_tx.ack_choice_sequence = answer_sequence;
    end else if (kind == EXPIRY_NACK) begin
      force u_lane_b.u_tx.ack_choice_nack = 1'b1;
    end
    release u_lane_b.u_tx.send_ack;
    repeat (2) @(posedge tx_clk_b);
    #1;
    force u_lane_b.u_tx.send_ack = 1'b0;
    release u_lane_b.u_tx.ack_choice_sequence;
    release u_lane_b.u_tx.ack_choice_nack;

    // Take the counts shortly after the expiry, and the resends until just before a second expiry
    #(expiry + 30.0 * TX_PERIOD_A - $realtime);
    retries_early = count_a[1] - retries_start;
    ignored_early = count_a[2] - ignored_start;
    #(expiry + 100.0 * TX_PERIOD_A - $realtime);
    retries = count_a[1] - retries_start;
    ignored = count_a[2] - ignored_start;
    expiry_watch = 1'b0;
    copies     = 0;
    first_copy = 0.0;
    foreach (expiry_sdfs[i]) begin
      if (expiry_sdfs[i].sequence_number == frame) begin
        if (copies == 0) begin
          first_copy = expiry_sdfs[i].at - expiry;
        end
        copies++;
      end
    end

    // Judge the round by the cycle in which the answer reached the transmitter
    expiry_rounds[kind]++;
    good = good && (expiry_answers.size() == 1);
    if (good) begin
      answer        = expiry_answers[0];
      offset        = $rtoi((answer.at - expiry) / TX_PERIOD_A + ((answer.at >= expiry) ? 0.5 : -0.5));
      answer_delay  = answer.at - send_at;
      good          = answer.expiry == (offset == 0);
      expiry_before[kind] += offset < 0;
      expiry_hits[kind]   += answer.expiry;
      expiry_after[kind]  += offset > 0;
      case (kind)
        EXPIRY_OUTSIDE: good = good && !answer.accept && (copies == 1) && (first_copy > 0.0)
                               && (first_copy <= 16.0 * TX_PERIOD_A) && (retries_early == 1) && (ignored_early == 1)
                               && (retries == 1) && (ignored == 1);
        EXPIRY_ACK:     good = good && answer.accept && (ignored == 0)
                               && ((offset <= 0) ? ((copies == 0) && (retries == 0)) : ((copies <= 1) && (retries == 1)));
        default:        good = good && answer.accept && (ignored == 0) && (copies >= 1)
                               && ((offset <= 0) ? ((copies == 1) && (retries == 1)) : ((copies <= 2) && (retries == 2)));
      endcase
      if (answer.expiry || !good) begin
        $display("[%0t] expiry round: %s of frame %0d reached A %0d cycles from the expiry%s, %0d copies, the first %0.0f cycles after it, retries %0d (%0d early), ignored %0d (%0d early)",
                 $time, names[kind], frame, offset, answer.expiry ? " (in the expiry cycle)" : "", copies,
                 first_copy / TX_PERIOD_A, retries, retries_early, ignored, ignored_early);
      end
    end else begin
      $display("[%0t] ERROR expiry round: %s of frame %0d not taken once by A (%0d answers, B pending %0d)", $time,
               names[kind], frame, expiry_answers.size(), u_lane_b.u_tx.ack_pending);
    end
    expiry_errors[kind] += !good;

    // Let B acknowledge the copies, and wait until A holds nothing
    release u_lane_b.u_tx.send_ack;
    waited = 0;
    while ((tx_space_a != 9'd255) && (waited < 20)) begin
      wait_us(1);
      waited++;
    end
    wait_us(1);
    force u_lane_b.u_tx.send_ack = 1'b0;
  endtask

  initial begin
    build_table();
    $display("[%0t] decode table built", $time);

    // Start both lanes from chip reset
    #100000;
    chip_rst_n_a = 1'b1;
    chip_rst_n_b = 1'b1;
    wait_us(20);
    expect_that("start", running_a && running_b && (count_a[4] == 1) && (count_b[4] == 1),
                $sformatf("(runs A %0d B %0d)", count_a[4], count_b[4]));
    expect_that("start_link_reset", (count_a[6] == 1) && (count_b[6] == 1) && (count_a[7] == 1) && (count_b[7] == 1)
                && entry_a.flag_at_entry && entry_b.flag_at_entry && !link_flag_a && !link_flag_b
                && (count_a[8] > 0) && (count_b[8] > 0),
                $sformatf("(requests A %0d B %0d, link resets A %0d B %0d, far RUN seen A %0d B %0d, flags %0d%0d)",
                          count_a[6], count_b[6], count_a[7], count_b[7], count_a[8], count_b[8], link_flag_a,
                          link_flag_b));

    // Run clean traffic and measure ACK latency over a full phase sweep
    mark_counts();
    measuring = 1;
    traffic(300, 1200);
    measuring = 0;
    expect_that("traffic", clean() && (check_ab.duplicates == 0) && (check_ba.duplicates == 0), totals());
    expect_that("traffic_quiet", (delta_a(0) + delta_a(1) + delta_a(2) + delta_b(0) + delta_b(1) + delta_b(2)) == 0,
                $sformatf("(bad %0d/%0d retry %0d/%0d ignored %0d/%0d)", delta_a(0), delta_b(0), delta_a(1), delta_b(1),
                          delta_a(2), delta_b(2)));
    $display("[%0t] ACK latency over %0d frames: min %0.2f max %0.2f lane cycles", $time, latency_count,
             latency_min, latency_max);
    expect_that("ack_latency", (latency_count > 400) && (latency_max <= 13.0),
                $sformatf("(min %0.2f max %0.2f cycles, limit 13 before pad delays)", latency_min, latency_max));

    // Flip a bit in a payload word
    mark_counts();
    line_ab.inject = "flip_payload";
    traffic(40, 300);
    expect_that("flip_payload", clean() && (delta_b(0) == 1) && (delta_a(1) >= 1),
                $sformatf("(B bad %0d, A retry %0d) %s", delta_b(0), delta_a(1), totals()));

    // Swap two symbols of a payload word, which only CRC-16 can see
    mark_counts();
    line_ab.inject = "swap_payload";
    traffic(40, 300);
    expect_that("swap_payload", clean() && (delta_b(0) == 1) && (delta_b(2) == 0) && (delta_a(1) >= 1),
                $sformatf("(B bad %0d, B ignored %0d, A retry %0d) %s", delta_b(0), delta_b(2), delta_a(1), totals()));

    // Flip a bit in an ACK
    mark_counts();
    line_ba.inject = "flip_ack";
    traffic(40, 300);
    expect_that("flip_ack", clean() && (delta_a(2) >= 1),
                $sformatf("(A ignored %0d) %s", delta_a(2), totals()));

    // Flip a bit in a NACK on its way back
    mark_counts();
    line_ab.inject = "flip_edf";
    line_ba.inject = "flip_nack";
    traffic(40, 300);
    expect_that("flip_nack", clean() && (delta_b(0) == 1) && (delta_a(2) >= 1) && (delta_a(1) >= 1),
                $sformatf("(B bad %0d, A ignored %0d, A retry %0d) %s", delta_b(0), delta_a(2), delta_a(1), totals()));

    // Flip a bit in an FCT
    mark_counts();
    fct_release_b = 9'h15A;
    line_ba.inject = "flip_fct";
    traffic(20, 300);
    wait_us(30);
    expect_that("flip_fct", clean() && (delta_a(2) >= 1) && (fct_seen_a == 9'h15A),
                $sformatf("(A ignored %0d, A last FCT %03h)", delta_a(2), fct_seen_a));

    // Drop a payload word and an SDF
    mark_counts();
    line_ab.inject = "drop_payload";
    traffic(40, 300);
    line_ba.inject = "drop_sdf";
    traffic(40, 300);
    expect_that("drop_word", clean() && (delta_b(0) >= 1) && (delta_a(1) >= 1) && (delta_b(1) >= 1),
                $sformatf("(B bad %0d, A retry %0d, B retry %0d) %s", delta_b(0), delta_a(1), delta_b(1), totals()));

    // Lose the last ACK of a burst so that the replay timer fires
    mark_counts();
    line_ba.inject = "drop_ack";
    traffic(1, 100);
    wait_us(20);
    expect_that("replay_timeout", clean() && (delta_a(1) == 1),
                $sformatf("(A retry %0d) %s", delta_a(1), totals()));

    // Hold the far ACKs until a resend has started, then let the one for both frames through
    // The timer of the first frame expires while the second is sent. The held ACK names the second frame and
    // reaches A while the resend sends the first one again.
    mark_counts();
    replay_timeout = 8'h04;
    line_ab.sdf_sequences.delete();
    force u_lane_b.u_tx.send_ack = 1'b0;
    writer_a.length = 7'd16;
    writer_a.target = writer_a.frames + 2;
    @(negedge core_clk_a);
    while (writer_a.left < 0) begin
      @(negedge core_clk_a);
    end
    writer_a.length = 7'd64;
    begin
      bit [7:0] first;
      bit [7:0] second;
      int       copies [2];
      int       space_after;

      // Wait until B holds the ACK of the second frame, which comes after the resend has started
      wait (line_ab.sdf_sequences.size() > 0);
      first  = line_ab.sdf_sequences[0];
      second = first + 8'd1;
      wait (u_lane_b.u_tx.ack_pending && !u_lane_b.u_tx.ack_nack && (u_lane_b.u_tx.ack_sequence == second));
      release u_lane_b.u_tx.send_ack;
      @(negedge tx_clk_b);
      while (u_lane_b.u_tx.ack_pending) begin
        @(negedge tx_clk_b);
      end
      force u_lane_b.u_tx.send_ack = 1'b0;
      $display("[%0t] held ACK released from B", $time);
      wait_us(15);
      space_after = int'(tx_space_a);

      // Count the copies of each frame that A sent
      copies = '{0, 0};
      foreach (line_ab.sdf_sequences[i]) begin
        if (line_ab.sdf_sequences[i] == first) begin
          copies[0]++;
        end else if (line_ab.sdf_sequences[i] == second) begin
          copies[1]++;
        end
      end
      expect_that("resend_ack", clean() && (delta_a(1) == 1) && (delta_a(2) == 0) && (space_after == 255)
                  && (copies[0] == 2) && (copies[1] == 1) && (line_ab.sdf_sequences.size() == 3),
                  $sformatf("(A retry %0d, A ignored %0d, A space %0d, SDFs %0d, copies of %0d and %0d: %0d and %0d) %s",
                            delta_a(1), delta_a(2), space_after, line_ab.sdf_sequences.size(), first, second,
                            copies[0], copies[1], totals()));
    end
    release u_lane_b.u_tx.send_ack;
    replay_timeout = 8'h20;

    // Land B's answers to held frames in the cycle in which A's replay timer expires
    // B's word boundaries drift against A's cycles by one cycle in 40 us, so the rounds go on until each
    // answer has met the expiry cycle a few times.
    mark_counts();
    replay_timeout = 8'h08;
    force u_lane_b.u_tx.send_ack = 1'b0;
    wait_us(2);
    for (int round = 0; (round < 180) && ((round < 30) || (expiry_hits[0] < 3) || (expiry_hits[1] < 2)
                                          || (expiry_hits[2] < 2)); round++) begin
      expiry_round(round % 3);
    end
    release u_lane_b.u_tx.send_ack;
    replay_timeout = 8'h20;
    expect_that("expiry_outside_ack", (expiry_errors[0] == 0) && (expiry_hits[0] >= 3) && clean(),
                $sformatf("(%0d rounds, %0d before the expiry cycle, %0d in it, %0d after it, %0d wrong) %s", expiry_rounds[0],
                          expiry_before[0], expiry_hits[0], expiry_after[0], expiry_errors[0], totals()));
    expect_that("expiry_valid_ack", (expiry_errors[1] == 0) && (expiry_hits[1] >= 2),
                $sformatf("(%0d rounds, %0d before the expiry cycle, %0d in it, %0d after it, %0d wrong)", expiry_rounds[1],
                          expiry_before[1], expiry_hits[1], expiry_after[1], expiry_errors[1]));
    expect_that("expiry_valid_nack", (expiry_errors[2] == 0) && (expiry_hits[2] >= 2),
                $sformatf("(%0d rounds, %0d before the expiry cycle, %0d in it, %0d after it, %0d wrong)", expiry_rounds[2],
                          expiry_before[2], expiry_hits[2], expiry_after[2], expiry_errors[2]));

    // Advertise release points with the empty bit, including a jump back to 0
    fct_release_a = 9'h137;
    wait_us(25);
    expect_that("fct_value", fct_seen_b == 9'h137, $sformatf("(B last FCT %03h)", fct_seen_b));
    fct_release_a = 9'h000;
    wait_us(25);
    expect_that("fct_zero", fct_seen_b == 9'h000, $sformatf("(B last FCT %03h)", fct_seen_b));

    // Change the empty bit alone just after an FCT, then R alone
    // Only R brings the next FCT forward to 64 word slots, so the empty bit waits for the refresh at 256.
    begin
      int      count;
      realtime start;
      real     empty_slots;
      real     release_slots;
      bit [7:0] empty_bytes [4];
      bit [7:0] release_bytes [4];

      count = fct_count_a;
      wait (fct_count_a > count);
      start         = fct_end_a;
      count         = fct_count_a;
      fct_release_a = 9'h100;
      wait (fct_count_a > count);
      empty_slots   = (fct_end_a - start) / (4.0 * TX_PERIOD_A);
      empty_bytes   = fct_bytes_a;
      start         = fct_end_a;
      count         = fct_count_a;
      fct_release_a = 9'h101;
      wait (fct_count_a > count);
      release_slots = (fct_end_a - start) / (4.0 * TX_PERIOD_A);
      release_bytes = fct_bytes_a;
      wait_us(2);
      expect_that("fct_refresh", (empty_slots >= 255.0) && (empty_slots <= 258.0) && (release_slots >= 64.0)
                  && (release_slots <= 70.0) && (empty_bytes[1] == 8'h00) && (empty_bytes[2] == 8'h02)
                  && (release_bytes[1] == 8'h01) && (release_bytes[2] == 8'h02) && (fct_seen_b == 9'h101),
                  $sformatf("(empty bit alone after %0.1f slots in %02h %02h, R after %0.1f slots in %02h %02h, B last FCT %03h)",
                            empty_slots, empty_bytes[1], empty_bytes[2], release_slots, release_bytes[1],
                            release_bytes[2], fct_seen_b));
    end
    fct_release_a = 9'h000;

    // Pulse loss of signal in mid-traffic
    mark_counts();
    writer_a.target = writer_a.frames + 60;
    writer_b.target = writer_b.frames + 60;
    wait_us(5);
    los_b = 1'b1;
    wait_us(2);
    los_b = 1'b0;
    traffic(0, 400);
    expect_that("los", clean() && running_a && running_b && (delta_a(3) == 1) && (delta_b(3) == 1)
                && (delta_b(4) == 1), $sformatf("(restarts A %0d B %0d) %s", delta_a(3), delta_b(3), totals()));

    // Lose the signal for 100 ns in mid-frame, stepping the loss across a word period
    mark_counts();
    begin
      int abandoned;
      int replies;
      abandoned = stream_b.abandoned;
      replies   = entry_a.reply_entries + entry_b.reply_entries;
      for (int pulse = 0; pulse < 12; pulse++) begin
        writer_a.target = writer_a.frames + 20;
        writer_b.target = writer_b.frames + 20;
        wait_mid_frame_b(50);
        #(longint'(pulse) * 7000);
        los_b = 1'b1;
        #100000;
        los_b = 1'b0;
        wait_running(50);
        $display("[%0t] loss of signal %0d done, %0d frames cut off on B", $time, pulse + 1,
                 stream_b.abandoned - abandoned);
      end
      traffic(0, 400);
      expect_that("los_mid_frame", clean() && running_a && running_b && (stream_b.abandoned - abandoned == 12)
                  && (delta_b(3) == 12) && (delta_b(4) == 12) && (stream_a.violations + stream_b.violations == 0),
                  $sformatf("(cut off %0d, restarts B %0d, runs B %0d, stream errors %0d, reply entries %0d) %s",
                            stream_b.abandoned - abandoned, delta_b(3), delta_b(4),
                            stream_a.violations + stream_b.violations,
                            entry_a.reply_entries + entry_b.reply_entries - replies, totals()));
    end

    // Send a running lane back to START from the port, in mid-frame
    mark_counts();
    begin
      int abandoned;
      abandoned       = stream_b.abandoned;
      writer_a.target = writer_a.frames + 30;
      writer_b.target = writer_b.frames + 30;
      wait_mid_frame_b(50);
      force_start_b <= 1'b1;
      @(posedge core_clk_b);
      force_start_b <= 1'b0;
      traffic(0, 400);
      expect_that("force_start", clean() && running_a && running_b && (delta_b(3) == 1) && (delta_b(4) == 1)
                  && (delta_a(3) == 1) && (stream_b.abandoned - abandoned == 1) && (delta_b(6) == 0),
                  $sformatf("(restarts B %0d A %0d, runs B %0d, cut off %0d, requests B %0d) %s", delta_b(3),
                            delta_a(3), delta_b(4), stream_b.abandoned - abandoned, delta_b(6), totals()));
    end

    // Move the symbol boundary through every bit offset
    mark_counts();
    measuring = 1;
    for (int slip = 1; slip <= 10; slip++) begin
      writer_a.target = writer_a.frames + 10;
      writer_b.target = writer_b.frames + 10;
      wait_us(10);
      line_ab.slip();
      line_ba.slip();
      traffic(0, 300);
    end
    measuring = 0;
    expect_that("bit_offsets", clean() && running_a && running_b && (delta_a(3) + delta_b(3) + delta_a(0) + delta_b(0) > 0),
                $sformatf("(restarts A %0d B %0d, bad A %0d B %0d) %s", delta_a(3), delta_b(3), delta_a(0), delta_b(0),
                          totals()));
    $display("[%0t] ACK latency including every bit offset over %0d frames: min %0.2f max %0.2f lane cycles", $time,
             latency_count, latency_min, latency_max);
    expect_that("ack_latency_offsets", latency_max <= 13.0, $sformatf("(max %0.2f cycles)", latency_max));

    // Disable a lane in mid-traffic, let it drain, and enable it again
    mark_counts();
    writer_a.target = writer_a.frames + 60;
    writer_b.target = writer_b.frames + 60;
    wait_us(3);
    enable_b = 1'b0;
    for (int waited = 0; (waited < 100) && running_b; waited++) begin
      wait_us(1);
    end
    wait_us(2);
    expect_that("disable", !running_b && rx_off_b && (delta_b(3) == 1) && (delta_b(5) == 0),
                $sformatf("(B restarts %0d, B discards %0d)", delta_b(3), delta_b(5)));
    wait_us(3);
    enable_b = 1'b1;
    traffic(0, 400);
    expect_that("enable", clean() && running_a && running_b && (delta_a(5) == 0), totals());

    // Disable a lane past the hold limit, so that the far lane discards
    mark_counts();
    writer_a.target = writer_a.frames + 60;
    wait_us(3);
    enable_b = 1'b0;
    wait_us(40);
    expect_that("hold_limit", (delta_a(5) == 1) && !running_a, $sformatf("(A discards %0d)", delta_a(5)));
    enable_b = 1'b1;
    traffic(50, 400);
    expect_that("after_hold", (check_ab.errors == 0) && (check_ab.last_frame + 1 == writer_a.frames) && running_a && running_b,
                $sformatf("(A->B frames discarded %0d) %s", check_ab.lost, totals()));
    check_ab.lost = 0;

    // Reset one end in mid-traffic
    mark_counts();
    writer_a.target = writer_a.frames + 60;
    writer_b.target = writer_b.frames + 60;
    wait_us(5);
    chip_rst_n_a = 1'b0;
    wait_us(1);
    chip_rst_n_a = 1'b1;
    wait_us(20);
    expect_that("one_end_reset", running_a && running_b && (delta_b(5) == 1) && !link_flag_a,
                $sformatf("(B discards %0d, A link flag %0d)", delta_b(5), link_flag_a));
    expect_that("one_end_reset_flag", entry_a.flag_at_entry && (delta_b(6) == 1) && (delta_b(7) == 1) && (delta_a(6) == 0),
                $sformatf("(A flag at RUN entry %0d, B requests %0d, B link resets %0d, A requests %0d)",
                          entry_a.flag_at_entry, delta_b(6), delta_b(7), delta_a(6)));
    traffic(60, 400);
    expect_that("after_reset", (check_ab.errors == 0) && (check_ba.errors == 0) && (check_ab.last_frame + 1 == writer_a.frames)
                && (check_ba.last_frame + 1 == writer_b.frames) && running_a && running_b,
                $sformatf("(frames lost A->B %0d B->A %0d) %s", check_ab.lost, check_ba.lost, totals()));
    check_ab.lost = 0;
    check_ba.lost = 0;

    // Reset one end with frames flowing towards it only
    mark_counts();
    writer_b.target = writer_b.frames + 150;
    wait_us(3);
    chip_rst_n_a = 1'b0;
    wait_us(1);
    chip_rst_n_a = 1'b1;
    wait_us(20);
    expect_that("reset_quiet", running_a && running_b && (delta_b(6) == 1) && (delta_b(7) == 1) && (early_rearms == 0)
                && !link_flag_a,
                $sformatf("(B requests %0d, B link resets %0d, B rearms %0d of them %0d before A cleared its flag, A link flag %0d)",
                          delta_b(6), delta_b(7), delta_b(9), early_rearms, link_flag_a));

    // Reset it again with the far port disarmed, as if its other lane had just taken the link reset
    // The port declines the request, and the lane must resend its held frames after its wait.
    mark_counts();
    disarm_b <= 1'b1;
    @(posedge core_clk_b);
    disarm_b <= 1'b0;
    chip_rst_n_a = 1'b0;
    wait_us(1);
    chip_rst_n_a = 1'b1;
    wait_us(20);
    expect_that("reset_declined", running_a && running_b && (delta_b(6) == 1) && (delta_b(7) == 0) && (delta_b(5) == 0),
                $sformatf("(B requests %0d, B link resets %0d, B discards %0d)", delta_b(6), delta_b(7), delta_b(5)));
    traffic(0, 600);
    expect_that("after_reset_declined", (check_ba.errors == 0) && (check_ba.last_frame + 1 == writer_b.frames) && running_a
                && running_b, $sformatf("(frames lost B->A %0d) %s", check_ba.lost, totals()));
    check_ab.lost = 0;
    check_ba.lost = 0;

    // A lane entering RUN just after the lane that asked stays in RUN and sends no held frame
    // The delays give the earliest link reset and one that waits for a replay record to finish.
    late_entry(0);
    late_entry(40);

    // Rearm the far port with frames, then with an INIT whose link_reset bit is clear
    mark_counts();
    traffic(20, 400);
    expect_that("rearm_frames", armed_b && (delta_b(9) >= 20), $sformatf("(B rearms %0d, B armed %0d)", delta_b(9), armed_b));
    mark_counts();
    force_start_a <= 1'b1;
    @(posedge core_clk_a);
    force_start_a <= 1'b0;
    wait_us(20);
    expect_that("rearm_init", running_a && running_b && (delta_b(9) >= 1) && (delta_a(3) == 1) && (delta_b(6) == 0),
                $sformatf("(B rearms %0d, A restarts %0d, B requests %0d)", delta_b(9), delta_a(3), delta_b(6)));

    // Reset one end twice with no frames in between
    // Only an FCT with the flag clear can re-arm the far port here, because the far end sends no SDF and no INIT in RUN.
    begin
      int frames_a;
      int frames_b;
      int flagged;
      int waited;
      frames_a = writer_a.frames;
      frames_b = writer_b.frames;
      flagged  = fct_flagged_a;
      mark_counts();
      chip_rst_n_a = 1'b0;
      wait_us(1);
      chip_rst_n_a = 1'b1;
      wait_us(20);
      expect_that("double_reset_first", running_a && running_b && (delta_b(6) == 1) && (delta_b(7) == 1) && !link_flag_a,
                  $sformatf("(B requests %0d, B link resets %0d, A link flag %0d)", delta_b(6), delta_b(7), link_flag_a));

      // Wait for the FCT refresh of 256 word slots
      for (waited = 0; (waited < 40) && !armed_b; waited++) begin
        wait_us(1);
      end
      $display("[%0t] far port re-armed %0d us after the first check, %0d rearm pulses", $time, waited, delta_b(9));
      expect_that("double_reset_rearm", armed_b && (delta_b(9) >= 1) && (fct_flagged_a - flagged >= 1),
                  $sformatf("(B armed %0d, B rearms %0d, FCTs from A with the flag set %0d)", armed_b, delta_b(9),
                            fct_flagged_a - flagged));

      mark_counts();
      flagged = fct_flagged_a;
      chip_rst_n_a = 1'b0;
      wait_us(1);
      chip_rst_n_a = 1'b1;
      wait_us(20);
      expect_that("double_reset_second", running_a && running_b && (delta_b(6) == 1) && (delta_b(7) == 1) && !link_flag_a
                  && (fct_flagged_a - flagged >= 1) && (writer_a.frames == frames_a) && (writer_b.frames == frames_b),
                  $sformatf("(B requests %0d, B link resets %0d, A link flag %0d, FCTs from A with the flag set %0d, frames %0d/%0d)",
                            delta_b(6), delta_b(7), link_flag_a, fct_flagged_a - flagged, writer_a.frames - frames_a,
                            writer_b.frames - frames_b));
    end

    // Finish with clean traffic
    traffic(100, 600);
    expect_that("final_traffic", clean() && running_a && running_b, totals());

    // Check every RUN entry and the word streams over the whole run
    expect_that("ev_run_every_entry", (entry_a.ev_run_mismatches + entry_b.ev_run_mismatches == 0)
                && (entry_a.entries == count_a[4]) && (entry_b.entries == count_b[4]) && (entry_a.entries + entry_b.entries > 40),
                $sformatf("(entries A %0d B %0d, of them on an INIT reply A %0d B %0d, mismatches %0d)", entry_a.entries,
                          entry_b.entries, entry_a.reply_entries, entry_b.reply_entries,
                          entry_a.ev_run_mismatches + entry_b.ev_run_mismatches));
    expect_that("fct_after_run", (entry_a.fct_missing + entry_b.fct_missing == 0)
                && (entry_a.reply_entries + entry_b.reply_entries > 0),
                $sformatf("(missing %0d, longest %0.2f lane cycles from ev_run to the end of the FCT)",
                          entry_a.fct_missing + entry_b.fct_missing,
                          ((entry_a.fct_delay_max > entry_b.fct_delay_max) ? entry_a.fct_delay_max : entry_b.fct_delay_max)
                          / 20000.0));
    expect_that("far_run_seen_in_run", (entry_a.far_run_outside + entry_b.far_run_outside == 0),
                $sformatf("(pulses A %0d B %0d, outside RUN %0d)", count_a[8], count_b[8],
                          entry_a.far_run_outside + entry_b.far_run_outside));
    expect_that("rearm_after_far_flag", early_rearms == 0, $sformatf("(rearms while the far flag was set %0d)", early_rearms));
    expect_that("fct_flag", (fct_flag_errors == 0) && (fct_flagged_a > 0) && (fct_flagged_b > 0) && (fct_emptied_a > 0)
                && (fct_emptied_b > 0),
                $sformatf("(mismatches %0d, FCTs with the flag set A %0d B %0d, with the empty bit set A %0d B %0d)",
                          fct_flag_errors, fct_flagged_a, fct_flagged_b, fct_emptied_a, fct_emptied_b));
    expect_that("held_empty", (held_mismatches == 0) && (held_cycles[0] > 0) && (held_cycles[1] > 0),
                $sformatf("(mismatches %0d, cycles holding frames A %0d B %0d)", held_mismatches, held_cycles[0],
                          held_cycles[1]));
    expect_that("stream_to_reseq", stream_a.violations + stream_b.violations == 0,
                $sformatf("(errors A %0d B %0d, frames cut off A %0d B %0d)", stream_a.violations, stream_b.violations,
                          stream_a.abandoned, stream_b.abandoned));

    $display("lane_loopback: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
