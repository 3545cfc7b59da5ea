module scan_shift_check #(
  parameter int CHAINS = 4
) (
  output logic              clk,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam int  STREAM_SPACING = 65536;  // pattern offset between chains, beyond any search window

  // TRACED CHAINS
  int traced_length [CHAINS];
  int traced_inversion [CHAINS];
  int longest;

  // PATTERNS AND OBSERVATIONS
  logic [22:0] generator [CHAINS];
  bit          pattern [CHAINS][];
  logic        observed [CHAINS][];
  int          cycles;

  function automatic logic [22:0] advance(logic [22:0] state);
    return {state[21:0], state[22] ^ state[17]};
  endfunction

  // A chain's length is the smallest delay at which its output repeats the
  // pattern, with the same inversion in every compared bit, over at least
  // twice the traced length.
  function automatic void measure(int chain, output int length, output int inversion);
    int compared;
    bit matched;
    length = -1;
    inversion = -1;
    compared = 2 * ((traced_length[chain] > 0) ? traced_length[chain] : longest);
    for (int delay = 1; delay + compared <= cycles; delay++) begin
      logic flip;
      flip = observed[chain][delay] ^ pattern[chain][0];
      if ($isunknown(flip)) continue;
      matched = 1'b1;
      for (int cycle = delay; cycle < cycles; cycle++) begin
        if ((observed[chain][cycle] ^ flip) !== pattern[chain][cycle - delay]) begin
          matched = 1'b0;
          break;
        end
      end
      if (matched) begin
        length = delay;
        inversion = int'(flip);
        return;
      end
    end
  endfunction

  function automatic void describe_pattern(int chain);
    int rising = 0;
    int falling = 0;
    int run = 1;
    int longest_run = 1;
    for (int cycle = 1; cycle < cycles; cycle++) begin
      if (pattern[chain][cycle] != pattern[chain][cycle - 1]) begin
        if (pattern[chain][cycle]) rising++;
        else falling++;
        run = 1;
      end else begin
        run++;
        if (run > longest_run) longest_run = run;
      end
    end
    $display("pattern of chain %0d: %0d bits, %0d rising and %0d falling edges, longest run %0d",
             chain, cycles, rising, falling, longest_run);
  endfunction

  int failures;

  initial begin
    int chains_given;
    clk = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    failures = 0;

    // EXPECTATIONS
    if (!$value$plusargs("chains=%d", chains_given) || chains_given != CHAINS) begin
      $fatal(1, "SCAN SHIFT FAIL: +chains must give %0d chains", CHAINS);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), traced_length[chain])) begin
        $fatal(1, "SCAN SHIFT FAIL: no +length%0d", chain);
      end
      if (traced_length[chain] > 0 &&
          !$value$plusargs($sformatf("inversion%0d=%%d", chain), traced_inversion[chain])) begin
        $fatal(1, "SCAN SHIFT FAIL: no +inversion%0d", chain);
      end
      if (traced_length[chain] > longest) longest = traced_length[chain];
    end
    if (longest == 0) $fatal(1, "SCAN SHIFT FAIL: no chain was traced");

    // Three lengths of the longest chain: one to fill it, two to compare.
    cycles = 3 * longest + 64;
    generator[0] = 23'h5A_F00D;
    for (int chain = 1; chain < CHAINS; chain++) begin
      generator[chain] = generator[chain - 1];
      repeat (STREAM_SPACING) generator[chain] = advance(generator[chain]);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles];
      observed[chain] = new[cycles];
      for (int cycle = 0; cycle < cycles; cycle++) begin
        pattern[chain][cycle] = generator[chain][22];
        generator[chain] = advance(generator[chain]);
      end
    end
    describe_pattern(0);

    // SHIFT
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(SHIFT_PERIOD_NS / 10);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
      #(SHIFT_PERIOD_NS * 4 / 10) clk = 1'b1;
      #(SHIFT_PERIOD_NS / 2) clk = 1'b0;
    end

    // VERDICT
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int inversion;
      string measured;
      measure(chain, length, inversion);
      measured = (length < 0) ? "length none inversion none"
                              : $sformatf("length %0d inversion %0d", length, inversion);
      if (traced_length[chain] == 0) begin
        $display("chain %0d %s FAIL, not traced", chain, measured);
        failures++;
      end else if (length != traced_length[chain] || inversion != traced_inversion[chain]) begin
        $display("chain %0d %s FAIL, traced length %0d inversion %0d", chain, measured,
                 traced_length[chain], traced_inversion[chain]);
        failures++;
      end else begin
        $display("chain %0d %s PASS", chain, measured);
      end
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule

module walker_scan_shift_tb;

  logic       clk;
  logic       scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  scan_shift_check #(.CHAINS(4)) check (
    .clk,
    .scan_en,
    .scan_in,
    .scan_out
  );

  walker dut (
    .clk,
    .rst_n          (1'b0),
    .req_valid      (1'b0),
    .req_kind       (3'd0),
    .req_addr       (10'd0),
    .req_word       (2'd0),
    .req_epoch      (1'b0),
    .req_tag        (16'd0),
    .req_data       (128'd0),
    .resp_valid     (),
    .resp_data      (),
    .resp_init_done (),
    .scan_en,
    .scan_in,
    .scan_out
  );

endmodule

module sukhona_fc_scan_shift_tb;

  logic        clk;
  logic        scan_en;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  scan_shift_check #(.CHAINS(12)) check (
    .clk,
    .scan_en,
    .scan_in,
    .scan_out
  );

  sukhona_fc dut (
    .clk,
    .rst_n    (1'b0),
    .rx_valid (1'b0),
    .rx_data  (128'd0),
    .rx_ready (),
    .tx_ready (1'b1),
    .tx_valid (),
    .tx_data  (),
    .scan_en,
    .scan_in,
    .scan_out
  );

endmodule
