// Tone values of the generated training fields (L-STF, L-LTF, HT-STF, HT-LTF)
module smap_preamble (
  input  logic              short_field,
  input  logic              legacy,
  input  logic              bw40,
  input  logic [1:0]        nsts_m1,
  input  logic              negate,
  input  logic signed [6:0] tone,
  output logic [11:0]       value_i,
  output logic [11:0]       value_q
);

  // tone -26 .. 26 at bit k + 26, padded to 64 entries
  localparam logic [63:0] STF_ON  = {11'd0, 53'b00100010001000100010001000000010001000100010001000100};
  localparam logic [63:0] STF_NEG = {11'd0, 53'b00000000000000000010001000000000001000100000001000000};
  localparam logic [63:0] LTF_NEG = {11'd0, 53'b00001010110011111010100110000001010011000000101001100};

  logic signed [6:0] base_tone;
  logic              in_table;
  logic [5:0]        index;
  logic              on;
  logic              negative;
  logic [10:0]       amplitude;
  logic [11:0]       value;

  // 20 MHz tone of the 40 MHz copies
  always_comb begin
    if (!bw40) begin
      base_tone = tone;
    end else if (tone[6]) begin
      base_tone = tone + 7'sd32;
    end else begin
      base_tone = tone - 7'sd32;
    end
  end

  assign in_table = (base_tone >= -7'sd26) && (base_tone <= 7'sd26);
  assign index = 6'(base_tone + 7'sd26);

  // tone sign and presence
  always_comb begin
    on = 1'b0;
    negative = 1'b0;
    if (short_field) begin
      on = in_table && STF_ON[index];
      negative = STF_NEG[index];
    end else if (in_table) begin
      on = (base_tone != 7'sd0) || (bw40 && !legacy);
      negative = LTF_NEG[index];
    end else if (!legacy && !bw40) begin
      // HT-LTF edge tones -28, -27, 27, 28
      on = 1'b1;
      negative = !tone[6];
    end else if (!legacy) begin
      // HT-LTF centre tones -5 .. -2 and 2 .. 5
      on = 1'b1;
      negative = (tone != -7'sd2) && (tone != 7'sd3) && (tone != 7'sd4);
    end
  end

  always_comb begin
    case ({legacy, short_field, nsts_m1})
      4'b0100: amplitude = 11'd1507;
      4'b0101: amplitude = 11'd1066;
      4'b0110: amplitude = 11'd870;
      4'b0000: amplitude = 11'd1024;
      4'b0001: amplitude = 11'd724;
      4'b0010: amplitude = 11'd591;
      4'b0011,
      4'b1000,
      4'b1001,
      4'b1010,
      4'b1011: amplitude = 11'd512;
      default: amplitude = 11'd754;
    endcase
  end

  always_comb begin
    if (!on) begin
      value = 12'd0;
    end else if (negative ^ negate) begin
      value = -{1'b0, amplitude};
    end else begin
      value = {1'b0, amplitude};
    end
  end

  // The short fields are a (1+j) times the sign, the long ones real.
  assign value_i = value;
  assign value_q = short_field ? value : 12'd0;

endmodule
