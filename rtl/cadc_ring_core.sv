// Core ends of the ring handshakes on clk.
// We synchronize each request from the ring and capture its held data while the
// synchronized request is high and our acknowledge is still low. The acknowledge then
// stays high until the request falls. A bank access waits in acc_pending until its
// served pulse comes back through the top's read stages together with the word, and we
// acknowledge it only if the ring still asks for it then.
module cadc_ring_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_req,
  input  logic [28:0] cfg_data,
  output logic        cfg_ack,
  output logic        cfg_need,
  output logic        cfg_valid,
  output logic [28:0] cfg_set,
  input  logic        core_init,
  input  logic        acc_req,
  input  logic        acc_write,
  input  logic [11:0] acc_addr,
  input  logic [31:0] acc_wdata,
  output logic        acc_ack,
  output logic [31:0] acc_rdata,
  output logic        acc_pending,
  output logic        acc_pending_write,
  output logic [11:0] acc_pending_addr,
  output logic [31:0] acc_pending_wdata,
  input  logic        acc_served,
  input  logic [31:0] acc_served_rdata,
  input  logic        clr_req,
  input  logic [3:0]  clr_flags,
  output logic        clr_ack,
  output logic [3:0]  clr_pulse
);

  // Requests from the ring
  logic cfg_req_sync;
  logic acc_req_sync;
  logic clr_req_sync;

  cadc_sync #(.WIDTH(1)) u_cfg_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_req),
    .q     (cfg_req_sync)
  );

  cadc_sync #(.WIDTH(1)) u_acc_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acc_req),
    .q     (acc_req_sync)
  );

  cadc_sync #(.WIDTH(1)) u_clr_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (clr_req),
    .q     (clr_req_sync)
  );

  // Configuration set
  logic cfg_capture;

  assign cfg_capture = cfg_req_sync & ~cfg_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_need <= 1'b0;
      cfg_set <= '0;
    end else begin
      if (cfg_capture) begin
        cfg_ack <= 1'b1;
        cfg_valid <= 1'b1;
        cfg_set <= cfg_data;
      end else if (!cfg_req_sync) begin
        cfg_ack <= 1'b0;
      end
      cfg_need <= core_init & ~cfg_valid & ~cfg_capture;
    end
  end

  // Bank access
  // An access whose request fell while it waited for its word was forgotten by a ring
  // reset. It is still performed, but without an acknowledge, so that a later request
  // cannot be answered with its result. The acknowledge and acc_rdata load on the same
  // edge, so the ring never sees the acknowledge ahead of the word.
  logic acc_capture;
  logic acc_answer;
  logic acc_withdrawn;

  assign acc_capture = acc_req_sync & ~acc_ack & ~acc_pending & core_init;
  assign acc_answer = acc_pending & acc_served & acc_req_sync & ~acc_withdrawn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_pending <= 1'b0;
      acc_withdrawn <= 1'b0;
      acc_ack <= 1'b0;
      acc_pending_write <= 1'b0;
      acc_pending_addr <= '0;
      acc_pending_wdata <= '0;
    end else begin
      if (acc_capture) begin
        acc_pending <= 1'b1;
        acc_pending_write <= acc_write;
        acc_pending_addr <= acc_addr;
        acc_pending_wdata <= acc_wdata;
      end else if (acc_served) begin
        acc_pending <= 1'b0;
      end

      if (acc_pending & acc_served) begin
        acc_withdrawn <= 1'b0;
      end else if (acc_pending & ~acc_req_sync) begin
        acc_withdrawn <= 1'b1;
      end

      if (acc_answer) begin
        acc_ack <= 1'b1;
      end else if (!acc_req_sync) begin
        acc_ack <= 1'b0;
      end
    end
  end

  // Read data for the ring, held without reset so that a core reset cannot change it
  // while the ring samples it
  always_ff @(posedge clk) begin
    if (acc_answer & ~acc_pending_write) begin
      acc_rdata <= acc_served_rdata;
    end
  end

  // Flag clear
  logic clr_capture;

  assign clr_capture = clr_req_sync & ~clr_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clr_ack <= 1'b0;
      clr_pulse <= '0;
    end else begin
      clr_pulse <= clr_capture ? clr_flags : 4'd0;
      if (clr_capture) begin
        clr_ack <= 1'b1;
      end else if (!clr_req_sync) begin
        clr_ack <= 1'b0;
      end
    end
  end

endmodule
