// Column ADC back end: four tiles, sixteen coefficient banks, port registers and ring
module cadc_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         col_valid,
  input  logic [271:0] col_data,
  input  logic         row_sync,
  input  logic         row_first,
  input  logic         row_blank,
  output logic         pix_valid,
  output logic [223:0] pix_data,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_sync,
  input  logic         ring_in_data,
  output logic         ring_out_sync,
  output logic         ring_out_data,
  input  logic         scan_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // Clocks and resets
  logic core_clk;
  logic core_rst_n;
  logic ring_rst_sync_n;

  cadc_clock_mux u_clock_mux (
    .clk_func (clk),
    .clk_test (ring_clk),
    .select   (scan_mode),
    .clk_out  (core_clk)
  );

  cadc_reset_sync u_core_reset_sync (
    .clk        (core_clk),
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

  // Ring port registers, in and out
  // The input registers have no reset. A frame may start from the second ring_clk
  // cycle after ring_rst_n rises, because the release reaches the controller behind
  // them through a synchronizer that can resolve it one edge late.
  logic ring_in_sync_q;
  logic ring_in_data_q;
  logic ring_tile_sync;
  logic ring_tile_data;

  always_ff @(posedge ring_clk) begin
    ring_in_sync_q <= ring_in_sync;
    ring_in_data_q <= ring_in_data;
  end

  always_ff @(posedge ring_clk or negedge ring_rst_sync_n) begin
    if (!ring_rst_sync_n) begin
      ring_out_sync <= 1'b0;
      ring_out_data <= 1'b0;
    end else begin
      ring_out_sync <= ring_tile_sync;
      ring_out_data <= ring_tile_data;
    end
  end

  // Ring controller and its core-side ends
  logic        ring_frame_sync;
  logic        ring_frame_data;
  logic        cfg_req;
  logic [28:0] cfg_data;
  logic        cfg_ack;
  logic        cfg_need;
  logic        cfg_valid;
  logic [28:0] cfg_set;
  logic        acc_req;
  logic        acc_write;
  logic [11:0] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_ack;
  logic [31:0] acc_rdata;
  logic        acc_pending;
  logic        acc_pending_write;
  logic [11:0] acc_pending_addr;
  logic [31:0] acc_pending_wdata;
  logic        acc_served;
  logic [31:0] acc_served_rdata;
  logic        clr_req;
  logic [3:0]  clr_flags;
  logic        clr_ack;
  logic [3:0]  clr_pulse;
  logic        core_init;
  logic        core_ready;
  logic [3:0]  core_flags;

  cadc_ring_ctrl u_ring_ctrl (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_sync_n),
    .frame_in_sync  (ring_in_sync_q),
    .frame_in_data  (ring_in_data_q),
    .frame_out_sync (ring_frame_sync),
    .frame_out_data (ring_frame_data),
    .cfg_req        (cfg_req),
    .cfg_data       (cfg_data),
    .cfg_ack        (cfg_ack),
    .cfg_need       (cfg_need),
    .acc_req        (acc_req),
    .acc_write      (acc_write),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_ack        (acc_ack),
    .acc_rdata      (acc_rdata),
    .clr_req        (clr_req),
    .clr_flags      (clr_flags),
    .clr_ack        (clr_ack),
    .core_init      (core_init),
    .core_ready     (core_ready),
    .core_flags     (core_flags)
  );

  cadc_ring_core u_ring_core (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .cfg_req           (cfg_req),
    .cfg_data          (cfg_data),
    .cfg_ack           (cfg_ack),
    .cfg_need          (cfg_need),
    .cfg_valid         (cfg_valid),
    .cfg_set           (cfg_set),
    .core_init         (core_init),
    .acc_req           (acc_req),
    .acc_write         (acc_write),
    .acc_addr          (acc_addr),
    .acc_wdata         (acc_wdata),
    .acc_ack           (acc_ack),
    .acc_rdata         (acc_rdata),
    .acc_pending       (acc_pending),
    .acc_pending_write (acc_pending_write),
    .acc_pending_addr  (acc_pending_addr),
    .acc_pending_wdata (acc_pending_wdata),
    .acc_served        (acc_served),
    .acc_served_rdata  (acc_served_rdata),
    .clr_req           (clr_req),
    .clr_flags         (clr_flags),
    .clr_ack           (clr_ack),
    .clr_pulse         (clr_pulse)
  );

  // Row control
  logic        row_bus_sync;
  logic        row_bus_blank;
  logic        row_bus_cal_step;
  logic        row_bus_cal_en;
  logic [15:0] row_bus_black;
  logic [11:0] row_bus_dgain;
  logic        row_start;
  logic        row_accept;
  logic [3:0]  take;

  cadc_row_ctrl u_row_ctrl (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .row_sync         (row_sync),
    .row_first        (row_first),
    .row_blank        (row_blank),
    .col_valid        (col_valid),
    .core_init        (core_init),
    .cfg_valid        (cfg_valid),
    .cfg_set          (cfg_set),
    .clr_pulse        (clr_pulse),
    .row_out_sync     (row_bus_sync),
    .row_out_blank    (row_bus_blank),
    .row_out_cal_step (row_bus_cal_step),
    .row_out_cal_en   (row_bus_cal_en),
    .row_out_black    (row_bus_black),
    .row_out_dgain    (row_bus_dgain),
    .row_start        (row_start),
    .row_accept       (row_accept),
    .take             (take),
    .core_ready       (core_ready),
    .core_flags       (core_flags)
  );

  // Banks and feeders
  // Bank b serves slot b mod 4 of tile b / 4.
  logic [15:0]  init_done;
  logic [15:0]  coef_valid;
  logic [15:0]  coef_credit;
  logic [15:0]  coef_busy;
  logic [15:0]  wb_valid;
  logic [511:0] coef_word;
  logic [511:0] wb_word;
  logic [15:0]  acc_served_bank;
  logic [31:0]  bank_dout [16];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_init <= 1'b0;
    end else begin
      core_init <= &init_done;
    end
  end

  for (genvar b = 0; b < 16; b++) begin : g_bank
    logic        bank_men;
    logic        bank_wen;
    logic        bank_ren;
    logic [7:0]  bank_addr;
    logic [31:0] bank_din;

    cadc_feeder #(
      .BANK (b)
    ) u_feeder (
      .clk               (core_clk),
      .rst_n             (core_rst_n),
      .row_start         (row_start),
      .row_accept        (row_accept),
      .init_done         (init_done[b]),
      .coef_valid        (coef_valid[b]),
      .coef_credit       (coef_credit[b]),
      .coef_busy         (coef_busy[b]),
      .wb_valid          (wb_valid[b]),
      .wb_word           (wb_word[32*b +: 32]),
      .bank_men          (bank_men),
      .bank_wen          (bank_wen),
      .bank_ren          (bank_ren),
      .bank_addr         (bank_addr),
      .bank_din          (bank_din),
      .acc_pending       (acc_pending),
      .acc_pending_write (acc_pending_write),
      .acc_pending_addr  (acc_pending_addr),
      .acc_pending_wdata (acc_pending_wdata),
      .acc_served        (acc_served_bank[b])
    );

    cadc_bank u_bank (
      .clk  (core_clk),
      .men  (bank_men),
      .wen  (bank_wen),
      .ren  (bank_ren),
      .addr (bank_addr),
      .din  (bank_din),
      .dout (bank_dout[b])
    );

    assign coef_word[32*b +: 32] = bank_dout[b];
  end

  // Access read data, one stage above each tile
  // The word of an access moves west through one register above each tile, from its
  // bank's tile to tile 0, with the feeder's served pulse beside it, so that no path spans
  // more than one tile. A 16-to-1 select straight into the ring core missed setup. Banks
  // that serve nothing add zeros. The data registers need no reset, because the ring core
  // takes them only with a served pulse and a core reset clears those.
  logic [31:0] read_stage_data [4];
  logic [3:0]  read_stage_served;

  for (genvar t = 0; t < 4; t++) begin : g_read_stage
    logic [31:0] east_data;
    logic        east_served;
    logic [31:0] group_data;

    if (t == 3) begin : g_east_end
      assign east_data = '0;
      assign east_served = 1'b0;
    end else begin : g_east_stage
      assign east_data = read_stage_data[t + 1];
      assign east_served = read_stage_served[t + 1];
    end

    always_comb begin
      group_data = east_data;
      for (int k = 4 * t; k < 4 * t + 4; k++) begin
        group_data = group_data | (bank_dout[k] & {32{acc_served_bank[k]}});
      end
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        read_stage_served[t] <= 1'b0;
      end else begin
        read_stage_served[t] <= |acc_served_bank[4 * t +: 4] | east_served;
      end
    end

    always_ff @(posedge core_clk) begin
      read_stage_data[t] <= group_data;
    end
  end

  assign acc_served = read_stage_served[0];
  assign acc_served_rdata = read_stage_data[0];

  // Tiles
  // A tile's col_data bits go straight to its input registers, and its col_valid is
  // gated by its own take register. Tile 3's row bus ends open, and only tile 0's
  // pix_valid is used because all tiles finish a column group in the same cycle.
  logic [3:0]   tile_col_valid;
  logic         row_hop_sync [1:3];
  logic         row_hop_blank [1:3];
  logic         row_hop_cal_step [1:3];
  logic         row_hop_cal_en [1:3];
  logic [15:0]  row_hop_black [1:3];
  logic [11:0]  row_hop_dgain [1:3];
  logic         ring_hop_sync [1:3];
  logic         ring_hop_data [1:3];
  logic [4:0]   scan_hop [1:3];
  logic [4:0]   scan_tile_out;
  logic         tile_pix_valid;
  logic [223:0] tile_pix_data;

  assign tile_col_valid = {4{col_valid}} & take;

  /* verilator lint_off PINCONNECTEMPTY */
  cadc_tile u_tile0 (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          ({scan_in[7], scan_in[3:0]}),
    .scan_out         (scan_hop[1]),
    .col_valid        (tile_col_valid[0]),
    .col_data         (col_data[0 +: 68]),
    .row_in_sync      (row_bus_sync),
    .row_in_blank     (row_bus_blank),
    .row_in_cal_step  (row_bus_cal_step),
    .row_in_cal_en    (row_bus_cal_en),
    .row_in_black     (row_bus_black),
    .row_in_dgain     (row_bus_dgain),
    .row_out_sync     (row_hop_sync[1]),
    .row_out_blank    (row_hop_blank[1]),
    .row_out_cal_step (row_hop_cal_step[1]),
    .row_out_cal_en   (row_hop_cal_en[1]),
    .row_out_black    (row_hop_black[1]),
    .row_out_dgain    (row_hop_dgain[1]),
    .ring_in_sync     (ring_frame_sync),
    .ring_in_data     (ring_frame_data),
    .ring_out_sync    (ring_hop_sync[1]),
    .ring_out_data    (ring_hop_data[1]),
    .coef_valid       (coef_valid[0 +: 4]),
    .coef_word        (coef_word[0 +: 128]),
    .coef_credit      (coef_credit[0 +: 4]),
    .coef_busy        (coef_busy[0 +: 4]),
    .wb_valid         (wb_valid[0 +: 4]),
    .wb_word          (wb_word[0 +: 128]),
    .pix_valid        (tile_pix_valid),
    .pix_data         (tile_pix_data[0 +: 56])
  );

  cadc_tile u_tile1 (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_hop[1]),
    .scan_out         (scan_hop[2]),
    .col_valid        (tile_col_valid[1]),
    .col_data         (col_data[68 +: 68]),
    .row_in_sync      (row_hop_sync[1]),
    .row_in_blank     (row_hop_blank[1]),
    .row_in_cal_step  (row_hop_cal_step[1]),
    .row_in_cal_en    (row_hop_cal_en[1]),
    .row_in_black     (row_hop_black[1]),
    .row_in_dgain     (row_hop_dgain[1]),
    .row_out_sync     (row_hop_sync[2]),
    .row_out_blank    (row_hop_blank[2]),
    .row_out_cal_step (row_hop_cal_step[2]),
    .row_out_cal_en   (row_hop_cal_en[2]),
    .row_out_black    (row_hop_black[2]),
    .row_out_dgain    (row_hop_dgain[2]),
    .ring_in_sync     (ring_hop_sync[1]),
    .ring_in_data     (ring_hop_data[1]),
    .ring_out_sync    (ring_hop_sync[2]),
    .ring_out_data    (ring_hop_data[2]),
    .coef_valid       (coef_valid[4 +: 4]),
    .coef_word        (coef_word[128 +: 128]),
    .coef_credit      (coef_credit[4 +: 4]),
    .coef_busy        (coef_busy[4 +: 4]),
    .wb_valid         (wb_valid[4 +: 4]),
    .wb_word          (wb_word[128 +: 128]),
    .pix_valid        (),
    .pix_data         (tile_pix_data[56 +: 56])
  );

  cadc_tile u_tile2 (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_hop[2]),
    .scan_out         (scan_hop[3]),
    .col_valid        (tile_col_valid[2]),
    .col_data         (col_data[136 +: 68]),
    .row_in_sync      (row_hop_sync[2]),
    .row_in_blank     (row_hop_blank[2]),
    .row_in_cal_step  (row_hop_cal_step[2]),
    .row_in_cal_en    (row_hop_cal_en[2]),
    .row_in_black     (row_hop_black[2]),
    .row_in_dgain     (row_hop_dgain[2]),
    .row_out_sync     (row_hop_sync[3]),
    .row_out_blank    (row_hop_blank[3]),
    .row_out_cal_step (row_hop_cal_step[3]),
    .row_out_cal_en   (row_hop_cal_en[3]),
    .row_out_black    (row_hop_black[3]),
    .row_out_dgain    (row_hop_dgain[3]),
    .ring_in_sync     (ring_hop_sync[2]),
    .ring_in_data     (ring_hop_data[2]),
    .ring_out_sync    (ring_hop_sync[3]),
    .ring_out_data    (ring_hop_data[3]),
    .coef_valid       (coef_valid[8 +: 4]),
    .coef_word        (coef_word[256 +: 128]),
    .coef_credit      (coef_credit[8 +: 4]),
    .coef_busy        (coef_busy[8 +: 4]),
    .wb_valid         (wb_valid[8 +: 4]),
    .wb_word          (wb_word[256 +: 128]),
    .pix_valid        (),
    .pix_data         (tile_pix_data[112 +: 56])
  );

  cadc_tile u_tile3 (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_hop[3]),
    .scan_out         (scan_tile_out),
    .col_valid        (tile_col_valid[3]),
    .col_data         (col_data[204 +: 68]),
    .row_in_sync      (row_hop_sync[3]),
    .row_in_blank     (row_hop_blank[3]),
    .row_in_cal_step  (row_hop_cal_step[3]),
    .row_in_cal_en    (row_hop_cal_en[3]),
    .row_in_black     (row_hop_black[3]),
    .row_in_dgain     (row_hop_dgain[3]),
    .row_out_sync     (),
    .row_out_blank    (),
    .row_out_cal_step (),
    .row_out_cal_en   (),
    .row_out_black    (),
    .row_out_dgain    (),
    .ring_in_sync     (ring_hop_sync[3]),
    .ring_in_data     (ring_hop_data[3]),
    .ring_out_sync    (ring_tile_sync),
    .ring_out_data    (ring_tile_data),
    .coef_valid       (coef_valid[12 +: 4]),
    .coef_word        (coef_word[384 +: 128]),
    .coef_credit      (coef_credit[12 +: 4]),
    .coef_busy        (coef_busy[12 +: 4]),
    .wb_valid         (wb_valid[12 +: 4]),
    .wb_word          (wb_word[384 +: 128]),
    .pix_valid        (),
    .pix_data         (tile_pix_data[168 +: 56])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Scan chains 0 to 3 and 7 run through the tiles. The flow stitches chains 4 to 6
  // through the top's own registers after placement.
  assign scan_out = {scan_tile_out[4], 3'b000, scan_tile_out[3:0]};

  // Pixel relay T1, strip B
  logic         pix_relay_valid;
  logic [223:0] pix_relay_data;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pix_relay_valid <= 1'b0;
    end else begin
      pix_relay_valid <= tile_pix_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    pix_relay_data <= tile_pix_data;
  end

  // Pixel port register T2, north strip
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pix_valid <= 1'b0;
      pix_data <= '0;
    end else begin
      pix_valid <= pix_relay_valid;
      if (pix_relay_valid) begin
        pix_data <= pix_relay_data;
      end
    end
  end

endmodule
