// Dither LFSR of one engine and its scaled dither term.
module nsq_dither #(
  parameter int OFFSET = 0                   // added to the dither term, in V units
) (
  input  logic        clk,                   // one edge per processed sample
  input  logic        reset,
  input  logic [15:0] seed,
  input  logic [5:0]  amplitude,
  output logic [11:0] dither                 // floor(s A / 8) + OFFSET
);

  logic [15:0] state;
  logic        feedback;
  logic [15:0] product;
  logic [15:0] scaled;

  // LFSR
  assign feedback = state[15] ^ state[14] ^ state[12] ^ state[3];

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= seed;
    end else begin
      state <= {state[14:0], feedback};
    end
  end

  // SCALING
  // OFFSET is added eight times before the shift, so the floor of the
  // dither term and the offset come out of one sum.
  assign product = 16'($signed(state[7:0]) * $signed({1'b0, amplitude}));
  assign scaled = product + 16'(8 * OFFSET);

  always_ff @(posedge clk) begin
    dither <= scaled[14:3];
  end

endmodule
