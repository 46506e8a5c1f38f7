module mrfc_map (
  input  logic clk,

  input  logic write,
  input  logic write_buf,
  input  logic [7:0] write_addr,
  input  logic [31:0] write_data,

  input  logic read,
  input  logic read_buf,
  input  logic [7:0] read_addr,
  output logic [63:0] read_data
);

  // the read data of both buffers go out, so no select needs a register here
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic write_here;
    logic read_here;

    assign write_here = write && write_buf == 1'(b);
    assign read_here = read && read_buf == 1'(b);

    mrfc_sram_map u_sram (
      .clk(clk),
      .enable(write_here || read_here),
      .write(write_here),
      .address(write_here ? write_addr : read_addr),
      .write_data(write_data),
      .read_data(read_data[32*b +: 32])
    );
  end

endmodule
