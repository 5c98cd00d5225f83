// Netlist with one SLVT cell in two, which the SLVT share check must refuse
module vt_share_bad (input a, output y);
  wire n;
  INVx1_ASAP7_75t_SL u_first (.A(a), .Y(n));
  INVx1_ASAP7_75t_R u_second (.A(n), .Y(y));
endmodule
