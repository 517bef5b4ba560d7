// Transform plan of each supported size: pass radices, phase step and readout gain.
module psrx_idft_plan (
  input  logic [9:0] points,
  output logic [3:0][1:0] codes,       // radix of each pass, 0 to 3 for 2, 3, 4, 5
  output logic [1:0] last_pass,
  output logic [3:0][2:0] radices,     // the same as values, 1 past the last pass
  output logic [3:0][7:0] strides,     // row stride of each pass
  output logic [2:0][7:0] carries,     // strides[t + 1] + strides[t] - rows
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
        strides = {8'd1, 8'd1, 8'd1, 8'd1};
        carries = {8'd255, 8'd255, 8'd255};
        inverse = 21'd1398101;
        gain = 10'd296;
      end
      10'd24: begin  // 2 x 3
        codes = {2'd0, 2'd0, 2'd1, 2'd0};
        passes = 2'd1;
        strides = {8'd1, 8'd1, 8'd1, 8'd3};
        carries = {8'd252, 8'd252, 8'd254};
        inverse = 21'd699051;
        gain = 10'd209;
      end
      10'd36: begin  // 3 x 3
        codes = {2'd0, 2'd0, 2'd1, 2'd1};
        passes = 2'd1;
        strides = {8'd1, 8'd1, 8'd1, 8'd3};
        carries = {8'd249, 8'd249, 8'd251};
        inverse = 21'd466034;
        gain = 10'd341;
      end
      10'd48: begin  // 4 x 3
        codes = {2'd0, 2'd0, 2'd1, 2'd2};
        passes = 2'd1;
        strides = {8'd1, 8'd1, 8'd1, 8'd3};
        carries = {8'd246, 8'd246, 8'd248};
        inverse = 21'd349525;
        gain = 10'd296;
      end
      10'd60: begin  // 3 x 5
        codes = {2'd0, 2'd0, 2'd3, 2'd1};
        passes = 2'd1;
        strides = {8'd1, 8'd1, 8'd1, 8'd5};
        carries = {8'd243, 8'd243, 8'd247};
        inverse = 21'd279620;
        gain = 10'd264;
      end
      10'd72: begin  // 2 x 3 x 3
        codes = {2'd0, 2'd1, 2'd1, 2'd0};
        passes = 2'd2;
        strides = {8'd1, 8'd1, 8'd3, 8'd9};
        carries = {8'd240, 8'd242, 8'd250};
        inverse = 21'd233017;
        gain = 10'd241;
      end
      10'd96: begin  // 4 x 2 x 3
        codes = {2'd0, 2'd1, 2'd0, 2'd2};
        passes = 2'd2;
        strides = {8'd1, 8'd1, 8'd3, 8'd6};
        carries = {8'd234, 8'd236, 8'd241};
        inverse = 21'd174763;
        gain = 10'd209;
      end
      10'd108: begin  // 3 x 3 x 3
        codes = {2'd0, 2'd1, 2'd1, 2'd1};
        passes = 2'd2;
        strides = {8'd1, 8'd1, 8'd3, 8'd9};
        carries = {8'd231, 8'd233, 8'd241};
        inverse = 21'd155345;
        gain = 10'd394;
      end
      10'd120: begin  // 2 x 3 x 5
        codes = {2'd0, 2'd3, 2'd1, 2'd0};
        passes = 2'd2;
        strides = {8'd1, 8'd1, 8'd5, 8'd15};
        carries = {8'd228, 8'd232, 8'd246};
        inverse = 21'd139810;
        gain = 10'd187;
      end
      10'd144: begin  // 4 x 3 x 3
        codes = {2'd0, 2'd1, 2'd1, 2'd2};
        passes = 2'd2;
        strides = {8'd1, 8'd1, 8'd3, 8'd9};
        carries = {8'd222, 8'd224, 8'd232};
        inverse = 21'd116508;
        gain = 10'd341;
      end
      10'd180: begin  // 3 x 3 x 5
        codes = {2'd0, 2'd3, 2'd1, 2'd1};
        passes = 2'd2;
        strides = {8'd1, 8'd1, 8'd5, 8'd15};
        carries = {8'd213, 8'd217, 8'd231};
        inverse = 21'd93207;
        gain = 10'd305;
      end
      10'd192: begin  // 4 x 4 x 3
        codes = {2'd0, 2'd1, 2'd2, 2'd2};
        passes = 2'd2;
        strides = {8'd1, 8'd1, 8'd3, 8'd12};
        carries = {8'd210, 8'd212, 8'd223};
        inverse = 21'd87381;
        gain = 10'd296;
      end
      10'd216: begin  // 2 x 3 x 3 x 3
        codes = {2'd1, 2'd1, 2'd1, 2'd0};
        passes = 2'd3;
        strides = {8'd1, 8'd3, 8'd9, 8'd27};
        carries = {8'd206, 8'd214, 8'd238};
        inverse = 21'd77672;
        gain = 10'd279;
      end
      10'd240: begin  // 4 x 3 x 5
        codes = {2'd0, 2'd3, 2'd1, 2'd2};
        passes = 2'd2;
        strides = {8'd1, 8'd1, 8'd5, 8'd15};
        carries = {8'd198, 8'd202, 8'd216};
        inverse = 21'd69905;
        gain = 10'd264;
      end
      10'd288: begin  // 4 x 2 x 3 x 3
        codes = {2'd1, 2'd1, 2'd0, 2'd2};
        passes = 2'd3;
        strides = {8'd1, 8'd3, 8'd9, 8'd18};
        carries = {8'd188, 8'd196, 8'd211};
        inverse = 21'd58254;
        gain = 10'd241;
      end
      10'd300: begin  // 3 x 5 x 5
        codes = {2'd0, 2'd3, 2'd3, 2'd1};
        passes = 2'd2;
        strides = {8'd1, 8'd1, 8'd5, 8'd25};
        carries = {8'd183, 8'd187, 8'd211};
        inverse = 21'd55924;
        gain = 10'd236;
      end
      10'd324: begin  // 3 x 3 x 3 x 3
        codes = {2'd1, 2'd1, 2'd1, 2'd1};
        passes = 2'd3;
        strides = {8'd1, 8'd3, 8'd9, 8'd27};
        carries = {8'd179, 8'd187, 8'd211};
        inverse = 21'd51782;
        gain = 10'd455;
      end
      10'd360: begin  // 2 x 3 x 3 x 5
        codes = {2'd3, 2'd1, 2'd1, 2'd0};
        passes = 2'd3;
        strides = {8'd1, 8'd5, 8'd15, 8'd45};
        carries = {8'd172, 8'd186, 8'd226};
        inverse = 21'd46603;
        gain = 10'd216;
      end
      10'd384: begin  // 4 x 4 x 2 x 3
        codes = {2'd1, 2'd0, 2'd2, 2'd2};
        passes = 2'd3;
        strides = {8'd1, 8'd3, 8'd6, 8'd24};
        carries = {8'd164, 8'd169, 8'd190};
        inverse = 21'd43691;
        gain = 10'd209;
      end
      10'd432: begin  // 4 x 3 x 3 x 3
        codes = {2'd1, 2'd1, 2'd1, 2'd2};
        passes = 2'd3;
        strides = {8'd1, 8'd3, 8'd9, 8'd27};
        carries = {8'd152, 8'd160, 8'd184};
        inverse = 21'd38836;
        gain = 10'd394;
      end
      10'd480: begin  // 4 x 2 x 3 x 5
        codes = {2'd3, 2'd1, 2'd0, 2'd2};
        passes = 2'd3;
        strides = {8'd1, 8'd5, 8'd15, 8'd30};
        carries = {8'd142, 8'd156, 8'd181};
        inverse = 21'd34953;
        gain = 10'd187;
      end
      10'd540: begin  // 3 x 3 x 3 x 5
        codes = {2'd3, 2'd1, 2'd1, 2'd1};
        passes = 2'd3;
        strides = {8'd1, 8'd5, 8'd15, 8'd45};
        carries = {8'd127, 8'd141, 8'd181};
        inverse = 21'd31069;
        gain = 10'd353;
      end
      10'd576: begin  // 4 x 4 x 3 x 3
        codes = {2'd1, 2'd1, 2'd2, 2'd2};
        passes = 2'd3;
        strides = {8'd1, 8'd3, 8'd9, 8'd36};
        carries = {8'd116, 8'd124, 8'd157};
        inverse = 21'd29127;
        gain = 10'd341;
      end
      10'd600: begin  // 2 x 3 x 5 x 5
        codes = {2'd3, 2'd3, 2'd1, 2'd0};
        passes = 2'd3;
        strides = {8'd1, 8'd5, 8'd25, 8'd75};
        carries = {8'd112, 8'd136, 8'd206};
        inverse = 21'd27962;
        gain = 10'd167;
      end
      default: begin
        codes = '0;
        passes = 2'd0;
        strides = '0;
        carries = '0;
        inverse = '0;
        gain = '0;
        supported = 1'b0;
      end
    endcase
  end

  assign last_pass = passes;

  // RADICES
  assign radices[0] = 3'd2 + 3'(codes[0]);

  for (genvar t = 1; t < 4; t++) begin : g_radix
    assign radices[t] = (2'(t) > passes) ? 3'd1 : 3'd2 + 3'(codes[t]);
  end

  assign rows = points[9:2];

endmodule
