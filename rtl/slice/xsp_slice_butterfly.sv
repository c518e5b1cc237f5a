// Butterfly multiplier and rounding

module xsp_slice_butterfly (
  input  logic        clk_fft,
  input  logic [33:0] operand_d,
  input  logic [31:0] operand_w,
  input  logic [31:0] operand_sum,
  input  logic [4:0]  product_shift,
  input  logic        product_m3,
  input  logic        product_m4,
  input  logic        swap_m4,
  output logic [63:0] result,
  output logic        result_saturated
);

  logic signed [16:0] d_re;
  logic signed [16:0] d_im;
  logic signed [7:0]  w_re_high;
  logic signed [7:0]  w_im_high;
  logic signed [8:0]  w_re_low;
  logic signed [8:0]  w_im_low;

  // Partial products, high and low byte of the twiddle
  logic signed [24:0] rr_high;
  logic signed [24:0] rr_low;
  logic signed [24:0] ii_high;
  logic signed [24:0] ii_low;
  logic signed [24:0] ri_high;
  logic signed [24:0] ri_low;
  logic signed [24:0] ir_high;
  logic signed [24:0] ir_low;

  // Complex product and its rounding
  logic signed [33:0] v_re;
  logic signed [33:0] v_im;
  logic [4:0]         shift_m3;
  logic signed [34:0] t_re;
  logic signed [34:0] t_im;
  logic [4:0]         shift_m4;
  logic signed [34:0] q_re;
  logic signed [34:0] q_im;
  logic [15:0]        narrow_re;
  logic [15:0]        narrow_im;
  logic [31:0]        wide_re;
  logic [31:0]        wide_im;
  logic               wide_saturated;

  // Sum output, delayed to meet the difference
  logic [31:0] sum_m1;
  logic [31:0] sum_m2;
  logic [31:0] sum_m3;

  // Add 2^(s-1) - 1 plus bit s, so that a floor shift by s rounds half to even
  function automatic logic signed [34:0] round_bias(input logic signed [33:0] value, input logic [4:0] shift);
    logic signed [34:0] half;
    half = 35'sd1 <<< shift;
    half = half >>> 1;
    if (shift == 5'd0) begin
      round_bias = '0;
    end else begin
      round_bias = half - 35'sd1 + 35'(value[{1'b0, shift}]);
    end
  endfunction

  function automatic logic fits(input logic signed [34:0] value, input int width);
    logic signed [34:0] top;
    top = value >>> (width - 1);
    fits = (top == '0) | (top == '1);
  endfunction

  function automatic logic [15:0] saturate16(input logic signed [34:0] value);
    if (fits(value, 16)) begin
      saturate16 = value[15:0];
    end else if (value[34]) begin
      saturate16 = 16'h8000;
    end else begin
      saturate16 = 16'h7fff;
    end
  endfunction

  function automatic logic [31:0] saturate32(input logic signed [34:0] value);
    if (fits(value, 32)) begin
      saturate32 = value[31:0];
    end else if (value[34]) begin : wide_negative
      saturate32 = 32'h8000_0000;
    end else begin
      saturate32 = 32'h7fff_ffff;
    end
  endfunction

  // Split the twiddle into a signed high byte and an unsigned low byte
  assign d_re = operand_d[16:0];
  assign d_im = operand_d[33:17];
  assign w_re_high = operand_w[15:8];
  assign w_im_high = operand_w[31:24];
  assign w_re_low = {1'b0, operand_w[7:0]};
  assign w_im_low = {1'b0, operand_w[23:16]};

  // M1: partial products
  always_ff @(posedge clk_fft) begin
    rr_high <= 25'(d_re) * 25'(w_re_high);
    rr_low <= 25'(d_re) * 25'(w_re_low);
    ii_high <= 25'(d_im) * 25'(w_im_high);
    ii_low <= 25'(d_im) * 25'(w_im_low);
    ri_high <= 25'(d_re) * 25'(w_im_high);
    ri_low <= 25'(d_re) * 25'(w_im_low);
    ir_high <= 25'(d_im) * 25'(w_re_high);
    ir_low <= 25'(d_im) * 25'(w_re_low);
    sum_m1 <= operand_sum;
  end

  // M2: complex product, exact in 34 bits
  always_ff @(posedge clk_fft) begin
    v_re <= (34'(rr_high) <<< 8) + 34'(rr_low) - (34'(ii_high) <<< 8) - 34'(ii_low);
    v_im <= (34'(ri_high) <<< 8) + 34'(ri_low) + (34'(ir_high) <<< 8) + 34'(ir_low);
    sum_m2 <= sum_m1;
  end

  // M3: rounding bias. Butterflies shift by 16, products by PROD_SHIFT
  assign shift_m3 = product_m3 ? product_shift : 5'd16;

  always_ff @(posedge clk_fft) begin
    t_re <= 35'(v_re) + round_bias(v_re, shift_m3);
    t_im <= 35'(v_im) + round_bias(v_im, shift_m3);
    sum_m3 <= sum_m2;
  end

  // M4: shift and saturate
  assign shift_m4 = product_m4 ? product_shift : 5'd16;
  assign q_re = t_re >>> shift_m4;
  assign q_im = t_im >>> shift_m4;
  assign narrow_re = saturate16(q_re);
  assign narrow_im = saturate16(q_im);
  assign wide_re = saturate32(q_re);
  assign wide_im = saturate32(q_im);
  assign wide_saturated = ~fits(q_re, 32) | ~fits(q_im, 32);

  // Order the butterfly outputs by bank, so word 0 goes to bank 0
  always_ff @(posedge clk_fft) begin
    if (product_m4) begin
      result <= {wide_im, wide_re};
    end else if (swap_m4) begin
      result <= {sum_m3, narrow_im, narrow_re};
    end else begin
      result <= {narrow_im, narrow_re, sum_m3};
    end
    result_saturated <= product_m4 & wide_saturated;
  end

endmodule
