module eq_chest_sidelobe (
  input  logic [6:0]        tap_index,
  output logic signed [5:0] sidelobe
);

  // S[157 - k] for tap k: the PN511 correlated with the segment sync, PN511
  // and first PN63 of a field sync segment at their places in the capture
  // window, with the cursor lag 128 set to zero
  always_comb begin
    case (tap_index)
      7'd0: sidelobe = -6'sd9;
      7'd1: sidelobe = -6'sd1;
      7'd2: sidelobe = 6'sd3;
      7'd3: sidelobe = 6'sd3;
      7'd4: sidelobe = 6'sd7;
      7'd5: sidelobe = -6'sd5;
      7'd6: sidelobe = 6'sd7;
      7'd7: sidelobe = -6'sd5;
      7'd8: sidelobe = -6'sd3;
      7'd9: sidelobe = 6'sd3;
      7'd10: sidelobe = -6'sd13;
      7'd11: sidelobe = -6'sd7;
      7'd12: sidelobe = 6'sd5;
      7'd13: sidelobe = -6'sd5;
      7'd14: sidelobe = -6'sd5;
      7'd15: sidelobe = -6'sd5;
      7'd16: sidelobe = -6'sd5;
      7'd17: sidelobe = -6'sd3;
      7'd18: sidelobe = -6'sd11;
      7'd19: sidelobe = -6'sd7;
      7'd20: sidelobe = -6'sd9;
      7'd21: sidelobe = -6'sd3;
      7'd22: sidelobe = -6'sd5;
      7'd23: sidelobe = -6'sd5;
      7'd24: sidelobe = 6'sd1;
      7'd25: sidelobe = 6'sd5;
      7'd26: sidelobe = 6'sd1;
      7'd27: sidelobe = -6'sd1;
      7'd28: sidelobe = -6'sd3;
      7'd29: sidelobe = 6'sd0;
      7'd30: sidelobe = -6'sd3;
      7'd31: sidelobe = -6'sd1;
      7'd32: sidelobe = 6'sd1;
      7'd33: sidelobe = 6'sd1;
      7'd34: sidelobe = 6'sd0;
      7'd35: sidelobe = -6'sd1;
      7'd36: sidelobe = -6'sd2;
      7'd37: sidelobe = 6'sd1;
      7'd38: sidelobe = -6'sd8;
      7'd39: sidelobe = -6'sd5;
      7'd40: sidelobe = -6'sd6;
      7'd41: sidelobe = -6'sd7;
      7'd42: sidelobe = -6'sd8;
      7'd43: sidelobe = -6'sd7;
      7'd44: sidelobe = -6'sd4;
      7'd45: sidelobe = -6'sd3;
      7'd46: sidelobe = -6'sd2;
      7'd47: sidelobe = -6'sd1;
      7'd48: sidelobe = -6'sd8;
      7'd49: sidelobe = 6'sd1;
      7'd50: sidelobe = 6'sd6;
      7'd51: sidelobe = -6'sd3;
      7'd52: sidelobe = 6'sd6;
      7'd53: sidelobe = -6'sd3;
      7'd54: sidelobe = 6'sd4;
      7'd55: sidelobe = 6'sd1;
      7'd56: sidelobe = 6'sd6;
      7'd57: sidelobe = 6'sd1;
      7'd58: sidelobe = 6'sd2;
      7'd59: sidelobe = 6'sd5;
      7'd60: sidelobe = 6'sd2;
      7'd61: sidelobe = -6'sd13;
      7'd62: sidelobe = 6'sd0;
      7'd63: sidelobe = 6'sd7;
      7'd64: sidelobe = 6'sd2;
      7'd65: sidelobe = -6'sd7;
      7'd66: sidelobe = -6'sd2;
      7'd67: sidelobe = 6'sd7;
      7'd68: sidelobe = 6'sd0;
      7'd69: sidelobe = -6'sd1;
      7'd70: sidelobe = -6'sd2;
      7'd71: sidelobe = -6'sd3;
      7'd72: sidelobe = 6'sd4;
      7'd73: sidelobe = 6'sd5;
      7'd74: sidelobe = 6'sd6;
      7'd75: sidelobe = -6'sd1;
      7'd76: sidelobe = 6'sd4;
      7'd77: sidelobe = 6'sd5;
      7'd78: sidelobe = 6'sd2;
      7'd79: sidelobe = 6'sd1;
      7'd80: sidelobe = -6'sd4;
      7'd81: sidelobe = -6'sd3;
      7'd82: sidelobe = 6'sd2;
      7'd83: sidelobe = -6'sd7;
      7'd84: sidelobe = -6'sd10;
      7'd85: sidelobe = -6'sd15;
      7'd86: sidelobe = -6'sd2;
      7'd87: sidelobe = 6'sd3;
      7'd88: sidelobe = -6'sd10;
      7'd89: sidelobe = 6'sd1;
      7'd90: sidelobe = 6'sd4;
      7'd91: sidelobe = -6'sd3;
      7'd92: sidelobe = -6'sd22;
      7'd93: sidelobe = 6'sd3;
      7'd94: sidelobe = 6'sd2;
      7'd95: sidelobe = -6'sd5;
      7'd96: sidelobe = 6'sd12;
      7'd97: sidelobe = 6'sd1;
      7'd98: sidelobe = 6'sd2;
      7'd99: sidelobe = 6'sd1;
      7'd100: sidelobe = 6'sd2;
      7'd101: sidelobe = -6'sd7;
      7'd102: sidelobe = 6'sd10;
      7'd103: sidelobe = -6'sd3;
      7'd104: sidelobe = 6'sd10;
      7'd105: sidelobe = -6'sd7;
      7'd106: sidelobe = -6'sd2;
      7'd107: sidelobe = 6'sd11;
      7'd108: sidelobe = 6'sd6;
      7'd109: sidelobe = 6'sd11;
      default: sidelobe = 6'sd0;
    endcase
  end

endmodule
