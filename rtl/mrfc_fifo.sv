module mrfc_fifo
  import mrfc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  input  logic push,
  input  logic [DATA_W-1:0] push_data,
  output logic high,

  output logic [8:0] count,
  input  logic pop,
  output logic [DATA_W-1:0] pop_data
);

  // words held, skid included, above which the packer stops the chooser
  localparam logic [8:0] HIGH_MARK = 9'd224;

  logic reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // checks start once reset has been applied
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // pointers carry a wrap bit, word w sits in macro w mod 4 at address w/4
  logic [8:0] push_ptr;
  logic [8:0] front_ptr;
  logic [8:0] read_ptr;

  // skid slot m holds the next word for macro m
  logic [3:0] pending;
  logic [5:0] slot_addr [4];
  logic [DATA_W-1:0] slot_data [4];
  logic [3:0] slot_load;
  logic [3:0] slot_clk;

  logic [3:0] read_now;
  logic [3:0] write_now;
  logic [3:0] pending_left;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      slot_load[m] = push && push_ptr[1:0] == 2'(m);
      read_now[m] = pop && read_ptr[1:0] == 2'(m);
      write_now[m] = pending[m] && !read_now[m];
      pending_left[m] = pending[m] && !write_now[m];
    end
  end

  // written front: skip the skid words already written, oldest first
  logic [2:0] skid_words;
  logic [2:0] front_step;
  logic [8:0] front_next;
  logic [8:0] read_next;

  assign skid_words = 3'(push_ptr - front_ptr);

  always_comb begin
    front_step = 3'd0;
    for (int i = 0; i < 4; i++) begin
      if (front_step == 3'(i) && 3'(i) < skid_words && !pending_left[2'(front_ptr[1:0] + 2'(i))]) begin
        front_step = 3'(i + 1);
      end
    end
  end

  assign front_next = front_ptr + 9'(front_step);
  assign read_next = read_ptr + 9'(pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      push_ptr <= '0;
      front_ptr <= '0;
      read_ptr <= '0;
      pending <= '0;
      count <= '0;
      high <= 1'b0;
    end else begin
      push_ptr <= push_ptr + 9'(push);
      front_ptr <= front_next;
      read_ptr <= read_next;
      pending <= pending_left | slot_load;
      count <= front_next - read_next;
      high <= 9'(push_ptr - read_ptr) > HIGH_MARK;
    end
  end

  // skid slots
  for (genvar m = 0; m < 4; m++) begin : g_slot
    mrfc_clock_gate u_slot_gate (
      .clk(clk),
      .enable(slot_load[m]),
      .test_enable(test_enable),
      .gated_clk(slot_clk[m])
    );

    logic [DATA_W-1:0] data;
    logic [5:0] addr;

    always_ff @(posedge slot_clk[m]) begin
      data <= push_data;
      addr <= push_ptr[7:2];
    end

    assign slot_data[m] = data;
    assign slot_addr[m] = addr;
  end

  // macro controls, registered next to the macros
  logic [3:0] macro_enable;
  logic [3:0] macro_write;
  logic [5:0] macro_addr [4];
  logic [DATA_W-1:0] macro_data [4];

  always_ff @(posedge clk) begin
    if (reset) begin
      macro_enable <= '0;
      macro_write <= '0;
    end else begin
      macro_enable <= read_now | write_now;
      macro_write <= write_now;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      macro_addr[m] <= read_now[m] ? read_ptr[7:2] : slot_addr[m];
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_macro
    mrfc_sram_fifo u_sram (
      .clk(clk),
      .enable(macro_enable[m]),
      .write(macro_write[m]),
      .address(macro_addr[m]),
      .write_data(slot_data[m]),
      .read_data(macro_data[m])
    );
  end

  // read data two edges after the controls
  logic read_valid1;
  logic read_valid2;
  logic [1:0] read_macro1;
  logic [1:0] read_macro2;
  logic pop_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid1 <= 1'b0;
      read_valid2 <= 1'b0;
    end else begin
      read_valid1 <= pop;
      read_valid2 <= read_valid1;
    end
  end

  always_ff @(posedge clk) begin
    read_macro1 <= read_ptr[1:0];
    read_macro2 <= read_macro1;
  end

  mrfc_clock_gate u_pop_gate (
    .clk(clk),
    .enable(read_valid2),
    .test_enable(test_enable),
    .gated_clk(pop_clk)
  );

  always_ff @(posedge pop_clk) begin
    pop_data <= macro_data[read_macro2];
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      assert (!pop || count != 9'd0);
      assert (!push || 9'(push_ptr - read_ptr) < 9'd256);
      assert ((slot_load & pending) == 4'd0);
    end
  end

endmodule
