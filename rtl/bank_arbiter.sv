module bank_arbiter #(
  parameter int BANK = 0
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [1:0]      wr_valid,
  input  logic [1:0][7:0] wr_word,
  input  logic [1:0][1:0] wr_lane,
  input  logic [1:0][7:0] wr_data,
  input  logic [1:0]      rd_valid,
  input  logic [1:0][7:0] rd_word,
  input  logic [1:0][3:0] rd_slot,
  output logic [1:0]      rd_full,
  input  logic            bist_owned,
  output logic            write_go,
  output logic [7:0]      write_word,
  output logic [1:0]      write_lane,
  output logic [7:0]      write_data,
  output logic            read_go,
  output logic [7:0]      read_word,
  output logic [1:0]      rsp_valid,
  output logic [1:0][3:0] rsp_slot,
  output logic [1:0]      rsp_error
);

  // ingress write registers
  // the east register doubles as the one-entry buffer and holds its write for one cycle when both
  // ports arrive together, which is enough because no port writes one bank in consecutive cycles
  logic [1:0]      pending_write;
  logic [1:0][7:0] pending_word;
  logic [1:0][1:0] pending_lane;
  logic [1:0][7:0] pending_data;
  logic            east_waits;

  assign east_waits = pending_write[0] & pending_write[1] & ~bist_owned;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_write <= '0;
      pending_word <= '0;
      pending_lane <= '0;
      pending_data <= '0;
    end else begin
      pending_write[0] <= wr_valid[0];
      pending_word[0] <= wr_word[0];
      pending_lane[0] <= wr_lane[0];
      pending_data[0] <= wr_data[0];
      pending_write[1] <= wr_valid[1] | east_waits;
      if (!east_waits) begin
        pending_word[1] <= wr_word[1];
        pending_lane[1] <= wr_lane[1];
        pending_data[1] <= wr_data[1];
      end
    end
  end

  // port a write, west first
  // while the bist owns the bank, and around each handover, the registered writes are discarded
  assign write_go = ~bist_owned & (pending_write[0] | pending_write[1]);
  assign write_word = pending_write[0] ? pending_word[0] : pending_word[1];
  assign write_lane = pending_write[0] ? pending_lane[0] : pending_lane[1];
  assign write_data = pending_write[0] ? pending_data[0] : pending_data[1];

  // read request buffers, one per egress lane
  logic [1:0]      request_valid;
  logic [1:0][7:0] request_word;
  logic [1:0][3:0] request_slot;
  logic [1:0]      eligible;
  logic [1:0]      served;
  logic            turn;

  // a read of the word that port a writes in the same cycle waits one cycle, because the
  // macro has no collision handling
  for (genvar lane = 0; lane < 2; lane++) begin : g_eligible
    assign eligible[lane] = request_valid[lane] & ~(write_go & (request_word[lane] == write_word));
  end

  // lanes in turn
  assign served[0] = eligible[0] & (~eligible[1] | ~turn);
  assign served[1] = eligible[1] & (~eligible[0] | turn);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= '0;
      request_word <= '0;
      request_slot <= '0;
      turn <= 1'b0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        if (rd_valid[lane]) begin
          request_valid[lane] <= 1'b1;
          request_word[lane] <= rd_word[lane];
          request_slot[lane] <= rd_slot[lane];
        end else if (served[lane]) begin
          request_valid[lane] <= 1'b0;
        end
      end
      if (served[0]) begin
        turn <= 1'b1;
      end else if (served[1]) begin
        turn <= 1'b0;
      end
    end
  end

  assign rd_full = request_valid;

  // port b read, answered with an error while the bist owns the bank
  logic       read_lane;
  logic [3:0] read_slot;

  assign read_lane = served[1];
  assign read_go = (served[0] | served[1]) & ~bist_owned;
  assign read_word = read_lane ? request_word[1] : request_word[0];
  assign read_slot = read_lane ? request_slot[1] : request_slot[0];

  // response tags, in step with the macro input registers, the macro and the capture register
  logic [1:0]      tag_valid;
  logic [1:0]      tag_lane;
  logic [1:0][3:0] tag_slot;
  logic [1:0]      tag_error;
  logic [3:0]      response_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_lane <= '0;
      tag_slot <= '0;
      tag_error <= '0;
      rsp_valid <= '0;
      rsp_error <= '0;
      response_slot <= '0;
    end else begin
      tag_valid[0] <= served[0] | served[1];
      tag_lane[0] <= read_lane;
      tag_slot[0] <= read_slot;
      tag_error[0] <= bist_owned;
      tag_valid[1] <= tag_valid[0];
      tag_lane[1] <= tag_lane[0];
      tag_slot[1] <= tag_slot[0];
      tag_error[1] <= tag_error[0];
      rsp_valid[0] <= tag_valid[1] & ~tag_lane[1];
      rsp_valid[1] <= tag_valid[1] & tag_lane[1];
      rsp_error[0] <= tag_valid[1] & ~tag_lane[1] & tag_error[1];
      rsp_error[1] <= tag_valid[1] & tag_lane[1] & tag_error[1];
      response_slot <= tag_slot[1];
    end
  end

  assign rsp_slot[0] = response_slot;
  assign rsp_slot[1] = response_slot;

  // request rules of the ports
  // the checks wait for the reset's release, because from a random start the first edge can still see a
  // reset that is low but has not acted; case equality keeps them quiet while registers are unknown
  always @(posedge clk) begin
    assert (rst_n !== 1'b1 || east_waits !== 1'b1 || wr_valid[1] !== 1'b1)
      else $error("bank %0d: east write arrived while its buffer was full", BANK);
    assert (rst_n !== 1'b1 || request_valid[0] !== 1'b1 || rd_valid[0] !== 1'b1)
      else $error("bank %0d: lane 0 read request while rd_full", BANK);
    assert (rst_n !== 1'b1 || request_valid[1] !== 1'b1 || rd_valid[1] !== 1'b1)
      else $error("bank %0d: lane 1 read request while rd_full", BANK);
  end

endmodule
