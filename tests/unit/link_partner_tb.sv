// Link partner against itself

`timescale 1ns/1ps

module link_partner_tb;

  import sfr_link_pkg::*;
  import sfr_scoreboard_pkg::*;
  import sfr_partner_pkg::*;

  bit clock_p0;
  bit clock_p1;
  bit clock_q0;
  bit clock_q1;
  wire [4:0] line_p0;
  wire [4:0] line_p1;
  wire [4:0] line_q0;
  wire [4:0] line_q1;
  wire [1:0] los_p;
  wire [1:0] los_q;

  sfr_scoreboard board;

  // Lane clocks a few ps apart
  initial forever #10.001 clock_p0 = ~clock_p0;
  initial begin
    #3.0;
    forever #9.999 clock_p1 = ~clock_p1;
  end
  initial begin
    #7.0;
    forever #10.0 clock_q0 = ~clock_q0;
  end
  initial begin
    #1.0;
    forever #10.002 clock_q1 = ~clock_q1;
  end

  link_partner #(.INDEX(0), .NAME("P"), .HALF_PERIOD0(10.001), .HALF_PERIOD1(9.999)) partner_p (
    .tx_clock0(clock_p0), .tx_clock1(clock_p1), .rx_clock0(clock_q0), .rx_clock1(clock_q1),
    .line_in0(line_q0), .line_in1(line_q1), .line_out0(line_p0), .line_out1(line_p1), .los(los_p)
  );

  link_partner #(.INDEX(1), .NAME("Q"), .HALF_PERIOD0(10.0), .HALF_PERIOD1(10.002)) partner_q (
    .tx_clock0(clock_q0), .tx_clock1(clock_q1), .rx_clock0(clock_p0), .rx_clock1(clock_p1),
    .line_in0(line_p0), .line_in1(line_p1), .line_out0(line_q0), .line_out1(line_q1), .los(los_q)
  );

  // Traffic helpers
  task automatic send(int source, int count, int min_length, int max_length);
    for (int i = 0; i < count; i++) begin
      sfr_frame frame;
      frame = board.make_frame(source, $urandom_range(3, 0), $urandom_range(max_length, min_length));
      if (source == 0)
        partner_p.port.queue_frame(frame);
      else
        partner_q.port.queue_frame(frame);
    end
  endtask

  task automatic drain(string phase, real limit_ns);
    real start;
    start = $realtime;
    while (board.pending() > 0 && $realtime - start < limit_ns)
      #100;
    if (board.pending() > 0) begin
      $display("%s", partner_p.port.state());
      $display("%s", partner_q.port.state());
    end
    if (board.pending() > 0)
      fail("drain", $sformatf("%s: %0d frames outstanding after %0.1f us", phase, board.pending(), limit_ns / 1000.0));
    else
      note($sformatf("%s: drained, %0d frames delivered", phase, board.delivered_frames));
  endtask

  task automatic wait_running(real limit_ns);
    real start;
    start = $realtime;
    while (!(partner_p.port.lanes[0].running && partner_p.port.lanes[1].running && partner_q.port.lanes[0].running
             && partner_q.port.lanes[1].running) && $realtime - start < limit_ns)
      #20;
    if ($realtime - start >= limit_ns)
      fail("lane_start", "lanes not running");
  endtask

  function automatic partner_lane lane_of(int side, int lane);
    return side == 0 ? partner_p.port.lanes[lane] : partner_q.port.lanes[lane];
  endfunction

  initial begin
    real start;
    real rate;
    int seed;

    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    build_tables();
    check_crc_values();
    board = new();

    // Stream offsets so both receivers must find the comma
    partner_p.attach(board);
    partner_q.attach(board);
    partner_p.port.lanes[0].shift_bits = 3;
    partner_p.port.lanes[1].shift_bits = 7;
    partner_q.port.lanes[1].shift_bits = 5;
    partner_p.port.reset();
    partner_q.port.reset();

    note("phase 1: lane start with shifted streams");
    wait_running(5000);

    note("phase 2: mixed traffic");
    send(0, 150, 1, 64);
    send(1, 150, 1, 64);
    drain("phase 2", 600000);

    note("phase 3: errors on every word kind");
    for (int side = 0; side < 2; side++)
      for (int lane = 0; lane < 2; lane++)
        lane_of(side, lane).check_latency = 0;
    send(0, 120, 1, 16);
    send(1, 120, 1, 16);
    for (int kind = 0; kind < ERR_SYMBOL; kind++) begin
      lane_of(0, kind % 2).corrupt[kind] = 1;
      lane_of(1, (kind + 1) % 2).corrupt[kind] = 1;
      #1500;
    end
    lane_of(0, 0).corrupt[ERR_SYMBOL] = 2;
    lane_of(1, 1).drop_payload = 1;
    lane_of(0, 1).drop_frame = 1;
    lane_of(1, 0).drop_ack = 1;
    lane_of(0, 0).ignore_nack = 1;
    lane_of(1, 1).fake_bad = 1;
    drain("phase 3", 600000);
    for (int side = 0; side < 2; side++)
      for (int lane = 0; lane < 2; lane++)
        lane_of(side, lane).check_latency = 1;

    note("phase 4: lane restart and signal loss in traffic");
    send(0, 100, 1, 64);
    send(1, 100, 1, 64);
    #3000;
    lane_of(0, 0).enter_start("test");
    #4000;
    partner_q.silent[1] = 1;
    #2000;
    partner_q.silent[1] = 0;
    drain("phase 4", 600000);

    note("phase 5: chip reset of one end");
    send(0, 100, 1, 64);
    send(1, 100, 1, 64);
    #5000;
    board.allow_loss(1, 1);
    partner_q.far_reset(1000);
    wait_running(10000);
    if (partner_p.port.link_resets != 2)
      fail("link_reset", $sformatf("P performed %0d link resets, expected 2 with the one at start", partner_p.port.link_resets));
    drain("phase 5", 600000);

    note("phase 6: chip reset of Q while Q1's INIT words are lost, P1 still in RUN");
    begin
      int restarts_before;
      real reset_time;

      send(0, 60, 1, 32);
      send(1, 60, 1, 32);
      #5000;
      board.allow_loss(1, 1);
      restarts_before = lane_of(0, 1).restarts;
      lane_of(1, 1).corrupt[ERR_INIT] = 12;
      reset_time = $realtime;
      partner_q.far_reset(20);
      while (lane_of(1, 1).corrupt[ERR_INIT] > 0 && $realtime - reset_time < 20000)
        #20;
      if (lane_of(0, 1).restarts == restarts_before)
        fail("link_reset_other_lane", "P1 stayed in RUN through P's link reset");
      wait_running(20000);
      if (partner_p.port.link_resets != 3)
        fail("link_reset", $sformatf("P performed %0d link resets, expected 3", partner_p.port.link_resets));
      drain("phase 6", 600000);
    end

    note("phase 7: throughput with 64-word frames");
    start = $realtime;
    send(0, 60, 64, 64);
    send(1, 60, 64, 64);
    drain("phase 7", 600000);
    for (int p = 0; p < 2; p++) begin
      rate = board.rate_mbps(p, 1, start + 20000, $realtime - 10000);
      note($sformatf("port %0d delivered %0.1f Mbit/s", p, rate));
      if (rate < 740.0)
        fail("rate", $sformatf("port %0d %0.1f Mbit/s below 740", p, rate));
    end

    note("phase 8: two chip resets of Q in a row without traffic, each followed by a link reset of P");
    begin
      int resets_before;
      resets_before = partner_p.port.link_resets;
      for (int round = 1; round <= 2; round++) begin
        bit [1:0] left;

        // P drops its FCT on entry to RUN, so Q's flag clears at P's refresh with both Q lanes in RUN
        partner_q.far_reset(20);
        left = 2'b00;
        start = $realtime;
        while (left != 2'b11 && $realtime - start < 5000) begin
          for (int lane = 0; lane < 2; lane++)
            if (!left[lane] && !lane_of(0, lane).running) begin
              left[lane] = 1'b1;
              lane_of(0, lane).drop_fct = 1;
            end
          #10;
        end
        wait_running(20000);
        #1000;
        if (partner_p.port.link_resets != resets_before + round)
          fail("link_reset_repeat", $sformatf("reset %0d of Q: P performed %0d link resets, expected %0d", round,
                                              partner_p.port.link_resets - resets_before, round));

        // Wait for Q's FCT with its flag cleared, which comes with Q's refresh after P's
        if (round == 1) begin
          start = $realtime;
          while (!partner_p.port.link_armed && $realtime - start < 46000)
            #100;
          if (!partner_p.port.link_armed)
            fail("link_rearm", "P not armed again 46 us after the first reset of Q");
          else
            note($sformatf("P armed again by %s %0.1f us after Q entered RUN", partner_p.port.rearm_cause,
                           ($realtime - start + 1000) / 1000.0));
        end
      end
      send(0, 20, 1, 64);
      send(1, 20, 1, 64);
      drain("phase 8", 600000);
    end

    note("phase 9: frames of P lost with nothing behind them, then a discard past the hold limit, so P rewinds");
    begin
      sfr_frame lost[$];
      sfr_frame later[$];
      int rewinds_before;
      int skips_before;

      rewinds_before = partner_p.port.rewinds;
      skips_before = partner_q.port.skips;
      partner_p.port.lane_allowed[1] = 0;
      lane_of(0, 0).check_latency = 0;
      lane_of(1, 0).lose_frames = 1;
      for (int i = 0; i < 3; i++) begin
        lost.push_back(board.make_frame(0, 0, 64));
        board.allow_loss_frame(lost[$].id);
        partner_p.port.queue_frame(lost[$]);
      end
      start = $realtime;
      while (lane_of(1, 0).frames_lost < 3 && $realtime - start < 20000)
        #100;

      // Silence P0 past its hold limit of 20.48 us, so that it discards the three frames
      partner_p.silent[0] = 1;
      #25000;
      partner_p.silent[0] = 0;
      lane_of(1, 0).lose_frames = 0;
      wait_running(20000);
      lane_of(0, 0).check_latency = 1;

      // Three 64-word frames charge 195 words, so the later frames wait for the rewind
      for (int i = 0; i < 4; i++) begin
        later.push_back(board.make_frame(0, i, 64));
        partner_p.port.queue_frame(later[$]);
      end
      drain("phase 9", 100000);
      partner_p.port.lane_allowed[1] = 1;
      if (partner_p.port.rewinds - rewinds_before != 1)
        fail("rewind", $sformatf("P rewound %0d times, expected once", partner_p.port.rewinds - rewinds_before));
      if (partner_q.port.skips != skips_before)
        fail("rewind_skips", $sformatf("Q skipped %0d link numbers after P's rewind",
                                       partner_q.port.skips - skips_before));
    end

    board.final_check();
    for (int side = 0; side < 2; side++)
      for (int lane = 0; lane < 2; lane++) begin
        partner_lane l;
        l = lane_of(side, lane);
        note($sformatf("%s: sent %0d resent %0d retries %0d good in %0d bad in %0d dup %0d gap %0d ack latency %0.2f..%0.2f",
                       l.name, l.frames_sent, l.frames_resent, l.retries, l.good_frames_in, l.bad_frames_in,
                       l.duplicates_in, l.gaps_in, l.latency_min, l.latency_max));
      end
    note($sformatf("delivered %0d, lost %0d", board.delivered_frames, board.lost_frames));
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d failed checks)", fail_count);
    $finish;
  end

  initial begin
    #5ms;
    fail("watchdog", "self-test did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
