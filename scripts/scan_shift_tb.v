// Scan shift testbench

`timescale 1ns/10ps

module scan_shift_tb;

  localparam real PERIOD = 40.0;
  localparam integer MAX_CYCLES = 8192;

  reg core_clk = 1'b0;
  reg test_mode = 1'b1;
  reg scan_en = 1'b1;
  reg rst_n = 1'b1;
  reg [4:0] a0_rxd = 5'b0;
  reg [4:0] a1_rxd = 5'b0;
  reg [4:0] b0_rxd = 5'b0;
  reg [4:0] b1_rxd = 5'b0;
  reg [3:0] los = 4'b0;
  reg spi_cs_n = 1'b1;
  reg spi_mosi = 1'b0;
  integer seed = 1;
  wire [4:0] a0_txd;
  wire [4:0] a1_txd;
  wire [4:0] b0_txd;
  wire [4:0] b1_txd;
  wire a_txclk;
  wire b_txclk;
  wire irq;
  wire spi_miso;

  reg [3:0] patterns [0:MAX_CYCLES - 1];
  reg [8*256-1:0] pattern_file;
  integer cycles;
  integer cycle;

  dulnain dut (
    .core_clk(core_clk),
    .ref_clk(1'b0),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .spi_sclk(1'b0),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .irq(irq),
    .a0_rxclk(1'b0),
    .a1_rxclk(1'b0),
    .b0_rxclk(1'b0),
    .b1_rxclk(1'b0),
    .a0_los(los[0]),
    .a1_los(los[1]),
    .b0_los(los[2]),
    .b1_los(los[3]),
    .a0_rxd(a0_rxd),
    .a1_rxd(a1_rxd),
    .b0_rxd(b0_rxd),
    .b1_rxd(b1_rxd),
    .a0_txd(a0_txd),
    .a1_txd(a1_txd),
    .b0_txd(b0_txd),
    .b1_txd(b1_txd),
    .a_txclk(a_txclk),
    .b_txclk(b_txclk)
  );

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("patterns=%s", pattern_file)) begin
      $display("FAIL +cycles and +patterns are required");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("FAIL %0d cycles, at most %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemb(pattern_file, patterns, 0, cycles - 1);

    // Shift, with the tester's input change 10 ns after each rising edge and its strobe
    // 2 ns before the next
    // The functional inputs change at random on every cycle: with scan_en high no scan
    // flop may take them, which the shift constraints rely on.
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      #10.0;
      a0_rxd[4:1] = $random(seed);
      a1_rxd[4:1] = $random(seed);
      b0_rxd[4:1] = $random(seed);
      b1_rxd[4:1] = $random(seed);
      los = $random(seed);
      spi_cs_n = $random(seed);
      spi_mosi = $random(seed);
      a0_rxd[0] = patterns[cycle][0];
      a1_rxd[0] = patterns[cycle][1];
      b0_rxd[0] = patterns[cycle][2];
      b1_rxd[0] = patterns[cycle][3];
      #10.0 core_clk = 1'b0;
      #18.0;
      $display("SAMPLE %0d %b%b%b%b", cycle, b1_txd[0], b0_txd[0], a1_txd[0], a0_txd[0]);
      #2.0 core_clk = 1'b1;
    end
    $display("SHIFT DONE");
    $finish;
  end

  // Start on a rising edge
  initial begin
    #1.0 core_clk = 1'b1;
  end

endmodule

// Bond pads carry no logic
module bondpad_70x70 (pad);
  inout pad;
endmodule
