// Reference of the normalisation in qru_rotgen: the first form of the RTL,
// a priority loop over the 64 bits, kept as the specification that
// prove_normalise.py holds the RTL's tree form to.
module normalise_ref (
  input  logic [63:0] x_4,
  output logic [4:0]  shift_pairs_out,
  output logic [15:0] normalised_out,
  output logic [15:0] seed_out,
  output logic [15:0] seed_square_out
);
  logic [4:0]  shift_pairs;
  logic [15:0] normalised;
  logic [15:0] seed;
  logic [15:0] seed_square;

  always_comb begin
    shift_pairs = 5'd31;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      if (x_4[bit_index]) begin
        shift_pairs = 5'((63 - bit_index) / 2);
      end
    end
  end
  assign normalised = 16'((x_4 << {shift_pairs, 1'b0}) >> 48);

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

  assign shift_pairs_out = shift_pairs;
  assign normalised_out = normalised;
  assign seed_out = seed;
  assign seed_square_out = seed_square;
endmodule
