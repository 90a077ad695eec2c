// Radix-2 restoring divider, one quotient bit a cycle, for DIV, DIVU, REM, REMU and their word forms.
module core_divider #(
  parameter int XLEN = 64
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  input  logic            abort,
  input  logic            clear,
  input  logic [2:0]      funct3,
  input  logic            word,
  input  logic [XLEN-1:0] a,
  input  logic [XLEN-1:0] b,
  output logic            busy,
  output logic            done,
  output logic [XLEN-1:0] result
);

  localparam int CB = $clog2(XLEN);

  logic [XLEN-1:0] dividend;
  logic [XLEN-1:0] divisor;
  logic [XLEN-1:0] remainder;
  logic [CB-1:0]   count;
  logic            negate_quotient;
  logic            negate_remainder;
  logic            by_zero;
  logic            want_remainder;
  logic            word_q;

  // OPERANDS
  logic            signed_op;
  logic [XLEN-1:0] a_ext;
  logic [XLEN-1:0] b_ext;

  assign signed_op = !funct3[0];

  always_comb begin
    a_ext = a;
    b_ext = b;
    if (word) begin
      a_ext = signed_op ? XLEN'(signed'(a[31:0])) : XLEN'(a[31:0]);
      b_ext = signed_op ? XLEN'(signed'(b[31:0])) : XLEN'(b[31:0]);
    end
  end

  // ITERATION
  logic [XLEN:0]   trial;
  logic [XLEN-1:0] shifted;

  assign shifted = {remainder[XLEN-2:0], dividend[XLEN-1]};
  assign trial   = {remainder[XLEN-1], shifted} - {1'b0, divisor};

  always_ff @(posedge clk)
    if (!rst_n || abort) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      busy             <= 1'b1;
      done             <= 1'b0;
      count            <= '0;
      dividend         <= signed_op && a_ext[XLEN-1] ? -a_ext : a_ext;
      divisor          <= signed_op && b_ext[XLEN-1] ? -b_ext : b_ext;
      remainder        <= '0;
      by_zero          <= b_ext == '0;
      negate_quotient  <= signed_op && (a_ext[XLEN-1] ^ b_ext[XLEN-1]);
      negate_remainder <= signed_op && a_ext[XLEN-1];
      want_remainder   <= funct3[1];
      word_q           <= word;
    end else if (busy) begin
      // Quotient bits enter where the dividend bits leave
      dividend  <= {dividend[XLEN-2:0], !trial[XLEN]};
      remainder <= trial[XLEN] ? shifted : trial[XLEN-1:0];
      count <= count + 1'b1;
      if (count == CB'(XLEN - 1)) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end else if (clear) begin
      done <= 1'b0;
    end

  // RESULT
  logic [XLEN-1:0] full;

  logic [XLEN-1:0] magnitude;
  logic            negate;

  // A zero divisor leaves the dividend's magnitude as the remainder and all ones as the quotient
  assign magnitude = want_remainder ? remainder : dividend;
  assign negate    = want_remainder ? negate_remainder : negate_quotient && !by_zero;
  assign full      = negate ? -magnitude : magnitude;

  assign result = word_q ? XLEN'(signed'(full[31:0])) : full;

endmodule
