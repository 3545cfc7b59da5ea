// Flip-flop FIFO with registered empty and full flags.
module sync_fifo #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             full
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam logic [POINTER_W-1:0] LAST = POINTER_W'(DEPTH - 1);

  logic [WIDTH-1:0]     storage [DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   count;
  logic                 more_than_one;
  logic                 one_short;

  assign head_data = storage[read_pointer];
  assign more_than_one = count > COUNT_W'(1);
  assign one_short = count == COUNT_W'(DEPTH - 1);

  // POINTERS, COUNT AND FLAGS
  // The flags are registered beside the count, so readers of head_valid and
  // full see a flip-flop and not a compare.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      head_valid <= 1'b0;
      full <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
      head_valid <= push || more_than_one || (head_valid && !pop);
      full <= (full && !(pop && !push)) || (one_short && push && !pop);
    end
  end

  // STORAGE
  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_pointer] <= push_data;
    end
  end

  // CHECKS
  // The checks wait for the first reset, because from an unknown start the
  // reset register can read inactive before any reset has acted.
  logic checks_armed;

  initial checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(push && full));
      assert (!(pop && !head_valid));
      assert (head_valid == (count != '0));
      assert (full == (count == COUNT_W'(DEPTH)));
    end
  end

endmodule
