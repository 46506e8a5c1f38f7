module mrfc_regs_ahb (
  input  logic fclk,
  input  logic fabric_reset,

  // bus
  input  logic ahb_hsel,
  // low address bits and htrans[0] unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // register file
  output logic write,
  output logic [9:0] write_address,
  output logic [31:0] write_data,
  output logic [9:0] read_address,
  input  logic [31:0] read_data
);

  logic address_phase;
  logic word_size;
  logic waiting;
  logic completing;
  logic write_completing;

  logic access_valid;
  logic access_write;
  logic access_error;
  logic [9:0] access_address;

  assign address_phase = ahb_hready && ahb_hsel && ahb_htrans[1];
  assign word_size = ahb_hsize == 3'd2;
  assign waiting = access_valid && !ahb_hready;
  assign completing = access_valid && ahb_hready;
  assign write_completing = completing && access_write && !access_error;

  // address phase capture
  // These flops take no reset, to keep an access that is captured while the
  // synchronized reset is still releasing. The valid flop is cleared only
  // when the bus is ready and offers no access to this slave.
  always_ff @(posedge fclk) begin
    if (!waiting) begin
      access_valid <= address_phase;
    end
  end

  always_ff @(posedge fclk) begin
    if (!waiting && address_phase) begin
      access_write <= ahb_hwrite;
      access_error <= !word_size;
      access_address <= ahb_haddr[11:2];
    end
  end

  // register file port
  assign write = write_completing;
  assign write_address = access_address;
  assign write_data = ahb_hwdata;
  assign read_address = waiting ? access_address : ahb_haddr[11:2];

  // response
  // A read directly after a write waits one cycle, so it returns the state
  // after the write. Every access waits while the fabric reset is applied.
  always_ff @(posedge fclk) begin
    if (waiting && access_error) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b1;
    end else if (waiting) begin
      ahb_hreadyout <= !fabric_reset;
      ahb_hresp <= 1'b0;
    end else if (address_phase && !word_size) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b1;
    end else if (address_phase && (fabric_reset || (!ahb_hwrite && write_completing))) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b0;
    end else begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end
  end

  // read data
  always_ff @(posedge fclk) begin
    if (fabric_reset) begin
      ahb_hrdata <= 32'd0;
    end else if (waiting && !access_write && !access_error) begin
      ahb_hrdata <= read_data;
    end else if (!waiting && address_phase && word_size && !ahb_hwrite && !write_completing) begin
      ahb_hrdata <= read_data;
    end
  end

endmodule
