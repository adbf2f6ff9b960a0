`timescale 1ns / 1ps

// Four-state reset check of cadc_top: every register starts at X
module reset_check_tb;

  localparam real CLK_PERIOD = 7.142;
  localparam real RING_PERIOD = 50.0;
  localparam real RING_FIRST_EDGE = 17.0;
  localparam real ASSERT_TIME = 1.0;
  localparam int LEAST_CYCLES = 4;
  localparam int CORE_CYCLES = 1200;

  // Two synchronizer stages, plus one edge for a first stage that resolves late
  localparam int SETTLE_EDGES = 3;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n;
  logic         ring_rst_n;
  logic         pix_valid;
  logic [223:0] pix_data;
  logic         ring_out_sync;
  logic         ring_out_data;
  logic [7:0]   scan_out;

  cadc_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .col_valid     (1'b0),
    .col_data      (272'd0),
    .row_sync      (1'b0),
    .row_first     (1'b0),
    .row_blank     (1'b0),
    .pix_valid     (pix_valid),
    .pix_data      (pix_data),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_sync  (1'b0),
    .ring_in_data  (1'b0),
    .ring_out_sync (ring_out_sync),
    .ring_out_data (ring_out_data),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // Clocks
  always #(CLK_PERIOD / 2) clk = !clk;

  initial begin
    #(RING_FIRST_EDGE);
    forever begin
      ring_clk = !ring_clk;
      #(RING_PERIOD / 2);
    end
  end

  // Resets
  // Both start unknown, as at power-up, and fall before the first edge of either
  // clock. Each is released between two edges after exactly its least length.
  real core_release_time;
  real ring_release_time;

  initial begin
    rst_n = 1'bx;
    ring_rst_n = 1'bx;
    core_release_time = ASSERT_TIME + LEAST_CYCLES * CLK_PERIOD;
    ring_release_time = ASSERT_TIME + LEAST_CYCLES * RING_PERIOD;
    #(ASSERT_TIME);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(core_release_time - ASSERT_TIME);
    rst_n = 1'b1;
    #(ring_release_time - core_release_time);
    ring_rst_n = 1'b1;
  end

  // Sampling
  // Outputs are read at the falling edge, which is the value that the next rising
  // edge takes in a zero-delay simulation.
  int failures = 0;
  int core_checked = 0;
  int ring_checked = 0;
  int core_edges_after_release = 0;
  int ring_edges_after_release = 0;

  task automatic report(input string name, input string rule, input string value);
    failures++;
    if (failures <= 20) begin
      $display("FAIL %0t ps %s %s (%s)", $time, name, rule, value);
    end
  endtask

  always @(negedge clk) begin
    if ($realtime > ASSERT_TIME) begin
      if (rst_n === 1'b1) begin
        core_edges_after_release++;
      end
      if (rst_n === 1'b0 || core_edges_after_release > SETTLE_EDGES) begin
        core_checked++;
        if ($isunknown(pix_valid)) report("pix_valid", "is X or Z", $sformatf("%b", pix_valid));
        else if (pix_valid !== 1'b0) report("pix_valid", "is high with no row", $sformatf("%b", pix_valid));
        if ($isunknown(pix_data)) report("pix_data", "has X or Z bits", $sformatf("%h", pix_data));
        else if (pix_data !== '0) report("pix_data", "is not zero after a core reset", $sformatf("%h", pix_data));
      end
    end
  end

  always @(negedge ring_clk) begin
    if ($realtime > ASSERT_TIME) begin
      if (ring_rst_n === 1'b1) begin
        ring_edges_after_release++;
      end
      if (ring_rst_n === 1'b0 || ring_edges_after_release > SETTLE_EDGES) begin
        ring_checked++;
        if ($isunknown(ring_out_sync)) report("ring_out_sync", "is X or Z", $sformatf("%b", ring_out_sync));
        else if (ring_out_sync !== 1'b0) report("ring_out_sync", "is high with an idle ring", $sformatf("%b", ring_out_sync));
        if ($isunknown(ring_out_data)) report("ring_out_data", "is X or Z", $sformatf("%b", ring_out_data));
        else if (ring_out_data !== 1'b0) report("ring_out_data", "is high with an idle ring", $sformatf("%b", ring_out_data));
        if ($isunknown(scan_out)) report("scan_out", "has X or Z bits", $sformatf("%b", scan_out));
      end
    end
  end

  // End of run
  int expected_core;
  int expected_ring;

  initial begin
    #(CORE_CYCLES * CLK_PERIOD);
    expected_core = CORE_CYCLES - SETTLE_EDGES - 1;
    expected_ring = int'(CORE_CYCLES * CLK_PERIOD / RING_PERIOD) - SETTLE_EDGES - 1;
    // A block held in reset would pass the rest, so the core must have finished
    // bank initialization and received the default set by now.
    if (dut.core_ready !== 1'b1) begin
      report("core_ready", "did not rise after bank initialization", $sformatf("%b", dut.core_ready));
    end
    $display("core edges checked %0d, ring edges checked %0d, failures %0d",
             core_checked, ring_checked, failures);
    if (failures == 0 && core_checked >= expected_core && ring_checked >= expected_ring) begin
      $display("RESET CHECK PASS");
    end else begin
      if (core_checked < expected_core || ring_checked < expected_ring) begin
        $display("FAIL fewer edges checked than the run holds (%0d and %0d expected)",
                 expected_core, expected_ring);
      end
      $display("RESET CHECK FAIL");
    end
    $finish;
  end

endmodule
