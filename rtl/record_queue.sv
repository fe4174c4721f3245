// ----------------------------------------------------------------------------
// record_queue.sv : short shift queue for prefetched edge records
// ----------------------------------------------------------------------------

module record_queue #(
  parameter int DEPTH = 3,
  parameter int WIDTH = 64
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     clear,

  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,

  output logic                     head_valid,
  output logic [WIDTH-1:0]         head_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int CW = $clog2(DEPTH + 1);

  logic [WIDTH-1:0] entry_q [DEPTH];
  logic [CW-1:0]    count_q;
  logic [CW-1:0]    fill_slot;

  // ==========================================================================
  // Storage
  // ==========================================================================
  // The head always sits in entry 0, so its reader sees a register directly.
  assign fill_slot = pop ? count_q - CW'(1) : count_q;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_q[i] <= '0;
      end else if (push && fill_slot == CW'(i)) begin
        entry_q[i] <= push_data;
      end else if (pop) begin
        if (i < DEPTH - 1) begin
          entry_q[i] <= entry_q[(i < DEPTH - 1) ? i + 1 : i];
        end
      end
    end
  end

  // ==========================================================================
  // Occupancy
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
    end else if (clear) begin
      count_q <= '0;
    end else if (push && !pop) begin
      count_q <= count_q + CW'(1);
    end else if (pop && !push) begin
      count_q <= count_q - CW'(1);
    end
  end

  assign head_valid = count_q != '0;
  assign head_data  = entry_q[0];
  assign count      = count_q;

endmodule
