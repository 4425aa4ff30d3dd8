module qru_rotgen (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic        keep,
  output logic [15:0] c,
  output logic [31:0] s,
  output logic        swap
);

  // a and b stay put while their rotation is in flight, and so does every
  // stage register once the rotation has passed it. Later stages therefore
  // read earlier stage registers directly instead of carrying copies.

  // squares and cross-product operands
  logic signed [15:0] a_i;
  logic signed [15:0] a_q;
  logic signed [15:0] b_i;
  logic signed [15:0] b_q;

  assign {a_q, a_i} = a;
  assign {b_q, b_i} = b;

  logic signed [31:0] square_a_i;
  logic signed [31:0] square_a_q;
  logic signed [31:0] square_b_i;
  logic signed [31:0] square_b_q;
  logic signed [16:0] a_sum_1;
  logic signed [16:0] b_sum_1;
  logic signed [16:0] b_difference_1;
  logic               a_zero_1;
  logic               b_zero_1;
  logic               keep_1;

  always_ff @(posedge clk) begin
    square_a_i <= a_i * a_i;
    square_a_q <= a_q * a_q;
    square_b_i <= b_i * b_i;
    square_b_q <= b_q * b_q;
    a_sum_1 <= 17'(a_i) + 17'(a_q);
    b_sum_1 <= 17'(b_i) + 17'(b_q);
    b_difference_1 <= 17'(b_i) - 17'(b_q);
    a_zero_1 <= a == '0;
    b_zero_1 <= b == '0;
    keep_1 <= keep;
  end

  // magnitudes and the three products of P = a conj(b)
  logic [31:0]        mag_a_2;
  logic [31:0]        mag_b_2;
  logic [32:0]        mag_sum_2;
  logic signed [32:0] gauss_sum_2;
  logic signed [32:0] gauss_i_2;
  logic signed [32:0] gauss_q_2;
  logic [31:0]        held;

  logic [31:0] mag_a_next;

  assign mag_a_next = 32'(square_a_i + square_a_q);

  always_ff @(posedge clk) begin
    mag_a_2 <= mag_a_next;
    mag_b_2 <= 32'(square_b_i + square_b_q);
    mag_sum_2 <= 33'({1'b0, square_a_i} + {1'b0, square_a_q} + {1'b0, square_b_i} + {1'b0, square_b_q});
    gauss_sum_2 <= b_i * a_sum_1;
    gauss_i_2 <= a_i * b_sum_1;
    gauss_q_2 <= a_q * b_difference_1;
    if (keep_1) begin
      held <= mag_a_next;
    end
  end

  // case, swap test, P and partial products of X = A (A + B)
  logic               zero_pivot_3;
  logic               identity_3;
  logic               swap_3;
  logic signed [32:0] p_i_3;
  logic signed [32:0] p_q_3;
  logic [32:0]        part_ll;
  logic [31:0]        part_lh;
  logic [32:0]        part_hl;
  logic [31:0]        part_hh;

  always_ff @(posedge clk) begin
    zero_pivot_3 <= a_zero_1 && !b_zero_1;
    identity_3 <= a_zero_1 && b_zero_1;
    swap_3 <= {1'b0, held} > mag_sum_2 && !a_zero_1 && !b_zero_1;
    if (a_zero_1) begin
      p_i_3 <= 33'(b_i) <<< 14;
      p_q_3 <= -(33'(b_q) <<< 14);
    end else begin
      p_i_3 <= gauss_sum_2 - gauss_q_2;
      p_q_3 <= gauss_sum_2 - gauss_i_2;
    end
    part_ll <= mag_a_2[15:0] * mag_sum_2[16:0];
    part_lh <= mag_a_2[15:0] * mag_sum_2[32:17];
    part_hl <= mag_a_2[31:16] * mag_sum_2[16:0];
    part_hh <= mag_a_2[31:16] * mag_sum_2[32:17];
  end

  // X
  logic [63:0] x_4;

  always_ff @(posedge clk) begin
    if (zero_pivot_3) begin
      x_4 <= {4'd0, mag_b_2, 28'd0};
    end else begin
      x_4 <= 64'(part_ll) + (64'(part_lh) << 17) + (64'(part_hl) << 16) + (64'(part_hh) << 33);
    end
  end

  // normalise by an even shift, then seed
  // shift_pairs counts the zero bit pairs above the leading one (31 when x_4
  // is 0), and normalised is x_4 shifted left by twice that, top 16 bits.
  // The count is a tree: every aligned group of 1, 2, 4, 8 and 16 pairs is
  // tested for zero at once, and each count bit picks its group's test by
  // the bits above it. The shift follows in the same order, so each shifter
  // stage waits only for its own count bit. (A priority loop over the 64
  // bits here gave a ripple of 15 gates ahead of the shifter, the worst
  // setup paths of the partition in sign-off runs S2 to S5p.)
  logic [1:0]  zero_16;
  logic [3:0]  zero_8;
  logic [7:0]  zero_4;
  logic [15:0] zero_2;
  logic [31:0] zero_1;
  logic [4:0]  shift_pairs;
  logic [63:0] x_shifted;
  logic [15:0] normalised;
  logic [15:0] seed;
  logic [15:0] seed_square;

  always_comb begin
    for (int group = 0; group < 2; group++) zero_16[group] = x_4[32 * group +: 32] == '0;
    for (int group = 0; group < 4; group++) zero_8[group] = x_4[16 * group +: 16] == '0;
    for (int group = 0; group < 8; group++) zero_4[group] = x_4[8 * group +: 8] == '0;
    for (int group = 0; group < 16; group++) zero_2[group] = x_4[4 * group +: 4] == '0;
    for (int group = 0; group < 32; group++) zero_1[group] = x_4[2 * group +: 2] == '0;
    shift_pairs[4] = zero_16[1];
    shift_pairs[3] = zero_8[{~shift_pairs[4], 1'b1}];
    shift_pairs[2] = zero_4[{~shift_pairs[4:3], 1'b1}];
    shift_pairs[1] = zero_2[{~shift_pairs[4:2], 1'b1}];
    shift_pairs[0] = zero_1[{~shift_pairs[4:1], 1'b1}];
    x_shifted = x_4;
    if (shift_pairs[4]) x_shifted = x_shifted << 32;
    if (shift_pairs[3]) x_shifted = x_shifted << 16;
    if (shift_pairs[2]) x_shifted = x_shifted << 8;
    if (shift_pairs[1]) x_shifted = x_shifted << 4;
    if (shift_pairs[0]) x_shifted = x_shifted << 2;
  end
  assign normalised = x_shifted[63:48];

  // seed = min(65535, round(65536 / sqrt((i + 0.5) / 16))), square = seed^2 >> 16
  always_comb begin
    case (normalised[15:10])
      6'd16: {seed, seed_square} = {16'd64535, 16'd63549};
      6'd17: {seed, seed_square} = {16'd62664, 16'd59917};
      6'd18: {seed, seed_square} = {16'd60947, 16'd56679};
      6'd19: {seed, seed_square} = {16'd59364, 16'd53773};
      6'd20: {seed, seed_square} = {16'd57898, 16'd51150};
      6'd21: {seed, seed_square} = {16'd56535, 16'd48770};
      6'd22: {seed, seed_square} = {16'd55265, 16'd46603};
      6'd23: {seed, seed_square} = {16'd54076, 16'd44619};
      6'd24: {seed, seed_square} = {16'd52961, 16'd42798};
      6'd25: {seed, seed_square} = {16'd51912, 16'd41120};
      6'd26: {seed, seed_square} = {16'd50923, 16'd39568};
      6'd27: {seed, seed_square} = {16'd49989, 16'd38130};
      6'd28: {seed, seed_square} = {16'd49104, 16'd36792};
      6'd29: {seed, seed_square} = {16'd48265, 16'd35545};
      6'd30: {seed, seed_square} = {16'd47467, 16'd34379};
      6'd31: {seed, seed_square} = {16'd46707, 16'd33287};
      6'd32: {seed, seed_square} = {16'd45983, 16'd32263};
      6'd33: {seed, seed_square} = {16'd45292, 16'd31301};
      6'd34: {seed, seed_square} = {16'd44630, 16'd30393};
      6'd35: {seed, seed_square} = {16'd43997, 16'd29536};
      6'd36: {seed, seed_square} = {16'd43390, 16'd28727};
      6'd37: {seed, seed_square} = {16'd42808, 16'd27962};
      6'd38: {seed, seed_square} = {16'd42248, 16'd27235};
      6'd39: {seed, seed_square} = {16'd41710, 16'd26546};
      6'd40: {seed, seed_square} = {16'd41192, 16'd25890};
      6'd41: {seed, seed_square} = {16'd40693, 16'd25267};
      6'd42: {seed, seed_square} = {16'd40211, 16'd24672};
      6'd43: {seed, seed_square} = {16'd39746, 16'd24104};
      6'd44: {seed, seed_square} = {16'd39297, 16'd23563};
      6'd45: {seed, seed_square} = {16'd38863, 16'd23045};
      6'd46: {seed, seed_square} = {16'd38443, 16'd22550};
      6'd47: {seed, seed_square} = {16'd38036, 16'd22075};
      6'd48: {seed, seed_square} = {16'd37642, 16'd21620};
      6'd49: {seed, seed_square} = {16'd37260, 16'd21183};
      6'd50: {seed, seed_square} = {16'd36889, 16'd20764};
      6'd51: {seed, seed_square} = {16'd36529, 16'd20360};
      6'd52: {seed, seed_square} = {16'd36179, 16'd19972};
      6'd53: {seed, seed_square} = {16'd35840, 16'd19600};
      6'd54: {seed, seed_square} = {16'd35509, 16'd19239};
      6'd55: {seed, seed_square} = {16'd35188, 16'd18893};
      6'd56: {seed, seed_square} = {16'd34875, 16'd18558};
      6'd57: {seed, seed_square} = {16'd34571, 16'd18236};
      6'd58: {seed, seed_square} = {16'd34274, 16'd17924};
      6'd59: {seed, seed_square} = {16'd33985, 16'd17623};
      6'd60: {seed, seed_square} = {16'd33703, 16'd17332};
      6'd61: {seed, seed_square} = {16'd33427, 16'd17049};
      6'd62: {seed, seed_square} = {16'd33159, 16'd16777};
      6'd63: {seed, seed_square} = {16'd32897, 16'd16513};
      default: {seed, seed_square} = '0;
    endcase
  end

  logic [15:0] fraction_5;
  logic [15:0] seed_5;
  logic [15:0] seed_square_5;
  logic [5:0]  exponent_5;

  always_ff @(posedge clk) begin
    fraction_5 <= normalised;
    seed_5 <= seed;
    seed_square_5 <= seed_square;
    exponent_5 <= 6'd33 - 6'(shift_pairs);
  end

  // Newton step: h = 3 * 65536 - ((f y0sq) >> 14), folded into one product
  localparam logic [33:0] THREE_HALVES = 34'd196608 * 34'd16384 + 34'd16383;

  logic [33:0] h_wide;
  logic [17:0] h_6;

  assign h_wide = THREE_HALVES - 34'(fraction_5 * seed_square_5);

  always_ff @(posedge clk) begin
    h_6 <= 18'(h_wide >> 14);
  end

  logic [33:0] y_wide;
  logic [15:0] y1_7;

  assign y_wide = seed_5 * h_6;

  always_ff @(posedge clk) begin
    y1_7 <= y_wide[33] ? 16'hffff : 16'(y_wide >> 17);
  end

  // final products, split in halves
  logic [31:0]        c_low_8;
  logic [31:0]        c_high_8;
  logic [31:0]        s_i_low_8;
  logic signed [33:0] s_i_high_8;
  logic [31:0]        s_q_low_8;
  logic signed [33:0] s_q_high_8;
  logic [5:0]         drop_8;

  always_ff @(posedge clk) begin
    c_low_8 <= mag_a_2[15:0] * y1_7;
    c_high_8 <= mag_a_2[31:16] * y1_7;
    s_i_low_8 <= p_i_3[15:0] * y1_7;
    s_i_high_8 <= $signed(p_i_3[32:16]) * $signed({1'b0, y1_7});
    s_q_low_8 <= p_q_3[15:0] * y1_7;
    s_q_high_8 <= $signed(p_q_3[32:16]) * $signed({1'b0, y1_7});
    drop_8 <= exponent_5 - 6'd1;
  end

  // rshift(v, e) = ((v >> (e - 1)) + 1) >> 1: shift here, round next
  logic [17:0] c_kept_9;
  logic        c_over_9;
  logic        c_sign_9;
  logic [17:0] s_i_kept_9;
  logic        s_i_over_9;
  logic        s_i_sign_9;
  logic [17:0] s_q_kept_9;
  logic        s_q_over_9;
  logic        s_q_sign_9;

  function automatic logic signed [49:0] shifted(input logic signed [49:0] low, input logic signed [49:0] high, input logic [5:0] drop);
    return (low + (high <<< 16)) >>> drop;
  endfunction

  function automatic logic out_of_range(input logic signed [49:0] value);
    return value[49:17] != {33{value[49]}};
  endfunction

  logic signed [49:0] c_shifted;
  logic signed [49:0] s_i_shifted;
  logic signed [49:0] s_q_shifted;

  assign c_shifted = shifted(50'(c_low_8), 50'(c_high_8), drop_8);
  assign s_i_shifted = shifted(50'(s_i_low_8), 50'(s_i_high_8), drop_8);
  assign s_q_shifted = shifted(50'(s_q_low_8), 50'(s_q_high_8), drop_8);

  always_ff @(posedge clk) begin
    c_kept_9 <= c_shifted[17:0];
    c_over_9 <= out_of_range(c_shifted);
    c_sign_9 <= c_shifted[49];
    s_i_kept_9 <= s_i_shifted[17:0];
    s_i_over_9 <= out_of_range(s_i_shifted);
    s_i_sign_9 <= s_i_shifted[49];
    s_q_kept_9 <= s_q_shifted[17:0];
    s_q_over_9 <= out_of_range(s_q_shifted);
    s_q_sign_9 <= s_q_shifted[49];
  end

  // round and saturate
  function automatic logic [15:0] rounded(input logic [17:0] kept, input logic over, input logic sign);
    logic signed [17:0] half;
    half = 18'(($signed({kept[17], kept}) + 19'sd1) >>> 1);
    if (over) begin
      return sign ? 16'h8000 : 16'h7fff;
    end else if (half > 18'sd32767) begin
      return 16'h7fff;
    end else if (half < -18'sd32768) begin
      return 16'h8000;
    end else begin
      return half[15:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (identity_3) begin
      c <= 16'd16384;
      s <= '0;
    end else begin
      c <= zero_pivot_3 ? 16'd0 : rounded(c_kept_9, c_over_9, c_sign_9);
      s <= {rounded(s_q_kept_9, s_q_over_9, s_q_sign_9), rounded(s_i_kept_9, s_i_over_9, s_i_sign_9)};
    end
    swap <= swap_3;
  end

endmodule
