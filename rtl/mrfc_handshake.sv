module mrfc_handshake (
  input  logic source_clk,
  input  logic source_reset,
  input  logic source_abort,
  input  logic source_launch,
  output logic source_idle,
  output logic source_done,
  input  logic target_clk,
  input  logic target_reset,
  output logic target_take
);

  logic request;
  logic request_seen;
  logic acknowledge;
  logic acknowledge_seen;
  logic primed;

  // source side
  assign source_idle = !request && !acknowledge_seen;
  assign source_done = request && acknowledge_seen;

  always_ff @(posedge source_clk) begin
    if (source_reset || source_abort) begin
      request <= 1'b0;
    end else if (source_done) begin
      request <= 1'b0;
    end else if (source_launch && source_idle) begin
      request <= 1'b1;
    end
  end

  mrfc_sync u_acknowledge_sync (
    .clk(source_clk),
    .rst(source_reset),
    .async_in(acknowledge),
    .sync_out(acknowledge_seen)
  );

  // target side
  // The request synchronizer resets to 1 and the target takes a request
  // only after it has seen the request low once. A request level that is
  // still high when the target leaves reset is therefore never taken.
  mrfc_sync #(
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk(target_clk),
    .rst(target_reset),
    .async_in(request),
    .sync_out(request_seen)
  );

  assign target_take = request_seen && primed && !acknowledge;

  always_ff @(posedge target_clk) begin
    if (target_reset) begin
      primed <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      primed <= primed || !request_seen;
      acknowledge <= request_seen && (acknowledge || primed);
    end
  end

endmodule
