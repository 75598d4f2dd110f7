module hold_heavy (clk, d, q);
 input clk;
 input d;
 output q;

 sg13g2_dlygate4sd3_1 hold1 (.A(d),
    .X(n1));
 sg13g2_dlygate4sd3_1 hold2 (.A(n1),
    .X(n2));
 sg13g2_dlygate4sd3_1 hold3 (.A(n2),
    .X(n3));
 sg13g2_buf_1 hold4 (.A(n3),
    .X(n4));
 sg13g2_sdfrbpq_1 register (.CLK(clk),
    .D(n4),
    .SCD(n4),
    .SCE(n4),
    .RESET_B(n4),
    .Q(q));
 sg13g2_nand2_1 gate (.A(n4),
    .B(q),
    .Y(n5));
endmodule
