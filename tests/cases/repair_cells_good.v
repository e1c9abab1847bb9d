// Final netlist of the breakdown's test: a hold cell that the tree's
// repair added between the two buffers
module ribble_flp (a, y);
  input a;
  output y;
  wire n1;
  wire n2;
  BUFx2_ASAP7_75t_R _1_ (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_R hold7 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R _2_ (.A(n2), .Y(y));
endmodule
