// Column lane, stages S1 to S6 on the lane's gated clock.
// A sample is scaled by its column gain and resolved to v over S1 and S2. A
// signal sample then forms v_s - v_r - B, takes the digital gain over two
// stages and is rounded and saturated. A reset sample is compared with its
// slot's running reference instead, and the dither-signed deviation updates
// the column's word as the signal sample enters S3, if its dither differs
// from the one recorded in bit 0 of the accumulator.
module cadc_lane #(
  parameter int SLOTS = 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                issue_valid,
  input  logic                issue_signal,
  input  logic                issue_slot,
  input  logic [16:0]         issue_sample,
  input  logic [17:0]         issue_gain,
  input  logic [32*SLOTS-1:0] held_word,
  input  logic [16:0]         black_negated,
  input  logic [11:0]         dgain,
  input  logic                cal_en,
  input  logic                cal_step,
  output logic                active,
  output logic [SLOTS-1:0]    hold_next,
  output logic [SLOTS-1:0]    wb_valid,
  output logic [32*SLOTS-1:0] wb_word,
  output logic                pix_valid,
  output logic [14*SLOTS-1:0] pixel
);

  localparam int WIDE = 38;

  // 3:2 compressor, carry already at its weight
  function automatic logic [WIDE-1:0] compress_sum(
    input logic [WIDE-1:0] a,
    input logic [WIDE-1:0] b,
    input logic [WIDE-1:0] c
  );
    return a ^ b ^ c;
  endfunction

  function automatic logic [WIDE-1:0] compress_carry(
    input logic [WIDE-1:0] a,
    input logic [WIDE-1:0] b,
    input logic [WIDE-1:0] c
  );
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Kogge-Stone adder. We spell the prefix tree out, because the default
  // adder mapping comes out of ABC as a near-ripple chain of about 6 ns at
  // the slow corner.
  function automatic logic [WIDE-1:0] prefix_add(
    input logic [WIDE-1:0] a,
    input logic [WIDE-1:0] b
  );
    logic [WIDE-1:0] propagate;
    logic [WIDE-1:0] group_generate;
    logic [WIDE-1:0] group_propagate;
    propagate = a ^ b;
    group_generate = a & b;
    group_propagate = propagate;
    // Each level is one vector step, which keeps simulation fast
    for (int distance = 1; distance < WIDE; distance = 2 * distance) begin
      group_generate = group_generate | (group_propagate & (group_generate << distance));
      group_propagate = group_propagate & ((group_propagate << distance) | ((WIDE'(1) << distance) - WIDE'(1)));
    end
    return propagate ^ {group_generate[WIDE-2:0], 1'b0};
  endfunction

  // Sample flags
  // From S4 on only signal samples matter, so one flag carries both.
  logic s1_valid;
  logic s1_signal;
  logic s1_slot;
  logic s2_valid;
  logic s2_signal;
  logic s2_slot;
  logic s3_valid;
  logic s3_signal;
  logic s3_slot;
  logic s4_signal;
  logic s4_slot;
  logic s5_signal;
  logic s5_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_signal <= 1'b0;
      s1_slot <= 1'b0;
      s2_valid <= 1'b0;
      s2_signal <= 1'b0;
      s2_slot <= 1'b0;
      s3_valid <= 1'b0;
      s3_signal <= 1'b0;
      s3_slot <= 1'b0;
      s4_signal <= 1'b0;
      s4_slot <= 1'b0;
      s5_signal <= 1'b0;
      s5_slot <= 1'b0;
    end else begin
      s1_valid <= issue_valid;
      s1_signal <= issue_signal;
      s1_slot <= issue_slot;
      s2_valid <= s1_valid;
      s2_signal <= s1_signal;
      s2_slot <= s1_slot;
      s3_valid <= s2_valid;
      s3_signal <= s2_signal;
      s3_slot <= s2_slot;
      s4_signal <= s3_valid && s3_signal;
      s4_slot <= s3_slot;
      s5_signal <= s4_signal;
      s5_slot <= s4_slot;
    end
  end

  // Words still owned by the lane after this edge
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      hold_next[k] = (issue_valid && issue_signal && issue_slot == 1'(k))
                  || (s1_valid && s1_signal && s1_slot == 1'(k))
                  || (s2_valid && s2_signal && s2_slot == 1'(k));
    end
  end

  assign active = s1_valid || s2_valid || s3_valid || s4_signal || s5_signal || pix_valid || (|wb_valid);

  // S1: coarse count times gain, residue and dither term, nine rows to two
  // For a positive step the dither row is G/4 inverted, and the +1 that
  // completes the negation rides in bit 0 of the residue row.
  logic [6:0]      coarse;
  logic [8:0]      residue;
  logic            dither;
  logic [WIDE-1:0] coarse_row [7];
  logic [WIDE-1:0] residue_row;
  logic [WIDE-1:0] dither_row;
  logic [WIDE-1:0] sample_sum_a [3];
  logic [WIDE-1:0] sample_carry_a [3];
  logic [WIDE-1:0] sample_sum_b [2];
  logic [WIDE-1:0] sample_carry_b [2];
  logic [WIDE-1:0] sample_sum_c;
  logic [WIDE-1:0] sample_carry_c;
  logic [25:0]     sample_sum;
  logic [25:0]     sample_carry;

  assign coarse = issue_sample[6:0];
  assign residue = issue_sample[15:7];
  assign dither = issue_sample[16];

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      coarse_row[k] = WIDE'(issue_gain & {18{coarse[k]}}) << k;
    end
  end

  assign residue_row = WIDE'({residue, 3'b000, dither});
  assign dither_row = {WIDE{dither}} ^ WIDE'(issue_gain[17:2]);

  assign sample_sum_a[0] = compress_sum(coarse_row[0], coarse_row[1], coarse_row[2]);
  assign sample_carry_a[0] = compress_carry(coarse_row[0], coarse_row[1], coarse_row[2]);
  assign sample_sum_a[1] = compress_sum(coarse_row[3], coarse_row[4], coarse_row[5]);
  assign sample_carry_a[1] = compress_carry(coarse_row[3], coarse_row[4], coarse_row[5]);
  assign sample_sum_a[2] = compress_sum(coarse_row[6], residue_row, dither_row);
  assign sample_carry_a[2] = compress_carry(coarse_row[6], residue_row, dither_row);
  assign sample_sum_b[0] = compress_sum(sample_sum_a[0], sample_carry_a[0], sample_sum_a[1]);
  assign sample_carry_b[0] = compress_carry(sample_sum_a[0], sample_carry_a[0], sample_sum_a[1]);
  assign sample_sum_b[1] = compress_sum(sample_carry_a[1], sample_sum_a[2], sample_carry_a[2]);
  assign sample_carry_b[1] = compress_carry(sample_carry_a[1], sample_sum_a[2], sample_carry_a[2]);
  assign sample_sum_c = compress_sum(sample_sum_b[0], sample_carry_b[0], sample_sum_b[1]);
  assign sample_carry_c = compress_carry(sample_sum_b[0], sample_carry_b[0], sample_sum_b[1]);
  assign sample_sum = 26'(compress_sum(sample_sum_c, sample_carry_c, sample_carry_b[1]));
  assign sample_carry = 26'(compress_carry(sample_sum_c, sample_carry_c, sample_carry_b[1]));

  logic [25:0] s1_sum;
  logic [25:0] s1_carry;
  logic        s1_dither;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_sum <= '0;
      s1_carry <= '0;
      s1_dither <= 1'b0;
    end else begin
      s1_sum <= sample_sum;
      s1_carry <= sample_carry;
      s1_dither <= dither;
    end
  end

  // S2: final add
  logic [25:0] sample_value;

  assign sample_value = 26'(prefix_add(WIDE'(s1_sum), WIDE'(s1_carry)));

  logic [25:0] s2_value;
  logic        s2_dither;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_value <= '0;
      s2_dither <= 1'b0;
    end else begin
      s2_value <= sample_value;
      s2_dither <= s1_dither;
    end
  end

  // S3: one subtraction for both phases
  // A signal sample forms v_s - v_r - B, and a reset sample v_r - m against
  // its slot's reference. The black row is zero for a reset sample, and the
  // +1 that completes ~subtrahend fills the free bit 0 of the carry.
  logic [25:0]      reset_value [SLOTS];
  logic [25:0]      reference [SLOTS];
  logic [SLOTS-1:0] reference_loaded;
  logic [25:0]      subtrahend;
  logic [WIDE-1:0]  minuend_row;
  logic [WIDE-1:0]  subtrahend_row;
  logic [WIDE-1:0]  black_row;
  logic [26:0]      difference_sum;
  logic [26:0]      difference_carry;
  logic [26:0]      difference;

  always_comb begin
    subtrahend = s2_signal ? reset_value[0] : reference[0];
    for (int k = 1; k < SLOTS; k++) begin
      if (s2_slot == 1'(k)) begin
        subtrahend = s2_signal ? reset_value[k] : reference[k];
      end
    end
  end

  assign minuend_row = WIDE'(signed'(s2_value));
  assign subtrahend_row = ~WIDE'(signed'(subtrahend));
  assign black_row = s2_signal ? WIDE'(signed'(black_negated)) : '0;
  assign difference_sum = 27'(compress_sum(minuend_row, subtrahend_row, black_row));
  assign difference_carry = 27'(compress_carry(minuend_row, subtrahend_row, black_row)) | 27'd1;
  assign difference = 27'(prefix_add(WIDE'(difference_sum), WIDE'(difference_carry)));

  logic [26:0] s3_difference;
  logic        s3_dither;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < SLOTS; k++) begin
        reset_value[k] <= '0;
      end
      s3_difference <= '0;
      s3_dither <= 1'b0;
    end else begin
      for (int k = 0; k < SLOTS; k++) begin
        if (s2_valid && !s2_signal && s2_slot == 1'(k)) begin
          reset_value[k] <= s2_value;
        end
      end
      s3_difference <= difference;
      s3_dither <= s2_dither;
    end
  end

  // S4: term of a reset sample and the reference step
  // The deviation is taken in steps of 8 counts and clamped to 7 bits. The
  // term is twice that plus one, so the negative term is the inverted
  // deviation with bit 0 set. The first reset sample of a slot after a core
  // reset loads m with its own value and gives no term.
  logic [25:0] column_reference;
  logic        column_loaded;
  logic [25:0] column_reset;
  logic        deviation_high;
  logic        deviation_low;
  logic [6:0]  deviation;
  logic [7:0]  term_next;
  logic        term_keep;
  logic [25:0] reference_next;
  logic        reference_update;

  always_comb begin
    column_reference = reference[0];
    column_loaded = reference_loaded[0];
    column_reset = reset_value[0];
    for (int k = 1; k < SLOTS; k++) begin
      if (s3_slot == 1'(k)) begin
        column_reference = reference[k];
        column_loaded = reference_loaded[k];
        column_reset = reset_value[k];
      end
    end
  end

  assign deviation_high = !s3_difference[26] && (s3_difference[25:9] != '0);
  assign deviation_low = s3_difference[26] && (s3_difference[25:9] != '1);

  always_comb begin
    if (deviation_high) begin
      deviation = 7'h3F;
    end else if (deviation_low) begin
      deviation = 7'h40;
    end else begin
      deviation = s3_difference[9:3];
    end
  end

  assign term_next = !column_loaded ? 8'd0 : {s3_dither ? deviation : ~deviation, 1'b1};
  assign reference_next = column_loaded ? 26'(prefix_add(WIDE'(column_reference), WIDE'(signed'(deviation[6:1])))) : column_reset;
  assign reference_update = s3_valid && !s3_signal;

  logic [7:0] term [SLOTS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_loaded <= '0;
      for (int k = 0; k < SLOTS; k++) begin
        reference[k] <= '0;
        term[k] <= '0;
      end
    end else begin
      for (int k = 0; k < SLOTS; k++) begin
        if (reference_update && s3_slot == 1'(k)) begin
          reference_loaded[k] <= 1'b1;
          reference[k] <= reference_next;
          term[k] <= term_keep ? term_next : 8'd0;
        end
      end
    end
  end

  // Word update, as the signal sample enters S3
  // The raw word moves from the input stage into the write-back register one
  // cycle earlier and is updated in place. The gain step needs only the sign
  // of a1 and whether a1 >> 1 is zero, which a 10-bit sum gives, because a
  // term of at most 127 cannot carry an accumulator outside -256 to 255 to
  // 0 or 1.
  logic        update_valid;
  logic [7:0]  column_term;
  logic [31:0] column_word;
  logic [17:0] gain;
  logic [13:0] accumulator;
  logic        accumulator_far;
  logic [7:0]  term_operand;
  logic [14:0] sum_direct;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0]  near_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        near_zero;
  logic        near_negative;
  logic        sum_negative_direct;
  logic        sum_zero_direct;
  logic [14:0] accumulator_sum;
  logic        sum_negative;
  logic        sum_zero;
  logic [13:0] accumulator_clamped;
  logic [17:0] gain_up;
  logic [17:0] gain_down;
  logic [17:0] gain_next;
  logic [31:0] word_next;

  // Gain steps as bit logic, not as adders, so that synthesis cannot share
  // one adder behind the step decision and put it on the update path.
  function automatic logic [17:0] increment(input logic [17:0] x);
    logic [17:0] toggle;
    for (int i = 0; i < 18; i++) begin
      toggle[i] = &(x | ~(18'h3FFFF >> (18 - i)));
    end
    return x ^ toggle;
  endfunction

  function automatic logic [17:0] decrement(input logic [17:0] x);
    logic [17:0] toggle;
    for (int i = 0; i < 18; i++) begin
      toggle[i] = ~|(x & (18'h3FFFF >> (18 - i)));
    end
    return x ^ toggle;
  endfunction

  // A + B + carry == 0, without the carry chain
  function automatic logic sum_is_zero(
    input logic [8:0] a,
    input logic [8:0] b,
    input logic       carry
  );
    return (a ^ b) == {a[7:0] | b[7:0], carry};
  endfunction

  assign update_valid = s2_valid && s2_signal;

  always_comb begin
    column_term = term[0];
    column_word = wb_word[31:0];
    for (int k = 1; k < SLOTS; k++) begin
      if (s2_slot == 1'(k)) begin
        column_term = term[k];
        column_word = wb_word[32*k +: 32];
      end
    end
  end

  assign gain = column_word[31:14];
  assign accumulator = column_word[13:0];
  assign accumulator_far = (accumulator[13:8] != '0) && (accumulator[13:8] != '1);

  // Sums for the counted term. a1 >> 1 is zero when both halves and the carry
  // of their bits 0 add up to zero.
  assign sum_direct = 15'(prefix_add(WIDE'(signed'(accumulator)), WIDE'(signed'(term_operand))));
  assign near_sum = 10'(prefix_add(WIDE'(signed'(accumulator[9:0])), WIDE'(signed'(term_operand))));
  assign near_negative = near_sum[9];
  assign near_zero = sum_is_zero(accumulator[9:1], {{2{term_operand[7]}}, term_operand[7:1]},
                                 accumulator[0] & term_operand[0]);
  assign sum_negative_direct = accumulator_far ? accumulator[13] : near_negative;
  assign sum_zero_direct = !accumulator_far && near_zero;

  if (SLOTS == 1) begin : g_term_bypass
    // At four lanes a signal sample can follow its reset sample in the next
    // cycle. The term is then not yet in term[], so it is formed here from S3,
    // with the clamped cases summed beside the adder. The word may already
    // have left held_word by S3, so the count is decided here as well.
    logic        s3_term_bypass;
    logic        term_dither;
    logic        term_counted;
    logic        bypass_clamped;
    logic        bypass_up;
    logic [14:0] sum_plus;
    logic [14:0] sum_minus;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        s3_term_bypass <= 1'b0;
        term_dither <= 1'b0;
      end else begin
        s3_term_bypass <= s2_valid && !s2_signal && s1_valid && s1_signal;
        if (reference_update) begin
          term_dither <= s3_dither;
        end
      end
    end

    assign term_keep = 1'b1;
    assign term_counted = s3_term_bypass ? column_loaded && s3_dither != accumulator[0]
                                         : term_dither != accumulator[0];
    assign term_operand = !term_counted ? 8'd0
                        : s3_term_bypass ? {s3_difference[9:3] ^ {7{!s3_dither}}, 1'b1}
                        : column_term;
    assign bypass_clamped = s3_term_bypass && term_counted && (deviation_high || deviation_low);
    assign bypass_up = deviation_high == s3_dither;
    assign sum_plus = 15'(prefix_add(WIDE'(signed'(accumulator)), WIDE'(15'd127)));
    assign sum_minus = 15'(prefix_add(WIDE'(signed'(accumulator)), WIDE'(-15'sd127)));

    always_comb begin
      accumulator_sum = sum_direct;
      sum_negative = sum_negative_direct;
      sum_zero = sum_zero_direct;
      if (bypass_clamped) begin
        accumulator_sum = bypass_up ? sum_plus : sum_minus;
        sum_negative = bypass_up ? sum_plus[14] : sum_minus[14];
        sum_zero = bypass_up ? accumulator == -14'sd127 || accumulator == -14'sd126
                             : accumulator == 14'd127 || accumulator == 14'd128;
      end
    end
  end else begin : g_term_stored
    // At two lanes the word waits in held_word from the column's reset sample
    // to its signal sample, so the count is decided in S3 and a term that does
    // not count is stored as 0. That keeps the decision off the update path.
    logic held_dither;

    always_comb begin
      held_dither = held_word[0];
      for (int k = 1; k < SLOTS; k++) begin
        if (s3_slot == 1'(k)) begin
          held_dither = held_word[32*k];
        end
      end
    end

    assign term_keep = s3_dither != held_dither;
    assign term_operand = column_term;
    assign accumulator_sum = sum_direct;
    assign sum_negative = sum_negative_direct;
    assign sum_zero = sum_zero_direct;
  end

  always_comb begin
    if (accumulator_sum[14] != accumulator_sum[13]) begin
      accumulator_clamped = accumulator_sum[14] ? 14'h2000 : 14'h1FFF;
    end else begin
      accumulator_clamped = accumulator_sum[13:0];
    end
  end

  assign gain_up = (gain == 18'h3FFFF) ? gain : increment(gain);
  assign gain_down = (gain == 18'd0) ? gain : decrement(gain);

  always_comb begin
    if (sum_negative) begin
      gain_next = gain_down;
    end else if (!sum_zero) begin
      gain_next = gain_up;
    end else begin
      gain_next = gain;
    end
  end

  always_comb begin
    if (!cal_en) begin
      word_next = column_word;
    end else if (cal_step) begin
      word_next = {gain_next, 13'd0, accumulator_clamped[0]};
    end else begin
      word_next = {gain, accumulator_clamped};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_valid <= '0;
      wb_word <= '0;
    end else begin
      for (int k = 0; k < SLOTS; k++) begin
        wb_valid[k] <= update_valid && s2_slot == 1'(k);
        if (update_valid && s2_slot == 1'(k)) begin
          wb_word[32*k +: 32] <= word_next;
        end else if (s1_valid && s1_signal && s1_slot == 1'(k)) begin
          wb_word[32*k +: 32] <= held_word[32*k +: 32];
        end
      end
    end
  end

  // S4: digital gain, radix-4 Booth, eight rows to two
  // K is unsigned, so its top digit is 0 or +1 and seven digits cover it.
  // Each row is d * p in 28 bits with the sign bit inverted, and the +1 of a
  // negative row sits in the free bits of the next row. The inverted signs
  // cost -2^27 * (1 + 4 + ... + 4^6), which is 683 * 2^27 modulo 2^38 and
  // goes in as a constant row.
  logic [27:0]     multiplicand;
  logic [6:0]      digit_one;
  logic [6:0]      digit_two;
  logic [6:0]      digit_negative;
  logic [27:0]     partial [7];
  logic [WIDE-1:0] product_row [8];
  logic [WIDE-1:0] product_sum_a [2];
  logic [WIDE-1:0] product_carry_a [2];
  logic [WIDE-1:0] product_sum_b [2];
  logic [WIDE-1:0] product_carry_b [2];
  logic [WIDE-1:0] product_sum_c;
  logic [WIDE-1:0] product_carry_c;
  logic [WIDE-1:0] product_sum;
  logic [WIDE-1:0] product_carry;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [14:0]     product_low;
  /* verilator lint_on UNUSEDSIGNAL */

  assign multiplicand = {s3_difference[26], s3_difference};

  always_comb begin
    logic [14:0] gain_bits;
    gain_bits = {2'b00, dgain, 1'b0};
    for (int i = 0; i < 7; i++) begin
      digit_one[i] = gain_bits[2*i+1] ^ gain_bits[2*i];
      digit_two[i] = (gain_bits[2*i+2] && !gain_bits[2*i+1] && !gain_bits[2*i])
                  || (!gain_bits[2*i+2] && gain_bits[2*i+1] && gain_bits[2*i]);
      digit_negative[i] = gain_bits[2*i+2];
    end
  end

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      partial[i] = ((multiplicand & {28{digit_one[i]}}) | ({multiplicand[26:0], 1'b0} & {28{digit_two[i]}}))
                 ^ {28{digit_negative[i]}};
      product_row[i] = WIDE'({!partial[i][27], partial[i][26:0]}) << (2 * i);
      if (i > 0) begin
        product_row[i][2*i-2] = digit_negative[i-1];
      end
    end
    product_row[7] = WIDE'(38'd683 << 27);
  end

  assign product_sum_a[0] = compress_sum(product_row[0], product_row[1], product_row[2]);
  assign product_carry_a[0] = compress_carry(product_row[0], product_row[1], product_row[2]);
  assign product_sum_a[1] = compress_sum(product_row[3], product_row[4], product_row[5]);
  assign product_carry_a[1] = compress_carry(product_row[3], product_row[4], product_row[5]);
  assign product_sum_b[0] = compress_sum(product_sum_a[0], product_carry_a[0], product_sum_a[1]);
  assign product_carry_b[0] = compress_carry(product_sum_a[0], product_carry_a[0], product_sum_a[1]);
  assign product_sum_b[1] = compress_sum(product_carry_a[1], product_row[6], product_row[7]);
  assign product_carry_b[1] = compress_carry(product_carry_a[1], product_row[6], product_row[7]);
  assign product_sum_c = compress_sum(product_sum_b[0], product_carry_b[0], product_sum_b[1]);
  assign product_carry_c = compress_carry(product_sum_b[0], product_carry_b[0], product_sum_b[1]);
  assign product_sum = compress_sum(product_sum_c, product_carry_c, product_carry_b[1]);
  assign product_carry = compress_carry(product_sum_c, product_carry_c, product_carry_b[1]);

  // Rounding looks at nothing below bit 14 of q, so the low bits are resolved
  // here down to their carry into bit 14.
  assign product_low = 15'(prefix_add(WIDE'(product_sum[13:0]), WIDE'(product_carry[13:0])));

  logic [23:0] s4_product_sum;
  logic [23:0] s4_product_carry;
  logic        s4_product_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_product_sum <= '0;
      s4_product_carry <= '0;
      s4_product_low <= 1'b0;
    end else begin
      s4_product_sum <= product_sum[37:14];
      s4_product_carry <= product_carry[37:14];
      s4_product_low <= product_low[14];
    end
  end

  // S5: q >> 14
  // The carry from the low bits enters as a bit below both operands.
  logic [23:0] product_scaled;
  logic        scaled_high;

  assign product_scaled = 24'(prefix_add(WIDE'({s4_product_sum, s4_product_low}),
                                         WIDE'({s4_product_carry, s4_product_low})) >> 1);
  assign scaled_high = product_scaled[22:15] != '0;

  logic [14:0] s5_scaled;
  logic        s5_negative;
  logic        s5_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_scaled <= '0;
      s5_negative <= 1'b0;
      s5_high <= 1'b0;
    end else begin
      s5_scaled <= product_scaled[14:0];
      s5_negative <= product_scaled[23];
      s5_high <= scaled_high;
    end
  end

  // S6: round half up, saturate
  logic [14:0] rounded;
  logic [13:0] pixel_next;

  assign rounded = 15'(({1'b0, s5_scaled} + 16'd1) >> 1);

  always_comb begin
    if (s5_negative) begin
      pixel_next = 14'd0;
    end else if (s5_high || rounded[14]) begin
      pixel_next = 14'h3FFF;
    end else begin
      pixel_next = rounded[13:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
      pixel <= '0;
    end else begin
      for (int k = 0; k < SLOTS; k++) begin
        if (s5_signal && s5_slot == 1'(k)) begin
          pixel[14*k +: 14] <= pixel_next;
        end
      end
      pix_valid <= s5_signal && s5_slot == 1'(SLOTS - 1);
    end
  end

endmodule
