module mrfc_tb_pass
  import mrfc_tb_pkg::*;
(
  input  logic clk,
  input  logic [63:0] cycle,
  input  int seed,
  input  int density,
  input  logic armed,

  output logic mc_in_valid,
  output logic mc_in_last,
  output logic [1:0] mc_in_resp,
  output logic [16:0] mc_in_id,
  output logic [255:0] mc_in_data,
  input  logic mc_out_valid,
  input  logic mc_out_last,
  input  logic [1:0] mc_out_resp,
  input  logic [16:0] mc_out_id,
  input  logic [255:0] mc_out_data,

  output int errors,
  output int beats,
  output int latency_min,
  output int latency_max,
  output int high_ids,
  output logic [3:0] responses_seen
);

  typedef struct packed {
    logic [63:0] entered;
    logic last;
    logic [1:0] resp;
    logic [16:0] id;
    logic [255:0] data;
  } beat_t;

  random_source rng;
  beat_t sent[$];
  beat_t held;
  logic held_known = 1'b0;
  int warm = 0;

  initial begin
    errors = 0;
    beats = 0;
    latency_min = 1 << 30;
    latency_max = 0;
    high_ids = 0;
    responses_seen = 0;
    mc_in_valid = 0;
    mc_in_last = 0;
    mc_in_resp = 0;
    mc_in_id = 0;
    mc_in_data = 0;
  end

  function automatic void fail(string message);
    errors++;
    $display("ERROR pass-through cycle %0d: %s", cycle, message);
  endfunction

  always @(negedge clk) begin
    beat_t seen;

    if (rng == null) rng = new(64'(seed) + 5);

    // exit side, checked once the first core reset has ended and the stations have been filled from the bench
    seen = '{entered: cycle, last: mc_out_last, resp: mc_out_resp, id: mc_out_id, data: mc_out_data};
    if (warm >= 3) begin
      if (mc_out_valid === 1'b1) begin
        if (sent.size() == 0) begin
          fail("beat at the exit that never entered");
        end else begin
          automatic beat_t expected = sent.pop_front();
          automatic int latency = int'(cycle - expected.entered);
          if (seen[275:0] !== expected[275:0]) fail($sformatf("beat of id %h differs at the exit", expected.id));
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
          beats++;
        end
        held = seen;
        held_known = 1;
      end else if (mc_out_valid !== 1'b0) begin
        fail("mc_out_valid unknown");
      end else if (held_known && seen[275:0] !== held[275:0]) begin
        fail("exit fields changed while valid was low");
      end
      while (sent.size() > 0 && cycle - sent[0].entered > 2) begin
        fail($sformatf("beat of id %h lost", sent[0].id));
        void'(sent.pop_front());
      end
    end else if (armed === 1'b1) begin
      warm++;
    end

    // entry side, with noise on the fields between beats
    mc_in_valid = warm >= 3 && density > 0 && rng.chance(density);
    mc_in_last = rng.chance(25);
    mc_in_resp = 2'(rng.range(0, 3));
    mc_in_id = 17'(rng.word());
    mc_in_data = rng.wide();
    if (mc_in_valid) begin
      sent.push_back('{entered: cycle, last: mc_in_last, resp: mc_in_resp, id: mc_in_id, data: mc_in_data});
      if (mc_in_id[16]) high_ids++;
      responses_seen[mc_in_resp] = 1'b1;
    end
  end

endmodule
