// Simulation model of fakeram7_64x256

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [255:0] wd_in,
  input  logic [5:0] addr_in,
  input  logic we_in,
  input  logic ce_in,
  input  logic clk
);

  logic [255:0] memory [64];

  always_ff @(posedge clk) begin
    // Spoil the array on an access whose control is unknown
    if ((^{ce_in, we_in, addr_in} === 1'bx) && (ce_in !== 1'b0)) begin
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        for (int i = 0; i < 64; i++) begin
          memory[i] <= 'x;
        end
      end
    end else if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
