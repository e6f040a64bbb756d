module store_writer #(
  parameter int PORT = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             clear,
  input  logic [3:0]       concat,
  input  logic             byte_valid,
  input  logic [7:0]       byte_data,
  input  logic [3:0]       byte_slot,
  input  logic             byte_h3,
  input  logic             byte_spe,
  input  logic             byte_first,
  input  logic [11:0]      path_valid,
  input  logic [11:0][9:0] pointer_value,
  input  logic [11:0]      increment,
  input  logic [11:0]      decrement,
  input  logic             load_valid,
  input  logic [3:0]       load_slot,
  input  logic [9:0]       load_offset,
  input  logic [11:0]      realign_request,
  output logic             wr_valid,
  output logic [2:0]       wr_bank,
  output logic [7:0]       wr_word,
  output logic [1:0]       wr_lane,
  output logic [7:0]       wr_data,
  output logic [11:0][7:0] wr_pointer,
  output logic [11:0][9:0] spe_offset,
  output logic [11:0]      j1_stored,
  output logic [11:0]      realign
);

  // group members, and the offset loads that reach them
  logic [11:0] member;
  logic [11:0] load_path;

  for (genvar t = 0; t < 12; t++) begin : g_member
    if (t < 4) begin : g_master
      assign member[t] = 1'b0;
      assign load_path[t] = load_valid && load_slot == 4'(t);
    end else begin : g_grouped
      assign member[t] = concat[t % 4];
      assign load_path[t] = load_valid && (load_slot == 4'(t) || (member[t] && load_slot == 4'(t % 4)));
    end
  end

  // stage 1: bytes that may be stored
  logic       s1_valid;
  logic [3:0] s1_slot;
  logic [7:0] s1_data;
  logic       s1_h3;
  logic       s1_first;
  logic       s1_member;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_slot <= '0;
      s1_data <= '0;
      s1_h3 <= 1'b0;
      s1_first <= 1'b0;
      s1_member <= 1'b0;
    end else begin
      s1_valid <= byte_valid & (byte_spe | byte_h3);
      s1_slot <= byte_slot;
      s1_data <= byte_data;
      s1_h3 <= byte_h3;
      s1_first <= byte_first;
      s1_member <= member[byte_slot];
    end
  end

  // stage 2: write decision, members follow their master's byte of the same column
  logic [1:0] s1_group;
  logic [3:0] s1_source;
  logic       s1_payload;
  logic       s1_own_write;
  logic       s1_write;
  logic [3:0] master_wrote;

  assign s1_group = s1_slot[1:0];
  assign s1_source = s1_member ? {2'b00, s1_group} : s1_slot;
  assign s1_payload = s1_h3 ? decrement[s1_slot] : !(s1_first && increment[s1_slot]);
  assign s1_own_write = path_valid[s1_slot] && s1_payload;
  assign s1_write = s1_member ? master_wrote[s1_group] : s1_own_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      master_wrote <= '0;
    end else if (s1_valid && s1_slot[3:2] == 2'd0) begin
      master_wrote[s1_group] <= s1_own_write;
    end
  end

  // offsets that the active pointer gives at spe position 0, before and after that position
  // whatever the frame's justification, O after position 0 is 784 - P modulo 783, so a reframe that left O
  // behind the pointer is caught at the next position 0 and O is set again
  logic [9:0] active;
  logic [9:0] payload_due;
  logic [9:0] after_due;

  assign active = pointer_value[s1_slot];
  assign payload_due = active == 10'd0 ? 10'd0 : 10'd783 - active;
  assign after_due = active == 10'd0 ? 10'd1 : active == 10'd1 ? 10'd0 : 10'd784 - active;

  logic       s2_valid;
  logic       s2_write;
  logic       s2_payload;
  logic       s2_check;
  logic [9:0] s2_base_due;
  logic [9:0] s2_offset_due;
  logic [3:0] s2_slot;
  logic [3:0] s2_source;
  logic       s2_member;
  logic [7:0] s2_data;
  logic [2:0] s2_bank;
  logic       s2_upper;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_write <= 1'b0;
      s2_payload <= 1'b0;
      s2_check <= 1'b0;
      s2_base_due <= '0;
      s2_offset_due <= '0;
      s2_slot <= '0;
      s2_source <= '0;
      s2_member <= 1'b0;
      s2_data <= '0;
      s2_bank <= '0;
      s2_upper <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_write <= s1_valid & s1_write;
      s2_payload <= s1_payload;
      s2_check <= s1_valid & s1_first & ~s1_member & path_valid[s1_slot];
      s2_base_due <= s1_payload ? payload_due : after_due;
      s2_offset_due <= after_due;
      s2_slot <= s1_slot;
      s2_source <= s1_source;
      s2_member <= s1_member;
      s2_data <= s1_data;
      s2_bank <= s1_slot >= 4'd6 ? 3'(s1_slot - 4'd6) : s1_slot[2:0];
      s2_upper <= s1_slot >= 4'd6;
    end
  end

  // stage 3: store address, W and O update
  logic [7:0] base_pointer;
  logic [9:0] base_offset;
  logic [7:0] address;
  logic [9:0] next_offset;

  // a member's byte comes after its master's byte of the column, which has already moved W on by one
  assign base_pointer = wr_pointer[s2_source];
  assign base_offset = spe_offset[s2_source];
  assign address = s2_member ? base_pointer - 1'b1 : base_pointer;
  assign next_offset = base_offset == 10'd782 ? 10'd0 : base_offset + 1'b1;

  // offset check at spe position 0 of a valid path
  logic offset_wrong;

  assign offset_wrong = s2_check && base_offset != s2_base_due;

  logic [11:0] s2_path;

  always_comb begin
    s2_path = '0;
    s2_path[s2_slot] = s2_valid;
  end

  // W and O of each path on one gate, also open in reset
  // O follows every payload byte, stored or not, so that it is right when the path turns valid
  logic [11:0] pointer_load;

  for (genvar t = 0; t < 12; t++) begin : g_path
    logic       pointer_clk;
    logic [7:0] pointer;
    logic [9:0] offset;

    assign pointer_load[t] = s2_path[t] | load_path[t] | ~rst_n;

    clock_gate u_pointer_gate (.clk (clk), .enable (pointer_load[t]), .scan_en (scan_en), .gclk (pointer_clk));

    always_ff @(posedge pointer_clk or negedge rst_n) begin
      if (!rst_n) begin
        pointer <= '0;
        offset <= '0;
      end else begin
        if (s2_path[t] && s2_member) begin
          pointer <= base_pointer;
        end else if (s2_path[t] && s2_write) begin
          pointer <= base_pointer + 1'b1;
        end

        if (s2_path[t] && s2_member) begin
          offset <= base_offset;
        end else if (s2_path[t] && offset_wrong) begin
          offset <= s2_offset_due;
        end else if (s2_path[t] && s2_payload) begin
          offset <= next_offset;
        end else if (load_path[t]) begin
          offset <= load_offset;
        end
      end
    end

    assign wr_pointer[t] = pointer;
    assign spe_offset[t] = offset;
  end

  // J1 stored under the current alignment
  // a recentre sends the byte at W - O as J1 when O is 1 to 128, so the egress waits until that byte is new
  logic [11:0] offset_set;
  logic [11:0] realign_path;

  always_comb begin
    offset_set = '0;
    offset_set[s2_slot] = offset_wrong;
  end

  assign realign_path = realign_request | offset_set;

  for (genvar t = 0; t < 12; t++) begin : g_j1
    logic lost;
    logic stored;

    assign lost = load_path[t] | realign_path[t] | (member[t] & realign_path[t % 4])
                | (s2_path[t] & ~s2_write & (s2_payload | s2_member));
    assign stored = s2_path[t] & s2_write & ~s2_member & (spe_offset[t] == 10'd0);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        j1_stored[t] <= 1'b0;
      end else if (lost) begin
        j1_stored[t] <= 1'b0;
      end else if (stored) begin
        j1_stored[t] <= 1'b1;
      end
    end
  end

  // write request, and realignment of members with their master
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_bank <= '0;
      wr_word <= '0;
      wr_lane <= '0;
      wr_data <= '0;
      realign <= '0;
    end else begin
      wr_valid <= s2_write & ~clear;
      wr_bank <= s2_bank;
      wr_word <= {1'(PORT), s2_upper, address[7:2]};
      wr_lane <= address[1:0];
      wr_data <= s2_data;
      realign <= realign_path | (member & {realign_path[3:0], realign_path[3:0], realign_path[3:0]});
    end
  end

endmodule
