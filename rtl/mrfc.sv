module mrfc
  import mrfc_pkg::*;
(
  // clocks and resets
  input  logic clk,
  input  logic rst_n,
  input  logic fclk,
  input  logic frst_n,

  // sample input
  input  logic smp_valid,
  output logic smp_ready,
  input  logic [159:0] smp_data,
  input  logic smp_plane,
  input  logic [8:0] smp_tile_x,
  input  logic [10:0] smp_tile_y,
  input  logic smp_row_end,

  // write address
  output logic [3:0] axi_awid,
  output logic [39:0] axi_awaddr,
  output logic [7:0] axi_awlen,
  output logic [2:0] axi_awsize,
  output logic [1:0] axi_awburst,
  output logic axi_awlock,
  output logic [3:0] axi_awcache,
  output logic [2:0] axi_awprot,
  output logic [3:0] axi_awqos,
  output logic axi_awvalid,
  input  logic axi_awready,

  // write data
  output logic [255:0] axi_wdata,
  output logic [31:0] axi_wstrb,
  output logic axi_wlast,
  output logic axi_wvalid,
  input  logic axi_wready,

  // write response
  input  logic [3:0] axi_bid,
  input  logic [1:0] axi_bresp,
  input  logic axi_bvalid,
  output logic axi_bready,

  // pass-through entry
  input  logic mc_in_valid,
  input  logic mc_in_last,
  input  logic [1:0] mc_in_resp,
  input  logic [16:0] mc_in_id,
  input  logic [255:0] mc_in_data,

  // pass-through exit
  output logic mc_out_valid,
  output logic mc_out_last,
  output logic [1:0] mc_out_resp,
  output logic [16:0] mc_out_id,
  output logic [255:0] mc_out_data,

  // register slave
  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [2:0] ahb_hburst,
  input  logic [3:0] ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic irq,

  // test
  input  logic scan_en,
  input  logic test_mode,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

endmodule
