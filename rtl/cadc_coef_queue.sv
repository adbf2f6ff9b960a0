// Coefficient queue of one bank slot, on the free-running clock.
// The feeder keeps it full against credits, one returned for every word that
// the lane pops. The head is always entry 0, so the lane reads it straight
// from a register.
module cadc_coef_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        push,
  input  logic [31:0] push_word,
  input  logic        pop,
  input  logic        hold_next,
  output logic [31:0] head_word,
  output logic        head_valid,
  output logic        credit,
  output logic        busy
);

  localparam int DEPTH = 4;

  logic [31:0] entry [DEPTH];
  logic [2:0]  count;
  logic [2:0]  count_next;
  logic        pop_taken;
  logic [2:0]  write_index;
  logic        push_taken;

  assign head_word = entry[0];
  assign head_valid = count != 3'd0;

  // Occupancy
  assign pop_taken = pop && head_valid;
  assign write_index = count - {2'b00, pop_taken};
  assign push_taken = push && !flush && (write_index < 3'(DEPTH));

  // A row_sync empties the queue, and a word pushed in the same cycle is lost.
  always_comb begin
    if (flush) begin
      count_next = 3'd0;
    end else begin
      count_next = write_index + {2'b00, push_taken};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 3'd0;
    end else begin
      count <= count_next;
    end
  end

  // Storage, shifted toward the head on a pop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        entry[i] <= '0;
      end
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push_taken && write_index == 3'(i)) begin
          entry[i] <= push_word;
        end else if (pop_taken && i < DEPTH - 1) begin
          entry[i] <= entry[(i + 1) % DEPTH];
        end
      end
    end
  end

  // Credit and busy to the feeder
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= 1'b0;
      busy <= 1'b0;
    end else begin
      credit <= pop_taken;
      busy <= (count_next != 3'd0) || hold_next;
    end
  end

endmodule
