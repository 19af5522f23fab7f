// Lane stand-in for the port testbench

module sfr_lane (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        tx_clk,
  input  logic        tx_rst_n,
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [4:0]  rxd,
  output logic [4:0]  txd,
  input  logic        los,
  input  logic        enable,
  input  logic [7:0]  replay_timeout,
  input  logic [7:0]  hold_limit,
  output logic        running,
  input  logic        link_reset_flag,
  output logic        link_reset_req,
  input  logic        link_reset,
  input  logic        force_start,
  output logic        far_run_seen,
  output logic        link_rearm_seen,
  output logic        rx_off,
  output logic        tx_accept,
  output logic [8:0]  tx_space,
  output logic        held_empty,
  input  logic        tx_wr_valid,
  input  logic [31:0] tx_wr_data,
  input  logic        tx_wr_last,
  input  logic [8:0]  fct_release,
  output logic        rx_valid,
  output logic [1:0]  rx_kind,
  output logic [31:0] rx_data,
  output logic        fct_valid,
  output logic [8:0]  fct_value,
  output logic        ev_rx_bad,
  output logic        ev_retry,
  output logic        ev_ignored,
  output logic        ev_restart,
  output logic        ev_run,
  output logic        ev_discard
);

  // Driven by the testbench through hierarchical references
  logic        bench_running        = 1'b0;
  logic        bench_accept         = 1'b0;
  logic [8:0]  bench_space          = 9'd256;
  logic        bench_link_reset_req = 1'b0;
  logic        bench_far_run_seen   = 1'b0;
  logic        bench_rearm_seen     = 1'b0;
  logic        bench_rx_valid       = 1'b0;
  logic [1:0]  bench_rx_kind        = 2'd0;
  logic [31:0] bench_rx_data        = 32'd0;
  logic        bench_fct_valid      = 1'b0;
  logic [8:0]  bench_fct_value      = 9'd0;
  int          link_reset_count     = 0;
  int          force_start_count    = 0;
  int          cut_records          = 0;
  logic        writing              = 1'b0;
  logic        running_seen         = 1'b0;

  // Replay buffer occupancy, in frames
  // A record is held from its first word until the far end acknowledges it, ack_delay cycles after
  // its last word while the lane runs.
  bit          bench_hold_acks      = 1'b0;
  bit          bench_discard        = 1'b0;
  int          ack_delay            = 40;
  int          held_frames          = 0;
  int          discarded_frames     = 0;
  int          lane_cycle           = 0;
  int          ack_due [$];

  assign txd             = 5'd0;
  assign running         = bench_running;
  assign link_reset_req  = bench_link_reset_req;
  assign far_run_seen    = bench_far_run_seen;
  assign link_rearm_seen = bench_rearm_seen;
  assign rx_off          = 1'b0;
  assign tx_accept       = bench_accept && enable;
  assign tx_space        = bench_space;
  assign held_empty      = held_frames == 0 && !writing;
  assign rx_valid        = bench_rx_valid;
  assign rx_kind         = bench_rx_kind;
  assign rx_data         = bench_rx_data;
  assign fct_valid       = bench_fct_valid;
  assign fct_value       = bench_fct_value;
  assign ev_rx_bad       = 1'b0;
  assign ev_retry        = 1'b0;
  assign ev_ignored      = 1'b0;
  assign ev_restart      = 1'b0;
  assign ev_run          = bench_running && !running_seen;
  assign ev_discard      = 1'b0;

  // Hold records until acknowledged or discarded
  // The count changes through a nonblocking update, so dist samples it like a register.
  always @(posedge core_clk) begin
    int held;
    int open_record;

    lane_cycle <= lane_cycle + 1;
    held = held_frames;
    open_record = int'(writing || (tx_wr_valid && !tx_wr_last));
    if (!core_rst_n) begin
      discarded_frames = 0;
    end
    if (!core_rst_n || link_reset) begin
      held = 0;
      ack_due.delete();
    end else begin
      if (tx_wr_valid && !writing) begin
        held++;
      end
      if (tx_wr_valid && tx_wr_last) begin
        ack_due.push_back(lane_cycle + ack_delay);
      end
      if (bench_discard) begin
        discarded_frames += held - open_record;
        held              = open_record;
        ack_due.delete();
        bench_discard     = 1'b0;
      end
      while (ack_due.size() > 0 && ack_due[0] <= lane_cycle && bench_running && !bench_hold_acks) begin
        void'(ack_due.pop_front());
        held--;
      end
    end
    held_frames <= held;
  end

  // Count link resets and forced restarts, and flag any reset that cuts a replay record
  always @(posedge core_clk) begin
    running_seen <= bench_running;
    if (tx_wr_valid) begin
      writing <= !tx_wr_last;
    end
    if (!core_rst_n) begin
      link_reset_count  <= 0;
      force_start_count <= 0;
      cut_records       <= 0;
    end else begin
      if (force_start) begin
        force_start_count <= force_start_count + 1;
      end
      if (link_reset) begin
        link_reset_count <= link_reset_count + 1;
        if (writing || tx_wr_valid) begin
          cut_records <= cut_records + 1;
        end
      end
    end
  end

endmodule
