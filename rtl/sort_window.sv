// ----------------------------------------------------------------------------
// sort_window.sv : insertion window that orders crossings by key
// ----------------------------------------------------------------------------

module sort_window #(
  parameter int WINDOW_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort_clear,

  input  logic        insert,
  input  logic        insert_real,
  input  logic [13:0] insert_key,
  input  logic [63:0] insert_record,

  output logic        emit_valid,
  output logic [13:0] emit_key,
  output logic [63:0] emit_record
);

  // ==========================================================================
  // Entries
  // ==========================================================================
  // Held records are packed toward the top entry, smallest key lowest. Every
  // insertion moves the entries at or below its place down by one, so entry 0
  // leaves whenever it is valid. A drain step inserts an invalid sentinel with
  // key 16383, which moves every entry down.
  logic                    valid_q  [WINDOW_DEPTH];
  logic [13:0]             key_q    [WINDOW_DEPTH];
  logic [63:0]             record_q [WINDOW_DEPTH];

  // at_or_below[i]: entry i is empty or not above the arriving key
  logic [WINDOW_DEPTH-1:0] at_or_below;

  for (genvar i = 0; i < WINDOW_DEPTH; i++) begin : g_compare
    assign at_or_below[i] = !valid_q[i] || (key_q[i] <= insert_key);
  end

  // ==========================================================================
  // Insert and shift
  // ==========================================================================
  for (genvar i = 0; i < WINDOW_DEPTH; i++) begin : g_entry
    logic        next_valid;
    logic [13:0] next_key;
    logic [63:0] next_record;

    if (i == WINDOW_DEPTH - 1) begin : g_top
      assign next_valid  = insert_real;
      assign next_key    = insert_key;
      assign next_record = insert_record;
    end else begin : g_inner
      assign next_valid  = at_or_below[i+1] ? valid_q[i+1]  : insert_real;
      assign next_key    = at_or_below[i+1] ? key_q[i+1]    : insert_key;
      assign next_record = at_or_below[i+1] ? record_q[i+1] : insert_record;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q[i]  <= 1'b0;
        key_q[i]    <= '0;
        record_q[i] <= '0;
      end else if (abort_clear) begin
        valid_q[i]  <= 1'b0;
      end else if (insert && at_or_below[i]) begin
        valid_q[i]  <= next_valid;
        key_q[i]    <= next_key;
        record_q[i] <= next_record;
      end
    end
  end

  // ==========================================================================
  // Emission
  // ==========================================================================
  // On a tie the held record leaves first, so equal keys keep arrival order.
  assign emit_valid  = insert && (at_or_below[0] ? valid_q[0] : insert_real);
  assign emit_key    = at_or_below[0] ? key_q[0]    : insert_key;
  assign emit_record = at_or_below[0] ? record_q[0] : insert_record;

endmodule
