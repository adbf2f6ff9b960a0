// Row starts at the feeders with their slot phase, lead and blanking, bound into cadc_top
module slot_phase_monitor (
  input logic        clk,
  input logic        rst_n,
  input logic        row_start,
  input logic        row_accept,
  input logic        sample_taken,
  input logic        pix_valid,
  input logic [15:0] read_slot
);

  // Cycles are counted as in the testbench. A value sampled at a rising edge belongs to
  // the cycle before that edge's count.
  longint cycle = -1;
  longint row_count = 0;
  longint transfer_count = 0;

  bit     row_open = 1'b0;
  longint row_number;
  longint row_cycle;
  string  row_slot;
  bit     row_accepted;
  longint row_previous;
  longint row_samples = 0;
  bit     have_sample = 1'b0;
  longint last_sample;

  // One line per row start
  // A line goes out at the row's first taken sample, since only then are the lead and
  // the blanking known. A row that takes no sample is printed at the next row start,
  // core reset or end of the run, with both as none.
  function automatic void close_row(string lead, string blank);
    $display("SLOT_PHASE row=%0d cycle=%0d slot=%s accept=%0d previous=%0d lead=%s blank=%s", row_number,
             row_cycle, row_slot, row_accepted, row_previous, lead, blank);
    row_open = 1'b0;
  endfunction

  always @(posedge clk) begin
    longint seen;

    cycle++;
    seen = cycle - 1;

    if (!rst_n) begin
      if (row_open) close_row("none", "none");
      have_sample = 1'b0;
      row_samples = 0;
    end else begin
      if (sample_taken) begin
        if (row_open) begin
          close_row($sformatf("%0d", seen - (row_cycle - 1)),
                    have_sample ? $sformatf("%0d", seen - last_sample - 1) : "none");
        end
        have_sample = 1'b1;
        last_sample = seen;
        row_samples++;
      end

      // The feeders act on row_start one cycle after the row_sync pin, so the lead
      // counts from row_cycle - 1.
      if (row_start) begin
        if (row_open) close_row("none", "none");
        row_open = 1'b1;
        row_number = row_count;
        row_cycle = seen;
        row_accepted = row_accept;
        row_previous = row_samples;
        row_samples = 0;
        if (read_slot == 16'h0000) row_slot = "0";
        else if (read_slot == 16'hFFFF) row_slot = "1";
        else row_slot = $sformatf("split_%04h", read_slot);
        row_count++;
      end
    end
  end

  // Transfers are counted where the testbench checks them, half a cycle after the output
  // edge. A core reset asserted 1 ns after a falling edge clears pix_valid before the
  // next rising one, and that transfer still counts.
  always @(negedge clk) begin
    if (pix_valid) transfer_count++;
  end

  final begin
    if (row_open) close_row("none", "none");
    $display("SLOT_PHASE end rows=%0d transfers=%0d", row_count, transfer_count);
  end

endmodule

// Tile 0's take gate stands for all four, which open and close together.
bind cadc_top slot_phase_monitor u_slot_phase_monitor (
  .clk          (core_clk),
  .rst_n        (core_rst_n),
  .row_start    (row_start),
  .row_accept   (row_accept),
  .sample_taken (tile_col_valid[0]),
  .pix_valid    (pix_valid),
  .read_slot    ({g_bank[15].u_feeder.read_slot, g_bank[14].u_feeder.read_slot,
                  g_bank[13].u_feeder.read_slot, g_bank[12].u_feeder.read_slot,
                  g_bank[11].u_feeder.read_slot, g_bank[10].u_feeder.read_slot,
                  g_bank[9].u_feeder.read_slot, g_bank[8].u_feeder.read_slot,
                  g_bank[7].u_feeder.read_slot, g_bank[6].u_feeder.read_slot,
                  g_bank[5].u_feeder.read_slot, g_bank[4].u_feeder.read_slot,
                  g_bank[3].u_feeder.read_slot, g_bank[2].u_feeder.read_slot,
                  g_bank[1].u_feeder.read_slot, g_bank[0].u_feeder.read_slot})
);
