// Configuration ring controller on ring_clk.
// We take each frame in bit by bit, check its CRC and apply a passing write after its
// last bit. The ring itself goes out through a 9-stage delay, and on the way a read frame
// gets the register value and a fresh CRC, inverted if the frame failed coming in. The
// staged set, bank accesses and flag clears go to the core over four-phase handshakes
// with held data.
module cadc_ring_ctrl (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        frame_in_sync,
  input  logic        frame_in_data,
  output logic        frame_out_sync,
  output logic        frame_out_data,
  output logic        cfg_req,
  output logic [28:0] cfg_data,
  input  logic        cfg_ack,
  input  logic        cfg_need,
  output logic        acc_req,
  output logic        acc_write,
  output logic [11:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_ack,
  input  logic [31:0] acc_rdata,
  output logic        clr_req,
  output logic [3:0]  clr_flags,
  input  logic        clr_ack,
  input  logic        core_init,
  input  logic        core_ready,
  input  logic [3:0]  core_flags
);

  localparam logic [5:0] FRAME_BITS = 6'd40;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_CLEAR = 8'h02;
  localparam logic [7:0] REG_ERROR_COUNT = 8'h03;
  localparam logic [7:0] REG_BLACK = 8'h08;
  localparam logic [7:0] REG_DGAIN = 8'h09;
  localparam logic [7:0] REG_CAL = 8'h0A;
  localparam logic [7:0] REG_COMMIT = 8'h0B;
  localparam logic [7:0] REG_ACC_ADDR = 8'h10;
  localparam logic [7:0] REG_ACC_DATA_LO = 8'h11;
  localparam logic [7:0] REG_ACC_DATA_HI = 8'h12;
  localparam logic [7:0] REG_ACC_CMD = 8'h13;
  localparam logic [7:0] REG_ACC_STATUS = 8'h14;

  localparam logic [15:0] BLOCK_ID = 16'hCADC;

  // Levels from the core
  logic       cfg_ack_sync;
  logic       cfg_need_sync;
  logic       acc_ack_sync;
  logic       clr_ack_sync;
  logic       core_init_sync;
  logic       core_ready_sync;
  logic [3:0] core_flags_sync;

  cadc_sync #(.WIDTH(1)) u_cfg_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (cfg_ack),
    .q     (cfg_ack_sync)
  );

  cadc_sync #(.WIDTH(1)) u_cfg_need_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (cfg_need),
    .q     (cfg_need_sync)
  );

  cadc_sync #(.WIDTH(1)) u_acc_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acc_ack),
    .q     (acc_ack_sync)
  );

  cadc_sync #(.WIDTH(1)) u_clr_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (clr_ack),
    .q     (clr_ack_sync)
  );

  cadc_sync #(.WIDTH(1)) u_core_init_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_init),
    .q     (core_init_sync)
  );

  cadc_sync #(.WIDTH(1)) u_core_ready_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_ready),
    .q     (core_ready_sync)
  );

  cadc_sync #(.WIDTH(4)) u_core_flags_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_flags),
    .q     (core_flags_sync)
  );

  // Receive position
  logic       rx_active;
  logic [5:0] rx_position;
  logic [5:0] rx_count;

  assign rx_active = frame_in_sync | (rx_count != FRAME_BITS);
  assign rx_position = frame_in_sync ? 6'd0 : rx_count;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      rx_count <= FRAME_BITS;
    end else if (rx_active) begin
      rx_count <= rx_position + 6'd1;
    end
  end

  // Received fields and CRC
  logic [31:0] rx_fields;
  logic [7:0]  rx_crc;
  logic [7:0]  rx_crc_seed;
  logic [7:0]  rx_crc_next;
  logic        rx_mismatch;
  logic        rx_bit_differs;

  assign rx_crc_seed = (rx_position == 6'd0) ? 8'hFF : rx_crc;
  assign rx_bit_differs = frame_in_data ^ rx_crc[7];

  cadc_crc8 u_rx_crc (
    .crc_in  (rx_crc_seed),
    .data_in (frame_in_data),
    .crc_out (rx_crc_next)
  );

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      rx_fields <= '0;
      rx_crc <= '0;
      rx_mismatch <= 1'b0;
    end else if (rx_active) begin
      if (!rx_position[5]) begin
        rx_fields <= {rx_fields[30:0], frame_in_data};
        rx_crc <= rx_crc_next;
      end else begin
        rx_crc <= {rx_crc[6:0], 1'b0};
        rx_mismatch <= (rx_mismatch & (rx_position != 6'd32)) | rx_bit_differs;
      end
    end
  end

  // Frame result
  logic        frame_last;
  logic        frame_cut;
  logic        frame_pass;
  logic        frame_fail;
  logic        rx_fail;
  logic        write_strobe;
  logic [7:0]  write_address;
  logic [15:0] write_value;

  assign frame_last = rx_active & (rx_position == FRAME_BITS - 6'd1);
  assign frame_cut = frame_in_sync & (rx_count != FRAME_BITS);
  assign frame_pass = frame_last & ~rx_mismatch & ~rx_bit_differs;
  assign frame_fail = frame_cut | (frame_last & ~frame_pass);
  assign write_strobe = frame_pass & (rx_fields[31:24] == OP_WRITE);
  assign write_address = rx_fields[23:16];
  assign write_value = rx_fields[15:0];

  // A cut frame fails at the marker that cuts it. Any of its CRC bits are still in the
  // delay line then, and they go out inverted.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      rx_fail <= 1'b0;
    end else if (frame_fail) begin
      rx_fail <= 1'b1;
    end else if (frame_last) begin
      rx_fail <= 1'b0;
    end
  end

  // Register map
  logic [15:0] black;
  logic [11:0] dgain;
  logic        cal;
  logic [11:0] access_address;
  logic [15:0] access_data_low;
  logic [15:0] access_data_high;
  logic        acc_busy;
  logic        acc_done;
  logic        acc_refused;
  logic        frame_error;
  logic [15:0] error_count;
  logic        commit_pending;
  logic        commit_busy;
  logic [7:0]  field_byte;
  logic [15:0] register_value;

  assign commit_busy = commit_pending | cfg_req;
  assign field_byte = {rx_fields[6:0], frame_in_data};

  always_comb begin
    case (field_byte)
      REG_ID: register_value = BLOCK_ID;
      REG_STATUS: register_value = {9'd0, core_flags_sync[3], commit_busy, core_flags_sync[2:0], core_ready_sync,
                                    frame_error};
      REG_ERROR_COUNT: register_value = error_count;
      REG_BLACK: register_value = black;
      REG_DGAIN: register_value = {4'd0, dgain};
      REG_CAL: register_value = {15'd0, cal};
      REG_ACC_ADDR: register_value = {4'd0, access_address};
      REG_ACC_DATA_LO: register_value = access_data_low;
      REG_ACC_DATA_HI: register_value = access_data_high;
      REG_ACC_STATUS: register_value = {13'd0, acc_refused, acc_done, acc_busy};
      default: register_value = 16'd0;
    endcase
  end

  // Read capture
  logic        read_frame;
  logic [15:0] read_value;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      read_frame <= 1'b0;
      read_value <= '0;
    end else if (rx_active) begin
      if (rx_position == 6'd7) begin
        read_frame <= field_byte == OP_READ;
      end
      if (rx_position == 6'd15) begin
        read_value <= register_value;
      end
    end
  end

  // Staged set
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      black <= 16'h0000;
      dgain <= 12'h400;
      cal <= 1'b1;
    end else if (write_strobe) begin
      if (write_address == REG_BLACK) begin
        black <= write_value;
      end
      if (write_address == REG_DGAIN) begin
        dgain <= write_value[11:0];
      end
      if (write_address == REG_CAL) begin
        cal <= write_value[0];
      end
    end
  end

  // Set transfer
  logic commit_write;
  logic commit_wanted;
  logic cfg_start;

  assign commit_write = write_strobe & (write_address == REG_COMMIT);
  assign commit_wanted = commit_pending | commit_write;
  assign cfg_start = ~cfg_req & ~cfg_ack_sync & (commit_wanted | cfg_need_sync);

  // The pending commit comes out of reset set, so the defaults go to the core once.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      commit_pending <= 1'b1;
      cfg_req <= 1'b0;
    end else if (cfg_start) begin
      commit_pending <= 1'b0;
      cfg_req <= 1'b1;
    end else begin
      commit_pending <= commit_wanted;
      if (cfg_ack_sync) begin
        cfg_req <= 1'b0;
      end
    end
  end

  // Held data has no reset, so that a ring reset cannot change it under a capture in
  // the core. Only a commit or the reset's defaults load it: a start on the core's
  // request alone sends the set last transferred, never values staged since.
  always_ff @(posedge ring_clk) begin
    if (cfg_start & commit_wanted) begin
      cfg_data <= {cal, dgain, black};
    end
  end

  // Bank access
  logic command_write;
  logic command_accept;
  logic acc_complete;
  logic acc_abort;

  assign command_write = write_strobe & (write_address == REG_ACC_CMD);
  assign command_accept = command_write & ~acc_busy & core_ready_sync;
  assign acc_complete = acc_req & acc_ack_sync;
  assign acc_abort = acc_busy & ~core_init_sync & ~acc_complete;

  // The request waits for the acknowledge of the previous access to fall, since a new
  // command may arrive while that handshake is still returning to zero.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      acc_busy <= 1'b0;
      acc_done <= 1'b0;
      acc_refused <= 1'b0;
      acc_req <= 1'b0;
    end else if (command_accept) begin
      acc_busy <= 1'b1;
      acc_done <= 1'b0;
      acc_refused <= 1'b0;
      acc_req <= ~acc_ack_sync;
    end else begin
      if (acc_complete | acc_abort) begin
        acc_busy <= 1'b0;
        acc_req <= 1'b0;
      end else if (acc_busy & ~acc_ack_sync) begin
        acc_req <= 1'b1;
      end
      if (acc_complete) begin
        acc_done <= 1'b1;
      end
      if (command_write | acc_abort) begin
        acc_refused <= 1'b1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (command_accept) begin
      acc_write <= write_value[0];
      acc_addr <= access_address;
      acc_wdata <= {access_data_high, access_data_low};
    end
  end

  // Access registers
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      access_address <= '0;
      access_data_low <= '0;
      access_data_high <= '0;
    end else begin
      if (acc_complete & ~acc_write) begin
        access_data_low <= acc_rdata[15:0];
        access_data_high <= acc_rdata[31:16];
      end
      if (write_strobe & (write_address == REG_ACC_ADDR)) begin
        access_address <= write_value[11:0];
      end
      if (write_strobe & (write_address == REG_ACC_DATA_LO)) begin
        access_data_low <= write_value;
      end
      if (write_strobe & (write_address == REG_ACC_DATA_HI)) begin
        access_data_high <= write_value;
      end
    end
  end

  // Flag clear
  // CLEAR bits 6 and 4 to 2 go to the core as clr_flags[3:0].
  logic       clear_write;
  logic [3:0] clear_waiting;
  logic [3:0] clear_wanted;
  logic       clr_start;

  assign clear_write = write_strobe & (write_address == REG_CLEAR);
  assign clear_wanted = clear_waiting | (clear_write ? {write_value[6], write_value[4:2]} : 4'd0);
  assign clr_start = ~clr_req & ~clr_ack_sync & (clear_wanted != 4'd0);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      clear_waiting <= '0;
      clr_req <= 1'b0;
    end else if (clr_start) begin
      clear_waiting <= '0;
      clr_req <= 1'b1;
    end else begin
      clear_waiting <= clear_wanted;
      if (clr_ack_sync) begin
        clr_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (clr_start) begin
      clr_flags <= clear_wanted;
    end
  end

  // Frame error and count
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame_error <= 1'b0;
      error_count <= '0;
    end else if (frame_fail) begin
      frame_error <= 1'b1;
      if (error_count != 16'hFFFF) begin
        error_count <= error_count + 16'd1;
      end
    end else if (clear_write & write_value[0]) begin
      frame_error <= 1'b0;
      error_count <= '0;
    end
  end

  // Forwarding delay
  logic [7:0] delay_sync;
  logic [7:0] delay_data;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      delay_sync <= '0;
      delay_data <= '0;
    end else begin
      delay_sync <= {delay_sync[6:0], frame_in_sync};
      delay_data <= {delay_data[6:0], frame_in_data};
    end
  end

  // Send position
  logic       tx_active;
  logic [5:0] tx_position;
  logic [5:0] tx_count;

  assign tx_active = delay_sync[7] | (tx_count != FRAME_BITS);
  assign tx_position = delay_sync[7] ? 6'd0 : tx_count;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      tx_count <= FRAME_BITS;
    end else if (tx_active) begin
      tx_count <= tx_position + 6'd1;
    end
  end

  // Read data and CRC replacement
  // read_frame, read_value and rx_fail are loaded by the receive side and used here. The
  // next frame loads them no earlier than the edge that sends the last bit using them,
  // for back-to-back and for cut frames alike.
  logic       replace_data;
  logic       replace_crc;
  logic       crc_head;
  logic       out_bit;
  logic [7:0] tx_crc;
  logic [7:0] tx_crc_seed;
  logic [7:0] tx_crc_next;

  assign replace_data = tx_active & read_frame & (tx_position[5:4] == 2'b01);
  assign replace_crc = tx_active & read_frame & tx_position[5];
  assign crc_head = tx_position == 6'd32;
  assign tx_crc_seed = (tx_position == 6'd0) ? 8'hFF : tx_crc;

  assign out_bit = replace_data ? read_value[~tx_position[3:0]]
                 : replace_crc ? tx_crc[7] ^ (crc_head & rx_fail)
                 : delay_data[7];

  cadc_crc8 u_tx_crc (
    .crc_in  (tx_crc_seed),
    .data_in (out_bit),
    .crc_out (tx_crc_next)
  );

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      tx_crc <= '0;
    end else if (tx_active) begin
      if (!tx_position[5]) begin
        tx_crc <= tx_crc_next;
      end else if (crc_head) begin
        tx_crc <= {tx_crc[6:0] ^ {7{rx_fail}}, 1'b0};
      end else begin
        tx_crc <= {tx_crc[6:0], 1'b0};
      end
    end
  end

  // Output register
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame_out_sync <= 1'b0;
      frame_out_data <= 1'b0;
    end else begin
      frame_out_sync <= delay_sync[7];
      frame_out_data <= out_bit;
    end
  end

endmodule
