module moraine_fmt(core_clk, scan_clk, scan_mode, scan_en, load, data, q);
  input core_clk;
  input scan_clk;
  input scan_mode;
  input scan_en;
  input load;
  input [3:0] data;
  output [3:0] q;
  wire clock;
  wire gated_clock;
  wire high;
  wire \u_unit.held[0] ;
  wire \u_unit.held[1] ;
  wire \u_unit.next[0] ;
  wire \u_unit.next[1] ;
  sg13g2_tiehi tie (
    .L_HI(high)
  );
  sg13g2_mux2_2 \u_clock_reset.u_core_clock_mux.u_mux  (
    .A0(core_clk),
    .A1(scan_clk),
    .S(scan_mode),
    .X(clock)
  );
  sg13g2_slgcp_1 \u_unit.u_gate.u_gate  (
    .CLK(clock),
    .GATE(load),
    .SCE(scan_en),
    .GCLK(gated_clock)
  );
  sg13g2_dfrbpq_1 \u_unit.gated[0]$_DFF_P_  (
    .CLK(gated_clock),
    .D(data[0]),
    .RESET_B(high),
    .Q(q[0])
  );
  sg13g2_dfrbpq_1 \u_unit.gated[1]$_DFF_P_  (
    .CLK(gated_clock),
    .D(data[1]),
    .RESET_B(high),
    .Q(q[1])
  );
  sg13g2_mux2_1 hold_0 (
    .A0(\u_unit.held[0] ),
    .A1(data[2]),
    .S(load),
    .X(\u_unit.next[0] )
  );
  sg13g2_mux2_1 hold_1 (
    .A0(\u_unit.held[1] ),
    .A1(data[3]),
    .S(load),
    .X(\u_unit.next[1] )
  );
  sg13g2_dfrbpq_1 \u_unit.held[0]$_DFFE_PP_  (
    .CLK(clock),
    .D(\u_unit.next[0] ),
    .RESET_B(high),
    .Q(\u_unit.held[0] )
  );
  sg13g2_dfrbpq_1 \u_unit.held[1]$_DFFE_PP_  (
    .CLK(clock),
    .D(\u_unit.next[1] ),
    .RESET_B(high),
    .Q(\u_unit.held[1] )
  );
  sg13g2_buf_1 out_2 (
    .A(\u_unit.held[0] ),
    .X(q[2])
  );
  sg13g2_buf_1 out_3 (
    .A(\u_unit.held[1] ),
    .X(q[3])
  );
endmodule
