// -----------------------------------------------------------------------------
// pivot_seed.sv           Seed table of the reciprocal square root
// -----------------------------------------------------------------------------

// Written by tb/unit/pivot/make_seed_table.py; change the script, not this file.
// For i = 16 ... 63: seed Y0 = round(2^14 / sqrt((i + 0.5) / 64)) half up,
// square S = floor(Y0^2 / 2^14), and S * i modulo 2^16.

module pivot_seed (
  input  logic [5:0]  index,
  output logic [14:0] seed,
  output logic [15:0] square,
  output logic [15:0] square_index
);

  always_comb begin
    case (index)
      6'd16: {seed, square, square_index} = {15'd32268, 16'd63551, 16'd33776};
      6'd17: {seed, square, square_index} = {15'd31332, 16'd59917, 16'd35549};
      6'd18: {seed, square, square_index} = {15'd30474, 16'd56681, 16'd37218};
      6'd19: {seed, square, square_index} = {15'd29682, 16'd53773, 16'd38647};
      6'd20: {seed, square, square_index} = {15'd28949, 16'd51150, 16'd39960};
      6'd21: {seed, square, square_index} = {15'd28268, 16'd48771, 16'd41151};
      6'd22: {seed, square, square_index} = {15'd27632, 16'd46602, 16'd42204};
      6'd23: {seed, square, square_index} = {15'd27038, 16'd44619, 16'd43197};
      6'd24: {seed, square, square_index} = {15'd26481, 16'd42800, 16'd44160};
      6'd25: {seed, square, square_index} = {15'd25956, 16'd41120, 16'd44960};
      6'd26: {seed, square, square_index} = {15'd25462, 16'd39569, 16'd45754};
      6'd27: {seed, square, square_index} = {15'd24994, 16'd38128, 16'd46416};
      6'd28: {seed, square, square_index} = {15'd24552, 16'd36792, 16'd47136};
      6'd29: {seed, square, square_index} = {15'd24132, 16'd35544, 16'd47736};
      6'd30: {seed, square, square_index} = {15'd23733, 16'd34378, 16'd48300};
      6'd31: {seed, square, square_index} = {15'd23354, 16'd33289, 16'd48919};
      6'd32: {seed, square, square_index} = {15'd22992, 16'd32265, 16'd49440};
      6'd33: {seed, square, square_index} = {15'd22646, 16'd31301, 16'd49893};
      6'd34: {seed, square, square_index} = {15'd22315, 16'd30393, 16'd50322};
      6'd35: {seed, square, square_index} = {15'd21999, 16'd29538, 16'd50790};
      6'd36: {seed, square, square_index} = {15'd21695, 16'd28727, 16'd51132};
      6'd37: {seed, square, square_index} = {15'd21404, 16'd27962, 16'd51554};
      6'd38: {seed, square, square_index} = {15'd21124, 16'd27235, 16'd51890};
      6'd39: {seed, square, square_index} = {15'd20855, 16'd26546, 16'd52254};
      6'd40: {seed, square, square_index} = {15'd20596, 16'd25890, 16'd52560};
      6'd41: {seed, square, square_index} = {15'd20346, 16'd25266, 16'd52866};
      6'd42: {seed, square, square_index} = {15'd20106, 16'd24673, 16'd53226};
      6'd43: {seed, square, square_index} = {15'd19873, 16'd24104, 16'd53432};
      6'd44: {seed, square, square_index} = {15'd19649, 16'd23564, 16'd53776};
      6'd45: {seed, square, square_index} = {15'd19431, 16'd23044, 16'd53940};
      6'd46: {seed, square, square_index} = {15'd19221, 16'd22549, 16'd54214};
      6'd47: {seed, square, square_index} = {15'd19018, 16'd22075, 16'd54485};
      6'd48: {seed, square, square_index} = {15'd18821, 16'd21620, 16'd54720};
      6'd49: {seed, square, square_index} = {15'd18630, 16'd21183, 16'd54927};
      6'd50: {seed, square, square_index} = {15'd18444, 16'd20763, 16'd55110};
      6'd51: {seed, square, square_index} = {15'd18264, 16'd20359, 16'd55269};
      6'd52: {seed, square, square_index} = {15'd18090, 16'd19973, 16'd55556};
      6'd53: {seed, square, square_index} = {15'd17920, 16'd19600, 16'd55760};
      6'd54: {seed, square, square_index} = {15'd17755, 16'd19240, 16'd55920};
      6'd55: {seed, square, square_index} = {15'd17594, 16'd18893, 16'd56075};
      6'd56: {seed, square, square_index} = {15'd17438, 16'd18559, 16'd56264};
      6'd57: {seed, square, square_index} = {15'd17285, 16'd18235, 16'd56355};
      6'd58: {seed, square, square_index} = {15'd17137, 16'd17924, 16'd56552};
      6'd59: {seed, square, square_index} = {15'd16992, 16'd17622, 16'd56658};
      6'd60: {seed, square, square_index} = {15'd16851, 16'd17331, 16'd56820};
      6'd61: {seed, square, square_index} = {15'd16714, 16'd17050, 16'd57010};
      6'd62: {seed, square, square_index} = {15'd16579, 16'd16776, 16'd57072};
      6'd63: {seed, square, square_index} = {15'd16448, 16'd16512, 16'd57216};
      default: {seed, square, square_index} = '0;
    endcase
  end

endmodule
