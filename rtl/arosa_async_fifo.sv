// ----------------------------------------------------------------------
// arosa_async_fifo.sv
// Gray-pointer asynchronous FIFO
// ----------------------------------------------------------------------

module arosa_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic             test_mode,

  // write side
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_allow,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready,

  // read side, first word falls through
  input  logic             rd_clk,
  input  logic             rd_sync_clk,
  input  logic             rd_rst_n,
  input  logic             rd_clear,
  input  logic             rd_en,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_pending
);

  localparam int            ADDR      = $clog2(DEPTH);
  localparam logic [ADDR:0] FULL_MASK = (ADDR + 1)'(3 << (ADDR - 1));

  logic [WIDTH-1:0] memory [DEPTH];

  // pointers
  logic          push;
  logic          full_next;
  logic [ADDR:0] wr_bin;
  logic [ADDR:0] wr_bin_next;
  logic [ADDR:0] wr_gray;
  logic [ADDR:0] wr_gray_next;
  logic [ADDR:0] rd_gray_synced;

  logic          pop;
  logic [ADDR:0] rd_bin;
  logic [ADDR:0] rd_bin_next;
  logic [ADDR:0] rd_gray;
  logic [ADDR:0] rd_gray_next;
  logic [ADDR:0] wr_gray_synced;

  // ====================================================================
  // Write side
  // ====================================================================

  assign push         = wr_en && wr_ready;
  assign wr_bin_next  = wr_bin + (ADDR + 1)'(push);
  assign wr_gray_next = wr_bin_next ^ (wr_bin_next >> 1);
  assign full_next    = (wr_gray_next == (rd_gray_synced ^ FULL_MASK));

  // wr_ready is a flop that already counts this cycle's push, so the
  // sender may use it as a registered ready.
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin   <= '0;
      wr_gray  <= '0;
      wr_ready <= 1'b0;
    end else begin
      wr_bin   <= wr_bin_next;
      wr_gray  <= wr_gray_next;
      wr_ready <= wr_allow && !full_next;
    end
  end

  // The words hold still between pushes, so they take a clock of their own.
  logic memory_clk;

  arosa_clock_gate u_memory_clock_gate (
    .clk         (wr_clk),
    .enable      (push),
    .test_enable (test_mode),
    .gclk        (memory_clk)
  );

  always_ff @(posedge memory_clk) begin
    if (push)
      memory[wr_bin[ADDR-1:0]] <= wr_data;
  end

  arosa_sync #(.WIDTH(ADDR + 1)) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_synced)
  );

  // ====================================================================
  // Read side
  // ====================================================================

  assign pop          = rd_en && rd_valid;
  assign rd_bin_next  = rd_clear ? '0 : rd_bin + (ADDR + 1)'(pop);
  assign rd_gray_next = rd_bin_next ^ (rd_bin_next >> 1);

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin   <= '0;
      rd_gray  <= '0;
      rd_valid <= 1'b0;
    end else begin
      rd_bin   <= rd_bin_next;
      rd_gray  <= rd_gray_next;
      rd_valid <= !rd_clear && (rd_gray_next != wr_gray_synced);
    end
  end

  // A word is read only behind the synchronized write pointer, so it has
  // been stable for at least one read clock when it is selected here.
  assign rd_data = memory[rd_bin[ADDR-1:0]];

  // The pointer crosses on rd_sync_clk, which keeps running where rd_clk
  // is gated, so a word that arrives while the reader sleeps shows at
  // rd_pending and wakes it.
  arosa_sync #(.WIDTH(ADDR + 1)) u_wr_gray_sync (
    .clk   (rd_sync_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_synced)
  );

  assign rd_pending = (wr_gray_synced != rd_gray);

endmodule
