module async_fifo #(
  parameter int WIDTH = 9,
  parameter int DEPTH = 8
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_ready,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_flush
);

  localparam int ADDR = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entry;

  logic [ADDR:0] wr_binary;
  logic [ADDR:0] wr_binary_next;
  logic [ADDR:0] wr_gray;
  logic [ADDR:0] wr_gray_synced;
  logic [ADDR:0] wr_binary_synced;
  logic          wr_push;
  logic [ADDR:0] rd_binary;
  logic [ADDR:0] rd_binary_next;
  logic [ADDR:0] rd_gray;
  logic [ADDR:0] rd_gray_synced;

  // write side

  // full when the pointers differ in exactly the two top gray bits
  assign wr_full = wr_gray == {~rd_gray_synced[ADDR:ADDR-1], rd_gray_synced[ADDR-2:0]};
  assign wr_push = wr_valid & ~wr_full;
  assign wr_binary_next = wr_binary + 1'b1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else if (wr_push) begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      entry <= '0;
    end else if (wr_push) begin
      entry[wr_binary[ADDR-1:0]] <= wr_data;
    end
  end

  synchronizer #(.WIDTH(ADDR + 1), .STAGES(2)) u_rd_to_wr (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_synced)
  );

  // read side
  synchronizer #(.WIDTH(ADDR + 1), .STAGES(2)) u_wr_to_rd (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_synced)
  );

  always_comb begin
    wr_binary_synced[ADDR] = wr_gray_synced[ADDR];
    for (int i = ADDR - 1; i >= 0; i--) begin
      wr_binary_synced[i] = wr_binary_synced[i + 1] ^ wr_gray_synced[i];
    end
  end

  assign rd_valid = rd_gray != wr_gray_synced;
  assign rd_data = entry[rd_binary[ADDR-1:0]];

  // a flush moves the read pointer onto the last write seen through the synchronizer
  always_comb begin
    if (rd_flush) begin
      rd_binary_next = wr_binary_synced;
    end else if (rd_ready && rd_valid) begin
      rd_binary_next = rd_binary + 1'b1;
    end else begin
      rd_binary_next = rd_binary;
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

endmodule
