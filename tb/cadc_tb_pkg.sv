`timescale 1ns / 1ps

// Constants and reference arithmetic of the cadc_top testbench

package cadc_tb_pkg;

  // Bus and row
  localparam int LANE_COUNT = 16;
  localparam int GROUP_COUNT = 256;
  localparam int ROW_SAMPLES = 512;
  localparam int MIN_LEAD = 14;
  localparam int MIN_BLANK = 16;

  // Pixel latency of each form, and the form that a latency belongs to
  function automatic int pixel_latency(input int lanes);
    return lanes == 2 ? 10 : 9;
  endfunction

  function automatic int lanes_of_latency(input int latency);
    if (latency == pixel_latency(2)) return 2;
    if (latency == pixel_latency(4)) return 4;
    return 0;
  endfunction

  // Lanes a tile, from the size package that the design is built from. A lane
  // takes the samples of its slots one a cycle, so at two lanes the bus may be
  // valid only every second cycle and the pixels wait one cycle longer.
  localparam int TILE_LANES = cadc_size_pkg::LANES;
  localparam int SAMPLE_SPACING = 4 / TILE_LANES;
  localparam int TRANSFER_SPACING = 2 * SAMPLE_SPACING;
  localparam int ROW_PERIOD = TILE_LANES == 2 ? 1040 : 528;
  localparam int PIXEL_LATENCY = pixel_latency(TILE_LANES);
  localparam int LATENCY_LIMIT = 13;

  // Cycles from a full row's row_sync through its last sample, and the idle
  // cycles after it up to the next row_sync at the full rate and at the least
  // blanking (16 idle cycles from the last sample to the next first one)
  localparam int ROW_SPAN = MIN_LEAD + SAMPLE_SPACING * (ROW_SAMPLES - 1) + 1;
  localparam int FULL_RATE_TAIL = ROW_PERIOD - ROW_SPAN;
  localparam int MIN_BLANK_TAIL = MIN_BLANK - MIN_LEAD;
  localparam int MIN_BLANK_PERIOD = ROW_SPAN + MIN_BLANK_TAIL;

  // Bank words
  localparam longint GAIN_NOMINAL = 4096;
  localparam longint GAIN_MAX = 262143;
  localparam longint ACC_MAX = 8191;
  localparam longint ACC_MIN = -8192;
  localparam longint PIXEL_MAX = 16383;
  localparam logic [31:0] WORD_INIT = {18'd4096, 14'd0};

  // Ring
  localparam int FRAME_BITS = 40;
  localparam int RING_DELAY = 15;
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

  // STATUS bits
  localparam int ST_FRAME_ERROR = 0;
  localparam int ST_CORE_READY = 1;
  localparam int ST_EARLY_SAMPLE = 2;
  localparam int ST_SHORT_ROW = 3;
  localparam int ST_LONG_ROW = 4;
  localparam int ST_COMMIT_BUSY = 5;
  localparam int ST_BACK_TO_BACK = 6;
  localparam int FLAG_BITS = 7;

  // The core's sticky flags, which CLEAR clears by the same bit number
  localparam logic [FLAG_BITS-1:0] CORE_FLAGS = 7'b1011100;

  // ACC_STATUS bits
  localparam int ACC_BUSY = 0;
  localparam int ACC_DONE = 1;
  localparam int ACC_REFUSED = 2;

  localparam logic [15:0] BLACK_RESET = 16'h0000;
  localparam logic [11:0] DGAIN_RESET = 12'h400;
  localparam logic CAL_RESET = 1'b1;

  // CRC-8, polynomial 0x9B, initial value 0xFF, MSB first
  function automatic logic [7:0] crc8_step(input logic [7:0] crc, input logic bit_in);
    logic feedback;
    feedback = crc[7] ^ bit_in;
    crc = {crc[6:0], 1'b0};
    if (feedback) crc = crc ^ 8'h9B;
    return crc;
  endfunction

  function automatic logic [7:0] crc8(input logic [31:0] bits);
    logic [7:0] crc;
    crc = 8'hFF;
    for (int i = 31; i >= 0; i--) crc = crc8_step(crc, bits[i]);
    return crc;
  endfunction

  function automatic logic [39:0] make_frame(input logic [7:0] op, input logic [7:0] addr,
                                             input logic [15:0] data);
    return {op, addr, data, crc8({op, addr, data})};
  endfunction

  // Lane arithmetic
  function automatic longint sample_value(input logic [16:0] sample, input longint gain);
    longint coarse;
    longint residue;
    longint step;
    coarse = longint'(sample[6:0]);
    residue = longint'(sample[15:7]);
    step = gain >>> 2;
    return coarse * gain + 16 * residue - (sample[16] ? step : -step);
  endfunction

  function automatic longint pixel_of(input longint p, input longint dgain);
    longint q;
    longint y;
    q = p * dgain;
    y = (q + 64'sd16384) >>> 15;
    if (y < 0) y = 0;
    if (y > PIXEL_MAX) y = PIXEL_MAX;
    return y;
  endfunction

  function automatic longint sign_of(input longint value);
    if (value > 0) return 1;
    if (value < 0) return -1;
    return 0;
  endfunction

  function automatic longint clamp(input longint value, input longint low, input longint high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic longint word_gain(input logic [31:0] word);
    return longint'(word[31:14]);
  endfunction

  function automatic longint word_acc(input logic [31:0] word);
    return longint'($signed(word[13:0]));
  endfunction

  function automatic logic [31:0] make_word(input longint gain, input longint acc);
    logic [17:0] gain_bits;
    logic [13:0] acc_bits;
    gain_bits = gain[17:0];
    acc_bits = acc[13:0];
    return {gain_bits, acc_bits};
  endfunction

endpackage
