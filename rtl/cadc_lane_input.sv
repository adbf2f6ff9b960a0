// Input stage S0 of a lane, on the free-running clock.
// The stage registers the lane's samples of a bus cycle and keeps the reset
// and signal phase from the order of taken samples. It passes the samples to
// the lane one a cycle, slot 0 first. A reset sample pops its slot's queue as
// it leaves, and the word is held here until the lane moves it into the
// write-back register behind the signal sample of its column.
module cadc_lane_input #(
  parameter int SLOTS = 1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                restart,
  input  logic                take,
  input  logic [17*SLOTS-1:0] sample,
  input  logic [32*SLOTS-1:0] head_word,
  input  logic [SLOTS-1:0]    head_valid,
  output logic [SLOTS-1:0]    pop,
  output logic [SLOTS-1:0]    hold_next,
  output logic                issue_valid,
  output logic                issue_signal,
  output logic                issue_slot,
  output logic [16:0]         issue_sample,
  output logic [17:0]         issue_gain,
  output logic [32*SLOTS-1:0] held_word
);

  logic             phase_signal;
  logic [SLOTS-1:0] waiting;
  logic             waiting_signal;
  logic [16:0]      waiting_sample [SLOTS];
  logic [SLOTS-1:0] issue_select;
  logic [SLOTS-1:0] held;

  // Phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_signal <= 1'b0;
    end else if (restart) begin
      phase_signal <= 1'b0;
    end else if (take) begin
      phase_signal <= !phase_signal;
    end
  end

  // Sample registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= '0;
      waiting_signal <= 1'b0;
      for (int k = 0; k < SLOTS; k++) begin
        waiting_sample[k] <= '0;
      end
    end else if (take) begin
      waiting <= '1;
      waiting_signal <= phase_signal;
      for (int k = 0; k < SLOTS; k++) begin
        waiting_sample[k] <= sample[17*k +: 17];
      end
    end else begin
      waiting <= waiting & ~issue_select;
    end
  end

  // Issue, slot 0 first
  assign issue_slot = (SLOTS > 1) && !waiting[0];
  assign issue_valid = |waiting;
  assign issue_signal = waiting_signal;

  always_comb begin
    issue_sample = waiting_sample[0];
    issue_gain = waiting_signal ? held_word[31:14] : head_word[31:14];
    for (int k = 0; k < SLOTS; k++) begin
      issue_select[k] = waiting[k] && (issue_slot == 1'(k));
      if (issue_slot == 1'(k)) begin
        issue_sample = waiting_sample[k];
        issue_gain = waiting_signal ? held_word[32*k+14 +: 18] : head_word[32*k+14 +: 18];
      end
    end
  end

  // Word held from the reset sample to the signal sample
  assign pop = issue_select & head_valid & {SLOTS{!waiting_signal}};

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      if (restart) begin
        hold_next[k] = 1'b0;
      end else if (pop[k]) begin
        hold_next[k] = 1'b1;
      end else if (issue_select[k] && waiting_signal) begin
        hold_next[k] = 1'b0;
      end else begin
        hold_next[k] = held[k];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
      held_word <= '0;
    end else begin
      held <= hold_next;
      for (int k = 0; k < SLOTS; k++) begin
        if (pop[k]) begin
          held_word[32*k +: 32] <= head_word[32*k +: 32];
        end
      end
    end
  end

endmodule
