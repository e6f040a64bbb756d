module pointer_interpreter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             clear,
  input  logic             los,
  input  logic [3:0]       concat,
  input  logic             byte_valid,
  input  logic [7:0]       byte_data,
  input  logic [3:0]       byte_slot,
  input  logic             byte_h1,
  input  logic             byte_h2,
  output logic [11:0]      path_valid,
  output logic [11:0]      lop,
  output logic [11:0]      ais,
  output logic [11:0][9:0] pointer_value,
  output logic [11:0]      increment,
  output logic [11:0]      decrement,
  output logic             load_valid,
  output logic [3:0]       load_slot,
  output logic [9:0]       load_offset,
  output logic [11:0]      realign_request,
  output logic             event_valid,
  output logic [3:0]       event_slot,
  output logic [1:0]       event_kind
);

  typedef enum logic [1:0] {
    VALID = 2'd0,
    LOP   = 2'd1,
    AIS   = 2'd2
  } alarm_t;

  // members use VALID, LOP and AIS for CONC, LOPC and AISC
  typedef struct packed {
    alarm_t     state;
    logic [9:0] active;
    logic [9:0] candidate;
    logic [1:0] equal_count;
    logic [2:0] invalid_count;
    logic [2:0] ndf_count;
    logic [1:0] ais_count;
    logic [1:0] spacing;
    logic       increment;
    logic       decrement;
  } path_t;

  localparam path_t PATH_RESET = {LOP, {($bits(path_t) - $bits(alarm_t)){1'b0}}};

  localparam logic [1:0] KIND_INCREMENT = 2'd0;
  localparam logic [1:0] KIND_DECREMENT = 2'd1;
  localparam logic [1:0] KIND_NDF = 2'd2;

  function automatic logic majority(input logic [4:0] bits);
    int count;
    count = 0;
    for (int i = 0; i < 5; i++) begin
      if (bits[i]) begin
        count++;
      end
    end
    return count >= 3;
  endfunction

  function automatic logic near_code(input logic [3:0] flag, input logic [3:0] code);
    int count;
    count = 0;
    for (int i = 0; i < 4; i++) begin
      if (flag[i] != code[i]) begin
        count++;
      end
    end
    return count <= 1;
  endfunction

  path_t [11:0] path;

  logic [11:0] member;

  for (genvar t = 0; t < 12; t++) begin : g_member
    if (t < 4) begin : g_master
      assign member[t] = 1'b0;
    end else begin : g_grouped
      assign member[t] = concat[t % 4];
    end
  end

  // clear, loss of signal and regrouping reset paths
  logic [3:0]  concat_seen;
  logic        clear_seen;
  logic [3:0]  regroup;
  logic [11:0] regroup_path;
  logic [11:0] regroup_member;
  logic        force_lop;

  assign regroup = concat ^ concat_seen;
  assign regroup_path = {regroup, regroup, regroup};
  assign regroup_member = {regroup, regroup, 4'b0000};
  assign force_lop = clear | los;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      concat_seen <= '0;
      clear_seen <= 1'b0;
    end else begin
      concat_seen <= concat;
      clear_seen <= clear;
    end
  end

  // h1 held until h2 of the same slot, one gate per four slots
  // every gate is also open in reset, since a reset held low from the start of a simulation has no falling edge
  logic [11:0][7:0] pointer_high;
  logic [2:0]       high_load;

  for (genvar k = 0; k < 3; k++) begin : g_high
    logic high_clk;

    assign high_load[k] = (byte_valid && byte_h1 && byte_slot[3:2] == 2'(k)) | ~rst_n;

    clock_gate u_high_gate (.clk (clk), .enable (high_load[k]), .scan_en (scan_en), .gclk (high_clk));

    for (genvar i = 0; i < 4; i++) begin : g_slot
      logic [7:0] high;

      always_ff @(posedge high_clk or negedge rst_n) begin
        if (!rst_n) begin
          high <= '0;
        end else if (byte_valid && byte_h1 && byte_slot == 4'(4 * k + i)) begin
          high <= byte_data;
        end
      end

      assign pointer_high[4 * k + i] = high;
    end
  end

  // stage 1: pointer word of the slot
  logic       s1_valid;
  logic [3:0] s1_slot;
  logic       s1_member;
  logic [7:0] s1_high;
  logic [7:0] s1_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_slot <= '0;
      s1_member <= 1'b0;
      s1_high <= '0;
      s1_low <= '0;
    end else begin
      s1_valid <= byte_valid & byte_h2;
      s1_slot <= byte_slot;
      s1_member <= member[byte_slot];
      s1_high <= pointer_high[byte_slot];
      s1_low <= byte_data;
    end
  end

  // stage 2: decode the pointer word against the path
  path_t      s1_path;
  logic [9:0] s1_value;
  logic [9:0] s1_flip;
  logic [4:0] s1_i_flips;
  logic [4:0] s1_d_flips;
  logic       s1_i_majority;
  logic       s1_d_majority;
  logic       s1_ndf_enabled;
  logic       s1_ndf_normal;
  logic       s1_in_range;

  assign s1_path = path[s1_slot];
  assign s1_value = {s1_high[1:0], s1_low};
  assign s1_flip = s1_value ^ s1_path.active;
  assign s1_ndf_enabled = near_code(s1_high[7:4], 4'b1001);
  assign s1_ndf_normal = near_code(s1_high[7:4], 4'b0110);
  assign s1_in_range = s1_value <= 10'd782;
  assign s1_i_flips = {s1_flip[9], s1_flip[7], s1_flip[5], s1_flip[3], s1_flip[1]};
  assign s1_d_flips = {s1_flip[8], s1_flip[6], s1_flip[4], s1_flip[2], s1_flip[0]};
  assign s1_i_majority = majority(s1_i_flips);
  assign s1_d_majority = majority(s1_d_flips);

  logic       s2_valid;
  logic [3:0] s2_slot;
  logic       s2_member;
  path_t      s2_path;
  logic [9:0] s2_value;
  logic       s2_ais_indication;
  logic       s2_concat_indication;
  logic       s2_ndf_in_range;
  logic       s2_normal;
  logic       s2_normal_in_range;
  logic       s2_up_pattern;
  logic       s2_down_pattern;
  logic       s2_equal_active;
  logic       s2_equal_candidate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_slot <= '0;
      s2_member <= 1'b0;
      s2_path <= PATH_RESET;
      s2_value <= '0;
      s2_ais_indication <= 1'b0;
      s2_concat_indication <= 1'b0;
      s2_ndf_in_range <= 1'b0;
      s2_normal <= 1'b0;
      s2_normal_in_range <= 1'b0;
      s2_up_pattern <= 1'b0;
      s2_down_pattern <= 1'b0;
      s2_equal_active <= 1'b0;
      s2_equal_candidate <= 1'b0;
    end else begin
      s2_valid <= s1_valid & ~regroup_member[s1_slot];
      s2_slot <= s1_slot;
      s2_member <= s1_member;
      s2_path <= s1_path;
      s2_value <= s1_value;
      s2_ais_indication <= s1_high == 8'hFF && s1_low == 8'hFF;
      s2_concat_indication <= s1_ndf_enabled && s1_value == 10'h3FF;
      s2_ndf_in_range <= s1_ndf_enabled && s1_in_range;
      s2_normal <= s1_ndf_normal;
      s2_normal_in_range <= s1_ndf_normal && s1_in_range;
      s2_up_pattern <= s1_i_majority & ~s1_d_majority;
      s2_down_pattern <= s1_d_majority & ~s1_i_majority;
      s2_equal_active <= s1_value == s1_path.active;
      s2_equal_candidate <= s1_value == s1_path.candidate;
    end
  end

  // stage 3: pointer classes of the path
  alarm_t state;
  logic   keep;
  logic   step_up;
  logic   step_down;
  logic   confirm;
  logic   same;
  logic   ndf_run;
  logic   accept_new;
  logic   invalid;

  assign state = s2_path.state;
  assign same = s2_member | s2_equal_candidate;
  assign accept_new = confirm && same && s2_path.equal_count == 2'd2;

  always_comb begin
    if (s2_member) begin
      keep = s2_concat_indication && state == VALID;
      step_up = 1'b0;
      step_down = 1'b0;
      confirm = s2_concat_indication && state != VALID;
      ndf_run = 1'b0;
      invalid = !s2_concat_indication && !s2_ais_indication;
    end else begin
      keep = s2_normal && s2_equal_active && state == VALID;
      step_up = s2_normal && s2_up_pattern && state == VALID && s2_path.spacing == 2'd3;
      step_down = s2_normal && s2_down_pattern && state == VALID && s2_path.spacing == 2'd3;
      confirm = s2_normal_in_range && !(state == VALID && s2_equal_active) && !step_up && !step_down;
      ndf_run = s2_ndf_in_range;
      invalid = !(s2_ais_indication || keep || step_up || step_down || ndf_run || accept_new);
    end
  end

  // state rules
  logic [9:0] active_up;
  logic [9:0] active_down;

  assign active_up = s2_path.active == 10'd782 ? 10'd0 : s2_path.active + 1'b1;
  assign active_down = s2_path.active == 10'd0 ? 10'd782 : s2_path.active - 1'b1;

  logic  three_ais;
  logic  eight_invalid;
  logic  eight_ndf;
  logic  ndf_accept;
  logic  realign_path;
  path_t next;

  assign three_ais = s2_ais_indication && s2_path.ais_count == 2'd2;
  assign eight_invalid = invalid && s2_path.invalid_count == 3'd7 && state != LOP;
  assign eight_ndf = ndf_run && s2_path.ndf_count == 3'd7;
  assign ndf_accept = ndf_run && state != LOP && !eight_ndf;
  assign realign_path = accept_new || ndf_accept;

  always_comb begin
    next = s2_path;

    if (three_ais) begin
      next.state = AIS;
    end else if (eight_invalid || eight_ndf) begin
      next.state = LOP;
    end else if (realign_path) begin
      next.state = VALID;
    end

    if (realign_path) begin
      next.active = s2_value;
    end else if (step_up) begin
      next.active = active_up;
    end else if (step_down) begin
      next.active = active_down;
    end

    if (confirm) begin
      next.candidate = s2_value;
    end

    // consecutive counts saturate at the value that fires their rule
    next.ais_count = !s2_ais_indication ? 2'd0 : s2_path.ais_count == 2'd2 ? 2'd2 : s2_path.ais_count + 1'b1;
    next.invalid_count = !invalid ? 3'd0 : s2_path.invalid_count == 3'd7 ? 3'd7 : s2_path.invalid_count + 1'b1;
    next.ndf_count = !ndf_run ? 3'd0 : s2_path.ndf_count == 3'd7 ? 3'd7 : s2_path.ndf_count + 1'b1;
    next.equal_count = !confirm ? 2'd0 : !same ? 2'd1 : s2_path.equal_count == 2'd2 ? 2'd2 : s2_path.equal_count + 1'b1;

    // a change of state restarts every count but the one of NDF enabled
    if (next.state != state) begin
      next.ais_count = 2'd0;
      next.invalid_count = 3'd0;
      next.equal_count = 2'd0;
    end

    if (step_up || step_down || ndf_accept) begin
      next.spacing = 2'd0;
    end else if (s2_path.spacing != 2'd3) begin
      next.spacing = s2_path.spacing + 1'b1;
    end

    next.increment = step_up;
    next.decrement = step_down;
  end

  // a pointer whose path is reset while it is in flight is dropped
  logic commit;

  assign commit = s2_valid & ~force_lop & ~regroup_member[s2_slot];

  // path records, one gate each
  // s2_valid stands for commit in the enable, since commit's two masks are the other two terms
  // a record takes next in every other open cycle, as its gate then opens only for a committed word of its slot
  logic [11:0] slot_word;
  logic [11:0] record_load;

  for (genvar t = 0; t < 12; t++) begin : g_path
    logic  record_clk;
    path_t record;

    assign slot_word[t] = s2_valid && s2_slot == 4'(t);
    assign record_load[t] = slot_word[t] | force_lop | regroup_member[t] | ~rst_n;

    clock_gate u_record_gate (.clk (clk), .enable (record_load[t]), .scan_en (scan_en), .gclk (record_clk));

    always_ff @(posedge record_clk or negedge rst_n) begin
      if (!rst_n) begin
        record <= PATH_RESET;
      end else begin
        record <= (force_lop || regroup_member[t]) ? PATH_RESET : next;
      end
    end

    assign path[t] = record;
  end

  // counter events and realignment
  logic       s3_realign;
  logic       s3_load;
  logic [3:0] s3_slot;
  logic [9:0] s3_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      event_slot <= '0;
      event_kind <= '0;
      s3_realign <= 1'b0;
      s3_load <= 1'b0;
      s3_slot <= '0;
      s3_active <= '0;
    end else begin
      event_valid <= commit & (step_up | step_down | ndf_accept);
      event_slot <= s2_slot;
      event_kind <= step_up ? KIND_INCREMENT : step_down ? KIND_DECREMENT : KIND_NDF;
      s3_realign <= commit & realign_path;
      s3_load <= commit & realign_path & ~s2_member;
      s3_slot <= s2_slot;
      s3_active <= next.active;
    end
  end

  logic [11:0] s3_realign_path;

  always_comb begin
    s3_realign_path = '0;
    s3_realign_path[s3_slot] = s3_realign;
  end

  // offset of spe position 0 under the new pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
      load_slot <= '0;
      load_offset <= '0;
      realign_request <= '0;
    end else begin
      load_valid <= s3_load;
      load_slot <= s3_slot;
      load_offset <= s3_active == 10'd0 ? 10'd0 : 10'd783 - s3_active;
      realign_request <= s3_realign_path | regroup_path | {12{clear_seen & ~clear}};
    end
  end

  // alarms per path, group state for grouped paths, held while the paths of a group are reset
  logic [3:0] group_valid;
  logic [3:0] group_lop;
  logic [3:0] group_ais;

  for (genvar k = 0; k < 4; k++) begin : g_group
    assign group_valid[k] = path[k].state == VALID && path[k + 4].state == VALID && path[k + 8].state == VALID;
    assign group_lop[k] = path[k].state == LOP || path[k + 4].state == LOP || path[k + 8].state == LOP;
    assign group_ais[k] = !group_lop[k] && (path[k].state == AIS || path[k + 4].state == AIS || path[k + 8].state == AIS);
  end

  for (genvar t = 0; t < 12; t++) begin : g_status
    assign increment[t] = path[t].increment;
    assign decrement[t] = path[t].decrement;
    assign pointer_value[t] = member[t] ? path[t % 4].active : path[t].active;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        path_valid[t] <= 1'b0;
        lop[t] <= 1'b1;
        ais[t] <= 1'b0;
      end else if (regroup_path[t]) begin
        path_valid[t] <= 1'b0;
      end else if (concat[t % 4]) begin
        path_valid[t] <= group_valid[t % 4];
        lop[t] <= group_lop[t % 4];
        ais[t] <= group_ais[t % 4];
      end else begin
        path_valid[t] <= path[t].state == VALID;
        lop[t] <= path[t].state == LOP;
        ais[t] <= path[t].state == AIS;
      end
    end
  end

endmodule
