// Flat netlist of vcor_top without the vcor_part module
module vcor_top (clk,
    rst_n,
    smp_frame);
 input clk;
 input rst_n;
 input smp_frame;

 wire rst_q;

 DFFHQNx1_ASAP7_75t_L rst_reg (.CLK(clk),
    .D(rst_n),
    .QN(rst_q));
 vcor_part u_part0 (.clk(clk),
    .rst_n(rst_q),
    .smp_frame(smp_frame));
 vcor_part u_part1 (.clk(clk),
    .rst_n(rst_q),
    .smp_frame(smp_frame));
 vcor_part u_part2 (.clk(clk),
    .rst_n(rst_q),
    .smp_frame(smp_frame));
 vcor_part u_part3 (.clk(clk),
    .rst_n(rst_q),
    .smp_frame(smp_frame));
endmodule
