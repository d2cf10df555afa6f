// Output bank reads, rotation back to beat order and the output registers.
module nsq_out_stage
  import nsq_pkg::*;
(
  input  logic                clk_core,
  input  logic                core_reset_n,
  input  logic                scan_en,

  input  logic                emit_valid,
  input  logic [6:0]          emit_address,
  input  logic                emit_force,
  input  logic [3:0]          emit_lanes,

  output logic [3:0]          read_enable,
  output logic [3:0][6:0]     read_address,
  input  logic [3:0][63:0]    read_data,

  output logic                out_valid,
  output logic [255:0]        out_data
);

  logic                carry_valid;
  logic [6:0]          carry_address;
  logic                carry_force;
  logic [3:0]          carry_lanes;
  logic                request_valid;
  logic [1:0]          request_rotation;
  logic                request_force;
  logic [3:0]          request_lanes;
  logic                sram_valid;
  logic [1:0]          sram_rotation;
  logic                sram_force;
  logic [3:0][3:0]     sram_lanes;
  logic                capture_valid;
  logic [1:0][1:0]     capture_rotation;   // sram_rotation of each polarization
  logic                capture_force;
  logic [3:0][3:0]     capture_lanes;
  logic [3:0][63:0]    capture_word;
  logic                rotate_valid;
  logic                rotate_force;
  logic [3:0][3:0]     rotate_lanes;
  logic [3:0][63:0]    rotate_word;
  logic [3:0]          lanes_due;          // rails whose lanes load on the next edge
  logic [1:0]          polarization_enable;
  logic [1:0]          polarization_clk;

  // TRANSPORT TO THE OUTPUT BANKS
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      carry_valid <= 1'b0;
      carry_lanes <= 4'h0;
      request_valid <= 1'b0;
      request_lanes <= 4'h0;
    end else begin
      carry_valid <= emit_valid;
      carry_lanes <= emit_lanes;
      request_valid <= carry_valid;
      request_lanes <= carry_lanes;
    end
  end

  always_ff @(posedge clk_core) begin
    if (emit_valid) begin
      carry_address <= emit_address;
      carry_force <= emit_force;
    end
  end

  always_ff @(posedge clk_core) begin
    if (carry_valid) begin
      request_rotation <= carry_address[1:0];
      request_force <= carry_force;
    end
  end

  // BANK READ REGISTERS
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      read_enable <= 4'h0;
    end else begin
      read_enable <= {4{carry_valid}};
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_read
    logic       address_clk;
    logic [6:0] address;

    nsq_clock_gate address_gate (
      .clk        (clk_core),
      .enable     (carry_valid || !core_reset_n),
      .test_enable(scan_en),
      .gated_clk  (address_clk)
    );

    always_ff @(posedge address_clk) begin
      address <= carry_address;
    end

    assign read_address[bank] = address;
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      sram_valid <= 1'b0;
      sram_lanes <= '0;
    end else begin
      sram_valid <= request_valid;
      sram_lanes <= {4{request_lanes}};
    end
  end

  always_ff @(posedge clk_core) begin
    if (request_valid) begin
      sram_rotation <= request_rotation;
      sram_force <= request_force;
    end
  end

  // POLARIZATION GATES
  // One gate above the capture, rotation and output lane gates of each polarization, opened by
  // the lane enables of the next edge.
  assign lanes_due = request_lanes | sram_lanes[0] | capture_lanes[0];

  for (genvar polarization = 0; polarization < 2; polarization++) begin : g_polarization
    always_ff @(posedge clk_core) begin
      if (!core_reset_n) begin
        polarization_enable[polarization] <= 1'b0;
      end else begin
        polarization_enable[polarization] <= |lanes_due[2*polarization +: 2];
      end
    end

    nsq_clock_gate polarization_gate (
      .clk        (clk_core),
      .enable     (polarization_enable[polarization] || !core_reset_n),
      .test_enable(scan_en),
      .gated_clk  (polarization_clk[polarization])
    );
  end

  // READ CAPTURE
  for (genvar bank = 0; bank < 4; bank++) begin : g_capture
    for (genvar rail = 0; rail < NSQ_RAILS; rail++) begin : g_lane
      logic        lane_clk;
      logic [15:0] lane;

      nsq_clock_gate lane_gate (
        .clk        (polarization_clk[rail/2]),
        .enable     (sram_lanes[bank][rail] || !core_reset_n),
        .test_enable(scan_en),
        .gated_clk  (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        lane <= {read_data[bank][48+4*rail +: 4], read_data[bank][32+4*rail +: 4],
                 read_data[bank][16+4*rail +: 4], read_data[bank][4*rail +: 4]};
      end

      assign capture_word[bank][4*rail +: 4] = lane[3:0];
      assign capture_word[bank][16+4*rail +: 4] = lane[7:4];
      assign capture_word[bank][32+4*rail +: 4] = lane[11:8];
      assign capture_word[bank][48+4*rail +: 4] = lane[15:12];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      capture_valid <= 1'b0;
      capture_lanes <= '0;
    end else begin
      capture_valid <= sram_valid;
      capture_lanes <= sram_lanes;
    end
  end

  always_ff @(posedge clk_core) begin
    if (sram_valid) begin
      capture_force <= sram_force;
    end
  end

  // Each polarization keeps its own copy of the rotation, loaded only with its capture lanes,
  // so the rotation mux of a disabled polarization holds still.
  for (genvar polarization = 0; polarization < 2; polarization++) begin : g_rotation_select
    always_ff @(posedge polarization_clk[polarization]) begin
      if (sram_lanes[0][2*polarization] || sram_lanes[0][2*polarization+1]) begin
        capture_rotation[polarization] <= sram_rotation;
      end
    end
  end

  // ROTATION BACK TO BEAT ORDER
  // Word p of output beat b sits in bank (p + b) mod 4.
  for (genvar position = 0; position < 4; position++) begin : g_rotate
    logic [1:0][63:0] word;

    for (genvar polarization = 0; polarization < 2; polarization++) begin : g_select
      logic [63:0] rotated;

      always_comb begin
        rotated = capture_word[position];
        case (capture_rotation[polarization])
          2'd1: rotated = capture_word[(position+1)%4];
          2'd2: rotated = capture_word[(position+2)%4];
          2'd3: rotated = capture_word[(position+3)%4];
          default: rotated = capture_word[position];
        endcase
      end

      assign word[polarization] = rotated;
    end

    for (genvar rail = 0; rail < NSQ_RAILS; rail++) begin : g_lane
      logic        lane_clk;
      logic [15:0] lane;

      nsq_clock_gate lane_gate (
        .clk        (polarization_clk[rail/2]),
        .enable     (capture_lanes[position][rail] || !core_reset_n),
        .test_enable(scan_en),
        .gated_clk  (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        lane <= {word[rail/2][48+4*rail +: 4], word[rail/2][32+4*rail +: 4], word[rail/2][16+4*rail +: 4],
                 word[rail/2][4*rail +: 4]};
      end

      assign rotate_word[position][4*rail +: 4] = lane[3:0];
      assign rotate_word[position][16+4*rail +: 4] = lane[7:4];
      assign rotate_word[position][32+4*rail +: 4] = lane[11:8];
      assign rotate_word[position][48+4*rail +: 4] = lane[15:12];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      rotate_valid <= 1'b0;
      rotate_lanes <= '0;
    end else begin
      rotate_valid <= capture_valid;
      rotate_lanes <= capture_lanes;
    end
  end

  always_ff @(posedge clk_core) begin
    if (capture_valid) begin
      rotate_force <= capture_force;
    end
  end

  // OUTPUT REGISTERS
  // After reset and after an overrun every lane carries code 8.
  for (genvar position = 0; position < 4; position++) begin : g_out
    for (genvar rail = 0; rail < NSQ_RAILS; rail++) begin : g_lane
      logic        lane_clk;
      logic [15:0] lane;

      nsq_clock_gate lane_gate (
        .clk        (polarization_clk[rail/2]),
        .enable     (rotate_lanes[position][rail] || !core_reset_n),
        .test_enable(scan_en),
        .gated_clk  (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        if (!core_reset_n || rotate_force) begin
          lane <= {4{NSQ_CODE_MID}};
        end else begin
          lane <= {rotate_word[position][48+4*rail +: 4], rotate_word[position][32+4*rail +: 4],
                   rotate_word[position][16+4*rail +: 4], rotate_word[position][4*rail +: 4]};
        end
      end

      assign out_data[64*position+4*rail +: 4] = lane[3:0];
      assign out_data[64*position+16+4*rail +: 4] = lane[7:4];
      assign out_data[64*position+32+4*rail +: 4] = lane[11:8];
      assign out_data[64*position+48+4*rail +: 4] = lane[15:12];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= rotate_valid;
    end
  end

endmodule
