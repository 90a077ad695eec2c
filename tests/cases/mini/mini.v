// Four single-port arrays behind input registers, read through a registered bank mux.
module mini (
  input         clk,
  input         en,
  input         we,
  input  [1:0]  bank_sel,
  input  [5:0]  addr,
  input  [20:0] wdata,
  output [20:0] rdata
);
  wire [20:0] rd0, rd1, rd2, rd3;

  mini_bank bank0 (.clk(clk), .en(en), .we(we & (bank_sel == 2'd0)), .addr(addr), .wdata(wdata), .rdata(rd0));
  mini_bank bank1 (.clk(clk), .en(en), .we(we & (bank_sel == 2'd1)), .addr(addr), .wdata(wdata), .rdata(rd1));
  mini_bank bank2 (.clk(clk), .en(en), .we(we & (bank_sel == 2'd2)), .addr(addr), .wdata(wdata), .rdata(rd2));
  mini_bank bank3 (.clk(clk), .en(en), .we(we & (bank_sel == 2'd3)), .addr(addr), .wdata(wdata), .rdata(rd3));

  mini_mux bank_mux (.clk(clk), .sel(bank_sel), .in0(rd0), .in1(rd1), .in2(rd2), .in3(rd3), .out(rdata));
endmodule

module mini_bank (
  input             clk,
  input             en,
  input             we,
  input      [5:0]  addr,
  input      [20:0] wdata,
  output reg [20:0] rdata
);
  reg        en_q, we_q;
  reg [5:0]  addr_q, addr_qq;
  reg [20:0] wdata_q;
  wire [20:0] rd_out;

  always @(posedge clk) begin
    en_q    <= en;
    we_q    <= we;
    addr_q  <= addr;
    addr_qq <= addr_q;
    wdata_q <= wdata ^ {wdata[0], wdata[20:1]};
    // The array's output belongs to the row taken a cycle earlier, now in addr_qq
    rdata   <= rd_out + {15'd0, addr_qq};
  end

  fakeram7_64x21 ram (.clk(clk), .ce_in(en_q), .we_in(we_q), .addr_in(addr_q), .wd_in(wdata_q), .rd_out(rd_out));
endmodule

module mini_mux (
  input             clk,
  input      [1:0]  sel,
  input      [20:0] in0, in1, in2, in3,
  output reg [20:0] out
);
  reg [1:0] sel_q, sel_qq, sel_qqq;

  // in0 to in3 hold a read three edges after its request was taken, so the select waits as long
  always @(posedge clk) begin
    sel_q   <= sel;
    sel_qq  <= sel_q;
    sel_qqq <= sel_qq;
    case (sel_qqq)
      2'd0: out <= in0;
      2'd1: out <= in1;
      2'd2: out <= in2;
      default: out <= in3;
    endcase
  end
endmodule
