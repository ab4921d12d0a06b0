// Numerically controlled oscillator

module nco
  import senlis_arith_pkg::*;
#(
  parameter int CARRIERS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   req,
  input  logic [1:0]             req_carrier,
  input  logic                   req_restart,
  input  logic [CARRIERS*32-1:0] word,
  output logic [15:0]            cos_out,
  output logic [15:0]            sin_out
);

  // Hold T[i] in bits 22:8 and T[i+1] - T[i] in bits 7:0, with
  // T[i] = floor(32767 sin(pi i / 512) + 0.5). Storing the step saves the
  // second table read that the interpolation would otherwise need, and
  // T[256] is never read because a mirrored angle interpolates down from
  // entry 255.
  function automatic logic [22:0] quarter_wave(input logic [7:0] index);
    case (index)
      8'd0: quarter_wave = {15'd0, 8'd201};
      8'd1: quarter_wave = {15'd201, 8'd201};
      8'd2: quarter_wave = {15'd402, 8'd201};
      8'd3: quarter_wave = {15'd603, 8'd201};
      8'd4: quarter_wave = {15'd804, 8'd201};
      8'd5: quarter_wave = {15'd1005, 8'd201};
      8'd6: quarter_wave = {15'd1206, 8'd201};
      8'd7: quarter_wave = {15'd1407, 8'd201};
      8'd8: quarter_wave = {15'd1608, 8'd201};
      8'd9: quarter_wave = {15'd1809, 8'd200};
      8'd10: quarter_wave = {15'd2009, 8'd201};
      8'd11: quarter_wave = {15'd2210, 8'd200};
      8'd12: quarter_wave = {15'd2410, 8'd201};
      8'd13: quarter_wave = {15'd2611, 8'd200};
      8'd14: quarter_wave = {15'd2811, 8'd201};
      8'd15: quarter_wave = {15'd3012, 8'd200};
      8'd16: quarter_wave = {15'd3212, 8'd200};
      8'd17: quarter_wave = {15'd3412, 8'd200};
      8'd18: quarter_wave = {15'd3612, 8'd199};
      8'd19: quarter_wave = {15'd3811, 8'd200};
      8'd20: quarter_wave = {15'd4011, 8'd199};
      8'd21: quarter_wave = {15'd4210, 8'd200};
      8'd22: quarter_wave = {15'd4410, 8'd199};
      8'd23: quarter_wave = {15'd4609, 8'd199};
      8'd24: quarter_wave = {15'd4808, 8'd199};
      8'd25: quarter_wave = {15'd5007, 8'd198};
      8'd26: quarter_wave = {15'd5205, 8'd199};
      8'd27: quarter_wave = {15'd5404, 8'd198};
      8'd28: quarter_wave = {15'd5602, 8'd198};
      8'd29: quarter_wave = {15'd5800, 8'd198};
      8'd30: quarter_wave = {15'd5998, 8'd197};
      8'd31: quarter_wave = {15'd6195, 8'd198};
      8'd32: quarter_wave = {15'd6393, 8'd197};
      8'd33: quarter_wave = {15'd6590, 8'd196};
      8'd34: quarter_wave = {15'd6786, 8'd197};
      8'd35: quarter_wave = {15'd6983, 8'd196};
      8'd36: quarter_wave = {15'd7179, 8'd196};
      8'd37: quarter_wave = {15'd7375, 8'd196};
      8'd38: quarter_wave = {15'd7571, 8'd196};
      8'd39: quarter_wave = {15'd7767, 8'd195};
      8'd40: quarter_wave = {15'd7962, 8'd195};
      8'd41: quarter_wave = {15'd8157, 8'd194};
      8'd42: quarter_wave = {15'd8351, 8'd194};
      8'd43: quarter_wave = {15'd8545, 8'd194};
      8'd44: quarter_wave = {15'd8739, 8'd194};
      8'd45: quarter_wave = {15'd8933, 8'd193};
      8'd46: quarter_wave = {15'd9126, 8'd193};
      8'd47: quarter_wave = {15'd9319, 8'd193};
      8'd48: quarter_wave = {15'd9512, 8'd192};
      8'd49: quarter_wave = {15'd9704, 8'd192};
      8'd50: quarter_wave = {15'd9896, 8'd191};
      8'd51: quarter_wave = {15'd10087, 8'd191};
      8'd52: quarter_wave = {15'd10278, 8'd191};
      8'd53: quarter_wave = {15'd10469, 8'd190};
      8'd54: quarter_wave = {15'd10659, 8'd190};
      8'd55: quarter_wave = {15'd10849, 8'd190};
      8'd56: quarter_wave = {15'd11039, 8'd189};
      8'd57: quarter_wave = {15'd11228, 8'd189};
      8'd58: quarter_wave = {15'd11417, 8'd188};
      8'd59: quarter_wave = {15'd11605, 8'd188};
      8'd60: quarter_wave = {15'd11793, 8'd187};
      8'd61: quarter_wave = {15'd11980, 8'd187};
      8'd62: quarter_wave = {15'd12167, 8'd186};
      8'd63: quarter_wave = {15'd12353, 8'd186};
      8'd64: quarter_wave = {15'd12539, 8'd186};
      8'd65: quarter_wave = {15'd12725, 8'd185};
      8'd66: quarter_wave = {15'd12910, 8'd184};
      8'd67: quarter_wave = {15'd13094, 8'd185};
      8'd68: quarter_wave = {15'd13279, 8'd183};
      8'd69: quarter_wave = {15'd13462, 8'd183};
      8'd70: quarter_wave = {15'd13645, 8'd183};
      8'd71: quarter_wave = {15'd13828, 8'd182};
      8'd72: quarter_wave = {15'd14010, 8'd181};
      8'd73: quarter_wave = {15'd14191, 8'd181};
      8'd74: quarter_wave = {15'd14372, 8'd181};
      8'd75: quarter_wave = {15'd14553, 8'd179};
      8'd76: quarter_wave = {15'd14732, 8'd180};
      8'd77: quarter_wave = {15'd14912, 8'd178};
      8'd78: quarter_wave = {15'd15090, 8'd179};
      8'd79: quarter_wave = {15'd15269, 8'd177};
      8'd80: quarter_wave = {15'd15446, 8'd177};
      8'd81: quarter_wave = {15'd15623, 8'd177};
      8'd82: quarter_wave = {15'd15800, 8'd176};
      8'd83: quarter_wave = {15'd15976, 8'd175};
      8'd84: quarter_wave = {15'd16151, 8'd174};
      8'd85: quarter_wave = {15'd16325, 8'd174};
      8'd86: quarter_wave = {15'd16499, 8'd174};
      8'd87: quarter_wave = {15'd16673, 8'd173};
      8'd88: quarter_wave = {15'd16846, 8'd172};
      8'd89: quarter_wave = {15'd17018, 8'd171};
      8'd90: quarter_wave = {15'd17189, 8'd171};
      8'd91: quarter_wave = {15'd17360, 8'd170};
      8'd92: quarter_wave = {15'd17530, 8'd170};
      8'd93: quarter_wave = {15'd17700, 8'd169};
      8'd94: quarter_wave = {15'd17869, 8'd168};
      8'd95: quarter_wave = {15'd18037, 8'd167};
      8'd96: quarter_wave = {15'd18204, 8'd167};
      8'd97: quarter_wave = {15'd18371, 8'd166};
      8'd98: quarter_wave = {15'd18537, 8'd166};
      8'd99: quarter_wave = {15'd18703, 8'd165};
      8'd100: quarter_wave = {15'd18868, 8'd164};
      8'd101: quarter_wave = {15'd19032, 8'd163};
      8'd102: quarter_wave = {15'd19195, 8'd162};
      8'd103: quarter_wave = {15'd19357, 8'd162};
      8'd104: quarter_wave = {15'd19519, 8'd161};
      8'd105: quarter_wave = {15'd19680, 8'd161};
      8'd106: quarter_wave = {15'd19841, 8'd159};
      8'd107: quarter_wave = {15'd20000, 8'd159};
      8'd108: quarter_wave = {15'd20159, 8'd158};
      8'd109: quarter_wave = {15'd20317, 8'd158};
      8'd110: quarter_wave = {15'd20475, 8'd156};
      8'd111: quarter_wave = {15'd20631, 8'd156};
      8'd112: quarter_wave = {15'd20787, 8'd155};
      8'd113: quarter_wave = {15'd20942, 8'd154};
      8'd114: quarter_wave = {15'd21096, 8'd154};
      8'd115: quarter_wave = {15'd21250, 8'd153};
      8'd116: quarter_wave = {15'd21403, 8'd151};
      8'd117: quarter_wave = {15'd21554, 8'd151};
      8'd118: quarter_wave = {15'd21705, 8'd151};
      8'd119: quarter_wave = {15'd21856, 8'd149};
      8'd120: quarter_wave = {15'd22005, 8'd149};
      8'd121: quarter_wave = {15'd22154, 8'd147};
      8'd122: quarter_wave = {15'd22301, 8'd147};
      8'd123: quarter_wave = {15'd22448, 8'd146};
      8'd124: quarter_wave = {15'd22594, 8'd145};
      8'd125: quarter_wave = {15'd22739, 8'd145};
      8'd126: quarter_wave = {15'd22884, 8'd143};
      8'd127: quarter_wave = {15'd23027, 8'd143};
      8'd128: quarter_wave = {15'd23170, 8'd141};
      8'd129: quarter_wave = {15'd23311, 8'd141};
      8'd130: quarter_wave = {15'd23452, 8'd140};
      8'd131: quarter_wave = {15'd23592, 8'd139};
      8'd132: quarter_wave = {15'd23731, 8'd139};
      8'd133: quarter_wave = {15'd23870, 8'd137};
      8'd134: quarter_wave = {15'd24007, 8'd136};
      8'd135: quarter_wave = {15'd24143, 8'd136};
      8'd136: quarter_wave = {15'd24279, 8'd134};
      8'd137: quarter_wave = {15'd24413, 8'd134};
      8'd138: quarter_wave = {15'd24547, 8'd133};
      8'd139: quarter_wave = {15'd24680, 8'd131};
      8'd140: quarter_wave = {15'd24811, 8'd131};
      8'd141: quarter_wave = {15'd24942, 8'd130};
      8'd142: quarter_wave = {15'd25072, 8'd129};
      8'd143: quarter_wave = {15'd25201, 8'd128};
      8'd144: quarter_wave = {15'd25329, 8'd127};
      8'd145: quarter_wave = {15'd25456, 8'd126};
      8'd146: quarter_wave = {15'd25582, 8'd126};
      8'd147: quarter_wave = {15'd25708, 8'd124};
      8'd148: quarter_wave = {15'd25832, 8'd123};
      8'd149: quarter_wave = {15'd25955, 8'd122};
      8'd150: quarter_wave = {15'd26077, 8'd121};
      8'd151: quarter_wave = {15'd26198, 8'd121};
      8'd152: quarter_wave = {15'd26319, 8'd119};
      8'd153: quarter_wave = {15'd26438, 8'd118};
      8'd154: quarter_wave = {15'd26556, 8'd118};
      8'd155: quarter_wave = {15'd26674, 8'd116};
      8'd156: quarter_wave = {15'd26790, 8'd115};
      8'd157: quarter_wave = {15'd26905, 8'd114};
      8'd158: quarter_wave = {15'd27019, 8'd114};
      8'd159: quarter_wave = {15'd27133, 8'd112};
      8'd160: quarter_wave = {15'd27245, 8'd111};
      8'd161: quarter_wave = {15'd27356, 8'd110};
      8'd162: quarter_wave = {15'd27466, 8'd109};
      8'd163: quarter_wave = {15'd27575, 8'd108};
      8'd164: quarter_wave = {15'd27683, 8'd107};
      8'd165: quarter_wave = {15'd27790, 8'd106};
      8'd166: quarter_wave = {15'd27896, 8'd105};
      8'd167: quarter_wave = {15'd28001, 8'd104};
      8'd168: quarter_wave = {15'd28105, 8'd103};
      8'd169: quarter_wave = {15'd28208, 8'd102};
      8'd170: quarter_wave = {15'd28310, 8'd101};
      8'd171: quarter_wave = {15'd28411, 8'd99};
      8'd172: quarter_wave = {15'd28510, 8'd99};
      8'd173: quarter_wave = {15'd28609, 8'd97};
      8'd174: quarter_wave = {15'd28706, 8'd97};
      8'd175: quarter_wave = {15'd28803, 8'd95};
      8'd176: quarter_wave = {15'd28898, 8'd94};
      8'd177: quarter_wave = {15'd28992, 8'd93};
      8'd178: quarter_wave = {15'd29085, 8'd92};
      8'd179: quarter_wave = {15'd29177, 8'd91};
      8'd180: quarter_wave = {15'd29268, 8'd90};
      8'd181: quarter_wave = {15'd29358, 8'd89};
      8'd182: quarter_wave = {15'd29447, 8'd87};
      8'd183: quarter_wave = {15'd29534, 8'd87};
      8'd184: quarter_wave = {15'd29621, 8'd85};
      8'd185: quarter_wave = {15'd29706, 8'd85};
      8'd186: quarter_wave = {15'd29791, 8'd83};
      8'd187: quarter_wave = {15'd29874, 8'd82};
      8'd188: quarter_wave = {15'd29956, 8'd81};
      8'd189: quarter_wave = {15'd30037, 8'd80};
      8'd190: quarter_wave = {15'd30117, 8'd78};
      8'd191: quarter_wave = {15'd30195, 8'd78};
      8'd192: quarter_wave = {15'd30273, 8'd76};
      8'd193: quarter_wave = {15'd30349, 8'd75};
      8'd194: quarter_wave = {15'd30424, 8'd74};
      8'd195: quarter_wave = {15'd30498, 8'd73};
      8'd196: quarter_wave = {15'd30571, 8'd72};
      8'd197: quarter_wave = {15'd30643, 8'd71};
      8'd198: quarter_wave = {15'd30714, 8'd69};
      8'd199: quarter_wave = {15'd30783, 8'd69};
      8'd200: quarter_wave = {15'd30852, 8'd67};
      8'd201: quarter_wave = {15'd30919, 8'd66};
      8'd202: quarter_wave = {15'd30985, 8'd65};
      8'd203: quarter_wave = {15'd31050, 8'd63};
      8'd204: quarter_wave = {15'd31113, 8'd63};
      8'd205: quarter_wave = {15'd31176, 8'd61};
      8'd206: quarter_wave = {15'd31237, 8'd60};
      8'd207: quarter_wave = {15'd31297, 8'd59};
      8'd208: quarter_wave = {15'd31356, 8'd58};
      8'd209: quarter_wave = {15'd31414, 8'd56};
      8'd210: quarter_wave = {15'd31470, 8'd56};
      8'd211: quarter_wave = {15'd31526, 8'd54};
      8'd212: quarter_wave = {15'd31580, 8'd53};
      8'd213: quarter_wave = {15'd31633, 8'd52};
      8'd214: quarter_wave = {15'd31685, 8'd51};
      8'd215: quarter_wave = {15'd31736, 8'd49};
      8'd216: quarter_wave = {15'd31785, 8'd48};
      8'd217: quarter_wave = {15'd31833, 8'd47};
      8'd218: quarter_wave = {15'd31880, 8'd46};
      8'd219: quarter_wave = {15'd31926, 8'd45};
      8'd220: quarter_wave = {15'd31971, 8'd43};
      8'd221: quarter_wave = {15'd32014, 8'd43};
      8'd222: quarter_wave = {15'd32057, 8'd41};
      8'd223: quarter_wave = {15'd32098, 8'd39};
      8'd224: quarter_wave = {15'd32137, 8'd39};
      8'd225: quarter_wave = {15'd32176, 8'd37};
      8'd226: quarter_wave = {15'd32213, 8'd37};
      8'd227: quarter_wave = {15'd32250, 8'd35};
      8'd228: quarter_wave = {15'd32285, 8'd33};
      8'd229: quarter_wave = {15'd32318, 8'd33};
      8'd230: quarter_wave = {15'd32351, 8'd31};
      8'd231: quarter_wave = {15'd32382, 8'd30};
      8'd232: quarter_wave = {15'd32412, 8'd29};
      8'd233: quarter_wave = {15'd32441, 8'd28};
      8'd234: quarter_wave = {15'd32469, 8'd26};
      8'd235: quarter_wave = {15'd32495, 8'd26};
      8'd236: quarter_wave = {15'd32521, 8'd24};
      8'd237: quarter_wave = {15'd32545, 8'd22};
      8'd238: quarter_wave = {15'd32567, 8'd22};
      8'd239: quarter_wave = {15'd32589, 8'd20};
      8'd240: quarter_wave = {15'd32609, 8'd19};
      8'd241: quarter_wave = {15'd32628, 8'd18};
      8'd242: quarter_wave = {15'd32646, 8'd17};
      8'd243: quarter_wave = {15'd32663, 8'd15};
      8'd244: quarter_wave = {15'd32678, 8'd14};
      8'd245: quarter_wave = {15'd32692, 8'd13};
      8'd246: quarter_wave = {15'd32705, 8'd12};
      8'd247: quarter_wave = {15'd32717, 8'd11};
      8'd248: quarter_wave = {15'd32728, 8'd9};
      8'd249: quarter_wave = {15'd32737, 8'd8};
      8'd250: quarter_wave = {15'd32745, 8'd7};
      8'd251: quarter_wave = {15'd32752, 8'd5};
      8'd252: quarter_wave = {15'd32757, 8'd4};
      8'd253: quarter_wave = {15'd32761, 8'd4};
      8'd254: quarter_wave = {15'd32765, 8'd1};
      8'd255: quarter_wave = {15'd32766, 8'd1};
    endcase
  endfunction

  logic [31:0] phase [CARRIERS];
  logic [31:0] phase_now;
  logic [31:0] word_now;
  logic [7:0]  segment;
  logic [7:0]  offset;
  logic [8:0]  offset_mirrored;
  logic [22:0] entry;
  logic [22:0] entry_mirrored;

  logic [14:0] sin_base;
  logic [7:0]  sin_step;
  logic [8:0]  sin_fraction;
  logic        sin_negative;
  logic [14:0] cos_base;
  logic [7:0]  cos_step;
  logic [8:0]  cos_fraction;
  logic        cos_negative;

  logic [15:0] sin_value;
  logic [15:0] cos_value;

  // Select phase and word
  always_comb begin
    phase_now = 32'd0;
    word_now = 32'd0;
    for (int c = 0; c < CARRIERS; c++) begin
      if (req_carrier == 2'(c)) begin
        phase_now = req_restart ? 32'd0 : phase[c];
        word_now = word[32*c +: 32];
      end
    end
  end

  // Advance phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CARRIERS; c++) begin
        phase[c] <= 32'd0;
      end
    end else if (req) begin
      for (int c = 0; c < CARRIERS; c++) begin
        if (req_carrier == 2'(c)) begin
          phase[c] <= phase_now + word_now;
        end
      end
    end
  end

  // Read both segments of the angle
  // Of sine and cosine, exactly one is mirrored in every quadrant. With a = 256 i + r, the
  // mirrored angle 65536 - a interpolates from entry 255 - i by 256 - r, so both lookups share
  // one index and no subtraction sits in front of the table.
  assign segment = phase_now[29:22];
  assign offset = phase_now[21:14];
  assign offset_mirrored = 9'd256 - 9'(offset);
  assign entry = quarter_wave(segment);
  assign entry_mirrored = quarter_wave(~segment);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sin_base <= 15'd0;
      sin_step <= 8'd0;
      sin_fraction <= 9'd0;
      sin_negative <= 1'b0;
      cos_base <= 15'd0;
      cos_step <= 8'd0;
      cos_fraction <= 9'd0;
      cos_negative <= 1'b0;
    end else if (req) begin
      if (phase_now[30]) begin
        {sin_base, sin_step} <= entry_mirrored;
        sin_fraction <= offset_mirrored;
        {cos_base, cos_step} <= entry;
        cos_fraction <= 9'(offset);
      end else begin
        {sin_base, sin_step} <= entry;
        sin_fraction <= 9'(offset);
        {cos_base, cos_step} <= entry_mirrored;
        cos_fraction <= offset_mirrored;
      end
      sin_negative <= phase_now[31];
      cos_negative <= phase_now[31] ^ phase_now[30];
    end
  end

  // Interpolate and apply sign in one sum
  // With X = 256 T + D r, a negative result is floor((255 - X) / 256). Complementing each of the
  // ten rows of X inside its own bits, and adding 0x7E04FE, forms 255 - X modulo 2^24 without a
  // second carry chain. The constant is 265 plus the bits that a full-width complement of the
  // rows would have set outside their spans.
  function automatic logic [15:0] interpolate(
    input logic [14:0] base,
    input logic [7:0]  step,
    input logic [8:0]  fraction,
    input logic        negative
  );
    logic [9:0][33:0] rows;
    logic [7:0][33:0] level1;
    logic [5:0][33:0] level2;
    logic [3:0][33:0] level3;
    logic [2:0][33:0] level4;
    logic [23:0]      row;
    logic [67:0]      pair;
    logic [23:0]      total;

    // Build the rows of X
    for (int j = 0; j < 9; j++) begin
      row = 24'((step & {8{fraction[j]}}) ^ {8{negative}}) << j;
      rows[j] = 34'(row);
    end
    rows[9] = 34'({1'b0, base ^ {15{negative}}, 8'd0});

    // Reduce to two rows and add
    {level1[1], level1[0]} = add3(rows[0], rows[1], rows[2]);
    {level1[3], level1[2]} = add3(rows[3], rows[4], rows[5]);
    {level1[5], level1[4]} = add3(rows[6], rows[7], rows[8]);
    level1[6] = rows[9];
    level1[7] = negative ? 34'h7e04fe : 34'd0;

    {level2[1], level2[0]} = add3(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = add3(level1[3], level1[4], level1[5]);
    level2[4] = level1[6];
    level2[5] = level1[7];

    {level3[1], level3[0]} = add3(level2[0], level2[1], level2[2]);
    {level3[3], level3[2]} = add3(level2[3], level2[4], level2[5]);

    {level4[1], level4[0]} = add3(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];

    pair = add3(level4[0], level4[1], level4[2]);
    total = 24'(pair[67:34] + pair[33:0]);
    return 16'(total >> 8);
  endfunction

  assign sin_value = interpolate(sin_base, sin_step, sin_fraction, sin_negative);
  assign cos_value = interpolate(cos_base, cos_step, cos_fraction, cos_negative);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sin_out <= 16'd0;
      cos_out <= 16'd0;
    end else begin
      sin_out <= sin_value;
      cos_out <= cos_value;
    end
  end

endmodule
