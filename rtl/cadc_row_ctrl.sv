// Row control of the core: row port registers, row count, take rule and core flags.
// The row_* pins are registered beside the west edge and drive the row bus of u_tile0
// together with the set from the ring. Each tile's col_valid is gated by a take register
// that opens 14 cycles after an accepted row_sync and closes after 512 taken samples,
// and at two lanes also for the one cycle after each taken sample. Dropped samples and
// short rows raise sticky flags, which the ring reads and clears.
module cadc_row_ctrl #(
  parameter int LANES = cadc_size_pkg::LANES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        row_sync,
  input  logic        row_first,
  input  logic        row_blank,
  input  logic        col_valid,
  input  logic        core_init,
  input  logic        cfg_valid,
  input  logic [28:0] cfg_set,
  input  logic [3:0]  clr_pulse,
  output logic        row_out_sync,
  output logic        row_out_blank,
  output logic        row_out_cal_step,
  output logic        row_out_cal_en,
  output logic [15:0] row_out_black,
  output logic [11:0] row_out_dgain,
  output logic        row_start,
  output logic        row_accept,
  output logic [3:0]  take,
  output logic        core_ready,
  output logic [3:0]  core_flags
);

  localparam logic [3:0] LEAD_OPEN = 4'd13;
  localparam logic [5:0] ROW_BEFORE_STEP = 6'd62;

  // Port registers
  logic row_sync_q;
  logic row_first_q;
  logic row_blank_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_sync_q <= 1'b0;
      row_first_q <= 1'b0;
      row_blank_q <= 1'b0;
    end else begin
      row_sync_q <= row_sync;
      row_first_q <= row_first;
      row_blank_q <= row_blank;
    end
  end

  // Row count and cal_step
  logic [5:0] row_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_index <= 6'd0;
    end else if (row_sync_q) begin
      row_index <= row_first_q ? 6'd0 : row_index + 6'd1;
    end
  end

  // Row bus to the first tile
  assign row_out_sync = row_sync_q;
  assign row_out_blank = row_blank_q;
  assign row_out_cal_step = !row_first_q && row_index == ROW_BEFORE_STEP;
  assign row_out_cal_en = cfg_set[28];
  assign row_out_dgain = cfg_set[27:16];
  assign row_out_black = cfg_set[15:0];

  // Row acceptance
  logic accepted;
  logic ready;

  assign ready = core_init & cfg_valid;
  assign row_start = row_sync_q;
  assign row_accept = ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted <= 1'b0;
    end else if (row_sync_q) begin
      accepted <= ready;
    end
  end

  // The ring synchronizes this level, so it must leave a single flip-flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= ready;
    end
  end

  // Lead from row_sync, counted as cycles since the pin cycle
  logic [3:0] lead;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead <= 4'd0;
    end else if (row_sync_q) begin
      lead <= 4'd2;
    end else if (lead != LEAD_OPEN) begin
      lead <= lead + 4'd1;
    end
  end

  // Take window and count
  // The row_sync pin itself closes the window for cycle R+1, which the port register
  // would reach one cycle too late. col_valid comes late from the south edge, so it
  // only selects between results formed from registers, and the keep holds it out of
  // the carry chain.
  logic       window;
  logic       window_next;
  logic [9:0] taken;
  (* keep *) logic [9:0] taken_plus;
  logic [9:0] taken_next;
  logic       taken_step;
  logic [3:0] take_q;
  logic [3:0] take_next;

  assign window_next = !row_sync && !row_sync_q && accepted && lead == LEAD_OPEN;
  assign taken_step = col_valid & take_q[0];
  assign taken_plus = taken + 10'd1;
  assign taken_next = row_sync_q ? 10'd0 : (taken_step ? taken_plus : taken);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= 1'b0;
      taken <= 10'd0;
    end else begin
      window <= window_next;
      taken <= taken_next;
    end
  end

  // One take register for each tile, each driving its own wire of up to 3.6 mm to the
  // gate at its tile's col_valid pin. Each one closes on its own last sample, so that
  // synthesis keeps them apart. At two lanes a lane needs two cycles for the samples of
  // a bus cycle, so every taken sample closes the register for the next cycle, which
  // covers the last sample too.
  if (LANES == 2) begin : g_take_spaced
    for (genvar t = 0; t < 4; t++) begin : g_take
      assign take_next[t] = window_next & ~taken[9] & ~(col_valid & take_q[t]);
    end
  end else begin : g_take_every
    logic taken_last;

    assign taken_last = taken[8:0] == 9'h1FF;

    for (genvar t = 0; t < 4; t++) begin : g_take
      assign take_next[t] = window_next & ~taken[9] & ~(taken_last & col_valid & take_q[t]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_q <= 4'd0;
    end else begin
      take_q <= take_next;
    end
  end

  assign take = take_q;

  // Sticky flags
  // A flag event wins over a clear in the same cycle. At two lanes, a valid cycle that
  // finds its take register closed inside the window of a row that is not full follows
  // a taken one.
  logic early_sample;
  logic short_row;
  logic long_row;
  logic back_to_back;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_sample <= 1'b0;
      short_row <= 1'b0;
      long_row <= 1'b0;
      back_to_back <= 1'b0;
    end else begin
      early_sample <= (early_sample & ~clr_pulse[0]) | (col_valid & ~window);
      short_row <= (short_row & ~clr_pulse[1]) | (row_sync_q & accepted & ~taken[9]);
      long_row <= (long_row & ~clr_pulse[2]) | (col_valid & window & taken[9]);
      back_to_back <= (back_to_back & ~clr_pulse[3])
                    | (LANES == 2 && col_valid && window && !taken[9] && !take_q[0]);
    end
  end

  assign core_flags = {back_to_back, long_row, short_row, early_sample};

endmodule
