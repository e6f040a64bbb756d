module ingress_side #(
  parameter int PORT = 0
) (
  input  logic             in_clk,
  input  logic             in_rst_n,
  input  logic [7:0]       in_data,
  input  logic             in_frame,
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic [3:0]       concat,
  input  logic             scan_en,
  output logic             wr_valid,
  output logic [2:0]       wr_bank,
  output logic [7:0]       wr_word,
  output logic [1:0]       wr_lane,
  output logic [7:0]       wr_data,
  output logic [11:0][7:0] wr_pointer,
  output logic [11:0][9:0] spe_offset,
  output logic [11:0]      path_valid,
  output logic [11:0]      j1_stored,
  output logic [11:0]      realign,
  output logic [11:0]      lop,
  output logic [11:0]      ais,
  output logic             los,
  output logic [11:0][9:0] pointer_value,
  output logic             event_valid,
  output logic [3:0]       event_slot,
  output logic [1:0]       event_kind
);

  logic       byte_valid;
  logic [7:0] byte_data;
  logic [3:0] byte_slot;
  logic       byte_h1;
  logic       byte_h2;
  logic       byte_h3;
  logic       byte_spe;
  logic       byte_first;

  ingress_port u_port (
    .in_clk     (in_clk),
    .in_rst_n   (in_rst_n),
    .in_data    (in_data),
    .in_frame   (in_frame),
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (clear),
    .byte_valid (byte_valid),
    .byte_data  (byte_data),
    .byte_slot  (byte_slot),
    .byte_h1    (byte_h1),
    .byte_h2    (byte_h2),
    .byte_h3    (byte_h3),
    .byte_spe   (byte_spe),
    .byte_first (byte_first),
    .los        (los)
  );

  logic [11:0] increment;
  logic [11:0] decrement;
  logic        load_valid;
  logic [3:0]  load_slot;
  logic [9:0]  load_offset;
  logic [11:0] realign_request;

  pointer_interpreter u_interpreter (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .clear           (clear),
    .los             (los),
    .concat          (concat),
    .byte_valid      (byte_valid),
    .byte_data       (byte_data),
    .byte_slot       (byte_slot),
    .byte_h1         (byte_h1),
    .byte_h2         (byte_h2),
    .path_valid      (path_valid),
    .lop             (lop),
    .ais             (ais),
    .pointer_value   (pointer_value),
    .increment       (increment),
    .decrement       (decrement),
    .load_valid      (load_valid),
    .load_slot       (load_slot),
    .load_offset     (load_offset),
    .realign_request (realign_request),
    .event_valid     (event_valid),
    .event_slot      (event_slot),
    .event_kind      (event_kind)
  );

  store_writer #(.PORT(PORT)) u_writer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .clear           (clear),
    .concat          (concat),
    .byte_valid      (byte_valid),
    .byte_data       (byte_data),
    .byte_slot       (byte_slot),
    .byte_h3         (byte_h3),
    .byte_spe        (byte_spe),
    .byte_first      (byte_first),
    .path_valid      (path_valid),
    .pointer_value   (pointer_value),
    .increment       (increment),
    .decrement       (decrement),
    .load_valid      (load_valid),
    .load_slot       (load_slot),
    .load_offset     (load_offset),
    .realign_request (realign_request),
    .wr_valid        (wr_valid),
    .wr_bank         (wr_bank),
    .wr_word         (wr_word),
    .wr_lane         (wr_lane),
    .wr_data         (wr_data),
    .wr_pointer      (wr_pointer),
    .spe_offset      (spe_offset),
    .j1_stored       (j1_stored),
    .realign         (realign)
  );

endmodule
