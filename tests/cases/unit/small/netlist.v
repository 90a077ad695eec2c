module way_mux(clk, rd_a, rd_b, q);
  input clk;
  wire clk;
  input [3:0] rd_a;
  wire [3:0] rd_a;
  input [3:0] rd_b;
  wire [3:0] rd_b;
  output [3:0] q;
  wire [3:0] q;
  wire [3:0] _0_;
  wire [3:0] _1_;
  wire \stage.d0 ;
  NAND2xp5_ASAP7_75t_R _2_ (
    .A(rd_a[0]),
    .B(rd_b[0]),
    .Y(_0_[0])
  );
  NAND2xp5_ASAP7_75t_R _3_ (
    .A(rd_a[1]),
    .B(rd_b[1]),
    .Y(_0_[1])
  );
  NAND2xp5_ASAP7_75t_R _4_ (
    .A(rd_a[2]),
    .B(rd_b[2]),
    .Y(_0_[2])
  );
  NAND2xp5_ASAP7_75t_R _5_ (
    .A(rd_a[3]),
    .B(rd_b[3]),
    .Y(_0_[3])
  );
  INVx1_ASAP7_75t_R _6_ (
    .A(_0_[0]),
    .Y(\stage.d0 )
  );
  INVx1_ASAP7_75t_R _7_ (
    .A(_0_[1]),
    .Y(_1_[1])
  );
  INVx1_ASAP7_75t_R _8_ (
    .A(_0_[2]),
    .Y(_1_[2])
  );
  INVx1_ASAP7_75t_R _9_ (
    .A(_0_[3]),
    .Y(_1_[3])
  );
  DFFHQNx1_ASAP7_75t_R _10_ (
    .CLK(clk),
    .D(\stage.d0 ),
    .QN(q[0])
  );
  DFFHQNx1_ASAP7_75t_R _11_ (
    .CLK(clk),
    .D(_1_[1]),
    .QN(q[1])
  );
  DFFHQNx1_ASAP7_75t_R _12_ (
    .CLK(clk),
    .D(_1_[2]),
    .QN(q[2])
  );
  DFFHQNx1_ASAP7_75t_R _13_ (
    .CLK(clk),
    .D(_1_[3]),
    .QN(q[3])
  );
  assign _1_[0] = \stage.d0 ;
endmodule

module dcache(clk, addr, wdata, we, ce, zero, rdata);
  input clk;
  wire clk;
  input [5:0] addr;
  wire [5:0] addr;
  input [3:0] wdata;
  wire [3:0] wdata;
  input we;
  wire we;
  input ce;
  wire ce;
  input zero;
  wire zero;
  output [3:0] rdata;
  wire [3:0] rdata;
  wire [5:0] addr_q;
  wire [3:0] wdata_q;
  wire we_q;
  wire ce_q;
  wire [20:0] rd0;
  wire [20:0] rd1;
  DFFHQNx1_ASAP7_75t_R _00_ (
    .CLK(clk),
    .D(addr[0]),
    .QN(addr_q[0])
  );
  DFFHQNx1_ASAP7_75t_R _01_ (
    .CLK(clk),
    .D(addr[1]),
    .QN(addr_q[1])
  );
  DFFHQNx1_ASAP7_75t_R _02_ (
    .CLK(clk),
    .D(addr[2]),
    .QN(addr_q[2])
  );
  DFFHQNx1_ASAP7_75t_R _03_ (
    .CLK(clk),
    .D(addr[3]),
    .QN(addr_q[3])
  );
  DFFHQNx1_ASAP7_75t_R _04_ (
    .CLK(clk),
    .D(addr[4]),
    .QN(addr_q[4])
  );
  DFFHQNx1_ASAP7_75t_R _05_ (
    .CLK(clk),
    .D(addr[5]),
    .QN(addr_q[5])
  );
  DFFHQNx1_ASAP7_75t_R _06_ (
    .CLK(clk),
    .D(wdata[0]),
    .QN(wdata_q[0])
  );
  DFFHQNx1_ASAP7_75t_R _07_ (
    .CLK(clk),
    .D(wdata[1]),
    .QN(wdata_q[1])
  );
  DFFHQNx1_ASAP7_75t_R _08_ (
    .CLK(clk),
    .D(wdata[2]),
    .QN(wdata_q[2])
  );
  DFFHQNx1_ASAP7_75t_R _09_ (
    .CLK(clk),
    .D(wdata[3]),
    .QN(wdata_q[3])
  );
  DFFHQNx1_ASAP7_75t_R _10_ (
    .CLK(clk),
    .D(we),
    .QN(we_q)
  );
  DFFHQNx1_ASAP7_75t_R _11_ (
    .CLK(clk),
    .D(ce),
    .QN(ce_q)
  );
  fakeram7_64x21 data0 (
    .addr_in(addr_q),
    .ce_in(ce_q),
    .clk(clk),
    .rd_out(rd0),
    .wd_in({ zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, wdata_q }),
    .we_in(we_q)
  );
  fakeram7_64x21 data1 (
    .addr_in(addr_q),
    .ce_in(ce_q),
    .clk(clk),
    .rd_out(rd1),
    .wd_in({ zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, zero, wdata_q }),
    .we_in(we_q)
  );
  way_mux way0_mux (
    clk,
    rd0[3:0],
    rd1[3:0],
    rdata
  );
endmodule

module small_top(clk, addr, wdata, we, ce, rdata, dbg_out);
  input clk;
  wire clk;
  input [5:0] addr;
  wire [5:0] addr;
  input [3:0] wdata;
  wire [3:0] wdata;
  input we;
  wire we;
  input ce;
  wire ce;
  output [3:0] rdata;
  wire [3:0] rdata;
  output dbg_out;
  wire dbg_out;
  wire _0_;
  wire we_buf;
  TIELOx1_ASAP7_75t_R _1_ (
    .L(_0_)
  );
  BUFx2_ASAP7_75t_R _2_ (
    .A(we),
    .Y(we_buf)
  );
  dcache dcache (
    .addr(addr),
    .ce(ce),
    .clk(clk),
    .rdata(rdata),
    .wdata(wdata),
    .we(we_buf),
    .zero(_0_)
  );
  assign dbg_out = rdata[3];
endmodule
