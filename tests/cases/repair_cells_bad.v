// Final netlist of the breakdown's test: a cell that no step names,
// between the two buffers, which the breakdown must fail on
module ribble_flp (a, y);
  input a;
  output y;
  wire n1;
  wire n2;
  BUFx2_ASAP7_75t_R _1_ (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_R mystery7 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R _2_ (.A(n2), .Y(y));
endmodule
