module tsi_map (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  write,
  input  logic [4:0]            write_slot,
  input  logic [5:0]            write_entry,
  input  logic                  commit,
  input  logic [1:0]            frame_start,
  output logic [23:0][5:0]      shadow,
  output logic [1:0]            pending,
  output logic [1:0][11:0]      map_enable,
  output logic [1:0][11:0]      map_port,
  output logic [1:0][11:0][3:0] map_slot,
  output logic [1:0][11:0]      map_changed
);

  // shadow copy, written by the host
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow <= '0;
    end else if (write) begin
      for (int slot = 0; slot < 24; slot++) begin
        if (write_slot == 5'(slot)) begin
          shadow[slot] <= write_entry;
        end
      end
    end
  end

  // active copy per lane
  // A commit in the cycle of a frame start is kept for the next frame start, and a switch takes the
  // shadow as it stood before a write in the same cycle.
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic switch_map;

    assign switch_map = frame_start[lane] & pending[lane];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending[lane] <= 1'b0;
      end else if (commit) begin
        pending[lane] <= 1'b1;
      end else if (switch_map) begin
        pending[lane] <= 1'b0;
      end
    end

    for (genvar slot = 0; slot < 12; slot++) begin : g_slot
      logic [5:0] entry;

      assign entry = shadow[lane * 12 + slot];

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          map_enable[lane][slot] <= 1'b0;
          map_port[lane][slot] <= 1'b0;
          map_slot[lane][slot] <= '0;
          map_changed[lane][slot] <= 1'b0;
        end else begin
          map_changed[lane][slot] <= switch_map & (entry != {map_enable[lane][slot], map_port[lane][slot], map_slot[lane][slot]});
          if (switch_map) begin
            map_enable[lane][slot] <= entry[5];
            map_port[lane][slot] <= entry[4];
            map_slot[lane][slot] <= entry[3:0];
          end
        end
      end
    end
  end

endmodule
