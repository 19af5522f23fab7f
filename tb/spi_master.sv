// SPI master, mode 0

`timescale 1ns/1ps

module spi_master
  import sfr_link_pkg::*;
#(
  parameter real HALF_PERIOD = 50.0
) (
  output logic sclk,
  output logic cs_n,
  output logic mosi,
  input  wire  miso
);

  real last_rise;
  bit busy;
  bit judge_miso;

  initial begin
    sclk = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
    busy = 0;
    judge_miso = 0;
    last_rise = 0.0;
  end

  // MISO stays low while the chip is not selected, judged once the first chip reset has acted
  always @(miso or judge_miso)
    if (judge_miso && miso === 1'b1 && cs_n)
      fail("spi_miso_idle", "spi_miso high while spi_cs_n is high");

  // One transfer that stops after the given number of rising edges
  task automatic transfer(bit [7:0] command, bit [31:0] data_out, int edges, output bit [31:0] data_in,
                          input bit quick_end = 0);
    bit [47:0] stream;
    bit is_read;

    wait (!busy);
    busy = 1;
    is_read = !command[7];
    stream = {command, data_out, 8'h00};
    data_in = 0;

    cs_n = 1'b0;
    #1.0;
    mosi = stream[47];
    #(HALF_PERIOD - 1.0);

    for (int edge_count = 1; edge_count <= edges; edge_count++) begin
      sclk = 1'b1;
      last_rise = $realtime;
      if (is_read && edge_count > 16)
        data_in = {data_in[30:0], miso};
      else if (is_read && miso !== 1'b0)
        fail("spi_miso_turnaround", $sformatf("spi_miso %b at rising edge %0d of a read of address %02h", miso,
                                               edge_count, command[6:0]));
      #(HALF_PERIOD);
      sclk = 1'b0;
      if (quick_end && edge_count == edges) begin
        #1.0;
        break;
      end
      #5.0;
      if (edge_count < 48)
        mosi = stream[47 - edge_count];
      #(HALF_PERIOD - 5.0);
    end

    if (!quick_end)
      #10.0;
    cs_n = 1'b1;
    mosi = 1'b0;
    #(2.0 * HALF_PERIOD);
    busy = 0;
  endtask

  task automatic write(bit [6:0] address, bit [31:0] data);
    bit [31:0] unused;
    transfer({1'b1, address}, data, 40, unused);
  endtask

  task automatic read(bit [6:0] address, output bit [31:0] data);
    transfer({1'b0, address}, 32'h0, 48, data);
  endtask

  // Chip select raised right after the given number of rising edges
  task automatic cut_write(bit [6:0] address, bit [31:0] data, int edges);
    bit [31:0] unused;
    transfer({1'b1, address}, data, edges, unused, 1);
  endtask

endmodule
