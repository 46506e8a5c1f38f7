module mrfc_frame_check
  import mrfc_pkg::*;
(
  input  logic fclk,
  input  logic reset,
  input  logic start,
  input  logic [8:0] width0,
  input  logic [10:0] height0,
  input  logic [8:0] width1,
  input  logic [10:0] height1,
  input  logic [1:0] ratio,
  input  logic [31:0] budget,
  input  logic [18:0] stride0,
  input  logic [18:0] stride1,
  input  logic [N_STEPS*RECIP_W-1:0] recip,
  output logic done,
  output logic pass
);

  logic [2:0] stage_valid;

  // products and field rules
  logic [19:0] area0;
  logic [19:0] area1;
  logic [11:0] rows;
  logic geometry_ok;
  logic stride_ok;
  logic ratio_ok;
  logic recip_ok;

  // minimum budget
  logic [22:0] minimum_budget;
  logic fields_ok;

  logic plane1_used;
  logic width0_ok;
  logic width1_ok;
  logic [15:0] row_bytes0;
  logic [15:0] row_bytes1;
  logic [10:0] row_words0;
  logic [10:0] row_words1;
  logic [N_STEPS-1:0] recip_in_range;

  assign plane1_used = height1 != 11'd0;
  assign width0_ok = width0 >= 9'd16 && width0 <= 9'd480;
  assign width1_ok = width1 >= 9'd16 && width1 <= 9'd480;

  // longest row in 32-byte words
  assign row_bytes0 = {width0, 6'd0} + {1'b0, width0, 5'd0} + {6'd0, width0, 1'b0} + {7'd0, width0};
  assign row_bytes1 = {width1, 6'd0} + {1'b0, width1, 5'd0} + {6'd0, width1, 1'b0} + {7'd0, width1};
  assign row_words0 = 11'((17'(row_bytes0) + 17'd31) >> 5);
  assign row_words1 = 11'((17'(row_bytes1) + 17'd31) >> 5);

  // reciprocals from 1 to 65536
  always_comb begin
    for (int k = 0; k < N_STEPS; k++) begin
      recip_in_range[k] = recip[k*RECIP_W +: RECIP_W] != '0 && (!recip[k*RECIP_W+16] || recip[k*RECIP_W +: 16] == 16'd0);
    end
  end

  always_ff @(posedge fclk) begin
    if (reset) begin
      stage_valid <= 3'd0;
    end else begin
      stage_valid <= {stage_valid[1:0], start};
    end
  end

  always_ff @(posedge fclk) begin
    if (stage_valid[0]) begin
      area0 <= width0 * height0;
      area1 <= width1 * height1;
      rows <= {1'b0, height0} + {1'b0, height1};
      geometry_ok <= height0 != 11'd0 && width0_ok && (width1_ok || !plane1_used);
      stride_ok <= stride0 >= {8'd0, row_words0} && (stride1 >= {8'd0, row_words1} || !plane1_used);
      ratio_ok <= ratio != 2'd0;
      recip_ok <= &recip_in_range;
    end
  end

  always_ff @(posedge fclk) begin
    if (stage_valid[1]) begin
      minimum_budget <= {1'b0, 21'(area0) + 21'(area1), 1'b0} + {6'd0, rows, 5'd0} - {11'd0, rows};
      fields_ok <= geometry_ok && stride_ok && ratio_ok && recip_ok;
    end
  end

  // result
  always_ff @(posedge fclk) begin
    if (reset) begin
      done <= 1'b0;
      pass <= 1'b0;
    end else begin
      done <= stage_valid[2];
      pass <= stage_valid[2] && fields_ok && budget >= {9'd0, minimum_budget};
    end
  end

endmodule
