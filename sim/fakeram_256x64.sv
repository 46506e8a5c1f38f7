module fakeram_256x64 (
  output logic [64-1:0] rd_out,
  input  logic [8-1:0] addr_in,
  input  logic we_in,
  input  logic [64-1:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [64-1:0] mem [0:256-1];

  // write replaces the word; read data holds until the next read
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
