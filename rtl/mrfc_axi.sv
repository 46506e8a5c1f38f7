module mrfc_axi
  import mrfc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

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
  output logic [1:0] map_free,

  input  logic [8:0] fifo0_count,
  output logic fifo0_pop,
  input  logic [DATA_W-1:0] fifo0_pop_data,
  input  logic [8:0] fifo1_count,
  output logic fifo1_pop,
  input  logic [DATA_W-1:0] fifo1_pop_data,

  output logic map_read,
  output logic map_read_buf,
  output logic [7:0] map_read_addr,
  input  logic [63:0] map_read_data,

  output logic [3:0] axi_awid,
  output logic [ADDR_W-1:0] axi_awaddr,
  output logic [7:0] axi_awlen,
  output logic [2:0] axi_awsize,
  output logic [1:0] axi_awburst,
  output logic axi_awlock,
  output logic [3:0] axi_awcache,
  output logic [2:0] axi_awprot,
  output logic [3:0] axi_awqos,
  output logic axi_awvalid,
  input  logic axi_awready,

  output logic [DATA_W-1:0] axi_wdata,
  output logic [31:0] axi_wstrb,
  output logic axi_wlast,
  output logic axi_wvalid,
  input  logic axi_wready,

  input  logic [3:0] axi_bid,
  input  logic [1:0] axi_bresp,
  input  logic axi_bvalid,
  output logic axi_bready,

  output logic st_frame_done,
  output logic st_axi_error
);

  localparam int WORD_ADDR_W = ADDR_W - 5;
  localparam logic [1:0] SRC_MAP = 2'd2;
  localparam logic [2:0] W_CREDITS = 3'd5;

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

  logic start;

  always_ff @(posedge clk) begin
    if (reset) begin
      start <= 1'b0;
    end else begin
      start <= frame_start;
    end
  end

  // plane views of the settings and FIFOs
  logic [WORD_ADDR_W-1:0] base_word [2];
  logic [18:0] stride_word [2];
  logic [8:0] fifo_count [2];
  logic [1:0] fifo_pop;

  assign base_word[0] = cfg_base0[ADDR_W-1:5];
  assign base_word[1] = cfg_base1[ADDR_W-1:5];
  assign stride_word[0] = cfg_stride0[23:5];
  assign stride_word[1] = cfg_stride1[23:5];
  assign fifo_count[0] = fifo0_count;
  assign fifo_count[1] = fifo1_count;
  assign fifo0_pop = fifo_pop[0];
  assign fifo1_pop = fifo_pop[1];

  // row descriptors per plane
  logic [1:0] stream_empty;
  logic [10:0] stream_words [2];
  logic [2:0] stream_level [2];
  logic [1:0] stream_pop;

  for (genvar p = 0; p < 2; p++) begin : g_stream_queue
    mrfc_queue #(
      .WIDTH(11),
      .DEPTH(4)
    ) u_queue (
      .clk(clk),
      .reset(reset),
      .push(rowd_valid && rowd_plane == 1'(p)),
      .push_data(rowd_words),
      .pop(stream_pop[p]),
      .head(stream_words[p]),
      .empty(stream_empty[p]),
      .level(stream_level[p])
    );
  end

  // size-map buffers, each beat written out once its eight words are written
  logic [1:0] buf_row_done;
  logic [4:0] buf_written [2];
  logic [4:0] buf_sent [2];
  logic [2:0] buf_last_word [2];
  logic buf_plane [2];
  logic [10:0] buf_row [2];
  logic [1:0] buf_waiting;
  logic [1:0] buf_free;
  logic writing_buf;
  logic map_sent;
  logic map_buf;
  logic stream_room;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      buf_waiting[b] = buf_written[b] != buf_sent[b];
      buf_free[b] = buf_row_done[b] && !buf_waiting[b];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      buf_row_done <= 2'b11;
      writing_buf <= 1'b0;
      for (int b = 0; b < 2; b++) begin
        buf_written[b] <= '0;
        buf_sent[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (map_write && map_write_buf == 1'(b)) begin
          if (map_write_addr[2:0] == 3'd7 || map_write_last) begin
            buf_written[b] <= map_write_addr[7:3] + 5'd1;
          end else if (map_write_addr == 8'd0) begin
            buf_written[b] <= '0;
          end
          buf_row_done[b] <= map_write_last;
        end

        // a row starts in a buffer only after every beat of the buffer's last row has gone
        if (map_write && map_write_buf == 1'(b) && map_write_addr == 8'd0) begin
          buf_sent[b] <= '0;
        end else if (map_sent && map_buf == 1'(b)) begin
          buf_sent[b] <= buf_sent[b] + 5'd1;
        end
      end
      if (map_write && map_write_addr == 8'd0) begin
        writing_buf <= map_write_buf;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (map_write && map_write_buf == 1'(b)) begin
        buf_last_word[b] <= map_write_addr[2:0];
        buf_plane[b] <= map_write_plane;
        buf_row[b] <= map_write_row;
      end
    end
  end

  // a row's first tile waits for its buffer and while two row streams are queued
  assign stream_room = 3'(stream_level[0] + stream_level[1]) <= 3'd2;

  always_ff @(posedge clk) begin
    if (reset) begin
      map_free <= 2'b00;
    end else begin
      map_free <= buf_free & {2{stream_room}};
    end
  end

  // stream position per plane, in 32-byte words
  logic [WORD_ADDR_W-1:0] row_addr [2];
  logic [WORD_ADDR_W-1:0] burst_addr [2];
  logic [WORD_ADDR_W-1:0] next_row_addr [2];
  logic [10:0] issued [2];
  logic [8:0] claimed [2];
  logic [1:0] row_known;
  logic [1:0] row_complete;
  logic [10:0] remaining [2];
  logic [4:0] to_boundary [2];
  logic [4:0] stream_len [2];
  logic [8:0] available [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      row_known[p] = !stream_empty[p];
      remaining[p] = stream_words[p] - issued[p];
      row_complete[p] = row_known[p] && remaining[p] == 11'd0;
      next_row_addr[p] = row_addr[p] + WORD_ADDR_W'(stride_word[p]);
      to_boundary[p] = burst_addr[p][6:4] == 3'b111 ? 5'd16 - 5'(burst_addr[p][3:0]) : 5'd16;
      stream_len[p] = row_known[p] && remaining[p] < 11'(to_boundary[p]) ? 5'(remaining[p]) : to_boundary[p];
      available[p] = fifo_count[p] - claimed[p];
    end
  end

  assign stream_pop = row_complete;

  // requests, registered one cycle ahead of the grant
  logic [2:0] request;
  logic [4:0] request_len [2];
  logic map_ready;
  logic map_issued;

  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 3'b000;
    end else begin
      for (int p = 0; p < 2; p++) begin
        request[p] <= !row_complete[p] && available[p] >= 9'(stream_len[p]);
      end
      request[2] <= map_ready && !map_issued;
    end
  end

  always_ff @(posedge clk) begin
    request_len <= stream_len;
  end

  // round robin over plane 0, plane 1 and maps, one burst per grant
  logic [3:0] outstanding;
  logic [3:0] schedule_level;
  logic [1:0] last_grant;
  logic [2:0] grant;
  logic aw_open;
  logic [1:0] grant_src;

  // few bursts wait for data, so a map beat never queues behind a long backlog
  assign aw_open = !axi_awvalid && outstanding < 4'd8 && schedule_level < 4'd3;

  always_comb begin
    grant = 3'b000;
    grant_src = 2'd0;
    if (aw_open) begin
      for (int i = 2; i >= 0; i--) begin
        if (request[2'((32'(last_grant) + 1 + i) % 3)]) begin
          grant_src = 2'((32'(last_grant) + 1 + i) % 3);
        end
      end
      if (request != 3'b000) begin
        grant[grant_src] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int p = 0; p < 2; p++) begin
        row_addr[p] <= '0;
        burst_addr[p] <= '0;
        issued[p] <= '0;
        claimed[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (start) begin
          row_addr[p] <= base_word[p];
          burst_addr[p] <= base_word[p];
          issued[p] <= '0;
        end else if (row_complete[p]) begin
          row_addr[p] <= next_row_addr[p];
          burst_addr[p] <= next_row_addr[p];
          issued[p] <= '0;
        end else if (grant[p]) begin
          burst_addr[p] <= burst_addr[p] + WORD_ADDR_W'(request_len[p]);
          issued[p] <= issued[p] + 11'(request_len[p]);
        end
        claimed[p] <= claimed[p] + (grant[p] ? 9'(request_len[p]) : 9'd0) - 9'(fifo_pop[p]);
      end
    end
  end

  // address channel
  logic [WORD_ADDR_W-1:0] map_row_addr;
  logic [4:0] map_beat;
  logic b_done;

  assign axi_awsize = 3'd5;
  assign axi_awburst = 2'd1;
  assign axi_awlock = 1'b0;
  assign axi_awcache = 4'd3;
  assign axi_awprot = 3'd0;
  assign axi_awqos = 4'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      axi_awvalid <= 1'b0;
      axi_awid <= '0;
      axi_awaddr <= '0;
      axi_awlen <= '0;
      last_grant <= 2'd2;
      outstanding <= '0;
    end else begin
      if (grant != 3'b000) begin
        axi_awvalid <= 1'b1;
        last_grant <= grant_src;
        if (grant[2]) begin
          axi_awid <= ID_MAP;
          axi_awaddr <= {map_row_addr, 5'd0} | {30'd0, map_beat, 5'd0};
          axi_awlen <= 8'd0;
        end else begin
          axi_awid <= grant[1] ? ID_PLANE1 : ID_PLANE0;
          axi_awaddr <= {burst_addr[grant_src[0]], 5'd0};
          axi_awlen <= 8'(request_len[grant_src[0]]) - 8'd1;
        end
      end else if (axi_awready) begin
        axi_awvalid <= 1'b0;
      end
      outstanding <= outstanding + 4'(grant != 3'b000) - 4'(b_done);
    end
  end

  // data order follows the grants
  logic schedule_empty;
  logic schedule_pop;
  logic [1:0] head_src;
  logic [3:0] head_last_beat;

  mrfc_queue #(
    .WIDTH(6),
    .DEPTH(8)
  ) u_schedule (
    .clk(clk),
    .reset(reset),
    .push(grant != 3'b000),
    .push_data({grant_src, grant[2] ? 4'd0 : 4'(request_len[grant_src[0]] - 5'd1)}),
    .pop(schedule_pop),
    .head({head_src, head_last_beat}),
    .empty(schedule_empty),
    .level(schedule_level)
  );

  // beats are fetched against credits for everything between the FIFO read and the W port
  logic [2:0] credit;
  logic [3:0] beat;
  logic fetch;
  logic fetch_last;
  logic w_fire;

  assign fetch = !schedule_empty && credit < W_CREDITS && !reset;
  assign fetch_last = beat == head_last_beat;
  assign schedule_pop = fetch && fetch_last;
  assign fifo_pop[0] = fetch && head_src == 2'd0;
  assign fifo_pop[1] = fetch && head_src == 2'd1;
  assign w_fire = axi_wvalid && axi_wready;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat <= '0;
      credit <= '0;
    end else begin
      if (fetch) begin
        beat <= fetch_last ? 4'd0 : beat + 4'd1;
      end
      credit <= credit + 3'(fetch) - 3'(w_fire);
    end
  end

  // FIFO read data arrives three cycles after the pop
  logic [2:0] fetch_valid;
  logic [1:0] fetch_src [3];
  logic [2:0] fetch_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= '0;
    end else begin
      fetch_valid <= {fetch_valid[1:0], fetch};
    end
  end

  always_ff @(posedge clk) begin
    fetch_src[0] <= head_src;
    fetch_src[1] <= fetch_src[0];
    fetch_src[2] <= fetch_src[1];
    fetch_end <= {fetch_end[1:0], fetch_last};
  end

  logic arrive;
  logic arrive_last;
  logic [DATA_W-1:0] arrive_data;
  logic [DATA_W-1:0] map_data;

  assign arrive = fetch_valid[2];
  assign arrive_last = fetch_end[2];

  always_comb begin
    case (fetch_src[2])
      2'd0: arrive_data = fifo0_pop_data;
      2'd1: arrive_data = fifo1_pop_data;
      default: arrive_data = map_data;
    endcase
  end

  // W port register and a four-beat buffer behind it
  logic [DATA_W-1:0] hold_data [4];
  logic [3:0] hold_last;
  logic [2:0] hold_write;
  logic [2:0] hold_read;
  logic hold_empty;
  logic out_free;
  logic out_load;
  logic hold_push;
  logic hold_take;
  logic [3:0] hold_clk;
  logic out_clk;

  assign hold_empty = hold_write == hold_read;
  assign out_free = !axi_wvalid || axi_wready;
  assign hold_take = out_free && !hold_empty;
  assign hold_push = arrive && !(out_free && hold_empty);
  assign out_load = out_free && (arrive || !hold_empty);
  assign axi_wstrb = '1;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_write <= '0;
      hold_read <= '0;
      axi_wvalid <= 1'b0;
    end else begin
      if (hold_push) begin
        hold_write <= hold_write + 3'd1;
      end
      if (hold_take) begin
        hold_read <= hold_read + 3'd1;
      end
      if (out_free) begin
        axi_wvalid <= arrive || !hold_empty;
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_hold
    mrfc_clock_gate u_hold_gate (
      .clk(clk),
      .enable(hold_push && hold_write[1:0] == 2'(i)),
      .test_enable(test_enable),
      .gated_clk(hold_clk[i])
    );

    logic [DATA_W-1:0] data;
    logic last;

    always_ff @(posedge hold_clk[i]) begin
      data <= arrive_data;
      last <= arrive_last;
    end

    assign hold_data[i] = data;
    assign hold_last[i] = last;
  end

  mrfc_clock_gate u_out_gate (
    .clk(clk),
    .enable(out_load),
    .test_enable(test_enable),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (hold_empty) begin
      axi_wdata <= arrive_data;
      axi_wlast <= arrive_last;
    end else begin
      axi_wdata <= hold_data[hold_read[1:0]];
      axi_wlast <= hold_last[hold_read[1:0]];
    end
  end

  // map beats, assembled from eight reads before the burst is requested
  logic map_active;
  logic map_reading;
  logic read_issue;
  logic [2:0] read_index;
  logic next_buf;
  logic beat_last;
  logic [2:0] beat_last_word;
  logic [2:0] capture_index [2];
  logic [1:0] capture_keep;
  logic capture_valid;
  logic [7:0] capture_clk;

  assign map_sent = arrive && fetch_src[2] == SRC_MAP;

  // the row written before the current one goes first
  assign next_buf = buf_waiting[!writing_buf] ? !writing_buf : writing_buf;

  // a read gives way to a write of the same SRAM in the same cycle
  assign read_issue = map_reading && !(map_write_next && map_write_next_buf == map_buf);

  always_ff @(posedge clk) begin
    if (reset) begin
      map_active <= 1'b0;
      map_reading <= 1'b0;
      map_ready <= 1'b0;
      map_issued <= 1'b0;
      map_read <= 1'b0;
      capture_valid <= 1'b0;
      read_index <= '0;
    end else begin
      if (!map_active) begin
        if (buf_waiting != 2'b00) begin
          map_active <= 1'b1;
          map_reading <= 1'b1;
          read_index <= '0;
        end
      end else if (map_sent) begin
        map_active <= 1'b0;
        map_ready <= 1'b0;
        map_issued <= 1'b0;
      end else begin
        if (read_issue) begin
          read_index <= read_index + 3'd1;
          if (read_index == 3'd7) begin
            map_reading <= 1'b0;
          end
        end
        if (capture_valid && capture_index[1] == 3'd7) begin
          map_ready <= 1'b1;
        end
        if (grant[2]) begin
          map_issued <= 1'b1;
        end
      end
      map_read <= read_issue;
      capture_valid <= map_read;
    end
  end

  // beat address and the zero words after a row's last entry
  always_ff @(posedge clk) begin
    if (!map_active) begin
      map_buf <= next_buf;
      map_beat <= buf_sent[next_buf];
      map_row_addr <= (buf_plane[next_buf] ? {cfg_mapbase1[ADDR_W-1:10], 5'd0} : {cfg_mapbase0[ADDR_W-1:10], 5'd0})
        + WORD_ADDR_W'({buf_row[next_buf], 5'd0});
      beat_last <= buf_row_done[next_buf] && buf_written[next_buf] == buf_sent[next_buf] + 5'd1;
      beat_last_word <= buf_last_word[next_buf];
    end
    map_read_buf <= map_buf;
    map_read_addr <= {map_beat, read_index};
    capture_index[0] <= read_index;
    capture_index[1] <= capture_index[0];
    capture_keep[0] <= !beat_last || read_index <= beat_last_word;
    capture_keep[1] <= capture_keep[0];
  end

  for (genvar i = 0; i < 8; i++) begin : g_capture
    mrfc_clock_gate u_capture_gate (
      .clk(clk),
      .enable(capture_valid && capture_index[1] == 3'(i)),
      .test_enable(test_enable),
      .gated_clk(capture_clk[i])
    );

    logic [31:0] data;

    always_ff @(posedge capture_clk[i]) begin
      data <= capture_keep[1] ? map_read_data[32*map_read_buf +: 32] : 32'd0;
    end

    assign map_data[32*i +: 32] = data;
  end

  // responses
  logic b_error;

  always_ff @(posedge clk) begin
    if (reset) begin
      axi_bready <= 1'b0;
      b_done <= 1'b0;
      b_error <= 1'b0;
    end else begin
      axi_bready <= 1'b1;
      b_done <= axi_bvalid && axi_bready;
      b_error <= axi_bvalid && axi_bready && axi_bresp != 2'b00;
    end
  end

  assign st_axi_error = b_error;

  // frame end
  logic last_row_seen;
  logic drained;

  assign drained = stream_empty == 2'b11 && buf_waiting == 2'b00 && !map_active && schedule_empty && credit == 3'd0 && outstanding == 4'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_row_seen <= 1'b0;
      st_frame_done <= 1'b0;
    end else begin
      st_frame_done <= last_row_seen && drained;
      if (rowd_valid && rowd_frame_last) begin
        last_row_seen <= 1'b1;
      end else if (drained) begin
        last_row_seen <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !reset) begin
      assert (!(axi_bvalid && axi_bready) || axi_bid <= ID_MAP);
      assert (!(grant[0] && row_complete[0]) && !(grant[1] && row_complete[1]));
      assert (schedule_level <= 4'd8);
      assert (!(map_write && map_read && map_write_buf == map_read_buf));
    end
  end

endmodule
