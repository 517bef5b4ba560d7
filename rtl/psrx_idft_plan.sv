// Transform plan of each supported size: row radices, phase step and output scale.
module psrx_idft_plan (
  input  logic [9:0] points,
  output logic [3:0][2:0] radices,     // row passes in order from [0], 1 where unused
  output logic [3:0][7:0] strides,     // row stride of each pass
  output logic [7:0] rows,
  output logic [24:0] inverse,         // 2^26 / rows
  output logic [9:0] scale,            // 2^(passes + 1) / sqrt(points) with 256 for 1
  output logic supported
);

  // SIZE TABLE
  always_comb begin
    supported = 1'b1;
    case (points)
      10'd12: begin
        radices = {3'd1, 3'd1, 3'd1, 3'd3};
        inverse = 25'd22369621;
        scale = 10'd296;
      end
      10'd24: begin
        radices = {3'd1, 3'd1, 3'd3, 3'd2};
        inverse = 25'd11184811;
        scale = 10'd418;
      end
      10'd36: begin
        radices = {3'd1, 3'd1, 3'd3, 3'd3};
        inverse = 25'd7456540;
        scale = 10'd341;
      end
      10'd48: begin
        radices = {3'd1, 3'd1, 3'd3, 3'd4};
        inverse = 25'd5592405;
        scale = 10'd296;
      end
      10'd60: begin
        radices = {3'd1, 3'd1, 3'd5, 3'd3};
        inverse = 25'd4473924;
        scale = 10'd264;
      end
      10'd72: begin
        radices = {3'd1, 3'd3, 3'd3, 3'd2};
        inverse = 25'd3728270;
        scale = 10'd483;
      end
      10'd96: begin
        radices = {3'd1, 3'd3, 3'd2, 3'd4};
        inverse = 25'd2796203;
        scale = 10'd418;
      end
      10'd108: begin
        radices = {3'd1, 3'd3, 3'd3, 3'd3};
        inverse = 25'd2485513;
        scale = 10'd394;
      end
      10'd120: begin
        radices = {3'd1, 3'd5, 3'd3, 3'd2};
        inverse = 25'd2236962;
        scale = 10'd374;
      end
      10'd144: begin
        radices = {3'd1, 3'd3, 3'd3, 3'd4};
        inverse = 25'd1864135;
        scale = 10'd341;
      end
      10'd180: begin
        radices = {3'd1, 3'd5, 3'd3, 3'd3};
        inverse = 25'd1491308;
        scale = 10'd305;
      end
      10'd192: begin
        radices = {3'd1, 3'd3, 3'd4, 3'd4};
        inverse = 25'd1398101;
        scale = 10'd296;
      end
      10'd216: begin
        radices = {3'd3, 3'd3, 3'd3, 3'd2};
        inverse = 25'd1242757;
        scale = 10'd557;
      end
      10'd240: begin
        radices = {3'd1, 3'd5, 3'd3, 3'd4};
        inverse = 25'd1118481;
        scale = 10'd264;
      end
      10'd288: begin
        radices = {3'd3, 3'd3, 3'd2, 3'd4};
        inverse = 25'd932068;
        scale = 10'd483;
      end
      10'd300: begin
        radices = {3'd1, 3'd5, 3'd5, 3'd3};
        inverse = 25'd894785;
        scale = 10'd236;
      end
      10'd324: begin
        radices = {3'd3, 3'd3, 3'd3, 3'd3};
        inverse = 25'd828504;
        scale = 10'd455;
      end
      10'd360: begin
        radices = {3'd5, 3'd3, 3'd3, 3'd2};
        inverse = 25'd745654;
        scale = 10'd432;
      end
      10'd384: begin
        radices = {3'd3, 3'd2, 3'd4, 3'd4};
        inverse = 25'd699051;
        scale = 10'd418;
      end
      10'd432: begin
        radices = {3'd3, 3'd3, 3'd3, 3'd4};
        inverse = 25'd621378;
        scale = 10'd394;
      end
      10'd480: begin
        radices = {3'd5, 3'd3, 3'd2, 3'd4};
        inverse = 25'd559241;
        scale = 10'd374;
      end
      10'd540: begin
        radices = {3'd5, 3'd3, 3'd3, 3'd3};
        inverse = 25'd497103;
        scale = 10'd353;
      end
      10'd576: begin
        radices = {3'd3, 3'd3, 3'd4, 3'd4};
        inverse = 25'd466034;
        scale = 10'd341;
      end
      10'd600: begin
        radices = {3'd5, 3'd5, 3'd3, 3'd2};
        inverse = 25'd447392;
        scale = 10'd334;
      end
      default: begin
        radices = {3'd1, 3'd1, 3'd1, 3'd1};
        inverse = '0;
        scale = '0;
        supported = 1'b0;
      end
    endcase
  end

  // STRIDES
  always_comb begin
    strides[3] = 8'd1;
    strides[2] = 8'(radices[3]);
    strides[1] = 8'(radices[2]) * strides[2];
    strides[0] = 8'(radices[1]) * strides[1];
  end

  assign rows = points[9:2];

endmodule
