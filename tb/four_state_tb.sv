module four_state_tb;

  localparam real PERIOD_NS = 1.0;
  localparam int  RESET_CYCLES = 8;   // the specified minimum
  localparam int  RESET_DEPTH = 4;    // registers from rst_n to the deepest reset
  localparam int  SWEEP_MIN = 256;
  localparam int  SWEEP_MAX = 270;
  localparam int  CYCLES_AFTER_RISE = 64;
  localparam int  WATCHDOG = 1000;
  localparam int  REPORTS = 4;

  // PORTS
  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;
  logic         rx_valid;
  logic [127:0] rx_data;
  logic         rx_ready;
  logic         tx_ready;
  logic         tx_valid;
  logic [63:0]  tx_data;

  sukhona_fc dut (
    .scan_en,
    .scan_in,
    .rst_n,
    .rx_valid,
    .rx_data,
    .rx_ready,
    .clk,
    .tx_ready,
    .tx_valid,
    .tx_data,
    .scan_out
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2) clk = ~clk;
  end

  // OBSERVATIONS
  int          edge_count = 0;
  int          release_edge = 0;
  int          rise_edge = 0;
  int          control_faults = 0;
  int          scan_out_faults = 0;
  logic [11:0] unknown_scan_out = '0;

  always @(posedge clk) edge_count++;

  // Outputs are read at the falling edge. The control outputs rx_ready and
  // tx_valid are judged from the first edge that samples rst_n low. tx_data
  // counts only while tx_valid is high, and scan_out is scan data with no
  // defined value until the chains are shifted, so both are left out.
  // scan_out is still reported.
  always @(negedge clk) begin
    if (edge_count >= 1) begin
      if ($isunknown({rx_ready, tx_valid}) || tx_valid || rise_edge != 0 && !rx_ready) begin
        if (control_faults < REPORTS) begin
          $display("after edge %0d: rx_ready %b tx_valid %b", edge_count, rx_ready, tx_valid);
        end
        control_faults++;
      end
      if (rise_edge == 0 && rx_ready === 1'b1) begin
        rise_edge = edge_count;
      end
    end
    if (edge_count >= 1 + RESET_DEPTH && $isunknown(scan_out)) begin
      if (scan_out_faults < REPORTS) begin
        $display("after edge %0d: scan_out %b", edge_count, scan_out);
      end
      for (int chain = 0; chain < 12; chain++) begin
        if ($isunknown(scan_out[chain])) unknown_scan_out[chain] = 1'b1;
      end
      scan_out_faults++;
    end
  end

  // STIMULUS
  initial begin
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rx_valid = 1'b0;
    rx_data = '0;
    tx_ready = 1'b1;

    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    release_edge = RESET_CYCLES + 1;
    while (rise_edge == 0 && edge_count < WATCHDOG) @(negedge clk);
    repeat (CYCLES_AFTER_RISE) @(negedge clk);

    // VERDICT
    $display("rst_n low at edges 1 to %0d, run to edge %0d", RESET_CYCLES, edge_count);
    if (rise_edge == 0) begin
      $display("rx_ready did not rise within %0d cycles", WATCHDOG);
      control_faults++;
    end else begin
      $display("rx_ready rose %0d cycles after reset", rise_edge - release_edge);
      if (rise_edge - release_edge < SWEEP_MIN || rise_edge - release_edge > SWEEP_MAX) begin
        $display("rx_ready rose outside %0d to %0d cycles", SWEEP_MIN, SWEEP_MAX);
        control_faults++;
      end
    end
    $display("judged: rx_ready and tx_valid, unknown or wrong in %0d cycles after edge 1", control_faults);
    $display("not judged: tx_data, which tx_valid qualifies, and scan_out, scan data");
    $display("scan_out unknown in %0d cycles after edge %0d, chains %b", scan_out_faults, 1 + RESET_DEPTH,
             unknown_scan_out);
    if (control_faults == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $error("FOUR-STATE FAIL");
    end
    $finish;
  end

endmodule
