module pointer_generator (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  clear,
  input  logic                  restart,
  input  logic [11:0]           map_enable,
  input  logic [11:0]           map_port,
  input  logic [11:0][3:0]      map_slot,
  input  logic [1:0][3:0]       concat,
  input  logic [23:0][7:0]      wr_pointer,
  input  logic [23:0][9:0]      spe_offset,
  input  logic [23:0]           path_valid,
  input  logic [23:0]           j1_stored,
  input  logic [23:0]           realign,
  input  logic [7:0]            fill_low,
  input  logic [7:0]            fill_high,
  input  logic [3:0]            slot,
  input  logic [11:0]           slot_select,
  input  logic                  step,
  input  logic                  step_last,
  input  logic                  step_h1,
  input  logic                  step_h2,
  input  logic                  step_read,
  input  logic                  step_missing,
  input  logic [11:0]           read_error,
  output logic [7:0]            read_address,
  output logic                  reading,
  output logic [2:0]            bank,
  output logic [1:0]            place,
  output logic [7:0]            h1_byte,
  output logic [7:0]            h2_byte,
  output logic                  pointer_ais,
  output logic                  h3_data,
  output logic                  stuff,
  output logic [11:0][2:0]      slot_bank,
  output logic [11:0]           recentred,
  output logic [11:0][9:0]      out_pointer,
  output logic                  store_event,
  output logic [3:0]            store_event_slot,
  output logic                  event_valid,
  output logic [3:0]            event_slot,
  output logic                  event_kind
);

  localparam logic [1:0] KIND_NONE = 2'd0;
  localparam logic [1:0] KIND_INCREMENT = 2'd1;
  localparam logic [1:0] KIND_DECREMENT = 2'd2;
  localparam logic [1:0] KIND_NEW = 2'd3;

  logic [1:0][11:0][7:0] pointer_by_port;
  logic [1:0][11:0][9:0] offset_by_port;
  logic [1:0][11:0]      valid_by_port;
  logic [1:0][11:0]      realign_by_port;
  logic [1:0][11:0]      j1_by_port;

  assign pointer_by_port = wr_pointer;
  assign offset_by_port = spe_offset;
  assign valid_by_port = path_valid;
  assign realign_by_port = realign;
  assign j1_by_port = j1_stored;

  // slot sources
  logic [3:0]       lead_group;
  logic [11:0]      source_active;
  logic [11:0]      source_member;
  logic [11:0]      source_lead;
  logic [11:0]      source_port;
  logic [11:0][3:0] source_path;

  for (genvar s = 0; s < 4; s++) begin : g_lead
    assign lead_group[s] = map_enable[s] & (map_slot[s][3:2] == 2'b00) & concat[map_port[s]][map_slot[s][1:0]];
  end

  for (genvar t = 0; t < 12; t++) begin : g_source
    logic own_entry;

    // a single path is taken only from an STS-3 that is not concatenated
    assign own_entry = map_enable[t] & (map_slot[t] < 4'd12) & ~concat[map_port[t]][map_slot[t][1:0]];

    if (t < 4) begin : g_first
      assign source_lead[t] = lead_group[t];
      assign source_member[t] = 1'b0;
      assign source_active[t] = lead_group[t] | own_entry;
      assign source_port[t] = map_port[t];
      assign source_path[t] = map_slot[t];
    end else begin : g_other
      assign source_lead[t] = 1'b0;
      assign source_member[t] = lead_group[t % 4];
      assign source_active[t] = lead_group[t % 4] | own_entry;
      assign source_port[t] = lead_group[t % 4] ? map_port[t % 4] : map_port[t];
      assign source_path[t] = lead_group[t % 4] ? {2'(t / 4), map_slot[t % 4][1:0]} : map_slot[t];
    end
  end

  logic [11:0]      active;
  logic [11:0]      member;
  logic [11:0]      lead;
  logic [11:0]      port;
  logic [11:0][3:0] path;
  logic [11:0]      source_valid;
  logic [11:0]      changed;
  logic [11:0][2:0] source_bank;
  logic [11:0][1:0] source_place;
  logic [11:0][1:0] slot_place;

  // store bank and word place of each source, registered for the stall path of the sequencer
  for (genvar t = 0; t < 12; t++) begin : g_bank
    assign source_bank[t] = source_path[t] >= 4'd6 ? 3'(source_path[t] - 4'd6) : source_path[t][2:0];
    assign source_place[t] = {source_port[t], source_path[t] >= 4'd6};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= '0;
      member <= '0;
      lead <= '0;
      port <= '0;
      path <= '0;
      slot_bank <= '0;
      slot_place <= '0;
      source_valid <= '0;
    end else begin
      active <= source_active;
      member <= source_member;
      lead <= source_lead;
      port <= source_port;
      path <= source_path;
      slot_bank <= source_bank;
      slot_place <= source_place;
      for (int t = 0; t < 12; t++) begin
        source_valid[t] <= active[t] & valid_by_port[port[t]][path[t]];
      end
    end
  end

  for (genvar t = 0; t < 12; t++) begin : g_changed
    assign changed[t] = {source_active[t], source_member[t], source_lead[t], source_port[t], source_path[t]}
                     != {active[t], member[t], lead[t], port[t], path[t]};
  end

  // per slot pointer state, each slot on its own gated clock
  /* verilator lint_off MULTIDRIVEN */
  logic [11:0][7:0] read_pointer;
  logic [11:0][9:0] pointer;
  logic [11:0][1:0] kind;
  logic [11:0]      ais_frame;
  logic [11:0][1:0] spacing;
  /* verilator lint_on MULTIDRIVEN */
  logic [11:0]      centre_pending;
  logic [11:0]      store_cause;
  logic [11:0]      running;

  // lookup for the byte in the sequencer, by its one-hot slot
  logic [3:0] master_select;
  logic [7:0] lookup_read;
  logic       lookup_running;
  logic       lookup_valid;
  logic [2:0] lookup_bank;
  logic [1:0] lookup_place;
  logic       lookup_member;
  logic       lookup_lead;
  logic       lookup_port;
  logic [3:0] lookup_path;
  logic [1:0] lookup_kind;
  logic       lookup_frame_ais;
  logic [9:0] lookup_pointer;
  logic [7:0] master_read;
  logic       master_running;
  logic [1:0] master_kind;
  logic       master_ais;

  for (genvar m = 0; m < 4; m++) begin : g_master
    assign master_select[m] = slot_select[m] | slot_select[m + 4] | slot_select[m + 8];
  end

  always_comb begin
    lookup_read = '0;
    lookup_running = 1'b0;
    lookup_valid = 1'b0;
    lookup_bank = '0;
    lookup_place = '0;
    lookup_member = 1'b0;
    lookup_lead = 1'b0;
    lookup_port = 1'b0;
    lookup_path = '0;
    lookup_kind = '0;
    lookup_frame_ais = 1'b0;
    lookup_pointer = '0;
    for (int t = 0; t < 12; t++) begin
      lookup_read = lookup_read | (read_pointer[t] & {8{slot_select[t]}});
      lookup_running = lookup_running | (running[t] & slot_select[t]);
      lookup_valid = lookup_valid | (source_valid[t] & slot_select[t]);
      lookup_bank = lookup_bank | (slot_bank[t] & {3{slot_select[t]}});
      lookup_place = lookup_place | (slot_place[t] & {2{slot_select[t]}});
      lookup_member = lookup_member | (member[t] & slot_select[t]);
      lookup_lead = lookup_lead | (lead[t] & slot_select[t]);
      lookup_port = lookup_port | (port[t] & slot_select[t]);
      lookup_path = lookup_path | (path[t] & {4{slot_select[t]}});
      lookup_kind = lookup_kind | (kind[t] & {2{slot_select[t]}});
      lookup_frame_ais = lookup_frame_ais | (ais_frame[t] & slot_select[t]);
      lookup_pointer = lookup_pointer | (pointer[t] & {10{slot_select[t]}});
    end
  end

  always_comb begin
    master_read = '0;
    master_running = 1'b0;
    master_kind = '0;
    master_ais = 1'b0;
    for (int m = 0; m < 4; m++) begin
      master_read = master_read | (read_pointer[m] & {8{master_select[m]}});
      master_running = master_running | (running[m] & master_select[m]);
      master_kind = master_kind | (kind[m] & {2{master_select[m]}});
      master_ais = master_ais | (ais_frame[m] & master_select[m]);
    end
  end

  logic       lookup_ais;
  logic [9:0] pattern;

  assign lookup_ais = lookup_member ? ~lookup_valid | master_ais : lookup_frame_ais;

  assign read_address = lookup_read;
  assign reading = lookup_running & lookup_valid;
  assign bank = lookup_bank;
  assign place = lookup_place;
  assign pointer_ais = lookup_frame_ais;
  assign h3_data = lookup_kind == KIND_DECREMENT;
  assign stuff = lookup_kind == KIND_INCREMENT;

  // the pointer moves at H2, so up to then it is the one the I or D bits are inverted on
  always_comb begin
    if (lookup_kind == KIND_INCREMENT) begin
      pattern = lookup_pointer ^ 10'h2AA;
    end else if (lookup_kind == KIND_DECREMENT) begin
      pattern = lookup_pointer ^ 10'h155;
    end else begin
      pattern = lookup_pointer;
    end
  end

  always_comb begin
    if (lookup_ais) begin
      h1_byte = 8'hFF;
    end else if (lookup_member) begin
      h1_byte = 8'h93;
    end else if (lookup_kind == KIND_NEW) begin
      h1_byte = {4'b1001, 2'b00, pattern[9:8]};
    end else begin
      h1_byte = {4'b0110, 2'b00, pattern[9:8]};
    end
  end

  assign h2_byte = lookup_frame_ais | lookup_member ? 8'hFF : pattern[7:0];

  // justified pointer, modulo 783
  logic       justified;
  logic [9:0] justified_pointer;

  assign justified = step & step_h2 & ~lookup_member & ((lookup_kind == KIND_INCREMENT) | (lookup_kind == KIND_DECREMENT));

  always_comb begin
    if (lookup_kind == KIND_INCREMENT) begin
      justified_pointer = (lookup_pointer == 10'd782) ? 10'd0 : lookup_pointer + 10'd1;
    end else begin
      justified_pointer = (lookup_pointer == 10'd0) ? 10'd782 : lookup_pointer - 10'd1;
    end
  end

  // member follows its master at its own H1
  logic member_h1;
  logic member_copy;

  assign member_h1 = step & step_h1 & lookup_member;
  assign member_copy = member_h1 & (master_kind == KIND_NEW) & master_running;

  // decision launch after the slot's last byte of row 2
  logic       d0_valid;
  logic [3:0] d0_slot;
  logic       d0_port;
  logic [3:0] d0_path;
  logic       d0_lead;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d0_valid <= 1'b0;
      d0_slot <= '0;
      d0_port <= 1'b0;
      d0_path <= '0;
      d0_lead <= 1'b0;
    end else begin
      d0_valid <= step & step_last & ~lookup_member & ~clear & ~restart;
      d0_slot <= slot;
      d0_port <= lookup_port;
      d0_path <= lookup_path;
      d0_lead <= lookup_lead;
    end
  end

  // decision lookups, the group's recentre requests are gathered here
  logic [11:0] captured;

  for (genvar t = 0; t < 12; t++) begin : g_captured
    if (t < 4) begin : g_first
      assign captured[t] = d0_valid & (d0_slot == 4'(t));
    end else begin : g_other
      assign captured[t] = d0_valid & ((d0_slot == 4'(t)) | (d0_lead & (d0_slot[1:0] == 2'(t % 4))));
    end
  end

  logic       d1_valid;
  logic [3:0] d1_slot;
  logic [7:0] d1_write_pointer;
  logic [9:0] d1_offset;
  logic [7:0] d1_read_pointer;
  logic [1:0] d1_spacing;
  logic       d1_pending;
  logic       d1_cause;
  logic       d1_running;
  logic       d1_ais;
  logic       d1_j1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d1_valid <= 1'b0;
      d1_slot <= '0;
      d1_write_pointer <= '0;
      d1_offset <= '0;
      d1_read_pointer <= '0;
      d1_spacing <= '0;
      d1_pending <= 1'b0;
      d1_cause <= 1'b0;
      d1_running <= 1'b0;
      d1_ais <= 1'b0;
      d1_j1 <= 1'b0;
    end else begin
      d1_valid <= d0_valid & ~clear & ~restart;
      d1_slot <= d0_slot;
      d1_write_pointer <= pointer_by_port[d0_port][d0_path];
      d1_offset <= offset_by_port[d0_port][d0_path];
      d1_read_pointer <= read_pointer[d0_slot];
      d1_spacing <= spacing[d0_slot];
      d1_pending <= |(centre_pending & captured);
      d1_cause <= |(store_cause & captured);
      d1_running <= running[d0_slot];
      d1_ais <= ~source_valid[d0_slot];
      d1_j1 <= j1_by_port[d0_port][d0_path];
    end
  end

  // pointer arithmetic, modulo 783
  logic       d2_valid;
  logic [3:0] d2_slot;
  logic [7:0] d2_fill;
  logic [7:0] d2_centre_read;
  logic [9:0] d2_centre_pointer;
  logic [1:0] d2_spacing;
  logic       d2_pending;
  logic       d2_cause;
  logic       d2_running;
  logic       d2_ais;
  logic       d2_early;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d2_valid <= 1'b0;
      d2_slot <= '0;
      d2_fill <= '0;
      d2_centre_read <= '0;
      d2_centre_pointer <= '0;
      d2_spacing <= '0;
      d2_pending <= 1'b0;
      d2_cause <= 1'b0;
      d2_running <= 1'b0;
      d2_ais <= 1'b0;
      d2_early <= 1'b0;
    end else begin
      d2_valid <= d1_valid & ~clear & ~restart;
      d2_slot <= d1_slot;
      d2_fill <= d1_write_pointer - d1_read_pointer;
      d2_centre_read <= d1_write_pointer ^ 8'h80;
      // the byte at W - 128 has offset O - 128 and is sent at position 0
      d2_centre_pointer <= (d1_offset <= 10'd128) ? 10'd128 - d1_offset : 10'd911 - d1_offset;
      d2_spacing <= d1_spacing;
      d2_pending <= d1_pending;
      d2_cause <= d1_cause;
      d2_running <= d1_running;
      d2_ais <= d1_ais;
      // a J1 at W - O that was stored before the last realign would be sent as this SPE's J1
      d2_early <= ~d1_j1 & (d1_offset != 10'd0) & (d1_offset <= 10'd128);
    end
  end

  // decision
  logic underflow;
  logic overflow;
  logic centre;
  logic justify;
  logic increment;
  logic decrement;

  assign underflow = d2_fill <= 8'd8;
  assign overflow = d2_fill >= 8'd248;
  assign centre = d2_pending | underflow | overflow;
  assign justify = ~centre & (d2_spacing == 2'd3);
  assign increment = justify & (d2_fill < fill_low);
  assign decrement = justify & ~increment & (d2_fill > fill_high);

  // a recentre that would come too early sends path AIS and waits for the next frame, and a store event
  // that it owes is raised by that recentre
  logic hold;

  assign hold = ~d2_ais & d2_early & centre;

  logic       d3_valid;
  logic [3:0] d3_slot;
  logic [1:0] d3_kind;
  logic       d3_ais;
  logic       d3_hold;
  logic       d3_owed;
  logic       d3_store;
  logic [7:0] d3_centre_read;
  logic [9:0] d3_centre_pointer;
  logic [1:0] d3_spacing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d3_valid <= 1'b0;
      d3_slot <= '0;
      d3_kind <= KIND_NONE;
      d3_ais <= 1'b0;
      d3_hold <= 1'b0;
      d3_owed <= 1'b0;
      d3_store <= 1'b0;
      d3_centre_read <= '0;
      d3_centre_pointer <= '0;
      d3_spacing <= '0;
    end else begin
      d3_valid <= d2_valid & ~clear & ~restart;
      d3_slot <= d2_slot;
      d3_ais <= d2_ais | hold;
      d3_hold <= hold;
      d3_owed <= hold & (d2_cause | (d2_running & (underflow | overflow)));
      d3_store <= ~d2_ais & ~hold & (d2_cause | (d2_running & (underflow | overflow)));
      d3_centre_read <= d2_centre_read;
      d3_centre_pointer <= d2_centre_pointer;
      if (d2_ais | hold) begin
        d3_kind <= KIND_NONE;
        d3_spacing <= d2_spacing;
      end else if (centre) begin
        d3_kind <= KIND_NEW;
        d3_spacing <= 2'd0;
      end else if (increment) begin
        d3_kind <= KIND_INCREMENT;
        d3_spacing <= 2'd0;
      end else if (decrement) begin
        d3_kind <= KIND_DECREMENT;
        d3_spacing <= 2'd0;
      end else begin
        d3_kind <= KIND_NONE;
        d3_spacing <= (d2_spacing == 2'd3) ? 2'd3 : d2_spacing + 2'd1;
      end
    end
  end

  logic d3_centre;

  assign d3_centre = d3_valid & (d3_kind == KIND_NEW);

  // slot state update
  logic [7:0]  next_read_pointer;
  logic [11:0] state_load;

  assign next_read_pointer = read_address + 8'd1;

  for (genvar t = 0; t < 12; t++) begin : g_slot
    logic decided;
    logic held;
    logic copied;
    logic stepped;
    logic state_clk;

    assign decided = d3_valid & (d3_slot == 4'(t));
    assign held = decided & d3_hold;
    assign copied = member_copy & slot_select[t];
    assign stepped = step & slot_select[t];
    assign recentred[t] = (d3_centre & (d3_slot == 4'(t))) | copied;

    // slot state gate
    // the copy, read step and justification loads all carry slot_select[t], a register, so it stands
    // for them and keeps step, which comes through the advance logic, off the enable. The gate also
    // opens while reset is held, so that a reset without a falling edge still takes effect.
    assign state_load[t] = decided
                         | slot_select[t]
                         | ~rst_n;

    clock_gate u_state_gate (.clk (clk), .enable (state_load[t]), .scan_en (scan_en), .gclk (state_clk));

    always_ff @(posedge state_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_pointer[t] <= '0;
        pointer[t] <= '0;
        kind[t] <= KIND_NONE;
        ais_frame[t] <= 1'b1;
        spacing[t] <= '0;
      end else if (decided) begin
        if (d3_kind == KIND_NEW) begin
          read_pointer[t] <= d3_centre_read;
          pointer[t] <= d3_centre_pointer;
        end
        kind[t] <= d3_kind;
        ais_frame[t] <= d3_ais;
        spacing[t] <= d3_spacing;
      end else if (member_h1 & slot_select[t]) begin
        if (copied) begin
          read_pointer[t] <= master_read;
        end
        kind[t] <= master_kind;
        ais_frame[t] <= ~source_valid[t] | master_ais;
      end else if (stepped & step_read) begin
        read_pointer[t] <= next_read_pointer;
      end else if (justified & slot_select[t]) begin
        pointer[t] <= justified_pointer;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        centre_pending[t] <= 1'b1;
        store_cause[t] <= 1'b0;
        running[t] <= 1'b0;
      end else if (clear | restart) begin
        centre_pending[t] <= 1'b1;
        store_cause[t] <= 1'b0;
        running[t] <= 1'b0;
      end else begin
        centre_pending[t] <= (centre_pending[t] & ~captured[t])
                           | changed[t]
                           | ~source_valid[t]
                           | realign_by_port[port[t]][path[t]]
                           | (stepped & step_missing)
                           | (read_error[t] & running[t])
                           | held;
        store_cause[t] <= (store_cause[t] & ~captured[t])
                        | (decided & d3_owed)
                        | (stepped & step_missing)
                        | (read_error[t] & running[t]);
        if (changed[t] | ~source_valid[t] | held) begin
          running[t] <= 1'b0;
        end else if (decided & (d3_kind == KIND_NEW)) begin
          running[t] <= 1'b1;
        end else if (copied) begin
          running[t] <= 1'b1;
        end
      end
    end

    assign out_pointer[t] = ais_frame[t] | member[t] ? 10'h3FF : pointer[t];
  end

  // counter events
  assign event_valid = d3_valid & ((d3_kind == KIND_INCREMENT) | (d3_kind == KIND_DECREMENT));
  assign event_slot = d3_slot;
  assign event_kind = d3_kind == KIND_DECREMENT;
  assign store_event = d3_centre & d3_store;
  assign store_event_slot = d3_slot;

endmodule
