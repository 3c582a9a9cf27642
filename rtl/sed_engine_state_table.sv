// Probability state tables of the arithmetic decoder: LPS ranges and state transitions.
module sed_engine_state_table (
  input  logic [6:0] state,                     // {valMPS, pStateIdx}
  output logic [3:0][7:0] range_lps,            // by qRangeIdx
  output logic [3:0][2:0] lps_shift,            // renormalization after an LPS
  output logic [6:0] state_after_mps,
  output logic [6:0] state_after_lps
);

  logic [5:0] next_lps;

  // RANGE TABLE
  always_comb begin
    case (state[5:0])
      6'd0: range_lps = {8'd240, 8'd208, 8'd176, 8'd128};
      6'd1: range_lps = {8'd227, 8'd197, 8'd167, 8'd128};
      6'd2: range_lps = {8'd216, 8'd187, 8'd158, 8'd128};
      6'd3: range_lps = {8'd205, 8'd178, 8'd150, 8'd123};
      6'd4: range_lps = {8'd195, 8'd169, 8'd142, 8'd116};
      6'd5: range_lps = {8'd185, 8'd160, 8'd135, 8'd111};
      6'd6: range_lps = {8'd175, 8'd152, 8'd128, 8'd105};
      6'd7: range_lps = {8'd166, 8'd144, 8'd122, 8'd100};
      6'd8: range_lps = {8'd158, 8'd137, 8'd116, 8'd95};
      6'd9: range_lps = {8'd150, 8'd130, 8'd110, 8'd90};
      6'd10: range_lps = {8'd142, 8'd123, 8'd104, 8'd85};
      6'd11: range_lps = {8'd135, 8'd117, 8'd99, 8'd81};
      6'd12: range_lps = {8'd128, 8'd111, 8'd94, 8'd77};
      6'd13: range_lps = {8'd122, 8'd105, 8'd89, 8'd73};
      6'd14: range_lps = {8'd116, 8'd100, 8'd85, 8'd69};
      6'd15: range_lps = {8'd110, 8'd95, 8'd80, 8'd66};
      6'd16: range_lps = {8'd104, 8'd90, 8'd76, 8'd62};
      6'd17: range_lps = {8'd99, 8'd86, 8'd72, 8'd59};
      6'd18: range_lps = {8'd94, 8'd81, 8'd69, 8'd56};
      6'd19: range_lps = {8'd89, 8'd77, 8'd65, 8'd53};
      6'd20: range_lps = {8'd85, 8'd73, 8'd62, 8'd51};
      6'd21: range_lps = {8'd80, 8'd69, 8'd59, 8'd48};
      6'd22: range_lps = {8'd76, 8'd66, 8'd56, 8'd46};
      6'd23: range_lps = {8'd72, 8'd63, 8'd53, 8'd43};
      6'd24: range_lps = {8'd69, 8'd59, 8'd50, 8'd41};
      6'd25: range_lps = {8'd65, 8'd56, 8'd48, 8'd39};
      6'd26: range_lps = {8'd62, 8'd54, 8'd45, 8'd37};
      6'd27: range_lps = {8'd59, 8'd51, 8'd43, 8'd35};
      6'd28: range_lps = {8'd56, 8'd48, 8'd41, 8'd33};
      6'd29: range_lps = {8'd53, 8'd46, 8'd39, 8'd32};
      6'd30: range_lps = {8'd50, 8'd43, 8'd37, 8'd30};
      6'd31: range_lps = {8'd48, 8'd41, 8'd35, 8'd29};
      6'd32: range_lps = {8'd45, 8'd39, 8'd33, 8'd27};
      6'd33: range_lps = {8'd43, 8'd37, 8'd31, 8'd26};
      6'd34: range_lps = {8'd41, 8'd35, 8'd30, 8'd24};
      6'd35: range_lps = {8'd39, 8'd33, 8'd28, 8'd23};
      6'd36: range_lps = {8'd37, 8'd32, 8'd27, 8'd22};
      6'd37: range_lps = {8'd35, 8'd30, 8'd26, 8'd21};
      6'd38: range_lps = {8'd33, 8'd29, 8'd24, 8'd20};
      6'd39: range_lps = {8'd31, 8'd27, 8'd23, 8'd19};
      6'd40: range_lps = {8'd30, 8'd26, 8'd22, 8'd18};
      6'd41: range_lps = {8'd28, 8'd25, 8'd21, 8'd17};
      6'd42: range_lps = {8'd27, 8'd23, 8'd20, 8'd16};
      6'd43: range_lps = {8'd25, 8'd22, 8'd19, 8'd15};
      6'd44: range_lps = {8'd24, 8'd21, 8'd18, 8'd14};
      6'd45: range_lps = {8'd23, 8'd20, 8'd17, 8'd14};
      6'd46: range_lps = {8'd22, 8'd19, 8'd16, 8'd13};
      6'd47: range_lps = {8'd21, 8'd18, 8'd15, 8'd12};
      6'd48: range_lps = {8'd20, 8'd17, 8'd14, 8'd12};
      6'd49: range_lps = {8'd19, 8'd16, 8'd14, 8'd11};
      6'd50: range_lps = {8'd18, 8'd15, 8'd13, 8'd11};
      6'd51: range_lps = {8'd17, 8'd15, 8'd12, 8'd10};
      6'd52: range_lps = {8'd16, 8'd14, 8'd12, 8'd10};
      6'd53: range_lps = {8'd15, 8'd13, 8'd11, 8'd9};
      6'd54: range_lps = {8'd14, 8'd12, 8'd11, 8'd9};
      6'd55: range_lps = {8'd14, 8'd12, 8'd10, 8'd8};
      6'd56: range_lps = {8'd13, 8'd11, 8'd9, 8'd8};
      6'd57: range_lps = {8'd12, 8'd11, 8'd9, 8'd7};
      6'd58: range_lps = {8'd12, 8'd10, 8'd9, 8'd7};
      6'd59: range_lps = {8'd11, 8'd10, 8'd8, 8'd7};
      6'd60: range_lps = {8'd11, 8'd9, 8'd8, 8'd6};
      6'd61: range_lps = {8'd10, 8'd9, 8'd7, 8'd6};
      6'd62: range_lps = {8'd9, 8'd8, 8'd7, 8'd6};
      6'd63: range_lps = {8'd2, 8'd2, 8'd2, 8'd2};
      default: range_lps = '0;
    endcase
  end

  // LPS TRANSITIONS
  always_comb begin
    case (state[5:0])
      6'd0: next_lps = 6'd0;
      6'd1: next_lps = 6'd0;
      6'd2: next_lps = 6'd1;
      6'd3: next_lps = 6'd2;
      6'd4: next_lps = 6'd2;
      6'd5: next_lps = 6'd4;
      6'd6: next_lps = 6'd4;
      6'd7: next_lps = 6'd5;
      6'd8: next_lps = 6'd6;
      6'd9: next_lps = 6'd7;
      6'd10: next_lps = 6'd8;
      6'd11: next_lps = 6'd9;
      6'd12: next_lps = 6'd9;
      6'd13: next_lps = 6'd11;
      6'd14: next_lps = 6'd11;
      6'd15: next_lps = 6'd12;
      6'd16: next_lps = 6'd13;
      6'd17: next_lps = 6'd13;
      6'd18: next_lps = 6'd15;
      6'd19: next_lps = 6'd15;
      6'd20: next_lps = 6'd16;
      6'd21: next_lps = 6'd16;
      6'd22: next_lps = 6'd18;
      6'd23: next_lps = 6'd18;
      6'd24: next_lps = 6'd19;
      6'd25: next_lps = 6'd19;
      6'd26: next_lps = 6'd21;
      6'd27: next_lps = 6'd21;
      6'd28: next_lps = 6'd22;
      6'd29: next_lps = 6'd22;
      6'd30: next_lps = 6'd23;
      6'd31: next_lps = 6'd24;
      6'd32: next_lps = 6'd24;
      6'd33: next_lps = 6'd25;
      6'd34: next_lps = 6'd26;
      6'd35: next_lps = 6'd26;
      6'd36: next_lps = 6'd27;
      6'd37: next_lps = 6'd27;
      6'd38: next_lps = 6'd28;
      6'd39: next_lps = 6'd29;
      6'd40: next_lps = 6'd29;
      6'd41: next_lps = 6'd30;
      6'd42: next_lps = 6'd30;
      6'd43: next_lps = 6'd30;
      6'd44: next_lps = 6'd31;
      6'd45: next_lps = 6'd32;
      6'd46: next_lps = 6'd32;
      6'd47: next_lps = 6'd33;
      6'd48: next_lps = 6'd33;
      6'd49: next_lps = 6'd33;
      6'd50: next_lps = 6'd34;
      6'd51: next_lps = 6'd34;
      6'd52: next_lps = 6'd35;
      6'd53: next_lps = 6'd35;
      6'd54: next_lps = 6'd35;
      6'd55: next_lps = 6'd36;
      6'd56: next_lps = 6'd36;
      6'd57: next_lps = 6'd36;
      6'd58: next_lps = 6'd37;
      6'd59: next_lps = 6'd37;
      6'd60: next_lps = 6'd37;
      6'd61: next_lps = 6'd38;
      6'd62: next_lps = 6'd38;
      6'd63: next_lps = 6'd63;
      default: next_lps = '0;
    endcase
  end

  // RENORMALIZATION SHIFTS
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      if (range_lps[q][7])
        lps_shift[q] = 3'd1;
      else if (range_lps[q][6])
        lps_shift[q] = 3'd2;
      else if (range_lps[q][5])
        lps_shift[q] = 3'd3;
      else if (range_lps[q][4])
        lps_shift[q] = 3'd4;
      else if (range_lps[q][3])
        lps_shift[q] = 3'd5;
      else if (range_lps[q][2])
        lps_shift[q] = 3'd6;
      else
        lps_shift[q] = 3'd7;
    end
  end

  // NEXT STATES
  always_comb begin
    state_after_mps = state;
    if (state[5:0] < 6'd62)
      state_after_mps[5:0] = state[5:0] + 6'd1;
    state_after_lps = {state[6], next_lps};
    if (state[5:0] == 6'd0)
      state_after_lps[6] = ~state[6];
  end

endmodule
