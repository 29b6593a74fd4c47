module cursa_eq (clk);
 input clk;

 DFFHQNx1_ASAP7_75t_L first (.CLK(clk));
endmodule
