module ingress_port (
  input  logic       in_clk,
  input  logic       in_rst_n,
  input  logic [7:0] in_data,
  input  logic       in_frame,
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  output logic       byte_valid,
  output logic [7:0] byte_data,
  output logic [3:0] byte_slot,
  output logic       byte_h1,
  output logic       byte_h2,
  output logic       byte_h3,
  output logic       byte_spe,
  output logic       byte_first,
  output logic       los
);

  // line clock capture at the pads
  logic [7:0] line_data;
  logic       line_frame;

  always_ff @(posedge in_clk or negedge in_rst_n) begin
    if (!in_rst_n) begin
      line_data <= '0;
      line_frame <= 1'b0;
    end else begin
      line_data <= in_data;
      line_frame <= in_frame;
    end
  end

  // crossing into the core clock
  // the line side never waits, so a byte that meets a full fifo is lost and the next frame pulse realigns the count
  logic       fifo_valid;
  logic [8:0] fifo_data;

  async_fifo #(.WIDTH(9), .DEPTH(8)) u_fifo (
    .wr_clk   (in_clk),
    .wr_rst_n (in_rst_n),
    .wr_valid (1'b1),
    .wr_data  ({line_frame, line_data}),
    .wr_full  (),
    .rd_clk   (clk),
    .rd_rst_n (rst_n),
    .rd_ready (1'b1),
    .rd_valid (fifo_valid),
    .rd_data  (fifo_data),
    .rd_flush (clear)
  );

  logic       arrived;
  logic       arrived_frame;
  logic [7:0] arrived_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrived <= 1'b0;
      arrived_frame <= 1'b0;
      arrived_data <= '0;
    end else begin
      arrived <= fifo_valid;
      arrived_frame <= fifo_data[8];
      arrived_data <= fifo_data[7:0];
    end
  end

  // activity detector
  logic [6:0] idle_cycles;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_cycles <= '0;
    end else if (clear || arrived) begin
      idle_cycles <= '0;
    end else if (!idle_cycles[6]) begin
      idle_cycles <= idle_cycles + 1'b1;
    end
  end

  assign los = idle_cycles[6];

  // frame position of the byte in the counter stage
  logic       framed;
  logic [3:0] slot;
  logic [6:0] column;
  logic [3:0] row;
  logic       counted;
  logic [7:0] counted_data;
  logic       last_slot;
  logic       last_column;
  logic       last_row;

  assign last_slot = slot == 4'd11;
  assign last_column = column == 7'd89;
  assign last_row = row == 4'd8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framed <= 1'b0;
      slot <= '0;
      column <= '0;
      row <= '0;
      counted <= 1'b0;
      counted_data <= '0;
    end else begin
      counted <= arrived & (arrived_frame | framed);
      counted_data <= arrived_data;

      if (clear) begin
        framed <= 1'b0;
      end else if (arrived && arrived_frame) begin
        framed <= 1'b1;
      end else if (los) begin
        framed <= 1'b0;
      end

      if (arrived && arrived_frame) begin
        slot <= '0;
        column <= '0;
        row <= '0;
      end else if (arrived) begin
        slot <= last_slot ? 4'd0 : slot + 1'b1;
        if (last_slot) begin
          column <= last_column ? 7'd0 : column + 1'b1;
        end
        if (last_slot && last_column) begin
          row <= last_row ? 4'd0 : row + 1'b1;
        end
      end
    end
  end

  // byte marks
  logic pointer_row;

  assign pointer_row = row == 4'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_valid <= 1'b0;
      byte_data <= '0;
      byte_slot <= '0;
      byte_h1 <= 1'b0;
      byte_h2 <= 1'b0;
      byte_h3 <= 1'b0;
      byte_spe <= 1'b0;
      byte_first <= 1'b0;
    end else begin
      byte_valid <= counted;
      byte_data <= counted_data;
      byte_slot <= slot;
      byte_h1 <= pointer_row && column == 7'd0;
      byte_h2 <= pointer_row && column == 7'd1;
      byte_h3 <= pointer_row && column == 7'd2;
      byte_spe <= column >= 7'd3;
      byte_first <= pointer_row && column == 7'd3;
    end
  end

endmodule
