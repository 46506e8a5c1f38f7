module mrfc_tb_axi
  import mrfc_tb_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic core_reset,
  input  logic [63:0] cycle,
  input  int seed,
  input  int ready_mode,
  input  int response_delay,
  input  logic [63:0] stall_from,
  input  logic [63:0] stall_until,
  input  logic [63:0] response_from,
  input  logic [63:0] response_until,

  input  logic [3:0] axi_awid,
  input  logic [39:0] axi_awaddr,
  input  logic [7:0] axi_awlen,
  input  logic [2:0] axi_awsize,
  input  logic [1:0] axi_awburst,
  input  logic axi_awlock,
  input  logic [3:0] axi_awcache,
  input  logic [2:0] axi_awprot,
  input  logic [3:0] axi_awqos,
  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [255:0] axi_wdata,
  input  logic [31:0] axi_wstrb,
  input  logic axi_wlast,
  input  logic axi_wvalid,
  output logic axi_wready,
  output logic [3:0] axi_bid,
  output logic [1:0] axi_bresp,
  output logic axi_bvalid,
  input  logic axi_bready,

  output int errors,
  output int bursts,
  output int beats,
  output int outstanding_peak,
  output int outstanding,
  output logic [63:0] last_write_cycle
);

  localparam int ALWAYS_READY = 0;
  localparam int W_TWO_OF_THREE = 1;
  localparam int RANDOM_READY = 2;

  typedef struct packed {
    logic [31:0] number;
    logic [3:0] id;
    logic [39:0] address;
    logic [7:0] length;
  } request_t;

  typedef struct packed {
    logic [255:0] data;
    logic last;
  } beat_t;

  typedef struct packed {
    logic [3:0] id;
    logic [1:0] response;
    logic [63:0] due;
  } response_t;

  random_source rng;
  request_t requests[$];
  beat_t write_beats[$];
  response_t responses[$];
  int beat_in_burst = 0;
  int reset_cycles = 0;
  int core_reset_cycles = 0;
  int chosen;

  // Checks start once a core reset has been seen, because the master's outputs
  // mean nothing before its reset has acted. The flag is set by its declaration
  // so that a random start of the bench's own variables cannot arm it.
  bit armed = 1'b0;

  // previous cycle, for the stability rules
  logic last_awvalid;
  logic last_aw_taken;
  request_t last_request;
  logic [7:0] last_awcontrol;
  logic last_wvalid;
  logic last_w_taken;
  beat_t last_beat;
  logic [31:0] last_wstrb;
  logic last_b_taken;
  logic inside_burst;

  initial begin
    errors = 0;
    bursts = 0;
    beats = 0;
    outstanding_peak = 0;
    outstanding = 0;
    last_write_cycle = 0;
    axi_awready = 0;
    axi_wready = 0;
    axi_bvalid = 0;
    axi_bid = 0;
    axi_bresp = 0;
  end

  function automatic void fail(string message);
    errors++;
    $display("ERROR axi cycle %0d: %s", cycle, message);
  endfunction

  task automatic clear();
    requests.delete();
    write_beats.delete();
    responses.delete();
    beat_in_burst = 0;
    outstanding = 0;
    last_awvalid = 0;
    last_aw_taken = 0;
    last_wvalid = 0;
    last_w_taken = 0;
    last_b_taken = 0;
    inside_burst = 0;
    axi_awready = 0;
    axi_wready = 0;
    axi_bvalid = 0;
  endtask

  always @(negedge clk) begin
    logic aw_taken;
    logic w_taken;
    logic b_taken;
    logic stalled;
    request_t request;
    logic [7:0] awcontrol;

    core_reset_cycles = core_reset ? core_reset_cycles + 1 : 0;
    if (reset) begin
      if (reset_cycles == 0) begin
        rng = new(64'(seed) + 17);
        clear();
      end
      reset_cycles++;
      if (core_reset) armed = 1;
      axi_awready = 0;
      axi_wready = 0;
      axi_bvalid = 0;

      // the master must be quiet once its reset has taken effect
      if (armed && core_reset_cycles > 3 && (axi_awvalid === 1'b1 || axi_wvalid === 1'b1 || axi_bready === 1'b1)) begin
        fail("awvalid, wvalid or bready high during reset");
      end
    end else if (!armed) begin
      axi_awready = 0;
      axi_wready = 0;
      axi_bvalid = 0;
    end else begin
      reset_cycles = 0;
      request = '{number: bursts, id: axi_awid, address: axi_awaddr, length: axi_awlen};
      awcontrol = {axi_awsize, axi_awburst, axi_awlock, axi_awcache == 4'd3, axi_awprot == 3'd0 && axi_awqos == 4'd0};

      // stability of pending requests
      if (last_awvalid && !last_aw_taken) begin
        if (axi_awvalid !== 1'b1) fail("awvalid dropped before awready");
        else if (request.id !== last_request.id || request.address !== last_request.address
                 || request.length !== last_request.length || awcontrol !== last_awcontrol) begin
          fail("AW changed while waiting");
        end
      end
      if (last_wvalid && !last_w_taken) begin
        if (axi_wvalid !== 1'b1) fail("wvalid dropped before wready");
        else if (axi_wdata !== last_beat.data || axi_wlast !== last_beat.last || axi_wstrb !== last_wstrb) begin
          fail("W changed while waiting");
        end
      end
      if (inside_burst && axi_wvalid !== 1'b1) fail("wvalid low inside a burst");

      // a response leaves after its handshake
      if (last_b_taken) axi_bvalid = 0;

      // ready patterns
      stalled = cycle >= stall_from && cycle < stall_until;
      case (ready_mode)
        W_TWO_OF_THREE: begin
          axi_awready = !stalled;
          axi_wready = !stalled && (cycle % 3 != 2);
        end
        RANDOM_READY: begin
          axi_awready = !stalled && rng.chance(70);
          axi_wready = !stalled && rng.chance(70);
        end
        default: begin
          axi_awready = !stalled;
          axi_wready = !stalled;
        end
      endcase

      // next response: the oldest due one that no older response of its ID holds back
      if (!axi_bvalid && !(cycle >= response_from && cycle < response_until)) begin
        chosen = -1;
        foreach (responses[i]) begin
          if (chosen < 0 && responses[i].due <= cycle) begin
            automatic logic blocked = 0;
            for (int j = 0; j < i; j++) begin
              if (responses[j].id == responses[i].id) blocked = 1;
            end
            if (!blocked) chosen = i;
          end
        end
        if (chosen >= 0) begin
          axi_bvalid = 1;
          axi_bid = responses[chosen].id;
          axi_bresp = responses[chosen].response;
          responses.delete(chosen);
        end
      end

      aw_taken = axi_awvalid === 1'b1 && axi_awready;
      w_taken = axi_wvalid === 1'b1 && axi_wready;
      b_taken = axi_bvalid && axi_bready === 1'b1;

      // write address
      if (aw_taken) begin
        if (axi_awsize != 3'd5) fail($sformatf("awsize %0d", axi_awsize));
        if (axi_awburst != 2'd1) fail($sformatf("awburst %0d", axi_awburst));
        if (axi_awlock != 1'b0 || axi_awcache != 4'd3 || axi_awprot != 3'd0 || axi_awqos != 4'd0) begin
          fail("awlock, awcache, awprot or awqos");
        end
        if (axi_awlen > 8'd15) fail($sformatf("awlen %0d", axi_awlen));
        if (axi_awaddr[4:0] != 5'd0) fail($sformatf("unaligned awaddr %h", axi_awaddr));
        if (int'(axi_awaddr[11:0]) + 32 * (int'(axi_awlen) + 1) > 4096) begin
          fail($sformatf("burst at %h of %0d beats crosses 4 KB", axi_awaddr, axi_awlen + 1));
        end
        if (axi_awid > 4'd2) fail($sformatf("awid %0d", axi_awid));
        if (axi_awid == 4'd2 && axi_awlen != 8'd0) fail("size-map burst longer than one beat");
        requests.push_back(request);
        bursts++;
        outstanding++;
        if (outstanding > outstanding_peak) outstanding_peak = outstanding;
        if (outstanding > 8) fail($sformatf("%0d bursts outstanding", outstanding));
      end

      // write data
      if (w_taken) begin
        if (axi_wstrb !== '1) fail("wstrb not all ones");
        write_beats.push_back('{data: axi_wdata, last: axi_wlast});
        beats++;
      end

      // beats to their bursts, in request order
      while (requests.size() > 0 && write_beats.size() > 0) begin
        automatic request_t head = requests[0];
        automatic beat_t beat = write_beats.pop_front();
        automatic longint address = longint'(head.address) + 32 * beat_in_burst;
        automatic longint key = address >> 5;
        automatic logic final_beat = beat_in_burst == int'(head.length);

        memory[key] = beat.data;
        if (memory_writes.exists(key)) memory_writes[key]++;
        else memory_writes[key] = 1;
        last_write_cycle = cycle;
        if (beat.last !== final_beat) fail($sformatf("wlast %0d at beat %0d of a %0d-beat burst", beat.last, beat_in_burst, head.length + 1));
        if (final_beat) begin
          automatic logic [1:0] response = 2'd0;
          if (error_response.exists(int'(head.number))) response = 2'(error_response[int'(head.number)]);
          burst_log.push_back('{number: head.number, id: head.id, address: head.address, length: head.length, response: response});
          responses.push_back('{id: head.id, response: response, due: cycle + 1 + 64'(response_delay > 0 ? rng.range(0, response_delay) : 0)});
          void'(requests.pop_front());
          beat_in_burst = 0;
        end else begin
          beat_in_burst++;
        end
      end

      if (b_taken) outstanding--;

      last_awvalid = axi_awvalid === 1'b1;
      last_aw_taken = aw_taken;
      last_request = request;
      last_awcontrol = awcontrol;
      last_wvalid = axi_wvalid === 1'b1;
      last_w_taken = w_taken;
      last_beat = '{data: axi_wdata, last: axi_wlast};
      last_wstrb = axi_wstrb;
      last_b_taken = b_taken;
      if (w_taken) inside_burst = !axi_wlast;
    end
  end

endmodule
