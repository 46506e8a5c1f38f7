module axi_miter
  import mrfc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic frame_start,
  input  logic [39:0] cfg_base0,
  input  logic [39:0] cfg_base1,
  input  logic [23:0] cfg_stride0,
  input  logic [23:0] cfg_stride1,
  input  logic [39:0] cfg_mapbase0,
  input  logic [39:0] cfg_mapbase1,
  input  logic rowd_valid,
  input  logic rowd_plane,
  input  logic [10:0] rowd_row,
  input  logic [10:0] rowd_words,
  input  logic rowd_frame_last,
  input  logic map_write_next,
  input  logic map_write_next_buf,
  input  logic map_write,
  input  logic map_write_buf,
  input  logic [7:0] map_write_addr,
  input  logic map_write_last,
  input  logic map_write_plane,
  input  logic [10:0] map_write_row,
  input  logic [8:0] fifo0_count,
  input  logic [DATA_W-1:0] fifo0_pop_data,
  input  logic [8:0] fifo1_count,
  input  logic [DATA_W-1:0] fifo1_pop_data,
  input  logic [63:0] map_read_data,
  input  logic axi_awready,
  input  logic axi_wready,
  input  logic [3:0] axi_bid,
  input  logic [1:0] axi_bresp,
  input  logic axi_bvalid
);

  logic [1:0] gold_map_free;
  logic gold_fifo0_pop;
  logic gold_fifo1_pop;
  logic gold_map_read;
  logic gold_map_read_buf;
  logic [7:0] gold_map_read_addr;
  logic [3:0] gold_axi_awid;
  logic [ADDR_W-1:0] gold_axi_awaddr;
  logic [7:0] gold_axi_awlen;
  logic [2:0] gold_axi_awsize;
  logic [1:0] gold_axi_awburst;
  logic gold_axi_awlock;
  logic [3:0] gold_axi_awcache;
  logic [2:0] gold_axi_awprot;
  logic [3:0] gold_axi_awqos;
  logic gold_axi_awvalid;
  logic [DATA_W-1:0] gold_axi_wdata;
  logic [31:0] gold_axi_wstrb;
  logic gold_axi_wlast;
  logic gold_axi_wvalid;
  logic gold_axi_bready;
  logic gold_st_frame_done;
  logic gold_st_axi_error;
  logic [1:0] mutant_map_free;
  logic mutant_fifo0_pop;
  logic mutant_fifo1_pop;
  logic mutant_map_read;
  logic mutant_map_read_buf;
  logic [7:0] mutant_map_read_addr;
  logic [3:0] mutant_axi_awid;
  logic [ADDR_W-1:0] mutant_axi_awaddr;
  logic [7:0] mutant_axi_awlen;
  logic [2:0] mutant_axi_awsize;
  logic [1:0] mutant_axi_awburst;
  logic mutant_axi_awlock;
  logic [3:0] mutant_axi_awcache;
  logic [2:0] mutant_axi_awprot;
  logic [3:0] mutant_axi_awqos;
  logic mutant_axi_awvalid;
  logic [DATA_W-1:0] mutant_axi_wdata;
  logic [31:0] mutant_axi_wstrb;
  logic mutant_axi_wlast;
  logic mutant_axi_wvalid;
  logic mutant_axi_bready;
  logic mutant_st_frame_done;
  logic mutant_st_axi_error;

  mrfc_axi u_gold (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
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
    .fifo0_count(fifo0_count),
    .fifo0_pop_data(fifo0_pop_data),
    .fifo1_count(fifo1_count),
    .fifo1_pop_data(fifo1_pop_data),
    .map_read_data(map_read_data),
    .axi_awready(axi_awready),
    .axi_wready(axi_wready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .map_free(gold_map_free),
    .fifo0_pop(gold_fifo0_pop),
    .fifo1_pop(gold_fifo1_pop),
    .map_read(gold_map_read),
    .map_read_buf(gold_map_read_buf),
    .map_read_addr(gold_map_read_addr),
    .axi_awid(gold_axi_awid),
    .axi_awaddr(gold_axi_awaddr),
    .axi_awlen(gold_axi_awlen),
    .axi_awsize(gold_axi_awsize),
    .axi_awburst(gold_axi_awburst),
    .axi_awlock(gold_axi_awlock),
    .axi_awcache(gold_axi_awcache),
    .axi_awprot(gold_axi_awprot),
    .axi_awqos(gold_axi_awqos),
    .axi_awvalid(gold_axi_awvalid),
    .axi_wdata(gold_axi_wdata),
    .axi_wstrb(gold_axi_wstrb),
    .axi_wlast(gold_axi_wlast),
    .axi_wvalid(gold_axi_wvalid),
    .axi_bready(gold_axi_bready),
    .st_frame_done(gold_st_frame_done),
    .st_axi_error(gold_st_axi_error)
  );

  mrfc_axi_mutant u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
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
    .fifo0_count(fifo0_count),
    .fifo0_pop_data(fifo0_pop_data),
    .fifo1_count(fifo1_count),
    .fifo1_pop_data(fifo1_pop_data),
    .map_read_data(map_read_data),
    .axi_awready(axi_awready),
    .axi_wready(axi_wready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .map_free(mutant_map_free),
    .fifo0_pop(mutant_fifo0_pop),
    .fifo1_pop(mutant_fifo1_pop),
    .map_read(mutant_map_read),
    .map_read_buf(mutant_map_read_buf),
    .map_read_addr(mutant_map_read_addr),
    .axi_awid(mutant_axi_awid),
    .axi_awaddr(mutant_axi_awaddr),
    .axi_awlen(mutant_axi_awlen),
    .axi_awsize(mutant_axi_awsize),
    .axi_awburst(mutant_axi_awburst),
    .axi_awlock(mutant_axi_awlock),
    .axi_awcache(mutant_axi_awcache),
    .axi_awprot(mutant_axi_awprot),
    .axi_awqos(mutant_axi_awqos),
    .axi_awvalid(mutant_axi_awvalid),
    .axi_wdata(mutant_axi_wdata),
    .axi_wstrb(mutant_axi_wstrb),
    .axi_wlast(mutant_axi_wlast),
    .axi_wvalid(mutant_axi_wvalid),
    .axi_bready(mutant_axi_bready),
    .st_frame_done(mutant_st_frame_done),
    .st_axi_error(mutant_st_axi_error)
  );

  // both copies start from the same state and are compared from the first edge in reset, the W payload only while it is valid
  logic settled = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settled <= 1'b1;
    end
  end

  always_comb begin
    if (!settled) begin
      assume (!rst_n);
    end
    if (settled) begin
      assert (gold_map_free == mutant_map_free);
      assert (gold_fifo0_pop == mutant_fifo0_pop);
      assert (gold_fifo1_pop == mutant_fifo1_pop);
      assert (gold_map_read == mutant_map_read);
      assert (gold_map_read_buf == mutant_map_read_buf);
      assert (gold_map_read_addr == mutant_map_read_addr);
      assert (gold_axi_awid == mutant_axi_awid);
      assert (gold_axi_awaddr == mutant_axi_awaddr);
      assert (gold_axi_awlen == mutant_axi_awlen);
      assert (gold_axi_awsize == mutant_axi_awsize);
      assert (gold_axi_awburst == mutant_axi_awburst);
      assert (gold_axi_awlock == mutant_axi_awlock);
      assert (gold_axi_awcache == mutant_axi_awcache);
      assert (gold_axi_awprot == mutant_axi_awprot);
      assert (gold_axi_awqos == mutant_axi_awqos);
      assert (gold_axi_awvalid == mutant_axi_awvalid);
      assert (gold_axi_wstrb == mutant_axi_wstrb);
      if (gold_axi_wvalid) begin
        assert (gold_axi_wdata == mutant_axi_wdata);
        assert (gold_axi_wlast == mutant_axi_wlast);
      end
      assert (gold_axi_wvalid == mutant_axi_wvalid);
      assert (gold_axi_bready == mutant_axi_bready);
      assert (gold_st_frame_done == mutant_st_frame_done);
      assert (gold_st_axi_error == mutant_st_axi_error);
    end
  end

endmodule
