// Four-bank SRAM buffer with one write port, one read port and single-error correction.
module ihp_small #(
  parameter int DATA_WIDTH = 57,
  parameter int ADDR_WIDTH = 10
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  wr_valid,
  output logic                  wr_ready,
  input  logic [ADDR_WIDTH-1:0] wr_addr,
  input  logic [DATA_WIDTH-1:0] wr_data,

  input  logic                  rd_valid,
  output logic                  rd_ready,
  input  logic [ADDR_WIDTH-1:0] rd_addr,

  output logic                  rd_data_valid,
  output logic [DATA_WIDTH-1:0] rd_data,
  output logic                  rd_corrected,
  output logic                  rd_uncorrectable
);

  localparam int BANKS = 4;
  localparam int BANK_BITS = $clog2(BANKS);
  localparam int CHECK_WIDTH = 6;

  // REQUEST REGISTERS
  logic                  write_pending, read_pending;
  logic [ADDR_WIDTH-1:0] write_addr, read_addr;
  logic [DATA_WIDTH-1:0] write_data;
  logic                  read_first;     // the read wins the next bank conflict
  logic                  conflict, write_go, read_go;

  // Consecutive low addresses go to different banks.
  wire [BANK_BITS-1:0] write_bank = write_addr[BANK_BITS-1:0];
  wire [BANK_BITS-1:0] read_bank  = read_addr[BANK_BITS-1:0];

  // RESET
  // rst_n asserts at any moment. The request registers drive the banks' pins, which have setup and
  // hold to clk, so they reset synchronously, from rst_n taken through two flip-flops that assert
  // with it and release on the second edge. Both ports close as soon as the reset asserts, and open
  // when the request registers have left it.
  logic [1:0] reset_stages;
  logic       reset_n;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) reset_stages <= 2'b00;
    else reset_stages <= {reset_stages[0], 1'b1};

  assign reset_n = reset_stages[1];

  assign conflict = write_pending && read_pending && write_bank == read_bank;
  assign write_go = write_pending && !(conflict && read_first);
  assign read_go  = read_pending && !(conflict && !read_first);
  assign wr_ready = reset_n && (!write_pending || write_go);
  assign rd_ready = reset_n && (!read_pending || read_go);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pending <= 1'b0;
      read_pending  <= 1'b0;
      read_first    <= 1'b0;
    end else begin
      if (wr_ready) write_pending <= wr_valid;
      if (rd_ready) read_pending <= rd_valid;
      if (conflict) read_first <= !read_first;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_ready && wr_valid) begin
      write_addr <= wr_addr;
      write_data <= wr_data;
    end
    if (rd_ready && rd_valid) read_addr <= rd_addr;
  end

  // ENCODER
  logic [DATA_WIDTH+CHECK_WIDTH:0] write_code;

  ihp_small_encode #(.DATA_WIDTH(DATA_WIDTH), .CHECK_WIDTH(CHECK_WIDTH)) u_encode (
    .data (write_data),
    .code (write_code)
  );

  // BANKS
  logic [63:0] bank_data [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    wire write_here = write_go && write_bank == BANK_BITS'(b);
    wire read_here  = read_go && read_bank == BANK_BITS'(b);

    ihp_small_bank u_bank (
      .clk        (clk),
      .enable     (write_here || read_here),
      .write      (write_here),
      .row        (write_here ? write_addr[ADDR_WIDTH-1:BANK_BITS] : read_addr[ADDR_WIDTH-1:BANK_BITS]),
      .write_data (write_code),
      .read_data  (bank_data[b])
    );
  end

  // READ PATH
  logic        word_valid;
  logic [63:0] word;

  ihp_small_read_mux #(.BANKS(BANKS)) u_read_mux (
    .clk       (clk),
    .rst_n     (rst_n),
    .read      (read_go),
    .bank      (read_bank),
    .bank_data (bank_data),
    .valid     (word_valid),
    .word      (word)
  );

  ihp_small_decode #(.DATA_WIDTH(DATA_WIDTH), .CHECK_WIDTH(CHECK_WIDTH)) u_decode (
    .clk           (clk),
    .rst_n         (rst_n),
    .valid         (word_valid),
    .code          (word),
    .out_valid     (rd_data_valid),
    .out_data      (rd_data),
    .corrected     (rd_corrected),
    .uncorrectable (rd_uncorrectable)
  );

endmodule
