// Feeder of one coefficient bank, between its SRAM and its slot in the lane.
// After a core reset it writes the nominal word to all 256 addresses. In a row it keeps
// the lane's four-word queue full on credits, reads only in read slots and writes the
// returned words back in write slots. A row_sync stops the reads and drops those in
// flight, and once the lane has drained the feeder serves a pending ring access and
// prefetches word 0 of the new row.
module cadc_feeder #(
  parameter int BANK = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        row_start,
  input  logic        row_accept,
  output logic        init_done,
  output logic        coef_valid,
  input  logic        coef_credit,
  input  logic        coef_busy,
  input  logic        wb_valid,
  input  logic [31:0] wb_word,
  output logic        bank_men,
  output logic        bank_wen,
  output logic        bank_ren,
  output logic [7:0]  bank_addr,
  output logic [31:0] bank_din,
  input  logic        acc_pending,
  input  logic        acc_pending_write,
  input  logic [11:0] acc_pending_addr,
  input  logic [31:0] acc_pending_wdata,
  output logic        acc_served
);

  localparam int TILE = BANK / 4;
  localparam logic [2:0] HOLDOFF = 3'(TILE + 1);
  localparam logic [31:0] NOMINAL_WORD = {18'd4096, 14'd0};

  typedef enum logic [1:0] {
    STATE_INIT,
    STATE_IDLE,
    STATE_DRAIN,
    STATE_ROW
  } state_t;

  state_t      state;
  logic        read_slot;
  logic        write_slot;
  logic [7:0]  init_address;
  logic [2:0]  holdoff;
  logic        row_granted;
  logic [7:0]  read_address;
  logic [2:0]  credits;
  logic [7:0]  wb_address;
  logic        wb_pending;
  logic [31:0] wb_data;
  logic        access_started;
  logic        read_issued;
  logic        read_done;
  logic        access_issued;
  logic        access_done;

  // Slot bit
  // Every feeder keeps its own copy so that the issue logic sees no wire across the
  // die. All copies leave reset together, so every bank reads in the same cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot <= 1'b0;
    end else begin
      read_slot <= !read_slot;
    end
  end

  assign write_slot = ~read_slot;

  // When the bank may be touched outside a row
  // coef_busy and wb_valid come straight from the tile pins, so that the first access
  // or read of a row can be issued in the cycle in which the lane reports empty.
  logic own_access;
  logic lane_quiet;
  logic reads_quiet;
  logic drain_ready;
  logic idle_ready;
  logic access_slot;
  logic leave_drain;

  assign own_access = acc_pending && acc_pending_addr[11:8] == 4'(BANK) && !access_started;
  assign lane_quiet = !coef_busy && !wb_valid && !wb_pending;
  assign reads_quiet = !read_issued && !read_done && !coef_valid;
  assign drain_ready = state == STATE_DRAIN && holdoff == 3'd0 && lane_quiet;
  assign idle_ready = state == STATE_IDLE && lane_quiet && reads_quiet;
  assign access_slot = acc_pending_write ? write_slot : read_slot;
  assign leave_drain = drain_ready && (!own_access || access_slot);

  // Bank operations of the next cycle
  logic issue_init;
  logic issue_writeback;
  logic issue_access;
  logic issue_read;
  logic issue_write;

  assign issue_init = state == STATE_INIT && write_slot;
  assign issue_writeback = wb_pending && write_slot;
  assign issue_access = (drain_ready || idle_ready) && own_access && access_slot;
  assign issue_read = state == STATE_ROW && !row_start && read_slot && credits != 3'd0;
  assign issue_write = issue_init || issue_writeback || (issue_access && acc_pending_write);

  // Sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_INIT;
      init_address <= 8'd0;
      init_done <= 1'b0;
      holdoff <= 3'd0;
      row_granted <= 1'b0;
    end else begin
      if (holdoff != 3'd0) begin
        holdoff <= holdoff - 3'd1;
      end

      case (state)
        STATE_INIT: begin
          if (issue_init) begin
            init_address <= init_address + 8'd1;
            if (init_address == 8'd255) begin
              state <= STATE_IDLE;
              init_done <= 1'b1;
            end
          end
        end
        STATE_DRAIN: begin
          if (leave_drain && row_granted) begin
            state <= STATE_ROW;
          end else if (leave_drain) begin
            state <= STATE_IDLE;
          end
        end
        STATE_ROW: begin
          if (issue_read && read_address == 8'd255) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
        end
      endcase

      if (row_start && state != STATE_INIT) begin
        state <= STATE_DRAIN;
        holdoff <= HOLDOFF;
        row_granted <= row_accept;
      end
    end
  end

  // Read pointer and credits of the row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address <= 8'd0;
      credits <= 3'd0;
    end else if (row_start) begin
      read_address <= 8'd0;
      credits <= 3'd4;
    end else if (state == STATE_ROW) begin
      if (issue_read) begin
        read_address <= read_address + 8'd1;
      end
      credits <= credits + {2'd0, coef_credit} - {2'd0, issue_read};
    end
  end

  // Write-back buffer
  // Write-backs come at most every second cycle and wait at most one cycle for a write
  // slot, so one entry is enough. Their addresses follow the column order of the row,
  // counted from the read of word 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_pending <= 1'b0;
      wb_address <= 8'd0;
    end else begin
      wb_pending <= wb_valid || (wb_pending && !issue_writeback);
      if (issue_read && read_address == 8'd0) begin
        wb_address <= 8'd0;
      end else if (issue_writeback) begin
        wb_address <= wb_address + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wb_valid) begin
      wb_data <= wb_word;
    end
  end

  // Bank access bookkeeping
  // The access stays pending until its word has passed the top's read stages, two to
  // five cycles after acc_served, so it is marked as started until acc_pending falls.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_started <= 1'b0;
    end else if (issue_access) begin
      access_started <= 1'b1;
    end else if (!acc_pending) begin
      access_started <= 1'b0;
    end
  end

  // SRAM input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_men <= 1'b0;
      bank_wen <= 1'b0;
      bank_ren <= 1'b0;
    end else begin
      bank_men <= issue_write || issue_access || issue_read;
      bank_wen <= issue_write;
      bank_ren <= issue_read || (issue_access && !acc_pending_write);
    end
  end

  // Address and data take the slot's candidate in every cycle and only count when the
  // enables above are set. This keeps coef_busy off their 40 select inputs.
  always_ff @(posedge clk) begin
    if (write_slot) begin
      if (state == STATE_INIT) begin
        bank_addr <= init_address;
        bank_din <= NOMINAL_WORD;
      end else if (wb_pending) begin
        bank_addr <= wb_address;
        bank_din <= wb_data;
      end else begin
        bank_addr <= acc_pending_addr[7:0];
        bank_din <= acc_pending_wdata;
      end
    end else if (state == STATE_ROW) begin
      bank_addr <= read_address;
    end else begin
      bank_addr <= acc_pending_addr[7:0];
    end
  end

  // Read and access tags
  // A row_sync drops the row's reads in flight, so no word of the old row reaches the
  // queue after its flush. An access in flight is always completed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_done <= 1'b0;
      coef_valid <= 1'b0;
      access_issued <= 1'b0;
      access_done <= 1'b0;
      acc_served <= 1'b0;
    end else begin
      read_issued <= issue_read;
      read_done <= read_issued && !row_start;
      coef_valid <= read_done && !row_start;
      access_issued <= issue_access;
      access_done <= access_issued;
      acc_served <= access_done;
    end
  end

endmodule
