// Numerically controlled oscillator

module nco #(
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
  // second table read that the interpolation would otherwise need.
  function automatic logic [22:0] quarter_wave(input logic [8:0] index);
    case (index)
      9'd0: quarter_wave = {15'd0, 8'd201};
      9'd1: quarter_wave = {15'd201, 8'd201};
      9'd2: quarter_wave = {15'd402, 8'd201};
      9'd3: quarter_wave = {15'd603, 8'd201};
      9'd4: quarter_wave = {15'd804, 8'd201};
      9'd5: quarter_wave = {15'd1005, 8'd201};
      9'd6: quarter_wave = {15'd1206, 8'd201};
      9'd7: quarter_wave = {15'd1407, 8'd201};
      9'd8: quarter_wave = {15'd1608, 8'd201};
      9'd9: quarter_wave = {15'd1809, 8'd200};
      9'd10: quarter_wave = {15'd2009, 8'd201};
      9'd11: quarter_wave = {15'd2210, 8'd200};
      9'd12: quarter_wave = {15'd2410, 8'd201};
      9'd13: quarter_wave = {15'd2611, 8'd200};
      9'd14: quarter_wave = {15'd2811, 8'd201};
      9'd15: quarter_wave = {15'd3012, 8'd200};
      9'd16: quarter_wave = {15'd3212, 8'd200};
      9'd17: quarter_wave = {15'd3412, 8'd200};
      9'd18: quarter_wave = {15'd3612, 8'd199};
      9'd19: quarter_wave = {15'd3811, 8'd200};
      9'd20: quarter_wave = {15'd4011, 8'd199};
      9'd21: quarter_wave = {15'd4210, 8'd200};
      9'd22: quarter_wave = {15'd4410, 8'd199};
      9'd23: quarter_wave = {15'd4609, 8'd199};
      9'd24: quarter_wave = {15'd4808, 8'd199};
      9'd25: quarter_wave = {15'd5007, 8'd198};
      9'd26: quarter_wave = {15'd5205, 8'd199};
      9'd27: quarter_wave = {15'd5404, 8'd198};
      9'd28: quarter_wave = {15'd5602, 8'd198};
      9'd29: quarter_wave = {15'd5800, 8'd198};
      9'd30: quarter_wave = {15'd5998, 8'd197};
      9'd31: quarter_wave = {15'd6195, 8'd198};
      9'd32: quarter_wave = {15'd6393, 8'd197};
      9'd33: quarter_wave = {15'd6590, 8'd196};
      9'd34: quarter_wave = {15'd6786, 8'd197};
      9'd35: quarter_wave = {15'd6983, 8'd196};
      9'd36: quarter_wave = {15'd7179, 8'd196};
      9'd37: quarter_wave = {15'd7375, 8'd196};
      9'd38: quarter_wave = {15'd7571, 8'd196};
      9'd39: quarter_wave = {15'd7767, 8'd195};
      9'd40: quarter_wave = {15'd7962, 8'd195};
      9'd41: quarter_wave = {15'd8157, 8'd194};
      9'd42: quarter_wave = {15'd8351, 8'd194};
      9'd43: quarter_wave = {15'd8545, 8'd194};
      9'd44: quarter_wave = {15'd8739, 8'd194};
      9'd45: quarter_wave = {15'd8933, 8'd193};
      9'd46: quarter_wave = {15'd9126, 8'd193};
      9'd47: quarter_wave = {15'd9319, 8'd193};
      9'd48: quarter_wave = {15'd9512, 8'd192};
      9'd49: quarter_wave = {15'd9704, 8'd192};
      9'd50: quarter_wave = {15'd9896, 8'd191};
      9'd51: quarter_wave = {15'd10087, 8'd191};
      9'd52: quarter_wave = {15'd10278, 8'd191};
      9'd53: quarter_wave = {15'd10469, 8'd190};
      9'd54: quarter_wave = {15'd10659, 8'd190};
      9'd55: quarter_wave = {15'd10849, 8'd190};
      9'd56: quarter_wave = {15'd11039, 8'd189};
      9'd57: quarter_wave = {15'd11228, 8'd189};
      9'd58: quarter_wave = {15'd11417, 8'd188};
      9'd59: quarter_wave = {15'd11605, 8'd188};
      9'd60: quarter_wave = {15'd11793, 8'd187};
      9'd61: quarter_wave = {15'd11980, 8'd187};
      9'd62: quarter_wave = {15'd12167, 8'd186};
      9'd63: quarter_wave = {15'd12353, 8'd186};
      9'd64: quarter_wave = {15'd12539, 8'd186};
      9'd65: quarter_wave = {15'd12725, 8'd185};
      9'd66: quarter_wave = {15'd12910, 8'd184};
      9'd67: quarter_wave = {15'd13094, 8'd185};
      9'd68: quarter_wave = {15'd13279, 8'd183};
      9'd69: quarter_wave = {15'd13462, 8'd183};
      9'd70: quarter_wave = {15'd13645, 8'd183};
      9'd71: quarter_wave = {15'd13828, 8'd182};
      9'd72: quarter_wave = {15'd14010, 8'd181};
      9'd73: quarter_wave = {15'd14191, 8'd181};
      9'd74: quarter_wave = {15'd14372, 8'd181};
      9'd75: quarter_wave = {15'd14553, 8'd179};
      9'd76: quarter_wave = {15'd14732, 8'd180};
      9'd77: quarter_wave = {15'd14912, 8'd178};
      9'd78: quarter_wave = {15'd15090, 8'd179};
      9'd79: quarter_wave = {15'd15269, 8'd177};
      9'd80: quarter_wave = {15'd15446, 8'd177};
      9'd81: quarter_wave = {15'd15623, 8'd177};
      9'd82: quarter_wave = {15'd15800, 8'd176};
      9'd83: quarter_wave = {15'd15976, 8'd175};
      9'd84: quarter_wave = {15'd16151, 8'd174};
      9'd85: quarter_wave = {15'd16325, 8'd174};
      9'd86: quarter_wave = {15'd16499, 8'd174};
      9'd87: quarter_wave = {15'd16673, 8'd173};
      9'd88: quarter_wave = {15'd16846, 8'd172};
      9'd89: quarter_wave = {15'd17018, 8'd171};
      9'd90: quarter_wave = {15'd17189, 8'd171};
      9'd91: quarter_wave = {15'd17360, 8'd170};
      9'd92: quarter_wave = {15'd17530, 8'd170};
      9'd93: quarter_wave = {15'd17700, 8'd169};
      9'd94: quarter_wave = {15'd17869, 8'd168};
      9'd95: quarter_wave = {15'd18037, 8'd167};
      9'd96: quarter_wave = {15'd18204, 8'd167};
      9'd97: quarter_wave = {15'd18371, 8'd166};
      9'd98: quarter_wave = {15'd18537, 8'd166};
      9'd99: quarter_wave = {15'd18703, 8'd165};
      9'd100: quarter_wave = {15'd18868, 8'd164};
      9'd101: quarter_wave = {15'd19032, 8'd163};
      9'd102: quarter_wave = {15'd19195, 8'd162};
      9'd103: quarter_wave = {15'd19357, 8'd162};
      9'd104: quarter_wave = {15'd19519, 8'd161};
      9'd105: quarter_wave = {15'd19680, 8'd161};
      9'd106: quarter_wave = {15'd19841, 8'd159};
      9'd107: quarter_wave = {15'd20000, 8'd159};
      9'd108: quarter_wave = {15'd20159, 8'd158};
      9'd109: quarter_wave = {15'd20317, 8'd158};
      9'd110: quarter_wave = {15'd20475, 8'd156};
      9'd111: quarter_wave = {15'd20631, 8'd156};
      9'd112: quarter_wave = {15'd20787, 8'd155};
      9'd113: quarter_wave = {15'd20942, 8'd154};
      9'd114: quarter_wave = {15'd21096, 8'd154};
      9'd115: quarter_wave = {15'd21250, 8'd153};
      9'd116: quarter_wave = {15'd21403, 8'd151};
      9'd117: quarter_wave = {15'd21554, 8'd151};
      9'd118: quarter_wave = {15'd21705, 8'd151};
      9'd119: quarter_wave = {15'd21856, 8'd149};
      9'd120: quarter_wave = {15'd22005, 8'd149};
      9'd121: quarter_wave = {15'd22154, 8'd147};
      9'd122: quarter_wave = {15'd22301, 8'd147};
      9'd123: quarter_wave = {15'd22448, 8'd146};
      9'd124: quarter_wave = {15'd22594, 8'd145};
      9'd125: quarter_wave = {15'd22739, 8'd145};
      9'd126: quarter_wave = {15'd22884, 8'd143};
      9'd127: quarter_wave = {15'd23027, 8'd143};
      9'd128: quarter_wave = {15'd23170, 8'd141};
      9'd129: quarter_wave = {15'd23311, 8'd141};
      9'd130: quarter_wave = {15'd23452, 8'd140};
      9'd131: quarter_wave = {15'd23592, 8'd139};
      9'd132: quarter_wave = {15'd23731, 8'd139};
      9'd133: quarter_wave = {15'd23870, 8'd137};
      9'd134: quarter_wave = {15'd24007, 8'd136};
      9'd135: quarter_wave = {15'd24143, 8'd136};
      9'd136: quarter_wave = {15'd24279, 8'd134};
      9'd137: quarter_wave = {15'd24413, 8'd134};
      9'd138: quarter_wave = {15'd24547, 8'd133};
      9'd139: quarter_wave = {15'd24680, 8'd131};
      9'd140: quarter_wave = {15'd24811, 8'd131};
      9'd141: quarter_wave = {15'd24942, 8'd130};
      9'd142: quarter_wave = {15'd25072, 8'd129};
      9'd143: quarter_wave = {15'd25201, 8'd128};
      9'd144: quarter_wave = {15'd25329, 8'd127};
      9'd145: quarter_wave = {15'd25456, 8'd126};
      9'd146: quarter_wave = {15'd25582, 8'd126};
      9'd147: quarter_wave = {15'd25708, 8'd124};
      9'd148: quarter_wave = {15'd25832, 8'd123};
      9'd149: quarter_wave = {15'd25955, 8'd122};
      9'd150: quarter_wave = {15'd26077, 8'd121};
      9'd151: quarter_wave = {15'd26198, 8'd121};
      9'd152: quarter_wave = {15'd26319, 8'd119};
      9'd153: quarter_wave = {15'd26438, 8'd118};
      9'd154: quarter_wave = {15'd26556, 8'd118};
      9'd155: quarter_wave = {15'd26674, 8'd116};
      9'd156: quarter_wave = {15'd26790, 8'd115};
      9'd157: quarter_wave = {15'd26905, 8'd114};
      9'd158: quarter_wave = {15'd27019, 8'd114};
      9'd159: quarter_wave = {15'd27133, 8'd112};
      9'd160: quarter_wave = {15'd27245, 8'd111};
      9'd161: quarter_wave = {15'd27356, 8'd110};
      9'd162: quarter_wave = {15'd27466, 8'd109};
      9'd163: quarter_wave = {15'd27575, 8'd108};
      9'd164: quarter_wave = {15'd27683, 8'd107};
      9'd165: quarter_wave = {15'd27790, 8'd106};
      9'd166: quarter_wave = {15'd27896, 8'd105};
      9'd167: quarter_wave = {15'd28001, 8'd104};
      9'd168: quarter_wave = {15'd28105, 8'd103};
      9'd169: quarter_wave = {15'd28208, 8'd102};
      9'd170: quarter_wave = {15'd28310, 8'd101};
      9'd171: quarter_wave = {15'd28411, 8'd99};
      9'd172: quarter_wave = {15'd28510, 8'd99};
      9'd173: quarter_wave = {15'd28609, 8'd97};
      9'd174: quarter_wave = {15'd28706, 8'd97};
      9'd175: quarter_wave = {15'd28803, 8'd95};
      9'd176: quarter_wave = {15'd28898, 8'd94};
      9'd177: quarter_wave = {15'd28992, 8'd93};
      9'd178: quarter_wave = {15'd29085, 8'd92};
      9'd179: quarter_wave = {15'd29177, 8'd91};
      9'd180: quarter_wave = {15'd29268, 8'd90};
      9'd181: quarter_wave = {15'd29358, 8'd89};
      9'd182: quarter_wave = {15'd29447, 8'd87};
      9'd183: quarter_wave = {15'd29534, 8'd87};
      9'd184: quarter_wave = {15'd29621, 8'd85};
      9'd185: quarter_wave = {15'd29706, 8'd85};
      9'd186: quarter_wave = {15'd29791, 8'd83};
      9'd187: quarter_wave = {15'd29874, 8'd82};
      9'd188: quarter_wave = {15'd29956, 8'd81};
      9'd189: quarter_wave = {15'd30037, 8'd80};
      9'd190: quarter_wave = {15'd30117, 8'd78};
      9'd191: quarter_wave = {15'd30195, 8'd78};
      9'd192: quarter_wave = {15'd30273, 8'd76};
      9'd193: quarter_wave = {15'd30349, 8'd75};
      9'd194: quarter_wave = {15'd30424, 8'd74};
      9'd195: quarter_wave = {15'd30498, 8'd73};
      9'd196: quarter_wave = {15'd30571, 8'd72};
      9'd197: quarter_wave = {15'd30643, 8'd71};
      9'd198: quarter_wave = {15'd30714, 8'd69};
      9'd199: quarter_wave = {15'd30783, 8'd69};
      9'd200: quarter_wave = {15'd30852, 8'd67};
      9'd201: quarter_wave = {15'd30919, 8'd66};
      9'd202: quarter_wave = {15'd30985, 8'd65};
      9'd203: quarter_wave = {15'd31050, 8'd63};
      9'd204: quarter_wave = {15'd31113, 8'd63};
      9'd205: quarter_wave = {15'd31176, 8'd61};
      9'd206: quarter_wave = {15'd31237, 8'd60};
      9'd207: quarter_wave = {15'd31297, 8'd59};
      9'd208: quarter_wave = {15'd31356, 8'd58};
      9'd209: quarter_wave = {15'd31414, 8'd56};
      9'd210: quarter_wave = {15'd31470, 8'd56};
      9'd211: quarter_wave = {15'd31526, 8'd54};
      9'd212: quarter_wave = {15'd31580, 8'd53};
      9'd213: quarter_wave = {15'd31633, 8'd52};
      9'd214: quarter_wave = {15'd31685, 8'd51};
      9'd215: quarter_wave = {15'd31736, 8'd49};
      9'd216: quarter_wave = {15'd31785, 8'd48};
      9'd217: quarter_wave = {15'd31833, 8'd47};
      9'd218: quarter_wave = {15'd31880, 8'd46};
      9'd219: quarter_wave = {15'd31926, 8'd45};
      9'd220: quarter_wave = {15'd31971, 8'd43};
      9'd221: quarter_wave = {15'd32014, 8'd43};
      9'd222: quarter_wave = {15'd32057, 8'd41};
      9'd223: quarter_wave = {15'd32098, 8'd39};
      9'd224: quarter_wave = {15'd32137, 8'd39};
      9'd225: quarter_wave = {15'd32176, 8'd37};
      9'd226: quarter_wave = {15'd32213, 8'd37};
      9'd227: quarter_wave = {15'd32250, 8'd35};
      9'd228: quarter_wave = {15'd32285, 8'd33};
      9'd229: quarter_wave = {15'd32318, 8'd33};
      9'd230: quarter_wave = {15'd32351, 8'd31};
      9'd231: quarter_wave = {15'd32382, 8'd30};
      9'd232: quarter_wave = {15'd32412, 8'd29};
      9'd233: quarter_wave = {15'd32441, 8'd28};
      9'd234: quarter_wave = {15'd32469, 8'd26};
      9'd235: quarter_wave = {15'd32495, 8'd26};
      9'd236: quarter_wave = {15'd32521, 8'd24};
      9'd237: quarter_wave = {15'd32545, 8'd22};
      9'd238: quarter_wave = {15'd32567, 8'd22};
      9'd239: quarter_wave = {15'd32589, 8'd20};
      9'd240: quarter_wave = {15'd32609, 8'd19};
      9'd241: quarter_wave = {15'd32628, 8'd18};
      9'd242: quarter_wave = {15'd32646, 8'd17};
      9'd243: quarter_wave = {15'd32663, 8'd15};
      9'd244: quarter_wave = {15'd32678, 8'd14};
      9'd245: quarter_wave = {15'd32692, 8'd13};
      9'd246: quarter_wave = {15'd32705, 8'd12};
      9'd247: quarter_wave = {15'd32717, 8'd11};
      9'd248: quarter_wave = {15'd32728, 8'd9};
      9'd249: quarter_wave = {15'd32737, 8'd8};
      9'd250: quarter_wave = {15'd32745, 8'd7};
      9'd251: quarter_wave = {15'd32752, 8'd5};
      9'd252: quarter_wave = {15'd32757, 8'd4};
      9'd253: quarter_wave = {15'd32761, 8'd4};
      9'd254: quarter_wave = {15'd32765, 8'd1};
      9'd255: quarter_wave = {15'd32766, 8'd1};
      default: quarter_wave = {15'd32767, 8'd0};
    endcase
  endfunction

  // Mirror the angle in quadrants 1 and 3
  function automatic logic [16:0] fold(input logic mirror, input logic [15:0] angle);
    fold = mirror ? 17'h10000 - {1'b0, angle} : {1'b0, angle};
  endfunction

  logic [31:0] phase [CARRIERS];
  logic [31:0] phase_now;
  logic [31:0] word_now;
  logic [1:0]  cos_quadrant;
  logic [16:0] sin_angle;
  logic [16:0] cos_angle;

  logic [14:0] sin_base;
  logic [7:0]  sin_step;
  logic [7:0]  sin_fraction;
  logic        sin_negative;
  logic [14:0] cos_base;
  logic [7:0]  cos_step;
  logic [7:0]  cos_fraction;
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

  // Fold both lookups into the first quadrant
  assign cos_quadrant = phase_now[31:30] + 2'd1;
  assign sin_angle = fold(phase_now[30], phase_now[29:14]);
  assign cos_angle = fold(cos_quadrant[0], phase_now[29:14]);

  // Read table
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sin_base <= 15'd0;
      sin_step <= 8'd0;
      sin_fraction <= 8'd0;
      sin_negative <= 1'b0;
      cos_base <= 15'd0;
      cos_step <= 8'd0;
      cos_fraction <= 8'd0;
      cos_negative <= 1'b0;
    end else if (req) begin
      {sin_base, sin_step} <= quarter_wave(sin_angle[16:8]);
      sin_fraction <= sin_angle[7:0];
      sin_negative <= phase_now[31];
      {cos_base, cos_step} <= quarter_wave(cos_angle[16:8]);
      cos_fraction <= cos_angle[7:0];
      cos_negative <= cos_quadrant[1];
    end
  end

  // Interpolate and apply sign in one sum
  // With X = 256 T + D r, a negative result is floor((255 - X) / 256). The sum
  // forms 255 - X from the complemented T and D, so the sign adds no carry
  // chain after the multiplier, and the constant 511 - 2^23 corrects for the
  // complements.
  assign sin_value = 16'((25'($signed({1'b0, sin_base ^ {15{sin_negative}}, 8'd0}))
                          + 25'($signed({sin_negative, sin_step ^ {8{sin_negative}}}) * $signed({1'b0, sin_fraction}))
                          + 25'(sin_fraction & {8{sin_negative}})
                          + (sin_negative ? -25'sd8388097 : 25'sd0)) >>> 8);
  assign cos_value = 16'((25'($signed({1'b0, cos_base ^ {15{cos_negative}}, 8'd0}))
                          + 25'($signed({cos_negative, cos_step ^ {8{cos_negative}}}) * $signed({1'b0, cos_fraction}))
                          + 25'(cos_fraction & {8{cos_negative}})
                          + (cos_negative ? -25'sd8388097 : 25'sd0)) >>> 8);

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
