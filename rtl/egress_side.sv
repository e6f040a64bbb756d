// both lanes are built alike
/* verilator lint_off UNUSEDPARAM */
module egress_side #(
  parameter int LANE = 0
) (
/* verilator lint_on UNUSEDPARAM */
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             eg_clk,
  input  logic             eg_rst_n,
  input  logic             sys_fp,
  input  logic             scan_en,
  output logic [7:0]       out_data,
  output logic             out_frame,
  input  logic [11:0]      map_enable,
  input  logic [11:0]      map_port,
  input  logic [11:0][3:0] map_slot,
  // the source compare in the pointer generator covers map switches and CONCAT changes alike
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]      map_changed,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             frame_start,
  input  logic [23:0][7:0] wr_pointer,
  input  logic [23:0][9:0] spe_offset,
  input  logic [23:0]      path_valid,
  input  logic [23:0]      j1_stored,
  input  logic [23:0]      realign,
  input  logic [1:0][3:0]  concat,
  input  logic [7:0]       fill_low,
  input  logic [7:0]       fill_high,
  output logic [5:0]       rd_valid,
  output logic [7:0]       rd_word,
  output logic [3:0]       rd_slot,
  input  logic [5:0]       rd_full,
  input  logic [5:0]       rsp_valid,
  input  logic [5:0][3:0]  rsp_slot,
  input  logic [5:0]       rsp_error,
  input  logic [5:0][31:0] rsp_data,
  output logic [11:0][9:0] out_pointer,
  output logic             store_event,
  output logic [3:0]       store_event_slot,
  output logic             align_event,
  output logic             event_valid,
  output logic [3:0]       event_slot,
  output logic             event_kind
);

  logic             started;
  logic             restart;
  logic             fifo_valid;
  logic [9:0]       fifo_data;
  logic             fifo_full;

  logic [3:0]       slot;
  logic [11:0]      slot_select;
  logic             step;
  logic             step_last;
  logic             step_h1;
  logic             step_h2;
  logic             step_read;
  logic             step_missing;
  logic [11:0]      read_error;
  logic [7:0]       read_address;
  logic             reading;
  logic [2:0]       bank;
  logic [1:0]       place;
  logic [7:0]       h1_byte;
  logic [7:0]       h2_byte;
  logic             pointer_ais;
  logic             h3_data;
  logic             stuff;
  logic [11:0][2:0] slot_bank;
  logic [11:0]      recentred;

  egress_sequencer u_sequencer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clear        (clear),
    .started      (started),
    .restart      (restart),
    .slot         (slot),
    .slot_select  (slot_select),
    .step         (step),
    .step_last    (step_last),
    .step_h1      (step_h1),
    .step_h2      (step_h2),
    .step_read    (step_read),
    .step_missing (step_missing),
    .read_error   (read_error),
    .read_address (read_address),
    .reading      (reading),
    .bank         (bank),
    .place        (place),
    .h1_byte      (h1_byte),
    .h2_byte      (h2_byte),
    .pointer_ais  (pointer_ais),
    .h3_data      (h3_data),
    .stuff        (stuff),
    .slot_bank    (slot_bank),
    .recentred    (recentred),
    .rd_valid     (rd_valid),
    .rd_word      (rd_word),
    .rd_slot      (rd_slot),
    .rd_full      (rd_full),
    .rsp_valid    (rsp_valid),
    .rsp_slot     (rsp_slot),
    .rsp_error    (rsp_error),
    .rsp_data     (rsp_data),
    .fifo_valid   (fifo_valid),
    .fifo_data    (fifo_data),
    .fifo_full    (fifo_full),
    .frame_start  (frame_start)
  );

  pointer_generator u_generator (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .clear            (clear),
    .restart          (restart),
    .map_enable       (map_enable),
    .map_port         (map_port),
    .map_slot         (map_slot),
    .concat           (concat),
    .wr_pointer       (wr_pointer),
    .spe_offset       (spe_offset),
    .path_valid       (path_valid),
    .j1_stored        (j1_stored),
    .realign          (realign),
    .fill_low         (fill_low),
    .fill_high        (fill_high),
    .slot             (slot),
    .slot_select      (slot_select),
    .step             (step),
    .step_last        (step_last),
    .step_h1          (step_h1),
    .step_h2          (step_h2),
    .step_read        (step_read),
    .step_missing     (step_missing),
    .read_error       (read_error),
    .read_address     (read_address),
    .reading          (reading),
    .bank             (bank),
    .place            (place),
    .h1_byte          (h1_byte),
    .h2_byte          (h2_byte),
    .pointer_ais      (pointer_ais),
    .h3_data          (h3_data),
    .stuff            (stuff),
    .slot_bank        (slot_bank),
    .recentred        (recentred),
    .out_pointer      (out_pointer),
    .store_event      (store_event),
    .store_event_slot (store_event_slot),
    .event_valid      (event_valid),
    .event_slot       (event_slot),
    .event_kind       (event_kind)
  );

  egress_port u_port (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear),
    .eg_clk      (eg_clk),
    .eg_rst_n    (eg_rst_n),
    .sys_fp      (sys_fp),
    .fifo_valid  (fifo_valid),
    .fifo_data   (fifo_data),
    .fifo_full   (fifo_full),
    .started     (started),
    .restart     (restart),
    .align_event (align_event),
    .out_data    (out_data),
    .out_frame   (out_frame)
  );

endmodule
