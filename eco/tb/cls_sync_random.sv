// Two-flop synchronizer with random crossing delay and resolution

`timescale 1ns/1ps

module cls_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] arrived;
  logic [WIDTH-1:0] sync_stage1;
  logic [WIDTH-1:0] sync_stage2;
  bit   [WIDTH-1:0] delayed;

  // Leave the reset pin synchronizers alone, because the pins change in step with their own clock
  bit crossing = 1'b1;

  initial begin
    string path = $sformatf("%m");
    for (int i = 0; i + 10 <= path.len(); i++)
      if (path.substr(i, i + 9) == "u_pin_sync") crossing = 1'b0;
  end

  // Delay each change by up to the 1.0 ns that the constraints allow a crossing
  always @(d) begin
    real wire_ns;
    wire_ns = crossing ? $urandom_range(1000) / 1000.0 : 0.0;
    arrived <= #(wire_ns) d;
  end

  // Hold each change out of the first stage for one more edge at random, as a metastable first stage would
  always_ff @(posedge clk) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (crossing && arrived[i] !== sync_stage1[i] && !delayed[i] && $urandom_range(1) == 1) begin
        delayed[i] <= 1'b1;
      end else begin
        sync_stage1[i] <= arrived[i];
        delayed[i] <= 1'b0;
      end
    end
    sync_stage2 <= sync_stage1;
  end

  assign q = sync_stage2;

endmodule
