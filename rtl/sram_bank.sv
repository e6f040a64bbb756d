module sram_bank
  import ppx_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [1:0]                 wr_valid,
  input  logic [1:0][7:0]            wr_word,
  input  logic [1:0][1:0]            wr_lane,
  input  logic [1:0][7:0]            wr_data,
  input  logic [1:0]                 rd_valid,
  input  logic [1:0][7:0]            rd_word,
  input  logic [1:0][3:0]            rd_slot,
  output logic [1:0]                 rd_full,
  output logic [1:0]                 rsp_valid,
  output logic [1:0][3:0]            rsp_slot,
  output logic [1:0]                 rsp_error,
  output logic [31:0]                rsp_data,
  input  logic [BIST_STEP_WIDTH-1:0] bist_step,
  input  logic                       scan_hold,
  output logic                       bist_fail
);

  // bist register stage
  logic       bist_owned;
  logic       bist_en_q;
  logic       bist_clear;
  logic       a_bist_men_q;
  logic       b_bist_men_q;
  logic       bist_wen_q;
  logic       bist_ren_q;
  logic [7:0] bist_addr_q;
  logic       bist_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_owned <= 1'b0;
      bist_en_q <= 1'b0;
      bist_clear <= 1'b0;
      a_bist_men_q <= 1'b0;
      b_bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
      bist_addr_q <= '0;
      bist_data_q <= 1'b0;
    end else begin
      bist_owned <= bist_step[BIST_STEP_HOLD];
      bist_en_q <= bist_step[BIST_STEP_ENABLE];
      bist_clear <= bist_step[BIST_STEP_CLEAR];
      a_bist_men_q <= bist_step[BIST_STEP_PORT_A];
      b_bist_men_q <= bist_step[BIST_STEP_PORT_B];
      bist_wen_q <= bist_step[BIST_STEP_WRITE];
      bist_ren_q <= ~bist_step[BIST_STEP_WRITE];
      bist_addr_q <= bist_step[BIST_STEP_ADDRESS +: 8];
      bist_data_q <= bist_step[BIST_STEP_DATA];
    end
  end

  // functional arbitration
  logic       write_go;
  logic [7:0] write_word;
  logic [1:0] write_lane;
  logic [7:0] write_data;
  logic       read_go;
  logic [7:0] read_word;

  bank_arbiter #(.BANK(BANK)) u_arbiter (
    .clk        (clk),
    .rst_n      (rst_n),
    .wr_valid   (wr_valid),
    .wr_word    (wr_word),
    .wr_lane    (wr_lane),
    .wr_data    (wr_data),
    .rd_valid   (rd_valid),
    .rd_word    (rd_word),
    .rd_slot    (rd_slot),
    .rd_full    (rd_full),
    .bist_owned (bist_owned),
    .write_go   (write_go),
    .write_word (write_word),
    .write_lane (write_lane),
    .write_data (write_data),
    .read_go    (read_go),
    .read_word  (read_word),
    .rsp_valid  (rsp_valid),
    .rsp_slot   (rsp_slot),
    .rsp_error  (rsp_error)
  );

  // functional macro input registers
  logic       a_men_q;
  logic [7:0] a_addr_q;
  logic [7:0] a_data_q;
  logic [3:0] a_lane_q;
  logic       b_men_q;
  logic [7:0] b_addr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_men_q <= 1'b0;
      a_addr_q <= '0;
      a_data_q <= '0;
      a_lane_q <= '0;
      b_men_q <= 1'b0;
      b_addr_q <= '0;
    end else begin
      a_men_q <= write_go;
      a_addr_q <= write_word;
      a_data_q <= write_data;
      a_lane_q <= 4'b0001 << write_lane;
      b_men_q <= read_go;
      b_addr_q <= read_word;
    end
  end

  // scan shift scrambles these registers, so the enables are gated after them
  logic a_men;
  logic b_men;
  logic a_bist_men;
  logic b_bist_men;
  logic bist_en;

  assign a_men = a_men_q & ~scan_hold;
  assign b_men = b_men_q & ~scan_hold;
  assign a_bist_men = a_bist_men_q & ~scan_hold;
  assign b_bist_men = b_bist_men_q & ~scan_hold;
  assign bist_en = bist_en_q & ~scan_hold;

  // macro
  logic [31:0] a_bm;
  logic [31:0] a_dout;
  logic [31:0] b_dout;

  for (genvar lane = 0; lane < 4; lane++) begin : g_byte_mask
    assign a_bm[lane*8 +: 8] = {8{a_lane_q[lane]}};
  end

  sram_2p_256x32 u_sram (
    .a_clk       (clk),
    .a_men       (a_men),
    .a_wen       (1'b1),
    .a_ren       (1'b0),
    .a_addr      (a_addr_q),
    .a_din       ({4{a_data_q}}),
    .a_bm        (a_bm),
    .a_dout      (a_dout),
    .a_bist_clk  (clk),
    .a_bist_en   (bist_en),
    .a_bist_men  (a_bist_men),
    .a_bist_wen  (bist_wen_q),
    .a_bist_ren  (bist_ren_q),
    .a_bist_addr (bist_addr_q),
    .a_bist_din  ({32{bist_data_q}}),
    .a_bist_bm   ('1),
    .b_clk       (clk),
    .b_men       (b_men),
    .b_wen       (1'b0),
    .b_ren       (1'b1),
    .b_addr      (b_addr_q),
    .b_din       ('0),
    .b_bm        ('0),
    .b_dout      (b_dout),
    .b_bist_clk  (clk),
    .b_bist_en   (bist_en),
    .b_bist_men  (b_bist_men),
    .b_bist_wen  (bist_wen_q),
    .b_bist_ren  (bist_ren_q),
    .b_bist_addr (bist_addr_q),
    .b_bist_din  ({32{bist_data_q}}),
    .b_bist_bm   ('1)
  );

  // capture registers at the macro pins
  logic [31:0] a_capture;
  logic [31:0] b_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_capture <= '0;
      b_capture <= '0;
    end else begin
      a_capture <= a_dout;
      b_capture <= b_dout;
    end
  end

  assign rsp_data = b_capture;

  // bist compare, two stages behind the macro inputs to meet the captured word
  logic [1:0] compare_valid;
  logic [1:0] compare_port_b;
  logic [1:0] compare_ones;
  logic       a_mismatch;
  logic       b_mismatch;
  logic       mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= '0;
      compare_port_b <= '0;
      compare_ones <= '0;
    end else begin
      compare_valid[0] <= (a_bist_men_q | b_bist_men_q) & bist_ren_q;
      compare_port_b[0] <= b_bist_men_q;
      compare_ones[0] <= bist_data_q;
      compare_valid[1] <= compare_valid[0];
      compare_port_b[1] <= compare_port_b[0];
      compare_ones[1] <= compare_ones[0];
    end
  end

  // the march writes and expects all zeros or all ones
  assign a_mismatch = compare_ones[1] ? ~&a_capture : |a_capture;
  assign b_mismatch = compare_ones[1] ? ~&b_capture : |b_capture;
  assign mismatch = compare_port_b[1] ? b_mismatch : a_mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (compare_valid[1] && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
