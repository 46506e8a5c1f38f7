module mrfc_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic reset,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic [WIDTH-1:0] head,
  output logic empty,
  output logic [$clog2(DEPTH):0] level
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [PTR_W:0] write_ptr;
  logic [PTR_W:0] read_ptr;

  // checks start once reset has been applied
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr <= '0;
      read_ptr <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
    end
  end

  // payload needs no reset
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_ptr[PTR_W-1:0]] <= push_data;
    end
  end

  assign head = entry[read_ptr[PTR_W-1:0]];
  assign level = write_ptr - read_ptr;
  assign empty = write_ptr == read_ptr;

  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      assert (!(push && level == (PTR_W + 1)'(DEPTH)) || pop);
      assert (!(pop && empty));
    end
  end

endmodule
