// Dulnain-SFR chip testbench

`timescale 1ns/1ps

module dulnain_tb;

  import sfr_link_pkg::*;
  import sfr_scoreboard_pkg::*;
  import sfr_partner_pkg::*;

  // Register addresses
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

  // Receive clocks within 100 ppm of 20 ns, so they slide through every phase of the transmit clocks
  localparam real RX_HALF_A0 = 10.001;
  localparam real RX_HALF_A1 = 9.999;
  localparam real RX_HALF_B0 = 9.999;
  localparam real RX_HALF_B1 = 10.001;
  localparam real LANE_CYCLE = 20.0;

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
  bit [3:0] trace_lanes;
  string test_name;
  int seed;
  sfr_scoreboard board;
  real reset_fall;
  real reset_rise;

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

  link_partner #(.INDEX(0), .NAME("far_a"), .HALF_PERIOD0(RX_HALF_A0), .HALF_PERIOD1(RX_HALF_A1)) partner_a (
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

  link_partner #(.INDEX(1), .NAME("far_b"), .HALF_PERIOD0(RX_HALF_B0), .HALF_PERIOD1(RX_HALF_B1)) partner_b (
    .tx_clock0(b0_rxclk),
    .tx_clock1(b1_rxclk),
    .rx_clock0(b_txclk),
    .rx_clock1(b_txclk),
    .line_in0(b0_txd),
    .line_in1(b1_txd),
    .line_out0(b0_rxd),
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
  // The core clock can be held low and pulsed by hand, to place a register write at the core's reset release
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
    forever #5.0 ref_clk = ~ref_clk;
  end

  // A test may stretch one half cycle of a receive clock to move its phase against the chip's clocks
  real rx_stretch[4] = '{0.0, 0.0, 0.0, 0.0};

  initial begin
    a0_rxclk = 1'b0;
    #1.3;
    forever begin
      #(RX_HALF_A0 + rx_stretch[0]);
      rx_stretch[0] = 0.0;
      a0_rxclk = ~a0_rxclk;
    end
  end

  // Lane a1's serializer may stop its clock while its los pin is high
  bit [3:0] clock_stop;

  initial begin
    a1_rxclk = 1'b0;
    #6.1;
    forever begin
      #(RX_HALF_A1 + rx_stretch[1]);
      rx_stretch[1] = 0.0;
      a1_rxclk = clock_stop[1] ? 1'b0 : ~a1_rxclk;
    end
  end

  initial begin
    b0_rxclk = 1'b0;
    #11.7;
    forever begin
      #(RX_HALF_B0 + rx_stretch[2]);
      rx_stretch[2] = 0.0;
      b0_rxclk = ~b0_rxclk;
    end
  end

  initial begin
    b1_rxclk = 1'b0;
    #16.9;
    forever begin
      #(RX_HALF_B1 + rx_stretch[3]);
      rx_stretch[3] = 0.0;
      b1_rxclk = ~b1_rxclk;
    end
  end

  // Outputs stay low while the chip is in reset
  always @(rst_n or a0_txd or a1_txd or b0_txd or b1_txd or a_txclk or b_txclk or spi_miso or irq)
    if (rst_n === 1'b0 && $realtime > reset_fall + 1.0
        && ({a0_txd, a1_txd, b0_txd, b1_txd, a_txclk, b_txclk, spi_miso, irq} !== '0))
      fail("reset_outputs_low", $sformatf("outputs txd %h %h %h %h txclk %b%b miso %b irq %b during chip reset",
                                          a0_txd, a1_txd, b0_txd, b1_txd, a_txclk, b_txclk, spi_miso, irq));

  always @(negedge rst_n) begin
    #1.0;
    if ({a0_txd, a1_txd, b0_txd, b1_txd, a_txclk, b_txclk, spi_miso, irq} !== '0)
      fail("reset_outputs_low", "outputs not low 1 ns after rst_n fell");
    far(0).chip_reset_acted();
    far(1).chip_reset_acted();
  end

  // Judge the pins from 1 ns into the first chip reset, because a netlist starts from any state
  initial begin
    #1.0;
    if ({a0_txd, a1_txd, b0_txd, b1_txd, a_txclk, b_txclk, spi_miso, irq} !== '0)
      fail("reset_outputs_low", "outputs not low 1 ns into the first chip reset");
    far(0).chip_reset_acted();
    far(1).chip_reset_acted();
    spi.judge_miso = 1;
  end

  // Far-end helpers
  function automatic partner_port far(int port);
    return port == 0 ? partner_a.port : partner_b.port;
  endfunction

  function automatic partner_lane far_lane(int lane);
    return far(lane / 2).lanes[lane % 2];
  endfunction

  function automatic string lane_name(int lane);
    case (lane)
      0: return "a0";
      1: return "a1";
      2: return "b0";
      default: return "b1";
    endcase
  endfunction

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
    if (!lanes_running(mask)) begin
      fail(check, $sformatf("lanes %04b not running %0.1f us after %0.3f us", mask, limit_ns / 1000.0,
                            start / 1000.0));
      for (int lane = 0; lane < 4; lane++)
        note($sformatf("lane %s: far end %s, chip %s", lane_name(lane), far_lane(lane).running ? "in RUN" : "in START",
                       far_lane(lane).far_running ? "seen in RUN" : "not seen in RUN"));
    end
  endtask

  // The far lanes hear of a chip lane's restart only from its INIT words, so wait for them to leave RUN first
  task automatic wait_left_run(bit [3:0] mask, string check);
    real start;
    bit left;
    start = $realtime;
    left = 0;
    while (!left && $realtime - start < 5000.0) begin
      left = 1;
      for (int lane = 0; lane < 4; lane++)
        if (mask[lane] && far_lane(lane).running && far_lane(lane).far_running)
          left = 0;
      if (!left)
        #10.0;
    end
    if (!left)
      fail(check, $sformatf("lanes %04b: a far lane still in RUN 5 us after %0.3f us", mask, start / 1000.0));
  endtask

  task automatic wait_restart(bit [3:0] mask, string check);
    wait_left_run(mask, check);
    wait_running(4'hF, 20000.0, check);
  endtask

  // Traffic
  bit alternate_payload;

  task automatic send(int port, int count, int min_length, int max_length, int vc = -1);
    for (int i = 0; i < count; i++) begin
      sfr_frame frame;
      frame = board.make_frame(port, vc < 0 ? $urandom_range(3, 0) : vc, $urandom_range(max_length, min_length),
                               alternate_payload);
      far(port).queue_frame(frame);
    end
  endtask

  bit traffic_on[2];

  task automatic keep_queued(int port, int depth, int min_length, int max_length);
    traffic_on[port] = 1;
    fork
      while (traffic_on[port]) begin
        if (far(port).queued() < depth)
          send(port, 1, min_length, max_length);
        else
          #40.0;
      end
    join_none
  endtask

  task automatic stop_traffic();
    traffic_on[0] = 0;
    traffic_on[1] = 0;
    #50.0;
  endtask

  // Frames in flight when an end resets may be lost
  function automatic void allow_loss_everywhere();
    board.allow_loss(0, -1);
    board.allow_loss(1, -1);
    board.allow_loss(-1, 0);
    board.allow_loss(-1, 1);
  endfunction

  // Drain limits: a 64-word frame fills 68 word slots of a lane with its SDF, EDF and two control words,
  // and crossing the chip takes about two such frame times, one in and one out
  localparam real FRAME_TIME = 68.0 * 4.0 * LANE_CYCLE;
  localparam real DRAIN_STALL = 3.0 * FRAME_TIME + 2.0 * FRAME_TIME;

  // Wait while frames keep arriving; the cap is the line time of every owed frame on a single lane
  task automatic drain(string phase);
    real start;
    real last;
    real longest;
    real cap;
    int delivered;
    int owed;

    start = $realtime;
    last = start;
    longest = 0.0;
    delivered = board.delivered_frames;
    owed = board.pending();
    cap = DRAIN_STALL + (board.pending_words() + 4 * owed) * 4.0 * LANE_CYCLE;
    while (board.pending() > 0 && $realtime - last < DRAIN_STALL && $realtime - start < cap) begin
      #200.0;
      if (board.delivered_frames != delivered) begin
        delivered = board.delivered_frames;
        if ($realtime - last > longest)
          longest = $realtime - last;
        last = $realtime;
      end
    end

    // Report the figures either way
    if (board.pending() == 0)
      note($sformatf("%s: all frames delivered (%0d in total, %0d owed at the start), %0.1f us, longest wait %0.1f us of %0.1f us",
                     phase, board.delivered_frames, owed, ($realtime - start) / 1000.0, longest / 1000.0,
                     DRAIN_STALL / 1000.0));
    else begin
      if ($realtime - last >= DRAIN_STALL)
        fail("frames_delivered", $sformatf("%s: %0d of %0d frames still owed, none delivered for %0.1f us (limit %0.1f us)",
                                           phase, board.pending(), owed, ($realtime - last) / 1000.0,
                                           DRAIN_STALL / 1000.0));
      else
        fail("frames_delivered", $sformatf("%s: %0d of %0d frames still owed at the cap of %0.1f us, longest wait %0.1f us",
                                           phase, board.pending(), owed, cap / 1000.0, longest / 1000.0));
      $display("%s", partner_a.port.state());
      $display("%s", partner_b.port.state());
    end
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
      fail(check, $sformatf("register %02h reads %08h, expected %08h (mask %08h)", address, value, expected, mask));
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

  typedef struct {
    int bad;
    int retries;
    int ignored;
    int restarts;
  } lane_counts_t;

  typedef struct {
    int skipped;
    int route_discards;
    int dropped;
    int fct_ignored;
  } port_counts_t;

  task automatic read_lane_counts(int lane, output lane_counts_t counts);
    bit [31:0] value;
    reg_read(7'(REG_LANE_ERR + lane), value);
    counts.bad = value[7:0];
    counts.retries = value[15:8];
    counts.ignored = value[23:16];
    counts.restarts = value[31:24];
  endtask

  task automatic read_port_counts(int port, output port_counts_t counts);
    bit [31:0] value;
    reg_read(7'(REG_PORT_ERR + port), value);
    counts.skipped = value[7:0];
    counts.route_discards = value[15:8];
    counts.dropped = value[23:16];
    counts.fct_ignored = value[31:24];
  endtask

  function automatic void expect_range(string check, string what, int value, int low, int high);
    if (value < low || value > high)
      fail(check, $sformatf("%s is %0d, expected %0d..%0d", what, value, low, high));
  endfunction

  // Chip reset; a false comma can form where the transmit stream stops, so alignment checks pause
  int reset_count;

  task automatic chip_reset(real length_ns);
    int count;
    for (int lane = 0; lane < 4; lane++) begin
      far_lane(lane).forget_latency();
      far_lane(lane).lock_checks = 0;
    end
    reset_count++;
    count = reset_count;
    reset_fall = $realtime;
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    reset_rise = $realtime;
    far(0).mark_chip_reset();
    far(1).mark_chip_reset();
    fork
      begin
        #2000.0;
        if (reset_count == count)
          for (int lane = 0; lane < 4; lane++)
            far_lane(lane).lock_checks = 1;
      end
    join_none
  endtask

  // Transmitters start with INIT within 8 lane cycles of reset release
  task automatic watch_start();
    for (int lane = 0; lane < 4; lane++) begin
      far_lane(lane).comma_watch = 1;
      far_lane(lane).comma_time = -1.0;
    end
    #(10.0 * LANE_CYCLE);
    for (int lane = 0; lane < 4; lane++) begin
      real delay;
      delay = far_lane(lane).comma_time - reset_rise;
      if (far_lane(lane).comma_time < 0.0 || delay > 8.0 * LANE_CYCLE + 15.0)
        fail("start_after_reset", $sformatf("lane %s: first comma %0.1f ns after rst_n rose", lane_name(lane),
                                            delay));
      else if (far_lane(lane).comma_code != code_of("0011111001"))
        fail("start_with_init", $sformatf("lane %s: first comma after reset is %010b (j to a), not K28.1 of negative disparity",
                                          lane_name(lane), far_lane(lane).comma_code));
    end
  endtask

  // First access after reset: a write, then a read of the same register
  task automatic first_access(string check);
    bit [31:0] value;
    reg_write(REG_IRQ_ENABLE, 32'h0000A5C3);
    reg_read(REG_IRQ_ENABLE, value);
    if (value !== 32'h0000A5C3)
      fail(check, $sformatf("first write of IRQ_ENABLE read back as %08h", value));
    reg_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  function automatic void check_words();
    bit [15:0] crc;
    bit [7:0] frame_bytes[$];

    assert (crc8_word(K_ACK, 8'h05, 8'h00) == 8'hDC)
    else fail("check_words", "ACK(05) CRC-8 is not DC");
    assert (crc8_word(K_NACK, 8'h05, 8'h00) == 8'h12)
    else fail("check_words", "NACK(05) CRC-8 is not 12");
    assert (crc8_word(K_FCT, 8'h20, 8'h00) == 8'h7B)
    else fail("check_words", "FCT(20) CRC-8 is not 7B");
    assert (crc8_word(K_INIT, 8'h10, 8'h20) == 8'hAC)
    else fail("check_words", "INIT example CRC-8 is not AC");

    frame_bytes = {8'h01, 8'h10, 8'h03, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h02};
    crc = 16'hFFFF;
    foreach (frame_bytes[i])
      crc = crc16_byte(crc, frame_bytes[i]);
    assert (crc == 16'hF16D)
    else fail("check_words", $sformatf("example frame CRC-16 %04h, expected F16D", crc));
  endfunction

  // Chip reset at the start of every run
  task automatic bring_up();
    #200.0;
    rst_n = 1'b1;
    reset_rise = $realtime;
    far(0).mark_chip_reset();
    far(1).mark_chip_reset();
    note("phase 0: chip reset released, lane start");
    watch_start();
    start_lanes();
    wait_running(4'hF, 20000.0, "lane_start");
  endtask

  // Corrupt one word of a kind on a far-end lane and let the link recover
  task automatic inject_and_wait(int lane, error_kind_e kind, real recovery_ns = 2500.0);
    real start;
    far_lane(lane).corrupt[kind] = 1;
    start = $realtime;
    while (far_lane(lane).corrupt[kind] > 0 && $realtime - start < 30000.0)
      #100.0;
    if (far_lane(lane).corrupt[kind] > 0) begin
      fail("injection_sent", $sformatf("lane %s: error of kind %s not sent within 30 us", lane_name(lane),
                                       kind.name()));
      far_lane(lane).corrupt[kind] = 0;
    end

    // Wait until the spoiled frame has been sent again and acknowledged
    if (kind inside {ERR_SDF, ERR_PAYLOAD, ERR_EDF, ERR_SYMBOL}) begin
      bit [7:0] spoiled;
      spoiled = far_lane(lane).corrupted_seq;
      start = $realtime;
      while (8'(far_lane(lane).base_seq - spoiled) == 0 || 8'(far_lane(lane).base_seq - spoiled) > 128)
        if ($realtime - start > 30000.0) begin
          fail("injection_recovered", $sformatf("lane %s: frame %0d not acknowledged 30 us after its error",
                                                lane_name(lane), spoiled));
          break;
        end
        else
          #100.0;
    end
    #(recovery_ns);
  endtask

  task automatic inject_word(int lane, word_t word, real recovery_ns = 1000.0);
    far_lane(lane).queue_word(word);
    while (far_lane(lane).inject.size() > 0)
      #100.0;
    #(recovery_ns);
  endtask

  // Workload: sustained 64-word frames on every VC of both ports
  task automatic test_workload();
    real start;
    real stop;
    real lowest;
    real latency;

    bring_up();
    note("phase 1: sustained 64-word frames on all VCs, both ports both ways");
    keep_queued(0, 8, 64, 64);
    keep_queued(1, 8, 64, 64);
    #20000.0;
    start = $realtime;
    #60000.0;
    stop = $realtime;

    note("phase 2: payload rate over the steady window");
    lowest = 1.0e9;
    for (int port = 0; port < 2; port++)
      for (int direction = 0; direction < 2; direction++) begin
        real rate;
        rate = board.rate_mbps(port, direction, start, stop);
        note($sformatf("port %s %s: %0.1f Mbit/s", port == 0 ? "A" : "B", direction == 0 ? "in" : "out", rate));
        if (rate < lowest)
          lowest = rate;
      end
    $display("FIGURE payload_mbps %0d", int'($floor(lowest)));
    if (lowest < 740.0)
      fail("payload_rate", $sformatf("lowest port direction %0.1f Mbit/s, goal 740", lowest));

    note("phase 3: drain");
    stop_traffic();
    drain("phase 3");

    latency = 0.0;
    for (int lane = 0; lane < 4; lane++) begin
      if (far_lane(lane).latency_count == 0)
        fail("ack_latency_measured", $sformatf("lane %s: no ACK latency measured", lane_name(lane)));
      if (far_lane(lane).latency_max > latency)
        latency = far_lane(lane).latency_max;
    end
    // Round up to the next hundredth of a lane cycle, so that the figure never understates the latency
    $display("FIGURE ack_latency_max_cycles %0.2f", $ceil(latency * 100.0) / 100.0);
  endtask

  // Errors on data and control words, no loss
  task automatic test_errors();
    int bad[4];
    int ignored[4];
    int retries[4];
    int flips[4];
    int flips_counted[4];
    int fct_injected[2];
    lane_counts_t lane_counts;
    port_counts_t port_counts;

    bring_up();
    set_timers(8, 64, 4);
    clear_counters();
    keep_queued(0, 6, 1, 16);
    keep_queued(1, 6, 1, 16);
    #3000.0;

    note("phase 1: single-bit errors in SDF, payload and EDF");
    for (int lane = 0; lane < 4; lane++) begin
      inject_and_wait(lane, ERR_SDF);
      inject_and_wait(lane, ERR_PAYLOAD);
      inject_and_wait(lane, ERR_EDF);
      bad[lane] += 3;
    end

    note("phase 2: single-bit errors in ACK, FCT, INIT and NACK");
    for (int lane = 0; lane < 4; lane++) begin
      word_t word;
      int position;
      inject_and_wait(lane, ERR_ACK);
      inject_and_wait(lane, ERR_FCT);
      far_lane(lane).drop_fct = 1;
      word = control_word(K_INIT, {far_lane(lane).start_num, far_lane(lane).far_num}, 8'hC0);
      position = $urandom_range(7, 5);
      word.bytes[2][position] ^= 1'b1;
      inject_word(lane, word);
      far_lane(lane).fake_bad = 1;
      inject_and_wait(lane, ERR_NACK, 6000.0);
      ignored[lane] += 4;
      retries[lane] += 1;
    end

    note("phase 3: ACK and NACK outside their range, FCT beyond the far end's frames");
    for (int lane = 0; lane < 4; lane++) begin
      inject_word(lane, control_word(K_ACK, far_lane(lane).rx_expected + 8'd100, 8'h00));
      inject_word(lane, control_word(K_NACK, far_lane(lane).rx_expected + 8'd100, 8'h00));
      ignored[lane] += 2;
    end
    for (int port = 0; port < 2; port++) begin
      inject_word(2 * port, far_lane(2 * port).fct_word(far(port).release_point + 8'd100));
      fct_injected[port]++;
    end

    note("phase 3a: stale FCT values, ignored without a count");
    for (int port = 0; port < 2; port++) begin
      inject_word(2 * port + 1, far_lane(2 * port + 1).fct_word(far(port).release_point - 8'd3));
      inject_word(2 * port, far_lane(2 * port).fct_word(far(port).release_point - 8'd120));
    end

    note("phase 4: NACKs from the far end");
    for (int lane = 0; lane < 4; lane++) begin
      far_lane(lane).fake_bad = 1;
      while (far_lane(lane).fake_bad > 0)
        #100.0;
      #2000.0;
      retries[lane] += 1;
    end

    note("phase 5: counters");
    for (int lane = 0; lane < 4; lane++) begin
      read_lane_counts(lane, lane_counts);
      note($sformatf("LANE_ERR %s: bad %0d retransmissions %0d ignored %0d restarts %0d", lane_name(lane),
                     lane_counts.bad, lane_counts.retries, lane_counts.ignored, lane_counts.restarts));
      expect_range("lane_err_bad", $sformatf("bad frames on %s", lane_name(lane)), lane_counts.bad, bad[lane],
                   bad[lane]);
      expect_range("lane_err_ignored", $sformatf("ignored control words on %s", lane_name(lane)),
                   lane_counts.ignored, ignored[lane], ignored[lane] + far_lane(lane).duplicates_in);
      expect_range("lane_err_retransmissions", $sformatf("retransmissions on %s", lane_name(lane)),
                   lane_counts.retries, retries[lane], retries[lane] + 8);
      expect_range("lane_err_restarts", $sformatf("restarts on %s", lane_name(lane)), lane_counts.restarts, 0, 0);
    end
    for (int port = 0; port < 2; port++) begin
      read_port_counts(port, port_counts);
      note($sformatf("PORT_ERR %s: skipped %0d route discards %0d dropped %0d ignored FCT %0d",
                     port == 0 ? "A" : "B", port_counts.skipped, port_counts.route_discards, port_counts.dropped,
                     port_counts.fct_ignored));
      expect_range("port_err_skipped", "skipped frames", port_counts.skipped, 0, 0);
      expect_range("port_err_route", "route discards", port_counts.route_discards, 0, 0);
      expect_range("port_err_dropped", "dropped frames", port_counts.dropped, 0, 0);
      expect_range("port_err_fct", "ignored FCT", port_counts.fct_ignored, fct_injected[port], fct_injected[port]);
    end
    clear_counters();

    // The receive side drops the bad CRC-8 and the transmit side the ACK or NACK, one or two words apart
    // in either order, and the lane clock is moved in 2 ns steps through a whole transmit clock period.
    // Note that the two counts still land one to three core cycles apart at best, because the range check
    // of an ACK or NACK reaches the counter about 60 ns after a drop in the same word slot would.
    note("phase 5a: ignored control words on the receive and transmit side of a lane together");
    for (int lane = 0; lane < 4; lane++) begin
      int duplicates_before;
      duplicates_before = far_lane(lane).duplicates_in;
      ignored[lane] = 0;
      for (int step = 0; step < 10; step++)
        for (int gap = 0; gap < 2; gap++)
          for (int order = 0; order < 2; order++) begin
            word_t range_word;
            word_t crc_word;
            if (gap == 0 && order == 0)
              rx_stretch[lane] = 2.0;
            range_word = control_word(step % 2 ? K_NACK : K_ACK, far_lane(lane).rx_expected + 8'd100, 8'h00);
            crc_word = far_lane(lane).fct_word(far(lane / 2).release_point);
            crc_word.bytes[3] ^= 8'h10;
            far_lane(lane).queue_word(order ? crc_word : range_word);
            repeat (gap)
              far_lane(lane).queue_word(far_lane(lane).fct_word(far(lane / 2).release_point));
            far_lane(lane).queue_word(order ? range_word : crc_word);
            ignored[lane] += 2;
            while (far_lane(lane).inject.size() > 0)
              #20.0;
            #($urandom_range(400, 100));
          end
      #1000.0;
      read_lane_counts(lane, lane_counts);
      note($sformatf("LANE_ERR %s: ignored %0d of %0d sent", lane_name(lane), lane_counts.ignored, ignored[lane]));
      expect_range("lane_err_ignored_together", $sformatf("ignored control words on %s", lane_name(lane)),
                   lane_counts.ignored, ignored[lane], ignored[lane] + far_lane(lane).duplicates_in - duplicates_before);
    end
    clear_counters();

    // A control word cut short is dropped at the K symbol that cuts it, one to three lane cycles after
    // its own K, so the drop can meet the range check of the ACK or NACK before it in one core cycle
    note("phase 5b: ignored ACK or NACK followed by a control word cut short after one to three symbols");
    for (int lane = 0; lane < 4; lane++) begin
      int duplicates_before;
      duplicates_before = far_lane(lane).duplicates_in;
      ignored[lane] = 0;
      for (int step = 0; step < 10; step++)
        for (int symbols = 1; symbols <= 3; symbols++) begin
          if (symbols == 1)
            rx_stretch[lane] = 2.0;
          far_lane(lane).queue_word(control_word(step % 2 ? K_NACK : K_ACK, far_lane(lane).rx_expected + 8'd100,
                                                 8'h00));
          far_lane(lane).queue_word(far_lane(lane).fct_word(far(lane / 2).release_point), symbols);
          far_lane(lane).queue_word(far_lane(lane).fct_word(far(lane / 2).release_point));
          ignored[lane] += 2;
          while (far_lane(lane).inject.size() > 0)
            #20.0;
          #($urandom_range(300, 100));
        end
      #1000.0;
      read_lane_counts(lane, lane_counts);
      note($sformatf("LANE_ERR %s: ignored %0d of %0d sent", lane_name(lane), lane_counts.ignored, ignored[lane]));
      expect_range("lane_err_ignored_cut", $sformatf("ignored control words on %s", lane_name(lane)),
                   lane_counts.ignored, ignored[lane], ignored[lane] + far_lane(lane).duplicates_in - duplicates_before);
      expect_range("lane_err_restarts", $sformatf("restarts on %s after cut control words", lane_name(lane)),
                   lane_counts.restarts, 0, 0);
    end
    clear_counters();

    note("phase 6: single line-bit errors in payload symbols");
    for (int lane = 0; lane < 4; lane++) begin
      int flips_before;
      flips_before = far_lane(lane).flips_in_expected;
      inject_and_wait(lane, ERR_SYMBOL);
      flips[lane]++;
      flips_counted[lane] += far_lane(lane).flips_in_expected - flips_before;
    end

    note("phase 7: drain, no frame lost");
    stop_traffic();
    drain("phase 7");

    note("phase 8: counters");
    for (int lane = 0; lane < 4; lane++) begin
      read_lane_counts(lane, lane_counts);
      note($sformatf("LANE_ERR %s: bad %0d retransmissions %0d ignored %0d restarts %0d", lane_name(lane),
                     lane_counts.bad, lane_counts.retries, lane_counts.ignored, lane_counts.restarts));
      expect_range("lane_err_bad", $sformatf("bad frames on %s after line errors", lane_name(lane)), lane_counts.bad,
                   flips_counted[lane], 2 * flips[lane]);
      expect_range("lane_err_restarts", $sformatf("restarts on %s after line errors", lane_name(lane)),
                   lane_counts.restarts, 0, 0);
    end

    // A wrong form that holds a comma may also move the symbol alignment, after which the lane may restart
    // instead of answering NACK, so those come last and count only as rejected
    note("phase 9: D.x.7 in the wrong one of its A7 and P7 forms, in frames of such bytes only");
    clear_counters();
    alternate_payload = 1;
    keep_queued(0, 6, 1, 16);
    keep_queued(1, 6, 1, 16);
    #3000.0;
    for (int lane = 0; lane < 4; lane++) begin
      int spoiled;
      spoiled = 0;
      for (int comma = 0; comma < 2; comma++) begin
        foreach (ALTERNATE_BYTES[i])
          for (int rd = 0; rd < 2; rd++)
            if (wrong_form_comma(ALTERNATE_BYTES[i][4:0], rd[0]) == comma[0]) begin
              send_wrong_form(lane, ALTERNATE_BYTES[i][4:0], rd[0], comma[0]);
              spoiled++;
            end
        if (comma == 0) begin
          read_lane_counts(lane, lane_counts);
          note($sformatf("LANE_ERR %s: bad %0d after %0d wrong forms without a comma", lane_name(lane),
                         lane_counts.bad, spoiled));
          expect_range("alternate_7_bad", $sformatf("bad frames on %s", lane_name(lane)), lane_counts.bad, spoiled,
                       spoiled);
        end
      end
    end
    stop_traffic();
    alternate_payload = 0;
    drain("phase 9");
  endtask

  // One frame with a D.x.7 in its wrong form must be answered by NACK, or by a restart after a false comma
  task automatic send_wrong_form(int lane, bit [4:0] x, bit rd, bit comma);
    int nacks_before;
    int restarts_before;
    real start;
    nacks_before = far_lane(lane).nacks_in;
    restarts_before = far_lane(lane).restarts;
    far_lane(lane).alternate_x = x;
    far_lane(lane).alternate_rd = rd;
    far_lane(lane).alternate_comma = comma;
    far_lane(lane).alternate_swaps = 1;
    start = $realtime;
    while (far_lane(lane).alternate_swaps > 0 && $realtime - start < 30000.0)
      #100.0;
    if (far_lane(lane).alternate_swaps > 0) begin
      fail("injection_sent", $sformatf("lane %s: D.%0d.7 at disparity %s not sent within 30 us", lane_name(lane), x,
                                       rd ? "+" : "-"));
      far_lane(lane).alternate_swaps = 0;
      return;
    end
    #2000.0;
    if (far_lane(lane).nacks_in == nacks_before && !(comma && far_lane(lane).restarts > restarts_before))
      fail("alternate_7_rejected", $sformatf("lane %s: frame with D.%0d.7 in the wrong form at disparity %s not answered by NACK%s",
                                             lane_name(lane), x, rd ? "+" : "-", comma ? " or a restart" : ""));
    wait_running(4'hF, 20000.0, "lane_restart_after_alternate_7");

    // Wait for the clean resend, because a second bad copy of the NACKed frame need not be answered by NACK
    start = $realtime;
    while (far_lane(lane).running && far_lane(lane).far_expected == far_lane(lane).corrupted_seq
           && $realtime - start < 20000.0)
      #100.0;
  endtask

  // Lane start, loss of signal, lane disable
  task automatic test_lanes();
    int restarts[4];
    int slip_restarts[4];
    bit [31:0] value;
    lane_counts_t counts;

    note("phase 1: lane start with every far stream shifted by a different number of bits");
    far_lane(0).shift_bits = 3;
    far_lane(1).shift_bits = 7;
    far_lane(2).shift_bits = 9;
    far_lane(3).shift_bits = 4;
    partner_a.port.reset();
    partner_b.port.reset();
    bring_up();
    reg_expect(REG_STATUS, 32'h0000000F, "status_running");
    clear_counters();
    keep_queued(0, 6, 1, 32);
    keep_queued(1, 6, 1, 32);
    for (int lane = 0; lane < 4; lane++)
      far_lane(lane).hold_limit = 1000000;
    #3000.0;

    note("phase 2: bit slip in traffic on each lane");
    for (int lane = 0; lane < 4; lane++) begin
      far_lane(lane).lock_checks = 0;
      far_lane(lane).slip(lane + 2);
      #2000.0;
      wait_running(4'hF, 20000.0, "lane_restart_after_slip");
      slip_restarts[lane] = 1;
      #2000.0;
    end

    note("phase 3: loss of signal for 20 ns on each lane, then 3 us on a1 with its clock stopped");
    for (int lane = 0; lane < 4; lane++) begin
      if (lane < 2)
        partner_a.hold_los(lane, 20.0);
      else
        partner_b.hold_los(lane - 2, 20.0);
      #2000.0;
      wait_running(4'hF, 20000.0, "lane_restart_after_los");
      restarts[lane]++;
      #2000.0;
    end
    fork
      partner_a.hold_los(1, 3000.0);
      begin
        #200.0;
        clock_stop[1] = 1'b1;
        #2500.0;
        clock_stop[1] = 1'b0;
      end
      begin
        #1000.0;
        reg_expect(REG_STATUS, 32'h0000002D, "status_los");
      end
    join
    wait_running(4'hF, 20000.0, "lane_restart_after_los");
    restarts[1]++;

    note("phase 4: lane disable in traffic on each lane, then enable");
    for (int lane = 0; lane < 4; lane++) begin
      int inits_before;
      real start;
      reg_write(REG_CONTROL, 32'hF & ~(32'h1 << lane));
      start = $realtime;
      while (far_lane(lane).running && $realtime - start < 40000.0)
        #200.0;
      if (far_lane(lane).running)
        fail("lane_disable", $sformatf("lane %s still in RUN 40 us after its disable", lane_name(lane)));
      inits_before = far_lane(lane).init_without_ack_in;
      reg_expect(REG_STATUS, 32'hF & ~(32'h1 << lane), "status_disabled");
      if (far_lane(lane).init_without_ack_in - inits_before < 4)
        fail("lane_disabled_init", $sformatf("lane %s sent %0d INIT words without ack_valid while disabled",
                                             lane_name(lane), far_lane(lane).init_without_ack_in - inits_before));
      reg_write(REG_CONTROL, 32'hF);
      wait_running(4'hF, 20000.0, "lane_restart_after_enable");
      restarts[lane]++;
      #2000.0;
    end

    note("phase 5: INIT acknowledgement lost in both directions");
    far_lane(0).corrupt_ack_init = 2;
    far_lane(0).enter_start("test");
    wait_running(4'hF, 20000.0, "lane_start_ack_lost");
    far_lane(0).corrupt_ack_init = 0;
    restarts[0]++;
    begin
      int replies_before;
      replies_before = far_lane(3).init_replies_in;
      far_lane(3).ignore_ack_init = 1000;
      far_lane(3).enter_start("test");
      wait_running(4'hF, 20000.0, "lane_start_reply");
      far_lane(3).ignore_ack_init = 0;
      if (far_lane(3).init_replies_in == replies_before)
        fail("init_reply", "lane b1 entered RUN without an INIT reply from the chip");
      restarts[3]++;
    end
    #2000.0;

    note("phase 6: code-error burst on b0");
    far_lane(2).burst_symbols = 6;
    #2000.0;
    wait_running(4'hF, 20000.0, "lane_restart_after_burst");
    restarts[2]++;

    note("phase 7: drain and counters");
    stop_traffic();
    drain("phase 7");
    for (int lane = 0; lane < 4; lane++) begin
      read_lane_counts(lane, counts);
      expect_range("lane_err_restarts", $sformatf("restarts on %s", lane_name(lane)), counts.restarts, restarts[lane],
                   restarts[lane] + slip_restarts[lane]);
    end
    reg_read(REG_IRQ_STATUS, value);
    if (value[7:0] !== 8'hFF)
      fail("irq_run_events", $sformatf("IRQ_STATUS %08h, expected every lane to have left and entered RUN", value));
  endtask

  // Chip, lane and SPI resets
  task automatic test_resets();
    bit [31:0] value;
    int link_before[2];
    int restarts_before;

    bring_up();
    keep_queued(0, 6, 1, 64);
    keep_queued(1, 6, 1, 64);

    note("phase 1: chip reset of 20 ns in traffic");
    set_timers(16, 32, 8);
    reg_write(REG_IRQ_ENABLE, 32'hFFFF);
    #($urandom_range(6000, 2000));
    link_before[0] = partner_a.port.link_resets;
    link_before[1] = partner_b.port.link_resets;
    allow_loss_everywhere();
    chip_reset(20.0);
    fork
      watch_start();
      first_access("first_access_chip_reset");
    join
    reg_expect(REG_TIMERS, TIMERS_DEFAULT, "reset_value_timers");
    reg_expect(REG_CONTROL, 32'h0, "reset_value_control");
    reg_expect(REG_ROUTE, ROUTE_DEFAULT, "reset_value_route");
    start_lanes();
    wait_running(4'hF, 20000.0, "lane_start_after_reset");
    if (partner_a.port.link_resets != link_before[0] + 1 || partner_b.port.link_resets != link_before[1] + 1)
      fail("far_link_reset", $sformatf("far ends performed %0d and %0d link resets, expected one each",
                                       partner_a.port.link_resets - link_before[0],
                                       partner_b.port.link_resets - link_before[1]));
    #5000.0;

    note("phase 2: chip reset released at ten offsets across a lane clock period");
    for (int step = 0; step < 10; step++) begin
      #($urandom_range(3000, 500));
      allow_loss_everywhere();
      @(posedge a_txclk);
      #(2.0 * step);
      chip_reset(20.0);
      fork
        watch_start();
        first_access("first_access_chip_reset");
      join
      start_lanes();
      wait_running(4'hF, 20000.0, "lane_start_after_reset");

      // A far end takes the next chip reset as a link reset only once it has seen the chip's flag clear
      wait_far_armed(2.0 * FCT_REFRESH + 5000.0);
    end
    #5000.0;
    stop_traffic();
    drain("phase 2");

    note("phase 3: loss of signal of 20 ns alone on each lane, released at ten offsets on a0");
    keep_queued(0, 6, 1, 64);
    keep_queued(1, 6, 1, 64);
    for (int lane = 0; lane < 4; lane++) begin
      #($urandom_range(3000, 1000));
      if (lane < 2)
        partner_a.hold_los(lane, 20.0);
      else
        partner_b.hold_los(lane - 2, 20.0);
      wait_restart(4'(1 << lane), "lane_start_after_los");
    end
    for (int step = 0; step < 10; step++) begin
      #($urandom_range(1500, 500));
      @(posedge a0_rxclk);
      #(2.0 * step);
      partner_a.hold_los(0, 20.0);
      wait_restart(4'b0001, "lane_start_after_los");
    end
    fork
      partner_a.hold_los(0, 20.0);
      partner_a.hold_los(1, 20.0);
      partner_b.hold_los(0, 20.0);
      partner_b.hold_los(1, 20.0);
    join
    wait_restart(4'hF, "lane_start_after_los");
    #3000.0;

    note("phase 4: SPI reset alone in traffic");
    restarts_before = far_lane(0).restarts + far_lane(1).restarts + far_lane(2).restarts + far_lane(3).restarts;
    spi.cut_write(REG_CONTROL, 32'h0, 20);
    first_access("first_access_spi_reset");
    reg_expect(REG_CONTROL, 32'hF, "spi_cut_write");
    spi.cut_write(REG_IRQ_ENABLE, 32'h00001234, 40);
    reg_expect(REG_IRQ_ENABLE, 32'h00001234, "spi_write_at_40th_edge");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    if (far_lane(0).restarts + far_lane(1).restarts + far_lane(2).restarts + far_lane(3).restarts != restarts_before)
      fail("spi_reset_alone", "a lane restarted during SPI transfers");

    note("phase 5: chip reset of the far end on port B");
    reg_write(REG_IRQ_STATUS, 32'hFFFF);
    board.allow_loss(1, 1);
    partner_b.far_reset(20.0);
    wait_running(4'hF, 20000.0, "lane_start_after_far_reset");
    #2000.0;
    reg_read(REG_IRQ_STATUS, value);
    if (value[9:8] !== 2'b10)
      fail("link_reset_event", $sformatf("IRQ_STATUS %08h after a far reset of port B, expected link reset B only",
                                         value));
    #3000.0;

    // A chip lane sets ack_valid only once it has an INIT of this START from the far lane
    note("phase 6: far lanes withhold their INIT words after a chip reset and after a loss of signal");
    allow_loss_everywhere();
    withhold_init(4'hF, 1);
    chip_reset(20.0);
    start_lanes();
    #200.0;
    check_withheld(4'hF, -1);
    for (int lane = 0; lane < 4; lane++) begin
      #($urandom_range(3000, 1000));
      withhold_init(4'(1 << lane), 1);
      check_withheld(4'(1 << lane), lane);
    end
    #3000.0;

    note("phase 7: chip reset, loss of signal, SPI reset and far reset together");
    allow_loss_everywhere();
    fork
      begin
        chip_reset(20.0);
        watch_start();
      end
      partner_a.hold_los(0, 20.0);
      partner_b.hold_los(1, 20.0);
      partner_a.far_reset(20.0);
      spi.cut_write(REG_ROUTE, 32'h0, 30);
    join
    first_access("first_access_combined_reset");
    reg_expect(REG_ROUTE, ROUTE_DEFAULT, "reset_value_route");
    start_lanes();
    wait_running(4'hF, 20000.0, "lane_start_after_reset");
    #5000.0;
    stop_traffic();
    drain("phase 7");
  endtask

  task automatic withhold_init(bit [3:0] mask, bit on);
    for (int lane = 0; lane < 4; lane++)
      if (mask[lane])
        far_lane(lane).withhold_init = on;
  endtask

  // Watch the chip's INIT words for 3 us of silence, after a loss of signal on one lane if given, then
  // let the far lanes answer
  task automatic check_withheld(bit [3:0] mask, int los_lane);
    int checked[4];
    for (int lane = 0; lane < 4; lane++)
      if (mask[lane]) begin
        checked[lane] = far_lane(lane).init_checked;
        far_lane(lane).check_init_ack = 1;
      end
    if (los_lane >= 0 && los_lane < 2)
      partner_a.hold_los(los_lane, 100.0);
    else if (los_lane >= 2)
      partner_b.hold_los(los_lane - 2, 100.0);
    #3000.0;
    withhold_init(mask, 0);
    for (int lane = 0; lane < 4; lane++)
      if (mask[lane] && far_lane(lane).init_checked - checked[lane] < 4)
        fail("init_withheld_setup", $sformatf("lane %s: only %0d chip INIT words seen while the far lane withheld its own",
                                              lane_name(lane), far_lane(lane).init_checked - checked[lane]));
    wait_running(4'hF, 20000.0, "lane_start_after_withheld_init");
  endtask

  // Registers over SPI
  task automatic test_spi();
    bit [6:0] unlisted[6] = '{7'h07, 7'h0E, 7'h0F, 7'h10, 7'h40, 7'h7F};
    bit [31:0] value;
    lane_counts_t counts;
    port_counts_t port_counts;
    real start;

    note("phase 1: reset values with every lane held in loss of signal");
    partner_a.los = 2'b11;
    partner_b.los = 2'b11;
    #200.0;
    rst_n = 1'b1;
    reset_rise = $realtime;
    far(0).mark_chip_reset();
    far(1).mark_chip_reset();
    reg_expect(REG_CONTROL, 32'h0, "reset_value_control");
    reg_expect(REG_ID, CHIP_ID, "reset_value_id");
    reg_expect(REG_ROUTE, ROUTE_DEFAULT, "reset_value_route");
    reg_expect(REG_TIMERS, TIMERS_DEFAULT, "reset_value_timers");
    reg_expect(REG_STATUS, 32'h000000F0, "reset_value_status");
    reg_expect(REG_IRQ_STATUS, 32'h0, "reset_value_irq_status");
    reg_expect(REG_IRQ_ENABLE, 32'h0, "reset_value_irq_enable");
    for (int address = REG_LANE_ERR; address <= REG_PORT_ERR + 1; address++)
      reg_expect(7'(address), 32'h0, "reset_value_counters");
    foreach (unlisted[i])
      reg_expect(unlisted[i], 32'h0, "unlisted_address");
    if (irq !== 1'b0)
      fail("irq_reset", "irq high after reset");
    start_lanes();
    reg_expect(REG_CONTROL, 32'hF, "control_after_start");

    note("phase 2: read and write, unlisted bits, read-only registers, cut transfers");
    set_route(32'h12345678);
    reg_expect(REG_ROUTE, 32'h12345678, "route_rw");
    set_route(32'hEDCBA987);
    reg_expect(REG_ROUTE, 32'hEDCBA987, "route_rw");
    reg_write(REG_TIMERS, 32'hFFFFFFFF);
    reg_expect(REG_TIMERS, 32'h00FFFFFF, "timers_rw");
    reg_write(REG_TIMERS, 32'h00010203);
    reg_expect(REG_TIMERS, 32'h00010203, "timers_rw");
    reg_write(REG_CONTROL, 32'hFFFFFFF5);
    reg_expect(REG_CONTROL, 32'h5, "control_rw");
    reg_write(REG_CONTROL, 32'hF);
    reg_write(REG_IRQ_ENABLE, 32'hFFFFFFFF);
    reg_expect(REG_IRQ_ENABLE, 32'h0000FFFF, "irq_enable_rw");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, CHIP_ID, "id_read_only");
    reg_write(REG_STATUS, 32'hFFFFFFFF);
    reg_expect(REG_STATUS, 32'h000000F0, "status_read_only");
    reg_write(7'h07, 32'hFFFFFFFF);
    reg_expect(7'h07, 32'h0, "unlisted_address");
    spi.cut_write(REG_TIMERS, 32'h00000000, 39);
    reg_expect(REG_TIMERS, 32'h00010203, "spi_cut_write");
    spi.cut_write(REG_TIMERS, 32'h00000000, 8);
    reg_expect(REG_TIMERS, 32'h00010203, "spi_cut_write");
    spi.cut_write(REG_TIMERS, TIMERS_DEFAULT, 40);
    reg_expect(REG_TIMERS, TIMERS_DEFAULT, "spi_write_at_40th_edge");
    set_route(ROUTE_DEFAULT);

    note("phase 3: lane start, STATUS, IRQ_STATUS and irq");
    partner_a.los = 2'b00;
    partner_b.los = 2'b00;
    wait_running(4'hF, 20000.0, "lane_start");
    #1000.0;
    reg_expect(REG_STATUS, 32'h0000000F, "status_running");
    reg_expect(REG_IRQ_STATUS, 32'h000003F0, "irq_status_start");
    reg_write(REG_IRQ_ENABLE, 32'h00000010);
    check_irq(1'b1, "irq high after IRQ_ENABLE bit 4 set");
    reg_write(REG_IRQ_STATUS, 32'h00000010);
    check_irq(1'b0, "irq low after IRQ_STATUS bit 4 cleared");
    reg_expect(REG_IRQ_STATUS, 32'h000003E0, "irq_status_w1c");
    reg_write(REG_IRQ_STATUS, 32'h0);
    reg_expect(REG_IRQ_STATUS, 32'h000003E0, "irq_status_w1c");
    reg_write(REG_IRQ_STATUS, 32'hFFFFFFFF);
    reg_expect(REG_IRQ_STATUS, 32'h0, "irq_status_w1c");
    reg_write(REG_IRQ_ENABLE, 32'h00000008);
    partner_b.hold_los(1, 100.0);
    wait_restart(4'b1000, "lane_start");
    #100.0;
    if (irq !== 1'b1)
      fail("irq_pin", "irq low after lane b1 left RUN with its bit enabled");
    reg_expect(REG_IRQ_STATUS, 32'h00000088, "irq_status_events");
    reg_write(REG_IRQ_STATUS, 32'h00000008);
    check_irq(1'b0, "irq low after IRQ_STATUS bit 3 cleared");
    reg_write(REG_IRQ_ENABLE, 32'h0);

    note("phase 4: counters, clear on write, saturation");
    read_lane_counts(3, counts);
    expect_range("lane_err_restarts", "restarts on b1", counts.restarts, 1, 1);
    reg_write(REG_LANE_ERR + 3, 32'hFFFFFFFF);
    reg_expect(REG_LANE_ERR + 3, 32'h0, "counter_clear");
    for (int i = 0; i < 300; i++)
      far_lane(0).queue_word(flip_fct_crc(far(0).release_point));
    while (far_lane(0).inject.size() > 0)
      #500.0;
    #500.0;
    read_lane_counts(0, counts);
    expect_range("counter_saturation", "ignored control words on a0 after 300", counts.ignored, 255, 255);
    reg_write(REG_LANE_ERR, 32'h0);
    reg_expect(REG_LANE_ERR, 32'h0, "counter_clear");
    set_route(ROUTE_DEFAULT & ~32'h8);
    send(0, 3, 4, 4, 0);
    send(0, 2, 4, 4, 1);
    drain("phase 4");
    read_port_counts(0, port_counts);
    expect_range("port_err_route", "route discards on A", port_counts.route_discards, 3, 3);
    reg_write(REG_PORT_ERR, 32'h12345678);
    reg_expect(REG_PORT_ERR, 32'h0, "counter_clear");
    set_route(ROUTE_DEFAULT);

    note("phase 5: first transfer after an SPI reset and after a chip reset during a transfer");
    spi.cut_write(REG_ROUTE, 32'h0, 12);
    first_access("first_access_spi_reset");
    fork
      begin
        bit [31:0] lost;
        reg_read(REG_ID, lost);
      end
      begin
        #2000.0;
        board.allow_loss(0, -1);
        board.allow_loss(1, -1);
        chip_reset(20.0);
      end
    join
    first_access("first_access_chip_reset");
    reg_expect(REG_ID, CHIP_ID, "read_after_reset");
    start_lanes();
    wait_running(4'hF, 20000.0, "lane_start_after_reset");

    // The far ends are held in reset meanwhile, because the lanes run from core_clk in test mode
    note("phase 6: read of ID with test_mode high and scan_en low, clocked by core_clk");
    allow_loss_everywhere();
    fork
      partner_a.far_reset(3000.0);
      partner_b.far_reset(3000.0);
    join_none
    #100.0;
    read_in_test_mode(value);
    if (value !== CHIP_ID)
      fail("test_mode_clock", $sformatf("ID read as %08h over SPI clocked by core_clk in test mode", value));
    chip_reset(20.0);
    #3000.0;
    start_lanes();
    wait_running(4'hF, 20000.0, "lane_start_after_test_mode");
    reg_expect(REG_ID, CHIP_ID, "read_after_test_mode");
  endtask

  // Decode each chip lane at its pads as its serializer would, while a test asks for it
  localparam real WORD_TIME = 4.0 * LANE_CYCLE;

  typedef struct {
    real at;
    word_t word;
  } seen_word_t;

  bit watch_on;
  bit [9:0] watch_shift[4];
  longint watch_count[4];
  bit watch_aligned[4];
  int watch_phase[4];
  bit watch_rd[4];
  int watch_position[4];
  word_t watch_word[4];
  bit watch_error[4];
  seen_word_t seen[4][$];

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
      else if (!(watch_word[lane].k && watch_word[lane].bytes[0] == K_IDLE))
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

  always @(a_txclk)
    if (watch_on && rst_n === 1'b1 && test_mode === 1'b0) begin
      watch_group(0, a0_txd);
      watch_group(1, a1_txd);
    end

  always @(b_txclk)
    if (watch_on && rst_n === 1'b1 && test_mode === 1'b0) begin
      watch_group(2, b0_txd);
      watch_group(3, b1_txd);
    end

  always @(negedge rst_n)
    for (int lane = 0; lane < 4; lane++)
      watch_reset(lane);

  function automatic void forget_seen();
    for (int lane = 0; lane < 4; lane++)
      seen[lane].delete();
  endfunction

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

  // A lane disabled since the chip reset repeats INIT, IDLE, IDLE, IDLE, its INIT with start 0, ack_num 0,
  // ack_valid 0 and running 0. Its link_reset bit is the port's flag, which a running lane of the port
  // can clear meanwhile, so it is checked only where the flag must still be set.
  function automatic void check_disabled_words(bit [3:0] mask, real window_start, real window_end, string check,
                                               bit flag_set = 1);
    for (int lane = 0; lane < 4; lane++) begin
      real last;
      int inits;
      int expected;
      if (!mask[lane])
        continue;
      last = -1.0;
      inits = 0;
      foreach (seen[lane][i]) begin
        if (seen[lane][i].at <= window_start || seen[lane][i].at > window_end)
          continue;
        if (!(seen[lane][i].word.k && seen[lane][i].word.bytes[0] == K_INIT))
          fail(check, $sformatf("%s: %s sent at %0.3f us while disabled", lane_name(lane),
                                word_name(seen[lane][i].word), seen[lane][i].at / 1000.0));
        else if (seen[lane][i].word.bytes[1] != 8'h00 || (seen[lane][i].word.bytes[2] & ~8'h20) != 8'h00
                 || (flag_set && !seen[lane][i].word.bytes[2][5]))
          fail(check, $sformatf("%s: %s at %0.3f us while disabled, expected start 0, ack_num 0, ack_valid 0, running 0%s",
                                lane_name(lane), word_name(seen[lane][i].word), seen[lane][i].at / 1000.0,
                                flag_set ? ", link_reset 1" : ""));
        if (last >= 0.0 && (seen[lane][i].at - last < 4.0 * WORD_TIME - 1.0 || seen[lane][i].at - last > 4.0 * WORD_TIME + 1.0))
          fail($sformatf("%s_pattern", check), $sformatf("%s: INIT words %0.1f ns apart while disabled, expected %0.1f",
                                                         lane_name(lane), seen[lane][i].at - last, 4.0 * WORD_TIME));
        last = seen[lane][i].at;
        inits++;
      end
      expected = int'($floor((window_end - window_start) / (4.0 * WORD_TIME)));
      if (inits < expected - 2)
        fail($sformatf("%s_pattern", check), $sformatf("%s: %0d INIT words in %0.1f us while disabled, expected %0d",
                                                       lane_name(lane), inits, (window_end - window_start) / 1000.0, expected));
    end
  endfunction

  // First INIT with a given start number after a time, or -1
  function automatic int first_init(int lane, bit [3:0] start, real since);
    foreach (seen[lane][i])
      if (seen[lane][i].at > since && seen[lane][i].word.k && seen[lane][i].word.bytes[0] == K_INIT
          && seen[lane][i].word.bytes[1][7:4] == start)
        return i;
    return -1;
  endfunction

  // An enabled lane leaves DISABLED for START, so its next INIT carries start number 1, and it has
  // recorded no INIT of the far end from before
  function automatic void check_enabled(bit [3:0] mask, real written, string check);
    for (int lane = 0; lane < 4; lane++) begin
      int index;
      real at;
      if (!mask[lane])
        continue;
      index = first_init(lane, 4'd1, written);
      at = index < 0 ? -1.0 : seen[lane][index].at;
      if (index >= 0 && seen[lane][index].word.bytes[2][7])
        fail(check, $sformatf("%s: first INIT with start 1 has ack_valid 1", lane_name(lane)));
      if (at < 0.0)
        fail(check, $sformatf("%s: no INIT with start 1 after the CONTROL write", lane_name(lane)));
      else if (at - written > 1000.0)
        fail(check, $sformatf("%s: first INIT with start 1 complete %0.1f ns after the CONTROL write", lane_name(lane),
                              at - written));
      else
        note($sformatf("%s: first INIT with start 1 complete %0.1f ns after the CONTROL write", lane_name(lane),
                       at - written));
    end
  endfunction

  function automatic void far_runs(output int runs[4]);
    for (int lane = 0; lane < 4; lane++)
      runs[lane] = far_lane(lane).runs;
  endfunction

  function automatic void check_far_idle(bit [3:0] mask, int runs[4], string check);
    for (int lane = 0; lane < 4; lane++)
      if (mask[lane] && (far_lane(lane).runs != runs[lane] || far_lane(lane).running))
        fail(check, $sformatf("far lane %s entered RUN against a disabled lane", lane_name(lane)));
  endfunction

  // Lanes disabled from every reset until CONTROL is written
  task automatic test_start_disabled();
    real released;
    real since;
    real written;
    int runs[4];

    watch_on = 1;
    note("phase 1: first chip reset released, lanes stay disabled for 25 us");
    far_runs(runs);
    #200.0;
    rst_n = 1'b1;
    released = $realtime;
    reset_rise = released;
    far(0).mark_chip_reset();
    far(1).mark_chip_reset();
    #25000.0;
    check_disabled_words(4'hF, released, $realtime, "disabled_after_reset");
    for (int lane = 0; lane < 4; lane++)
      if (seen[lane].size() == 0 || seen[lane][0].at - released > 13.0 * LANE_CYCLE)
        fail("disabled_first_init", $sformatf("%s: no INIT within 8 lane cycles of rst_n rising", lane_name(lane)));
    check_far_idle(4'hF, runs, "disabled_after_reset_far");
    reg_expect(REG_CONTROL, 32'h0, "reset_value_control");
    reg_expect(REG_STATUS, 32'h0, "status_disabled");
    reg_expect(REG_IRQ_STATUS, 32'h0, "irq_status_disabled");

    note("phase 2: chip reset of 20 ns, lanes stay disabled for 10 us");
    forget_seen();
    chip_reset(20.0);
    released = $realtime;
    #10000.0;
    check_disabled_words(4'hF, released, $realtime, "disabled_after_short_reset");
    for (int lane = 0; lane < 4; lane++)
      if (seen[lane].size() == 0 || seen[lane][0].at - released > 13.0 * LANE_CYCLE)
        fail("disabled_first_init", $sformatf("%s: no INIT within 8 lane cycles of rst_n rising", lane_name(lane)));
    check_far_idle(4'hF, runs, "disabled_after_short_reset_far");

    note("phase 3: loss of signal of 20 ns on each lane, lanes stay disabled");
    since = $realtime;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane < 2)
        partner_a.hold_los(lane, 20.0);
      else
        partner_b.hold_los(lane - 2, 20.0);
      #2000.0;
    end
    check_disabled_words(4'hF, since, $realtime, "disabled_after_los");
    check_far_idle(4'hF, runs, "disabled_after_los_far");
    reg_expect(REG_STATUS, 32'h0, "status_disabled");
    for (int lane = 0; lane < 4; lane++)
      reg_expect(7'(REG_LANE_ERR + lane), 32'h0, "disabled_counters");

    note("phase 4: route table written, CONTROL write cut at its 39th edge, then a0 and b0 enabled by the next transfer");
    set_route(ROUTE_DEFAULT);
    since = $realtime;
    spi.cut_write(REG_CONTROL, 32'hF, 39);
    reg_write(REG_CONTROL, 32'h5);
    written = spi.last_rise;
    check_disabled_words(4'hF, since, written, "disabled_after_cut_write");
    wait_running(4'b0101, 20000.0, "lane_enable_after_spi_reset");
    check_enabled(4'b0101, written, "enable_after_spi_reset");
    check_disabled_words(4'b1010, since, $realtime, "disabled_not_enabled", 0);
    check_far_idle(4'b1010, runs, "disabled_not_enabled_far");
    reg_expect(REG_CONTROL, 32'h5, "control_after_spi_reset");
    reg_expect(REG_STATUS, 32'h5, "status_enabled");

    note("phase 5: chip reset with the core clock held, a CONTROL write after one edge is lost");
    far_runs(runs);
    hold_core_clock();
    forget_seen();
    chip_reset(20.0);
    released = $realtime;
    #(core_period);
    pulse_core_clock();
    reg_write(REG_CONTROL, 32'hF);
    free_core_clock();
    wait_left_run(4'b0101, "far_left_after_reset");
    far_runs(runs);
    #5000.0;
    check_disabled_words(4'hF, released, $realtime, "disabled_after_lost_write");
    check_far_idle(4'hF, runs, "disabled_after_lost_write_far");
    reg_expect(REG_CONTROL, 32'h0, "control_write_in_reset");

    note("phase 6: chip reset with the core clock held, a CONTROL write after two edges enables a1 and b1");
    hold_core_clock();
    forget_seen();
    chip_reset(20.0);
    released = $realtime;
    #(core_period);
    pulse_core_clock();
    pulse_core_clock();
    reg_write(REG_CONTROL, 32'hA);
    written = $realtime;
    free_core_clock();
    wait_running(4'b1010, 20000.0, "lane_enable_after_reset");
    check_enabled(4'b1010, written, "enable_after_reset");
    check_disabled_words(4'b0101, released, $realtime, "disabled_not_enabled", 0);
    check_far_idle(4'b0101, runs, "disabled_not_enabled_far");
    reg_expect(REG_CONTROL, 32'hA, "control_first_cycle");
    reg_expect(REG_STATUS, 32'hA, "status_enabled");

    note("phase 7: every lane enabled, chip reset of 20 ns in traffic, lanes disabled again");
    reg_write(REG_CONTROL, 32'hF);
    wait_running(4'hF, 20000.0, "lane_enable");
    keep_queued(0, 6, 1, 64);
    keep_queued(1, 6, 1, 64);
    #3000.0;
    forget_seen();
    allow_loss_everywhere();
    chip_reset(20.0);
    released = $realtime;
    wait_left_run(4'hF, "far_left_after_reset");
    far_runs(runs);
    #5000.0;
    check_disabled_words(4'hF, released, $realtime, "disabled_after_traffic_reset");
    check_far_idle(4'hF, runs, "disabled_after_traffic_reset_far");
    reg_expect(REG_CONTROL, 32'h0, "reset_value_control");
    reg_expect(REG_STATUS, 32'h0, "status_disabled");

    note("phase 8: every lane enabled while a0's los is high, a0 starts once the pin falls");
    partner_a.los[0] = 1'b1;
    start_lanes();
    written = spi.last_rise;
    wait_running(4'b1110, 20000.0, "lane_start_after_reset");
    #3000.0;
    if (far_lane(0).running)
      fail("enable_in_los", "far lane a0 entered RUN while the los pin of chip lane a0 was high");
    check_enabled(4'hF, written, "enable_in_los");
    partner_a.los[0] = 1'b0;
    wait_running(4'hF, 20000.0, "lane_start_after_los");
    stop_traffic();
    drain("phase 8");
  endtask

  // Every register at its reset value, read with the lanes disabled
  task automatic expect_reset_values(string phase, bit [3:0] los);
    bit [6:0] unlisted[6] = '{7'h07, 7'h0E, 7'h0F, 7'h10, 7'h40, 7'h7F};

    reg_expect(REG_ID, CHIP_ID, $sformatf("%s_id", phase));
    reg_expect(REG_CONTROL, 32'h0, $sformatf("%s_control", phase));
    reg_expect(REG_ROUTE, ROUTE_DEFAULT, $sformatf("%s_route", phase));
    reg_expect(REG_TIMERS, TIMERS_DEFAULT, $sformatf("%s_timers", phase));
    reg_expect(REG_STATUS, {24'h0, los, 4'h0}, $sformatf("%s_status", phase));
    reg_expect(REG_IRQ_STATUS, 32'h0, $sformatf("%s_irq_status", phase));
    reg_expect(REG_IRQ_ENABLE, 32'h0, $sformatf("%s_irq_enable", phase));
    for (int address = REG_LANE_ERR; address <= REG_PORT_ERR + 1; address++)
      reg_expect(7'(address), 32'h0, $sformatf("%s_counters", phase));
    foreach (unlisted[i])
      reg_expect(unlisted[i], 32'h0, $sformatf("%s_unlisted", phase));
    if (irq !== 1'b0)
      fail($sformatf("%s_irq", phase), "irq high with every register at its reset value");
  endtask

  // Register reset values of revision B: ID version 2, lanes disabled
  task automatic test_reset_values();
    bit [31:0] value;

    note("phase 1: reset values at once after the first chip reset, far ends sending INIT");
    #200.0;
    rst_n = 1'b1;
    reset_rise = $realtime;
    far(0).mark_chip_reset();
    far(1).mark_chip_reset();
    reg_read(REG_ID, value);
    if (value !== 32'h53465202)
      fail("id_version_2", $sformatf("ID reads %08h, expected 53465202", value));
    expect_reset_values("reset_value", 4'h0);

    note("phase 2: reset values 25 us later, past the hold limit, with loss of signal on a1 and b0");
    partner_a.los = 2'b10;
    partner_b.los = 2'b01;
    #25000.0;
    expect_reset_values("quiet_value", 4'b0110);
    partner_a.los = 2'b00;
    partner_b.los = 2'b00;
    for (int lane = 0; lane < 4; lane++)
      if (far_lane(lane).running)
        fail("far_start_disabled", $sformatf("far lane %s entered RUN against a lane disabled since reset",
                                             lane_name(lane)));

    note("phase 3: ID and STATUS ignore writes");
    reg_write(REG_ID, 32'hFFFFFFFF);
    reg_expect(REG_ID, CHIP_ID, "id_read_only");
    reg_write(REG_ID, 32'h00000001);
    reg_expect(REG_ID, CHIP_ID, "id_read_only");
    reg_write(REG_STATUS, 32'hFFFFFFFF);
    reg_expect(REG_STATUS, 32'h0, "status_read_only");

    note("phase 4: every register changed in traffic, then a chip reset of 20 ns");
    start_lanes();
    wait_running(4'hF, 20000.0, "lane_start");
    keep_queued(0, 6, 1, 64);
    keep_queued(1, 6, 1, 64);
    set_timers(16, 32, 8);
    reg_write(REG_IRQ_ENABLE, 32'h0000FFFF);
    far_lane(1).queue_word(flip_fct_crc(far(0).release_point));
    #5000.0;
    reg_read(REG_IRQ_STATUS, value);
    if (value[7:4] !== 4'hF || irq !== 1'b1)
      fail("reset_values_setup", $sformatf("IRQ_STATUS %08h, irq %b before the chip reset", value, irq));
    allow_loss_everywhere();
    chip_reset(20.0);
    expect_reset_values("after_reset", 4'h0);
    stop_traffic();

    note("phase 5: lanes started again, then drain");
    start_lanes();
    wait_running(4'hF, 20000.0, "lane_start_after_reset");
    drain("phase 5");
  endtask

  // In test mode core_clk clocks the SPI slave and rst_n alone resets it, so a transfer runs on core_clk
  // edges. test_mode changes while core_clk is low, so that the first rising edge is the first SPI edge.
  task automatic read_in_test_mode(output bit [31:0] value);
    wait (!spi.busy);
    spi.busy = 1;
    @(negedge core_clk);
    #1.0;
    spi.cs_n = 1'b0;
    spi.mosi = 1'b0;
    test_mode = 1'b1;
    value = 0;
    for (int edge_count = 1; edge_count <= 48; edge_count++) begin
      @(posedge core_clk);
      if (edge_count > 16)
        value = {value[30:0], spi_miso};
    end
    @(negedge core_clk);
    #1.0;
    test_mode = 1'b0;
    spi.cs_n = 1'b1;
    #200.0;
    spi.busy = 0;
  endtask

  // irq follows a register write within 5 + 2 core cycles of the 40th rising edge
  real irq_change;

  always @(irq)
    irq_change = $realtime;

  task automatic check_irq(bit expected, string what);
    if (irq !== expected)
      fail("irq_pin", $sformatf("%s: irq is %b", what, irq));
    else if (irq_change - spi.last_rise > 7.0 * core_period)
      fail("irq_timing", $sformatf("%s: irq changed %0.1f ns after the 40th rising edge", what,
                                   irq_change - spi.last_rise));
  endtask

  function automatic word_t flip_fct_crc(bit [7:0] release_point);
    word_t word;
    word = far_lane(0).fct_word(release_point);
    word.bytes[3] ^= 8'h01;
    return word;
  endfunction

  // Frames held by a far end's resequencer
  function automatic bit far_stores(int port, int id);
    partner_port far_port;
    far_port = far(port);
    foreach (far_port.slot[i])
      if (far_port.slot[i] != null && far_port.slot[i].words[0][22:0] == id)
        return 1;
    return 0;
  endfunction

  // Fill one chip lane of each port while the far ends hold their release points. The frames run on one
  // VC, so they leave in order, and their lengths leave the last frame either exactly the credit left
  // (it must go, and the lane holds 256 words) or one word more (it must wait). A restart of the lane
  // then opens no credit. Short frames make each round take about 40 link numbers, so the rounds reuse
  // every entry of the sender's record of frames in flight, and a wrong word count taken back for any
  // of them shows up as a credit one word off in a later round.
  task automatic credit_round(int lane_index, bit fit);
    bit [3:0] mask;
    int expected[2];
    sfr_frame last_frame[2];
    sfr_frame blocked[2];
    sfr_frame after[2];
    real start;

    // Leave one lane of each port in RUN, and let the far FCT bring the chip's release point up to date
    mask = lane_index == 0 ? 4'b0101 : 4'b1010;
    reg_write(REG_CONTROL, {28'h0, mask});
    start = $realtime;
    while ((far_lane(1 - lane_index).running || far_lane(3 - lane_index).running) && $realtime - start < 40000.0)
      #100.0;
    #(64.0 * 4.0 * LANE_CYCLE + 1000.0);
    far(0).hold_release = 1;
    far(1).hold_release = 1;

    // Queue frames for each output port at the other port's far end
    for (int port = 0; port < 2; port++) begin
      int vc;
      int room;
      int length;
      vc = $urandom_range(3, 0);
      room = LANE_WORDS;
      while (room > 9) begin
        length = $urandom_range(7, 3);
        far(1 - port).queue_frame(board.make_frame(1 - port, vc, length));
        room -= length + 1;
      end
      last_frame[port] = board.make_frame(1 - port, vc, fit ? room - 1 : room);
      blocked[port] = board.make_frame(1 - port, vc, fit ? 1 : $urandom_range(64, 1));
      after[port] = board.make_frame(1 - port, vc, $urandom_range(64, 1));
      far(1 - port).queue_frame(last_frame[port]);
      far(1 - port).queue_frame(blocked[port]);
      far(1 - port).queue_frame(after[port]);
      expected[port] = fit ? LANE_WORDS : LANE_WORDS - room;
    end

    // Check the fill, and again after a restart of the filled lanes, which must open no credit. The
    // far end holds the frames, so its FCTs show no empty reorder buffer and the chip cannot rewind.
    wait_fill_quiet(lane_index, 10000.0);
    for (int restart = 0; restart < 2; restart++) begin
      string when;
      string fill;
      when = "before a lane restart";
      fill = "one word over";
      if (fit)
        fill = "with an exact fit";
      if (restart) begin
        when = "after a lane restart";
        far_lane(lane_index).enter_start("test");
        far_lane(2 + lane_index).enter_start("test");
        wait_running(mask, 20000.0, "lane_restart_in_credit_round");
        wait_fill_quiet(lane_index, 30000.0);
      end
      for (int port = 0; port < 2; port++) begin
        string lane;
        lane = lane_name(2 * port + lane_index);
        if (far(port).stored_words[lane_index] != expected[port] || far(port).stored_words[1 - lane_index] != 0)
          fail("credit_fill", $sformatf("lane %s %s, %s: far end holds %0d words on it and %0d on the other lane, expected %0d and 0",
                                        lane, fill, when,
                                        far(port).stored_words[lane_index], far(port).stored_words[1 - lane_index],
                                        expected[port]));
        if (far_stores(port, last_frame[port].id) != fit)
          fail("credit_fill", $sformatf("lane %s, %s: last frame of %0d words %s, with %0d words of credit left before it",
                                        lane, when, last_frame[port].length, fit ? "not sent" : "sent",
                                        fit ? last_frame[port].length + 1 : last_frame[port].length));
        if (far_stores(port, blocked[port].id) || far_stores(port, after[port].id))
          fail("credit_fill", $sformatf("lane %s, %s: frame sent beyond the credit of %0d words", lane, when,
                                        LANE_WORDS));
      end
    end

    // Release, and the rest must follow
    far(0).hold_release = 0;
    far(1).hold_release = 0;
    drain($sformatf("credit round on lane %0d", lane_index));
    reg_write(REG_CONTROL, 32'hF);
    wait_running(4'hF, 20000.0, "lane_restart_after_enable");
  endtask

  // Wait until no frame has reached a far end on the lane for a time
  task automatic wait_fill_quiet(int lane_index, real quiet_ns);
    int stored;
    real start;
    real quiet;
    start = $realtime;
    quiet = start;
    stored = far(0).stored_words[lane_index] + far(1).stored_words[lane_index];
    while ($realtime - quiet < quiet_ns && $realtime - start < 80000.0) begin
      #200.0;
      if (far(0).stored_words[lane_index] + far(1).stored_words[lane_index] != stored) begin
        stored = far(0).stored_words[lane_index] + far(1).stored_words[lane_index];
        quiet = $realtime;
      end
    end
  endtask

  // Resequencing and replay cases
  // The credit rounds go lane 0 and lane 1 in turn, each with an exact fit and a frame one word over.
  int credit_rounds[8] = '{1, 0, 3, 2, 1, 0, 3, 2};

  task automatic test_reseq();
    port_counts_t counts;
    bit [31:0] value;
    sfr_frame late;
    real start;

    bring_up();
    note("phase 1: each lane filled to its credit while the far end holds its release point");
    foreach (credit_rounds[i])
      credit_round(credit_rounds[i] / 2, credit_rounds[i] % 2);
    clear_counters();

    note("phase 2: lost NACK past the skip timeout, then the late frame (R4)");
    set_timers(32, 0, 4);
    far(0).lane_allowed[1] = 0;
    far_lane(0).corrupt[ERR_PAYLOAD] = 1;
    far_lane(0).ignore_nack = 1;
    far_lane(0).replay_limit = 750;
    late = board.make_frame(0, 0, 8);
    far(0).queue_frame(late);
    board.allow_loss_frame(late.id);
    while (far_lane(0).corrupt[ERR_PAYLOAD] > 0)
      #100.0;
    far(0).lane_allowed[0] = 0;
    far(0).lane_allowed[1] = 1;
    send(0, 6, 4, 12, 0);
    #20000.0;
    set_timers(32, 64, 4);
    far(0).lane_allowed[0] = 1;
    far_lane(0).replay_limit = 512;
    send(0, 40, 1, 32);
    drain("phase 2");
    read_port_counts(0, counts);
    expect_range("r4_skipped", "skipped frames on A", counts.skipped, 1, 1);
    expect_range("r4_dropped", "dropped frames on A", counts.dropped, 1, 1);
    reg_read(REG_IRQ_STATUS, value);
    if (!value[10])
      fail("r4_skip_event", $sformatf("IRQ_STATUS %08h without frame skipped A", value));
    set_timers(32, 64, 4);
    clear_counters();

    note("phase 3: duplicate after a lane restart while its slot is held (S1)");
    begin
      bit [7:0] ack_seq;
      far(0).lane_allowed[0] = 0;
      far_lane(1).corrupt[ERR_PAYLOAD] = 1;
      far_lane(1).ignore_nack = 1;
      far_lane(1).replay_limit = 600;
      send(0, 1, 6, 6, 1);
      while (far_lane(1).corrupt[ERR_PAYLOAD] > 0)
        #100.0;
      far(0).lane_allowed[0] = 1;
      far(0).lane_allowed[1] = 0;
      ack_seq = far_lane(0).next_lane_seq();
      far_lane(0).ignore_ack_seq = ack_seq;
      send(0, 1, 6, 6, 1);
      start = $realtime;
      while (far_lane(0).ignore_ack_seq >= 0 && $realtime - start < 5000.0)
        #50.0;
      if (far_lane(0).ignore_ack_seq >= 0)
        fail("s1_setup", "ACK of the frame behind the gap never arrived");
      far_lane(0).enter_start("test");
      wait_running(4'hF, 20000.0, "lane_start");
      far(0).lane_allowed[1] = 1;
      drain("phase 3");
      far_lane(1).replay_limit = 512;
      read_port_counts(0, counts);
      expect_range("s1_dropped", "dropped frames on A", counts.dropped, 1, 1);
      expect_range("s1_skipped", "skipped frames on A", counts.skipped, 0, 0);
    end

    note("phase 4: credit across lane restarts with full FIFOs (S2)");
    far(1).hold_release = 1;
    keep_queued(0, 6, 16, 64);
    #30000.0;
    far_lane(0).ignore_ack = 2;
    far_lane(2).enter_start("test");
    far_lane(0).enter_start("test");
    wait_running(4'hF, 20000.0, "lane_start");
    #10000.0;
    stop_traffic();
    far(1).hold_release = 0;
    drain("phase 4");
    far_lane(0).ignore_ack = 0;

    note("phase 5: both lanes of A lose signal, no chip reset (S3)");
    reg_write(REG_IRQ_STATUS, 32'hFFFF);
    keep_queued(0, 6, 1, 32);
    keep_queued(1, 6, 1, 32);
    #5000.0;
    fork
      partner_a.hold_los(0, 3000.0);
      partner_a.hold_los(1, 3000.0);
    join
    wait_running(4'hF, 20000.0, "lane_start");
    #5000.0;
    stop_traffic();
    drain("phase 5");
    reg_read(REG_IRQ_STATUS, value);
    if (value[9:8] != 0)
      fail("s3_no_link_reset", $sformatf("IRQ_STATUS %08h shows a link reset after loss of signal", value));

    note("phase 6: outage past the hold limit (S4)");
    begin
      int discarded_far;
      int skips_far;
      int undelivered[2];
      int frames_in;
      undelivered[0] = 0;
      undelivered[1] = 0;
      set_timers(32, 0, 0);
      clear_counters();
      reg_write(REG_IRQ_STATUS, 32'hFFFF);
      far_lane(0).hold_limit = 256;
      far(0).skip_limit = 250;
      discarded_far = far_lane(0).hold_discards;
      skips_far = far(0).skips;
      foreach (board.records[id])
        if (board.records[id].may_lose && !board.records[id].delivered)
          undelivered[board.records[id].source == 0 ? 0 : 1]--;
      keep_queued(0, 6, 1, 8);
      keep_queued(1, 6, 1, 8);
      #5000.0;

      // Hold back the ACKs of far a0 until a frame has come in, so that chip lane a0 has frames to discard
      start = $realtime;
      frames_in = far_lane(0).good_frames_in;
      far_lane(0).drop_ack = 1000;
      while (far_lane(0).good_frames_in == frames_in && $realtime - start < 20000.0)
        #20.0;
      board.allow_loss(0, 0);
      fork
        partner_a.hold_los(0, 15000.0);
      join_none
      #1.0;

      // Far a0 keeps taking frames until the chip's INIT words reach it, and it loses those too
      while (far_lane(0).running && $realtime - start < 40000.0)
        #20.0;
      board.allow_loss(0, 0);
      far_lane(0).drop_ack = 0;
      wait (partner_a.los[0] == 1'b0);
      wait_running(4'hF, 20000.0, "lane_start");
      #5000.0;
      stop_traffic();
      drain("phase 6");
      discarded_far = far_lane(0).hold_discards - discarded_far;
      foreach (board.records[id])
        if (board.records[id].may_lose && !board.records[id].delivered) begin
          undelivered[board.records[id].source == 0 ? 0 : 1]++;
          note($sformatf("frame %0d from port %0d lost, link %0d lane %0d", id, board.records[id].source,
                         board.records[id].link_seq, board.records[id].lane));
        end
      read_port_counts(0, counts);
      note($sformatf("far end discarded %0d held frames, chip skipped %0d and dropped %0d", discarded_far,
                     counts.skipped, counts.dropped));
      expect_range("s4_skipped", "skipped frames on A", counts.skipped, undelivered[0], undelivered[0]);
      expect_range("s4_far_skipped", "frames skipped by the far end of A", far(0).skips - skips_far,
                   undelivered[1], undelivered[1]);
      reg_read(REG_IRQ_STATUS, value);
      if (!value[12])
        fail("s4_hold_event", $sformatf("IRQ_STATUS %08h without held frames discarded on a0", value));
      far_lane(0).hold_limit = 1024;
      far(0).skip_limit = 4000;
      set_timers(32, 64, 4);
    end

    note("phase 7: link sequence wrap past 255 with one-word frames");
    begin
      int stamped_before;
      stamped_before = far(0).stamped;
      send(0, 300, 1, 1);
      send(1, 300, 1, 1);
      drain("phase 7");
      if (far(0).stamped - stamped_before < 256)
        fail("wrap", "link sequence did not wrap");
    end

    note("phase 8: dropped ACK on the last frame of a burst (R12)");
    begin
      int retries_before;
      int nacks_before;
      lane_counts_t lane_counts;
      set_timers(4, 64, 4);
      clear_counters();
      far(0).lane_allowed[1] = 0;
      far_lane(0).replay_limit = 100;
      retries_before = far_lane(0).retries;
      nacks_before = far_lane(0).nacks_in;
      far_lane(0).ignore_ack_seq = far_lane(0).next_lane_seq() + 8'd3;
      send(0, 4, 2, 8, 3);
      #12000.0;
      far(0).lane_allowed[1] = 1;
      far_lane(0).replay_limit = 512;
      if (far_lane(0).retries - retries_before != 1)
        fail("r12_resend", $sformatf("far end resent %0d times after its ACK was lost",
                                     far_lane(0).retries - retries_before));
      if (far_lane(0).nacks_in != nacks_before)
        fail("r12_duplicate_nack", "the chip answered a duplicate with NACK");
      drain("phase 8");
      clear_counters();
      far_lane(0).drop_ack_seq = far_lane(0).rx_expected;
      far_lane(1).drop_ack_seq = far_lane(1).rx_expected;
      send(1, 2, 2, 8, 3);
      #12000.0;
      for (int lane = 0; lane < 2; lane++) begin
        read_lane_counts(lane, lane_counts);
        expect_range("r12_retransmissions", $sformatf("retransmissions on %s", lane_name(lane)), lane_counts.retries,
                     1, 1);
      end
      drain("phase 8");
      set_timers(32, 64, 4);
    end
  endtask

  // Route table, discard and head-of-line blocking
  task automatic test_routing();
    bit [31:0] tables[4];
    int discarded[2];
    port_counts_t counts;

    bring_up();
    clear_counters();

    note("phase 1: route table changes between bursts");
    tables = '{32'hFEDCBA98, 32'h8BA9CDEF, 32'hDDDDCCCC, ROUTE_DEFAULT};
    foreach (tables[i]) begin
      set_route(tables[i]);
      send(0, 30, 1, 64);
      send(1, 30, 1, 64);
      drain($sformatf("phase 1 table %08h", tables[i]));
    end

    note("phase 2: disabled route entries discard");
    set_route(32'h0A98FED0);
    for (int i = 0; i < 40; i++) begin
      int port;
      int vc;
      port = $urandom_range(1, 0);
      vc = $urandom_range(3, 0);
      if ((port == 0 && vc == 0) || (port == 1 && vc == 3))
        discarded[port]++;
      send(port, 1, 1, 16, vc);
    end
    drain("phase 2");
    for (int port = 0; port < 2; port++) begin
      read_port_counts(port, counts);
      expect_range("route_discards", $sformatf("route discards on port %0d", port), counts.route_discards,
                   discarded[port], discarded[port]);
    end
    set_route(ROUTE_DEFAULT);

    note("phase 3: head-of-line blocking behind a full output VC");
    begin
      int looped_before;
      int looped_after;
      set_route(32'hBA98FE9C);
      far(1).hold_release = 1;
      for (int i = 0; i < 40; i++) begin
        send(0, 1, 32, 64, 0);
        send(0, 1, 4, 8, 1);
      end
      #40000.0;
      looped_before = board.delivered_by_port[0];
      #10000.0;
      looped_after = board.delivered_by_port[0];
      if (looped_after != looped_before)
        fail("head_of_line", $sformatf("%0d frames of A's VC 1 passed a blocked frame of VC 0",
                                       looped_after - looped_before));
      if (looped_before == 0)
        fail("head_of_line", "no looped frame was delivered before the block");
      far(1).hold_release = 0;
      drain("phase 3");
      set_route(ROUTE_DEFAULT);
    end

    note("phase 4: largest frames back to back on one VC (R11)");
    begin
      real start;
      start = $realtime;
      send(0, 12, 64, 64, 2);
      drain("phase 4");
      if ($realtime - start > 2.0 * 12 * 68 * 4 * LANE_CYCLE / 2.0 + 10000.0)
        fail("largest_frames_rate", $sformatf("12 frames of 64 words took %0.1f us", ($realtime - start) / 1000.0));
    end
  endtask

  // Wait on a condition that the far ends update, polling in lane half cycles
  task automatic wait_far_running(int lane, real limit_ns, string check);
    real start;
    start = $realtime;
    while (!(far_lane(lane).running && far_lane(lane).far_running) && $realtime - start < limit_ns)
      #10.0;
    if (!far_lane(lane).running)
      fail(check, $sformatf("far lane %s not in RUN %0.1f us after %0.3f us", lane_name(lane), limit_ns / 1000.0,
                            start / 1000.0));
  endtask

  // Link reset after a chip reset at either end (M1)
  task automatic test_link_reset();
    bit [31:0] value;
    lane_counts_t counts;
    real reset_time;
    real a1_start;
    real a0_last_start;
    int resets_before[2];
    real start;
    bit [3:0] left;

    bring_up();
    keep_queued(0, 6, 1, 32);
    keep_queued(1, 6, 1, 32);
    #5000.0;

    note("phase 1: far end A chip reset while far a1's INIT words are lost, so chip lane a1 stays in RUN");
    clear_counters();
    reg_write(REG_IRQ_STATUS, 32'hFFFF);
    board.allow_loss(0, -1);
    board.allow_loss(-1, 0);
    far_lane(1).corrupt[ERR_INIT] = 12;
    reset_time = $realtime;
    a1_start = -1.0;
    fork
      while (a1_start < 0.0 && $realtime - reset_time < 30000.0) begin
        if (far_lane(1).far_start_time > reset_time)
          a1_start = far_lane(1).far_start_time;
        #10.0;
      end
    join_none
    partner_a.far_reset(20.0);
    wait_far_running(0, 20000.0, "lane_start_after_far_reset");
    a0_last_start = far_lane(0).far_start_time;
    if (a1_start >= 0.0 && a1_start < a0_last_start)
      fail("link_reset_setup", $sformatf("chip lane a1 restarted at %0.3f us, before a0 entered RUN; case not reached",
                                         a1_start / 1000.0));

    // The chip must restart a1 itself, before far a1's INIT words come through again
    start = $realtime;
    while (far_lane(1).corrupt[ERR_INIT] > 0 && $realtime - start < 20000.0)
      #20.0;
    if (a1_start < 0.0)
      fail("link_reset_other_lane", $sformatf("chip lane a1 still in RUN %0.3f us after a0 entered RUN with link_reset set",
                                              ($realtime - a0_last_start) / 1000.0));
    far_lane(1).corrupt[ERR_INIT] = 0;
    wait_running(4'hF, 20000.0, "lane_start_after_far_reset");
    #3000.0;
    reg_read(REG_IRQ_STATUS, value);
    if (value[9:8] !== 2'b01)
      fail("link_reset_event", $sformatf("IRQ_STATUS %08h after a far reset of port A, expected link reset A only", value));
    #5000.0;

    note("phase 2: far end A chip reset with chip lane a1 in loss of signal and far a0 deaf to the chip in RUN");
    clear_counters();
    reg_write(REG_IRQ_STATUS, 32'hFFFF);
    board.allow_loss(0, -1);
    board.allow_loss(-1, 0);
    // Replies lost by the deaf lane leave its latency bookkeeping wrong until the next chip reset
    far_lane(0).deaf_to_run = 1;
    far_lane(0).check_latency = 0;
    fork
      partner_a.hold_los(1, 4000.0);
      partner_a.far_reset(20.0);
    join
    start = $realtime;
    while (!far_lane(1).running && $realtime - start < 20000.0)
      #10.0;
    if (!far(0).link_reset_flag)
      fail("link_reset_setup", "far end A cleared its link-reset flag before its a1 entered RUN; case not reached");
    #5000.0;
    read_lane_counts(0, counts);
    expect_range("link_reset_once", "restarts of chip lane a0 (a second link reset restarts it)", counts.restarts, 1, 1);
    reg_read(REG_IRQ_STATUS, value);
    if (value[9:8] !== 2'b01)
      fail("link_reset_event", $sformatf("IRQ_STATUS %08h after a far reset of port A, expected link reset A only", value));
    far_lane(0).deaf_to_run = 0;
    wait_running(4'hF, 20000.0, "lane_start_after_far_reset");
    #5000.0;

    note("phase 3: chip reset while far end A misses the chip's INIT words with ack_valid");
    resets_before[0] = partner_a.port.link_resets;
    resets_before[1] = partner_b.port.link_resets;
    allow_loss_everywhere();
    far_lane(0).ignore_ack_init = 1000;
    far_lane(1).ignore_ack_init = 1000;
    chip_reset(20.0);
    far_lane(0).check_latency = 1;
    wait_left_run(4'hF, "lane_start_after_reset");
    start_lanes();
    wait_running(4'hF, 20000.0, "lane_start_after_reset");
    far_lane(0).ignore_ack_init = 0;
    far_lane(1).ignore_ack_init = 0;
    if (partner_a.port.link_resets != resets_before[0] + 1 || partner_b.port.link_resets != resets_before[1] + 1)
      fail("far_link_reset", $sformatf("far ends performed %0d and %0d link resets, expected one each",
                                       partner_a.port.link_resets - resets_before[0],
                                       partner_b.port.link_resets - resets_before[1]));
    #5000.0;

    note("phase 4: drain");
    stop_traffic();
    drain("phase 4");

    // The far ends drop their FCT on entry to RUN, so the chip's flag clears at their refresh or at a late
    // INIT reply, mostly with both chip lanes in RUN, and then only an FCT with flag 0 can re-arm them
    note("phase 5: two chip resets in a row without traffic, each followed by a link reset at both far ends");
    resets_before[0] = partner_a.port.link_resets;
    resets_before[1] = partner_b.port.link_resets;
    for (int round = 1; round <= 2; round++) begin
      chip_reset(20.0);
      start = $realtime;
      left = 4'h0;
      while (left != 4'hF && $realtime - start < 5000.0) begin
        for (int lane = 0; lane < 4; lane++)
          if (!left[lane] && !far_lane(lane).running) begin
            left[lane] = 1'b1;
            far_lane(lane).drop_fct = 1;
          end
        #10.0;
      end
      if (left != 4'hF)
        fail("lane_start_after_reset", $sformatf("far lanes %04b still in RUN 5 us after the chip reset", ~left));
      start_lanes();
      wait_running(4'hF, 20000.0, "lane_start_after_reset");
      #1000.0;
      for (int port = 0; port < 2; port++)
        if (far(port).link_resets != resets_before[port] + round)
          fail("far_link_reset", $sformatf("chip reset %0d of 2 without traffic: far end %s performed %0d link resets, expected %0d",
                                           round, port == 0 ? "A" : "B", far(port).link_resets - resets_before[port],
                                           round));
      if (round == 1)
        wait_far_armed(2.0 * FCT_REFRESH + 5000.0);
    end
    send(0, 20, 1, 64);
    send(1, 20, 1, 64);
    drain("phase 5");

    // Far end A stays deaf to the chip until both its lanes are in RUN, so its flag clears only at the
    // chip's FCT refresh, and only its own FCT with flag 0 can re-arm the chip
    note("phase 6: two chip resets of far end A in a row without traffic, each followed by a link reset of the chip");
    for (int round = 1; round <= 2; round++) begin
      int fct_before;
      reg_write(REG_IRQ_STATUS, 32'hFFFF);
      far_lane(0).deaf_to_run = 1;
      far_lane(1).deaf_to_run = 1;
      partner_a.far_reset(20.0);
      start = $realtime;
      while (!(far_lane(0).running && far_lane(1).running) && $realtime - start < 20000.0)
        #10.0;
      #1000.0;
      far_lane(0).deaf_to_run = 0;
      far_lane(1).deaf_to_run = 0;
      wait_running(4'hF, FCT_REFRESH + 5000.0, "lane_start_after_far_reset");
      reg_read(REG_IRQ_STATUS, value);
      if (value[9:8] !== 2'b01)
        fail("link_reset_event", $sformatf("far reset %0d of 2 without traffic: IRQ_STATUS %08h, expected link reset A only",
                                           round, value));
      if (round == 2)
        break;

      // Wait for far end A's first FCT with its flag cleared
      start = $realtime;
      while (far(0).link_reset_flag && $realtime - start < FCT_REFRESH + 5000.0)
        #100.0;
      fct_before = far_lane(0).fct_out + far_lane(1).fct_out;
      while (far_lane(0).fct_out + far_lane(1).fct_out == fct_before && $realtime - start < 2.0 * FCT_REFRESH + 5000.0)
        #100.0;
      if (far(0).link_reset_flag || far_lane(0).fct_out + far_lane(1).fct_out == fct_before)
        fail("link_reset_setup", "far end A sent no FCT with its flag cleared");
      #2000.0;
    end
    send(0, 20, 1, 64);
    send(1, 20, 1, 64);
    drain("phase 6");
  endtask

  // A lane in RUN repeats its FCT after 256 word slots at the latest
  localparam real FCT_REFRESH = 256.0 * 4.0 * LANE_CYCLE;

  task automatic wait_far_armed(real limit_ns);
    real start;
    start = $realtime;
    while (!(far(0).link_armed && far(1).link_armed) && $realtime - start < limit_ns)
      #100.0;
    if (!(far(0).link_armed && far(1).link_armed))
      fail("far_rearm", $sformatf("far ends armed %0d/%0d %0.1f us after %0.3f us, no FCT with flag 0 from the chip",
                                  far(0).link_armed, far(1).link_armed, limit_ns / 1000.0, start / 1000.0));
    else
      note($sformatf("far ends armed again after %0.1f us, by %s and %s", ($realtime - start) / 1000.0,
                     far(0).rearm_cause, far(1).rearm_cause));
  endtask

  // Wait until a far lane is sending payload word position of a frame of at least 32 words
  task automatic wait_mid_frame(int lane, int position, string check);
    real start;
    start = $realtime;
    while (!(far_lane(lane).running && far_lane(lane).current != null && far_lane(lane).current.frame.length >= 32
             && far_lane(lane).current_word == position) && $realtime - start < 20000.0)
      #10.0;
    if ($realtime - start >= 20000.0)
      fail(check, $sformatf("far lane %s sent no long frame within 20 us", lane_name(lane)));
  endtask

  // Lane leaving RUN with a frame open (M2)
  task automatic test_abandon();
    int positions[3] = '{3, 14, 25};
    port_counts_t counts;

    // A far lane may enter RUN and send its first frame before the chip lane has left START, which
    // loses that frame until a gap NACK or the replay timer brings it back (up to about 22 us), so the
    // skip timeout is set above that
    bring_up();
    set_timers(32, 16, 8);
    clear_counters();
    keep_queued(0, 8, 32, 64);
    keep_queued(1, 8, 32, 64);
    #5000.0;

    note("phase 1: loss of signal in the middle of a frame on each lane");
    foreach (positions[i])
      for (int lane = 0; lane < 4; lane++) begin
        wait_mid_frame(lane, positions[i] + lane, "abandon_setup");
        if (lane < 2)
          partner_a.hold_los(lane, 100.0);
        else
          partner_b.hold_los(lane - 2, 100.0);
        wait_restart(4'(1 << lane), "lane_restart_after_los");
        #1000.0;
      end

    note("phase 2: far lane back to START in the middle of a frame");
    for (int lane = 0; lane < 4; lane++) begin
      wait_mid_frame(lane, 9 + 5 * lane, "abandon_setup");
      far_lane(lane).enter_start("test");
      wait_running(4'hF, 20000.0, "lane_restart");
      #1000.0;
    end

    note("phase 3: code-error burst in the middle of a frame");
    for (int lane = 0; lane < 4; lane++) begin
      wait_mid_frame(lane, 25 - 3 * lane, "abandon_setup");
      far_lane(lane).burst_symbols = 6;
      #2000.0;
      wait_running(4'hF, 20000.0, "lane_restart_after_burst");
      #1000.0;
    end

    // The open frame carries a link number behind the window, so reseq drops it at its header and no
    // number goes missing at the release point while b0 is out
    note("phase 4: loss of signal on b0 with a frame open, while b1 carries the traffic of port B");
    begin
      word_t header;
      partner_lane lane_b0;
      bit [7:0] release_before;
      real start;

      // Let far b0 have its frames acknowledged and take no new ones
      far(1).lane_allowed[0] = 0;
      start = $realtime;
      while ((far_lane(2).held.size() > 0 || far_lane(2).current != null) && $realtime - start < 20000.0)
        #50.0;

      // Send the SDF and payload words of a frame, and cut it off after about ten of them, since an
      // IDLE would close it
      header.k = 1;
      header.bytes = {far_lane(2).far_expected, 8'(far(1).far_release - 8'd100), 8'h00, K_SDF};
      far_lane(2).queue_word(header);
      for (int i = 0; i < 40; i++)
        far_lane(2).queue_word(data_word(32'h01020304 * i));
      start = $realtime;
      while (far_lane(2).inject.size() > 30 && $realtime - start < 20000.0)
        #20.0;
      if (far_lane(2).inject.size() > 30)
        fail("abandon_setup", "far lane b0 did not send the open frame within 20 us");

      // Watch the release point of port B in the FCT words on b1. The first 6 us let the FCT refresh
      // bring the value from before the loss.
      fork
        partner_b.hold_los(0, 16000.0);
      join_none
      #6000.0;
      release_before = far(1).far_release;
      #9000.0;
      note($sformatf("release point of port B went from %0d to %0d while b0 was out of RUN", release_before,
                     far(1).far_release));
      if (far(1).far_release == release_before)
        fail("release_during_outage", $sformatf("release point of port B held at %0d for 9 us while only b0 was out of RUN",
                                                release_before));
      wait (partner_b.los[0] == 1'b0);
      lane_b0 = far_lane(2);
      lane_b0.drop_injected();
      far(1).lane_allowed[0] = 1;
      wait_running(4'hF, 20000.0, "lane_restart_after_los");
    end

    note("phase 5: drain and counters");
    stop_traffic();
    drain("phase 5");
    for (int port = 0; port < 2; port++) begin
      read_port_counts(port, counts);
      note($sformatf("PORT_ERR %s: skipped %0d dropped %0d", port == 0 ? "A" : "B", counts.skipped, counts.dropped));
      expect_range("abandon_skipped", $sformatf("skipped frames on port %0d", port), counts.skipped, 0, 0);
    end
  endtask

  // Corrupted SDF link byte on one lane racing the good frame of that number on the other (M3)
  task automatic race_once(int good_lane, int delay_cycles);
    int bad_lane;
    sfr_frame good;
    sfr_frame long_frame;
    real start;

    // Let port A go quiet, then stamp the good frame on one lane and a long one on the other
    bad_lane = 1 - good_lane;
    start = $realtime;
    while ((far(0).held() > 0 || far(0).queued() > 0) && $realtime - start < 20000.0)
      #50.0;
    far_lane(0).tx_paused = 1;
    far_lane(1).tx_paused = 1;
    far(0).lane_allowed[bad_lane] = 0;
    good = board.make_frame(0, 0, 2);
    far(0).queue_frame(good);
    while (!board.records[good.id].stamped)
      #10.0;
    far(0).lane_allowed[bad_lane] = 1;
    far(0).lane_allowed[good_lane] = 0;
    long_frame = board.make_frame(0, 1, 40);
    far(0).queue_frame(long_frame);
    while (!board.records[long_frame.id].stamped)
      #10.0;
    far(0).lane_allowed[good_lane] = 1;
    far_lane(bad_lane).sdf_link_override = good.link_seq;

    // Release the two lanes the given number of lane cycles apart
    if (delay_cycles >= 0) begin
      far_lane(bad_lane).tx_paused = 0;
      while (far_lane(bad_lane).current == null)
        #1.0;
      #(delay_cycles * LANE_CYCLE);
      far_lane(good_lane).tx_paused = 0;
    end
    else begin
      far_lane(good_lane).tx_paused = 0;
      while (far_lane(good_lane).current == null)
        #1.0;
      #(-delay_cycles * LANE_CYCLE);
      far_lane(bad_lane).tx_paused = 0;
    end

    start = $realtime;
    while (!(board.records[good.id].delivered && board.records[long_frame.id].delivered) && $realtime - start < 20000.0)
      #50.0;
    if (!board.records[good.id].delivered)
      fail("race_delivery", $sformatf("link %0d on %s, raced by its number on %s %0d lane cycles apart, not delivered",
                                      good.link_seq, lane_name(good_lane), lane_name(bad_lane), delay_cycles));
    if (!board.records[long_frame.id].delivered)
      fail("race_delivery", $sformatf("link %0d on %s, sent with a corrupted link byte, not delivered after its resend",
                                      long_frame.link_seq, lane_name(bad_lane)));
  endtask

  task automatic test_race();
    int delays[12] = '{-8, -4, -2, -1, 0, 1, 2, 3, 4, 8, 16, 32};
    int corrupted[2];
    lane_counts_t lane_counts;
    port_counts_t counts;

    bring_up();
    set_timers(32, 4, 4);
    clear_counters();
    corrupted[0] = 0;
    corrupted[1] = 0;

    note("phase 1: corrupted SDF on a1 racing the good frame on a0");
    foreach (delays[i]) begin
      race_once(0, delays[i]);
      corrupted[1]++;
    end

    note("phase 2: corrupted SDF on a0 racing the good frame on a1");
    foreach (delays[i]) begin
      race_once(1, delays[i]);
      corrupted[0]++;
    end

    note("phase 3: drain and counters");
    drain("phase 3");
    for (int lane = 0; lane < 2; lane++) begin
      read_lane_counts(lane, lane_counts);
      expect_range("race_bad_frames", $sformatf("bad frames on %s", lane_name(lane)), lane_counts.bad, corrupted[lane],
                   corrupted[lane]);
    end
    read_port_counts(0, counts);
    note($sformatf("PORT_ERR A: skipped %0d dropped %0d", counts.skipped, counts.dropped));
    expect_range("race_skipped", "skipped frames on A", counts.skipped, 0, 0);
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
    watchdog_ns = 2.0e6;
    traffic_on[0] = 0;
    traffic_on[1] = 0;
    reset_count = 0;
    reset_rise = 0.0;
    irq_change = 0.0;
    clock_stop = 4'b0;
    alternate_payload = 0;
    core_clock_held = 0;
    watch_on = 0;
    for (int lane = 0; lane < 4; lane++)
      watch_reset(lane);
    rst_n = 1'b0;
    reset_fall = 0.0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    build_tables();
    check_crc_values();
    check_words();
    board = new();
    partner_a.attach(board);
    partner_b.attach(board);
    if (!$value$plusargs("trace=%h", trace_lanes))
      trace_lanes = 0;
    for (int lane = 0; lane < 4; lane++) begin
      far_lane(lane).expect_clean = 1;
      far_lane(lane).lock_checks = 1;
      far_lane(lane).trace = trace_lanes[lane];
    end
    note($sformatf("test %s, seed %0d, core clock %0.3f ns", test_name, seed, core_period));

    case (test_name)
      "workload": test_workload();
      "errors": test_errors();
      "lanes": test_lanes();
      "resets": test_resets();
      "spi": test_spi();
      "reseq": test_reseq();
      "routing": test_routing();
      "link_reset": test_link_reset();
      "abandon": test_abandon();
      "race": test_race();
      "reset_values": test_reset_values();
      "start_disabled": test_start_disabled();
      default: fail("test_name", $sformatf("unknown test %s", test_name));
    endcase

    stop_traffic();
    board.final_check();

    // Each chip reset, the first release included, asks each far end for one link reset at most
    for (int port = 0; port < 2; port++)
      if (far(port).link_resets > reset_count + 1)
        fail("far_link_reset_count", $sformatf("far end %s performed %0d link resets after %0d chip resets",
                                               port == 0 ? "A" : "B", far(port).link_resets, reset_count + 1));
    for (int lane = 0; lane < 4; lane++) begin
      partner_lane l;
      l = far_lane(lane);
      note($sformatf("lane %s far end: sent %0d resent %0d, received good %0d bad %0d dup %0d gap %0d, ACK latency %0.2f..%0.2f cycles over %0d",
                     lane_name(lane), l.frames_sent, l.frames_resent, l.good_frames_in, l.bad_frames_in,
                     l.duplicates_in, l.gaps_in, l.latency_min, l.latency_max, l.latency_count));
    end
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
