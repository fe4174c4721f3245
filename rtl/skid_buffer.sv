// ----------------------------------------------------------------------------
// skid_buffer.sv : two-entry stream buffer with registered ready
// ----------------------------------------------------------------------------
module skid_buffer #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             abort_clear,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             head_valid_q;
  logic             spare_valid_q;
  logic [WIDTH-1:0] head_data_q;
  logic [WIDTH-1:0] spare_data_q;
  logic             push;
  logic             pop;

  assign in_ready  = ~spare_valid_q;
  assign out_valid = head_valid_q;
  assign out_data  = head_data_q;
  assign push      = in_valid & ~spare_valid_q;
  assign pop       = head_valid_q & out_ready;

  // --------------------------------------------------------------------------
  // Occupancy
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid_q  <= 1'b0;
      spare_valid_q <= 1'b0;
    end else if (abort_clear) begin
      head_valid_q  <= 1'b0;
      spare_valid_q <= 1'b0;
    end else begin
      if (pop) begin
        head_valid_q  <= spare_valid_q | push;
        spare_valid_q <= spare_valid_q & push;
      end else if (push) begin
        head_valid_q  <= 1'b1;
        spare_valid_q <= head_valid_q;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Data
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_data_q  <= '0;
      spare_data_q <= '0;
    end else begin
      if (pop) begin
        head_data_q <= spare_valid_q ? spare_data_q : in_data;
      end else if (push && !head_valid_q) begin
        head_data_q <= in_data;
      end
      if (push && ((head_valid_q && !pop) || (spare_valid_q && pop))) begin
        spare_data_q <= in_data;
      end
    end
  end

endmodule
