// Two-entry register stage whose ready comes straight from a flip-flop.
module skid_buffer #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             head_valid;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             take;
  logic             load;
  logic             head_next;
  logic             skid_next;

  assign take = in_valid && !skid_valid;
  assign load = !head_valid || out_ready;
  assign head_next = load ? (skid_valid || take) : head_valid;
  assign skid_next = !load && (skid_valid || take);

  // CONTROL
  // in_ready and out_valid are copies of the skid and head flags that drive
  // nothing else, so a port sees a flip-flop with a light load.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      out_valid <= 1'b0;
      in_ready <= 1'b1;
    end else begin
      head_valid <= head_next;
      skid_valid <= skid_next;
      out_valid <= head_next;
      in_ready <= !skid_next;
    end
  end

  // DATA
  // The skid register follows the input while it is empty, so its enable
  // depends on no port and out_ready reaches only the output register.
  always_ff @(posedge clk) begin
    if (load) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
    if (!skid_valid) begin
      skid_data <= in_data;
    end
  end

endmodule
