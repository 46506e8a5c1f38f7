module mrfc_pass (
  input  logic clk,
  input  logic test_enable,

  input  logic mc_in_valid,
  input  logic mc_in_last,
  input  logic [1:0] mc_in_resp,
  input  logic [16:0] mc_in_id,
  input  logic [255:0] mc_in_data,

  output logic mc_out_valid,
  output logic mc_out_last,
  output logic [1:0] mc_out_resp,
  output logic [16:0] mc_out_id,
  output logic [255:0] mc_out_data
);

  logic station1_clk;
  logic station1_valid;
  logic station1_last;
  logic [1:0] station1_resp;
  logic [16:0] station1_id;
  logic [255:0] station1_data;

  logic station2_clk;
  logic station2_valid;
  logic station2_last;
  logic [1:0] station2_resp;
  logic [16:0] station2_id;
  logic [255:0] station2_data;

  // valid has no reset so that a core reset never drops a beat in flight
  always_ff @(posedge clk) begin
    station1_valid <= mc_in_valid;
    station2_valid <= station1_valid;
  end

  // station 1, under the entry pins
  mrfc_clock_gate u_station1_gate (
    .clk(clk),
    .enable(mc_in_valid),
    .test_enable(test_enable),
    .gated_clk(station1_clk)
  );

  always_ff @(posedge station1_clk) begin
    station1_last <= mc_in_last;
    station1_resp <= mc_in_resp;
    station1_id <= mc_in_id;
    station1_data <= mc_in_data;
  end

  // station 2, over the exit pins
  mrfc_clock_gate u_station2_gate (
    .clk(clk),
    .enable(station1_valid),
    .test_enable(test_enable),
    .gated_clk(station2_clk)
  );

  always_ff @(posedge station2_clk) begin
    station2_last <= station1_last;
    station2_resp <= station1_resp;
    station2_id <= station1_id;
    station2_data <= station1_data;
  end

  assign mc_out_valid = station2_valid;
  assign mc_out_last = station2_last;
  assign mc_out_resp = station2_resp;
  assign mc_out_id = station2_id;
  assign mc_out_data = station2_data;

endmodule
