// two-stage synchronizer
module rbd_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] capture;

  always_ff @(posedge clk) begin
    if (reset) begin
      capture <= '0;
      data_out <= '0;
    end else begin
      capture <= data_in;
      data_out <= capture;
    end
  end

endmodule
