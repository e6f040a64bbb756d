module egress_sequencer (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  clear,
  input  logic                  started,
  input  logic                  restart,
  output logic [3:0]            slot,
  output logic [11:0]           slot_select,
  output logic                  step,
  output logic                  step_last,
  output logic                  step_h1,
  output logic                  step_h2,
  output logic                  step_read,
  output logic                  step_missing,
  output logic [11:0]           read_error,
  input  logic [7:0]            read_address,
  input  logic                  reading,
  input  logic [2:0]            bank,
  input  logic [1:0]            place,
  input  logic [7:0]            h1_byte,
  input  logic [7:0]            h2_byte,
  input  logic                  pointer_ais,
  input  logic                  h3_data,
  input  logic                  stuff,
  input  logic [11:0][2:0]      slot_bank,
  input  logic [11:0]           recentred,
  output logic [5:0]            rd_valid,
  output logic [7:0]            rd_word,
  output logic [3:0]            rd_slot,
  input  logic [5:0]            rd_full,
  input  logic [5:0]            rsp_valid,
  input  logic [5:0][3:0]       rsp_slot,
  input  logic [5:0]            rsp_error,
  input  logic [5:0][31:0]      rsp_data,
  output logic                  fifo_valid,
  output logic [9:0]            fifo_data,
  input  logic                  fifo_full,
  output logic                  frame_start
);

  // frame walk: row, column, slot, with the flags of the byte at hand
  logic [3:0] row;
  logic [6:0] column;
  logic       at_toh;
  logic       at_column0;
  logic       at_column1;
  logic       at_row0;
  logic       at_row3;
  logic       at_h3;
  logic       at_position0;
  logic       at_last;
  logic       at_first;

  logic [3:0] next_slot;
  logic [6:0] next_column;
  logic [3:0] next_row;

  always_comb begin
    next_slot = slot == 4'd11 ? 4'd0 : slot + 4'd1;
    next_column = column;
    next_row = row;
    if (slot == 4'd11) begin
      next_column = column == 7'd89 ? 7'd0 : column + 7'd1;
      if (column == 7'd89) begin
        next_row = row == 4'd8 ? 4'd0 : row + 4'd1;
      end
    end
  end

  // slot buffers and requests
  // each slot's word is written on its own gated clock
  /* verilator lint_off MULTIDRIVEN */
  logic [11:0][31:0] buffer;
  /* verilator lint_on MULTIDRIVEN */
  logic [11:0]       buffer_valid;
  logic [11:0]       pending;
  logic [11:0]       discard;
  logic [11:0]       fetch;

  logic [31:0] word;
  logic [7:0]  stored_byte;
  logic        buffered;
  logic        slot_pending;
  logic        slot_discard;
  logic        slot_fetch;
  logic        requested;

  // the one-hot slot keeps these lookups and the per-slot enables off the slot decode
  always_comb begin
    word = '0;
    buffered = 1'b0;
    slot_pending = 1'b0;
    slot_discard = 1'b0;
    slot_fetch = 1'b0;
    for (int t = 0; t < 12; t++) begin
      word = word | (buffer[t] & {32{slot_select[t]}});
      buffered = buffered | (buffer_valid[t] & slot_select[t]);
      slot_pending = slot_pending | (pending[t] & slot_select[t]);
      slot_discard = slot_discard | (discard[t] & slot_select[t]);
      slot_fetch = slot_fetch | (fetch[t] & slot_select[t]);
    end
  end

  assign stored_byte = word[8 * read_address[1:0] +: 8];
  assign requested = slot_pending & ~slot_discard;

  // byte needs
  logic wants_data;
  logic needs;
  logic waiting;
  logic missing;
  logic consume;
  logic consume_last;
  logic want_request;
  logic bank_busy;
  logic blocked;
  logic flow;
  logic advance;
  logic issue;
  logic s2_valid;

  assign wants_data = at_toh ? at_h3 & h3_data & ~pointer_ais : ~(at_position0 & stuff);
  assign needs = wants_data & reading;
  assign waiting = needs & ~buffered & requested;
  assign missing = needs & ~buffered & ~requested;
  assign consume = needs & ~waiting;
  assign consume_last = consume & (read_address[1:0] == 2'd3);

  // a bank whose request register is taken, or that got this lane's request last cycle, is busy
  // a fetch that meets a busy bank in TOH columns 0 and 1, which need no word, waits for the slot's
  // next visit and lets the walk go on; column 2 is the last visit before the slot needs the word
  assign want_request = reading & ~slot_pending & (slot_fetch | consume_last);
  assign bank_busy = rd_full[bank] | rd_valid[bank];
  assign blocked = want_request & bank_busy & ~(at_column0 | at_column1);

  assign flow = ~(s2_valid & fifo_full);
  assign advance = started & ~restart & ~clear & flow & ~waiting & ~blocked;
  assign issue = advance & want_request & ~bank_busy;

  assign step = advance;
  assign step_last = at_last;
  assign step_h1 = at_row3 & at_column0;
  assign step_h2 = at_row3 & at_column1;
  assign step_read = consume;
  assign step_missing = missing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      slot_select <= 12'd1;
      column <= '0;
      row <= '0;
      at_toh <= 1'b1;
      at_column0 <= 1'b1;
      at_column1 <= 1'b0;
      at_row0 <= 1'b1;
      at_row3 <= 1'b0;
      at_h3 <= 1'b0;
      at_position0 <= 1'b0;
      at_last <= 1'b0;
      at_first <= 1'b1;
    end else if (clear | restart) begin
      slot <= '0;
      slot_select <= 12'd1;
      column <= '0;
      row <= '0;
      at_toh <= 1'b1;
      at_column0 <= 1'b1;
      at_column1 <= 1'b0;
      at_row0 <= 1'b1;
      at_row3 <= 1'b0;
      at_h3 <= 1'b0;
      at_position0 <= 1'b0;
      at_last <= 1'b0;
      at_first <= 1'b1;
    end else if (advance) begin
      slot <= next_slot;
      slot_select <= {slot_select[10:0], slot_select[11]};
      column <= next_column;
      row <= next_row;
      at_toh <= next_column < 7'd3;
      at_column0 <= next_column == 7'd0;
      at_column1 <= next_column == 7'd1;
      at_row0 <= next_row == 4'd0;
      at_row3 <= next_row == 4'd3;
      at_h3 <= (next_row == 4'd3) & (next_column == 7'd2);
      at_position0 <= (next_row == 4'd3) & (next_column == 7'd3);
      at_last <= (next_row == 4'd2) & (next_column == 7'd89);
      at_first <= (next_row == 4'd0) & (next_column == 7'd0) & (next_slot == 4'd0);
    end
  end

  // byte value
  logic [7:0] value;

  always_comb begin
    if (at_toh) begin
      if (at_row0) begin
        value = at_column0 ? 8'hF6 : at_column1 ? 8'h28 : {4'd0, slot + 4'd1};
      end else if (at_row3) begin
        if (at_column0) begin
          value = h1_byte;
        end else if (at_column1) begin
          value = h2_byte;
        end else if (pointer_ais) begin
          value = 8'hFF;
        end else if (h3_data) begin
          value = reading & buffered ? stored_byte : 8'hFF;
        end else begin
          value = 8'h00;
        end
      end else begin
        value = 8'h00;
      end
    end else if (~reading) begin
      value = 8'hFF;
    end else if (at_position0 & stuff) begin
      value = 8'h00;
    end else begin
      value = buffered ? stored_byte : 8'hFF;
    end
  end

  // fifo write stage
  logic epoch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch <= 1'b0;
      s2_valid <= 1'b0;
      fifo_data <= '0;
      frame_start <= 1'b0;
    end else if (clear) begin
      epoch <= 1'b0;
      s2_valid <= 1'b0;
      frame_start <= 1'b0;
    end else if (restart) begin
      epoch <= ~epoch;
      s2_valid <= 1'b0;
      frame_start <= 1'b0;
    end else begin
      frame_start <= advance & at_first;
      if (flow) begin
        s2_valid <= advance;
        fifo_data <= {epoch, at_first, value};
      end
    end
  end

  // the old epoch's last byte is held back in the cycle the restart arrives
  assign fifo_valid = s2_valid & ~restart;

  // read requests
  logic [5:0] next_word;
  logic [5:0] request_word;

  assign next_word = read_address[7:2] + 6'd1;
  assign request_word = consume_last ? next_word : read_address[7:2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= '0;
      rd_word <= '0;
      rd_slot <= '0;
    end else begin
      rd_valid <= issue ? 6'b000001 << bank : 6'b000000;
      if (issue) begin
        rd_word <= {place, request_word};
        rd_slot <= slot;
      end
    end
  end

  // responses from the six banks, registered at the lane
  logic [5:0]       response_valid;
  logic [5:0][3:0]  response_slot;
  logic [5:0]       response_error;
  logic [5:0][31:0] response_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid <= '0;
      response_slot <= '0;
      response_error <= '0;
    end else begin
      response_valid <= rsp_valid;
      response_slot <= rsp_slot;
      response_error <= rsp_error;
    end
  end

  always_ff @(posedge clk) begin
    response_data <= rsp_data;
  end

  // merge into the slot buffers
  logic [11:0] hit;
  logic [11:0] valid_next;
  logic [11:0] pending_next;
  logic [11:0] discard_next;
  logic [11:0] fetch_next;
  logic [11:0] buffer_load;

  for (genvar t = 0; t < 12; t++) begin : g_merge
    logic [5:0] hit_bank;
    logic       buffer_clk;

    for (genvar b = 0; b < 6; b++) begin : g_hit
      assign hit_bank[b] = response_valid[b] & (response_slot[b] == 4'(t));
    end

    assign hit[t] = |hit_bank;
    assign read_error[t] = |(hit_bank & response_error);

    // slot buffer gate
    assign buffer_load[t] = hit[t] & ~discard[t] & ~read_error[t];

    clock_gate u_buffer_gate (.clk (clk), .enable (buffer_load[t]), .scan_en (scan_en), .gclk (buffer_clk));

    always_ff @(posedge buffer_clk) begin
      buffer[t] <= response_data[slot_bank[t]];
    end
  end

  always_comb begin
    for (int t = 0; t < 12; t++) begin
      valid_next[t] = buffer_valid[t];
      pending_next[t] = pending[t];
      discard_next[t] = discard[t];
      fetch_next[t] = fetch[t];

      if (hit[t]) begin
        pending_next[t] = 1'b0;
        discard_next[t] = 1'b0;
        valid_next[t] = ~discard[t] & ~read_error[t];
      end

      if (advance & slot_select[t]) begin
        if (consume_last) begin
          valid_next[t] = 1'b0;
          fetch_next[t] = 1'b1;
        end
        if (issue) begin
          pending_next[t] = 1'b1;
          fetch_next[t] = 1'b0;
        end
      end

      // a request still out for the old address is dropped when it returns
      if (recentred[t] | restart) begin
        valid_next[t] = 1'b0;
        fetch_next[t] = ~restart;
        discard_next[t] = pending_next[t];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_valid <= '0;
      pending <= '0;
      discard <= '0;
      fetch <= '0;
    end else if (clear) begin
      buffer_valid <= '0;
      pending <= '0;
      discard <= '0;
      fetch <= '0;
    end else begin
      buffer_valid <= valid_next;
      pending <= pending_next;
      discard <= discard_next;
      fetch <= fetch_next;
    end
  end

endmodule
