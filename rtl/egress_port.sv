module egress_port (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic       eg_clk,
  input  logic       eg_rst_n,
  input  logic       sys_fp,
  input  logic       fifo_valid,
  input  logic [9:0] fifo_data,
  output logic       fifo_full,
  output logic       started,
  output logic       restart,
  output logic       align_event,
  output logic [7:0] out_data,
  output logic       out_frame
);

  // eg_clk cycles from the edge that samples sys_fp high to the edge that loads the first byte.
  // After a flush the new first byte is at the head after edge 5, or edge 7 when both synchronizers
  // resolve late, and old entries still crossing are dropped ahead of it, one a cycle.
  localparam int ALIGN_LATENCY = 10;
  localparam int FRAME_BYTES = 9720;
  localparam logic [13:0] LAST_COUNT = 14'(FRAME_BYTES - 1);
  localparam logic [13:0] PULSE_COUNT = 14'(FRAME_BYTES + 1 - ALIGN_LATENCY);
  localparam logic [13:0] PULSE_NEXT = 14'(FRAME_BYTES + 2 - ALIGN_LATENCY);

  logic       request;
  logic       rd_ready;
  logic       rd_valid;
  logic [9:0] rd_data;
  logic       rd_flush;

  async_fifo #(.WIDTH(10), .DEPTH(16)) u_fifo (
    .wr_clk   (clk),
    .wr_rst_n (rst_n),
    .wr_valid (fifo_valid),
    .wr_data  (fifo_data),
    .wr_full  (fifo_full),
    .rd_clk   (eg_clk),
    .rd_rst_n (eg_rst_n),
    .rd_ready (rd_ready),
    .rd_valid (rd_valid),
    .rd_data  (rd_data),
    .rd_flush (rd_flush)
  );

  // restart request into the core
  logic request_synced;
  logic request_seen;

  synchronizer #(.WIDTH(1), .STAGES(2)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_synced)
  );

  // every unit gives clear priority over restart, and request_seen follows the request during clear
  assign restart = request_synced ^ request_seen;

  // the first request after a reset only starts the sequencer, it is not an alignment event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      started <= 1'b0;
      align_event <= 1'b0;
    end else if (clear) begin
      request_seen <= request_synced;
      started <= 1'b0;
      align_event <= 1'b0;
    end else begin
      request_seen <= request_synced;
      align_event <= restart & started;
      if (restart) begin
        started <= 1'b1;
      end
    end
  end

  // frame pulse
  logic pulse_sample;
  logic pulse_previous;
  logic pulse_edge;

  always_ff @(posedge eg_clk or negedge eg_rst_n) begin
    if (!eg_rst_n) begin
      pulse_sample <= 1'b0;
      pulse_previous <= 1'b0;
    end else begin
      pulse_sample <= sys_fp;
      pulse_previous <= pulse_sample;
    end
  end

  assign pulse_edge = pulse_sample & ~pulse_previous;

  // after reset the read pointer waits for the write pointer to cross, then drops what it saw
  logic [1:0] settle;
  logic       settle_flush;
  logic       ready;

  always_ff @(posedge eg_clk or negedge eg_rst_n) begin
    if (!eg_rst_n) begin
      settle <= '0;
    end else if (!ready) begin
      settle <= settle + 2'd1;
    end
  end

  assign settle_flush = settle == 2'd2;
  assign ready = settle == 2'd3;

  // head of the fifo against the frame count
  logic [13:0] count;
  logic        running;
  logic        aligned;
  logic        epoch;
  logic        head_current;
  logic        head_stale;
  logic        head_first;
  logic        count_first;
  logic        realign;
  logic        start_due;
  logic        take;
  logic        fault;

  assign head_current = rd_valid & (rd_data[9] == epoch);
  assign head_stale = rd_valid & (rd_data[9] != epoch);
  assign head_first = rd_data[8];
  assign count_first = count == 14'd0;

  assign realign = ready & pulse_edge & (count != PULSE_COUNT);
  assign start_due = aligned ? count_first : 1'b1;
  assign take = ready & ~realign & head_current & (running ? head_first == count_first : start_due & head_first);
  assign fault = ready & ~realign & (running ? ~take : start_due & head_current & ~head_first);

  assign rd_flush = settle_flush | realign | fault;
  assign rd_ready = take | (ready & head_stale & ~rd_flush);

  always_ff @(posedge eg_clk or negedge eg_rst_n) begin
    if (!eg_rst_n) begin
      count <= '0;
      running <= 1'b0;
      aligned <= 1'b0;
      epoch <= 1'b0;
      request <= 1'b0;
    end else begin
      if (pulse_edge & (realign | ~ready)) begin
        count <= PULSE_NEXT;
      end else if (take & ~running & ~aligned) begin
        count <= 14'd1;
      end else begin
        count <= count == LAST_COUNT ? 14'd0 : count + 14'd1;
      end

      if (pulse_edge) begin
        aligned <= 1'b1;
      end

      if (rd_flush) begin
        running <= 1'b0;
        epoch <= ~epoch;
        request <= ~request;
      end else if (take) begin
        running <= 1'b1;
      end
    end
  end

  // output registers
  always_ff @(posedge eg_clk or negedge eg_rst_n) begin
    if (!eg_rst_n) begin
      out_data <= '0;
      out_frame <= 1'b0;
    end else begin
      out_data <= take ? rd_data[7:0] : 8'h00;
      out_frame <= take & head_first;
    end
  end

endmodule
