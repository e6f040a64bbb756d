module ppx_core #(
  parameter int COUNTER_WIDTH = 12
) (
  input  logic [7:0] w_in_data,
  input  logic       w_in_frame,
  input  logic       w_in_clk,
  input  logic [7:0] e_in_data,
  input  logic       e_in_frame,
  input  logic       e_in_clk,
  input  logic       core_clk,
  input  logic       eg_clk,
  input  logic       sys_fp,
  input  logic       rst_n,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic [7:0] w_out_data,
  output logic       w_out_frame,
  output logic       w_out_clk,
  output logic [7:0] e_out_data,
  output logic       e_out_frame,
  output logic       e_out_clk,
  output logic       spi_miso,
  output logic       irq_n,
  output logic       bist_done,
  output logic       bist_fail
);

  import ppx_pkg::*;

  // clock roots
  logic clk;
  logic eg_clk_root;
  logic spi_clk_root;
  logic [1:0] in_clk_root;

  assign clk = core_clk;

  clock_mux u_eg_clk_mux (
    .clk_func (eg_clk),
    .clk_test (core_clk),
    .select   (test_mode),
    .clk_out  (eg_clk_root)
  );

  clock_mux u_spi_clk_mux (
    .clk_func (spi_sclk),
    .clk_test (core_clk),
    .select   (test_mode),
    .clk_out  (spi_clk_root)
  );

  clock_mux u_w_in_clk_mux (
    .clk_func (w_in_clk),
    .clk_test (core_clk),
    .select   (test_mode),
    .clk_out  (in_clk_root[0])
  );

  clock_mux u_e_in_clk_mux (
    .clk_func (e_in_clk),
    .clk_test (core_clk),
    .select   (test_mode),
    .clk_out  (in_clk_root[1])
  );

  // resets
  logic core_rst_n;
  logic [1:0] soft_reset;
  logic [1:0] side_arst_n;
  logic [1:0] in_rst_n;
  logic [1:0] eg_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  for (genvar side = 0; side < 2; side++) begin : g_side_reset
    // a soft reset reaches the line and egress clock domains through their own synchronizers
    assign side_arst_n[side] = test_mode ? rst_n : rst_n & ~soft_reset[side];

    reset_sync u_in_reset (
      .clk       (in_clk_root[side]),
      .arst_n    (side_arst_n[side]),
      .test_mode (test_mode),
      .rst_n_out (in_rst_n[side])
    );

    reset_sync u_eg_reset (
      .clk       (eg_clk_root),
      .arst_n    (side_arst_n[side]),
      .test_mode (test_mode),
      .rst_n_out (eg_rst_n[side])
    );
  end

  // host configuration and status
  logic [1:0][3:0]  concat;
  logic [7:0]       fill_low;
  logic [7:0]       fill_high;
  logic             bist_start;
  logic             bist_clear;
  logic             bist_running;
  logic             bist_finished;
  logic             bist_failed;
  logic [5:0]       bist_fail_bank;
  logic [1:0][11:0] map_enable;
  logic [1:0][11:0] map_port;
  logic [1:0][11:0][3:0] map_slot;
  logic [1:0][11:0] map_changed;
  logic [1:0]       frame_start;

  // ingress sides
  logic [1:0]            wr_valid;
  logic [1:0][2:0]       wr_bank;
  logic [1:0][7:0]       wr_word;
  logic [1:0][1:0]       wr_lane;
  logic [1:0][7:0]       wr_data;
  logic [1:0][11:0][7:0] wr_pointer;
  logic [1:0][11:0][9:0] spe_offset;
  logic [1:0][11:0]      path_valid;
  logic [1:0][11:0]      j1_stored;
  logic [1:0][11:0]      realign;
  logic [1:0][11:0]      lop;
  logic [1:0][11:0]      ais;
  logic [1:0]            los;
  logic [1:0][11:0][9:0] pointer_value;
  logic [1:0]            in_event_valid;
  logic [1:0][3:0]       in_event_slot;
  logic [1:0][1:0]       in_event_kind;

  logic [1:0][7:0] in_data;
  logic [1:0]      in_frame;

  assign in_data[0] = w_in_data;
  assign in_data[1] = e_in_data;
  assign in_frame[0] = w_in_frame;
  assign in_frame[1] = e_in_frame;

  for (genvar port = 0; port < 2; port++) begin : g_ingress
    ingress_side #(.PORT(port)) u_ingress (
      .in_clk        (in_clk_root[port]),
      .in_rst_n      (in_rst_n[port]),
      .in_data       (in_data[port]),
      .in_frame      (in_frame[port]),
      .clk           (clk),
      .rst_n         (core_rst_n),
      .clear         (soft_reset[port]),
      .concat        (concat[port]),
      .scan_en       (scan_en),
      .wr_valid      (wr_valid[port]),
      .wr_bank       (wr_bank[port]),
      .wr_word       (wr_word[port]),
      .wr_lane       (wr_lane[port]),
      .wr_data       (wr_data[port]),
      .wr_pointer    (wr_pointer[port]),
      .spe_offset    (spe_offset[port]),
      .path_valid    (path_valid[port]),
      .j1_stored     (j1_stored[port]),
      .realign       (realign[port]),
      .lop           (lop[port]),
      .ais           (ais[port]),
      .los           (los[port]),
      .pointer_value (pointer_value[port]),
      .event_valid   (in_event_valid[port]),
      .event_slot    (in_event_slot[port]),
      .event_kind    (in_event_kind[port])
    );
  end

  // egress lanes
  logic [1:0][5:0]       rd_valid;
  logic [1:0][7:0]       rd_word;
  logic [1:0][3:0]       rd_slot;
  logic [1:0][5:0]       rd_full;
  logic [1:0][5:0]       rsp_valid;
  logic [1:0][5:0][3:0]  rsp_slot;
  logic [1:0][5:0]       rsp_error;
  logic [5:0][31:0]      rsp_data;
  logic [1:0][11:0][9:0] out_pointer;
  logic [1:0]            store_event;
  logic [1:0][3:0]       store_event_slot;
  logic [1:0]            align_event;
  logic [1:0]            out_event_valid;
  logic [1:0][3:0]       out_event_slot;
  logic [1:0]            out_event_kind;
  logic [1:0][7:0]       out_data;
  logic [1:0]            out_frame;

  for (genvar lane = 0; lane < 2; lane++) begin : g_egress
    egress_side #(.LANE(lane)) u_egress (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .clear            (soft_reset[lane]),
      .eg_clk           (eg_clk_root),
      .eg_rst_n         (eg_rst_n[lane]),
      .sys_fp           (sys_fp),
      .scan_en          (scan_en),
      .out_data         (out_data[lane]),
      .out_frame        (out_frame[lane]),
      .map_enable       (map_enable[lane]),
      .map_port         (map_port[lane]),
      .map_slot         (map_slot[lane]),
      .map_changed      (map_changed[lane]),
      .frame_start      (frame_start[lane]),
      .wr_pointer       (wr_pointer),
      .spe_offset       (spe_offset),
      .path_valid       (path_valid),
      .j1_stored        (j1_stored),
      .realign          (realign),
      .concat           (concat),
      .fill_low         (fill_low),
      .fill_high        (fill_high),
      .rd_valid         (rd_valid[lane]),
      .rd_word          (rd_word[lane]),
      .rd_slot          (rd_slot[lane]),
      .rd_full          (rd_full[lane]),
      .rsp_valid        (rsp_valid[lane]),
      .rsp_slot         (rsp_slot[lane]),
      .rsp_error        (rsp_error[lane]),
      .rsp_data         (rsp_data),
      .out_pointer      (out_pointer[lane]),
      .store_event      (store_event[lane]),
      .store_event_slot (store_event_slot[lane]),
      .align_event      (align_event[lane]),
      .event_valid      (out_event_valid[lane]),
      .event_slot       (out_event_slot[lane]),
      .event_kind       (out_event_kind[lane])
    );
  end

  // elastic store banks
  logic [BIST_STEP_WIDTH-1:0] bist_step;
  logic [5:0]                 bank_fail;
  logic                       scan_hold;

  assign scan_hold = test_mode & scan_en;

  for (genvar bank = 0; bank < 6; bank++) begin : g_bank
    logic [1:0]      bank_wr_valid;
    logic [1:0]      bank_rd_valid;
    logic [1:0]      bank_rd_full;
    logic [1:0]      bank_rsp_valid;
    logic [1:0][3:0] bank_rsp_slot;
    logic [1:0]      bank_rsp_error;

    for (genvar side = 0; side < 2; side++) begin : g_route
      assign bank_wr_valid[side] = wr_valid[side] & (wr_bank[side] == 3'(bank));
      assign bank_rd_valid[side] = rd_valid[side][bank];
      assign rd_full[side][bank] = bank_rd_full[side];
      assign rsp_valid[side][bank] = bank_rsp_valid[side];
      assign rsp_slot[side][bank] = bank_rsp_slot[side];
      assign rsp_error[side][bank] = bank_rsp_error[side];
    end

    sram_bank #(.BANK(bank)) u_bank (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .wr_valid  (bank_wr_valid),
      .wr_word   (wr_word),
      .wr_lane   (wr_lane),
      .wr_data   (wr_data),
      .rd_valid  (bank_rd_valid),
      .rd_word   (rd_word),
      .rd_slot   (rd_slot),
      .rd_full   (bank_rd_full),
      .rsp_valid (bank_rsp_valid),
      .rsp_slot  (bank_rsp_slot),
      .rsp_error (bank_rsp_error),
      .rsp_data  (rsp_data[bank]),
      .bist_step (bist_step),
      .scan_hold (scan_hold),
      .bist_fail (bank_fail[bank])
    );
  end

  mbist_controller u_mbist (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .start     (bist_start),
    .clear     (bist_clear),
    .scan_en   (scan_en),
    .bist_step (bist_step),
    .bank_fail (bank_fail),
    .running   (bist_running),
    .done      (bist_finished),
    .fail      (bist_failed),
    .fail_bank (bist_fail_bank)
  );

  // host interface
  host_side #(.COUNTER_WIDTH(COUNTER_WIDTH)) u_host (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .spi_sclk         (spi_clk_root),
    .spi_cs_n         (spi_cs_n),
    .spi_mosi         (spi_mosi),
    .pin_rst_n        (rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .spi_miso         (spi_miso),
    .irq_n            (irq_n),
    .bist_done_pin    (bist_done),
    .bist_fail_pin    (bist_fail),
    .soft_reset       (soft_reset),
    .concat           (concat),
    .fill_low         (fill_low),
    .fill_high        (fill_high),
    .bist_start       (bist_start),
    .bist_clear       (bist_clear),
    .bist_running     (bist_running),
    .bist_done        (bist_finished),
    .bist_fail        (bist_failed),
    .bist_fail_bank   (bist_fail_bank),
    .map_enable       (map_enable),
    .map_port         (map_port),
    .map_slot         (map_slot),
    .map_changed      (map_changed),
    .frame_start      (frame_start),
    .lop              (lop),
    .ais              (ais),
    .los              (los),
    .pointer_value    (pointer_value),
    .out_pointer      (out_pointer),
    .store_event      (store_event),
    .store_event_slot (store_event_slot),
    .align_event      (align_event),
    .in_event_valid   (in_event_valid),
    .in_event_slot    (in_event_slot),
    .in_event_kind    (in_event_kind),
    .out_event_valid  (out_event_valid),
    .out_event_slot   (out_event_slot),
    .out_event_kind   (out_event_kind)
  );

  // egress pads, with the scan outputs on data bits 3:0 in shift
  logic       scan_out_select;
  logic [7:0] scan_out;

  assign scan_out_select = test_mode & scan_en;

  // chains are stitched after synthesis, which connects these nets to the chain ends
  assign scan_out = 8'h00;

  assign w_out_data = {out_data[0][7:4], scan_out_select ? scan_out[3:0] : out_data[0][3:0]};
  assign e_out_data = {out_data[1][7:4], scan_out_select ? scan_out[7:4] : out_data[1][3:0]};
  assign w_out_frame = out_frame[0];
  assign e_out_frame = out_frame[1];

  // forwarded egress clocks
  assign w_out_clk = eg_clk_root;
  assign e_out_clk = eg_clk_root;

endmodule
