module mrfc_quant_step
  import mrfc_pkg::*;
#(
  parameter bit KEEP_FIELDS = 1'b0
) (
  input  logic product_clk,
  input  logic field_clk,
  input  logic [16*(COEF_W-1)-1:0] magnitude,
  input  logic [15:0] negative,
  input  logic [RECIP_W-1:0] recip,
  output logic [16*ZIG_W-1:0] fields,
  output logic [ZIG_W-1:0] field_or
);

  localparam int MAG_W = COEF_W - 1;
  localparam int HIGH_W = 20;

  logic [16*MAG_W-1:0] low_product;
  logic [16*HIGH_W-1:0] high_product;
  logic [15:0] negative_delayed;
  logic [HIGH_W:0] total [16];
  logic [16*ZIG_W-1:0] zigzag;
  logic [ZIG_W-1:0] zigzag_or;

  // product in two halves, recip[8:0] and recip[16:9]
  // A negative coefficient has 2^16 taken off its product, so the upper
  // bits give m - 1 directly and the zigzag needs no decrement.
  always_ff @(posedge product_clk) begin
    for (int p = 0; p < 16; p++) begin
      low_product[MAG_W*p +: MAG_W] <= MAG_W'((20'(magnitude[MAG_W*p +: MAG_W]) * 20'(recip[8:0])) >> 9);
      high_product[HIGH_W*p +: HIGH_W] <= HIGH_W'(magnitude[MAG_W*p +: MAG_W]) * HIGH_W'(recip[16:9]) - (negative[p] ? HIGH_W'(128) : HIGH_W'(0));
    end
    negative_delayed <= negative;
  end

  // zigzag fields and their union
  always_comb begin
    zigzag_or = '0;
    for (int p = 0; p < 16; p++) begin
      total[p] = {high_product[HIGH_W*p + HIGH_W-1], high_product[HIGH_W*p +: HIGH_W]} + (HIGH_W+1)'(low_product[MAG_W*p +: MAG_W]);
      zigzag[ZIG_W*p +: ZIG_W] = total[p][HIGH_W] ? '0 : {total[p][MAG_W+6:7], negative_delayed[p]};
      zigzag_or = zigzag_or | zigzag[ZIG_W*p +: ZIG_W];
    end
  end

  always_ff @(posedge field_clk) begin
    field_or <= zigzag_or;
  end

  if (KEEP_FIELDS) begin : g_fields
    always_ff @(posedge field_clk) begin
      fields <= zigzag;
    end
  end else begin : g_no_fields
    assign fields = '0;
  end

endmodule
