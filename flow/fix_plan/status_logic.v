// Release 1.2's planned spare logic and the patched RTL's next states
//
// Each base net that the fix reads is built from the registers as run 11's
// cells build it. Gates a_ are in spare_c086, b_ in spare_c097.
module status_planned (
  input  logic [7:0] address,
  input  logic       valid, write, data_0, reading, reset, flag,
  input  logic       hold_84, hold_80,
  output logic       new_d84, new_d80, flag_d, flag_next
);
  // Base nets, as the base's cells drive them
  wire reset_n = ~reset;                                       // net5893
  wire reading_net = reading;                                   // net4542
  wire upper_zero = ~address[7] & ~address[6] & ~address[5] & ~address[4] & ~address[3];  // _049960_
  wire address_2 = address[2];                                  // _049958_
  wire address_1 = address[1];                                  // _050000_
  wire address_0_n = ~address[0];                               // net6055
  wire valid_net = valid;                                       // _056193_
  wire write_net = write;                                       // _052217_
  wire data_0_n = ~data_0;                                      // _004721_
  wire reading_zero = reading & address_0_n & ~address[1] & ~address[2] & upper_zero;  // _052242_
  wire old_d84 = reset_n & hold_84;                             // _018144_
  wire old_d80 = reset_n & hold_80;                             // _018148_

  // Spare gates
  wire high_pair_n, low_zero_n, equal_6, above_6, flag_read, equal_6_n, flag_read_n, term_80;
  wire clear_n, flag_kept, data_n, data, valid_n, select;
  NAND2x1_ASAP7_75t_L a_nand2_0 (.A(address_2), .B(address_1), .Y(high_pair_n));
  NAND2x1_ASAP7_75t_L a_nand2_1 (.A(upper_zero), .B(address_0_n), .Y(low_zero_n));
  NOR2x1_ASAP7_75t_L  a_nor2_0  (.A(high_pair_n), .B(low_zero_n), .Y(equal_6));
  OAI21x1_ASAP7_75t_L a_oai21_0 (.A1(high_pair_n), .A2(address_0_n), .B(upper_zero), .Y(above_6));
  AO22x1_ASAP7_75t_L  a_ao22_0  (.A1(reset_n), .A2(reading_zero), .B1(old_d84), .B2(reset_n), .Y(new_d84));
  AND2x2_ASAP7_75t_L  a_and2_0  (.A(reading_net), .B(flag), .Y(flag_read));
  INVx2_ASAP7_75t_L   a_invx2_0 (.A(equal_6), .Y(equal_6_n));
  INVx2_ASAP7_75t_L   a_invx2_1 (.A(flag_read), .Y(flag_read_n));
  NOR2x1_ASAP7_75t_L  a_nor2_1  (.A(equal_6_n), .B(flag_read_n), .Y(term_80));
  AO22x1_ASAP7_75t_L  a_ao22_1  (.A1(term_80), .A2(reset_n), .B1(old_d80), .B2(reset_n), .Y(new_d80));
  NAND2x1_ASAP7_75t_L b_nand2_0 (.A(write_net), .B(equal_6), .Y(clear_n));
  AO22x1_ASAP7_75t_L  b_ao22_0  (.A1(flag), .A2(clear_n), .B1(flag), .B2(data_0_n), .Y(flag_kept));
  NOR2x1_ASAP7_75t_L  b_nor2_0  (.A(above_6), .B(flag_kept), .Y(data_n));
  INVx2_ASAP7_75t_L   b_invx2_0 (.A(data_n), .Y(data));
  INVx2_ASAP7_75t_L   b_invx2_1 (.A(valid_net), .Y(valid_n));
  AO22x1_ASAP7_75t_L  b_ao22_1  (.A1(valid_net), .A2(data), .B1(valid_n), .B2(flag), .Y(select));
  NAND2x1_ASAP7_75t_L b_nand2_1 (.A(select), .B(reset_n), .Y(flag_d));

  // The spare flop stores flag_d, and its QN gives the flag's next value
  assign flag_next = ~flag_d;
endmodule

module status_reference (
  input  logic [7:0] address,
  input  logic       valid, write, data_0, reading, reset, flag,
  input  logic       hold_84, hold_80,
  output logic       new_d84, new_d80, flag_d, flag_next
);
  // response_data holds its value unless reading; hold_N is the base's D of
  // bit N before its reset gate, so bit N's new D adds the new value's bit
  assign new_d84 = ~reset & (hold_84 | (reading & address == 8'h00));
  assign new_d80 = ~reset & (hold_80 | (reading & address == 8'h06 & flag));

  // bad_address as the patched RTL writes it
  always_comb begin
    if (reset)
      flag_next = 1'b0;
    else if (valid && address > 8'h06)
      flag_next = 1'b1;
    else if (valid && write && address == 8'h06 && data_0)
      flag_next = 1'b0;
    else
      flag_next = flag;
  end
  assign flag_d = ~flag_next;
endmodule
