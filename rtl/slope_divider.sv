// ----------------------------------------------------------------------------
// slope_divider.sv : pipelined 24-bit slope quotient, saturating
// ----------------------------------------------------------------------------
module slope_divider #(
  parameter int SIDE_WIDTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  abort_clear,

  input  logic                  in_valid,
  input  logic [23:0]           in_dividend,
  input  logic [23:0]           in_divisor,
  input  logic [SIDE_WIDTH-1:0] in_side,
  output logic                  in_ready,

  output logic                  out_valid,
  output logic [23:0]           out_quotient,
  output logic [SIDE_WIDTH-1:0] out_side,
  input  logic                  out_ready,

  output logic                  occupied,
  output logic                  active
);

  // --------------------------------------------------------------------------
  // Organisation
  // --------------------------------------------------------------------------
  // The quotient is floor(dividend * 4096 / divisor) limited to 2^24 - 1.
  // Four stages each resolve 6 quotient bits, one bit a cycle, and all four
  // move together on the sixth cycle, so a new division starts every sixth
  // cycle. One restoring step is the deepest logic of the unit.
  localparam int STAGES = 4;
  localparam int CYCLES = 6;

  logic [STAGES-1:0]                 valid_q;
  logic [STAGES-1:0]                 saturate_q;
  logic [STAGES-1:0][23:0]           remainder_q;
  logic [STAGES-1:0][23:0]           quotient_q;
  logic [STAGES-1:0][23:0]           divisor_q;
  logic [STAGES-1:0][SIDE_WIDTH-1:0] side_q;
  logic [STAGES-1:0][23:0]           remainder_step;
  logic [STAGES-1:0][23:0]           quotient_step;
  logic [2:0]                        phase_q;
  logic                              last_phase;
  logic                              shift;

  // --------------------------------------------------------------------------
  // Restoring step
  // --------------------------------------------------------------------------
  function automatic logic [47:0] one_step(input logic [23:0] remainder,
                                           input logic [23:0] quotient,
                                           input logic [23:0] divisor);
    logic [24:0] trial;
    // Bit 24 of a kept difference is always 0, since it is below the divisor.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [25:0] difference;
    /* verilator lint_on UNUSEDSIGNAL */
    trial      = {remainder, quotient[23]};
    difference = {1'b0, trial} - {2'b00, divisor};
    if (!difference[25]) begin
      return {difference[23:0], quotient[22:0], 1'b1};
    end
    return {trial[23:0], quotient[22:0], 1'b0};
  endfunction

  always_comb begin
    for (int s = 0; s < STAGES; s++) begin
      {remainder_step[s], quotient_step[s]} = one_step(remainder_q[s], quotient_q[s], divisor_q[s]);
    end
  end

  // --------------------------------------------------------------------------
  // Phase and movement
  // --------------------------------------------------------------------------
  assign last_phase = (phase_q == 3'(CYCLES - 1));
  assign shift      = last_phase & (~out_valid | out_ready);
  assign in_ready   = shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= 3'(CYCLES - 1);
    end else if (abort_clear) begin
      phase_q <= 3'(CYCLES - 1);
    end else if (!last_phase) begin
      phase_q <= phase_q + 3'd1;
    end else if (shift && (in_valid || (|valid_q[STAGES-2:0]))) begin
      phase_q <= 3'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Stages
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else if (abort_clear) begin
      valid_q <= '0;
    end else if (shift) begin
      valid_q <= {valid_q[STAGES-2:0], in_valid};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturate_q  <= '0;
      remainder_q <= '0;
      quotient_q  <= '0;
      divisor_q   <= '0;
      side_q      <= '0;
    end else if (!last_phase) begin
      remainder_q <= remainder_step;
      quotient_q  <= quotient_step;
    end else if (shift) begin
      // The top 12 dividend bits form the first partial remainder. When they
      // are not below the divisor the quotient needs more than 24 bits.
      saturate_q[0]  <= ({12'd0, in_dividend[23:12]} >= in_divisor);
      remainder_q[0] <= {12'd0, in_dividend[23:12]};
      quotient_q[0]  <= {in_dividend[11:0], 12'd0};
      divisor_q[0]   <= in_divisor;
      side_q[0]      <= in_side;
      for (int s = 1; s < STAGES; s++) begin
        saturate_q[s]  <= saturate_q[s-1];
        remainder_q[s] <= remainder_step[s-1];
        quotient_q[s]  <= quotient_step[s-1];
        divisor_q[s]   <= divisor_q[s-1];
        side_q[s]      <= side_q[s-1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid    <= 1'b0;
      out_quotient <= '0;
      out_side     <= '0;
    end else if (abort_clear) begin
      out_valid <= 1'b0;
    end else if (shift) begin
      out_valid <= valid_q[STAGES-1];
      if (valid_q[STAGES-1]) begin
        out_quotient <= saturate_q[STAGES-1] ? 24'hFFFFFF : quotient_step[STAGES-1];
        out_side     <= side_q[STAGES-1];
      end
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  assign occupied = (|valid_q) | out_valid;
  assign active   = ((|valid_q) & (~last_phase | shift)) | (in_valid & shift) | (out_valid & out_ready);

endmodule
