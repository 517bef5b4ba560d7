// Transform plan of each supported size: pass radices, phase step and readout gain.
module psrx_idft_plan (
  input  logic [9:0] points,
  output logic [3:0][1:0] codes,       // radix of each pass, 0 to 3 for 2, 3, 4, 5
  output logic [1:0] last_pass,
  output logic [3:0][2:0] radices,     // the same as values, 1 past the last pass
  output logic [3:0][7:0] strides,     // row stride of each pass
  output logic [7:0] rows,
  output logic [20:0] inverse,         // 2^22 / rows
  output logic [9:0] gain,             // 2^(h + 9) / sqrt(points), h passes of radix 3 to 5
  output logic supported
);

  logic [1:0] passes;

  // SIZE TABLE
  always_comb begin
    supported = 1'b1;
    case (points)
      10'd12: begin  // 3
        codes = {2'd0, 2'd0, 2'd0, 2'd1};
        passes = 2'd0;
        inverse = 21'd1398101;
        gain = 10'd296;
      end
      10'd24: begin  // 2 x 3
        codes = {2'd0, 2'd0, 2'd1, 2'd0};
        passes = 2'd1;
        inverse = 21'd699051;
        gain = 10'd209;
      end
      10'd36: begin  // 3 x 3
        codes = {2'd0, 2'd0, 2'd1, 2'd1};
        passes = 2'd1;
        inverse = 21'd466034;
        gain = 10'd341;
      end
      10'd48: begin  // 4 x 3
        codes = {2'd0, 2'd0, 2'd1, 2'd2};
        passes = 2'd1;
        inverse = 21'd349525;
        gain = 10'd296;
      end
      10'd60: begin  // 3 x 5
        codes = {2'd0, 2'd0, 2'd3, 2'd1};
        passes = 2'd1;
        inverse = 21'd279620;
        gain = 10'd264;
      end
      10'd72: begin  // 2 x 3 x 3
        codes = {2'd0, 2'd1, 2'd1, 2'd0};
        passes = 2'd2;
        inverse = 21'd233017;
        gain = 10'd241;
      end
      10'd96: begin  // 4 x 2 x 3
        codes = {2'd0, 2'd1, 2'd0, 2'd2};
        passes = 2'd2;
        inverse = 21'd174763;
        gain = 10'd209;
      end
      10'd108: begin  // 3 x 3 x 3
        codes = {2'd0, 2'd1, 2'd1, 2'd1};
        passes = 2'd2;
        inverse = 21'd155345;
        gain = 10'd394;
      end
      10'd120: begin  // 2 x 3 x 5
        codes = {2'd0, 2'd3, 2'd1, 2'd0};
        passes = 2'd2;
        inverse = 21'd139810;
        gain = 10'd187;
      end
      10'd144: begin  // 4 x 3 x 3
        codes = {2'd0, 2'd1, 2'd1, 2'd2};
        passes = 2'd2;
        inverse = 21'd116508;
        gain = 10'd341;
      end
      10'd180: begin  // 3 x 3 x 5
        codes = {2'd0, 2'd3, 2'd1, 2'd1};
        passes = 2'd2;
        inverse = 21'd93207;
        gain = 10'd305;
      end
      10'd192: begin  // 4 x 4 x 3
        codes = {2'd0, 2'd1, 2'd2, 2'd2};
        passes = 2'd2;
        inverse = 21'd87381;
        gain = 10'd296;
      end
      10'd216: begin  // 2 x 3 x 3 x 3
        codes = {2'd1, 2'd1, 2'd1, 2'd0};
        passes = 2'd3;
        inverse = 21'd77672;
        gain = 10'd279;
      end
      10'd240: begin  // 4 x 3 x 5
        codes = {2'd0, 2'd3, 2'd1, 2'd2};
        passes = 2'd2;
        inverse = 21'd69905;
        gain = 10'd264;
      end
      10'd288: begin  // 4 x 2 x 3 x 3
        codes = {2'd1, 2'd1, 2'd0, 2'd2};
        passes = 2'd3;
        inverse = 21'd58254;
        gain = 10'd241;
      end
      10'd300: begin  // 3 x 5 x 5
        codes = {2'd0, 2'd3, 2'd3, 2'd1};
        passes = 2'd2;
        inverse = 21'd55924;
        gain = 10'd236;
      end
      10'd324: begin  // 3 x 3 x 3 x 3
        codes = {2'd1, 2'd1, 2'd1, 2'd1};
        passes = 2'd3;
        inverse = 21'd51782;
        gain = 10'd455;
      end
      10'd360: begin  // 2 x 3 x 3 x 5
        codes = {2'd3, 2'd1, 2'd1, 2'd0};
        passes = 2'd3;
        inverse = 21'd46603;
        gain = 10'd216;
      end
      10'd384: begin  // 4 x 4 x 2 x 3
        codes = {2'd1, 2'd0, 2'd2, 2'd2};
        passes = 2'd3;
        inverse = 21'd43691;
        gain = 10'd209;
      end
      10'd432: begin  // 4 x 3 x 3 x 3
        codes = {2'd1, 2'd1, 2'd1, 2'd2};
        passes = 2'd3;
        inverse = 21'd38836;
        gain = 10'd394;
      end
      10'd480: begin  // 4 x 2 x 3 x 5
        codes = {2'd3, 2'd1, 2'd0, 2'd2};
        passes = 2'd3;
        inverse = 21'd34953;
        gain = 10'd187;
      end
      10'd540: begin  // 3 x 3 x 3 x 5
        codes = {2'd3, 2'd1, 2'd1, 2'd1};
        passes = 2'd3;
        inverse = 21'd31069;
        gain = 10'd353;
      end
      10'd576: begin  // 4 x 4 x 3 x 3
        codes = {2'd1, 2'd1, 2'd2, 2'd2};
        passes = 2'd3;
        inverse = 21'd29127;
        gain = 10'd341;
      end
      10'd600: begin  // 2 x 3 x 5 x 5
        codes = {2'd3, 2'd3, 2'd1, 2'd0};
        passes = 2'd3;
        inverse = 21'd27962;
        gain = 10'd167;
      end
      default: begin
        codes = '0;
        passes = 2'd0;
        inverse = '0;
        gain = '0;
        supported = 1'b0;
      end
    endcase
  end

  assign last_pass = passes;

  // RADICES AND STRIDES
  assign radices[0] = 3'd2 + 3'(codes[0]);

  for (genvar t = 1; t < 4; t++) begin : g_radix
    assign radices[t] = (2'(t) > passes) ? 3'd1 : 3'd2 + 3'(codes[t]);
  end

  always_comb begin
    strides[3] = 8'd1;
    strides[2] = 8'(radices[3]) * strides[3];
    strides[1] = 8'(radices[2]) * strides[2];
    strides[0] = 8'(radices[1]) * strides[1];
  end

  assign rows = points[9:2];

endmodule
