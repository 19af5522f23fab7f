// Port and router testbench

`timescale 1ns / 1ps

module port_tb #(
  parameter int RESEQ_WINDOW = 64
);

  localparam int WINDOW = RESEQ_WINDOW;

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #4.235 clk = !clk;

  // Configuration
  logic [31:0] route        = 32'hBA98FEDC;
  logic [7:0]  skip_timeout = 8'd1;
  logic [3:0]  lane_enable  = 4'hF;

  // Router to ports
  logic [1:0]           head_valid;
  logic [1:0][1:0]      head_vc;
  logic [1:0][6:0]      head_length;
  logic [1:0]           head_accept;
  logic [1:0]           head_discard;
  logic [1:0]           copy_valid;
  logic [1:0][31:0]     copy_data;
  logic [1:0]           copy_last;
  logic [1:0][3:0][6:0] free_words;
  logic [1:0][3:0]      entry_free;
  logic [1:0]           reserve_valid;
  logic [1:0]           reserve_vc;
  logic [6:0]           reserve_length;
  logic [1:0]           write_valid;
  logic [1:0]           write_vc;
  logic [31:0]          write_data;
  logic                 write_last;
  logic [6:0]           write_length;
  logic [1:0]           ev_skip;
  logic [1:0]           ev_drop;
  logic [1:0]           ev_fct_ignored;
  logic [1:0]           ev_link_reset;
  logic [1:0]           ev_route_discard;
  logic [1:0][1:0][4:0] txd;
  logic [1:0][1:0]      lane_running;
  logic [1:0][1:0]      rx_off;
  logic [1:0][1:0][5:0] lane_events;

  // Ports A and B
  sfr_port #(
    .RESEQ_WINDOW (RESEQ_WINDOW)
  ) u_port_a (
    .core_clk       (clk),
    .core_rst_n     (rst_n),
    .tx_clk         (clk),
    .tx_rst_n       (rst_n),
    .rx_clk         ({clk, clk}),
    .rx_rst_n       ({rst_n, rst_n}),
    .rxd            ('0),
    .txd            (txd[0]),
    .los            (2'b00),
    .lane_enable    (lane_enable[1:0]),
    .replay_timeout (8'd32),
    .skip_timeout   (skip_timeout),
    .hold_limit     (8'd4),
    .lane_running   (lane_running[0]),
    .rx_off         (rx_off[0]),
    .head_valid     (head_valid[0]),
    .head_vc        (head_vc[0]),
    .head_length    (head_length[0]),
    .head_accept    (head_accept[0]),
    .head_discard   (head_discard[0]),
    .copy_valid     (copy_valid[0]),
    .copy_data      (copy_data[0]),
    .copy_last      (copy_last[0]),
    .reserve_valid  (reserve_valid[0]),
    .reserve_vc     (reserve_vc),
    .reserve_length (reserve_length),
    .write_valid    (write_valid[0]),
    .write_vc       (write_vc),
    .write_data     (write_data),
    .write_last     (write_last),
    .write_length   (write_length),
    .free_words     (free_words[0]),
    .entry_free     (entry_free[0]),
    .ev_rx_bad      (lane_events[0][0][0 +: 2]),
    .ev_retry       (lane_events[0][0][2 +: 2]),
    .ev_ignored     (lane_events[0][0][4 +: 2]),
    .ev_restart     (lane_events[0][1][0 +: 2]),
    .ev_run         (lane_events[0][1][2 +: 2]),
    .ev_discard     (lane_events[0][1][4 +: 2]),
    .ev_skip        (ev_skip[0]),
    .ev_drop        (ev_drop[0]),
    .ev_fct_ignored (ev_fct_ignored[0]),
    .ev_link_reset  (ev_link_reset[0])
  );

  sfr_port #(
    .RESEQ_WINDOW (RESEQ_WINDOW)
  ) u_port_b (
    .core_clk       (clk),
    .core_rst_n     (rst_n),
    .tx_clk         (clk),
    .tx_rst_n       (rst_n),
    .rx_clk         ({clk, clk}),
    .rx_rst_n       ({rst_n, rst_n}),
    .rxd            ('0),
    .txd            (txd[1]),
    .los            (2'b00),
    .lane_enable    (lane_enable[3:2]),
    .replay_timeout (8'd32),
    .skip_timeout   (skip_timeout),
    .hold_limit     (8'd4),
    .lane_running   (lane_running[1]),
    .rx_off         (rx_off[1]),
    .head_valid     (head_valid[1]),
    .head_vc        (head_vc[1]),
    .head_length    (head_length[1]),
    .head_accept    (head_accept[1]),
    .head_discard   (head_discard[1]),
    .copy_valid     (copy_valid[1]),
    .copy_data      (copy_data[1]),
    .copy_last      (copy_last[1]),
    .reserve_valid  (reserve_valid[1]),
    .reserve_vc     (reserve_vc),
    .reserve_length (reserve_length),
    .write_valid    (write_valid[1]),
    .write_vc       (write_vc),
    .write_data     (write_data),
    .write_last     (write_last),
    .write_length   (write_length),
    .free_words     (free_words[1]),
    .entry_free     (entry_free[1]),
    .ev_rx_bad      (lane_events[1][0][0 +: 2]),
    .ev_retry       (lane_events[1][0][2 +: 2]),
    .ev_ignored     (lane_events[1][0][4 +: 2]),
    .ev_restart     (lane_events[1][1][0 +: 2]),
    .ev_run         (lane_events[1][1][2 +: 2]),
    .ev_discard     (lane_events[1][1][4 +: 2]),
    .ev_skip        (ev_skip[1]),
    .ev_drop        (ev_drop[1]),
    .ev_fct_ignored (ev_fct_ignored[1]),
    .ev_link_reset  (ev_link_reset[1])
  );

  // Copy engine
  router u_router (
    .clk              (clk),
    .rst_n            (rst_n),
    .route            (route),
    .head_valid       (head_valid),
    .head_vc          (head_vc),
    .head_length      (head_length),
    .head_accept      (head_accept),
    .head_discard     (head_discard),
    .copy_valid       (copy_valid),
    .copy_data        (copy_data),
    .copy_last        (copy_last),
    .free_words       (free_words),
    .entry_free       (entry_free),
    .reserve_valid    (reserve_valid),
    .reserve_vc       (reserve_vc),
    .reserve_length   (reserve_length),
    .write_valid      (write_valid),
    .write_vc         (write_vc),
    .write_data       (write_data),
    .write_last       (write_last),
    .write_length     (write_length),
    .ev_route_discard (ev_route_discard)
  );

  // Internal views of both ports
  logic [1:0][7:0]  release_point;
  logic [1:0][1:0]  tx_wr_valid;
  logic [1:0][31:0] tx_wr_data;
  logic [1:0]       tx_wr_last;

  assign release_point[0] = u_port_a.release_point;
  assign release_point[1] = u_port_b.release_point;
  assign tx_wr_valid[0]   = u_port_a.tx_wr_valid;
  assign tx_wr_valid[1]   = u_port_b.tx_wr_valid;
  assign tx_wr_data[0]    = u_port_a.tx_wr_data;
  assign tx_wr_data[1]    = u_port_b.tx_wr_data;
  assign tx_wr_last[0]    = u_port_a.tx_wr_last;
  assign tx_wr_last[1]    = u_port_b.tx_wr_last;

  // Drive one lane's core-side outputs
  task automatic set_rx(input int p, input int l, input logic valid, input logic [1:0] kind, input logic [31:0] data);
    case (2 * p + l)
      0: begin
        u_port_a.u_lane0.bench_rx_valid = valid;
        u_port_a.u_lane0.bench_rx_kind  = kind;
        u_port_a.u_lane0.bench_rx_data  = data;
      end
      1: begin
        u_port_a.u_lane1.bench_rx_valid = valid;
        u_port_a.u_lane1.bench_rx_kind  = kind;
        u_port_a.u_lane1.bench_rx_data  = data;
      end
      2: begin
        u_port_b.u_lane0.bench_rx_valid = valid;
        u_port_b.u_lane0.bench_rx_kind  = kind;
        u_port_b.u_lane0.bench_rx_data  = data;
      end
      default: begin
        u_port_b.u_lane1.bench_rx_valid = valid;
        u_port_b.u_lane1.bench_rx_kind  = kind;
        u_port_b.u_lane1.bench_rx_data  = data;
      end
    endcase
  endtask

  task automatic set_fct(input int p, input int l, input logic valid, input logic [8:0] value);
    case (2 * p + l)
      0: begin
        u_port_a.u_lane0.bench_fct_valid = valid;
        u_port_a.u_lane0.bench_fct_value = value;
      end
      1: begin
        u_port_a.u_lane1.bench_fct_valid = valid;
        u_port_a.u_lane1.bench_fct_value = value;
      end
      2: begin
        u_port_b.u_lane0.bench_fct_valid = valid;
        u_port_b.u_lane0.bench_fct_value = value;
      end
      default: begin
        u_port_b.u_lane1.bench_fct_valid = valid;
        u_port_b.u_lane1.bench_fct_value = value;
      end
    endcase
  endtask

  task automatic set_lane(input int p, input int l, input logic running, input logic accept);
    case (2 * p + l)
      0: begin
        u_port_a.u_lane0.bench_running = running;
        u_port_a.u_lane0.bench_accept  = accept;
      end
      1: begin
        u_port_a.u_lane1.bench_running = running;
        u_port_a.u_lane1.bench_accept  = accept;
      end
      2: begin
        u_port_b.u_lane0.bench_running = running;
        u_port_b.u_lane0.bench_accept  = accept;
      end
      default: begin
        u_port_b.u_lane1.bench_running = running;
        u_port_b.u_lane1.bench_accept  = accept;
      end
    endcase
  endtask

  task automatic set_link_reset_req(input int p, input int l, input logic value);
    case (2 * p + l)
      0: u_port_a.u_lane0.bench_link_reset_req = value;
      1: u_port_a.u_lane1.bench_link_reset_req = value;
      2: u_port_b.u_lane0.bench_link_reset_req = value;
      default: u_port_b.u_lane1.bench_link_reset_req = value;
    endcase
  endtask

  task automatic set_far_run_seen(input int p, input int l, input logic value);
    case (2 * p + l)
      0: u_port_a.u_lane0.bench_far_run_seen = value;
      1: u_port_a.u_lane1.bench_far_run_seen = value;
      2: u_port_b.u_lane0.bench_far_run_seen = value;
      default: u_port_b.u_lane1.bench_far_run_seen = value;
    endcase
  endtask

  task automatic set_rearm_seen(input int p, input int l, input logic value);
    case (2 * p + l)
      0: u_port_a.u_lane0.bench_rearm_seen = value;
      1: u_port_a.u_lane1.bench_rearm_seen = value;
      2: u_port_b.u_lane0.bench_rearm_seen = value;
      default: u_port_b.u_lane1.bench_rearm_seen = value;
    endcase
  endtask

  // Hold or acknowledge the records in one lane's replay buffer
  task automatic set_hold_acks(input int p, input int l, input bit value);
    case (2 * p + l)
      0: u_port_a.u_lane0.bench_hold_acks = value;
      1: u_port_a.u_lane1.bench_hold_acks = value;
      2: u_port_b.u_lane0.bench_hold_acks = value;
      default: u_port_b.u_lane1.bench_hold_acks = value;
    endcase
  endtask

  // Discard the records held by one lane, as the hold limit does
  task automatic discard_held(input int p, input int l);
    @(negedge clk);
    case (2 * p + l)
      0: u_port_a.u_lane0.bench_discard = 1'b1;
      1: u_port_a.u_lane1.bench_discard = 1'b1;
      2: u_port_b.u_lane0.bench_discard = 1'b1;
      default: u_port_b.u_lane1.bench_discard = 1'b1;
    endcase
    @(negedge clk);
  endtask

  function automatic int discarded(input int p);
    return p == 0 ? u_port_a.u_lane0.discarded_frames + u_port_a.u_lane1.discarded_frames
                  : u_port_b.u_lane0.discarded_frames + u_port_b.u_lane1.discarded_frames;
  endfunction

  function automatic logic [1:0] held_empty_of(input int p);
    return p == 0 ? {u_port_a.u_lane1.held_empty, u_port_a.u_lane0.held_empty}
                  : {u_port_b.u_lane1.held_empty, u_port_b.u_lane0.held_empty};
  endfunction

  // FCT value that port p gives one lane
  function automatic logic [8:0] lane_release(input int p, input int l);
    case (2 * p + l)
      0: return u_port_a.u_lane0.fct_release;
      1: return u_port_a.u_lane1.fct_release;
      2: return u_port_b.u_lane0.fct_release;
      default: return u_port_b.u_lane1.fct_release;
    endcase
  endfunction

  // Pulse one lane's link-start signals for a cycle
  task automatic pulse_link_reset_req(input int p, input int l);
    @(negedge clk);
    set_link_reset_req(p, l, 1'b1);
    @(negedge clk);
    set_link_reset_req(p, l, 1'b0);
  endtask

  task automatic pulse_far_run_seen(input int p, input int l);
    @(negedge clk);
    set_far_run_seen(p, l, 1'b1);
    @(negedge clk);
    set_far_run_seen(p, l, 1'b0);
  endtask

  task automatic pulse_rearm_seen(input int p, input int l);
    @(negedge clk);
    set_rearm_seen(p, l, 1'b1);
    @(negedge clk);
    set_rearm_seen(p, l, 1'b0);
  endtask

  // Expected frames per output port and VC, in release order
  typedef struct {
    int tag;
    int length;
  } frame_t;

  frame_t expected [2][4][$];
  int     errors;
  int     delivered [2];
  int     last_delivery [2];
  int     out_next_sequence [2];
  int     out_lane_of [2][256];
  int     out_length_of [2][256];
  int     fct_sent [2];
  bit     fct_auto [2];
  int     max_outstanding [2][2];
  int     drops [2];
  int     repeated_lane [2];
  int     previous_lane [2];
  int     skips [2];
  int     route_discards [2];
  int     fct_ignored [2];
  int     link_resets [2];
  int     in_lane_of [2][256];
  int     in_length_of [2][256];
  int     next_tag;

  // Far-end view of each output port: fct_sent is R_far as dist should hold it, next_header is N
  int     next_header [2];
  int     headers [2];
  int     last_header [2];

  // Rewind seen from the far end
  // dist counts a cycle as live while a lane of its port holds a frame, while it writes a record and
  // in the three cycles from its decision to the first word of that record. The port shows those
  // three cycles only once the record begins, so each FCT is judged four cycles after the lane
  // presents it, which is three cycles after dist takes it.
  localparam int QUIET_CYCLES = 512;

  bit     live_log [2][1024];
  int     last_live [2];
  int     rewinds [2];
  int     fct_pending_cycle [2][$];
  int     fct_pending_value [2][$];

  function automatic logic [31:0] payload_word(input int tag, input int index);
    return {tag[23:0], index[7:0]};
  endfunction

  function automatic int wrap(input int value);
    return value & 255;
  endfunction

  // Expect a frame that enters port p on VC vc, following the route table
  task automatic expect_frame(input int p, input int vc, input int tag, input int length);
    logic [3:0] entry;
    frame_t     frame;

    entry        = route[4 * (4 * p + vc) +: 4];
    frame.tag    = tag;
    frame.length = length;
    if (entry[3]) begin
      expected[entry[2]][entry[1:0]].push_back(frame);
    end
  endtask

  function automatic int pending_frames();
    int total;

    total = 0;
    for (int p = 0; p < 2; p++) begin
      for (int v = 0; v < 4; v++) begin
        total += expected[p][v].size();
      end
    end
    return total;
  endfunction

  // Send words of a frame on one lane
  task automatic send_word(input int p, input int l, input logic [1:0] kind, input logic [31:0] data, input int gap);
    @(negedge clk);
    set_rx(p, l, 1'b1, kind, data);
    @(negedge clk);
    set_rx(p, l, 1'b0, 2'd0, 32'd0);
    repeat (gap) @(negedge clk);
  endtask

  task automatic send_header(input int p, input int l, input int sequence_number, input int vc, input int gap);
    send_word(p, l, 2'd0, {22'd0, vc[1:0], sequence_number[7:0]}, gap);
  endtask

  task automatic send_payload(input int p, input int l, input int tag, input int first, input int count, input int gap);
    for (int i = first; i < first + count; i++) begin
      send_word(p, l, 2'd1, payload_word(tag, i), gap);
    end
  endtask

  task automatic send_end(input int p, input int l, input int length, input bit good, input int gap);
    send_word(p, l, good ? 2'd2 : 2'd3, {25'd0, length[6:0]}, gap);
  endtask

  task automatic send_frame(input int p, input int l, input int sequence_number, input int vc, input int length,
                            input int tag, input bit good, input int gap);
    send_header(p, l, sequence_number, vc, gap);
    send_payload(p, l, tag, 0, length, gap);
    send_end(p, l, length, good, gap);
  endtask

  // Far-end credit on frames into port p, as the far dist would keep it
  function automatic bit credit_ok(input int p, input int l, input int sequence_number, input int length);
    int release_now;
    int words;

    release_now = int'(release_point[p]);
    if (wrap(sequence_number - release_now) >= WINDOW) begin
      return 1'b0;
    end
    words = length + 1;
    for (int s = release_now; wrap(s) != wrap(sequence_number); s++) begin
      if (in_lane_of[p][wrap(s)] == l) begin
        words += in_length_of[p][wrap(s)] + 1;
      end
    end
    return words <= 256;
  endfunction

  // Feed count frames into port p over both lanes, each lane in its own order
  int feed_lane_of [2][256];
  int feed_length_of [2][256];
  int feed_vc_of [2][256];
  int feed_tag_of [2][256];
  bit feed_alternate;
  int feed_fixed_gap;

  task automatic feed_lane(input int p, input int l, input int first, input int count, input int gap);
    int s;

    for (int i = 0; i < count; i++) begin
      s = wrap(first + i);
      if (feed_lane_of[p][s] == l) begin
        while (!credit_ok(p, l, s, feed_length_of[p][s])) begin
          @(negedge clk);
        end
        send_frame(p, l, s, feed_vc_of[p][s], feed_length_of[p][s], feed_tag_of[p][s], 1'b1,
                   feed_fixed_gap >= 0 ? feed_fixed_gap : $urandom_range(0, gap));
      end
    end
  endtask

  task automatic feed(input int p, input int first, input int count, input int min_length, input int max_length,
                      input int vc_mask, input int gap);
    int s;

    for (int i = 0; i < count; i++) begin
      s = wrap(first + i);
      feed_lane_of[p][s]   = feed_alternate ? i % 2 : $urandom_range(0, 1);
      feed_length_of[p][s] = $urandom_range(min_length, max_length);
      feed_vc_of[p][s]     = $urandom_range(0, 3) & vc_mask;
      feed_tag_of[p][s]    = next_tag;
      next_tag++;
      in_lane_of[p][s]   = feed_lane_of[p][s];
      in_length_of[p][s] = feed_length_of[p][s];
      expect_frame(p, feed_vc_of[p][s], feed_tag_of[p][s], feed_length_of[p][s]);
    end
    fork
      feed_lane(p, 0, first, count, gap);
      feed_lane(p, 1, first, count, gap);
    join
  endtask

  // Collect replay records written by dist and check them
  logic [1:0][31:0] record_header;
  logic [1:0]       record_open;
  logic [1:0]       record_lane;
  int               record_words [2][$];
  logic [1:0]       fct_request;
  logic [1:0][7:0]  fct_request_value;
  int               fct_inject_at [2];
  logic [8:0]       fct_inject_value [2];
  int               cycle_count = 0;
  int               test_start = 0;

  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
  end

  // Send one FCT from the test on lane 1 of port p, in the given cycle or the next one
  task automatic inject_fct_at(input int p, input int value, input bit empty, input int cycle);
    fct_inject_value[p] = {empty, value[7:0]};
    fct_inject_at[p]    = cycle;
    while (cycle_count <= cycle) begin
      @(negedge clk);
    end
  endtask

  task automatic inject_fct(input int p, input int value, input bit empty);
    inject_fct_at(p, value, empty, cycle_count + 1);
  endtask

  function automatic bit quiet_through(input int p, input int cycle);
    if (cycle - QUIET_CYCLES + 1 < 0) begin
      return 1'b0;
    end
    for (int t = cycle - QUIET_CYCLES + 1; t <= cycle; t++) begin
      if (live_log[p][t % 1024]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Judge an FCT as dist takes it: a rewind, or else the rules on R_far and N
  function automatic void take_fct(input int p, input int cycle, input logic [8:0] value);
    int release_value;

    release_value = int'(value[7:0]);
    if (value[8] && quiet_through(p, cycle + 1)) begin
      fct_sent[p]          = release_value;
      next_header[p]       = release_value;
      out_next_sequence[p] = release_value;
      rewinds[p]++;
    end else if (wrap(release_value - fct_sent[p]) <= wrap(next_header[p] - fct_sent[p])) begin
      fct_sent[p] = release_value;
    end
  endfunction

  for (genvar p = 0; p < 2; p++) begin : g_monitor
    always @(posedge clk) begin
      int  t;
      bit  live;
      bit  first_word;

      // Log live cycles, marking the three before the first word of a record
      t          = cycle_count;
      first_word = rst_n && tx_wr_valid[p] != 2'b00 && !record_open[p];
      live       = !rst_n || held_empty_of(p) != 2'b11 || tx_wr_valid[p] != 2'b00 || ev_link_reset[p];
      live_log[p][t % 1024] = live;
      if (first_word) begin
        for (int k = 1; k <= 3; k++) begin
          live_log[p][(t - k) % 1024] = 1'b1;
        end
      end
      if (live) begin
        last_live[p] = t;
      end

      // Restart the far-end view at a link reset, and judge the FCTs that dist has taken
      if (ev_link_reset[p]) begin
        fct_sent[p]          = 0;
        next_header[p]       = 0;
        out_next_sequence[p] = 0;
        fct_pending_cycle[p].delete();
        fct_pending_value[p].delete();
      end
      while (fct_pending_cycle[p].size() > 0 && fct_pending_cycle[p][0] + 4 <= t) begin
        take_fct(p, fct_pending_cycle[p].pop_front(), 9'(fct_pending_value[p].pop_front()));
      end

      fct_request[p] <= 1'b0;
      if (rst_n && tx_wr_valid[p] != 2'b00) begin
        if (!record_open[p]) begin
          check_header(p, tx_wr_data[p], tx_wr_valid[p][1]);
          record_header[p] <= tx_wr_data[p];
          record_lane[p]   <= tx_wr_valid[p][1];
          record_open[p]   <= 1'b1;
          record_words[p].delete();
        end else begin
          record_words[p].push_back(int'(tx_wr_data[p]));
          if (tx_wr_last[p]) begin
            record_open[p] <= 1'b0;
            check_record(p, record_header[p]);
            if (fct_auto[p]) begin
              fct_request[p]       <= 1'b1;
              fct_request_value[p] <= 8'(record_header[p][7:0] + 8'd1);
            end
          end
        end
      end
      if (!rst_n) begin
        record_open[p] <= 1'b0;
      end
    end

    // Answer with FCT on the lane of the record, as the far reseq would
    // The far end has released every frame up to the record, so its reorder buffer is empty.
    always @(negedge clk) begin
      set_fct(p, 0, 1'b0, 9'd0);
      set_fct(p, 1, 1'b0, 9'd0);
      if (fct_inject_at[p] == cycle_count) begin
        set_fct(p, 1, 1'b1, fct_inject_value[p]);
        fct_pending_cycle[p].push_back(cycle_count);
        fct_pending_value[p].push_back(int'(fct_inject_value[p]));
        fct_inject_at[p] = -1;
      end else if (fct_request[p]) begin
        set_fct(p, int'(record_lane[p]), 1'b1, {1'b1, fct_request_value[p]});
        fct_pending_cycle[p].push_back(cycle_count);
        fct_pending_value[p].push_back(int'({1'b1, fct_request_value[p]}));
      end
    end

    // Count port events
    always @(posedge clk) begin
      if (rst_n) begin
        drops[p]          += int'(ev_drop[p]);
        skips[p]          += int'(ev_skip[p]);
        route_discards[p] += int'(ev_route_discard[p]);
        fct_ignored[p]    += int'(ev_fct_ignored[p]);
        link_resets[p]    += int'(ev_link_reset[p]);
      end
    end
  end

  function automatic int lane_words(input int p, input int l, input int sequence_number);
    int first;
    int words;

    first = fct_sent[p];
    words = 0;
    for (int s = first; wrap(s) != wrap(sequence_number + 1); s++) begin
      if (out_lane_of[p][wrap(s)] == l) begin
        words += out_length_of[p][wrap(s)] + 1;
      end
    end
    return words;
  endfunction

  // Check window and credit when dist starts a frame
  function automatic void check_header(input int p, input logic [31:0] header, input logic lane);
    int sequence_number;
    int words;

    sequence_number = int'(header[7:0]);
    headers[p]++;
    last_header[p] = sequence_number;
    next_header[p] = wrap(sequence_number + 1);
    out_lane_of[p][sequence_number]   = int'(lane);
    if (int'(lane) == previous_lane[p]) begin
      repeated_lane[p]++;
    end
    previous_lane[p] = int'(lane);
    out_length_of[p][sequence_number] = int'(header[22:16]);
    if (wrap(sequence_number - fct_sent[p]) >= WINDOW) begin
      $display("port %0d: frame %0d sent outside the window from %0d", p, sequence_number, fct_sent[p]);
      errors++;
    end
    for (int l = 0; l < 2; l++) begin
      words = lane_words(p, l, sequence_number);
      if (words > max_outstanding[p][l]) begin
        max_outstanding[p][l] = words;
      end
      if (words > 256) begin
        $display("port %0d lane %0d: %0d words outstanding", p, l, words);
        errors++;
      end
    end
  endfunction

  function automatic void check_record(input int p, input logic [31:0] header);
    int     vc;
    int     length;
    frame_t frame;

    vc     = int'(header[9:8]);
    length = int'(header[22:16]);
    if (int'(header[7:0]) != out_next_sequence[p]) begin
      $display("port %0d: link sequence %0d, expected %0d", p, header[7:0], out_next_sequence[p]);
      errors++;
    end
    out_next_sequence[p] = wrap(out_next_sequence[p] + 1);
    if (expected[p][vc].size() == 0) begin
      $display("port %0d VC %0d: unexpected frame of %0d words", p, vc, length);
      errors++;
      return;
    end
    frame = expected[p][vc].pop_front();
    if (frame.length != length || record_words[p].size() != length) begin
      $display("port %0d VC %0d: length %0d (%0d words), expected %0d", p, vc, length, record_words[p].size(),
               frame.length);
      errors++;
      return;
    end
    for (int i = 0; i < length; i++) begin
      if (record_words[p][i] != int'(payload_word(frame.tag, i))) begin
        $display("port %0d VC %0d: word %0d of tag %0d is %h", p, vc, i, frame.tag, record_words[p][i]);
        errors++;
        return;
      end
    end
    delivered[p]++;
    last_delivery[p] = cycle_count;
  endfunction

  // Reset the ports and the bench state
  task automatic restart(input bit far_running = 1'b1);
    test_start = cycle_count;
    rst_n = 1'b0;
    for (int p = 0; p < 2; p++) begin
      for (int v = 0; v < 4; v++) begin
        expected[p][v].delete();
      end
      delivered[p]         = 0;
      out_next_sequence[p] = 0;
      fct_sent[p]          = 0;
      fct_auto[p]          = 1'b1;
      fct_inject_at[p]     = -1;
      drops[p]             = 0;
      repeated_lane[p]     = 0;
      previous_lane[p]     = 1;
      skips[p]             = 0;
      route_discards[p]    = 0;
      fct_ignored[p]       = 0;
      link_resets[p]       = 0;
      last_delivery[p]     = 0;
      max_outstanding[p]   = '{0, 0};
      next_header[p]       = 0;
      headers[p]           = 0;
      last_header[p]       = -1;
      rewinds[p]           = 0;
      fct_pending_cycle[p].delete();
      fct_pending_value[p].delete();
      for (int s = 0; s < 256; s++) begin
        out_lane_of[p][s]   = -1;
        in_lane_of[p][s]    = -1;
        in_length_of[p][s]  = 0;
        out_length_of[p][s] = 0;
      end
      for (int l = 0; l < 2; l++) begin
        set_rx(p, l, 1'b0, 2'd0, 32'd0);
        set_lane(p, l, 1'b1, 1'b1);
        set_link_reset_req(p, l, 1'b0);
        set_far_run_seen(p, l, 1'b0);
        set_rearm_seen(p, l, 1'b0);
        set_hold_acks(p, l, 1'b0);
      end
    end
    route        = 32'hBA98FEDC;
    skip_timeout = 8'h40;
    errors         = 0;
    feed_alternate = 1'b0;
    feed_fixed_gap = -1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Clear both link-reset flags as a far end in RUN would
    if (far_running) begin
      pulse_far_run_seen(0, 0);
      pulse_far_run_seen(1, 1);
    end
  endtask

  task automatic wait_delivered(input int limit);
    int cycles;

    cycles = 0;
    while (pending_frames() != 0 && cycles < limit) begin
      @(negedge clk);
      cycles++;
    end
    if (pending_frames() != 0) begin
      $display("  %0d frames not delivered after %0d cycles", pending_frames(), limit);
      errors++;
    end
    repeat (20) @(negedge clk);
  endtask

  // Trace the decisions of port A's resequencer with +trace
  bit trace;

  always @(posedge clk) begin
    if (trace && u_port_a.u_reseq.check_valid && u_port_a.u_reseq.check_kind != 2'd1) begin
      $display("%0d trace: lane %0d kind %0d seq %0d window %0d index %0d accept %0d commit %0d rollback %0d R %0d",
               cycle_count, u_port_a.u_reseq.check_lane, u_port_a.u_reseq.check_kind,
               u_port_a.u_reseq.check_sequence, u_port_a.u_reseq.check_in_window, u_port_a.u_reseq.check_index,
               u_port_a.u_reseq.accept_header, u_port_a.u_reseq.commit_frame, u_port_a.u_reseq.roll_back,
               release_point[0]);
    end
    if (trace && head_valid[0] && head_accept[0]) begin
      $display("%0d trace: release lane %0d vc %0d length %0d header %h R %0d", cycle_count,
               u_port_a.u_reseq.head_lane, head_vc[0], head_length[0], u_port_a.u_reseq.rob_data, release_point[0]);
    end
  end

  int    passed;
  string only;
  int    failed;

  // Stop a test that waits for ever, and give the summary that the run script reads
  localparam int TEST_LIMIT = 400000;

  always @(posedge clk) begin
    if (cycle_count - test_start > TEST_LIMIT) begin
      $display("port_tb W=%0d: FAIL, test still running %0d cycles after its last restart", WINDOW, TEST_LIMIT);
      $display("%0d passed, %0d failed", passed, failed + 1);
      $finish;
    end
  end

  task automatic finish(input string name, input bit condition);
    if (errors == 0 && condition) begin
      passed++;
      $display("port_tb W=%0d %s: PASS", WINDOW, name);
    end else begin
      failed++;
      $display("port_tb W=%0d %s: FAIL (%0d errors)", WINDOW, name, errors);
    end
  endtask

  // In-order release across two lanes
  task automatic test_in_order();
    restart();
    feed(0, 0, 40, 1, 64, 3, 4);
    wait_delivered(20000);
    finish("in_order", delivered[1] == 40 && drops[0] == 0 && skips[0] == 0 && repeated_lane[1] == 0);
  endtask

  // Frames on lane 1 wait while lane 0 is late
  task automatic test_early_wait();
    int tag;
    int early;

    restart();
    tag = next_tag;
    next_tag += 10;
    for (int s = 0; s < 10; s++) begin
      expect_frame(0, s % 4, tag + s, s + 3);
    end
    skip_timeout = 8'd64;
    for (int s = 1; s < 10; s += 2) begin
      send_frame(0, 1, s, s % 4, s + 3, tag + s, 1'b1, 2);
    end
    repeat (500) @(negedge clk);
    early = delivered[1];
    fork
      for (int s = 0; s < 10; s += 2) begin
        send_frame(0, 0, s, s % 4, s + 3, tag + s, 1'b1, 2);
      end
    join
    wait_delivered(5000);
    finish("early_wait", early == 0 && delivered[1] == 10 && drops[0] == 0 && skips[0] == 0);
  endtask

  // A missing frame is skipped after the timeout and dropped when it arrives late
  task automatic test_skip_late();
    int tag;
    int earlier;

    restart();
    skip_timeout = 8'd1;
    tag = next_tag;
    next_tag += 4;
    expect_frame(0, 0, tag + 1, 5);
    expect_frame(0, 0, tag + 2, 6);
    send_frame(0, 1, 1, 0, 5, tag + 1, 1'b1, 2);
    send_frame(0, 1, 2, 0, 6, tag + 2, 1'b1, 2);
    repeat (150) @(negedge clk);
    earlier = delivered[1];
    repeat (300) @(negedge clk);
    send_frame(0, 0, 0, 0, 7, tag, 1'b1, 2);
    expect_frame(0, 0, tag + 3, 8);
    send_frame(0, 0, 3, 0, 8, tag + 3, 1'b1, 2);
    wait_delivered(2000);
    finish("skip_late", earlier == 0 && skips[0] == 1 && drops[0] == 1 && delivered[1] == 3
                        && release_point[0] == 8'd4);
  endtask

  // A second copy of a frame still in the window is never stored
  task automatic test_duplicate();
    int tag;

    restart();
    tag = next_tag;
    next_tag += 8;
    for (int s = 0; s < 6; s++) begin
      expect_frame(0, 1, tag + s, 4 + s);
    end

    // Replay frames 1 and 2 on lane 0 after a lane restart while frame 0 is missing
    send_frame(0, 0, 1, 1, 5, tag + 1, 1'b1, 1);
    send_frame(0, 0, 2, 1, 6, tag + 2, 1'b1, 1);
    send_frame(0, 0, 1, 1, 5, tag + 1, 1'b1, 1);
    send_frame(0, 0, 2, 1, 6, tag + 2, 1'b1, 1);

    // Offer frame 3 on lane 1 while lane 0 is still writing it
    send_header(0, 0, 3, 1, 1);
    send_payload(0, 0, tag + 3, 0, 3, 1);
    send_frame(0, 1, 0, 1, 4, tag, 1'b1, 1);
    send_frame(0, 1, 3, 1, 7, tag + 3, 1'b1, 1);
    send_payload(0, 0, tag + 3, 3, 4, 1);
    send_end(0, 0, 7, 1'b1, 1);

    // Roll back a bad frame, then take its good copy
    send_frame(0, 1, 4, 1, 8, tag + 4, 1'b0, 1);
    send_frame(0, 1, 4, 1, 8, tag + 4, 1'b1, 1);

    // Close a frame that its lane left open, then take it again from the start
    send_header(0, 0, 5, 1, 1);
    send_payload(0, 0, tag + 5, 0, 2, 1);
    send_frame(0, 0, 5, 1, 9, tag + 5, 1'b1, 1);
    wait_delivered(4000);

    // Resend a frame already released
    send_frame(0, 1, 3, 1, 7, tag + 3, 1'b1, 1);
    repeat (100) @(negedge clk);
    finish("duplicate", delivered[1] == 6 && drops[0] == 4 && skips[0] == 0 && release_point[0] == 8'd6);
  endtask

  // Lose the frames held by the given lanes of port p, as a hold-limit discard does
  task automatic lose_held(input int p, input bit [1:0] lanes);
    for (int l = 0; l < 2; l++) begin
      if (lanes[l]) begin
        set_lane(p, l, 1'b0, 1'b0);
      end
    end
    repeat (100) @(negedge clk);
    for (int l = 0; l < 2; l++) begin
      if (lanes[l]) begin
        discard_held(p, l);
        set_hold_acks(p, l, 1'b0);
        set_lane(p, l, 1'b1, 1'b1);
      end
    end
  endtask

  // Wait until port p has been quiet for the given number of cycles
  task automatic wait_quiet(input int p, input int cycles);
    while (cycle_count - 1 - last_live[p] < cycles) begin
      @(negedge clk);
    end
  endtask

  // Wait for the next record header of port p and give its link number, or -1
  task automatic wait_header(input int p, input int count, input int limit, output int sequence_number);
    int cycles;

    cycles = 0;
    while (headers[p] <= count && cycles < limit) begin
      @(negedge clk);
      cycles++;
    end
    sequence_number = headers[p] > count ? last_header[p] : -1;
  endtask

  // Frames of 63 words and their headers fill each lane to exactly 256 words, and a lane restart
  // opens no more
  task automatic test_credit();
    int stalled_at;
    int held_before[2];

    restart();
    fct_auto[1] = 1'b0;
    fork
      feed(0, 0, 30, 63, 63, 3, 2);
      begin
        repeat (6000) @(negedge clk);
        stalled_at = out_next_sequence[1];
        held_before = max_outstanding[1];

        // Restart lane 0 while its frames are charged
        set_lane(1, 0, 1'b0, 1'b0);
        repeat (300) @(negedge clk);
        set_lane(1, 0, 1'b1, 1'b1);
        repeat (1000) @(negedge clk);
        if (out_next_sequence[1] != stalled_at) begin
          $display("  dist sent %0d frames after the restart", out_next_sequence[1] - stalled_at);
          errors++;
        end

        // Release everything
        fct_auto[1] = 1'b1;
        inject_fct(1, stalled_at, 1'b0);
      end
    join
    wait_delivered(40000);
    $display("  most words outstanding: lane 0 %0d, lane 1 %0d, stall after %0d frames", max_outstanding[1][0],
             max_outstanding[1][1], stalled_at);
    finish("credit", delivered[1] == 30 && stalled_at == 8 && held_before[0] == 256 && held_before[1] == 256
                     && rewinds[1] == 0);
  endtask

  // Every frame in [R_far, N) is lost on both lanes: an empty FCT after the quiet time rewinds to its
  // R, the next frame carries that number, and each lane takes 256 words again
  task automatic test_rewind();
    int stalled_at;
    int lost;
    int far_after;
    int first_after;
    int sent_after;

    restart();
    fct_auto[1] = 1'b0;
    set_hold_acks(1, 0, 1'b1);
    set_hold_acks(1, 1, 1'b1);
    fork
      feed(0, 0, 20, 63, 63, 3, 2);
      begin
        repeat (6000) @(negedge clk);
        stalled_at = out_next_sequence[1];

        // Discard both lanes' frames, then let the far end report R = 0 and an empty buffer
        lose_held(1, 2'b11);
        lost = discarded(1);
        wait_quiet(1, 1000);
        inject_fct(1, 0, 1'b1);
        repeat (2) @(negedge clk);
        far_after = int'(u_port_b.u_dist.far_release);
        wait_header(1, headers[1], 2000, first_after);
        repeat (6000) @(negedge clk);
        sent_after = headers[1] - stalled_at;

        // Release everything
        fct_auto[1] = 1'b1;
        inject_fct(1, sent_after, 1'b0);
      end
    join
    wait_delivered(40000);
    $display("  %0d frames lost, rewind to R_far %0d, first frame after it %0d, %0d frames sent before the next stall",
             lost, far_after, first_after, sent_after);
    finish("rewind", stalled_at == 8 && lost == 8 && far_after == 0 && first_after == 0 && sent_after == 8
                     && rewinds[1] == 1 && fct_ignored[1] == 0 && delivered[1] == 20
                     && max_outstanding[1][0] == 256 && max_outstanding[1][1] == 256);
  endtask

  // A frame held in a replay buffer blocks the rewind, and the empty FCT then follows the rules on
  // R_far and N; once the buffer is acknowledged and the port has been quiet, the same FCT rewinds
  task automatic test_rewind_held();
    int stalled_at;
    int blocked;
    int ignored_ahead;
    int far_ahead;
    int first_taken;
    int sent_taken;
    int first_rewind;
    int sent_rewind;

    restart();
    fct_auto[1] = 1'b0;
    set_hold_acks(1, 0, 1'b1);
    set_hold_acks(1, 1, 1'b1);
    fork
      feed(0, 0, 20, 63, 63, 3, 2);
      begin
        repeat (6000) @(negedge clk);
        stalled_at = out_next_sequence[1];

        // Lose lane 0's frames while lane 1 still holds its own
        lose_held(1, 2'b01);
        repeat (3000) @(negedge clk);
        inject_fct(1, 0, 1'b1);
        repeat (1000) @(negedge clk);
        blocked = headers[1] - stalled_at;

        // A value ahead of N is counted, and one inside [R_far, N] is taken
        inject_fct(1, 20, 1'b1);
        repeat (4) @(negedge clk);
        ignored_ahead = fct_ignored[1];
        far_ahead     = int'(u_port_b.u_dist.far_release);
        inject_fct(1, 2, 1'b1);
        wait_header(1, headers[1], 2000, first_taken);
        repeat (2000) @(negedge clk);
        sent_taken = headers[1] - stalled_at;

        // Acknowledge lane 1, wait for the quiet time and send the same value again
        set_hold_acks(1, 1, 1'b0);
        wait_quiet(1, 1000);
        inject_fct(1, 2, 1'b1);
        wait_header(1, headers[1], 2000, first_rewind);
        repeat (6000) @(negedge clk);
        sent_rewind = headers[1] - stalled_at - sent_taken;

        // Release everything
        fct_auto[1] = 1'b1;
        inject_fct(1, wrap(2 + sent_rewind), 1'b0);
      end
    join
    wait_delivered(40000);
    $display("  %0d frames after the blocked FCT, %0d ignored ahead, R_far %0d, then frames from %0d (%0d), after the rewind from %0d (%0d)",
             blocked, ignored_ahead, far_ahead, first_taken, sent_taken, first_rewind, sent_rewind);
    finish("rewind_held", stalled_at == 8 && blocked == 0 && ignored_ahead == 1 && far_ahead == 0 && first_taken == 8
                          && sent_taken == 2 && first_rewind == 2 && sent_rewind == 8 && rewinds[1] == 1
                          && fct_ignored[1] == 1 && delivered[1] == 20);
  endtask

  // An empty FCT rewinds only when dist takes it in the 512th quiet cycle or later, and one taken
  // sooner follows the rules on R_far and N
  // The offset counts quiet cycles up to and including the cycle in which dist takes the FCT, which
  // is the cycle after the lane presents it.
  task automatic test_rewind_quiet();
    int    offsets [7] = '{300, 509, 510, 511, 512, 513, 600};
    int    missed;
    int    ignored_early;
    bit    rewound;
    string rewound_list;
    string held_list;

    missed        = 0;
    ignored_early = -1;
    rewound_list  = "";
    held_list     = "";
    foreach (offsets[i]) begin
      restart();
      fct_auto[1] = 1'b0;
      set_hold_acks(1, 0, 1'b1);
      set_hold_acks(1, 1, 1'b1);
      fork
        feed(0, 0, WINDOW + 4, 1, 1, 3, 1);
        begin
          repeat (4000) @(negedge clk);
          lose_held(1, 2'b11);
          wait_quiet(1, 100);
          inject_fct_at(1, 0, 1'b1, last_live[1] + offsets[i] - 1);
          if (offsets[i] < 400) begin
            inject_fct(1, WINDOW + 10, 1'b1);
            repeat (4) @(negedge clk);
            ignored_early = fct_ignored[1];
          end
          repeat (300) @(negedge clk);
          rewound = headers[1] > WINDOW;
          if (rewound) begin
            rewound_list = {rewound_list, $sformatf(" %0d", offsets[i])};
          end else begin
            held_list = {held_list, $sformatf(" %0d", offsets[i])};
          end

          // Let the late FCT rewind where the first did not
          fct_auto[1] = 1'b1;
          if (!rewound) begin
            wait_quiet(1, 600);
            inject_fct(1, 0, 1'b1);
          end
        end
      join
      wait_delivered(20000);
      if (errors != 0 || rewound != (offsets[i] >= QUIET_CYCLES) || rewinds[1] != 1 || delivered[1] != WINDOW + 4) begin
        $display("  offset %0d: rewound %0d, %0d rewinds, %0d delivered, %0d errors", offsets[i], rewound, rewinds[1],
                 delivered[1], errors);
        missed++;
      end
    end
    errors = 0;
    $display("  rewound at offsets%s, held at%s, ahead value %0d counted", rewound_list, held_list, ignored_early);
    finish("rewind_quiet", missed == 0 && ignored_early == 1);
  endtask

  // A far end whose router waits sends FCTs with empty = 0, and dist waits for R_far to move for
  // 100000 cycles, across a lane restart and the wrap of the link numbers, with no lane beyond 256 words
  task automatic test_rewind_wait();
    int held;

    restart();
    set_lane(1, 1, 1'b1, 1'b0);
    feed(0, 0, 252, 1, 1, 3, 2);
    wait_delivered(40000);
    repeat (20) @(negedge clk);

    // Links 252 to 254 of one word and 255 to 1 of 63 take 198 words, and link 2 waits
    fct_auto[1] = 1'b0;
    fork
      begin
        feed(0, 252, 3, 1, 1, 3, 2);
        feed(0, 255, 4, 63, 63, 3, 2);
      end
      begin
        // Repeat R_far at about the refresh interval of a far lane
        for (int i = 0; i < 42; i++) begin
          repeat (2400) @(negedge clk);
          inject_fct(1, 252, 1'b0);
          if (i == 10) begin
            set_lane(1, 0, 1'b0, 1'b0);
            repeat (300) @(negedge clk);
            set_lane(1, 0, 1'b1, 1'b1);
          end
          if (i == 20) begin
            inject_fct(1, 40, 1'b0);
          end
        end
      end
    join
    held = headers[1] - 252;

    // Release everything
    fct_auto[1] = 1'b1;
    inject_fct(1, wrap(252 + held), 1'b0);
    wait_delivered(20000);
    $display("  %0d frames after link 251 before the release, most words outstanding %0d, %0d rewinds, %0d ignored",
             held, max_outstanding[1][0], rewinds[1], fct_ignored[1]);
    finish("rewind_wait", held == 6 && delivered[1] == 259 && rewinds[1] == 0 && fct_ignored[1] == 1
                          && max_outstanding[1][0] == 198);
  endtask

  // A rewind takes its R wherever it lies, ahead of N after lost frames or behind R_far after a chip
  // reset of the far end that was not taken as a link reset, and counts nothing
  task automatic test_rewind_jump();
    int lost;
    int ignored_before;
    int far_ahead;
    int first_ahead;
    int far_behind;
    int first_behind;
    int count;

    restart();
    feed(0, 0, 10, 1, 4, 3, 2);
    wait_delivered(20000);
    wait_quiet(1, 100);

    // Lose four frames in flight
    fct_auto[1] = 1'b0;
    set_hold_acks(1, 0, 1'b1);
    set_hold_acks(1, 1, 1'b1);
    feed(0, 10, 4, 1, 4, 3, 2);
    wait_delivered(20000);
    lose_held(1, 2'b11);
    lost = discarded(1);
    wait_quiet(1, 1000);

    // R ahead of N: counted with empty = 0, taken by a rewind with empty = 1
    inject_fct(1, 60, 1'b0);
    repeat (4) @(negedge clk);
    ignored_before = fct_ignored[1];
    inject_fct(1, 60, 1'b1);
    repeat (2) @(negedge clk);
    far_ahead   = int'(u_port_b.u_dist.far_release);
    fct_auto[1] = 1'b1;
    count       = headers[1];
    fork
      feed(0, 14, 4, 1, 4, 3, 2);
      wait_header(1, count, 5000, first_ahead);
    join
    wait_delivered(20000);

    // R = 0 from a far end that restarted without a link reset
    wait_quiet(1, 1000);
    inject_fct(1, 0, 1'b1);
    repeat (2) @(negedge clk);
    far_behind = int'(u_port_b.u_dist.far_release);
    count      = headers[1];
    fork
      feed(0, 18, 4, 1, 4, 3, 2);
      wait_header(1, count, 5000, first_behind);
    join
    wait_delivered(20000);
    $display("  %0d frames lost, ahead: R_far %0d, first frame %0d; behind: R_far %0d, first frame %0d; %0d ignored",
             lost, far_ahead, first_ahead, far_behind, first_behind, fct_ignored[1]);
    finish("rewind_jump", lost == 4 && ignored_before == 1 && far_ahead == 60 && first_ahead == 60 && far_behind == 0
                          && first_behind == 0 && rewinds[1] == 2 && fct_ignored[1] == 1 && delivered[1] == 22);
  endtask

  // Compare the FCT value that port p gives both lanes
  task automatic check_release(input int p, input logic [8:0] expected_value, input string what, inout int wrong);
    for (int l = 0; l < 2; l++) begin
      if (lane_release(p, l) !== expected_value) begin
        $display("  %s: lane %0d gets %h, expected %h", what, l, lane_release(p, l), expected_value);
        wrong++;
      end
    end
  endtask

  // The lanes get the empty bit of the reorder buffer with R, and {1, 0} in a link-reset request cycle
  task automatic test_empty_bit();
    int tag;
    int wrong;

    restart();
    tag = next_tag;
    next_tag += 5;
    wrong = 0;
    check_release(0, 9'h100, "idle", wrong);

    // Open frame 0, then release it
    expect_frame(0, 0, tag, 4);
    send_header(0, 0, 0, 0, 1);
    send_payload(0, 0, tag, 0, 2, 1);
    repeat (4) @(negedge clk);
    check_release(0, 9'h000, "frame 0 open", wrong);
    send_payload(0, 0, tag, 2, 2, 1);
    send_end(0, 0, 4, 1'b1, 1);
    repeat (60) @(negedge clk);
    check_release(0, 9'h101, "frame 0 released", wrong);

    // Commit frame 2 while frame 1 is missing
    expect_frame(0, 0, tag + 1, 3);
    expect_frame(0, 0, tag + 2, 5);
    send_frame(0, 1, 2, 0, 5, tag + 2, 1'b1, 1);
    repeat (60) @(negedge clk);
    check_release(0, 9'h001, "frame 2 committed behind frame 1", wrong);
    send_frame(0, 0, 1, 0, 3, tag + 1, 1'b1, 1);
    repeat (100) @(negedge clk);
    check_release(0, 9'h103, "frames 1 and 2 released", wrong);

    // Roll back a bad frame
    send_header(0, 1, 3, 0, 1);
    send_payload(0, 1, tag + 3, 0, 2, 1);
    repeat (4) @(negedge clk);
    check_release(0, 9'h003, "frame 3 open", wrong);
    send_end(0, 1, 2, 1'b0, 1);
    repeat (4) @(negedge clk);
    check_release(0, 9'h103, "frame 3 rolled back", wrong);

    // Ask for a link reset while frame 4 waits behind frame 3
    send_frame(0, 1, 4, 0, 2, tag + 4, 1'b1, 1);
    repeat (60) @(negedge clk);
    check_release(0, 9'h003, "frame 4 committed behind frame 3", wrong);
    @(negedge clk);
    set_link_reset_req(0, 0, 1'b1);
    #1;
    check_release(0, 9'h100, "link-reset request cycle", wrong);
    @(negedge clk);
    set_link_reset_req(0, 0, 1'b0);
    repeat (10) @(negedge clk);
    check_release(0, 9'h100, "after the link reset", wrong);
    forget_link(0);
    wait_delivered(2000);
    finish("empty_bit", wrong == 0 && delivered[1] == 3 && link_resets[0] == 1);
  endtask

  // Short frames without FCT stop at the window, not at the credit
  task automatic test_window_limit();
    int stalled_at;

    restart();
    fct_auto[1] = 1'b0;
    fork
      feed(0, 0, 2 * WINDOW + 8, 1, 2, 3, 2);
      begin
        repeat (8000) @(negedge clk);
        stalled_at = out_next_sequence[1];
        fct_auto[1] = 1'b1;
        inject_fct(1, stalled_at, 1'b0);
      end
    join
    wait_delivered(20000);
    $display("  stall after %0d frames", stalled_at);
    finish("window_limit", stalled_at == WINDOW && delivered[1] == 2 * WINDOW + 8);
  endtask

  // Link numbers wrap from 255 to 0 with out-of-order lanes, and the window edge holds
  task automatic test_wrap();
    int tag;
    int earlier;

    restart();
    feed(0, 0, 250, 1, 4, 3, 6);
    wait_delivered(60000);
    earlier = drops[0];

    // Accept the last number in the window, drop the first outside it
    tag = next_tag;
    next_tag += WINDOW + 1;
    for (int s = 0; s < WINDOW; s++) begin
      expect_frame(0, 2, tag + s, 2);
    end
    send_frame(0, 1, wrap(250 + WINDOW - 1), 2, 2, tag + WINDOW - 1, 1'b1, 1);
    send_frame(0, 1, wrap(250 + WINDOW), 2, 2, tag + WINDOW, 1'b1, 1);
    for (int s = 0; s < WINDOW - 1; s++) begin
      send_frame(0, 0, wrap(250 + s), 2, 2, tag + s, 1'b1, 0);
    end
    wait_delivered(20000);
    feed(0, wrap(250 + WINDOW), 60, 1, 6, 3, 3);
    wait_delivered(20000);
    finish("wrap", earlier == 0 && drops[0] == 1 && skips[0] == 0 && delivered[1] == 310 + WINDOW
                   && release_point[0] == 8'(250 + WINDOW + 60));
  endtask

  // A disabled route discards frames and keeps order for the rest
  task automatic test_route_discard();
    restart();
    route[4 * 1 +: 4] = 4'b0000;
    feed(0, 0, 40, 1, 20, 3, 3);
    wait_delivered(20000);
    finish("route_discard", route_discards[0] > 0 && delivered[1] + route_discards[0] == 40);
  endtask

  // A full output VC holds back its input port and nothing else
  task automatic test_full_vc();
    int blocked;
    int other;

    restart();
    set_lane(1, 0, 1'b1, 1'b0);
    set_lane(1, 1, 1'b1, 1'b0);
    fork
      feed(0, 0, 8, 40, 40, 0, 2);
      begin
        feed(1, 0, 20, 1, 30, 3, 2);
        repeat (3000) @(negedge clk);
        blocked = delivered[1];
        other   = delivered[0];
        if (!head_valid[0] || release_point[0] > 8'd3) begin
          $display("  port A is not held: release point %0d", release_point[0]);
          errors++;
        end
        set_lane(1, 0, 1'b1, 1'b1);
        set_lane(1, 1, 1'b1, 1'b1);
      end
    join
    wait_delivered(20000);
    finish("full_vc", blocked == 0 && other == 20 && delivered[1] == 8);
  endtask

  // Link reset restarts both directions, and a stale FCT is ignored
  task automatic test_link_reset();
    int tag;

    restart();
    feed(0, 0, 20, 1, 10, 3, 2);
    feed(1, 0, 20, 1, 10, 3, 2);
    wait_delivered(20000);

    // Leave frames waiting in the window, then reset the link of port A
    tag = next_tag;
    next_tag += 2;
    send_frame(0, 1, 22, 0, 3, tag, 1'b1, 1);
    @(negedge clk);
    set_link_reset_req(0, 0, 1'b1);
    @(negedge clk);
    set_link_reset_req(0, 0, 1'b0);
    repeat (10) @(negedge clk);
    if (release_point[0] != 8'd0 || u_port_a.u_dist.next_sequence != 8'd0) begin
      $display("  link reset left release point %0d and next sequence %0d", release_point[0],
               u_port_a.u_dist.next_sequence);
      errors++;
    end
    out_next_sequence[0] = 0;
    fct_sent[0]          = 0;
    for (int s = 0; s < 256; s++) begin
      in_lane_of[0][s]  = -1;
      out_lane_of[0][s] = -1;
    end

    // Send FCT ahead of anything dist has sent
    inject_fct(0, 5, 1'b0);
    fork
      feed(0, 0, 20, 1, 10, 3, 2);
      feed(1, 20, 20, 1, 10, 3, 2);
    join
    wait_delivered(20000);
    finish("link_reset", link_resets[0] == 1 && fct_ignored[0] == 1 && delivered[0] == 40 && delivered[1] == 40
                         && u_port_a.u_lane0.link_reset_count == 1);
  endtask

  // A frame that meets the skip of its own number is either released or dropped, and leaves no stale slot
  task automatic test_skip_race();
    int tag;
    int missed;
    int late;

    missed = 0;
    late   = 0;
    for (int k = 0; k < 16; k++) begin
      restart();
      skip_timeout = 8'd1;
      tag = next_tag;
      next_tag += 2;
      expect_frame(0, 0, tag + 1, 2);
      send_frame(0, 1, 1, 0, 2, tag + 1, 1'b1, 0);
      while (u_port_a.u_reseq.skip_count != 16'(256 - k)) begin
        @(negedge clk);
      end
      send_frame(0, 0, 0, 3, 2, tag, 1'b1, 0);
      repeat (20) @(negedge clk);
      if (skips[0] == 0) begin
        expect_frame(0, 3, tag, 2);
      end else begin
        late++;
      end
      feed(0, 2, 2 * WINDOW, 1, 3, 1, 1);
      wait_delivered(20000);
      if (errors != 0 || drops[0] != skips[0] || delivered[1] != 2 * WINDOW + 2 - skips[0]) begin
        $display("  frame %0d cycles ahead of the skip: %0d drops, %0d skips, %0d delivered", k, drops[0],
                 skips[0], delivered[1]);
        missed++;
      end
    end
    errors = 0;
    $display("  %0d of 16 frames came too late", late);
    finish("skip_race", missed == 0 && late > 0 && late < 16);
  endtask

  // A link reset requested while dist writes a frame waits for the end of the record
  task automatic test_link_reset_busy();
    int cut;

    restart();
    fork
      feed(0, 0, 6, 64, 64, 3, 2);
      begin
        while (!(u_port_b.dist_busy && u_port_b.u_dist.send_state == 2'd3)) begin
          @(negedge clk);
        end
        set_link_reset_req(1, 0, 1'b1);
        @(negedge clk);
        set_link_reset_req(1, 0, 1'b0);
        while (!ev_link_reset[1]) begin
          @(negedge clk);
        end
        repeat (4) @(negedge clk);
        out_next_sequence[1] = 0;
        fct_sent[1]          = 0;
        for (int s = 0; s < 256; s++) begin
          out_lane_of[1][s] = -1;
        end
      end
    join
    wait_delivered(20000);
    cut = u_port_b.u_lane0.cut_records + u_port_b.u_lane1.cut_records;
    finish("link_reset_busy", cut == 0 && link_resets[1] == 1 && delivered[1] == 6
                              && u_port_b.u_lane0.link_reset_count == 1);
  endtask

  // Forget what port p has sent and received, after its link reset
  task automatic forget_link(input int p);
    out_next_sequence[p] = 0;
    fct_sent[p]          = 0;
    next_header[p]       = 0;
    for (int s = 0; s < 256; s++) begin
      in_lane_of[p][s]  = -1;
      out_lane_of[p][s] = -1;
    end
  endtask

  // No frame leaves a port until the far end is seen running
  task automatic test_link_flag();
    int held;

    restart(1'b0);
    pulse_link_reset_req(1, 1);
    feed(1, 0, 6, 1, 10, 3, 2);
    pulse_rearm_seen(0, 0);
    repeat (2000) @(negedge clk);
    held = out_next_sequence[0];
    if (!u_port_a.link_reset_flag || held != 0) begin
      $display("  flag %0d with %0d frames sent before the far end ran", u_port_a.link_reset_flag, held);
      errors++;
    end
    pulse_far_run_seen(0, 1);
    wait_delivered(10000);
    finish("link_flag", held == 0 && delivered[0] == 6 && !u_port_a.link_reset_flag && u_port_b.link_reset_flag
                        && link_resets[1] == 1);
  endtask

  // One link reset per request, re-armed only by an INIT without link reset or a frame
  task automatic test_link_arm();
    int forced_before [2];
    int forced [2];

    restart();
    forced_before[0] = u_port_a.u_lane0.force_start_count;
    forced_before[1] = u_port_a.u_lane1.force_start_count;
    feed(0, 0, 10, 1, 10, 3, 2);
    feed(1, 0, 10, 1, 10, 3, 2);
    wait_delivered(20000);

    // Reset once and send the running lane 1 back to START
    pulse_link_reset_req(0, 0);
    repeat (10) @(negedge clk);
    forget_link(0);
    forced[0] = u_port_a.u_lane0.force_start_count - forced_before[0];
    forced[1] = u_port_a.u_lane1.force_start_count - forced_before[1];
    if (link_resets[0] != 1 || forced[0] != 0 || forced[1] != 1) begin
      $display("  first request: %0d link resets, forced starts %0d/%0d", link_resets[0], forced[0], forced[1]);
      errors++;
    end

    // Ignore repeated requests, also after a far RUN word
    pulse_link_reset_req(0, 1);
    pulse_far_run_seen(0, 0);
    pulse_link_reset_req(0, 0);
    repeat (10) @(negedge clk);
    if (link_resets[0] != 1) begin
      $display("  %0d link resets while disarmed", link_resets[0]);
      errors++;
    end

    // Re-arm, then reset with lane 1 out of RUN
    pulse_rearm_seen(0, 1);
    set_lane(0, 1, 1'b0, 1'b0);
    pulse_link_reset_req(0, 0);
    repeat (10) @(negedge clk);
    set_lane(0, 1, 1'b1, 1'b1);
    forget_link(0);

    // Both lanes ask at once, so neither is forced
    pulse_rearm_seen(0, 0);
    @(negedge clk);
    set_link_reset_req(0, 0, 1'b1);
    set_link_reset_req(0, 1, 1'b1);
    @(negedge clk);
    set_link_reset_req(0, 0, 1'b0);
    set_link_reset_req(0, 1, 1'b0);
    repeat (10) @(negedge clk);
    forget_link(0);
    forced[0] = u_port_a.u_lane0.force_start_count - forced_before[0];
    forced[1] = u_port_a.u_lane1.force_start_count - forced_before[1];

    // Traffic both ways after the resets
    fork
      feed(0, 0, 20, 1, 10, 3, 2);
      feed(1, 10, 20, 1, 10, 3, 2);
    join
    wait_delivered(20000);
    finish("link_arm", link_resets[0] == 3 && forced[0] == 0 && forced[1] == 1 && delivered[0] == 30 && delivered[1] == 30
                       && drops[0] == 0);
  endtask

  // Only a lane in RUN when the requesting lane entered goes back to START, and the FCT value is the cleared one with the empty bit set
  // The requesting lane enters RUN in the cycle before its request, so lane 1 entering at offset -1 was in RUN
  // already, and offsets 0 to 2 enter with or after it.
  task automatic test_run_entry();
    int forced;
    int stale;
    int missed;
    int release_before;

    missed = 0;
    for (int offset = -1; offset <= 2; offset++) begin
      restart();
      feed(0, 0, 10, 1, 10, 3, 2);
      feed(1, 0, 10, 1, 10, 3, 2);
      wait_delivered(20000);
      release_before = int'(release_point[0]);
      forced = u_port_a.u_lane1.force_start_count;
      stale  = 0;

      // Take lane 1 out of RUN, then bring it back at the offset from the request cycle
      set_lane(0, 1, 1'b0, 1'b0);
      repeat (4) @(negedge clk);
      for (int cycle = -2; cycle <= 12; cycle++) begin
        set_link_reset_req(0, 0, cycle == 0);
        if (cycle == offset) begin
          set_lane(0, 1, 1'b1, 1'b1);
        end
        #1;
        if (cycle >= 0 && (lane_release(0, 0) != 9'h100 || lane_release(0, 1) != 9'h100)) begin
          stale++;
        end
        @(negedge clk);
      end
      forget_link(0);
      forced = u_port_a.u_lane1.force_start_count - forced;
      $display("  lane 1 at offset %0d: R %0d before, link resets %0d, forced starts %0d, stale FCT values %0d",
               offset, release_before, link_resets[0], forced, stale);

      // Traffic both ways after the reset
      fork
        feed(0, 0, 20, 1, 10, 3, 2);
        feed(1, 10, 20, 1, 10, 3, 2);
      join
      wait_delivered(20000);
      if (errors != 0 || release_before == 0 || stale != 0 || link_resets[0] != 1 || forced != (offset < 0 ? 1 : 0)
          || delivered[0] != 30 || delivered[1] != 30 || drops[0] != 0) begin
        missed++;
      end
    end
    finish("run_entry", missed == 0);
  endtask

  // A header hit on the line does not block the good frame with that number
  task automatic test_shared_number();
    int tag;

    restart();
    tag = next_tag;
    next_tag += 3;
    for (int s = 0; s < 3; s++) begin
      expect_frame(0, 2, tag + s, 3 + s);
    end

    // Frame 1 on lane 1 reads as number 0 and ends bad, racing the good frame 0 on lane 0
    send_header(0, 1, 0, 2, 1);
    send_payload(0, 1, tag + 1, 0, 2, 1);
    send_frame(0, 0, 0, 2, 3, tag, 1'b1, 1);
    send_payload(0, 1, tag + 1, 2, 2, 1);
    send_end(0, 1, 4, 1'b0, 1);

    // Frame 2 on lane 0 reads as number 1 while the good frame 1 arrives on lane 1
    send_header(0, 0, 1, 2, 1);
    send_payload(0, 0, tag + 2, 0, 3, 1);
    send_frame(0, 1, 1, 2, 4, tag + 1, 1'b1, 1);
    send_payload(0, 0, tag + 2, 3, 2, 1);
    send_end(0, 0, 5, 1'b0, 1);

    // Resend frame 2 after its NACK
    send_frame(0, 0, 2, 2, 5, tag + 2, 1'b1, 1);
    wait_delivered(4000);
    finish("shared_number", delivered[1] == 3 && drops[0] == 0 && skips[0] == 0 && release_point[0] == 8'd3);
  endtask

  // A frame cut off by its lane leaving RUN is rolled back, and stray words after it are ignored
  task automatic test_abandon();
    int tag;

    restart();
    tag = next_tag;
    next_tag += 3;
    for (int s = 0; s < 3; s++) begin
      expect_frame(0, 1, tag + s, 4 + s);
    end

    // Lane 0 loses frame 0 halfway, lane 1 delivers frame 1
    send_header(0, 0, 0, 1, 1);
    send_payload(0, 0, tag, 0, 2, 1);
    send_end(0, 0, 0, 1'b0, 1);
    send_frame(0, 1, 1, 1, 5, tag + 1, 1'b1, 1);

    // Words of no open frame, then the resent frame 0 and a new frame 2
    send_payload(0, 0, tag, 2, 2, 1);
    send_end(0, 0, 4, 1'b1, 1);
    send_frame(0, 0, 0, 1, 4, tag, 1'b1, 1);
    send_frame(0, 0, 2, 1, 6, tag + 2, 1'b1, 1);
    wait_delivered(4000);
    finish("abandon", delivered[1] == 3 && drops[0] == 0 && skips[0] == 0 && release_point[0] == 8'd3
                      && u_port_a.u_reseq.write_pointer[0] == u_port_a.u_reseq.read_pointer[0]);
  endtask

  // An overtaken FCT is dropped quietly, one ahead of the next link number is counted
  task automatic test_stale_fct();
    int held;
    int quiet;

    restart();
    feed(1, 0, 20, 1, 10, 3, 2);
    wait_delivered(20000);
    held = int'(u_port_a.u_dist.far_release);
    inject_fct(0, wrap(held - 3), 1'b0);
    repeat (4) @(negedge clk);
    quiet = fct_ignored[0];
    if (int'(u_port_a.u_dist.far_release) != held) begin
      $display("  release point %0d taken back to %0d", held, u_port_a.u_dist.far_release);
      errors++;
    end
    inject_fct(0, wrap(held + 1), 1'b0);
    repeat (4) @(negedge clk);
    finish("stale_fct", held == 20 && quiet == 0 && fct_ignored[0] == 1 && int'(u_port_a.u_dist.far_release) == held);
  endtask

  // The last frames of a burst leave without a frame behind them
  // The bound allows four 64-word copies through the shared router and one replay record write.
  task automatic test_tail();
    int end_cycle;
    int latency;

    restart();
    feed_alternate = 1'b1;
    feed_fixed_gap = 7;
    fork
      feed(0, 0, 2, 64, 64, 3, 0);
      feed(1, 0, 2, 64, 64, 3, 0);
    join
    end_cycle = cycle_count;
    wait_delivered(2000);
    latency = (last_delivery[0] > last_delivery[1] ? last_delivery[0] : last_delivery[1]) - end_cycle;
    $display("  last replay record written %0d cycles after the last end word", latency);
    finish("tail", delivered[0] == 2 && delivered[1] == 2 && latency < 400);
  endtask

  // Both ports at the lane word rate, shortest and longest frames
  task automatic test_throughput(input int length);
    int  start_cycle;
    int  cycles;
    int  words;
    real offered;
    real achieved;

    restart();
    feed_alternate = 1'b1;
    feed_fixed_gap = 7;
    start_cycle    = cycle_count;
    fork
      feed(0, 0, 120, length, length, 3, 0);
      feed(1, 0, 120, length, length, 3, 0);
    join
    wait_delivered(200000);
    cycles   = (last_delivery[0] > last_delivery[1] ? last_delivery[0] : last_delivery[1]) - start_cycle;
    words    = 240 * (length + 2);
    offered  = 4.0 / real'(feed_fixed_gap + 2);
    achieved = real'(words) / real'(cycles);
    $display("  %0d-word frames: %0d lane words in %0d cycles, %0.3f words per cycle against %0.3f offered",
             length, words, cycles, achieved, offered);
    finish($sformatf("throughput_%0d", length), delivered[0] == 120 && delivered[1] == 120
                                                 && achieved > 0.95 * offered);
  endtask

  initial begin
    passed      = 0;
    failed      = 0;
    next_tag    = 1;
    trace = $test$plusargs("trace");
    $display("port_tb: RESEQ_WINDOW %0d", WINDOW);
    if (!$value$plusargs("only=%s", only)) begin
      only = "";
    end
    if (only == "" || only == "in_order") test_in_order();
    if (only == "" || only == "early_wait") test_early_wait();
    if (only == "" || only == "skip_late") test_skip_late();
    if (only == "" || only == "duplicate") test_duplicate();
    if (only == "" || only == "credit") test_credit();
    if (only == "" || only == "rewind") test_rewind();
    if (only == "" || only == "rewind_held") test_rewind_held();
    if (only == "" || only == "rewind_quiet") test_rewind_quiet();
    if (only == "" || only == "rewind_wait") test_rewind_wait();
    if (only == "" || only == "rewind_jump") test_rewind_jump();
    if (only == "" || only == "empty_bit") test_empty_bit();
    if (only == "" || only == "window_limit") test_window_limit();
    if (only == "" || only == "wrap") test_wrap();
    if (only == "" || only == "route_discard") test_route_discard();
    if (only == "" || only == "full_vc") test_full_vc();
    if (only == "" || only == "link_reset") test_link_reset();
    if (only == "" || only == "skip_race") test_skip_race();
    if (only == "" || only == "link_reset_busy") test_link_reset_busy();
    if (only == "" || only == "link_flag") test_link_flag();
    if (only == "" || only == "link_arm") test_link_arm();
    if (only == "" || only == "run_entry") test_run_entry();
    if (only == "" || only == "shared_number") test_shared_number();
    if (only == "" || only == "abandon") test_abandon();
    if (only == "" || only == "stale_fct") test_stale_fct();
    if (only == "" || only == "tail") test_tail();
    if (only == "" || only == "throughput") begin
      test_throughput(1);
      test_throughput(64);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
