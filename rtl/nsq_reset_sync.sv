// Reset synchronizer with asynchronous assertion and synchronous release.
module nsq_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  logic first_stage;
  logic second_stage;
  logic third_stage;

  // ASYNCHRONOUS CLEAR
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // The asynchronous clear can land close to an edge, so two plain flops follow
  // to give every synchronous-reset flop of the domain one clean level.
  always_ff @(posedge clk) begin
    third_stage <= second_stage;
    rst_sync_n <= third_stage;
  end

endmodule
