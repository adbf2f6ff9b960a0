// Calibration tile with four bank slots and their coefficient queues.
// A lane serves one slot, or two in the two-lane form, and runs its
// arithmetic on its own gated clock. The row bus and the configuration ring
// each pass through one register on their way east.
module cadc_tile #(
  parameter int LANES = cadc_size_pkg::LANES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [4:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4:0]   scan_out,
  input  logic         col_valid,
  input  logic [67:0]  col_data,
  input  logic         row_in_sync,
  input  logic         row_in_blank,
  input  logic         row_in_cal_step,
  input  logic         row_in_cal_en,
  input  logic [15:0]  row_in_black,
  input  logic [11:0]  row_in_dgain,
  output logic         row_out_sync,
  output logic         row_out_blank,
  output logic         row_out_cal_step,
  output logic         row_out_cal_en,
  output logic [15:0]  row_out_black,
  output logic [11:0]  row_out_dgain,
  input  logic         ring_in_sync,
  input  logic         ring_in_data,
  output logic         ring_out_sync,
  output logic         ring_out_data,
  input  logic [3:0]   coef_valid,
  input  logic [127:0] coef_word,
  output logic [3:0]   coef_credit,
  output logic [3:0]   coef_busy,
  output logic [3:0]   wb_valid,
  output logic [127:0] wb_word,
  output logic         pix_valid,
  output logic [55:0]  pix_data
);

  localparam int SLOTS = 4 / LANES;

  if (LANES != 2 && LANES != 4) begin : g_lanes_check
    $error("cadc_tile: LANES must be 2 or 4 to share the sixteen samples of a bus cycle evenly");
  end

  // Resets
  logic core_rst_n;
  logic ring_rst_sync_n;

  cadc_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (core_rst_n)
  );

  cadc_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (ring_rst_sync_n)
  );

  // Ring stage
  always_ff @(posedge ring_clk or negedge ring_rst_sync_n) begin
    if (!ring_rst_sync_n) begin
      ring_out_sync <= 1'b0;
      ring_out_data <= 1'b0;
    end else begin
      ring_out_sync <= ring_in_sync;
      ring_out_data <= ring_in_data;
    end
  end

  // Row bus hop
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      row_out_sync <= 1'b0;
      row_out_blank <= 1'b0;
      row_out_cal_step <= 1'b0;
      row_out_cal_en <= 1'b0;
      row_out_black <= '0;
      row_out_dgain <= '0;
    end else begin
      row_out_sync <= row_in_sync;
      row_out_blank <= row_in_blank;
      row_out_cal_step <= row_in_cal_step;
      row_out_cal_en <= row_in_cal_en;
      row_out_black <= row_in_black;
      row_out_dgain <= row_in_dgain;
    end
  end

  // Pending and active set
  // A row_sync loads the pending set, and the row's first sample moves it to
  // the active set. The lanes read the active set directly. It cannot change
  // under a sample of the previous row, because the take rule leaves at least
  // 14 cycles between the last sample of a row and the first of the next, and
  // a sample is out of S6 after 8. Black level is kept negated for S3.
  logic        row_start;
  logic        pending_cal_step;
  logic        pending_cal_en;
  logic [15:0] pending_black;
  logic [11:0] pending_dgain;
  logic        active_cal_step;
  logic        active_cal_en;
  logic [16:0] active_black_negated;
  logic [11:0] active_dgain;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      row_start <= 1'b0;
      pending_cal_step <= 1'b0;
      pending_cal_en <= 1'b0;
      pending_black <= '0;
      pending_dgain <= '0;
      active_cal_step <= 1'b0;
      active_cal_en <= 1'b0;
      active_black_negated <= '0;
      active_dgain <= '0;
    end else begin
      if (row_out_sync) begin
        row_start <= 1'b1;
        pending_cal_step <= row_out_cal_step;
        pending_cal_en <= row_out_cal_en;
        pending_black <= row_out_black;
        pending_dgain <= row_out_dgain;
      end else if (col_valid) begin
        row_start <= 1'b0;
      end
      if (col_valid && row_start) begin
        active_cal_step <= pending_cal_step;
        active_cal_en <= pending_cal_en;
        active_black_negated <= -{pending_black[15], pending_black};
        active_dgain <= pending_dgain;
      end
    end
  end

  // Coefficient queues
  logic [31:0] head_word [4];
  logic [3:0]  head_valid;
  logic [3:0]  pop;
  logic [3:0]  input_hold_next;
  logic [3:0]  lane_hold_next;

  for (genvar k = 0; k < 4; k++) begin : g_slot
    cadc_coef_queue u_queue (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .flush      (row_out_sync),
      .push       (coef_valid[k]),
      .push_word  (coef_word[32*k +: 32]),
      .pop        (pop[k]),
      .hold_next  (input_hold_next[k] || lane_hold_next[k]),
      .head_word  (head_word[k]),
      .head_valid (head_valid[k]),
      .credit     (coef_credit[k]),
      .busy       (coef_busy[k])
    );
  end

  // Lanes
  logic [LANES-1:0] lane_pix_valid;

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic [32*SLOTS-1:0] lane_head_word;
    logic                issue_valid;
    logic                issue_signal;
    logic                issue_slot;
    logic [16:0]         issue_sample;
    logic [17:0]         issue_gain;
    logic [32*SLOTS-1:0] held_word;
    logic                lane_active;
    logic                gate_enable;
    logic                lane_clk;

    for (genvar s = 0; s < SLOTS; s++) begin : g_head
      assign lane_head_word[32*s +: 32] = head_word[SLOTS*j + s];
    end

    cadc_lane_input #(
      .SLOTS (SLOTS)
    ) u_input (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .restart      (row_out_sync),
      .take         (col_valid),
      .sample       (col_data[17*SLOTS*j +: 17*SLOTS]),
      .head_word    (lane_head_word),
      .head_valid   (head_valid[SLOTS*j +: SLOTS]),
      .pop          (pop[SLOTS*j +: SLOTS]),
      .hold_next    (input_hold_next[SLOTS*j +: SLOTS]),
      .issue_valid  (issue_valid),
      .issue_signal (issue_signal),
      .issue_slot   (issue_slot),
      .issue_sample (issue_sample),
      .issue_gain   (issue_gain),
      .held_word    (held_word)
    );

    // The gate stays open through a row and closes in blanking once the
    // lane holds no sample.
    assign gate_enable = !row_out_blank || issue_valid || lane_active;

    cadc_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (scan_mode),
      .gated_clk   (lane_clk)
    );

    cadc_lane #(
      .SLOTS (SLOTS)
    ) u_lane (
      .clk           (lane_clk),
      .rst_n         (core_rst_n),
      .issue_valid   (issue_valid),
      .issue_signal  (issue_signal),
      .issue_slot    (issue_slot),
      .issue_sample  (issue_sample),
      .issue_gain    (issue_gain),
      .held_word     (held_word),
      .black_negated (active_black_negated),
      .dgain         (active_dgain),
      .cal_en        (active_cal_en),
      .cal_step      (active_cal_step),
      .active        (lane_active),
      .hold_next     (lane_hold_next[SLOTS*j +: SLOTS]),
      .wb_valid      (wb_valid[SLOTS*j +: SLOTS]),
      .wb_word       (wb_word[32*SLOTS*j +: 32*SLOTS]),
      .pix_valid     (lane_pix_valid[j]),
      .pixel         (pix_data[14*SLOTS*j +: 14*SLOTS])
    );
  end

  // Every lane finishes a column group in the same cycle.
  assign pix_valid = |lane_pix_valid;

  // Scan chains are stitched by the flow, which drives scan_out and reads
  // scan_en and scan_in.
  assign scan_out = '0;

endmodule
