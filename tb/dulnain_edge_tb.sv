// Dulnain-SFR edge-case testbench

`timescale 1ns/1ps

module dulnain_edge_tb;

  import sfr_link_pkg::*;
  import sfr_scoreboard_pkg::*;
  import sfr_partner_pkg::*;

  // Register map
  localparam bit [6:0] REG_ID = 7'h00;
  localparam bit [6:0] REG_CONTROL = 7'h01;
  localparam bit [6:0] REG_ROUTE = 7'h02;
  localparam bit [6:0] REG_TIMERS = 7'h03;
  localparam bit [6:0] REG_STATUS = 7'h04;
  localparam bit [6:0] REG_IRQ_STATUS = 7'h05;
  localparam bit [6:0] REG_IRQ_ENABLE = 7'h06;
  localparam bit [6:0] REG_LANE_ERR = 7'h08;
  localparam bit [6:0] REG_PORT_ERR = 7'h0C;

  localparam bit [31:0] CHIP_ID = 32'h53465202;
  localparam bit [31:0] ROUTE_DEFAULT = 32'hBA98FEDC;
  localparam bit [31:0] TIMERS_DEFAULT = 32'h00044020;

  localparam real LANE_CYCLE = 20.0;
  localparam real WORD_TIME = 4.0 * LANE_CYCLE;

  // Pins
  logic core_clk;
  logic ref_clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic a0_rxclk;
  logic a1_rxclk;
  logic b0_rxclk;
  logic b1_rxclk;
  wire [4:0] a0_rxd;
  wire [4:0] a1_rxd;
  wire [4:0] b0_rxd;
  wire [4:0] b0_rxd_far;
  wire [4:0] b1_rxd;
  wire [1:0] a_los;
  wire [1:0] b_los;
  wire [4:0] a0_txd;
  wire [4:0] a1_txd;
  wire [4:0] b0_txd;
  wire [4:0] b1_txd;
  wire a_txclk;
  wire b_txclk;
  wire spi_sclk;
  wire spi_cs_n;
  wire spi_mosi;
  wire spi_miso;
  wire irq;

  real core_period;
  string test_name;
  int seed;
  bit gate_level;
  sfr_scoreboard board;

  dulnain dut (
    .core_clk(core_clk),
    .ref_clk(ref_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .a0_rxclk(a0_rxclk),
    .a0_rxd(a0_rxd),
    .a0_los(a_los[0]),
    .a1_rxclk(a1_rxclk),
    .a1_rxd(a1_rxd),
    .a1_los(a_los[1]),
    .b0_rxclk(b0_rxclk),
    .b0_rxd(b0_rxd),
    .b0_los(b_los[0]),
    .b1_rxclk(b1_rxclk),
    .b1_rxd(b1_rxd),
    .b1_los(b_los[1]),
    .a0_txd(a0_txd),
    .a1_txd(a1_txd),
    .a_txclk(a_txclk),
    .b0_txd(b0_txd),
    .b1_txd(b1_txd),
    .b_txclk(b_txclk),
    .spi_miso(spi_miso),
    .irq(irq)
  );

  link_partner #(.INDEX(0), .NAME("far_a"), .HALF_PERIOD0(9.999), .HALF_PERIOD1(10.001)) partner_a (
    .tx_clock0(a0_rxclk),
    .tx_clock1(a1_rxclk),
    .rx_clock0(a_txclk),
    .rx_clock1(a_txclk),
    .line_in0(a0_txd),
    .line_in1(a1_txd),
    .line_out0(a0_rxd),
    .line_out1(a1_rxd),
    .los(a_los)
  );

  link_partner #(.INDEX(1), .NAME("far_b"), .HALF_PERIOD0(10.001), .HALF_PERIOD1(9.999)) partner_b (
    .tx_clock0(b0_rxclk),
    .tx_clock1(b1_rxclk),
    .rx_clock0(b_txclk),
    .rx_clock1(b_txclk),
    .line_in0(b0_txd),
    .line_in1(b1_txd),
    .line_out0(b0_rxd_far),
    .line_out1(b1_rxd),
    .los(b_los)
  );

  spi_master spi (
    .sclk(spi_sclk),
    .cs_n(spi_cs_n),
    .mosi(spi_mosi),
    .miso(spi_miso)
  );

  // Clocks
  // The core clock can be held low and pulsed by hand, to count its edges after a chip reset
  bit core_clock_held;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.47;
    core_clk = 1'b0;
    forever begin
      #(core_period / 2.0);
      if (!core_clock_held)
        core_clk = ~core_clk;
    end
  end

  initial begin
    ref_clk = 1'b0;
    #2.2;
    forever #5.0 ref_clk = ~ref_clk;
  end

  // Receive clocks within 100 ppm of 20 ns. A test may change a half period or move the phase of
  // the next edge; the edges are placed on a real time line, so a fraction of a picosecond per
  // cycle still adds up.
  real rx_half[4] = '{9.999, 10.001, 10.001, 9.999};
  real rx_edge[4] = '{13.699, 18.401, 23.101, 27.499};

  task automatic run_rx_clock(int lane);
    forever begin
      #(rx_edge[lane] - $realtime);
      rx_edge[lane] += rx_half[lane];
      case (lane)
        0: a0_rxclk = ~a0_rxclk;
        1: a1_rxclk = ~a1_rxclk;
        2: b0_rxclk = ~b0_rxclk;
        default: b1_rxclk = ~b1_rxclk;
      endcase
    end
  endtask

  initial begin
    a0_rxclk = 1'b0;
    a1_rxclk = 1'b0;
    b0_rxclk = 1'b0;
    b1_rxclk = 1'b0;
    fork
      run_rx_clock(0);
      run_rx_clock(1);
      run_rx_clock(2);
      run_rx_clock(3);
    join_none
  end

  // Test inputs stay low in functional operation
  bit test_pins_free;

  always @(test_mode or scan_en)
    if (!test_pins_free && (test_mode !== 1'b0 || scan_en !== 1'b0))
      fail("test_pins", "test_mode or scan_en left low");

  // Own far end of lane b0, for codes that the far-end model never sends
  bit own_b0;
  logic [4:0] own_b0_rxd;
  bit own_bits[$];
  bit own_rd;

  assign b0_rxd = own_b0 ? own_b0_rxd : b0_rxd_far;

  initial
    own_b0_rxd = 5'b0;

  function automatic void own_symbol(bit [7:0] value, bit k, bit wrong_form = 0);
    bit [9:0] code;
    code = encode(value, k, own_rd);
    if (wrong_form)
      code = other_form(code);
    for (int i = 0; i < 10; i++)
      own_bits.push_back(code[i]);
  endfunction

  function automatic void own_word(word_t word, bit wrong_last = 0);
    for (int i = 0; i < 4; i++)
      own_symbol(word.bytes[i], word.k && i == 0, wrong_last && i == 3);
  endfunction

  // Send five bits a quarter cycle after each receive clock edge, IDLE when nothing is queued
  always @(b0_rxclk)
    if (own_b0) begin
      bit [4:0] group;
      if (own_bits.size() < 5)
        own_word(idle_word());
      for (int i = 0; i < 5; i++)
        group[i] = own_bits.pop_front();
      #(LANE_CYCLE / 4.0);
      own_b0_rxd = group;
    end

  // Far-end helpers
  function automatic partner_port far(int port);
    return port == 0 ? partner_a.port : partner_b.port;
  endfunction

  function automatic partner_lane far_lane(int lane);
    return far(lane / 2).lanes[lane % 2];
  endfunction

  function automatic string lane_name(int lane);
    string names[4] = '{"a0", "a1", "b0", "b1"};
    return names[lane];
  endfunction

  task automatic hold_los(int lane, real length_ns);
    if (lane < 2)
      partner_a.hold_los(lane, length_ns);
    else
      partner_b.hold_los(lane - 2, length_ns);
  endtask

  task automatic set_los(int lane, bit value);
    if (lane < 2)
      partner_a.los[lane] = value;
    else
      partner_b.los[lane - 2] = value;
  endtask

  function automatic bit lanes_running(bit [3:0] mask);
    for (int lane = 0; lane < 4; lane++)
      if (mask[lane] && !(far_lane(lane).running && far_lane(lane).far_running))
        return 0;
    return 1;
  endfunction

  task automatic wait_running(bit [3:0] mask, real limit_ns, string check);
    real start;
    start = $realtime;
    while (!lanes_running(mask) && $realtime - start < limit_ns)
      #50.0;
    if (!lanes_running(mask))
      fail(check, $sformatf("lanes %04b not all in RUN %0.1f us after %0.3f us", mask, limit_ns / 1000.0,
                            start / 1000.0));
  endtask

  // A far lane learns of a chip restart from its INIT words only
  task automatic wait_far_left(bit [3:0] mask, real limit_ns, string check);
    real start;
    bit left;
    start = $realtime;
    left = 0;
    while (!left && $realtime - start < limit_ns) begin
      left = 1;
      for (int lane = 0; lane < 4; lane++)
        if (mask[lane] && far_lane(lane).running)
          left = 0;
      if (!left)
        #20.0;
    end
    if (!left)
      fail(check, $sformatf("far lanes %04b still in RUN %0.1f us after %0.3f us", mask, limit_ns / 1000.0,
                            start / 1000.0));
  endtask

  // Traffic
  task automatic send(int port, int count, int min_length, int max_length, int vc = -1);
    for (int i = 0; i < count; i++)
      far(port).queue_frame(board.make_frame(port, vc < 0 ? $urandom_range(3, 0) : vc,
                                             $urandom_range(max_length, min_length)));
  endtask

  task automatic drain(string phase, real limit_ns = 100000.0);
    real start;
    start = $realtime;
    while (board.pending() > 0 && $realtime - start < limit_ns)
      #200.0;
    if (board.pending() > 0) begin
      fail("frames_delivered", $sformatf("%s: %0d frames still owed after %0.1f us", phase, board.pending(),
                                         limit_ns / 1000.0));
      $display("%s", partner_a.port.state());
      $display("%s", partner_b.port.state());
    end
    else
      note($sformatf("%s: all frames delivered (%0d in total)", phase, board.delivered_frames));
  endtask

  // Wait until a far lane has nothing to send and nothing held
  task automatic settle(int lane, string check);
    real start;
    start = $realtime;
    while ((far_lane(lane).current != null || far_lane(lane).held.size() > 0 || far_lane(lane).inject.size() > 0)
           && $realtime - start < 20000.0)
      #50.0;
    if ($realtime - start >= 20000.0)
      fail(check, $sformatf("far lane %s not idle within 20 us", lane_name(lane)));
    #(4.0 * WORD_TIME);
  endtask

  task automatic inject(int lane, word_t word);
    far_lane(lane).queue_word(word);
  endtask

  task automatic wait_injected(int lane);
    real start;
    start = $realtime;
    while (far_lane(lane).inject.size() > 0 && $realtime - start < 50000.0)
      #20.0;
    if (far_lane(lane).inject.size() > 0)
      fail("injection_sent", $sformatf("far lane %s still holds %0d words to send", lane_name(lane),
                                       far_lane(lane).inject.size()));
  endtask

  // Registers
  task automatic reg_write(bit [6:0] address, bit [31:0] value);
    spi.write(address, value);
  endtask

  task automatic reg_read(bit [6:0] address, output bit [31:0] value);
    spi.read(address, value);
  endtask

  task automatic reg_expect(bit [6:0] address, bit [31:0] expected, string check, bit [31:0] mask = '1);
    bit [31:0] value;
    spi.read(address, value);
    if ((value & mask) !== (expected & mask))
      fail(check, $sformatf("register %02h reads %08h, expected %08h under mask %08h", address, value, expected,
                            mask));
  endtask

  task automatic set_route(bit [31:0] value);
    reg_write(REG_ROUTE, value);
    board.route = value;
  endtask

  task automatic set_timers(int replay, int skip, int hold);
    reg_write(REG_TIMERS, {8'h00, 8'(hold), 8'(skip), 8'(replay)});
  endtask

  // Lanes stay in DISABLED after a chip reset until the route table and then CONTROL are written
  task automatic start_lanes();
    set_route(board.route);
    reg_write(REG_CONTROL, 32'hF);
  endtask

  task automatic clear_counters();
    for (int address = REG_LANE_ERR; address <= REG_PORT_ERR + 1; address++)
      reg_write(7'(address), 32'h0);
  endtask

  // Counter fields in register order
  task automatic read_lane(int lane, output int counts[4]);
    bit [31:0] value;
    reg_read(7'(REG_LANE_ERR + lane), value);
    for (int k = 0; k < 4; k++)
      counts[k] = value[8 * k +: 8];
  endtask

  task automatic read_port(int port, output int counts[4]);
    bit [31:0] value;
    reg_read(7'(REG_PORT_ERR + port), value);
    for (int k = 0; k < 4; k++)
      counts[k] = value[8 * k +: 8];
  endtask

  localparam int BAD = 0;
  localparam int RETRIES = 1;
  localparam int IGNORED = 2;
  localparam int RESTARTS = 3;
  localparam int SKIPPED = 0;
  localparam int ROUTE_DISCARDS = 1;
  localparam int DROPPED = 2;
  localparam int FCT_IGNORED = 3;

  function automatic void expect_count(string check, string what, int value, int low, int high);
    if (value < low || value > high)
      fail(check, $sformatf("%s is %0d, expected %0d..%0d", what, value, low, high));
  endfunction

  // Decode each chip lane as its serializer would
  typedef struct {
    real at;
    word_t word;
  } seen_word_t;

  bit [9:0] watch_shift[4];
  longint watch_count[4];
  bit watch_aligned[4];
  int watch_phase[4];
  bit watch_rd[4];
  int watch_position[4];
  word_t watch_word[4];
  bit watch_error[4];
  seen_word_t seen[4][$];
  int idles_seen[4];

  function automatic void watch_reset(int lane);
    watch_shift[lane] = '0;
    watch_count[lane] = 0;
    watch_aligned[lane] = 0;
    watch_rd[lane] = 0;
    watch_position[lane] = -1;
  endfunction

  function automatic void watch_symbol(int lane, bit [9:0] code);
    bit k;
    bit [7:0] value;
    int error;
    bit rd;

    rd = watch_rd[lane];
    decode(code, rd, k, value, error);
    watch_rd[lane] = rd;
    if (error == 0 && k) begin
      watch_position[lane] = 0;
      watch_word[lane].k = 1;
      watch_error[lane] = 0;
    end
    else if (watch_position[lane] < 0)
      return;
    else if (watch_position[lane] == 0) begin
      watch_word[lane].k = 0;
      watch_error[lane] = 0;
    end
    if (error != 0)
      watch_error[lane] = 1;
    watch_word[lane].bytes[watch_position[lane]] = value;
    watch_position[lane]++;
    if (watch_position[lane] == 4) begin
      watch_position[lane] = 0;
      if (watch_error[lane])
        fail("chip_symbols", $sformatf("lane %s: chip sent a word with a code or disparity error", lane_name(lane)));
      else if (watch_word[lane].k && watch_word[lane].bytes[0] == K_IDLE)
        idles_seen[lane]++;
      else
        seen[lane].push_back('{at: $realtime, word: watch_word[lane]});
    end
  endfunction

  function automatic void watch_group(int lane, bit [4:0] group);
    for (int i = 0; i < 5; i++) begin
      watch_shift[lane] = {group[i], watch_shift[lane][9:1]};
      watch_count[lane]++;
      if (watch_count[lane] >= 10 && is_comma(watch_shift[lane])) begin
        watch_aligned[lane] = 1;
        watch_phase[lane] = int'(watch_count[lane] % 10);
      end
      if (watch_aligned[lane] && int'(watch_count[lane] % 10) == watch_phase[lane])
        watch_symbol(lane, watch_shift[lane]);
    end
  endfunction

  // The netlist's scan_en test leaves the pins unjudged until the chip reset that must follow
  bit watch_off;

  always @(a_txclk)
    if (rst_n === 1'b1 && test_mode === 1'b0 && !watch_off) begin
      watch_group(0, a0_txd);
      watch_group(1, a1_txd);
    end

  always @(b_txclk)
    if (rst_n === 1'b1 && test_mode === 1'b0 && !watch_off) begin
      watch_group(2, b0_txd);
      watch_group(3, b1_txd);
    end

  always @(negedge rst_n) begin
    for (int lane = 0; lane < 4; lane++)
      watch_reset(lane);
    #1.0;
    far(0).chip_reset_acted();
    far(1).chip_reset_acted();
  end

  // Judge the pins from 1 ns into the first chip reset, because a netlist starts from any state
  initial begin
    #1.0;
    far(0).chip_reset_acted();
    far(1).chip_reset_acted();
    spi.judge_miso = 1;
  end

  function automatic void forget_seen();
    for (int lane = 0; lane < 4; lane++)
      seen[lane].delete();
  endfunction

  // Chip reset release at the start of each run
  task automatic bring_up();
    #200.0;
    rst_n = 1'b1;
    far(0).mark_chip_reset();
    far(1).mark_chip_reset();
    note("phase 0: chip reset released, lane start");
    start_lanes();
    wait_running(4'hF, 20000.0, "lane_start");
    #2000.0;
  endtask

  task automatic chip_reset(real length_ns);
    board.allow_loss(0, -1);
    board.allow_loss(1, -1);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    far(0).mark_chip_reset();
    far(1).mark_chip_reset();
  endtask

  // Register map corners
  task automatic test_registers();
    bit [6:0] reserved[12] = '{7'h07, 7'h0E, 7'h0F, 7'h10, 7'h18, 7'h20, 7'h41, 7'h42, 7'h46, 7'h48, 7'h4C, 7'h7F};
    bit [31:0] patterns[4] = '{32'hFFFFFFFF, 32'h00000000, 32'hA5A5A5A5, 32'h5A5A5A5A};
    bit [31:0] value;
    int counts[4];

    note("phase 1: reset values with loss of signal on a0 and b1");
    partner_a.los = 2'b01;
    partner_b.los = 2'b10;
    #200.0;
    rst_n = 1'b1;
    far(0).mark_chip_reset();
    far(1).mark_chip_reset();
    #500.0;
    reg_expect(REG_ID, CHIP_ID, "reset_value_id");
    reg_expect(REG_CONTROL, 32'h00000000, "reset_value_control");
    reg_expect(REG_ROUTE, ROUTE_DEFAULT, "reset_value_route");
    reg_expect(REG_TIMERS, TIMERS_DEFAULT, "reset_value_timers");
    reg_expect(REG_STATUS, 32'h00000090, "reset_value_status", 32'hFFFFFFF9);
    reg_expect(REG_IRQ_STATUS, 32'h0, "reset_value_irq_status", 32'hFFFFFC0F);
    reg_expect(REG_IRQ_ENABLE, 32'h0, "reset_value_irq_enable");
    for (int address = REG_LANE_ERR; address <= REG_PORT_ERR + 1; address++)
      reg_expect(7'(address), 32'h0, "reset_value_counters");
    foreach (reserved[i])
      reg_expect(reserved[i], 32'h0, "reserved_read");
    partner_a.los = 2'b00;
    partner_b.los = 2'b00;
    start_lanes();
    wait_running(4'hF, 20000.0, "lane_start");
    reg_expect(REG_STATUS, 32'h0000000F, "status_running");

    note("phase 2: writable registers with full patterns, unlisted bits read 0");
    foreach (patterns[i]) begin
      reg_write(REG_ROUTE, patterns[i]);
      reg_expect(REG_ROUTE, patterns[i], "route_rw");
      reg_write(REG_TIMERS, patterns[i]);
      reg_expect(REG_TIMERS, patterns[i] & 32'h00FFFFFF, "timers_rw");
      reg_write(REG_IRQ_ENABLE, patterns[i]);
      reg_expect(REG_IRQ_ENABLE, patterns[i] & 32'h0000FFFF, "irq_enable_rw");
      reg_write(REG_CONTROL, patterns[i] | 32'hF);
      reg_expect(REG_CONTROL, 32'hF, "control_rw");
    end
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_write(REG_ROUTE, ROUTE_DEFAULT);
    reg_write(REG_TIMERS, TIMERS_DEFAULT);

    note("phase 3: read-only registers and counters under writes");
    reg_write(REG_ID, 32'hFFFFFFFF);
    reg_expect(REG_ID, CHIP_ID, "id_read_only");
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, CHIP_ID, "id_read_only");
    reg_write(REG_STATUS, 32'hFFFFFFFF);
    reg_expect(REG_STATUS, 32'h0000000F, "status_read_only");
    reg_write(REG_STATUS, 32'h0);
    reg_expect(REG_STATUS, 32'h0000000F, "status_read_only");

    note("phase 4: reserved addresses neither store nor disturb the listed registers");
    set_route(32'h13579BDF);
    reg_write(REG_TIMERS, 32'h00123456);
    reg_write(REG_IRQ_ENABLE, 32'h00002468);
    settle(0, "setup_idle");
    for (int i = 0; i < 3; i++)
      inject(0, flip_crc(far_lane(0).fct_word(far(0).release_point)));
    wait_injected(0);
    #1000.0;
    foreach (reserved[i]) begin
      reg_write(reserved[i], 32'hFFFFFFFF);
      reg_expect(reserved[i], 32'h0, "reserved_write");
    end
    reg_write(REG_ID | 7'h40, 32'h0);
    reg_expect(REG_CONTROL, 32'hF, "reserved_write_alias");
    reg_expect(REG_ROUTE, 32'h13579BDF, "reserved_write_alias");
    reg_expect(REG_TIMERS, 32'h00123456, "reserved_write_alias");
    reg_expect(REG_IRQ_ENABLE, 32'h00002468, "reserved_write_alias");
    reg_expect(REG_LANE_ERR, 32'h00030000, "reserved_write_alias");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    set_route(ROUTE_DEFAULT);
    reg_write(REG_TIMERS, TIMERS_DEFAULT);

    note("phase 5: a counter write clears its own register only");
    reg_write(REG_LANE_ERR + 1, 32'hFFFFFFFF);
    reg_write(REG_PORT_ERR, 32'hFFFFFFFF);
    reg_expect(REG_LANE_ERR, 32'h00030000, "counter_clear_own");
    reg_write(REG_LANE_ERR, 32'h00030000);
    reg_expect(REG_LANE_ERR, 32'h0, "counter_clear");

    note("phase 6: transfers longer than 48 clocks, a cut read, back-to-back reads");
    spi.transfer({1'b0, REG_ID}, 32'h0, 56, value);
    if (value !== {CHIP_ID[23:0], 8'h00})
      fail("spi_long_read", $sformatf("read of ID over 56 clocks shifted in %08h, expected %08h", value,
                                      {CHIP_ID[23:0], 8'h00}));
    spi.transfer({1'b1, REG_TIMERS}, 32'h00030201, 60, value);
    reg_expect(REG_TIMERS, 32'h00030201, "spi_long_write");
    spi.transfer({1'b0, REG_ROUTE}, 32'h0, 20, value);
    reg_expect(REG_ROUTE, ROUTE_DEFAULT, "spi_read_after_cut_read");
    spi.transfer({1'b0, REG_TIMERS}, 32'h0, 12, value);
    reg_expect(REG_TIMERS, 32'h00030201, "spi_read_after_cut_read");
    spi.cut_write(REG_TIMERS, 32'h00FFFFFF, 7);
    reg_expect(REG_TIMERS, 32'h00030201, "spi_cut_command");
    reg_expect(REG_ID, CHIP_ID, "spi_back_to_back");
    reg_expect(REG_CONTROL, 32'hF, "spi_back_to_back");
    reg_write(REG_TIMERS, TIMERS_DEFAULT);

    note("phase 7: counters stop at 255 (ignored control words on b1, ignored FCT on port B)");
    clear_counters();
    settle(2, "setup_idle");
    settle(3, "setup_idle");
    for (int i = 0; i < 262; i++) begin
      inject(3, flip_crc(far_lane(3).fct_word(far(1).release_point)));
      inject(2, far_lane(2).fct_word(far(1).release_point + 8'd50));
    end
    wait_injected(3);
    wait_injected(2);
    #1000.0;
    reg_expect(REG_LANE_ERR + 3, 32'h00FF0000, "counter_saturation");
    reg_expect(REG_PORT_ERR + 1, 32'hFF000000, "counter_saturation");
    reg_expect(REG_LANE_ERR + 2, 32'h0, "counter_saturation_other");
    inject(3, flip_crc(far_lane(3).fct_word(far(1).release_point)));
    wait_injected(3);
    #1000.0;
    reg_expect(REG_LANE_ERR + 3, 32'h00FF0000, "counter_saturation");
    reg_write(REG_LANE_ERR + 3, 32'h0);
    reg_write(REG_PORT_ERR + 1, 32'h0);
    reg_expect(REG_LANE_ERR + 3, 32'h0, "counter_clear");
    reg_expect(REG_PORT_ERR + 1, 32'h0, "counter_clear");

    note("phase 8: STATUS follows the los pin of each lane");
    for (int lane = 0; lane < 4; lane++) begin
      fork
        hold_los(lane, 6000.0);
        begin
          #1000.0;
          reg_read(REG_STATUS, value);
          if (value[7:4] !== 4'(1 << lane) || value[lane] !== 1'b0)
            fail("status_los", $sformatf("STATUS %08h with los high on %s only", value, lane_name(lane)));
        end
      join
      wait_running(4'hF, 20000.0, "lane_start_after_los");
      #1000.0;
    end
    reg_expect(REG_STATUS, 32'h0000000F, "status_running");
    read_lane(0, counts);
    expect_count("lane_err_restarts", "restarts on a0 after one loss of signal", counts[RESTARTS], 1, 1);

    note("phase 9: traffic still flows with the defaults restored");
    send(0, 8, 1, 16);
    send(1, 8, 1, 16);
    drain("phase 9");

    note("phase 10: chip reset of 20 ns in traffic, then every register back at its reset value");
    reg_write(REG_TIMERS, 32'h00010101);
    reg_write(REG_IRQ_ENABLE, 32'h0000FFFF);
    inject(1, flip_crc(far_lane(1).fct_word(far(0).release_point)));
    wait_injected(1);
    send(0, 20, 1, 64);
    send(1, 20, 1, 64);
    #3000.0;
    chip_reset(20.0);
    if (irq !== 1'b0)
      fail("reset_irq", "irq high right after a chip reset");
    reg_expect(REG_TIMERS, TIMERS_DEFAULT, "reset_value_timers");
    reg_expect(REG_IRQ_ENABLE, 32'h0, "reset_value_irq_enable");
    reg_expect(REG_LANE_ERR + 1, 32'h0, "reset_value_counters");
    reg_expect(REG_ROUTE, ROUTE_DEFAULT, "reset_value_route");
    reg_expect(REG_CONTROL, 32'h0, "reset_value_control");
    start_lanes();
    wait_running(4'hF, 20000.0, "lane_start_after_reset");
    drain("phase 10");
  endtask

  function automatic word_t flip_crc(word_t word);
    word.bytes[3] ^= 8'h01;
    return word;
  endfunction

  // Frame words written by hand
  function automatic word_t sdf_word(bit [7:0] lane_seq, bit [7:0] link_seq, bit [1:0] vc);
    word_t word;
    word.k = 1;
    word.bytes = {lane_seq, link_seq, {6'b0, vc}, K_SDF};
    return word;
  endfunction

  function automatic word_t edf_word(bit [15:0] crc, bit [7:0] length);
    word_t word;
    crc = crc16_byte(crc, length);
    word.k = 1;
    word.bytes = {crc[15:8], crc[7:0], length, K_EDF};
    return word;
  endfunction

  // Queue one frame, its CRC over the SDF bytes, the payload and the EDF length
  task automatic inject_frame(int lane, bit [7:0] lane_seq, bit [7:0] link_seq, int words, int edf_length,
                              int sdf_after = -1);
    word_t sdf;
    bit [15:0] crc;

    sdf = sdf_word(lane_seq, link_seq, 2'd0);
    crc = 16'hFFFF;
    for (int i = 1; i < 4; i++)
      crc = crc16_byte(crc, sdf.bytes[i]);
    inject(lane, sdf);
    for (int i = 0; i < words; i++) begin
      bit [31:0] data;
      if (i == sdf_after)
        inject(lane, sdf);
      data = 32'h01020304 * (i + 1);
      for (int b = 0; b < 4; b++)
        crc = crc16_byte(crc, data[8 * b +: 8]);
      inject(lane, data_word(data));
    end
    if (edf_length >= 0)
      inject(lane, edf_word(crc, 8'(edf_length)));
    wait_injected(lane);
  endtask

  // One good frame on the lane closes any outstanding NACK
  task automatic good_frame(int lane);
    int port;
    port = lane / 2;
    far(port).lane_allowed[1 - lane % 2] = 0;
    send(port, 1, 2, 6);
    drain($sformatf("good frame on %s", lane_name(lane)), 20000.0);
    far(port).lane_allowed[1 - lane % 2] = 1;
  endtask

  // A received frame that the chip must count as bad and answer with one NACK
  task automatic bad_frame_case(int lane, string what, int words, int edf_length, int sdf_after = -1);
    int nacks;
    int old_counts[4];
    int new_counts[4];
    int old_port[4];
    int new_port[4];
    bit [7:0] expected;

    settle(lane, "setup_idle");
    read_lane(lane, old_counts);
    read_port(lane / 2, old_port);
    nacks = far_lane(lane).nacks_in;
    expected = far_lane(lane).base_seq;
    inject_frame(lane, expected, far(lane / 2).next_seq, words, edf_length, sdf_after);
    #2000.0;
    read_lane(lane, new_counts);
    read_port(lane / 2, new_port);
    note($sformatf("%s on %s: bad %0d to %0d, NACKs %0d to %0d", what, lane_name(lane), old_counts[BAD],
                   new_counts[BAD], nacks, far_lane(lane).nacks_in));
    expect_count("rx_bad_frame", $sformatf("bad frames counted for %s on %s", what, lane_name(lane)),
                 new_counts[BAD] - old_counts[BAD], 1, 1);
    expect_count("rx_bad_nack", $sformatf("NACKs for %s on %s", what, lane_name(lane)),
                 far_lane(lane).nacks_in - nacks, 1, 1);
    expect_count("rx_bad_no_drop", $sformatf("dropped frames after %s on %s", what, lane_name(lane)),
                 new_port[DROPPED] - old_port[DROPPED], 0, 0);
    expect_count("rx_bad_no_ignored", $sformatf("ignored control words after %s on %s", what, lane_name(lane)),
                 new_counts[IGNORED] - old_counts[IGNORED], 0, 0);
    good_frame(lane);
  endtask

  // Receive and transmit error paths
  task automatic test_frames();
    bit [7:0] unknown[4] = '{8'hF7, 8'hFE, 8'h1C, 8'h5C};
    int old_counts[4];
    int new_counts[4];
    int acks;
    int last_ack;
    int fct_after;
    real last_fct;
    bit [7:0] expected;

    bring_up();
    clear_counters();

    note("phase 1: payload past 64 words, EDF length wrong, EDF with no payload, SDF inside a frame");
    bad_frame_case(1, "65 payload words", 65, 65);
    bad_frame_case(1, "EDF length one over", 5, 6);
    bad_frame_case(1, "EDF length one short", 5, 4);
    bad_frame_case(1, "EDF after no payload", 0, 0);
    bad_frame_case(2, "SDF inside a frame", 4, 4, 2);

    note("phase 2: control words with K codes that the link does not use");
    settle(1, "setup_idle");
    read_lane(1, old_counts);
    foreach (unknown[i])
      inject(1, control_word(unknown[i], 8'h00, 8'h00));
    wait_injected(1);
    #1000.0;
    read_lane(1, new_counts);
    expect_count("unknown_k_ignored", "ignored control words after four unknown K codes on a1",
                 new_counts[IGNORED] - old_counts[IGNORED], 4, 4);
    expect_count("unknown_k_restarts", "restarts on a1 after unknown K codes",
                 new_counts[RESTARTS] - old_counts[RESTARTS],
                 0, 0);

    note("phase 3: gap in the lane sequence");
    settle(1, "setup_idle");
    read_lane(1, old_counts);
    acks = far_lane(1).nacks_in;
    inject_frame(1, far_lane(1).base_seq + 8'd5, far(0).next_seq, 2, 2);
    #2000.0;
    read_lane(1, new_counts);
    expect_count("gap_nack", "NACKs after a gap on a1", far_lane(1).nacks_in - acks, 1, 1);
    expect_count("gap_not_bad", "bad frames counted for a gap on a1", new_counts[BAD] - old_counts[BAD], 0, 0);
    good_frame(1);

    note("phase 4: NACK of the next number to send, and ACK and NACK just out of range");
    settle(2, "setup_idle");
    drain("phase 4 setup", 20000.0);
    #2000.0;
    read_lane(2, old_counts);
    expected = far_lane(2).rx_expected;
    inject(2, control_word(K_NACK, expected, 8'h00));
    wait_injected(2);
    #1000.0;
    read_lane(2, new_counts);
    expect_count("nack_next_valid", "ignored control words after NACK of the next number on b0",
                 new_counts[IGNORED] - old_counts[IGNORED], 0, 0);
    expect_count("nack_next_no_resend", "retransmissions after NACK of the next number on b0",
                 new_counts[RETRIES] - old_counts[RETRIES], 0, 0);
    inject(2, control_word(K_NACK, expected + 8'd1, 8'h00));
    inject(2, control_word(K_ACK, expected, 8'h00));
    wait_injected(2);
    #1000.0;
    read_lane(2, old_counts);
    expect_count("ack_nack_out_of_range", "ignored control words after NACK(next + 1) and ACK(next) on b0",
                 old_counts[IGNORED] - new_counts[IGNORED], 2, 2);
    expect_count("ack_nack_out_of_range_resend", "retransmissions after out-of-range NACK on b0",
                 old_counts[RETRIES] - new_counts[RETRIES], 0, 0);
    send(1, 6, 1, 8);
    drain("phase 4");

    // Every duplicate asks for an ACK, and ACK goes ahead of FCT, so an FCT refresh that falls due
    // during the stream must be the first word after it
    note("phase 5: 320 duplicate SDF words in a row on an idle lane");
    settle(0, "setup_idle");
    drain("phase 5 setup", 20000.0);
    forget_seen();
    expected = far_lane(0).base_seq;
    for (int i = 0; i < 320; i++)
      inject(0, sdf_word(expected - 8'd1, far(0).release_point - 8'd1, 2'd0));
    wait_injected(0);
    #(12.0 * WORD_TIME);
    acks = 0;
    last_ack = -1;
    foreach (seen[0][i])
      if (seen[0][i].word.k && seen[0][i].word.bytes[0] == K_ACK && seen[0][i].word.bytes[1] == expected - 8'd1) begin
        acks++;
        last_ack = i;
      end
    last_fct = -1.0e9;
    for (int i = 0; i < last_ack; i++)
      if (seen[0][i].word.k && seen[0][i].word.bytes[0] == K_FCT)
        last_fct = seen[0][i].at;
    note($sformatf("a0: %0d ACK words for 320 duplicates, %s", acks,
                   last_fct < 0.0 ? "no FCT since the stream began" : "an FCT during the stream"));
    expect_count("duplicate_acks", "ACK words answering 320 duplicate SDF words on a0", acks, 300, 320);
    if (last_ack >= 0 && seen[0][last_ack].at - last_fct > 257.0 * WORD_TIME) begin
      fct_after = last_ack + 1;
      if (fct_after >= seen[0].size() || !seen[0][fct_after].word.k || seen[0][fct_after].word.bytes[0] != K_FCT)
        fail("fct_after_acks", "a0: the word after the last duplicate answer is not the overdue FCT refresh");
    end
    else
      fail("fct_after_acks_setup", "a0: an FCT went out during the duplicate stream, refresh not held back");

    note("phase 6: traffic after the error paths");
    send(0, 10, 1, 64);
    send(1, 10, 1, 64);
    drain("phase 6");
    for (int lane = 0; lane < 4; lane++) begin
      read_lane(lane, new_counts);
      expect_count("lane_err_restarts", $sformatf("restarts on %s", lane_name(lane)), new_counts[RESTARTS], 0, 0);
    end
  endtask

  // Compare each resent frame of a chip lane with its first copy
  task automatic compare_resends(int lane, string what);
    word_t first[256][$];
    bit have[256];
    word_t current[$];
    bit open;
    bit [7:0] lane_seq;
    bit same;
    int compared;
    int differ;

    open = 0;
    compared = 0;
    differ = 0;
    foreach (seen[lane][i]) begin
      word_t word;
      word = seen[lane][i].word;
      if (word.k && word.bytes[0] == K_SDF) begin
        open = 1;
        lane_seq = word.bytes[3];
        current.delete();
        current.push_back(word);
      end
      else if (open && !word.k)
        current.push_back(word);
      else if (open && word.k && word.bytes[0] == K_EDF) begin
        current.push_back(word);
        open = 0;
        if (!have[lane_seq]) begin
          have[lane_seq] = 1;
          first[lane_seq] = current;
        end
        else begin
          compared++;
          same = current.size() == first[lane_seq].size();
          for (int k = 0; same && k < current.size(); k++)
            same = current[k] == first[lane_seq][k];
          if (!same) begin
            differ++;
            if (differ <= 4)
              note($sformatf("%s: frame %0d resent with %0d words, first sent with %0d, SDF %s against %s",
                             lane_name(lane), lane_seq, current.size(), first[lane_seq].size(),
                             word_name(current[0]), word_name(first[lane_seq][0])));
          end
        end
      end
    end
    note($sformatf("%s: %0d resent frames compared with their first copies, %0d differ", what, compared, differ));
    if (compared == 0)
      fail("replay_resend_setup", $sformatf("%s: no frame resent after NACK of the oldest", what));
    if (differ > 0)
      fail("replay_resend_data", $sformatf("%s: %0d resent frames differ from their first copies", what, differ));
  endtask

  // Fill a replay buffer to the last word, or one word past it
  task automatic replay_fill(string what, int lengths[$], bit chained);
    sfr_frame frames[$];
    int used;
    int sent_words;
    int held_back;
    bit [7:0] oldest;
    real start;
    bit [31:0] value;

    // Lane b0 alone, every ACK from far lane b0 dropped, so the chip's replay buffer only fills
    note($sformatf("replay fill: %s", what));
    drain("replay fill setup", 20000.0);
    #2000.0;
    far_lane(2).drop_ack = 1000000;
    oldest = far_lane(2).rx_expected;
    forget_seen();
    used = 0;

    // The first frames leave the credit free again once the far end has released them
    for (int i = 0; i < lengths.size() - 3; i++) begin
      frames.push_back(board.make_frame(0, 0, lengths[i]));
      far(0).queue_frame(frames[$]);
      used += lengths[i] + 1;
    end
    drain("replay fill, first frames", 40000.0);
    #(70.0 * WORD_TIME);

    // The last three frames reach the VC queue while the lane takes no new frame, so that the
    // distributor takes them back to back once it is enabled again; else each goes on its own
    if (chained)
      reg_write(REG_CONTROL, 32'h3);
    for (int i = lengths.size() - 3; i < lengths.size(); i++) begin
      frames.push_back(board.make_frame(0, i % 2, lengths[i]));
      far(0).queue_frame(frames[$]);
      used += lengths[i] + 1;
      if (!chained) begin
        start = $realtime;
        while (!board.records[frames[$].id].delivered && $realtime - start < 8000.0)
          #100.0;
        #2000.0;
      end
    end
    if (chained) begin
      #10000.0;
      reg_write(REG_CONTROL, 32'h7);
    end
    #10000.0;

    sent_words = 0;
    held_back = 0;
    foreach (frames[i])
      if (board.records[frames[i].id].delivered)
        sent_words += lengths[i] + 1;
      else
        held_back++;
    note($sformatf("replay fill: %0d words offered, %0d sent, %0d frames held back", used, sent_words, held_back));
    if (used <= 256 && held_back != 0)
      fail("replay_room_fit", $sformatf("%s: %0d frames held back although all %0d words fit the 256-word buffer",
                                        what, held_back, used));
    if (sent_words > 256)
      fail("replay_room_over", $sformatf("%s: %0d words sent while no ACK freed any, more than the 256-word buffer",
                                         what, sent_words));
    if (used > 256 && held_back != 1)
      fail("replay_room_over", $sformatf("%s: %0d frames held back, expected exactly the one that does not fit",
                                         what, held_back));

    // Ask for every held frame again, then let the ACKs through; every frame must arrive intact, and
    // the resent copies must match what the far end took the first time
    far_lane(2).drop_ack = 0;
    inject(2, control_word(K_NACK, oldest, 8'h00));
    wait_injected(2);
    #(300.0 * WORD_TIME);
    compare_resends(2, what);
    drain($sformatf("replay fill: %s", what), 40000.0);
    send(0, 12, 1, 64);
    drain($sformatf("traffic after replay fill: %s", what), 60000.0);
    reg_read(REG_IRQ_STATUS, value);
    if (value[3:0] != 0)
      fail("replay_fill_restart", $sformatf("IRQ_STATUS %08h: a lane left RUN during the replay fill", value));
  endtask

  task automatic test_replay();
    int counts[4];

    bring_up();
    note("phase 1: lane b1 disabled");
    reg_write(REG_CONTROL, 32'h7);
    wait_far_left(4'b1000, 20000.0, "lane_disable");
    reg_write(REG_IRQ_STATUS, 32'hFFFF);

    note("phase 2: replay timeouts with every ACK dropped");
    set_timers(1, 64, 4);
    clear_counters();
    far_lane(2).drop_ack = 1000000;
    send(0, 2, 4, 4, 0);
    #20000.0;
    far_lane(2).drop_ack = 0;
    drain("phase 2", 40000.0);
    read_lane(2, counts);
    note($sformatf("LANE_ERR b0: retransmissions %0d", counts[RETRIES]));
    expect_count("replay_timeouts", "retransmissions on b0 after 20 us of dropped ACKs at a 320 ns timer",
                 counts[RETRIES], 10, 255);

    // The replay timer stays long, so that no resend frees or moves anything during a fill
    set_timers(255, 64, 4);
    note("phase 3: buffer filled to the last word, frames taken one at a time");
    replay_fill("exact fit, last frame alone", '{31, 31, 31, 31, 31, 31, 31, 31}, 0);
    note("phase 4: one word short, frames taken one at a time");
    replay_fill("one word short, last frame alone", '{31, 31, 31, 31, 31, 31, 31, 32}, 0);
    note("phase 5: buffer filled to the last word by frames taken back to back");
    replay_fill("exact fit, back to back", '{31, 31, 31, 31, 31, 31, 31, 31}, 1);
    note("phase 6: one word short, frames taken back to back");
    replay_fill("one word short, back to back", '{31, 31, 31, 31, 31, 31, 31, 32}, 1);

    set_timers(32, 64, 4);
    reg_write(REG_CONTROL, 32'hF);
    wait_running(4'hF, 20000.0, "lane_enable");
    send(0, 12, 1, 64);
    send(1, 12, 1, 64);
    drain("phase 7");
  endtask

  // Lane disable corners
  task automatic test_lanes();
    bit [31:0] value;
    int inits;

    bring_up();
    reg_write(REG_IRQ_STATUS, 32'hFFFF);

    note("phase 1: disable a lane held in START by loss of signal");
    set_los(2, 1'b1);
    #2000.0;
    reg_write(REG_CONTROL, 32'hB);
    #1000.0;
    set_los(2, 1'b0);
    forget_seen();
    #6000.0;
    inits = 0;
    foreach (seen[2][i])
      if (seen[2][i].word.k && seen[2][i].word.bytes[0] == K_INIT) begin
        inits++;
        if (seen[2][i].word.bytes[2][7])
          fail("disabled_ack_valid", "b0 sent INIT with ack_valid = 1 while disabled");
      end
    expect_count("disabled_init", "INIT words from disabled b0 in 6 us", inits, 17, 20);
    reg_expect(REG_STATUS, 32'h0000000B, "status_disabled");
    if (far_lane(2).running)
      fail("disabled_far_start", "far lane b0 entered RUN against a disabled lane");
    reg_write(REG_CONTROL, 32'hF);
    wait_running(4'hF, 20000.0, "lane_enable");

    note("phase 2: disable together with loss of signal, then loss of signal alone ends");
    fork
      hold_los(1, 6000.0);
      reg_write(REG_CONTROL, 32'hD);
    join
    #5000.0;
    reg_expect(REG_STATUS, 32'h0000000D, "status_disabled");
    reg_write(REG_CONTROL, 32'hF);
    wait_running(4'hF, 20000.0, "lane_enable");

    note("phase 3: loss of signal while a lane drains its held frames for a disable");
    reg_write(REG_IRQ_STATUS, 32'hFFFF);
    far_lane(0).drop_ack = 1000000;
    set_timers(255, 64, 4);
    far(1).lane_allowed[1] = 1;
    send(1, 6, 8, 16, 0);
    #15000.0;
    reg_write(REG_CONTROL, 32'hE);
    #3000.0;
    reg_read(REG_STATUS, value);
    if (!value[0])
      fail("drain_stays_in_run", $sformatf("STATUS %08h: a0 left RUN with held frames after its disable", value));
    hold_los(0, 200.0);
    far_lane(0).drop_ack = 0;
    #3000.0;
    reg_read(REG_STATUS, value);
    if (value[0])
      fail("drain_los_disabled", $sformatf("STATUS %08h: a0 back in RUN after loss of signal in its drain", value));
    reg_read(REG_IRQ_STATUS, value);
    if (!value[12] || !value[0])
      fail("drain_los_discard", $sformatf("IRQ_STATUS %08h after loss of signal in a drain, expected %s", value,
                                          "a0 left RUN and held frames discarded"));
    if (far_lane(0).running)
      fail("drain_los_far", "far lane a0 still in RUN against a disabled lane");
    reg_write(REG_CONTROL, 32'hF);
    wait_running(4'hF, 20000.0, "lane_enable");
    drain("phase 3", 40000.0);
    set_timers(32, 64, 4);

    note("phase 4: both lanes of port B disabled, frames wait in the queue and follow in order");
    reg_write(REG_CONTROL, 32'h3);
    wait_far_left(4'b1100, 20000.0, "lane_disable");
    send(0, 12, 1, 20);
    #20000.0;
    expect_count("disabled_port_held", "frames owed to port B while both its lanes are disabled", board.pending(),
                 12, 12);
    reg_write(REG_CONTROL, 32'hF);
    wait_running(4'hF, 20000.0, "lane_enable");
    drain("phase 4", 40000.0);

    note("phase 5: re-enable each lane at once after its disable");
    for (int lane = 0; lane < 4; lane++) begin
      reg_write(REG_CONTROL, 32'hF & ~(32'h1 << lane));
      reg_write(REG_CONTROL, 32'hF);
      wait_running(4'hF, 20000.0, "lane_enable");
    end
    send(0, 8, 1, 32);
    send(1, 8, 1, 32);
    drain("phase 5");
  endtask

  // Link reset of one port while its reseq releases a backlog
  // For port A's rounds, port B VC 0 loops back on itself, so that frames from far end B can fill its
  // region. Port B's rounds use the mirror image, with port B VC 3 looped back for the frames that follow.
  localparam bit [31:0] ROUTE_BLOCK_A = 32'hBA9CFEDC;
  localparam bit [31:0] ROUTE_BLOCK_B = 32'hFA98FED8;

  real link_reset_seen;

  function automatic bit [31:0] block_route(int port);
    return port == 0 ? ROUTE_BLOCK_A : ROUTE_BLOCK_B;
  endfunction

  task automatic far_restart(int port, real length_ns);
    if (port == 0)
      partner_a.far_reset(length_ns);
    else
      partner_b.far_reset(length_ns);
  endtask

  task automatic release_round(int port, int round, bit copy, real offset);
    sfr_frame backlog[$];
    bit [31:0] route;
    real released;
    real start;
    int delivered;

    // Stack the port's VC 0 behind the other port's full VC 0 region, every frame inside the window and the credit
    for (int i = 0; i < (copy ? 6 : 56); i++) begin
      backlog.push_back(board.make_frame(port, 0, copy ? 64 : 1));
      far(port).queue_frame(backlog[$]);
    end
    start = $realtime;
    while (!board.records[backlog[$].id].stamped && $realtime - start < 30000.0)
      #200.0;
    #(copy ? 12000.0 : 4000.0);

    // The new route applies to the whole backlog, whose tail the link reset may clear
    foreach (backlog[i]) begin
      board.allow_loss_frame(backlog[i].id);
      board.records[backlog[i].id].target_port = port;
      board.records[backlog[i].id].target_vc = 2;
      board.records[backlog[i].id].discard = !copy;
    end
    for (int l = 0; l < 2; l++) begin
      partner_lane far_side;
      far_side = far_lane(2 * port + l);
      foreach (far_side.held[i])
        board.allow_loss_frame(far_side.held[i].frame.id);
    end

    // Discard the backlog's VC 0, or copy it to VC 2 of the port itself
    route = block_route(port);
    route[16 * port +: 4] = copy ? {1'b1, 1'(port), 2'd2} : 4'h2;

    // The far end restarts with its INIT words held back, and lets them go at a set time from the
    // moment the route write takes effect
    far_lane(2 * port).withhold_init = 1;
    far_lane(2 * port + 1).withhold_init = 1;
    far_restart(port, 20.0);
    #4000.0;
    link_reset_seen = -1.0;
    fork
      spi.write(REG_ROUTE, route);
      begin
        #(3950.0 + offset);
        released = $realtime;
        far_lane(2 * port).withhold_init = 0;
        far_lane(2 * port + 1).withhold_init = 0;

        // A far lane enters RUN together with the chip lane that performs the link reset
        while (!far_lane(2 * port).running && !far_lane(2 * port + 1).running && $realtime - released < 10000.0)
          #5.0;
        link_reset_seen = $realtime;
      end
    join
    wait_running(4'hF, 20000.0, "lane_start_after_far_reset");
    #(copy ? 12000.0 : 6000.0);

    // Frames copied before the link reset may still be lost with the lanes' held frames, so only the count is shown
    delivered = 0;
    foreach (backlog[i])
      if (board.records[backlog[i].id].delivered)
        delivered++;
    note($sformatf("port %s round %0d (%s): INIT released at %0.0f ns and link reset at %0.0f ns from the route write, %0d of %0d delivered",
                   port == 0 ? "A" : "B", round, copy ? "copy" : "discard", offset,
                   link_reset_seen - released + offset, delivered, backlog.size()));
    if (!copy && delivered != 0)
      fail("release_discard", $sformatf("port %0d round %0d: %0d frames delivered on a disabled route", port, round,
                                        delivered));
    set_route(block_route(port));
  endtask

  // The first frames after a link reset carry link numbers from 0, where the release point restarts
  task automatic frames_after_link_reset(int port, int round);
    sfr_frame fresh[$];
    real start;
    int missing;

    for (int i = 0; i < 3; i++) begin
      fresh.push_back(board.make_frame(port, 3, $urandom_range(8, 1)));
      far(port).queue_frame(fresh[$]);
    end
    start = $realtime;
    missing = fresh.size();
    while (missing > 0 && $realtime - start < 20000.0) begin
      #200.0;
      missing = 0;
      foreach (fresh[i])
        if (!board.records[fresh[i].id].delivered)
          missing++;
    end
    if (missing > 0)
      fail("release_after_link_reset", $sformatf("port %0d round %0d: %0d of the %0d frames sent after the link reset not delivered in 20 us",
                                                 port, round, missing, fresh.size()));
  endtask

  task automatic test_release();
    int counts[4];
    bit [31:0] value;

    bring_up();
    set_route(ROUTE_BLOCK_A);
    set_timers(32, 255, 4);
    clear_counters();

    // Port B stalls on its window while far end B holds its release point, and its VC 0 region
    // fills from far end B, so port A's VC 0 waits behind it in every round
    note("phase 1: port B stalled with its VC 0 region full");
    far(1).hold_release = 1;
    send(0, 66, 1, 1, 1);
    #30000.0;
    send(1, 4, 1, 1, 0);
    #5000.0;

    note("phase 2: link reset of port A during a release that discards the backlog");
    for (int round = 0; round < 20; round++)
      release_round(0, round, 0, -400.0 + 150.0 * round + $urandom_range(100, 0));

    note("phase 3: link reset of port A during a release that copies the backlog to port A");
    for (int round = 0; round < 8; round++)
      release_round(0, round, 1, -1200.0 + 200.0 * round + $urandom_range(100, 0));

    note("phase 4: port B released, counters");
    far(1).hold_release = 0;
    set_route(ROUTE_DEFAULT);
    drain("phase 4", 60000.0);
    read_port(0, counts);
    note($sformatf("PORT_ERR A: skipped %0d route discards %0d dropped %0d ignored FCT %0d", counts[SKIPPED],
                   counts[ROUTE_DISCARDS], counts[DROPPED], counts[FCT_IGNORED]));
    expect_count("release_skipped", "skipped frames on A", counts[SKIPPED], 0, 0);
    reg_read(REG_IRQ_STATUS, value);
    if (!value[8])
      fail("release_link_reset_event", $sformatf("IRQ_STATUS %08h without link reset A", value));

    // The same with the ports swapped, and after each round new frames through port B
    note("phase 5: port A stalled with its VC 0 region full");
    set_route(ROUTE_BLOCK_B);
    reg_write(REG_IRQ_STATUS, 32'hFFFF);
    far(0).hold_release = 1;
    send(1, 66, 1, 1, 1);
    #30000.0;
    send(0, 4, 1, 1, 0);
    #5000.0;

    note("phase 6: link reset of port B during a release that discards the backlog, then new frames");
    for (int round = 0; round < 24; round++) begin
      release_round(1, round, 0, -400.0 + 75.0 * round + $urandom_range(60, 0));
      frames_after_link_reset(1, round);
    end

    note("phase 7: port A released, counters");
    far(0).hold_release = 0;
    set_route(ROUTE_DEFAULT);
    drain("phase 7", 60000.0);
    read_port(1, counts);
    note($sformatf("PORT_ERR B: skipped %0d route discards %0d dropped %0d ignored FCT %0d", counts[SKIPPED],
                   counts[ROUTE_DISCARDS], counts[DROPPED], counts[FCT_IGNORED]));
    expect_count("release_skipped", "skipped frames on B", counts[SKIPPED], 0, 0);
    reg_read(REG_IRQ_STATUS, value);
    if (!value[9])
      fail("release_link_reset_event", $sformatf("IRQ_STATUS %08h without link reset B", value));
  endtask

  // Interrupt sources one at a time, each behind its own enable
  task automatic check_irq_bits(bit [15:0] expected, string what);
    bit [31:0] value;
    reg_read(REG_IRQ_STATUS, value);
    if (value[15:0] !== expected)
      fail("irq_status", $sformatf("%s: IRQ_STATUS %04h, expected %04h", what, value[15:0], expected));
    for (int bit_index = 0; bit_index < 16; bit_index++)
      if (expected[bit_index]) begin
        reg_write(REG_IRQ_ENABLE, ~(32'h1 << bit_index) & 32'hFFFF & ~32'(expected));
        #(3.0 * core_period);
        if (irq !== 1'b0)
          fail("irq_masked", $sformatf("%s: irq high with IRQ_STATUS bit %0d masked", what, bit_index));
        reg_write(REG_IRQ_ENABLE, 32'h1 << bit_index);
        #(3.0 * core_period);
        if (irq !== 1'b1)
          fail("irq_enabled", $sformatf("%s: irq low with IRQ_STATUS bit %0d enabled", what, bit_index));
        reg_write(REG_IRQ_STATUS, 32'h1 << bit_index);
        #(3.0 * core_period);
        if (irq !== 1'b0)
          fail("irq_cleared", $sformatf("%s: irq high after IRQ_STATUS bit %0d cleared", what, bit_index));
      end
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_expect(REG_IRQ_STATUS, 32'h0, "irq_w1c");
  endtask

  task automatic test_interrupt();
    sfr_frame lost;

    bring_up();
    reg_write(REG_IRQ_STATUS, 32'hFFFF);
    reg_expect(REG_IRQ_STATUS, 32'h0, "irq_w1c");

    note("phase 1: lane left and entered RUN, each lane");
    for (int lane = 0; lane < 4; lane++) begin
      hold_los(lane, 200.0);
      wait_running(4'hF, 20000.0, "lane_start_after_los");
      #1000.0;
      check_irq_bits(16'h0011 << lane, $sformatf("loss of signal on %s", lane_name(lane)));
    end

    note("phase 2: link reset, each port");
    for (int port = 0; port < 2; port++) begin
      board.allow_loss(port, -1);
      board.allow_loss(-1, port);
      if (port == 0)
        partner_a.far_reset(20.0);
      else
        partner_b.far_reset(20.0);
      wait_running(4'hF, 20000.0, "lane_start_after_far_reset");
      #2000.0;
      check_irq_bits((16'h0100 << port) | (16'h0033 << (2 * port)), $sformatf("far reset of port %0d", port));
    end

    note("phase 3: frame skipped on port A");
    set_timers(32, 1, 4);
    far(0).lane_allowed[0] = 0;
    far_lane(1).drop_frame = 1;
    lost = board.make_frame(0, 0, 4);
    board.allow_loss_frame(lost.id);
    far(0).queue_frame(lost);
    while (!board.records[lost.id].stamped)
      #20.0;
    far(0).lane_allowed[0] = 1;
    far(0).lane_allowed[1] = 0;
    send(0, 3, 2, 4, 1);
    #8000.0;
    far(0).lane_allowed[1] = 1;
    drain("phase 3", 40000.0);
    #15000.0;
    set_timers(32, 64, 4);
    check_irq_bits(16'h0400, "skip on port A");

    note("phase 4: held frames discarded at the hold limit on b1, nothing reported for an empty buffer");
    set_timers(32, 64, 1);
    far_lane(3).drop_ack = 1000000;
    send(0, 4, 4, 8);
    #5000.0;
    hold_los(3, 12000.0);
    far_lane(3).drop_ack = 0;
    wait_running(4'hF, 20000.0, "lane_start_after_los");
    #2000.0;
    drain("phase 4", 40000.0);
    check_irq_bits(16'h8088, "hold limit on b1 with frames held");
    settle(2, "setup_idle");
    hold_los(2, 12000.0);
    wait_running(4'hF, 20000.0, "lane_start_after_los");
    #2000.0;
    check_irq_bits(16'h0044, "hold limit on b0 with nothing held");
    set_timers(32, 64, 4);

  endtask

  // Words of a chip lane after a chip reset: INIT first, within 8 lane cycles, then only INIT up to
  // the FCT that the lane sends on entry to RUN
  task automatic check_restart_words(int lane, real released);
    word_t first;
    int first_fct;

    if (seen[lane].size() == 0) begin
      fail("reset_first_init", $sformatf("%s: no word but IDLE after the chip reset", lane_name(lane)));
      return;
    end
    first = seen[lane][0].word;
    if (!(first.k && first.bytes[0] == K_INIT))
      fail("reset_first_init", $sformatf("%s: first word after the chip reset is %s", lane_name(lane),
                                         word_name(first)));
    else begin
      if (seen[lane][0].at - released > 13.0 * LANE_CYCLE)
        fail("reset_init_time", $sformatf("%s: first INIT complete %0.1f ns after rst_n rose, later than 8 lane cycles and the word",
                                          lane_name(lane), seen[lane][0].at - released));
      if (first.bytes[1][7:4] != 4'd0 || first.bytes[2][7:5] != 3'b001)
        fail("reset_init_fields", $sformatf("%s: first INIT after the chip reset is %s, expected start 0, ack_valid 0, running 0, link_reset 1",
                                            lane_name(lane), word_name(first)));
    end

    first_fct = -1;
    foreach (seen[lane][i])
      if (first_fct < 0 && seen[lane][i].word.k && seen[lane][i].word.bytes[0] == K_FCT)
        first_fct = i;
    if (first_fct < 0)
      fail("reset_run_fct", $sformatf("%s: no FCT after the lane started again", lane_name(lane)));
    for (int i = 0; i < first_fct; i++)
      if (!(seen[lane][i].word.k && seen[lane][i].word.bytes[0] == K_INIT))
        fail("reset_start_words", $sformatf("%s: %s sent after the chip reset, before the lane entered RUN",
                                            lane_name(lane), word_name(seen[lane][i].word)));
  endtask

  // Chip reset of 20 ns in traffic, each round at another phase of the lane clocks
  task automatic test_tx_reset();
    real released;
    int runs[4];

    bring_up();
    for (int round = 0; round < 6; round++) begin
      note($sformatf("phase %0d: chip reset of 20 ns in traffic, %0.1f ns into the round", round + 1,
                     2500.0 + 3.3 * round));
      send(0, 8, 1, 16);
      send(1, 8, 1, 16);
      #(2500.0 + 3.3 * round);
      forget_seen();
      for (int lane = 0; lane < 4; lane++)
        runs[lane] = far_lane(lane).runs;
      chip_reset(20.0);
      released = $realtime;
      start_lanes();

      // Wait for every far lane to enter RUN again, because some leave RUN later than others return
      for (int lane = 0; lane < 4; lane++)
        while (far_lane(lane).runs == runs[lane] && $realtime - released < 20000.0)
          #50.0;
      wait_running(4'hF, 20000.0, "lane_start_after_reset");
      #(8.0 * WORD_TIME);
      for (int lane = 0; lane < 4; lane++)
        check_restart_words(lane, released);
      note($sformatf("first INIT complete %0.1f, %0.1f, %0.1f and %0.1f ns after rst_n rose",
                     seen[0].size() > 0 ? seen[0][0].at - released : -1.0,
                     seen[1].size() > 0 ? seen[1][0].at - released : -1.0,
                     seen[2].size() > 0 ? seen[2][0].at - released : -1.0,
                     seen[3].size() > 0 ? seen[3][0].at - released : -1.0));
      send(0, 6, 1, 32);
      send(1, 6, 1, 32);
      drain($sformatf("phase %0d", round + 1), 40000.0);
    end
  endtask

  // Core clock held low and pulsed by hand
  task automatic hold_core_clock();
    @(negedge core_clk);
    core_clock_held = 1;
  endtask

  task automatic pulse_core_clock();
    #(core_period / 2.0);
    core_clk = 1'b1;
    #(core_period / 2.0);
    core_clk = 1'b0;
  endtask

  task automatic free_core_clock();
    #(core_period / 2.0);
    core_clock_held = 0;
  endtask

  // Chip reset with the core clock held, then a TIMERS write after a given number of core clock edges
  task automatic held_release_round(int edges, bit [31:0] written, bit [31:0] expected, string check);
    hold_core_clock();
    chip_reset(20.0);
    #(core_period);
    for (int i = 0; i < edges; i++)
      pulse_core_clock();
    reg_write(REG_TIMERS, written);
    free_core_clock();
    #(20.0 * core_period);
    reg_expect(REG_TIMERS, expected, check);
    start_lanes();
    wait_running(4'hF, 20000.0, "lane_start_after_reset");
  endtask

  // The core domain leaves chip reset after two rising edges of core_clk
  task automatic test_core_release();
    bring_up();

    note("phase 1: core clock held through a chip reset, one edge, then a TIMERS write");
    held_release_round(1, 32'h00050607, TIMERS_DEFAULT, "core_reset_one_edge");

    note("phase 2: core clock held through a chip reset, two edges, then a TIMERS write");
    held_release_round(2, 32'h00050607, 32'h00050607, "core_reset_two_edges");

    note("phase 3: a TIMERS write in the first core cycle after a chip reset");
    chip_reset(20.0);
    reg_write(REG_TIMERS, 32'h00030201);
    reg_expect(REG_TIMERS, 32'h00030201, "write_after_reset");
    reg_write(REG_TIMERS, TIMERS_DEFAULT);
    start_lanes();
    wait_running(4'hF, 20000.0, "lane_start_after_reset");

    note("phase 4: traffic after the held resets");
    send(0, 10, 1, 32);
    send(1, 10, 1, 32);
    drain("phase 4", 40000.0);
  endtask

  // Test mode resets every domain straight from rst_n, whatever the lane enables, los and spi_cs_n
  task automatic test_test_reset();
    real start;

    bring_up();
    send(0, 10, 1, 32);
    send(1, 10, 1, 32);
    #3000.0;

    // Wait for both far ends to re-arm, so that the chip reset of phase 3 is a link reset at both
    // Without it, the frames in flight to a far end that is not re-armed are lost, and the chip
    // skips their numbers only after its skip timeout, which is longer than the drain below.
    start = $realtime;
    while (!(far(0).link_armed && far(1).link_armed) && $realtime - start < 20000.0)
      #100.0;
    if (!(far(0).link_armed && far(1).link_armed))
      fail("setup_far_armed", $sformatf("far ends armed %0d and %0d 20 us after the frames", far(0).link_armed,
                                        far(1).link_armed));

    note("phase 1: shift mode with the scan clock at 25 MHz, los high on every lane");
    test_pins_free = 1;
    spi.judge_miso = 0;
    for (int lane = 0; lane < 4; lane++) begin
      far_lane(lane).expect_clean = 0;
      far_lane(lane).lock_checks = 0;
    end
    board.allow_loss(0, -1);
    board.allow_loss(1, -1);
    hold_core_clock();
    test_mode = 1'b1;
    scan_en = 1'b1;
    core_period = 40.0;
    partner_a.los = 2'b11;
    partner_b.los = 2'b11;
    free_core_clock();
    #2000.0;

    note("phase 2: rst_n low in test mode");
    rst_n = 1'b0;
    #(3.0 * core_period);
    if (a0_txd[4:1] !== 4'b0 || a1_txd[4:1] !== 4'b0 || b0_txd[4:1] !== 4'b0 || b1_txd[4:1] !== 4'b0)
      fail("test_mode_reset_txd", $sformatf("txd[4:1] %h %h %h %h with rst_n low in test mode", a0_txd[4:1],
                                            a1_txd[4:1], b0_txd[4:1], b1_txd[4:1]));
    if (spi_miso !== 1'b0 || irq !== 1'b0)
      fail("test_mode_reset_outputs", $sformatf("spi_miso %b irq %b with rst_n low in test mode", spi_miso, irq));
    rst_n = 1'b1;
    #(10.0 * core_period);

    note("phase 3: back to functional operation through a chip reset");
    hold_core_clock();
    scan_en = 1'b0;
    test_mode = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.47;
    partner_a.los = 2'b00;
    partner_b.los = 2'b00;
    free_core_clock();
    #200.0;
    test_pins_free = 0;
    forget_seen();
    chip_reset(20.0);
    spi.judge_miso = 1;
    for (int lane = 0; lane < 4; lane++) begin
      far_lane(lane).expect_clean = 1;
      far_lane(lane).lock_checks = 1;
    end
    start_lanes();
    wait_running(4'hF, 20000.0, "lane_start_after_test_mode");
    reg_expect(REG_STATUS, 32'h0000000F, "status_after_test_mode");
    reg_expect(REG_TIMERS, TIMERS_DEFAULT, "reset_value_timers");
    send(0, 10, 1, 32);
    send(1, 10, 1, 32);
    drain("phase 3", 40000.0);
  endtask

  // INIT words of chip lane b0 seen since a time
  function automatic int chip_inits(real since, output bit acked, output bit [3:0] ack_num);
    int count;
    count = 0;
    acked = 0;
    ack_num = 4'd0;
    foreach (seen[2][i])
      if (seen[2][i].at > since && seen[2][i].word.k && seen[2][i].word.bytes[0] == K_INIT) begin
        count++;
        if (seen[2][i].word.bytes[2][7] && !acked) begin
          acked = 1;
          ack_num = seen[2][i].word.bytes[1][3:0];
        end
      end
    return count;
  endfunction

  // An INIT with ack_valid = 0 whose CRC-8 is 0xEE and whose last symbol starts at positive disparity,
  // so that it ends in D.14.7. The receiver ignores the five low bits of b2, which widen the choice.
  function automatic word_t init_ending_d14();
    word_t word;
    bit rd;
    for (int low = 0; low < 32; low++)
      for (int b1 = 16; b1 < 256; b1++) begin
        word = control_word(K_INIT, 8'(b1), {3'b001, 5'(low)});
        if (word.bytes[3] == 8'hEE) begin
          rd = own_rd;
          for (int i = 0; i < 3; i++)
            void'(encode(word.bytes[i], i == 0, rd));
          if (rd)
            return word;
        end
      end
    fail("alternate_setup", "no INIT with ack_valid = 0 ends in D.14.7 at positive disparity");
    return word;
  endfunction

  // D.14.7 at positive disparity must take its A7 form. Its P7 form holds a comma across bits c to h,
  // and the bit shift moves that comma through every phase of the receive capture.
  task automatic test_alternate_form();
    word_t bad;
    word_t good;
    bit acked;
    bit [3:0] ack_num;
    real sent;
    int inits;

    own_b0 = 1;
    far_lane(2).expect_clean = 0;
    far_lane(2).lock_checks = 0;
    far(1).lane_allowed[0] = 0;
    #200.0;
    rst_n = 1'b1;
    far(0).mark_chip_reset();
    far(1).mark_chip_reset();
    note("phase 0: chip reset released, lane b0 faces a far end of hand-made codes");
    start_lanes();
    wait_running(4'b1011, 20000.0, "lane_start");

    for (int shift = 0; shift < 10; shift++) begin
      note($sformatf("round %0d: INIT ending in D.14.7 in its P7 form at positive disparity, stream shifted by %0d bits",
                     shift, shift));

      // A disable and enable start lane b0 afresh, with no INIT received
      reg_write(REG_CONTROL, 32'hB);
      #1000.0;
      reg_write(REG_CONTROL, 32'hF);

      // Shift the stream by one bit, align on IDLE words, then the spoiled INIT
      wait (own_bits.size() < 5);
      own_bits.push_back(shift % 2 == 0);
      for (int i = 0; i < 8; i++)
        own_word(idle_word());
      bad = init_ending_d14();
      own_word(bad, 1);
      for (int i = 0; i < 4; i++)
        own_word(idle_word());
      sent = $realtime + 14.0 * WORD_TIME;
      #3000.0;
      inits = chip_inits(sent, acked, ack_num);
      if (inits < 4)
        fail("alternate_setup", $sformatf("round %0d: %0d INIT words from chip lane b0 in 3 us", shift, inits));
      if (acked)
        fail("alternate_7_code_error", $sformatf("round %0d: chip lane b0 took %s ending in D.14.P7 at positive disparity as good (ack_num %0d)",
                                                 shift, word_name(bad), ack_num));

      // The same INIT in proper codes must be taken
      good = control_word(K_INIT, 8'h60, 8'h20);
      wait (own_bits.size() < 5);
      own_word(good);
      sent = $realtime;
      #3000.0;
      inits = chip_inits(sent, acked, ack_num);
      if (!acked || ack_num != 4'd6)
        fail("alternate_setup", $sformatf("round %0d: chip lane b0 did not take a good INIT (ack_valid %0d, ack_num %0d)",
                                          shift, acked, ack_num));
    end

    note("phase 11: lane b0 back to the far-end model");
    reg_write(REG_CONTROL, 32'hB);
    own_b0 = 0;
    far(1).lane_allowed[0] = 1;
    #1000.0;
    reg_write(REG_CONTROL, 32'hF);
    wait_running(4'hF, 20000.0, "lane_enable");
    far_lane(2).expect_clean = 1;
    far_lane(2).lock_checks = 1;
    send(0, 8, 1, 32);
    send(1, 8, 1, 32);
    drain("phase 11", 40000.0);
  endtask

  // scan_en high with test_mode low: the core reads every lane data input and spi_mosi as low,
  // while the clocks and transmit data stay functional
  task automatic test_scan_enable();
    bit [31:0] value;
    int counts[4];
    int edges[2];
    real start;
    real window_start;

    bring_up();
    clear_counters();
    reg_write(REG_IRQ_STATUS, 32'hFFFF);
    send(0, 12, 1, 32);
    send(1, 12, 1, 32);
    #2000.0;

    note("phase 1: scan_en high with test_mode low in traffic");
    test_pins_free = 1;
    forget_seen();
    scan_en = 1'b1;
    start = $realtime;

    // Each lane reads a run of code errors, so it leaves RUN and sends the START sequence
    wait_far_left(4'hF, 5000.0, "scan_enable_lanes_left");

    // Count forwarded clock edges over 2 us
    edges = '{0, 0};
    window_start = $realtime;
    fork
      while ($realtime - window_start < 2000.0) begin
        @(posedge a_txclk);
        edges[0]++;
      end
      while ($realtime - window_start < 2000.0) begin
        @(posedge b_txclk);
        edges[1]++;
      end
    join
    if (edges[0] < 99 || edges[0] > 101 || edges[1] < 99 || edges[1] > 101)
      fail("scan_enable_clocks", $sformatf("%0d and %0d rising edges on a_txclk and b_txclk in 2 us", edges[0],
                                           edges[1]));

    // A command byte read as 0x00 is a read of ID, whatever the master sends
    reg_read(REG_STATUS, value);
    if (value !== CHIP_ID)
      fail("scan_enable_mosi", $sformatf("STATUS read with scan_en high returned %08h, expected ID %08h", value,
                                         CHIP_ID));
    reg_write(REG_CONTROL, 32'h0);
    for (int lane = 0; lane < 4; lane++) begin
      bit init_seen;
      init_seen = 0;
      foreach (seen[lane][i])
        if (seen[lane][i].word.k && seen[lane][i].word.bytes[0] == K_INIT)
          init_seen = 1;
      if (!init_seen)
        fail("scan_enable_start", $sformatf("%s: no INIT from the chip with scan_en high", lane_name(lane)));
    end
    for (int lane = 0; lane < 4; lane++)
      if (far_lane(lane).running)
        fail("scan_enable_lanes_left", $sformatf("far lane %s in RUN %0.1f us after scan_en rose", lane_name(lane),
                                                 ($realtime - start) / 1000.0));

    note("phase 2: scan_en low, lanes start again and the held frames follow");
    scan_en = 1'b0;
    #100.0;
    test_pins_free = 0;
    wait_running(4'hF, 20000.0, "lane_start_after_scan_enable");
    reg_expect(REG_CONTROL, 32'h0000000F, "scan_enable_write_ignored");
    reg_expect(REG_STATUS, 32'h0000000F, "status_running");
    for (int lane = 0; lane < 4; lane++) begin
      read_lane(lane, counts);
      expect_count("scan_enable_restarts", $sformatf("restarts on %s after scan_en", lane_name(lane)),
                   counts[RESTARTS], 1, 1);
    end
    reg_read(REG_IRQ_STATUS, value);
    if (value[7:0] !== 8'hFF)
      fail("scan_enable_irq", $sformatf("IRQ_STATUS %08h, expected every lane left and entered RUN", value));
    drain("phase 2", 60000.0);
  endtask

  // On the netlist, scan_en high with test_mode low shifts every scan flop on its functional clock,
  // so the chip's state is lost and only the chip reset that follows is judged
  task automatic test_scan_enable_netlist();
    real released;
    real written;
    int runs[4];
    bit latency[4];

    bring_up();
    reg_write(REG_TIMERS, 32'h00030201);
    reg_write(REG_IRQ_ENABLE, 32'h0000FFFF);
    send(0, 12, 1, 32);
    send(1, 12, 1, 32);
    #2000.0;

    note("phase 1: scan_en high with test_mode low in traffic, netlist");
    test_pins_free = 1;
    watch_off = 1;
    spi.judge_miso = 0;
    for (int lane = 0; lane < 4; lane++) begin
      far_lane(lane).expect_clean = 0;
      far_lane(lane).lock_checks = 0;
      latency[lane] = far_lane(lane).check_latency;
      far_lane(lane).check_latency = 0;
    end
    board.allow_loss(0, -1);
    board.allow_loss(1, -1);
    scan_en = 1'b1;
    #10000.0;
    scan_en = 1'b0;
    #100.0;
    test_pins_free = 0;

    note("phase 2: chip reset of 20 ns after scan_en");
    forget_seen();
    for (int lane = 0; lane < 4; lane++)
      runs[lane] = far_lane(lane).runs;
    rst_n = 1'b0;
    #10.0;
    if ({a0_txd, a1_txd, b0_txd, b1_txd} !== 20'b0 || a_txclk !== 1'b0 || b_txclk !== 1'b0)
      fail("scan_enable_reset_txd", $sformatf("txd %h %h %h %h, txclk %b %b in the chip reset after scan_en",
                                              a0_txd, a1_txd, b0_txd, b1_txd, a_txclk, b_txclk));
    if (spi_miso !== 1'b0 || irq !== 1'b0)
      fail("scan_enable_reset_outputs", $sformatf("spi_miso %b irq %b in the chip reset after scan_en", spi_miso,
                                                  irq));
    #10.0;
    watch_off = 0;
    rst_n = 1'b1;
    released = $realtime;
    far(0).mark_chip_reset();
    far(1).mark_chip_reset();
    spi.judge_miso = 1;
    for (int lane = 0; lane < 4; lane++) begin
      far_lane(lane).expect_clean = 1;
      far_lane(lane).lock_checks = 1;
    end

    // Read the reset values while the lanes stay disabled, then start them
    note("phase 3: registers at their reset values, lanes start on the CONTROL write");
    reg_expect(REG_ID, CHIP_ID, "scan_enable_reset_id");
    reg_expect(REG_CONTROL, 32'h00000000, "scan_enable_reset_control");
    reg_expect(REG_ROUTE, ROUTE_DEFAULT, "scan_enable_reset_route");
    reg_expect(REG_TIMERS, TIMERS_DEFAULT, "scan_enable_reset_timers");
    reg_expect(REG_IRQ_ENABLE, 32'h0, "scan_enable_reset_irq_enable");
    reg_expect(REG_STATUS, 32'h00000000, "status_disabled");
    start_lanes();
    written = $realtime;

    // Wait for every far lane to enter RUN again, since a far lane learns of the reset from INIT words only
    for (int lane = 0; lane < 4; lane++)
      while (far_lane(lane).runs == runs[lane] && $realtime - written < 20000.0)
        #50.0;

    // Time ACKs again only once each far lane has restarted, because frames that the far end sent
    // while scan_en was high stay unanswered until its lane leaves RUN
    for (int lane = 0; lane < 4; lane++)
      far_lane(lane).check_latency = latency[lane];
    wait_running(4'hF, 20000.0, "lane_start_after_scan_enable");
    #(8.0 * WORD_TIME);
    for (int lane = 0; lane < 4; lane++)
      check_restart_words(lane, released);
    reg_expect(REG_CONTROL, 32'h0000000F, "control_after_start");
    reg_expect(REG_STATUS, 32'h0000000F, "status_running");

    note("phase 4: traffic after the chip reset");
    send(0, 10, 1, 32);
    send(1, 10, 1, 32);
    drain("phase 4", 60000.0);
  endtask

  // Chip reset in SPI transfers
  bit miso_quiet;
  bit miso_seen;
  string miso_case;

  always @(spi_miso or miso_quiet)
    if (miso_quiet && !miso_seen && spi_miso !== 1'b0) begin
      miso_seen = 1;
      fail("spi_reset_miso", $sformatf("%s: spi_miso %b at %0.1f ns, after a chip reset in the transfer and before spi_cs_n fell again",
                                       miso_case, spi_miso, $realtime));
    end

  task automatic expect_reset_values(string what);
    bit [6:0] addresses[4] = '{REG_ROUTE, REG_CONTROL, REG_TIMERS, REG_IRQ_ENABLE};
    bit [31:0] expected[4] = '{ROUTE_DEFAULT, 32'h0, TIMERS_DEFAULT, 32'h0};
    string names[4] = '{"ROUTE", "CONTROL", "TIMERS", "IRQ_ENABLE"};
    bit [31:0] value;

    foreach (addresses[i]) begin
      reg_read(addresses[i], value);
      if (value !== expected[i])
        fail("spi_reset_registers", $sformatf("%s: %s reads %08h, expected its reset value %08h", what, names[i], value,
                                              expected[i]));
    end
  endtask

  // Reset times are taken from the fall of spi_cs_n, so rising edge n comes at 100 n - 50 ns
  task automatic reset_in_transfer(string what, bit [7:0] command, bit [31:0] data, int edges, real reset_at,
                                   real length);
    bit [31:0] unused;
    int failures;

    note($sformatf("%s: command %02h, data %08h, %0d edges, rst_n low for %0.0f ns from %0.0f ns", what, command,
                   data, edges, length, reset_at));
    failures = fail_count;
    miso_case = what;
    miso_seen = 0;
    fork
      begin
        if (reset_at < 0.0)
          #(-reset_at);
        spi.transfer(command, data, edges, unused);
      end
      begin
        if (reset_at > 0.0)
          #(reset_at);
        fork
          chip_reset(length);
          begin
            #10.0;
            miso_quiet = 1;
          end
        join
      end
    join
    miso_quiet = 0;
    expect_reset_values(what);
    if (fail_count == failures)
      note($sformatf("%s: transfer lost, spi_miso low", what));
    else
      note($sformatf("%s: %0d checks failed", what, fail_count - failures));
  endtask

  // Each case's data is chosen so that the rest of the transfer, decoded as a new command from the
  // first edge after rst_n rises, is a write of a listed register or a read of a non-zero one
  task automatic test_spi_reset();
    real delays[6] = '{1.0, 3.0, 8.0, 17.0, 40.0, 120.0};
    real lengths[6] = '{20.0, 80.0, 35.0, 60.0, 25.0, 50.0};
    bit [31:0] value;
    bit [31:0] pattern;

    #200.0;
    rst_n = 1'b1;
    far(0).mark_chip_reset();
    far(1).mark_chip_reset();
    note("phase 0: chip reset released, every lane disabled");
    expect_reset_values("after the first chip reset");

    note("phase 1: chip reset before the first spi_sclk edge");
    reset_in_transfer("write IRQ_ENABLE, reset before edge 1", 8'h86, 32'hCDBAFD0D, 48, 10.0, 20.0);
    reset_in_transfer("write ROUTE, reset before edge 1", 8'h82, 32'h09ECF441, 48, 5.0, 40.0);
    reset_in_transfer("write CONTROL, spi_cs_n falls in the reset", 8'h81, 32'h0000000E, 48, -30.0, 60.0);
    reset_in_transfer("write TIMERS, spi_cs_n falls in the reset", 8'h83, 32'h00123456, 48, -50.0, 80.0);
    reset_in_transfer("read ID, reset before edge 1", 8'h00, 32'h0, 48, 15.0, 30.0);

    note("phase 2: chip reset around the edges of the command byte");
    reset_in_transfer("write CONTROL, reset around edge 1", 8'h81, 32'h0000000E, 48, 40.0, 20.0);
    reset_in_transfer("write ID, reset around edge 2", 8'h80, 32'h9ABCDEF0, 48, 120.0, 50.0);
    reset_in_transfer("write STATUS, reset around edge 5", 8'h84, 32'h300005A5, 48, 440.0, 20.0);
    reset_in_transfer("write IRQ_ENABLE, reset around edge 6", 8'h86, 32'h0C02AAAA, 48, 520.0, 45.0);
    reset_in_transfer("write TIMERS, reset around edge 7", 8'h83, 32'h04ABCDEF, 48, 600.0, 80.0);
    reset_in_transfer("write ROUTE, reset between edges 8 and 9", 8'h82, 32'h8612345A, 48, 770.0, 30.0);

    note("phase 3: chip reset around later edges");
    reset_in_transfer("write TIMERS, reset around edge 12", 8'h83, 32'h5820ABCD, 64, 1130.0, 35.0);
    reset_in_transfer("write ROUTE, reset around falling edge 20", 8'h82, 32'h12083F27, 64, 1985.0, 30.0);
    reset_in_transfer("read ROUTE, reset around edge 28", 8'h02, 32'h0, 48, 2720.0, 60.0);
    reset_in_transfer("write CONTROL, reset around edge 40", 8'h81, 32'h0000000F, 48, 3925.0, 50.0);
    reset_in_transfer("write TIMERS, reset 8 ns after edge 40", 8'h83, 32'h00010203, 48, 3958.0, 20.0);
    reset_in_transfer("write ROUTE, reset after edge 48", 8'h82, 32'h01234567, 48, 4810.0, 30.0);
    reset_in_transfer("write IRQ_ENABLE over 96 edges, reset around edge 60", 8'h86, 32'h00001111, 96, 5930.0, 40.0);

    note("phase 4: transfers that start soon after rst_n rises with spi_cs_n high");
    foreach (delays[i]) begin
      chip_reset(lengths[i]);
      #(delays[i]);
      if (i % 2 == 0) begin
        pattern = 32'h0000A5C3 ^ 32'(i);
        reg_write(REG_IRQ_ENABLE, pattern);
        reg_read(REG_IRQ_ENABLE, value);
        if (value !== pattern)
          fail("spi_after_reset", $sformatf("write of IRQ_ENABLE from %0.0f ns after a %0.0f ns chip reset: reads %08h, expected %08h",
                                            delays[i], lengths[i], value, pattern));
      end
      else begin
        reg_read(REG_ID, value);
        if (value !== CHIP_ID)
          fail("spi_after_reset", $sformatf("read of ID from %0.0f ns after a %0.0f ns chip reset returned %08h", delays[i],
                                            lengths[i], value));
      end
    end
    expect_reset_values("after the last chip reset");
  endtask

  // First comma after a receive reset
  int lane_ignored[4];

  function automatic int chip_start_before(int lane, real limit);
    int start;
    start = -1;
    foreach (seen[lane][i])
      if (seen[lane][i].at <= limit && seen[lane][i].word.k && seen[lane][i].word.bytes[0] == K_INIT)
        start = seen[lane][i].word.bytes[1][7:4];
    return start;
  endfunction

  // The far lane sends IDLE only from before los rises, so that its one INIT after los falls is the
  // first comma, and sends no other INIT until the chip's answer has been judged
  task automatic first_comma_round(int lane, bit from_run, bit positive, int slip_bits, real gap);
    partner_lane far_side;
    string what;
    string origin;
    real los_fall;
    real sent;
    real answered;
    int chip_start;
    int counts[4];
    bit enters_run;
    string answer;
    bit [3:0] far_start;
    int failures;

    failures = fail_count;
    far_side = far_lane(lane);
    if (from_run)
      origin = "RUN";
    else
      origin = "START";
    what = $sformatf("%s from %s, first K28.1 at %s disparity", lane_name(lane), origin,
                     positive ? "positive" : "negative");
    note($sformatf("round: %s, %0d bits of slip, INIT from %0.0f ns after los falls", what, slip_bits, gap));

    // Hold the lane in START with no INIT from the far end
    far_side.withhold_init = 1;
    if (!from_run) begin
      reg_write(REG_CONTROL, 32'hF & ~(32'h1 << lane));
      wait_far_left(4'(1 << lane), 5000.0, "first_comma_setup");
      reg_write(REG_CONTROL, 32'hF);
      #1000.0;
      read_lane(lane, counts);
      expect_count("first_comma_ignored", $sformatf("%s: ignored control words after the enable", what),
                   counts[IGNORED] - lane_ignored[lane], 0, 0);
      lane_ignored[lane] = counts[IGNORED];
    end

    // Mute the line, los for 300 ns, then one INIT after a gap
    far_side.mute_rd = positive;
    far_side.mute_no_ack = !from_run;
    far_side.mute_until = 1.0e15;
    far_side.mute = 1;
    forget_seen();
    hold_los(lane, 300.0);
    los_fall = $realtime;
    far_side.slip(slip_bits);
    far_side.mute_until = los_fall + gap;
    far_side.withhold_init = 0;
    while (far_side.mute && $realtime - los_fall < gap + 1000.0)
      #5.0;
    far_side.withhold_init = 1;
    if (far_side.mute) begin
      far_side.mute = 0;
      fail("first_comma_setup", $sformatf("%s: far lane sent no INIT within 1 us", what));
    end
    sent = far_side.mute_end;
    #2000.0;

    // Judge the chip's answer
    chip_start = chip_start_before(lane, sent);
    far_start = far_side.mute_word.bytes[1][7:4];
    enters_run = far_side.mute_word.bytes[2][7] && far_side.mute_word.bytes[1][3:0] == 4'(chip_start);
    if (enters_run)
      answer = "FCT of entry to RUN";
    else
      answer = "INIT with ack_valid 1";
    answered = -1.0;
    foreach (seen[lane][i]) begin
      word_t word;
      word = seen[lane][i].word;
      if (answered < 0.0 && seen[lane][i].at > sent && word.k
          && ((enters_run && word.bytes[0] == K_FCT)
              || (!enters_run && word.bytes[0] == K_INIT && word.bytes[2][7] && word.bytes[1][3:0] == far_start)))
        answered = seen[lane][i].at;
      if (seen[lane][i].at > los_fall && seen[lane][i].at < sent && word.k && word.bytes[0] == K_INIT && word.bytes[2][7])
        fail("first_comma_setup", $sformatf("%s: chip sent INIT with ack_valid 1 before the far end's INIT", what));
    end
    if (chip_start < 0)
      fail("first_comma_setup", $sformatf("%s: no INIT from the chip lane before the far end's INIT", what));
    else if (answered < 0.0) begin
      string words;
      words = "";
      foreach (seen[lane][i])
        if (seen[lane][i].at > sent && seen[lane][i].at < sent + 1500.0)
          words = {words, " ", word_name(seen[lane][i].word)};
      fail("first_comma_taken", $sformatf("%s: far end's first word %s at %0.3f us not taken, no %s from the chip in 2 us",
                                          what, word_name(far_side.mute_word), sent / 1000.0, answer));
      note($sformatf("%s: chip words after it:%s", what, words));
    end
    else if (answered - sent > 1000.0)
      fail("first_comma_taken", $sformatf("%s: chip answered the far end's INIT after %0.0f ns, more than one INIT period and the word",
                                          what, answered - sent));
    else
      note($sformatf("%s: %s answered by %s %0.0f ns after it was sent", what, word_name(far_side.mute_word), answer,
                     answered - sent));

    // Let the lane start, then nothing may have been counted
    far_side.withhold_init = 0;
    wait_running(4'hF, 20000.0, "first_comma_restart");
    read_lane(lane, counts);
    expect_count("first_comma_ignored", $sformatf("%s: ignored control words after the INIT", what),
                 counts[IGNORED] - lane_ignored[lane], 0, 0);
    lane_ignored[lane] = counts[IGNORED];
    if (fail_count == failures)
      note($sformatf("%s: INIT taken, nothing counted", what));
    else
      note($sformatf("%s: %0d checks failed", what, fail_count - failures));
  endtask

  task automatic test_first_comma();
    int counts[4];
    int round;

    bring_up();
    clear_counters();
    for (int lane = 0; lane < 4; lane++)
      lane_ignored[lane] = 0;

    note("phase 1: one clean INIT after los on each lane, from RUN and from START, at both disparities");
    round = 0;
    for (int lane = 0; lane < 4; lane++)
      for (int kind = 0; kind < 4; kind++) begin
        first_comma_round(lane, kind[1], !kind[0], (3 * round) % 10, 60.0 + real'((45 * round) % 320));
        round++;
      end

    note("phase 2: traffic after the lane starts");
    send(0, 8, 1, 32);
    send(1, 8, 1, 32);
    drain("phase 2", 40000.0);
    for (int lane = 0; lane < 4; lane++) begin
      read_lane(lane, counts);
      expect_count("first_comma_ignored", $sformatf("ignored control words on %s after traffic", lane_name(lane)),
                   counts[IGNORED] - lane_ignored[lane], 0, 0);
    end
  endtask

  // Credit after held-frame discards
  localparam real HOLD_LOS = 20000.0;
  localparam real RELEASE_LIMIT = 60000.0;
  localparam real FRAME_TIME = 68.0 * WORD_TIME;
  localparam real FCT_REFRESH = 256.0 * WORD_TIME;

  // TIMERS.skip of the next fresh start at both ends, and a shorter far skip timeout where a case
  // asks for one (0 keeps TIMERS.skip)
  int case_skip = 64;
  real far_skip_ns = 0.0;

  // Restart the chip and both far ends at once, so that each case begins with a link reset on both ports
  task automatic fresh_start(bit [3:0] lanes);
    board.allow_loss(0, -1);
    board.allow_loss(1, -1);
    for (int lane = 0; lane < 4; lane++) begin
      far_lane(lane).deaf_to_run = 0;
      far_lane(lane).drop_ack = 0;
      far_lane(lane).hold_disabled = 0;
      far_lane(lane).lose_frames = 0;
    end
    far(0).hold_release = 0;
    far(1).hold_release = 0;
    far(0).hide_empty = 0;
    far(1).hide_empty = 0;
    rst_n = 1'b0;
    fork
      far_restart(0, 20.0);
      far_restart(1, 20.0);
    join
    rst_n = 1'b1;
    far(0).mark_chip_reset();
    far(1).mark_chip_reset();
    set_route(ROUTE_DEFAULT);
    set_timers(32, case_skip, 1);
    for (int port = 0; port < 2; port++) begin
      far(port).set_skip(case_skip, core_period);
      if (far_skip_ns > 0.0)
        far(port).skip_limit = int'(far_skip_ns / LANE_CYCLE);
    end
    reg_write(REG_CONTROL, 32'(lanes));
    wait_running(lanes, 20000.0, "lane_start");
    #2000.0;
    reg_write(REG_IRQ_STATUS, 32'hFFFF);
    clear_counters();
    forget_seen();
  endtask

  // Frames from far end B, which the reset routes send out of port A
  task automatic queue_for_a(inout sfr_frame frames[$], input int count, int length, int vc);
    for (int i = 0; i < count; i++) begin
      frames.push_back(board.make_frame(1, vc, length));
      far(1).queue_frame(frames[$]);
    end
  endtask

  // Frames from a far end, one word to max_length words long, on VCs in turn
  task automatic queue_from(inout sfr_frame frames[$], input int port, int count, int max_length);
    for (int i = 0; i < count; i++) begin
      frames.push_back(board.make_frame(port, i % 4, $urandom_range(max_length, 1)));
      far(port).queue_frame(frames[$]);
    end
  endtask

  // Queue four 64-word frames and a 1-word frame, either behind them on VC 0 or on VC 1 once dist has
  // had time to choose the first 64-word frame
  task automatic queue_later(inout sfr_frame frames[$], input bit other_vc);
    queue_for_a(frames, 4, 64, 0);
    if (other_vc)
      #10000.0;
    queue_for_a(frames, 1, 1, other_vc ? 1 : 0);
  endtask

  // Time from queueing frames at far end B until all have reached far end A when port A must first
  // rewind: the way through port B, the quiet time and a full FCT refresh interval of the far lane,
  // and the line time of the frames on one lane
  function automatic real rewind_limit(int frames);
    return 3.0 * FRAME_TIME + 512.0 * core_period + FCT_REFRESH + (frames + 2) * FRAME_TIME;
  endfunction

  function automatic int edfs_seen(int lane);
    int count;
    count = 0;
    foreach (seen[lane][i])
      if (seen[lane][i].word.k && seen[lane][i].word.bytes[0] == K_EDF)
        count++;
    return count;
  endfunction

  // Wait for each chip lane of port A in the mask to have sent count EDFs
  task automatic wait_edfs(bit [1:0] lanes, int count, string check);
    real start;
    bit done;
    start = $realtime;
    done = 0;
    while (!done && $realtime - start < 40000.0) begin
      #100.0;
      done = (!lanes[0] || edfs_seen(0) >= count) && (!lanes[1] || edfs_seen(1) >= count);
    end
    if (!done)
      fail(check, $sformatf("a0 sent %0d and a1 %0d EDFs in 40 us, %0d expected on lanes %02b", edfs_seen(0),
                            edfs_seen(1), count, lanes));
  endtask

  // Frames sent by a chip lane since its words were last forgotten, named by their first payload word
  function automatic void ids_sent(int lane, ref int ids[$]);
    bit open;
    open = 0;
    foreach (seen[lane][i]) begin
      if (seen[lane][i].word.k && seen[lane][i].word.bytes[0] == K_SDF)
        open = 1;
      else if (open && !seen[lane][i].word.k) begin
        ids.push_back(int'(32'(seen[lane][i].word.bytes) & 32'h007FFFFF));
        open = 0;
      end
    end
  endfunction

  // Link numbers sent by the chip lanes in the mask since their words were last forgotten
  function automatic int links_sent(bit [3:0] lanes);
    bit sent[256];
    int count;
    count = 0;
    for (int lane = 0; lane < 4; lane++)
      if (lanes[lane])
        foreach (seen[lane][i])
          if (seen[lane][i].word.k && seen[lane][i].word.bytes[0] == K_SDF && !sent[seen[lane][i].word.bytes[2]]) begin
            sent[seen[lane][i].word.bytes[2]] = 1;
            count++;
          end
    return count;
  endfunction

  task automatic expect_irq(bit [15:0] bits, string check, string what);
    bit [31:0] value;
    reg_read(REG_IRQ_STATUS, value);
    if ((value[15:0] & bits) != bits)
      fail(check, $sformatf("IRQ_STATUS %08h after %s, bits %04h expected set", value, what, bits));
  endtask

  // Wait for frames at the far end of a port, and show the state of both far ends if any of them is missing
  task automatic wait_delivered(sfr_frame frames[$], real limit_ns, string check, string what, input int port = 0);
    real start;
    int missing;
    int counts[4];
    string end_name;

    end_name = port == 0 ? "far end A" : "far end B";
    start = $realtime;
    missing = frames.size();
    while (missing > 0 && $realtime - start < limit_ns) begin
      #200.0;
      missing = 0;
      foreach (frames[i])
        if (!board.records[frames[i].id].delivered)
          missing++;
    end
    read_port(port, counts);
    if (missing > 0) begin
      fail(check, $sformatf("%s: %0d of %0d frames not at %s %0.1f us after %0.3f us (far release point %0d, %0d skips in the run, PORT_ERR %s skipped %0d dropped %0d ignored FCT %0d)",
                            what, missing, frames.size(), end_name, limit_ns / 1000.0, start / 1000.0,
                            far(port).release_point, far(port).skips, port == 0 ? "A" : "B", counts[SKIPPED],
                            counts[DROPPED], counts[FCT_IGNORED]));
      $display("%s", partner_a.port.state());
      $display("%s", partner_b.port.state());
      foreach (frames[i])
        board.allow_loss_frame(frames[i].id);
    end
    else
      note($sformatf("%s: %0d frames at %s %0.1f us after %0.3f us, limit %0.1f us (far skips %0d, PORT_ERR %s ignored FCT %0d)",
                     what, frames.size(), end_name, ($realtime - start) / 1000.0, start / 1000.0, limit_ns / 1000.0,
                     far(port).skips, port == 0 ? "A" : "B", counts[FCT_IGNORED]));
  endtask

  // Far end A skips exactly the link numbers that it never received
  task automatic expect_skips(int skips_before, int lost, string what);
    expect_count("far_skips", $sformatf("%s: link numbers skipped by far end A", what), far(0).skips - skips_before, lost,
                 lost);
  endtask

  // After a rewind one of the later frames carries the link number that the far end waited for
  function automatic void expect_rewound(sfr_frame later[$], bit [7:0] awaited, string what, int port = 0);
    string links;
    links = "";
    foreach (later[i]) begin
      if (board.records[later[i].id].out_link == int'(awaited))
        return;
      links = {links, $sformatf(" %0d", board.records[later[i].id].out_link)};
    end
    fail("rewind_link", $sformatf("%s: no later frame at far end %s with link number %0d, which it waited for (links:%s)",
                                  what, port == 0 ? "A" : "B", awaited, links));
  endfunction

  // Lanes of port A out of RUN past the hold limit with frames that the far end never took. The charge
  // of those frames fills each lane, and far end A holds nothing, so the later frames wait for a rewind.
  task automatic hold_stall_case(int phase, bit [1:0] port_lanes, bit other_vc);
    sfr_frame first[$];
    sfr_frame later[$];
    bit [3:0] lanes;
    int skips;
    bit [7:0] awaited;

    lanes = {2'b11, port_lanes};
    note($sformatf("phase %0d: three 64-word frames on each of lanes %02b of port A, far end deaf to them, then loss of signal, 1-word frame on VC %0d",
                   phase, port_lanes, other_vc));
    fresh_start(lanes);

    // Send frames that far end A neither commits nor answers
    for (int l = 0; l < 2; l++)
      far_lane(l).deaf_to_run = port_lanes[l];
    queue_for_a(first, port_lanes == 2'b11 ? 6 : 3, 64, 0);
    wait_edfs(port_lanes, 3, "setup_frames_sent");
    foreach (first[i])
      board.allow_loss_frame(first[i].id);

    // Keep the lanes out of RUN past the hold limit
    fork
      if (port_lanes[0])
        hold_los(0, HOLD_LOS);
      if (port_lanes[1])
        hold_los(1, HOLD_LOS);
    join
    far_lane(0).deaf_to_run = 0;
    far_lane(1).deaf_to_run = 0;
    wait_running(lanes, 20000.0, "lane_start_after_los");
    expect_irq(16'(port_lanes) << 12, "setup_hold_discard", "loss of signal past the hold limit");
    reg_expect(REG_STATUS, 32'(lanes), "status_after_los", 32'h0000000F);

    // Port A must carry frames again once it has rewound to the release point of far end A
    skips = far(0).skips;
    awaited = far(0).release_point;
    queue_later(later, other_vc);
    wait_delivered(later, rewind_limit(later.size()), "frames_after_hold_discard", $sformatf("phase %0d", phase));
    expect_skips(skips, 0, $sformatf("phase %0d", phase));
    expect_rewound(later, awaited, $sformatf("phase %0d", phase));
  endtask

  // TIMERS.skip keeps its reset value, because the rewind rests on no timer. Far end A would skip a
  // missing number after 5 us, which shows a frame sent ahead of its release point at once.
  task automatic test_hold_stall();
    watchdog_ns = 1.0e6;
    #200.0;
    case_skip = 64;
    far_skip_ns = 5000.0;
    hold_stall_case(1, 2'b01, 1);
    hold_stall_case(2, 2'b01, 0);
    hold_stall_case(3, 2'b11, 1);
  endtask

  // Frames committed at far end A and held there while their ACKs are lost, so the credit that they
  // take must stay counted after the discard until R_far passes them or far end A shows that it is empty
  task automatic hold_credit_case(int phase, bit first_only);
    sfr_frame first[$];
    sfr_frame later[$];
    int committed;
    int taken;
    int skips;
    real released;
    string frames;

    if (first_only)
      frames = "a 1-word frame and three 64-word frames on a0, only the first";
    else
      frames = "three 64-word frames on a0";
    note($sformatf("phase %0d: %s committed at far end A and held there, every ACK lost", phase, frames));
    fresh_start(4'hD);
    far(0).hold_release = 1;
    far_lane(0).drop_ack = 1000000;
    taken = far_lane(0).good_frames_in;
    if (first_only)
      queue_for_a(first, 1, 1, 0);
    queue_for_a(first, 3, 64, 0);

    // Stop far lane a0 from taking frames once it has committed the first
    if (first_only) begin
      while (far_lane(0).good_frames_in < taken + 1)
        @(a_txclk);
      far_lane(0).deaf_to_run = 1;
    end

    // Three 64-word frames and their headers take 195 of the 256 words of credit, so all of them go
    wait_edfs(2'b01, first.size(), "setup_frames_sent");
    #1000.0;
    committed = first_only ? 2 : 195;
    expect_count("setup_committed", "words committed in the far FIFO of a0", far(0).stored_words[0], committed,
                 committed);
    foreach (first[i])
      board.allow_loss_frame(first[i].id);

    hold_los(0, HOLD_LOS);
    far_lane(0).deaf_to_run = 0;
    far_lane(0).drop_ack = 0;
    wait_running(4'hD, 20000.0, "lane_start_after_los");
    expect_irq(16'h1000, "setup_hold_discard", "loss of signal past the hold limit");

    // The far end fails any frame that overruns its FIFO or passes the chip's charged words. Its FCTs
    // show a reorder buffer that is not empty, so the chip must not rewind while it holds the frames.
    skips = far(0).skips;
    queue_later(later, first_only);
    #(512.0 * core_period + 2.0 * FCT_REFRESH);
    note($sformatf("phase %0d: far FIFO of a0 holds %0d words before its release", phase, far(0).stored_words[0]));
    expect_count("committed_kept", "words in the far FIFO of a0 before its release", far(0).stored_words[0],
                 committed, committed);
    far(0).hold_release = 0;

    // The committed frames are released at once. With only the 1-word frame committed, R_far stops
    // behind the lost frames, far end A is then empty, and the later frames wait for a rewind to it.
    released = $realtime;
    if (first_only) begin
      wait_delivered(later, rewind_limit(later.size()), "frames_after_rewind", $sformatf("phase %0d", phase));
      expect_rewound(later, 8'd1, $sformatf("phase %0d", phase));
    end
    else
      wait_delivered(later, RELEASE_LIMIT, "frames_after_release", $sformatf("phase %0d", phase));
    expect_skips(skips, 0, $sformatf("phase %0d", phase));
    committed = 0;
    foreach (first[i])
      if (board.records[first[i].id].delivered)
        committed++;
    note($sformatf("phase %0d: %0d of the %0d discarded frames delivered from the far FIFO, later frames %0.1f us after the release",
                   phase, committed, first.size(), ($realtime - released) / 1000.0));
    expect_count("committed_delivered", "discarded frames delivered from the far FIFO", committed,
                 first_only ? 1 : 3, first_only ? 1 : 3);
  endtask

  // Frames committed at far end A and held there for several FCT refresh intervals after the quiet
  // time, with no lane entry since the link reset. The link numbers have wrapped, so that the frames
  // held lie around number 0. Far end A is not empty, so no rewind is due and no frame may pass the
  // charged words. Then a0 is filled to exactly 256 words again, which shows that every charge has
  // come back.
  task automatic hold_wrap_case(int phase);
    sfr_frame first[$];
    sfr_frame held[$];
    sfr_frame fill[$];
    sfr_frame blocked[$];
    real hold;

    note($sformatf("phase %0d: frames around link number 0 committed at far end A and held there past the quiet time, no lane entry",
                   phase));
    fresh_start(4'hD);
    queue_for_a(first, 252, 1, 0);
    wait_delivered(first, 100000.0, "setup_frames_delivered", $sformatf("phase %0d", phase));
    #(64.0 * WORD_TIME + 2000.0);

    // Links 252 to 254 of one word and 255 to 1 of 64 words take 201 words, and link 2 must wait
    far(0).hold_release = 1;
    queue_for_a(held, 3, 1, 0);
    queue_for_a(held, 4, 64, 0);
    hold = 512.0 * core_period + 3.0 * FCT_REFRESH + 4.0 * FRAME_TIME;
    #(hold);
    expect_count("committed_kept", $sformatf("words in the far FIFO of a0 after %0.1f us", hold / 1000.0),
                 far(0).stored_words[0], 201, 201);
    far(0).hold_release = 0;
    wait_delivered(held, RELEASE_LIMIT, "frames_after_release", $sformatf("phase %0d", phase));
    #(64.0 * WORD_TIME + 2000.0);

    // Four frames of 63 words and their headers fill a0 to exactly 256 words, and one more word waits
    far(0).hold_release = 1;
    queue_for_a(fill, 4, 63, 1);
    queue_for_a(blocked, 1, 1, 1);
    #(8.0 * FRAME_TIME);
    expect_count("credit_returned", "words in the far FIFO of a0 with four 64-word records", far(0).stored_words[0],
                 256, 256);
    far(0).hold_release = 0;
    foreach (blocked[i])
      fill.push_back(blocked[i]);
    wait_delivered(fill, RELEASE_LIMIT, "frames_after_fill", $sformatf("phase %0d", phase));
  endtask

  // Far end A skips a missing number after 5 us, so that a frame sent ahead of its release point shows
  // at once
  task automatic test_hold_credit();
    watchdog_ns = 1.0e6;
    #200.0;
    case_skip = 64;
    far_skip_ns = 5000.0;
    hold_credit_case(1, 0);
    hold_credit_case(2, 1);
    far_skip_ns = 0.0;
    hold_wrap_case(3);
  endtask

  // Far end A restarts soon after a link start, before this chip has re-armed, and its lanes stay
  // out of RUN past the hold limit
  task automatic rearm_round(int round, real offset, bit long_reset);
    sfr_frame first[$];
    sfr_frame later[$];
    real start;
    real restarted;
    bit far_flag;
    bit [31:0] value;
    int skips;
    int lead;
    string restart;

    if (long_reset)
      restart = "held in reset for 12 us";
    else
      restart = "its lanes in DISABLED for 12 us";
    note($sformatf("phase %0d: far end A restarts %0.0f ns after a0 starts, %s", round, offset, restart));
    fresh_start(4'hC);

    // Fill three VC regions of port A while its lanes are disabled
    for (int vc = 0; vc < 3; vc++)
      queue_for_a(first, 1, 64, vc);
    settle(2, "setup_idle");
    settle(3, "setup_idle");
    #3000.0;
    foreach (first[i])
      board.allow_loss_frame(first[i].id);

    // Start a0 with a link reset, then restart far end A
    reg_write(REG_CONTROL, 32'hD);
    start = $realtime;
    while (!far_lane(0).running && $realtime - start < 20000.0)
      #5.0;
    if (!far_lane(0).running)
      fail("setup_lane_start", "far lane a0 not in RUN 20 us after a0 was enabled");
    #(offset);
    far_flag = far(0).link_reset_flag;
    skips = far(0).skips;
    restarted = $realtime;
    if (long_reset)
      far_restart(0, 12000.0);
    else begin
      far_lane(0).hold_disabled = 1;
      far_lane(1).hold_disabled = 1;
      far_restart(0, 20.0);
      #12000.0;
      far_lane(0).hold_disabled = 0;
      far_lane(1).hold_disabled = 0;
      far_lane(0).enter_start("lane enabled");
      far_lane(1).enter_start("lane enabled");
    end
    wait_running(4'hD, 20000.0, "lane_start_after_far_reset");
    reg_read(REG_IRQ_STATUS, value);
    note($sformatf("phase %0d: far link-reset flag %0d at its restart, a0 sent %0d EDFs, IRQ_STATUS %08h", round,
                   far_flag, edfs_seen(0), value));
    if (!value[12])
      fail("setup_hold_discard", $sformatf("IRQ_STATUS %08h after the far restart, a0 discarded nothing", value));

    // The three frames fit in the credit, so all of them have link numbers once dist has written
    // them, about 2 us after the entry. Those written before a0 left RUN are discarded and stay
    // charged. A frame still waiting in dist then leaves at the entry with its link number, and
    // far end A skips the lost numbers before it. Otherwise the later frames wait until the chip
    // rewinds to far end A's release point of 0, and far end A skips nothing.
    queue_later(later, round == 2 || round == 3);
    wait_delivered(later, rewind_limit(later.size()) + 3.0 * far(0).skip_limit * LANE_CYCLE, "frames_after_far_restart",
                   $sformatf("phase %0d", round));
    lead = -1;
    foreach (first[i])
      if (board.records[first[i].id].delivered && board.records[first[i].id].delivered_at > restarted
          && (lead < 0 || board.records[first[i].id].out_link < lead))
        lead = board.records[first[i].id].out_link;
    note($sformatf("phase %0d: far end A skipped %0d link numbers, first frame after its restart at link number %0d",
                   round, far(0).skips - skips, lead < 0 ? board.records[later[0].id].out_link : lead));
    if (lead < 0) begin
      lead = 0;
      expect_rewound(later, 8'd0, $sformatf("phase %0d", round));
    end
    expect_skips(skips, lead, $sformatf("phase %0d", round));
  endtask

  // Far end A skips a missing number after 5 us
  task automatic test_rearm_stall();
    watchdog_ns = 1.0e6;
    #200.0;
    case_skip = 64;
    far_skip_ns = 5000.0;
    for (int round = 0; round < 4; round++)
      rearm_round(round + 1, 600.0 + 1100.0 * round + $urandom_range(200, 0), round % 2 == 0);
  endtask

  // Repeated discards on one lane
  // Lane a0 alone carries port A, and far end A loses every frame of a0 on the wire and answers none.
  // Two 64-word frames leave on a0, and each loss of signal outlasts the hold limit, so a0 discards
  // what it holds. The next frame reaches port A while a0 is out of RUN and leaves at the entry,
  // before the far lane's first FCT, to be lost as well: a 64-word frame, then for a third discard a
  // 60-word frame that fills the charged words of a0 to exactly 256. Four 64-word frames must then
  // get through once far end A has let port A rewind, and far end A skips no link number.
  task automatic discard_round(int round, int discards, real offset);
    sfr_frame lost[$];
    sfr_frame later[$];
    real queued;
    int skips;

    note($sformatf("phase %0d: %0d discards on a0, loss of signal %0.3f us after each frame, TIMERS.skip %0d", round,
                   discards, offset / 1000.0, case_skip));
    fresh_start(4'hD);
    far_lane(0).lose_frames = 1;
    skips = far(0).skips;
    queue_for_a(lost, 2, 64, 0);
    wait_edfs(2'b01, 2, "setup_frames_sent");

    for (int k = 0; k < discards; k++) begin
      #(offset);
      fork
        hold_los(0, HOLD_LOS);
      join_none
      wait_far_left(4'b0001, 5000.0, "setup_lane_left");
      if (k + 1 < discards)
        queue_for_a(lost, 1, k == 0 ? 64 : 60, 0);
      foreach (lost[i])
        board.allow_loss_frame(lost[i].id);
      wait (partner_a.los[0] == 1'b0);
      wait_running(4'hD, 20000.0, "lane_start_after_los");
      forget_seen();
      expect_irq(16'h1000, "setup_hold_discard", $sformatf("loss of signal %0d", k + 1));
      reg_write(REG_IRQ_STATUS, 32'hFFFF);
      if (k + 1 < discards)
        wait_edfs(2'b01, 1, "setup_frame_after_entry");
    end

    // Far end A takes frames again, and the later frames leave with the link numbers from its
    // release point of 0
    far_lane(0).lose_frames = 0;
    queued = $realtime;
    queue_for_a(later, 4, 64, 0);
    wait_delivered(later, rewind_limit(later.size()), "frames_after_discards", $sformatf("phase %0d", round));
    expect_skips(skips, 0, $sformatf("phase %0d", round));
    expect_rewound(later, 8'd0, $sformatf("phase %0d", round));
    if (board.records[later[0].id].delivered)
      note($sformatf("phase %0d: %0d lost frames, first later frame %0.1f us after queueing", round, lost.size(),
                     (board.records[later[0].id].delivered_at - queued) / 1000.0));
  endtask

  // The rounds vary TIMERS.skip at both ends, from 4 (8.7 us) to the largest value 255 (553 us), which
  // must change nothing at port A, and the phase of each loss of signal
  int discard_skips[$] = '{4, 4, 4, 4, 4, 4, 64, 255, 4, 64};

  task automatic test_double_discard();
    watchdog_ns = 10.0e6;
    #200.0;
    far_skip_ns = 0.0;
    foreach (discard_skips[i]) begin
      case_skip = discard_skips[i];
      discard_round(i + 1, i < 8 ? 2 : 3, 1000.0 * $urandom_range(12, 0) + 1.0 * $urandom_range(999, 0));
    end
    case_skip = 4;
    far_discard_round(discard_skips.size() + 1, 1000.0 * $urandom_range(12, 0));
  endtask

  // The same two discards at far end B, whose own dist must rewind on b0. Frames from far end B on
  // b0 never reach the chip, and far lane b0 discards them once it has been out of RUN for 256 lane
  // cycles. Port B of the chip holds nothing, so each FCT of the chip that reaches far end B after
  // its quiet time, on either lane, rewinds it to the chip's release point of 0. A frame stamped
  // after a rewind and then lost leaves a number that the chip skips, once the later frames are
  // committed behind it.
  task automatic far_discard_round(int round, real offset);
    sfr_frame lost[$];
    sfr_frame later[$];
    int counts[4];
    int rewinds;
    int stamped;
    int discards;
    real limit;

    note($sformatf("phase %0d: 2 discards at far end B on b0, loss of signal %0.3f us after each frame, TIMERS.skip %0d",
                   round, offset / 1000.0, case_skip));
    fresh_start(4'hF);
    far(1).lane_allowed[1] = 0;
    far_lane(2).hold_limit = 256;
    far_lane(2).drop_frame = 1000000;
    rewinds = far(1).rewinds;
    stamped = far(1).stamped;
    discards = far_lane(2).hold_discards;
    for (int k = 0; k < 3; k++)
      lost.push_back(board.make_frame(1, 0, 64));
    foreach (lost[i])
      board.allow_loss_frame(lost[i].id);
    far(1).queue_frame(lost[0]);
    far(1).queue_frame(lost[1]);
    for (int k = 0; k < 2; k++) begin
      while (far(1).stamped - stamped < k + 2)
        #100.0;
      #(LANE_CYCLE * 4.0 * 68.0 + offset);
      fork
        hold_los(2, HOLD_LOS);
      join_none
      wait_far_left(4'b0100, 5000.0, "setup_lane_left");
      if (k == 0)
        far(1).queue_frame(lost[2]);
      wait (partner_b.los[0] == 1'b0);
      wait_running(4'hF, 20000.0, "lane_start_after_los");
    end
    expect_count("setup_far_discards", "frames discarded by far lane b0", far_lane(2).hold_discards - discards, 3, 3);

    // Far lane b0 sends again, and the later frames wait at far end B for its rewind, which needs its
    // own quiet time of 10.24 us and a full FCT refresh interval of the chip
    far_lane(2).drop_frame = 0;
    limit = 3.0 * FRAME_TIME + 512.0 * 2.0 * LANE_CYCLE + FCT_REFRESH + 3.0 * case_skip * 256.0 * core_period
            + 8.0 * FRAME_TIME;
    for (int k = 0; k < 4; k++) begin
      later.push_back(board.make_frame(1, 0, 64));
      far(1).queue_frame(later[$]);
    end
    wait_delivered(later, limit, "frames_after_far_discards", $sformatf("phase %0d", round));
    read_port(1, counts);
    note($sformatf("phase %0d: far end B rewound %0d times, first later frame at link number %0d, PORT_ERR B skipped %0d",
                   round, far(1).rewinds - rewinds, board.records[later[0].id].link_seq, counts[SKIPPED]));
    expect_count("far_rewinds", "rewinds of far end B", far(1).rewinds - rewinds, 1, 2);
    expect_count("chip_skips", "PORT_ERR B skipped frames", counts[SKIPPED], board.records[later[0].id].link_seq,
                 board.records[later[0].id].link_seq);
    far(1).lane_allowed[1] = 1;
    far_lane(2).hold_limit = 1024;
  endtask

  // A far router that waits
  // Far end B commits six 64-word frames, three a lane, and holds them, as a router does that waits
  // for room in a full VC region. Four more frames wait at port B for credit. A restart of b1, by an
  // INIT or by loss of signal, must open no credit however long far end B waits, because its FCTs
  // show a reorder buffer that is not empty.
  task automatic far_wait_round(int round, real period, bit by_los);
    sfr_frame frames[$];
    int drops;
    int skips;
    real start;
    real hold;

    note($sformatf("phase %0d: core clock %0.3f ns, far end B holds six frames, b1 restarts by %s", round, period,
                   by_los ? "loss of signal" : "INIT"));
    core_period = period;
    case_skip = 64;
    far_skip_ns = 0.0;
    fresh_start(4'hF);
    reg_write(REG_TIMERS, TIMERS_DEFAULT);
    far(1).hold_release = 1;
    drops = far(1).drops;
    skips = far(1).skips;

    // Ten 64-word frames from far end A on the four VCs in turn
    for (int i = 0; i < 10; i++) begin
      frames.push_back(board.make_frame(0, i % 4, 64));
      far(0).queue_frame(frames[$]);
    end
    start = $realtime;
    while (far(1).stored_words[0] + far(1).stored_words[1] < 390 && $realtime - start < 40000.0)
      #200.0;
    #(4.0 * FRAME_TIME);
    expect_count("setup_committed", "words committed in the far FIFO of b0", far(1).stored_words[0], 195, 195);
    expect_count("setup_committed", "words committed in the far FIFO of b1", far(1).stored_words[1], 195, 195);
    expect_count("setup_sent", "link numbers sent on b0 and b1", links_sent(4'b1100), 6, 6);
    if (far_lane(2).reply_pending || far_lane(3).reply_pending)
      fail("setup_acked", "far end B has not sent every ACK");

    // Restart b1 while the far router waits
    if (by_los)
      hold_los(3, 200.0 + 1.0 * $urandom_range(1800, 0));
    else
      far_lane(3).enter_start("test");
    wait_running(4'hF, 20000.0, "lane_start_after_restart");
    expect_irq(16'h0088, "setup_restart", "the restart of b1");

    // Hold the frames for 195 units of the reset TIMERS.skip (423 us at 118 MHz), far beyond any
    // time-based credit recovery
    hold = 1.5 * (2.0 * 64.0 + 2.0) * 256.0 * period;
    #(hold);
    note($sformatf("phase %0d: after %0.1f us far end B holds %0d and %0d words, %0d link numbers sent on b0 and b1",
                   round, hold / 1000.0, far(1).stored_words[0], far(1).stored_words[1], links_sent(4'b1100)));
    expect_count("committed_kept", "words in the far FIFO of b0 before the release", far(1).stored_words[0], 195, 195);
    expect_count("committed_kept", "words in the far FIFO of b1 before the release", far(1).stored_words[1], 195, 195);
    expect_count("credit_held", "link numbers sent on b0 and b1 before the release", links_sent(4'b1100), 6, 6);

    // The far router goes on
    far(1).hold_release = 0;
    wait_delivered(frames, RELEASE_LIMIT, "frames_after_far_wait", $sformatf("phase %0d", round), 1);
    expect_count("far_drops", "frames dropped by far end B", far(1).drops - drops, 0, 0);
    expect_count("far_skips", "link numbers skipped by far end B", far(1).skips - skips, 0, 0);
  endtask

  task automatic test_far_wait_entry();
    watchdog_ns = 4.0e6;
    #200.0;
    far_wait_round(1, 8.47, 0);
    far_wait_round(2, 8.47, 1);
    far_wait_round(3, 13.333, 0);
    far_wait_round(4, 13.333, 1);
  endtask

  // A window of lost frames
  // Port A runs on a0 alone. Far end A loses every frame of a0 on the wire and answers none, so 64
  // one-word frames fill the window of 64 link numbers. A loss of signal past the hold limit discards
  // them, and far end A, which holds nothing, lets port A rewind. The six frames held back and four
  // 64-word frames must then leave with the link numbers that far end A waits for.
  task automatic test_lost_window();
    sfr_frame first[$];
    sfr_frame rest[$];
    int sent[$];
    int again[$];
    bit lost[int];
    int skips;
    int resent;

    watchdog_ns = 2.0e6;
    #200.0;
    note("phase 1: 70 one-word frames for port A on a0 alone, far end A loses every one");
    case_skip = 64;
    far_skip_ns = 0.0;
    fresh_start(4'hD);
    set_timers(255, 64, 1);
    far_lane(0).lose_frames = 1;
    skips = far(0).skips;
    for (int i = 0; i < 70; i++)
      queue_for_a(first, 1, 1, i % 4);
    wait_edfs(2'b01, 64, "setup_window_sent");
    #(4.0 * FRAME_TIME);
    ids_sent(0, sent);
    foreach (sent[i])
      lost[sent[i]] = 1;
    foreach (first[i])
      if (!lost.exists(first[i].id))
        rest.push_back(first[i]);
      else
        board.allow_loss_frame(first[i].id);
    note($sformatf("phase 1: a0 sent %0d frames, %0d held back", lost.num(), rest.size()));
    expect_count("window_sent", "frames sent on a0 before the loss of signal", lost.num(), 64, 64);

    note("phase 2: a0 loses signal for 20 us, past the hold limit");
    hold_los(0, HOLD_LOS);
    far_lane(0).lose_frames = 0;
    forget_seen();
    wait_running(4'hD, 20000.0, "lane_start_after_los");
    expect_irq(16'h1000, "hold_discard", "loss of signal past the hold limit");

    note("phase 3: four 64-word frames for port A");
    queue_for_a(rest, 4, 64, 0);
    wait_delivered(rest, 1200000.0, "frames_after_lost_window", "phase 3");
    expect_skips(skips, 0, "phase 3");
    expect_rewound(rest, 8'd0, "phase 3");

    // None of the 64 discarded frames leaves again
    ids_sent(0, again);
    resent = 0;
    foreach (again[i])
      if (lost.exists(again[i]))
        resent++;
    note($sformatf("phase 3: a0 discarded %0d frames at its hold limit and sent %0d frames after its entry, %0d of them discarded ones",
                   lost.num(), again.size(), resent));
    expect_count("discard_resent", "discarded frames sent again on a0", resent, 0, 0);
  endtask

  // Link numbers ahead after a chip reset
  // A chip reset at one end that the other end does not take as a link reset leaves the other end's
  // next link number 100 ahead of the reset end's release point of 0, so that all its frames fall
  // outside the window. The end that sends them must rewind to that release point once it is quiet,
  // in either direction. With frames in flight at the restart, the 64 sent before the rewind are lost.
  task automatic ahead_round(int round, bit chip_ahead, bit in_flight);
    sfr_frame setup_a[$];
    sfr_frame setup_b[$];
    sfr_frame flight[$];
    sfr_frame later_a[$];
    sfr_frame later_b[$];
    int resets;
    int rewinds;
    int drops;
    int skips;
    int lost;
    int counts[4];
    bit [31:0] value;

    note($sformatf("phase %0d: %s, %s", round,
                   chip_ahead ? "far end A restarts, the chip 100 link numbers ahead" :
                                "the chip restarts, far end A 100 link numbers ahead",
                   in_flight ? "70 frames in flight" : "no frame in flight"));

    // The chip stays unarmed after the link reset, because far end A sends it no frame and its FCT
    // and INIT words carry link_reset 1 until its own restart
    far(0).flag_held = chip_ahead;
    fresh_start(4'hF);
    if (chip_ahead)
      queue_from(setup_b, 1, 100, 1);
    else begin
      queue_from(setup_a, 0, 100, 1);
      queue_from(setup_b, 1, 30, 1);
      wait_delivered(setup_a, 100000.0, "setup_delivered", $sformatf("phase %0d", round), 1);
    end
    wait_delivered(setup_b, 100000.0, "setup_delivered", $sformatf("phase %0d", round));
    #(FCT_REFRESH);
    resets = far(0).link_resets;
    rewinds = far(0).rewinds;
    drops = far(0).drops;
    skips = far(0).skips;

    if (chip_ahead) begin
      far_restart(0, 20.0);
      far(0).flag_held = 0;
      if (in_flight)
        queue_from(flight, 1, 70, 1);
      wait_running(4'hF, 20000.0, "lane_start_after_far_reset");
      reg_read(REG_IRQ_STATUS, value);
      if (value[8])
        fail("setup_no_link_reset", $sformatf("IRQ_STATUS %08h: the chip took the far restart as a link reset", value));
    end
    else begin
      // Far end A is put straight into the state that it would be in had every word that re-arms
      // it since the link reset been lost
      far(0).link_armed = 0;
      chip_reset(20.0);
      wait_far_left(4'hF, 5000.0, "setup_far_left");
      if (in_flight)
        queue_from(flight, 0, 70, 1);
      start_lanes();
      wait_running(4'hF, 20000.0, "lane_start_after_chip_reset");
      expect_count("setup_no_link_reset", "link resets of far end A", far(0).link_resets - resets, 0, 0);
    end

    // Without frames in flight the rewind is due at the first FCT with the empty bit after the quiet time
    if (!in_flight)
      #(2.0 * FCT_REFRESH);
    queue_from(later_a, 0, 8, 16);
    queue_from(later_b, 1, 8, 16);
    wait_delivered(later_b, 200000.0, "frames_to_far_a", $sformatf("phase %0d", round));
    wait_delivered(later_a, 200000.0, "frames_from_far_a", $sformatf("phase %0d", round), 1);
    #(4.0 * FRAME_TIME);

    lost = 0;
    foreach (flight[i])
      if (!board.records[flight[i].id].delivered)
        lost++;
    read_port(0, counts);
    note($sformatf("phase %0d: %0d of %0d frames in flight lost, far end A dropped %0d and rewound %0d times, PORT_ERR A dropped %0d",
                   round, lost, flight.size(), far(0).drops - drops, far(0).rewinds - rewinds, counts[DROPPED]));
    expect_count("flight_lost", "frames in flight lost", lost, in_flight ? 64 : 0, in_flight ? 64 : 0);
    expect_count("far_skips", "link numbers skipped by far end A", far(0).skips - skips, 0, 0);
    expect_count("chip_skips", "PORT_ERR A skipped frames", counts[SKIPPED], 0, 0);
    if (chip_ahead) begin
      expect_count("far_drops", "frames dropped by far end A", far(0).drops - drops, lost, lost);
      if (!in_flight)
        expect_rewound(later_b, 8'd0, $sformatf("phase %0d", round));
    end
    else begin
      expect_count("chip_drops", "PORT_ERR A dropped frames", counts[DROPPED], lost, lost);
      expect_count("far_rewinds", "rewinds of far end A", far(0).rewinds - rewinds, 1, 1);
      expect_rewound(later_b, 8'd30, $sformatf("phase %0d", round));
    end
  endtask

  task automatic test_rearm_ahead();
    watchdog_ns = 3.0e6;
    #200.0;
    case_skip = 64;
    far_skip_ns = 0.0;
    ahead_round(1, 0, 0);
    ahead_round(2, 0, 1);
    ahead_round(3, 1, 0);
    ahead_round(4, 1, 1);
  endtask

  // Sustained payload rate
  bit traffic_on;

  // Keep 64-word frames queued at a far end, each on a VC drawn at random, so that runs of frames on
  // one VC wait for its 64-word region
  task automatic keep_queued(int port, int depth);
    fork
      while (traffic_on) begin
        if (far(port).queued() < depth)
          far(port).queue_frame(board.make_frame(port, $urandom_range(3, 0), 64));
        else
          #40.0;
      end
    join_none
  endtask

  // One configuration: core clock period, receive clocks at random offsets within 100 ppm and
  // random phases, 64-word frames both ways on both ports over the window
  task automatic rate_round(int round, real period, real window_ns, output real lowest);
    real start;
    real stop;
    string clocks;

    // Restart the chip at the new core clock
    rst_n = 1'b0;
    #100.0;
    core_period = period;
    clocks = "";
    for (int lane = 0; lane < 4; lane++) begin
      int ppm;
      ppm = $urandom_range(200, 0) - 100;
      rx_half[lane] = 10.0 * (1.0 + ppm * 1.0e-6);
      rx_edge[lane] += 1.0 * $urandom_range(19999, 0) / 1000.0;
      clocks = {clocks, $sformatf(", %s %0d ppm", lane_name(lane), ppm)};
    end
    note($sformatf("phase %0d: core clock %0.3f ns%s", round, period, clocks));
    case_skip = 64;
    far_skip_ns = 0.0;
    fresh_start(4'hF);
    set_timers(32, 64, 4);

    // Each far end releases a frame once it has copied it at one word per core cycle, as a chip
    // like this one at the same clock does
    far(0).copy_word_ns = period;
    far(1).copy_word_ns = period;

    traffic_on = 1;
    keep_queued(0, 8);
    keep_queued(1, 8);
    #20000.0;
    start = $realtime;
    #(window_ns);
    stop = $realtime;

    lowest = 1.0e9;
    for (int port = 0; port < 2; port++)
      for (int direction = 0; direction < 2; direction++) begin
        real rate;
        rate = board.rate_mbps(port, direction, start, stop);
        note($sformatf("phase %0d: port %s %s %0.1f Mbit/s", round, port == 0 ? "A" : "B",
                       direction == 0 ? "in" : "out", rate));
        if (rate < lowest)
          lowest = rate;
      end
    note($sformatf("phase %0d: lowest port direction %0.1f Mbit/s over %0.0f us at %0.3f ns", round, lowest,
                   window_ns / 1000.0, period));
    if (lowest < 740.0)
      fail("payload_rate", $sformatf("phase %0d: lowest port direction %0.1f Mbit/s at core clock %0.3f ns, goal 740",
                                     round, lowest, period));

    traffic_on = 0;
    drain($sformatf("phase %0d", round));
    far(0).copy_word_ns = 0.0;
    far(1).copy_word_ns = 0.0;
  endtask

  real rate_periods[$] = '{13.333, 13.333, 13.333, 8.47, 8.47, 8.47};

  task automatic test_rate_credit();
    real window;
    real lowest;

    if (!$value$plusargs("rate_window_us=%f", window))
      window = 2000.0;
    window *= 1000.0;
    watchdog_ns = rate_periods.size() * (window + 200000.0) + 100000.0;
    #200.0;
    foreach (rate_periods[i])
      rate_round(i + 1, rate_periods[i], window, lowest);
  endtask

  // Exact lane credit after long traffic

  // Frames from the far end of the other port, which the reset routes send out of port
  task automatic queue_out(inout sfr_frame frames[$], input int port, int count, int length, int vc);
    for (int i = 0; i < count; i++) begin
      frames.push_back(board.make_frame(1 - port, vc, length));
      far(1 - port).queue_frame(frames[$]);
    end
  endtask

  // Wait until both far lanes of a port have advertised its release point
  task automatic wait_advertised(int port, string check);
    real start;
    start = $realtime;
    while ((far_lane(2 * port).fct_last != far(port).release_point
            || far_lane(2 * port + 1).fct_last != far(port).release_point)
           && $realtime - start < 2.0 * FCT_REFRESH)
      #100.0;
    if ($realtime - start >= 2.0 * FCT_REFRESH)
      fail(check, $sformatf("far lanes of port %0d did not advertise release point %0d in %0.1f us", port,
                            far(port).release_point, 2.0 * FCT_REFRESH / 1000.0));
    #(4.0 * WORD_TIME);
  endtask

  // Fill both lanes of a port while its far end holds every frame. With the lanes taken in turn,
  // six 63-word frames and two of last_length words charge each lane with 256 or 255 words, and the
  // 1-word frame behind them must wait. A lane whose credit has shrunk by a word cannot reach 256, and
  // one whose credit has grown by a word takes the 1-word frame at 255.
  task automatic credit_fill(int phase, int port, int last_length);
    sfr_frame fill[$];
    sfr_frame blocked[$];
    sfr_frame all[$];
    int length_of[int];
    int sent[$];
    int frames[2];
    int words[2];
    int expected;
    bit blocked_sent;
    real start;
    string name;

    name = port == 0 ? "A" : "B";
    expected = 3 * 64 + last_length + 1;
    blocked_sent = 0;
    note($sformatf("phase %0d: far end %s holds its frames, six 63-word and two %0d-word frames and then a 1-word frame for port %s",
                   phase, name, last_length, name));
    far(port).hold_release = 1;
    forget_seen();
    queue_out(fill, port, 6, 63, 0);
    queue_out(fill, port, 2, last_length, 0);
    queue_out(blocked, port, 1, 1, 0);
    foreach (fill[i])
      length_of[fill[i].id] = fill[i].length;

    // Wait for the eight frames, then for several FCT refresh intervals
    start = $realtime;
    while (board.records[fill[$].id].out_link < 0 && $realtime - start < 12.0 * FRAME_TIME)
      #200.0;
    #(4.0 * FCT_REFRESH);

    // Count the words charged to each lane from the pins
    for (int l = 0; l < 2; l++) begin
      sent.delete();
      ids_sent(2 * port + l, sent);
      frames[l] = 0;
      words[l] = 0;
      foreach (sent[i])
        if (length_of.exists(sent[i])) begin
          frames[l]++;
          words[l] += length_of[sent[i]] + 1;
        end
        else if (sent[i] == blocked[0].id)
          blocked_sent = 1;
    end
    note($sformatf("phase %0d: %s took %0d frames of %0d words, %s %0d frames of %0d words, 1-word frame %s after %0.1f us",
                   phase, lane_name(2 * port), frames[0], words[0], lane_name(2 * port + 1), frames[1], words[1],
                   blocked_sent ? "sent" : "waiting", ($realtime - start) / 1000.0));
    for (int l = 0; l < 2; l++) begin
      expect_count("credit_frames", $sformatf("phase %0d: frames on %s with its credit full", phase, lane_name(2 * port + l)),
                   frames[l], 4, 4);
      expect_count("credit_words", $sformatf("phase %0d: words charged to %s", phase, lane_name(2 * port + l)), words[l],
                   expected, expected);
    end
    if (blocked_sent)
      fail("credit_blocked", $sformatf("phase %0d: the 1-word frame went out with %0d and %0d words charged to the lanes of port %s",
                                       phase, words[0], words[1], name));

    // Release every frame once
    far(port).hold_release = 0;
    foreach (fill[i])
      all.push_back(fill[i]);
    all.push_back(blocked[0]);
    wait_delivered(all, RELEASE_LIMIT, "frames_after_fill", $sformatf("phase %0d", phase), port);
    wait_advertised(port, "fill_advertised");
  endtask

  // Every length parity on every link number of the table, then the credit of both lanes to the word.
  // The far end hides its empty bit throughout, because a rewind would clear any drift in the charged
  // words before it could be seen.
  task automatic credit_round(int phase, int port);
    sfr_frame traffic[$];
    bit odd[64];
    bit even[64];
    int covered;
    string name;

    name = port == 0 ? "A" : "B";
    note($sformatf("phase %0d: 192 frames for port %s, lengths 1 to 63 in turn", phase, name));
    far(port).hide_empty = 1;
    for (int i = 0; i < 192; i++)
      queue_out(traffic, port, 1, i % 63 + 1, 0);
    wait_delivered(traffic, 600000.0, "traffic_delivered", $sformatf("phase %0d", phase), port);

    // Check that both parities fell on each link number modulo 64
    foreach (traffic[i]) begin
      int link;
      link = board.records[traffic[i].id].out_link;
      if (link < 0)
        continue;
      if (traffic[i].length % 2 == 1)
        odd[link % 64] = 1;
      else
        even[link % 64] = 1;
    end
    covered = 0;
    for (int r = 0; r < 64; r++)
      if (odd[r] && even[r])
        covered++;
    expect_count("parity_cover", $sformatf("phase %0d: link numbers modulo 64 with both length parities", phase), covered,
                 64, 64);

    // Let the far release point reach the chip
    wait_advertised(port, "traffic_advertised");

    credit_fill(phase + 1, port, 63);
    credit_fill(phase + 2, port, 62);
    far(port).hide_empty = 0;
  endtask

  task automatic test_credit_exact();
    watchdog_ns = 3.0e6;
    #200.0;
    case_skip = 64;
    far_skip_ns = 0.0;
    fresh_start(4'hF);
    credit_round(1, 0);
    credit_round(4, 1);
  endtask

  // Resend answers and link-reset entry

  // Words at the chip's receive pins, each timed at the edge that samples its last bit
  bit [9:0] arrive_shift[4];
  longint arrive_count[4];
  int arrive_phase[4] = '{-1, -1, -1, -1};
  bit arrive_rd[4];
  int arrive_position[4] = '{-1, -1, -1, -1};
  word_t arrive_word[4];
  seen_word_t arrived[4][$];

  function automatic void arrive_symbol(int lane, bit [9:0] code);
    bit k;
    bit [7:0] value;
    int error;
    bit rd;

    rd = arrive_rd[lane];
    decode(code, rd, k, value, error);
    arrive_rd[lane] = rd;
    if (error != 0) begin
      arrive_position[lane] = -1;
      return;
    end
    if (k) begin
      arrive_position[lane] = 0;
      arrive_word[lane].k = 1;
    end
    else if (arrive_position[lane] < 0)
      return;
    else if (arrive_position[lane] == 0)
      arrive_word[lane].k = 0;
    arrive_word[lane].bytes[arrive_position[lane]] = value;
    arrive_position[lane]++;
    if (arrive_position[lane] == 4) begin
      arrive_position[lane] = 0;
      if (arrive_word[lane].k && arrive_word[lane].bytes[0] != K_IDLE)
        arrived[lane].push_back('{at: $realtime, word: arrive_word[lane]});
    end
  endfunction

  function automatic void arrive_group(int lane, bit [4:0] group);
    for (int i = 0; i < 5; i++) begin
      arrive_shift[lane] = {group[i], arrive_shift[lane][9:1]};
      arrive_count[lane]++;
      if (arrive_count[lane] >= 10 && is_comma(arrive_shift[lane]))
        arrive_phase[lane] = int'(arrive_count[lane] % 10);
      if (arrive_phase[lane] >= 0 && int'(arrive_count[lane] % 10) == arrive_phase[lane])
        arrive_symbol(lane, arrive_shift[lane]);
    end
  endfunction

  always @(a0_rxclk)
    arrive_group(0, a0_rxd);

  always @(a1_rxclk)
    arrive_group(1, a1_rxd);

  always @(b0_rxclk)
    arrive_group(2, b0_rxd);

  always @(b1_rxclk)
    arrive_group(3, b1_rxd);

  // Index of the first word of a kind sent by a chip lane after a time, -1 if none; seq matches b3 of
  // an SDF, or b1 of any other word
  function automatic int find_sent(int lane, bit [7:0] kind, real after, int seq = -1, int from = 0);
    for (int i = from; i < seen[lane].size(); i++)
      if (seen[lane][i].at > after && seen[lane][i].word.k && seen[lane][i].word.bytes[0] == kind
          && (seq < 0 || int'(seen[lane][i].word.bytes[kind == K_SDF ? 3 : 1]) == seq))
        return i;
    return -1;
  endfunction

  function automatic int find_arrived(int lane, bit [7:0] kind, real after, int seq = -1);
    foreach (arrived[lane][i])
      if (arrived[lane][i].at > after && arrived[lane][i].word.bytes[0] == kind
          && (seq < 0 || int'(arrived[lane][i].word.bytes[1]) == seq))
        return i;
    return -1;
  endfunction

  task automatic wait_sent(int lane, bit [7:0] kind, real after, int seq, real limit_ns, output int index);
    real start;
    start = $realtime;
    index = find_sent(lane, kind, after, seq);
    while (index < 0 && $realtime - start < limit_ns) begin
      #20.0;
      index = find_sent(lane, kind, after, seq);
    end
  endtask

  task automatic wait_stamped(sfr_frame frame);
    real start;
    start = $realtime;
    while (!board.records[frame.id].stamped && $realtime - start < 20000.0)
      #20.0;
    if (!board.records[frame.id].stamped)
      fail("far_end_setup", $sformatf("frame %0d not taken by the far end in 20 us", frame.id));
  endtask

  // A 1-word frame and then a 64-word frame for a0, made to reach dist A at once: the short frame
  // waits on far lane b1 until the long one, a link number later on b0, has arrived, and reseq B then
  // releases both together
  sfr_frame pair_short;
  sfr_frame pair_long;
  bit pair_staging;

  task automatic stage_pair();
    pair_staging = 1;
    far_lane(3).tx_paused = 1;
    far(1).lane_allowed[0] = 0;
    pair_short = board.make_frame(1, 0, 1);
    far(1).queue_frame(pair_short);
    wait_stamped(pair_short);
    far(1).lane_allowed[0] = 1;
    far(1).lane_allowed[1] = 0;
    pair_long = board.make_frame(1, 0, 64);
    far(1).queue_frame(pair_long);
    wait_stamped(pair_long);
    far(1).lane_allowed[1] = 1;
    pair_staging = 0;
  endtask

  task automatic wait_pair_staged();
    real start;
    wait (!pair_staging);
    start = $realtime;
    while ((far_lane(2).current != null || far_lane(2).sent_count < far_lane(2).held.size())
           && $realtime - start < 20000.0)
      #20.0;
    #200.0;
  endtask

  localparam int ANSWER_ACKS = 0;
  localparam int ANSWER_LAST_ACK = 1;
  localparam int ANSWER_NACK_NEXT = 2;
  localparam int ANSWER_NACK_AFTER = 3;

  int resend_sequence;
  int resend_counts[4];

  // One case: the pair leaves a0 as lane numbers n and n + 1, the far end holds its own answers, and
  // the test's answers reach the chip around the start of the resend, the first at offset ns from it
  task automatic resend_round(int round, int kind, real offset, real gap);
    string names[4] = '{"ACK(n), ACK(n+1)", "ACK(n+1)", "NACK(n+1), ACK(n+1)", "NACK(n+2)"};
    int short_index;
    int long_index;
    int edf_index;
    int short_edf;
    int first_seen;
    int second_seen;
    int copies[2];
    int allowed[2];
    bit [7:0] short_seq;
    bit [7:0] long_seq;
    word_t first;
    word_t second;
    real fired;
    real predicted;
    real resend_start;
    real expiry;
    real first_push;
    real first_at;
    real second_at;

    short_seq = 8'(resend_sequence);
    long_seq = short_seq + 8'd1;
    case (kind)
      ANSWER_ACKS: begin
        first = control_word(K_ACK, short_seq, 8'h00);
        second = control_word(K_ACK, long_seq, 8'h00);
      end
      ANSWER_LAST_ACK:
        first = control_word(K_ACK, long_seq, 8'h00);
      ANSWER_NACK_NEXT: begin
        first = control_word(K_NACK, long_seq, 8'h00);
        second = control_word(K_ACK, long_seq, 8'h00);
      end
      default:
        first = control_word(K_NACK, long_seq + 8'd1, 8'h00);
    endcase

    // Release the staged pair with every answer of far lane a0 held back
    wait_pair_staged();
    far_lane(0).drop_ack = 1000000;
    fired = $realtime;
    far_lane(3).tx_paused = 0;
    wait_sent(0, K_SDF, fired, short_seq, 10000.0, short_index);
    if (short_index < 0) begin
      fail("resend_setup", $sformatf("round %0d: no SDF of lane number %0d on a0 within 10 us", round, short_seq));
      far_lane(0).drop_ack = 0;
      return;
    end
    wait_sent(0, K_SDF, seen[0][short_index].at, long_seq, 10000.0, long_index);
    if (long_index < 0) begin
      fail("resend_setup", $sformatf("round %0d: no SDF of lane number %0d on a0 within 10 us", round, long_seq));
      far_lane(0).drop_ack = 0;
      return;
    end
    short_edf = find_sent(0, K_EDF, seen[0][short_index].at);
    if (short_edf < 0 || short_edf > long_index) begin
      fail("resend_setup", $sformatf("round %0d: no EDF of frame %0d before frame %0d", round, short_seq, long_seq));
      far_lane(0).drop_ack = 0;
      return;
    end
    expiry = seen[0][short_edf].at + 4.0 * 16.0 * LANE_CYCLE;

    // Stage the next pair meanwhile, since reseq B holds it until its short frame is let go
    #(2.0 * WORD_TIME);
    fork
      stage_pair();
    join_none

    // Send the answers, timed from the end of the long frame as predicted from its 56th payload word
    wait_words(0, long_index + 56, 10000.0);
    predicted = seen[0][long_index + 56].at + 9.0 * WORD_TIME;
    first_push = predicted + offset - 1.5 * WORD_TIME;
    if (first_push > $realtime)
      #(first_push - $realtime);
    inject(0, first);
    if (kind == ANSWER_ACKS || kind == ANSWER_NACK_NEXT) begin
      #(gap);
      inject(0, second);
    end
    #(predicted + 6500.0 - $realtime);

    // Pin times of the resend start and of the answers
    edf_index = find_sent(0, K_EDF, seen[0][long_index].at);
    resend_start = edf_index >= 0 ? seen[0][edf_index].at : -1.0;
    first_seen = find_arrived(0, first.bytes[0], first_push, first.bytes[1]);
    first_at = first_seen >= 0 ? arrived[0][first_seen].at - resend_start : 0.0;
    second_at = 0.0;
    if (kind == ANSWER_ACKS || kind == ANSWER_NACK_NEXT) begin
      second_seen = find_arrived(0, second.bytes[0], first_push + gap, second.bytes[1]);
      second_at = second_seen >= 0 ? arrived[0][second_seen].at - resend_start : 0.0;
    end
    if (edf_index < 0 || seen[0][edf_index].word.bytes[1] != 8'd64 || seen[0][short_edf].word.bytes[1] != 8'd1)
      fail("resend_setup", $sformatf("round %0d: frames %0d and %0d on a0 are not 1 and 64 words long", round,
                                     short_seq, long_seq));
    if (expiry < seen[0][long_index].at - WORD_TIME || expiry > resend_start - WORD_TIME)
      fail("resend_setup", $sformatf("round %0d: timer of frame %0d expires at %0.3f us, outside frame %0d (%0.3f to %0.3f us)",
                                     round, short_seq, expiry / 1000.0, long_seq,
                                     (seen[0][long_index].at - WORD_TIME) / 1000.0, resend_start / 1000.0));

    // Copies of the pair sent after its first sending
    copies = '{0, 0};
    foreach (seen[0][i])
      if (seen[0][i].at > resend_start && seen[0][i].word.k && seen[0][i].word.bytes[0] == K_SDF) begin
        if (seen[0][i].word.bytes[3] == short_seq)
          copies[0]++;
        if (seen[0][i].word.bytes[3] == long_seq)
          copies[1]++;
      end
    note($sformatf("round %0d: %s, resend start %0.3f us, answers at the pins %0.0f and %0.0f ns from it, frame %0d sent again %0d times, frame %0d %0d times",
                   round, names[kind], resend_start / 1000.0, first_at, second_at, short_seq, copies[0], long_seq,
                   copies[1]));
    allowed = '{1, kind == ANSWER_NACK_NEXT ? 2 : 1};
    if (copies[0] > allowed[0] || copies[1] > allowed[1])
      fail("resend_after_answer", $sformatf("round %0d (%s, %0.0f ns): frames %0d and %0d sent again %0d and %0d times after their answers, at most %0d and %0d allowed",
                                            round, names[kind], first_at, short_seq, long_seq, copies[0], copies[1],
                                            allowed[0], allowed[1]));

    // Let the far end answer again, and wait for a chip that still resends the pair to stop
    far_lane(0).drop_ack = 0;
    quiet_pair(round, short_seq);

    // The counter read overlaps the next round's first frames, and takes its value before any answer
    wait (!counts_pending);
    counts_pending = 1;
    fork
      check_resend_counts(round, names[kind], kind == ANSWER_ACKS || kind == ANSWER_LAST_ACK ? 1 : 2, first_at,
                          second_at);
    join_none
    resend_sequence += 2;
  endtask

  bit counts_pending;

  task automatic check_resend_counts(int round, string name, int retries_high, real first_at, real second_at);
    int counts[4];
    read_lane(0, counts);
    if (counts[IGNORED] - resend_counts[IGNORED] != 0)
      fail("resend_answer_ignored", $sformatf("round %0d (%s, first at %0.0f ns, second at %0.0f ns): LANE_ERR a0 counts %0d ignored control words",
                                              round, name, first_at, second_at, counts[IGNORED] - resend_counts[IGNORED]));
    expect_count("resend_retransmissions", $sformatf("round %0d (%s): retransmissions on a0", round, name),
                 counts[RETRIES] - resend_counts[RETRIES], 1, retries_high);
    resend_counts = counts;
    counts_pending = 0;
  endtask

  task automatic wait_words(int lane, int index, real limit_ns);
    real start;
    start = $realtime;
    while (seen[lane].size() <= index && $realtime - start < limit_ns)
      #20.0;
  endtask

  // Wait until a chip lane has sent no copy of either frame for 7 us
  task automatic quiet_pair(int round, bit [7:0] short_seq);
    real start;
    real last;
    start = $realtime;
    forever begin
      last = -1.0e9;
      foreach (seen[0][i])
        if (seen[0][i].word.k && seen[0][i].word.bytes[0] == K_SDF
            && (seen[0][i].word.bytes[3] == short_seq || seen[0][i].word.bytes[3] == short_seq + 8'd1))
          last = seen[0][i].at;
      if ($realtime - last > 7000.0)
        return;
      if ($realtime - start > 40000.0) begin
        fail("resend_not_freed", $sformatf("round %0d: frames %0d and %0d still sent again 40 us after their answers",
                                           round, short_seq, short_seq + 8'd1));
        return;
      end
      #500.0;
    end
  endtask

  task automatic test_resend_answers();
    real offsets[4][$];

    watchdog_ns = 500000.0;
    #200.0;
    rst_n = 1'b1;
    far(0).mark_chip_reset();
    far(1).mark_chip_reset();
    note("phase 0: chip reset released, lanes a0, b0 and b1 started, replay timer 1.28 us");
    set_route(board.route);
    set_timers(4, 64, 4);
    reg_write(REG_CONTROL, 32'hD);
    wait_running(4'b1101, 20000.0, "lane_start");
    #2000.0;

    note("phase 1: four frames on a0, acknowledged at once");
    while (far(1).link_reset_flag && $realtime < 60000.0)
      #200.0;
    send(1, 4, 1, 8, 0);
    drain("phase 1", 20000.0);
    #2000.0;
    read_lane(0, resend_counts);
    resend_sequence = 4;

    // Offsets of the first answer, spread over the first frame of the resend
    offsets[ANSWER_ACKS] = '{-480.0, -200.0, -120.0, -80.0, -40.0, 40.0, 200.0};
    offsets[ANSWER_LAST_ACK] = '{-400.0, -100.0, 20.0, 160.0};
    offsets[ANSWER_NACK_NEXT] = '{-300.0, -100.0, -60.0, -20.0, 60.0};
    offsets[ANSWER_NACK_AFTER] = '{-300.0, -60.0, 100.0};
    stage_pair();
    for (int kind = 0; kind < 4; kind++) begin
      note($sformatf("phase %0d: answers %s around the start of a resend",  kind + 2,
                     kind == 0 ? "ACK(n), ACK(n+1)" : kind == 1 ? "ACK(n+1)" : kind == 2 ? "NACK(n+1), ACK(n+1)"
                                                                                       : "NACK(n+2)"));
      foreach (offsets[kind][i])
        resend_round(i, kind, offsets[kind][i] + $urandom_range(20, 0), kind == ANSWER_NACK_NEXT ? 800.0 : 200.0 + 40.0 * (i % 3));
    end

    note("phase 6: the last pair, then every resent copy against its first");
    wait (!counts_pending);
    wait_pair_staged();
    far_lane(3).tx_paused = 0;
    drain("phase 6", 40000.0);
    #5000.0;
    compare_resends(0, "a0 resends");
  endtask

  // The far lane chooses the word of its INIT slot at this step of its transmit clock
  task automatic wait_init_slot(int lane, output real at);
    partner_lane far_side;
    far_side = far_lane(lane);
    forever begin
      case (lane)
        0: @(posedge a0_rxclk);
        1: @(posedge a1_rxclk);
        2: @(posedge b0_rxclk);
        default: @(posedge b1_rxclk);
      endcase
      #1.0;
      if (far_side.pattern_pos == 1 && far_side.tx_symbol == 1) begin
        at = $realtime - 1.0;
        return;
      end
    end
  endtask

  bit entry_watch;
  bit entry_irq;

  always @(posedge irq)
    if (entry_watch)
      entry_irq = 1;

  // One far-end restart: both chip lanes wait in START, then take INIT words with link_reset 1 whose
  // arrivals at the pins differ by about target ns (lane 1 later for a positive value)
  task automatic entry_round(int port, int round, real target);
    int lanes[2];
    int groups;
    int held_frames[2];
    int fcts;
    int start_number;
    int first_fct;
    real slot[2];
    real step[2];
    real arrival[2];
    real released;
    real start;
    bit [7:0] release_before;

    lanes = '{2 * port, 2 * port + 1};

    // Hold frames in both chip lanes and move the port's release point off 0
    start = $realtime;
    forget_seen();
    far_lane(lanes[0]).drop_ack = 1000000;
    far_lane(lanes[1]).drop_ack = 1000000;
    send(1 - port, 4, 2, 6);
    send(port, 3 + round % 5, 1, 2);
    drain($sformatf("port %s round %0d setup", port == 0 ? "A" : "B", round), 20000.0);
    #1000.0;
    for (int l = 0; l < 2; l++) begin
      held_frames[l] = 0;
      foreach (seen[lanes[l]][i])
        if (seen[lanes[l]][i].word.k && seen[lanes[l]][i].word.bytes[0] == K_SDF)
          held_frames[l]++;
      if (held_frames[l] == 0)
        fail("entry_setup", $sformatf("round %0d: chip lane %s holds no frame", round, lane_name(lanes[l])));
    end
    release_before = far(port).next_seq;

    // Both chip lanes leave RUN on loss of signal, and the far end restarts with its INIT held back
    far_lane(lanes[0]).withhold_init = 1;
    far_lane(lanes[1]).withhold_init = 1;
    board.allow_loss(port, -1);
    board.allow_loss(-1, port);
    set_los(lanes[0], 1'b1);
    set_los(lanes[1], 1'b1);
    #300.0;
    fork
      reg_write(REG_IRQ_STATUS, 32'hFFFF);
      begin
        far_restart(port, 20.0);
        fork
          wait_init_slot(lanes[0], step[0]);
          wait_init_slot(lanes[1], step[1]);
        join

        // Delay one lane's stream by whole 5-bit groups, so that every bit still meets its sampling edge
        groups = $rtoi((target - (step[1] - step[0])) / 10.0 + (target - (step[1] - step[0]) >= 0.0 ? 0.5 : -0.5));
        if (groups > 0)
          far_lane(lanes[1]).slip(5 * groups);
        else if (groups < 0)
          far_lane(lanes[0]).slip(-5 * groups);
      end
    join
    #(3.0 * core_period);
    if (irq !== 1'b0)
      fail("entry_setup", $sformatf("round %0d: irq high after IRQ_STATUS was cleared with both lanes in START", round));

    // The chip lanes align on IDLE words, and the far lanes learn their start numbers
    set_los(lanes[0], 1'b0);
    set_los(lanes[1], 1'b0);
    #600.0;
    fork
      wait_init_slot(lanes[0], slot[0]);
      wait_init_slot(lanes[1], slot[1]);
    join

    // Pair the next slots of the two lanes and let each INIT go shortly before its own slot
    slot[0] += 32.0 * far_lane(lanes[0]).quarter * 2.0;
    slot[1] += 32.0 * far_lane(lanes[1]).quarter * 2.0;
    if (slot[1] - slot[0] > 160.0)
      slot[0] += 32.0 * far_lane(lanes[0]).quarter * 2.0;
    else if (slot[0] - slot[1] > 160.0)
      slot[1] += 32.0 * far_lane(lanes[1]).quarter * 2.0;
    entry_irq = 0;
    entry_watch = 1;
    released = $realtime;
    fork
      begin
        if (slot[0] - 160.0 > $realtime)
          #(slot[0] - 160.0 - $realtime);
        far_lane(lanes[0]).withhold_init = 0;
      end
      begin
        if (slot[1] - 160.0 > $realtime)
          #(slot[1] - 160.0 - $realtime);
        far_lane(lanes[1]).withhold_init = 0;
      end
    join
    #3000.0;
    entry_watch = 0;

    // Arrival of the deciding INIT at each lane's pins
    for (int l = 0; l < 2; l++) begin
      int index;
      index = find_arrived(lanes[l], K_INIT, released);
      arrival[l] = index >= 0 ? arrived[lanes[l]][index].at : -1.0;
      if (index < 0 || !arrived[lanes[l]][index].word.bytes[2][7] || !arrived[lanes[l]][index].word.bytes[2][5])
        fail("entry_setup", $sformatf("round %0d: first INIT at the pins of %s after the release is not ack_valid 1, link_reset 1",
                                      round, lane_name(lanes[l])));
    end
    note($sformatf("port %s round %0d: INIT at %s %0.1f ns after %s (%0.2f core cycles), release point %0d before, %0d and %0d frames held",
                   port == 0 ? "A" : "B", round, lane_name(lanes[1]), arrival[1] - arrival[0], lane_name(lanes[0]),
                   (arrival[1] - arrival[0]) / core_period, release_before, held_frames[0], held_frames[1]));
    if (release_before == 0)
      fail("entry_setup", $sformatf("round %0d: release point 0 before the link reset", round));

    // Each lane must stay in RUN, send no held frame and advertise the cleared release point
    for (int l = 0; l < 2; l++) begin
      int lane;
      lane = lanes[l];
      start_number = -1;
      first_fct = -1;
      fcts = 0;
      foreach (seen[lane][i]) begin
        word_t word;
        word = seen[lane][i].word;
        if (seen[lane][i].at < released || !word.k)
          continue;
        if (word.bytes[0] == K_SDF)
          fail("entry_held_frame", $sformatf("port %s round %0d (%0.1f ns): %s sent %s after the link reset", port == 0 ? "A" : "B",
                                             round, arrival[1] - arrival[0], lane_name(lane), word_name(word)));
        if (word.bytes[0] == K_FCT) begin
          fcts++;
          if (first_fct < 0)
            first_fct = i;
          if (word.bytes[1] != 8'd0)
            fail("entry_fct_stale", $sformatf("port %s round %0d (%0.1f ns): %s sent FCT %0d at %0.3f us after the link reset, release point is 0",
                                              port == 0 ? "A" : "B", round, arrival[1] - arrival[0], lane_name(lane),
                                              word.bytes[1], seen[lane][i].at / 1000.0));
        end
        if (word.bytes[0] == K_INIT && !word.bytes[2][6]) begin
          if (first_fct >= 0)
            fail("entry_restart", $sformatf("port %s round %0d (%0.1f ns): %s sent %s after entering RUN", port == 0 ? "A" : "B",
                                            round, arrival[1] - arrival[0], lane_name(lane), word_name(word)));
          else if (start_number >= 0 && start_number != int'(word.bytes[1][7:4]))
            fail("entry_restart", $sformatf("port %s round %0d (%0.1f ns): %s sent %s, start number was %0d",
                                            port == 0 ? "A" : "B", round, arrival[1] - arrival[0], lane_name(lane),
                                            word_name(word), start_number));
          start_number = word.bytes[1][7:4];
        end
      end
      if (fcts == 0)
        fail("entry_fct_missing", $sformatf("port %s round %0d: %s sent no FCT in 3 us after the release", port == 0 ? "A" : "B",
                                            round, lane_name(lane)));
      if (!far_lane(lane).running)
        fail("entry_run", $sformatf("port %s round %0d: far lane %s not in RUN 3 us after the release", port == 0 ? "A" : "B",
                                    round, lane_name(lane)));
    end
    if (entry_irq)
      fail("entry_irq_left_run", $sformatf("port %s round %0d (%0.1f ns): irq rose, a lane left RUN after the release",
                                           port == 0 ? "A" : "B", round, arrival[1] - arrival[0]));
    far_lane(lanes[0]).drop_ack = 0;
    far_lane(lanes[1]).drop_ack = 0;
  endtask

  task automatic entry_series(int port, real targets[$]);
    bit [31:0] value;
    int counts[4];

    reg_write(7'(REG_LANE_ERR + 2 * port), 32'h0);
    reg_write(7'(REG_LANE_ERR + 2 * port + 1), 32'h0);
    reg_write(REG_IRQ_ENABLE, 32'h3 << (2 * port));
    foreach (targets[i])
      entry_round(port, i, targets[i]);
    reg_write(REG_IRQ_ENABLE, 32'h0);

    // One exit per round and lane, by loss of signal
    for (int l = 0; l < 2; l++) begin
      read_lane(2 * port + l, counts);
      expect_count("entry_lane_restarts", $sformatf("restarts on %s over %0d rounds", lane_name(2 * port + l),
                                                    targets.size()), counts[RESTARTS], targets.size(), targets.size());
    end
    reg_read(REG_IRQ_STATUS, value);
    if (value[2 * port +: 2] != 2'b00 || value[4 + 2 * port +: 2] != 2'b11 || !value[8 + port]
        || value[12 + 2 * port +: 2] != 2'b11)
      fail("entry_irq_status", $sformatf("port %s: IRQ_STATUS %04h after the last round", port == 0 ? "A" : "B",
                                         value[15:0]));
  endtask

  task automatic test_link_reset_entry();
    real targets[$];

    watchdog_ns = 600000.0;
    bring_up();
    set_timers(32, 64, 255);

    // Arrival offsets of the second lane's INIT, about 0 to 4 core cycles either way
    targets = '{0.0, 5.0, 10.0, 15.0, 20.0, 25.0, 34.0, -5.0, -10.0, -15.0, -20.0, -25.0, -34.0};
    note("phase 1: far end B restarts, lanes b0 and b1 enter RUN a few core cycles apart");
    entry_series(1, targets);
    note("phase 2: far end A restarts, lanes a0 and a1 enter RUN a few core cycles apart");
    targets = '{0.0, 8.0, 13.0, 17.0, 30.0, -8.0, -13.0, -17.0, -30.0};
    entry_series(0, targets);

    note("phase 3: traffic after the link resets");
    send(0, 10, 1, 32);
    send(1, 10, 1, 32);
    drain("phase 3", 40000.0);
  endtask

  // Replay timer expiry against answers near it

  localparam int EXPIRY_IGNORED = 0;
  localparam int EXPIRY_ACK = 1;
  localparam int EXPIRY_NACK = 2;
  localparam real EXPIRY_TIME = 8.0 * 16.0 * LANE_CYCLE;

  // Window of the resend SDF at the pins, from the EDF at the pins plus the timer length
  // A resend that skips a frame freed just after the expiry starts up to two words later.
  localparam real EXPIRY_EARLIEST = 0.0;
  localparam real EXPIRY_LATEST = 10.0 * LANE_CYCLE;
  localparam real EXPIRY_SKIP_LATEST = EXPIRY_LATEST + 8.0 * LANE_CYCLE;

  typedef struct {
    int kind;
    int frames;
    real arrival;
    real lag;
    int copies;
    real first_copy;
    bit [7:0] first_seq;
    bit answer_first;
    int retries;
    int ignored;
  } expiry_result_t;

  expiry_result_t expiry_results[$];
  int expiry_baseline[4];

  function automatic string expiry_name(int kind, int frames);
    case (kind)
      EXPIRY_IGNORED: return "ACK(a - 1)";
      EXPIRY_ACK: return frames == 1 ? "ACK(a)" : "ACK(a) with b outstanding";
      default: return "NACK(a)";
    endcase
  endfunction

  // Index of the n-th word of a kind sent on a0 from an index, -1 if none
  function automatic int expiry_word(bit [7:0] kind, int from, int n);
    for (int i = from; i < seen[0].size(); i++)
      if (seen[0][i].word.k && seen[0][i].word.bytes[0] == kind) begin
        if (n == 0)
          return i;
        n--;
      end
    return -1;
  endfunction

  // Free the held frames with ACK(last) once a resend has started, or at the limit
  task automatic expiry_release(int from, real after, bit [7:0] last, real limit);
    while (find_sent(0, K_SDF, after, -1, from) < 0 && $realtime < limit)
      #20.0;
    inject(0, control_word(K_ACK, last, 8'h00));
  endtask

  // One round: frames of 1 word leave a0 as lane numbers a (and b), the far end holds its own
  // answers, and the answer under test leaves the far end offset ns from the expiry of a, which is
  // taken as the EDF of a at the pins plus 2.56 us
  task automatic expiry_round(int kind, int round, int frames, real offset);
    int first;
    int sdf_index;
    int edf_index[2];
    int arrived_index;
    int start_counts[4];
    int early[4];
    int counts[4];
    bit [7:0] lane_seq;
    bit [7:0] last_seq;
    word_t answer;
    real expiry;
    real pushed;
    real restart_copy;
    expiry_result_t result;
    string what;

    // Clear the counters well before they stop at 255
    if (expiry_baseline[RETRIES] > 200 || expiry_baseline[IGNORED] > 200) begin
      reg_write(REG_LANE_ERR, 32'h0);
      read_lane(0, expiry_baseline);
    end

    // Send the frames and find their first sending on a0
    first = seen[0].size();
    start_counts = expiry_baseline;
    for (int i = 0; i < frames; i++)
      far(0).queue_frame(board.make_frame(0, 0, 1));
    for (int waited = 0; waited < 1000 && expiry_word(K_EDF, first, frames - 1) < 0; waited++)
      #20.0;
    sdf_index = expiry_word(K_SDF, first, 0);
    for (int i = 0; i < frames; i++)
      edf_index[i] = expiry_word(K_EDF, first, i);
    if (sdf_index < 0 || edf_index[frames - 1] < 0) begin
      fail("expiry_setup", $sformatf("round %0d: %0d frames not sent on a0 within 20 us", round, frames));
      return;
    end
    for (int i = 0; i < frames; i++)
      if (seen[0][edf_index[i]].word.bytes[1] != 8'd1)
        fail("expiry_setup", $sformatf("round %0d: frame %0d on a0 is not 1 word long", round, i));
    lane_seq = seen[0][sdf_index].word.bytes[3];
    last_seq = lane_seq + 8'(frames - 1);
    expiry = seen[0][edf_index[0]].at + EXPIRY_TIME;
    case (kind)
      EXPIRY_IGNORED: answer = control_word(K_ACK, lane_seq - 8'd1, 8'h00);
      EXPIRY_ACK: answer = control_word(K_ACK, lane_seq, 8'h00);
      default: answer = control_word(K_NACK, lane_seq, 8'h00);
    endcase

    // Send the answer, then free the frames once they are sent again
    if (expiry + offset > $realtime)
      #(expiry + offset - $realtime);
    pushed = $realtime;
    inject(0, answer);
    fork
      if (kind != EXPIRY_ACK || frames > 1)
        expiry_release(first, seen[0][edf_index[frames - 1]].at, last_seq, expiry + 2.0 * EXPIRY_TIME + 1000.0);

      // Read the counters between the expiry and the next one
      // The SPI slave takes the value about 0.85 us into the read.
      if (kind == EXPIRY_IGNORED) begin
        #(expiry + 400.0 - $realtime);
        read_lane(0, early);
      end
    join

    // A frame still held after the answers would be sent again during the last read
    if ($realtime < expiry + EXPIRY_TIME + 800.0)
      #(expiry + EXPIRY_TIME + 800.0 - $realtime);
    read_lane(0, counts);
    expiry_baseline = counts;

    // Gather the round
    arrived_index = find_arrived(0, answer.bytes[0], pushed - 1.0, answer.bytes[1]);
    if (arrived_index < 0) begin
      fail("expiry_setup", $sformatf("round %0d: %s not at the a0 pins", round, word_name(answer)));
      return;
    end
    result.kind = kind;
    result.frames = frames;
    result.arrival = arrived[0][arrived_index].at - expiry;
    result.lag = arrived[0][arrived_index].at - pushed;
    result.copies = 0;
    result.first_copy = 0.0;
    result.first_seq = 0;
    for (int i = edf_index[frames - 1] + 1; i < seen[0].size(); i++)
      if (seen[0][i].word.k && seen[0][i].word.bytes[0] == K_SDF) begin
        if (result.copies == 0) begin
          result.first_copy = seen[0][i].at - expiry;
          result.first_seq = seen[0][i].word.bytes[3];
        end
        result.copies++;
      end
    result.retries = counts[RETRIES] - start_counts[RETRIES];
    result.ignored = counts[IGNORED] - start_counts[IGNORED];
    case (kind)
      EXPIRY_ACK: result.answer_first = frames == 1 ? result.retries == 0 : result.copies > 0 && result.first_copy > EXPIRY_TIME / 2.0;
      EXPIRY_NACK: result.answer_first = result.retries == 1;
      default: result.answer_first = 0;
    endcase
    expiry_results.push_back(result);
    what = $sformatf("round %0d (%s at %0.0f ns)", round, expiry_name(kind, frames), result.arrival);
    note($sformatf("%s: %0d resent copies%s, retransmissions %0d, ignored %0d", what, result.copies,
                   result.copies > 0 ? $sformatf(", the first of %0d at %0.0f ns", result.first_seq, result.first_copy) : "",
                   result.retries, result.ignored));

    // Check the round against the replay rules
    case (kind)
      EXPIRY_IGNORED: begin
        if (result.copies == 0)
          fail("expiry_no_resend", $sformatf("%s: frame %0d not sent again within two timeouts", what, lane_seq));
        else if (result.first_copy >= EXPIRY_TIME + EXPIRY_EARLIEST && result.first_copy <= EXPIRY_TIME + EXPIRY_LATEST)
          fail("expiry_resend_late", $sformatf("%s: frame %0d sent again %0.0f ns after the expiry, one timeout late",
                                               what, lane_seq, result.first_copy));
        else if (result.first_copy < EXPIRY_EARLIEST || result.first_copy > EXPIRY_LATEST || result.first_seq != lane_seq)
          fail("expiry_resend_time", $sformatf("%s: first resend is frame %0d at %0.0f ns from the expiry", what,
                                               result.first_seq, result.first_copy));
        if (result.copies > 1)
          fail("expiry_resend_count", $sformatf("%s: frame %0d sent again %0d times", what, lane_seq, result.copies));
        expect_count("expiry_retry_at_expiry", $sformatf("%s: retransmissions on a0 1.3 us after the expiry", what),
                     early[RETRIES] - start_counts[RETRIES], 1, 1);
        expect_count("expiry_ignored_count", $sformatf("%s: ignored control words on a0", what), result.ignored, 1, 1);
        expect_count("expiry_retry_count", $sformatf("%s: retransmissions on a0", what), result.retries, 1, 1);
      end

      EXPIRY_ACK: begin
        expect_count("expiry_ack_ignored", $sformatf("%s: ignored control words on a0", what), result.ignored, 0, 0);
        if (frames == 1) begin
          if (result.copies > result.retries || result.retries > 1)
            fail("expiry_ack_outcome", $sformatf("%s: %0d resent copies and %0d retransmissions", what, result.copies,
                                                 result.retries));
          if (result.copies > 0 && (result.first_copy < EXPIRY_EARLIEST || result.first_copy > EXPIRY_LATEST))
            fail("expiry_resend_time", $sformatf("%s: frame %0d sent again %0.0f ns from the expiry", what,
                                                 result.first_seq, result.first_copy));
        end
        else begin
          // An ACK taken first frees a and restarts the timer for b, else the resend at the expiry
          // skips a if the ACK has freed it by then
          restart_copy = result.first_copy - result.arrival - EXPIRY_TIME;
          expect_count("expiry_ack_retry_count", $sformatf("%s: retransmissions on a0", what), result.retries, 1, 1);
          if (result.copies == 0)
            fail("expiry_no_resend", $sformatf("%s: frame %0d not sent again", what, last_seq));
          else if (result.first_copy < EXPIRY_EARLIEST)
            fail("expiry_resend_time", $sformatf("%s: frame %0d sent again %0.0f ns from the expiry", what,
                                                 result.first_seq, result.first_copy));
          else if (!result.answer_first) begin
            if (!(result.first_seq == lane_seq && result.first_copy <= EXPIRY_LATEST)
                && !(result.first_seq == last_seq && result.first_copy <= EXPIRY_SKIP_LATEST))
              fail("expiry_resend_time", $sformatf("%s: frame %0d sent again %0.0f ns from the expiry", what,
                                                   result.first_seq, result.first_copy));
          end
          else if (result.first_seq != last_seq || restart_copy < 0.0 || restart_copy > 400.0)
            fail("expiry_ack_restart", $sformatf("%s: first resend is frame %0d at %0.0f ns from the expiry, %0.0f ns after the ACK plus one timeout",
                                                 what, result.first_seq, result.first_copy, restart_copy));
        end
      end

      default: begin
        expect_count("expiry_nack_ignored", $sformatf("%s: ignored control words on a0", what), result.ignored, 0, 0);
        if (result.copies < 1 || result.copies > result.retries || result.retries > 2 || result.first_seq != lane_seq)
          fail("expiry_nack_outcome", $sformatf("%s: %0d resent copies from %0d and %0d retransmissions", what,
                                                result.copies, result.first_seq, result.retries));
        else if (result.first_copy > EXPIRY_LATEST)
          fail("expiry_resend_time", $sformatf("%s: frame %0d sent again %0.0f ns after the expiry", what, lane_seq,
                                               result.first_copy));
      end
    endcase
  endtask

  // The answers taken before the expiry must arrive before those taken after it, give or take the
  // crossing into the transmit clock
  task automatic expiry_order(int kind, int frames, output real last_first, output real first_after);
    int first_count;
    int after_count;

    last_first = -1.0e9;
    first_after = 1.0e9;
    first_count = 0;
    after_count = 0;
    foreach (expiry_results[i])
      if (expiry_results[i].kind == kind && expiry_results[i].frames == frames) begin
        if (expiry_results[i].answer_first) begin
          first_count++;
          if (expiry_results[i].arrival > last_first)
            last_first = expiry_results[i].arrival;
        end
        else begin
          after_count++;
          if (expiry_results[i].arrival < first_after)
            first_after = expiry_results[i].arrival;
        end
      end
    note($sformatf("%s: %0d rounds taken before the expiry or in its cycle, the latest arriving at %0.0f ns, %0d after it, the earliest at %0.0f ns",
                   expiry_name(kind, frames), first_count, last_first, after_count, first_after));
    if (first_count == 0 || after_count == 0)
      fail("expiry_sweep", $sformatf("%s: the sweep does not reach both sides of the expiry", expiry_name(kind, frames)));
    else if (last_first - first_after > 2.0 * LANE_CYCLE)
      fail("expiry_order", $sformatf("%s: taken before the expiry at %0.0f ns but after it at %0.0f ns",
                                     expiry_name(kind, frames), last_first, first_after));
  endtask

  // Offset of the answer from the expiry that brings it to the pins inside an arrival window, in 20
  // steps with a random part
  real expiry_lag_low;
  real expiry_lag_high;

  function automatic real expiry_offset(int step, real low, real high);
    real first;
    real last;
    first = low - expiry_lag_low;
    last = high - expiry_lag_high;
    if (last < first)
      last = first;
    return first + (last - first) * (real'(step % 20) + real'($urandom_range(999, 0)) / 1000.0) / 20.0;
  endfunction

  task automatic test_expiry_ignored();
    real boundary;
    real last_first;
    real first_after;
    int near;

    watchdog_ns = 6.0e6;
    #200.0;
    rst_n = 1'b1;
    far(0).mark_chip_reset();
    far(1).mark_chip_reset();
    note("phase 0: chip reset released, lane a0 alone, port A VC 0 routed back to port A, replay timer 2.56 us");
    set_route({ROUTE_DEFAULT[31:4], 4'h8});
    set_timers(8, 64, 4);
    reg_write(REG_CONTROL, 32'h1);
    wait_running(4'b0001, 20000.0, "lane_start");
    #2000.0;

    note("phase 1: four frames through a0, acknowledged at once");
    while (far(0).link_reset_flag && $realtime < 60000.0)
      #200.0;
    send(0, 4, 1, 8, 0);
    drain("phase 1", 20000.0);
    #2000.0;
    reg_write(REG_IRQ_STATUS, 32'hFFFF);
    read_lane(0, expiry_baseline);
    far_lane(0).drop_ack = 1000000;

    // The far end sends each answer at its next word boundary, and its clock drifts against the
    // chip's by more than a word over a phase
    expiry_lag_low = 100.0;
    expiry_lag_high = 180.0;
    note("phase 2: ACK(a) from 600 ns before the expiry to 200 ns after it, with a alone and with b outstanding, to find the boundary");
    for (int round = 0; round < 60; round++)
      expiry_round(EXPIRY_ACK, round, 1 + round % 2, expiry_offset(round / 2, -600.0, 200.0));
    expiry_order(EXPIRY_ACK, 1, last_first, first_after);
    boundary = last_first > -1.0e8 && first_after < 1.0e8 ? (last_first + first_after) / 2.0 : -200.0;

    // Sweep the other answers over the boundary found for ACK(a), with the far end's own lag
    expiry_lag_low = 1.0e9;
    expiry_lag_high = -1.0e9;
    foreach (expiry_results[i]) begin
      if (expiry_results[i].lag < expiry_lag_low)
        expiry_lag_low = expiry_results[i].lag;
      if (expiry_results[i].lag > expiry_lag_high)
        expiry_lag_high = expiry_results[i].lag;
    end
    note($sformatf("phase 3: ACK(a - 1) from 300 ns before the boundary at %0.0f ns to 80 ns after it, far end lag %0.0f to %0.0f ns",
                   boundary, expiry_lag_low, expiry_lag_high));
    for (int round = 0; round < 200; round++)
      expiry_round(EXPIRY_IGNORED, round, 1, expiry_offset(round, boundary - 300.0, boundary + 80.0));
    near = 0;
    foreach (expiry_results[i])
      if (expiry_results[i].kind == EXPIRY_IGNORED && expiry_results[i].arrival > boundary - LANE_CYCLE
          && expiry_results[i].arrival <= boundary + LANE_CYCLE)
        near++;
    note($sformatf("ACK(a - 1): %0d of 200 rounds arrived within one lane cycle of the boundary", near));

    note("phase 4: ACK(a) from 300 ns before the boundary to 80 ns after it");
    for (int round = 0; round < 40; round++)
      expiry_round(EXPIRY_ACK, round, 1 + round % 2, expiry_offset(round / 2, boundary - 300.0, boundary + 80.0));
    expiry_order(EXPIRY_ACK, 1, last_first, first_after);
    expiry_order(EXPIRY_ACK, 2, last_first, first_after);

    note("phase 5: NACK(a) from 300 ns before the boundary to 80 ns after it");
    for (int round = 0; round < 40; round++)
      expiry_round(EXPIRY_NACK, round, 1, expiry_offset(round, boundary - 300.0, boundary + 80.0));
    expiry_order(EXPIRY_NACK, 1, last_first, first_after);

    note("phase 6: traffic with the far answers back");
    far_lane(0).drop_ack = 0;
    send(0, 8, 1, 16, 0);
    drain("phase 6", 40000.0);
    reg_expect(REG_IRQ_STATUS, 32'h0, "expiry_lane_left_run", 32'h1);
  endtask

  // Watchdog
  real watchdog_ns;

  initial begin
    #1.0;
    while ($realtime < watchdog_ns)
      #1000.0;
    fail("watchdog", $sformatf("test %s still running at %0.1f us", test_name, $realtime / 1000.0));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    watchdog_ns = 3.0e6;
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "registers";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    gate_level = $test$plusargs("gate");
    void'($urandom(seed));

    build_tables();
    board = new();
    partner_a.attach(board);
    partner_b.attach(board);
    for (int lane = 0; lane < 4; lane++) begin
      far_lane(lane).expect_clean = 1;
      far_lane(lane).lock_checks = 1;
      watch_reset(lane);
    end
    note($sformatf("test %s, seed %0d, core clock %0.3f ns", test_name, seed, core_period));

    case (test_name)
      "registers": test_registers();
      "frames": test_frames();
      "replay": test_replay();
      "lanes": test_lanes();
      "release": test_release();
      "interrupt": test_interrupt();
      "tx_reset": test_tx_reset();
      "core_release": test_core_release();
      "test_reset": test_test_reset();
      "alternate_form": test_alternate_form();
      "spi_reset": begin
        watchdog_ns = 600.0e3;
        test_spi_reset();
      end
      "first_comma": begin
        watchdog_ns = 500.0e3;
        test_first_comma();
      end
      "hold_stall": test_hold_stall();
      "hold_credit": test_hold_credit();
      "rearm_stall": test_rearm_stall();
      "double_discard": test_double_discard();
      "far_wait_entry": test_far_wait_entry();
      "lost_window": test_lost_window();
      "rearm_ahead": test_rearm_ahead();
      "rate_credit": test_rate_credit();
      "credit_exact": test_credit_exact();
      "resend_answers": test_resend_answers();
      "link_reset_entry": test_link_reset_entry();
      "expiry_ignored": test_expiry_ignored();
      "scan_enable":
        if (gate_level)
          test_scan_enable_netlist();
        else
          test_scan_enable();
      default: fail("test_name", $sformatf("unknown test %s", test_name));
    endcase

    board.final_check();
    note($sformatf("frames delivered %0d, lost by rule %0d, discarded by route %0d", board.delivered_frames,
                   board.lost_frames, board.discarded_frames));
    if (fail_count == 0)
      $display("BENCH PASS");
    else begin
      foreach (fail_by_check[name])
        $display("  %s: %0d", name, fail_by_check[name]);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
