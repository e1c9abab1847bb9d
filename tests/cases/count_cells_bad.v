// Netlist that breaks the cell rules
module bad (input clk, input a, output y);
  wire n1;
  wire n2;
  DFFHQx4_ASAP7_75t_R flop (
    .CLK(clk),
    .D(a),
    .Q(n1)
  );
  INVx1_ASAP7_75t_SL first (
    .A(n1),
    .Y(n2)
  );
  INVx1_ASAP7_75t_SL second (
    .A(n2),
    .Y(y)
  );
endmodule
