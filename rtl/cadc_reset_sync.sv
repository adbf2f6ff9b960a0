// Reset synchronizer, asserted asynchronously and released on clk
module cadc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic release_stage1;
  logic release_stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_stage1 <= 1'b0;
      release_stage2 <= 1'b0;
    end else begin
      release_stage1 <= 1'b1;
      release_stage2 <= release_stage1;
    end
  end

  // Scan takes the reset straight from the pin so that it stays controllable.
  assign rst_n_sync = scan_mode ? rst_n : release_stage2;

endmodule
