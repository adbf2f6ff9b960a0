`timescale 1ns / 1ps

// Ring frame parser and forwarding check of the cadc_top testbench
//
// Input frames are parsed on the rising edge of ring_clk, where the block
// captures them, and ring_out_* is compared on the falling edge against the
// input of 15 cycles before. Bits of a read frame are forwarded unchanged up
// to the register field, the data field is collected and reported, and the
// CRC field must match the new frame, inverted when the incoming CRC failed
// or the frame was cut.

module cadc_tb_ring_monitor
  import cadc_tb_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        in_sync,
  input  logic        in_data,
  input  logic        out_sync,
  input  logic        out_data,

  // register field received
  output int          address_events,
  output int          address_frame,
  output logic [7:0]  address_op,
  output logic [7:0]  address_reg,
  output realtime     address_time,

  // frame complete
  output int          frame_events,
  output int          frame_id,
  output logic [39:0] frame_bits,
  output logic        frame_crc_ok,
  output realtime     frame_time,

  // frame cut by an early marker
  output int          cut_events,

  // read frame left the block
  output int          read_events,
  output int          read_frame,
  output logic [15:0] read_data,
  output logic [15:0] read_mask,

  output int          errors
);

  typedef struct {
    logic [39:0] bits;
    int          count;
    bit          is_read;
    bit          cut;
    bit          complete;
    bit          crc_ok;
    logic [15:0] data_out;
    logic [15:0] data_seen;
  } frame_t;

  localparam int HISTORY = 64;

  frame_t frames[int];
  int current_frame = 0;
  int bit_count = 0;
  int edges = 0;

  logic history_sync[HISTORY];
  logic history_data[HISTORY];
  int history_frame[HISTORY];
  int history_position[HISTORY];

  initial begin
    address_events = 0;
    frame_events = 0;
    cut_events = 0;
    read_events = 0;
    errors = 0;
    clear_history();
  end

  function automatic void clear_history();
    for (int i = 0; i < HISTORY; i++) begin
      history_sync[i] = 1'b0;
      history_data[i] = 1'b0;
      history_frame[i] = -1;
      history_position[i] = -1;
    end
  endfunction

  function automatic void report(string text);
    errors++;
    if (errors <= 20) $display("ERROR %0t ns ring: %s", $realtime, text);
  endfunction

  // Ring reset
  always @(negedge ring_rst_n) begin
    clear_history();
    frames.delete();
    bit_count = 0;
  end

  // Input side
  always @(posedge ring_clk) begin
    int slot;
    edges++;
    slot = edges % HISTORY;
    history_sync[slot] = 1'b0;
    history_data[slot] = 1'b0;
    history_frame[slot] = -1;
    history_position[slot] = -1;

    if (ring_rst_n) begin
      if (in_sync) begin
        if (bit_count > 0 && bit_count < FRAME_BITS) begin
          frames[current_frame].cut = 1'b1;
          cut_events <= cut_events + 1;
        end
        current_frame++;
        frames[current_frame] = '{default: '0};
        bit_count = 0;
      end

      history_sync[slot] = in_sync;
      history_data[slot] = in_data;

      if (in_sync || (bit_count > 0 && bit_count < FRAME_BITS)) begin
        history_frame[slot] = current_frame;
        history_position[slot] = bit_count;
        frames[current_frame].bits = {frames[current_frame].bits[38:0], in_data};
        bit_count++;
        frames[current_frame].count = bit_count;

        if (bit_count == 8) frames[current_frame].is_read = frames[current_frame].bits[7:0] == OP_READ;

        if (bit_count == 16) begin
          address_frame <= current_frame;
          address_op <= frames[current_frame].bits[15:8];
          address_reg <= frames[current_frame].bits[7:0];
          address_time <= $realtime;
          address_events <= address_events + 1;
        end

        if (bit_count == FRAME_BITS) begin
          logic [39:0] bits;
          bits = frames[current_frame].bits;
          frames[current_frame].complete = 1'b1;
          frames[current_frame].crc_ok = crc8(bits[39:8]) == bits[7:0];
          frame_id <= current_frame;
          frame_bits <= bits;
          frame_crc_ok <= crc8(bits[39:8]) == bits[7:0];
          frame_time <= $realtime;
          frame_events <= frame_events + 1;
        end
      end
    end
  end

  // Output side
  always @(negedge ring_clk) begin
    int slot;
    int id;
    int position;
    logic expected_sync;
    logic expected_data;
    bit check_data;

    if (!ring_rst_n) begin
      if (out_sync !== 1'b0 || out_data !== 1'b0) report("ring_out_* not low during ring reset");
    end else begin
      slot = (edges - RING_DELAY + 1 + HISTORY) % HISTORY;
      expected_sync = edges >= RING_DELAY ? history_sync[slot] : 1'b0;
      expected_data = edges >= RING_DELAY ? history_data[slot] : 1'b0;
      id = edges >= RING_DELAY ? history_frame[slot] : -1;
      position = edges >= RING_DELAY ? history_position[slot] : -1;
      check_data = 1'b1;

      if (id >= 0 && frames.exists(id) && frames[id].is_read && position >= 16) begin
        if (position < 32) begin
          frames[id].data_out[31 - position] = out_data;
          frames[id].data_seen[31 - position] = 1'b1;
          check_data = 1'b0;
        end else begin
          logic [7:0] crc;
          crc = crc8({frames[id].bits[39:24], frames[id].data_out});
          if (!frames[id].crc_ok || frames[id].cut) crc = ~crc;
          expected_data = crc[39 - position];
        end
      end

      if (out_sync !== expected_sync)
        report($sformatf("ring_out_sync %b, expected %b (input frame %0d bit %0d)", out_sync, expected_sync,
                         id, position));
      if (check_data && out_data !== expected_data)
        report($sformatf("ring_out_data %b, expected %b (input frame %0d bit %0d, read %0b)", out_data,
                         expected_data, id, position, id >= 0 && frames.exists(id) && frames[id].is_read));

      // A cut read reports the data bits that went out before the cut
      if (id >= 0 && frames.exists(id) && position == frames[id].count - 1 && (frames[id].complete || frames[id].cut)) begin
        if (frames[id].is_read && position >= 16) begin
          read_frame <= id;
          read_data <= frames[id].data_out;
          read_mask <= frames[id].data_seen;
          read_events <= read_events + 1;
        end
        frames.delete(id);
      end
    end
  end

endmodule
