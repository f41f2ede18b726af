// reset synchronizer
module rbd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic reset
);

  // release through two asynchronously cleared flops
  logic release_meta;
  logic release_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_meta <= 1'b0;
      release_sync <= 1'b0;
    end else begin
      release_meta <= 1'b1;
      release_sync <= release_meta;
    end
  end

  // Retime the assertion through two flops without reset, so that the
  // asynchronous clear never reaches functional logic or a gate enable untimed.
  logic reset_retime;
  logic reset_sync;

  always_ff @(posedge clk) begin
    reset_retime <= ~release_sync;
    reset_sync <= reset_retime;
  end

  // take the pin directly in scan shift
  assign reset = scan_mode ? ~rst_n : reset_sync;

endmodule
