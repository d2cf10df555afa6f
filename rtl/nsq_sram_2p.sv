// Two-port SRAM wrapper with clocks gated by the access enables.
module nsq_sram_2p (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic write_clk;
  logic read_clk;

  // PORT CLOCKS
  nsq_clock_gate write_gate (
    .clk        (clk),
    .enable     (write_enable),
    .test_enable(test_enable),
    .gated_clk  (write_clk)
  );

  nsq_clock_gate read_gate (
    .clk        (clk),
    .enable     (read_enable),
    .test_enable(test_enable),
    .gated_clk  (read_clk)
  );

  // MACRO
  // The enables also drive the macro pins, so the ports stay idle while
  // test_enable holds their clocks open.
  fakeregfile_128x64 ram (
    .rclk     (read_clk),
    .wclk     (write_clk),
    .wen_in   (write_enable),
    .ren_in   (read_enable),
    .waddr_in (write_address),
    .raddr_in (read_address),
    .wdata_in (write_data),
    .wmask_in ({64{1'b1}}),
    .rdata_out(read_data)
  );

endmodule
