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

  // resets
  logic core_rst_n;
  logic fabric_rst_n;

  mrfc_reset_sync u_core_reset (
    .clk(clk),
    .rst_async_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(core_rst_n)
  );

  mrfc_reset_sync u_fabric_reset (
    .clk(fclk),
    .rst_async_n(frst_n),
    .test_mode(test_mode),
    .rst_sync_n(fabric_rst_n)
  );

  // frame settings in the core domain
  logic frame_start;
  logic [8:0] cfg_width0;
  logic [10:0] cfg_height0;
  logic [8:0] cfg_width1;
  logic [10:0] cfg_height1;
  logic [1:0] cfg_ratio;
  logic [31:0] cfg_budget;
  logic [39:0] cfg_base0;
  logic [39:0] cfg_base1;
  logic [23:0] cfg_stride0;
  logic [23:0] cfg_stride1;
  logic [39:0] cfg_mapbase0;
  logic [39:0] cfg_mapbase1;
  logic [8*RECIP_W-1:0] cfg_recip;
  logic [2:0] cfg_refstep;

  // status towards the registers
  logic st_frame_done;
  logic st_sideband;
  logic st_discard;
  logic st_axi_error;
  logic [31:0] st_bytes_used;
  logic [7:0] st_turn_max;

  // flow control
  logic hold;
  logic pack_full;
  logic [1:0] map_free;

  // gatherer to Haar stage
  logic blk_valid;
  logic [1:0] blk_index;
  logic [159:0] blk_data;
  logic blk_plane;
  logic [8:0] blk_col;
  logic [10:0] blk_row;
  logic blk_row_first;
  logic blk_row_last;
  logic blk_frame_last;

  // Haar stage to quantizers
  logic grp_valid;
  logic [1:0] grp_index;
  logic [16*COEF_W-1:0] grp_coef;
  logic grp_plane;
  logic [8:0] grp_col;
  logic [10:0] grp_row;
  logic grp_row_first;
  logic grp_row_last;
  logic grp_frame_last;

  // quantizers to chooser
  logic cand_valid;
  logic cand_ahead;
  logic [N_STEPS*COST_W-1:0] cand_cost;
  logic [9:0] cand_dc;
  logic cand_plane;
  logic [8:0] cand_col;
  logic [10:0] cand_row;
  logic cand_row_first;
  logic cand_row_last;
  logic cand_frame_last;
  logic sel_valid;
  logic [2:0] sel_step;
  logic coded_valid;
  logic [1:0] coded_index;
  logic [WIDTH_W-1:0] coded_width;
  logic [16*ZIG_W-1:0] coded_fields;

  // chooser and rate controller
  logic target_valid;
  logic [COST_W-1:0] target_bytes;
  logic target_ready;
  logic choice_valid;
  logic [N_STEPS*COST_W-1:0] choice_costs;
  logic [COST_W-1:0] choice_bytes;
  logic choice_plane;
  logic [8:0] choice_col;
  logic choice_row_last;
  logic choice_frame_last;

  // chooser to packer
  logic pk_valid;
  logic [1:0] pk_index;
  logic [3:0] pk_code;
  logic [WIDTH_W-1:0] pk_width;
  logic [16*ZIG_W-1:0] pk_fields;
  logic [COST_W-1:0] pk_bytes;
  logic pk_plane;
  logic [8:0] pk_col;
  logic [10:0] pk_row;
  logic pk_row_first;
  logic pk_row_last;
  logic pk_frame_last;
  logic pk_map_buf;

  // packer to FIFOs, maps and write master
  logic fifo0_push;
  logic [DATA_W-1:0] fifo0_push_data;
  logic fifo0_high;
  logic [8:0] fifo0_count;
  logic fifo0_pop;
  logic [DATA_W-1:0] fifo0_pop_data;
  logic fifo1_push;
  logic [DATA_W-1:0] fifo1_push_data;
  logic fifo1_high;
  logic [8:0] fifo1_count;
  logic fifo1_pop;
  logic [DATA_W-1:0] fifo1_pop_data;
  logic map_write_next;
  logic map_write_next_buf;
  logic map_write;
  logic map_write_buf;
  logic [7:0] map_write_addr;
  logic [31:0] map_write_data;
  logic map_write_last;
  logic map_write_plane;
  logic [10:0] map_write_row;
  logic map_read;
  logic map_read_buf;
  logic [7:0] map_read_addr;
  logic [63:0] map_read_data;
  logic rowd_valid;
  logic rowd_plane;
  logic [10:0] rowd_row;
  logic [10:0] rowd_words;
  logic rowd_frame_last;

  mrfc_regs u_regs (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .fclk(fclk),
    .fabric_rst_n(fabric_rst_n),
    .test_enable(scan_en),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .irq(irq),
    .frame_start(frame_start),
    .cfg_width0(cfg_width0),
    .cfg_height0(cfg_height0),
    .cfg_width1(cfg_width1),
    .cfg_height1(cfg_height1),
    .cfg_ratio(cfg_ratio),
    .cfg_budget(cfg_budget),
    .cfg_base0(cfg_base0),
    .cfg_base1(cfg_base1),
    .cfg_stride0(cfg_stride0),
    .cfg_stride1(cfg_stride1),
    .cfg_mapbase0(cfg_mapbase0),
    .cfg_mapbase1(cfg_mapbase1),
    .cfg_recip(cfg_recip),
    .cfg_refstep(cfg_refstep),
    .st_frame_done(st_frame_done),
    .st_sideband(st_sideband),
    .st_discard(st_discard),
    .st_axi_error(st_axi_error),
    .st_bytes_used(st_bytes_used),
    .st_turn_max(st_turn_max)
  );

  mrfc_gather u_gather (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .hold(hold),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_data(smp_data),
    .smp_plane(smp_plane),
    .smp_tile_x(smp_tile_x),
    .smp_tile_y(smp_tile_y),
    .smp_row_end(smp_row_end),
    .frame_start(frame_start),
    .cfg_width0(cfg_width0),
    .cfg_height0(cfg_height0),
    .cfg_width1(cfg_width1),
    .cfg_height1(cfg_height1),
    .cfg_ratio(cfg_ratio),
    .blk_valid(blk_valid),
    .blk_index(blk_index),
    .blk_data(blk_data),
    .blk_plane(blk_plane),
    .blk_col(blk_col),
    .blk_row(blk_row),
    .blk_row_first(blk_row_first),
    .blk_row_last(blk_row_last),
    .blk_frame_last(blk_frame_last),
    .st_sideband(st_sideband),
    .st_discard(st_discard)
  );

  mrfc_haar u_haar (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .hold(hold),
    .blk_valid(blk_valid),
    .blk_index(blk_index),
    .blk_data(blk_data),
    .blk_plane(blk_plane),
    .blk_col(blk_col),
    .blk_row(blk_row),
    .blk_row_first(blk_row_first),
    .blk_row_last(blk_row_last),
    .blk_frame_last(blk_frame_last),
    .grp_valid(grp_valid),
    .grp_index(grp_index),
    .grp_coef(grp_coef),
    .grp_plane(grp_plane),
    .grp_col(grp_col),
    .grp_row(grp_row),
    .grp_row_first(grp_row_first),
    .grp_row_last(grp_row_last),
    .grp_frame_last(grp_frame_last)
  );

  mrfc_quant u_quant (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .hold(hold),
    .cfg_recip(cfg_recip),
    .grp_valid(grp_valid),
    .grp_index(grp_index),
    .grp_coef(grp_coef),
    .grp_plane(grp_plane),
    .grp_col(grp_col),
    .grp_row(grp_row),
    .grp_row_first(grp_row_first),
    .grp_row_last(grp_row_last),
    .grp_frame_last(grp_frame_last),
    .cand_valid(cand_valid),
    .cand_ahead(cand_ahead),
    .cand_cost(cand_cost),
    .cand_dc(cand_dc),
    .cand_plane(cand_plane),
    .cand_col(cand_col),
    .cand_row(cand_row),
    .cand_row_first(cand_row_first),
    .cand_row_last(cand_row_last),
    .cand_frame_last(cand_frame_last),
    .sel_valid(sel_valid),
    .sel_step(sel_step),
    .coded_valid(coded_valid),
    .coded_index(coded_index),
    .coded_width(coded_width),
    .coded_fields(coded_fields)
  );

  mrfc_choose u_choose (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .hold(hold),
    .pack_full(pack_full),
    .map_free(map_free),
    .cand_valid(cand_valid),
    .cand_ahead(cand_ahead),
    .cand_cost(cand_cost),
    .cand_dc(cand_dc),
    .cand_plane(cand_plane),
    .cand_col(cand_col),
    .cand_row(cand_row),
    .cand_row_first(cand_row_first),
    .cand_row_last(cand_row_last),
    .cand_frame_last(cand_frame_last),
    .sel_valid(sel_valid),
    .sel_step(sel_step),
    .coded_valid(coded_valid),
    .coded_index(coded_index),
    .coded_width(coded_width),
    .coded_fields(coded_fields),
    .target_valid(target_valid),
    .target_bytes(target_bytes),
    .target_ready(target_ready),
    .choice_valid(choice_valid),
    .choice_costs(choice_costs),
    .choice_bytes(choice_bytes),
    .choice_plane(choice_plane),
    .choice_col(choice_col),
    .choice_row_last(choice_row_last),
    .choice_frame_last(choice_frame_last),
    .pk_valid(pk_valid),
    .pk_index(pk_index),
    .pk_code(pk_code),
    .pk_width(pk_width),
    .pk_fields(pk_fields),
    .pk_bytes(pk_bytes),
    .pk_plane(pk_plane),
    .pk_col(pk_col),
    .pk_row(pk_row),
    .pk_row_first(pk_row_first),
    .pk_row_last(pk_row_last),
    .pk_frame_last(pk_frame_last),
    .pk_map_buf(pk_map_buf)
  );

  mrfc_rate u_rate (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .frame_start(frame_start),
    .cfg_width0(cfg_width0),
    .cfg_height0(cfg_height0),
    .cfg_width1(cfg_width1),
    .cfg_height1(cfg_height1),
    .cfg_ratio(cfg_ratio),
    .cfg_budget(cfg_budget),
    .cfg_refstep(cfg_refstep),
    .hold(hold),
    .cand_valid(cand_valid),
    .cand_cost(cand_cost),
    .cand_plane(cand_plane),
    .cand_row_last(cand_row_last),
    .cand_frame_last(cand_frame_last),
    .target_valid(target_valid),
    .target_bytes(target_bytes),
    .target_ready(target_ready),
    .choice_valid(choice_valid),
    .choice_costs(choice_costs),
    .choice_bytes(choice_bytes),
    .choice_plane(choice_plane),
    .choice_col(choice_col),
    .choice_row_last(choice_row_last),
    .choice_frame_last(choice_frame_last),
    .st_bytes_used(st_bytes_used),
    .st_turn_max(st_turn_max)
  );

  mrfc_pack u_pack (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .pk_valid(pk_valid),
    .pk_index(pk_index),
    .pk_code(pk_code),
    .pk_width(pk_width),
    .pk_fields(pk_fields),
    .pk_bytes(pk_bytes),
    .pk_plane(pk_plane),
    .pk_col(pk_col),
    .pk_row(pk_row),
    .pk_row_first(pk_row_first),
    .pk_row_last(pk_row_last),
    .pk_frame_last(pk_frame_last),
    .pk_map_buf(pk_map_buf),
    .pack_full(pack_full),
    .fifo0_push(fifo0_push),
    .fifo0_push_data(fifo0_push_data),
    .fifo0_high(fifo0_high),
    .fifo1_push(fifo1_push),
    .fifo1_push_data(fifo1_push_data),
    .fifo1_high(fifo1_high),
    .map_write_next(map_write_next),
    .map_write_next_buf(map_write_next_buf),
    .map_write(map_write),
    .map_write_buf(map_write_buf),
    .map_write_addr(map_write_addr),
    .map_write_data(map_write_data),
    .map_write_last(map_write_last),
    .map_write_plane(map_write_plane),
    .map_write_row(map_write_row),
    .rowd_valid(rowd_valid),
    .rowd_plane(rowd_plane),
    .rowd_row(rowd_row),
    .rowd_words(rowd_words),
    .rowd_frame_last(rowd_frame_last)
  );

  mrfc_fifo u_fifo0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .push(fifo0_push),
    .push_data(fifo0_push_data),
    .high(fifo0_high),
    .count(fifo0_count),
    .pop(fifo0_pop),
    .pop_data(fifo0_pop_data)
  );

  mrfc_fifo u_fifo1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .push(fifo1_push),
    .push_data(fifo1_push_data),
    .high(fifo1_high),
    .count(fifo1_count),
    .pop(fifo1_pop),
    .pop_data(fifo1_pop_data)
  );

  mrfc_map u_map (
    .clk(clk),
    .write(map_write),
    .write_buf(map_write_buf),
    .write_addr(map_write_addr),
    .write_data(map_write_data),
    .read(map_read),
    .read_buf(map_read_buf),
    .read_addr(map_read_addr),
    .read_data(map_read_data)
  );

  mrfc_axi u_axi (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(scan_en),
    .frame_start(frame_start),
    .cfg_base0(cfg_base0),
    .cfg_base1(cfg_base1),
    .cfg_stride0(cfg_stride0),
    .cfg_stride1(cfg_stride1),
    .cfg_mapbase0(cfg_mapbase0),
    .cfg_mapbase1(cfg_mapbase1),
    .rowd_valid(rowd_valid),
    .rowd_plane(rowd_plane),
    .rowd_row(rowd_row),
    .rowd_words(rowd_words),
    .rowd_frame_last(rowd_frame_last),
    .map_write_next(map_write_next),
    .map_write_next_buf(map_write_next_buf),
    .map_write(map_write),
    .map_write_buf(map_write_buf),
    .map_write_addr(map_write_addr),
    .map_write_last(map_write_last),
    .map_write_plane(map_write_plane),
    .map_write_row(map_write_row),
    .map_free(map_free),
    .fifo0_count(fifo0_count),
    .fifo0_pop(fifo0_pop),
    .fifo0_pop_data(fifo0_pop_data),
    .fifo1_count(fifo1_count),
    .fifo1_pop(fifo1_pop),
    .fifo1_pop_data(fifo1_pop_data),
    .map_read(map_read),
    .map_read_buf(map_read_buf),
    .map_read_addr(map_read_addr),
    .map_read_data(map_read_data),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awlock(axi_awlock),
    .axi_awcache(axi_awcache),
    .axi_awprot(axi_awprot),
    .axi_awqos(axi_awqos),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .st_frame_done(st_frame_done),
    .st_axi_error(st_axi_error)
  );

  mrfc_pass u_pass (
    .clk(clk),
    .test_enable(scan_en),
    .mc_in_valid(mc_in_valid),
    .mc_in_last(mc_in_last),
    .mc_in_resp(mc_in_resp),
    .mc_in_id(mc_in_id),
    .mc_in_data(mc_in_data),
    .mc_out_valid(mc_out_valid),
    .mc_out_last(mc_out_last),
    .mc_out_resp(mc_out_resp),
    .mc_out_id(mc_out_id),
    .mc_out_data(mc_out_data)
  );

  // scan chains are stitched in the layout
  assign scan_out = 8'd0;

endmodule
