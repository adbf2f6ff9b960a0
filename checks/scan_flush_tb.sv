`timescale 1ns / 1ps

// Scan flush of the stitched netlist of cadc_tile, or of cadc_top with CADC_TOP
module scan_flush_tb;

`ifdef CADC_TOP
  localparam int CHAINS = 8;
`else
  localparam int CHAINS = 5;
`endif

  localparam real SHIFT_PERIOD = 50.0;
  localparam real CLK_PERIOD = 7.142;
  localparam int PATTERN_BITS = 128;
  localparam int MAX_CYCLES = 8192;

  logic              shift_clk = 1'b0;
  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef CADC_TOP
  // The core clock runs on, so that a clock mux left on clk shows up as a broken chain.
  always #(CLK_PERIOD / 2) clk = !clk;

  cadc_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .col_valid     (1'b0),
    .col_data      (272'd0),
    .row_sync      (1'b0),
    .row_first     (1'b0),
    .row_blank     (1'b0),
    .pix_valid     (),
    .pix_data      (),
    .ring_clk      (shift_clk),
    .ring_rst_n    (1'b1),
    .ring_in_sync  (1'b0),
    .ring_in_data  (1'b0),
    .ring_out_sync (),
    .ring_out_data (),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  // In shift the top drives the tile's clk pin from ring_clk through its clock mux.
  cadc_tile dut (
    .clk              (shift_clk),
    .rst_n            (1'b1),
    .ring_clk         (shift_clk),
    .ring_rst_n       (1'b1),
    .scan_mode        (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .col_valid        (1'b0),
    .col_data         (68'd0),
    .row_in_sync      (1'b0),
    .row_in_blank     (1'b0),
    .row_in_cal_step  (1'b0),
    .row_in_cal_en    (1'b0),
    .row_in_black     (16'd0),
    .row_in_dgain     (12'd0),
    .row_out_sync     (),
    .row_out_blank    (),
    .row_out_cal_step (),
    .row_out_cal_en   (),
    .row_out_black    (),
    .row_out_dgain    (),
    .ring_in_sync     (1'b0),
    .ring_in_data     (1'b0),
    .ring_out_sync    (),
    .ring_out_data    (),
    .coef_valid       (4'd0),
    .coef_word        (128'd0),
    .coef_credit      (),
    .coef_busy        (),
    .wb_valid         (),
    .wb_word          (),
    .pix_valid        (),
    .pix_data         ()
  );
`endif

  // Pattern of a chain: a walking one in zeros, a walking zero in ones, 0101 and a
  // pseudo-random tail seeded by the chain index, then zeros.
  logic [PATTERN_BITS-1:0] pattern [CHAINS];

  initial begin
    logic [15:0] lfsr;
    for (int c = 0; c < CHAINS; c++) begin
      lfsr = 16'hACE1 ^ 16'(c * 7477);
      for (int t = 0; t < PATTERN_BITS; t++) begin
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        if (t < 32) pattern[c][t] = t == 16;
        else if (t < 64) pattern[c][t] = t != 48;
        else if (t < 96) pattern[c][t] = t[0];
        else pattern[c][t] = lfsr[0];
      end
    end
  end

  function automatic logic pattern_bit(input int chain, input int cycle);
    if (cycle < 0 || cycle >= PATTERN_BITS) return 1'b0;
    return pattern[chain][cycle];
  endfunction

  // Expected lengths, one line "INDEX LENGTH" per chain
  int expected_length [CHAINS];
  int cycles;

  initial begin
    string path;
    int file;
    int index;
    int length;
    int longest;
    for (int c = 0; c < CHAINS; c++) expected_length[c] = -1;
    if (!$value$plusargs("lengths=%s", path)) begin
      $display("FAIL no +lengths= file given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      $finish;
    end
    while ($fscanf(file, "%d %d\n", index, length) == 2) begin
      if (index >= 0 && index < CHAINS) expected_length[index] = length;
    end
    $fclose(file);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (expected_length[c] < 1) begin
        $display("FAIL chain %0d has no length in %s", c, path);
        $finish;
      end
      if (expected_length[c] > longest) longest = expected_length[c];
    end
    cycles = longest + PATTERN_BITS + 64;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL chain of %0d flops is longer than the bench allows", longest);
      $finish;
    end
  end

  // Shift
  // scan_in changes and scan_out is read at the falling edge, so bit t of the pattern
  // is captured by the first flop at rising edge t + 1 and reaches scan_out at the
  // falling edge t + L for a chain of L flops.
  logic [CHAINS-1:0] observed [MAX_CYCLES];

  initial begin
    #1;
    for (int t = 0; t < cycles; t++) begin
      #(SHIFT_PERIOD / 2);
      shift_clk = 1'b0;
      observed[t] = scan_out;
      for (int c = 0; c < CHAINS; c++) scan_in[c] = pattern_bit(c, t);
      #(SHIFT_PERIOD / 2);
      shift_clk = 1'b1;
    end
    judge();
    $finish;
  end

  // Judge
  // Every chain must show its own pattern delayed by exactly its length. For a
  // diagnosis we also look for the delay at which the pattern does appear.
  function automatic bit shows_pattern(input int chain, input int delay);
    for (int t = delay; t < cycles; t++) begin
      if (observed[t][chain] !== pattern_bit(chain, t - delay)) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic judge();
    int failures = 0;
    int found;
    for (int c = 0; c < CHAINS; c++) begin
      found = -1;
      for (int delay = 0; delay + PATTERN_BITS <= cycles && found < 0; delay++) begin
        if (shows_pattern(c, delay)) found = delay;
      end
      if (found == expected_length[c] && shows_pattern(c, expected_length[c])) begin
        $display("PASS chain %0d: %0d flops, pattern out after %0d cycles", c, expected_length[c], found);
      end else begin
        failures++;
        if (found < 0) begin
          $display("FAIL chain %0d: %0d flops, pattern never seen on scan_out[%0d]", c,
                   expected_length[c], c);
        end else begin
          $display("FAIL chain %0d: %0d flops, pattern out after %0d cycles", c,
                   expected_length[c], found);
        end
      end
    end
    $display("%0d shift cycles, %0d of %0d chains failed", cycles, failures, CHAINS);
    if (failures == 0) $display("SCAN FLUSH PASS");
    else $display("SCAN FLUSH FAIL");
  endtask

endmodule
