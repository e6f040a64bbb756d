`timescale 1ns / 1fs

module reset_xcheck_tb;

  // the runner sets every one of these
  parameter real RESET_NS = 0.0;
  parameter int SETTLE_CYCLES = 0;
  parameter real CHECK_US = 0.0;
  parameter real CORE_PERIOD_NS = 0.0;
  parameter real EGRESS_PERIOD_NS = 0.0;
  parameter real WEST_LINE_PERIOD_NS = 0.0;
  parameter real EAST_LINE_PERIOD_NS = 0.0;
  parameter real SPI_PERIOD_NS = 0.0;

  localparam int FRAME_BYTES = 9720;
  localparam real FIRST_FRAME_PULSE_US = 20.0;
  localparam int OUTPUTS = 10;

  // clocks and pins
  logic core_clk = 1'b0;
  logic eg_clk = 1'b0;
  logic w_in_clk = 1'b0;
  logic e_in_clk = 1'b0;
  logic spi_sclk = 1'b0;
  logic rst_n;
  logic sys_fp = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] w_in_data = 8'h00;
  logic w_in_frame = 1'b0;
  logic [7:0] e_in_data = 8'h00;
  logic e_in_frame = 1'b0;

  wire [7:0] w_out_data;
  wire w_out_frame;
  wire w_out_clk;
  wire [7:0] e_out_data;
  wire e_out_frame;
  wire e_out_clk;
  wire spi_miso;
  wire irq_n;
  wire bist_done;
  wire bist_fail;

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  always #(EGRESS_PERIOD_NS / 2.0) eg_clk = ~eg_clk;
  always #(WEST_LINE_PERIOD_NS / 2.0) w_in_clk = ~w_in_clk;
  always #(EAST_LINE_PERIOD_NS / 2.0) e_in_clk = ~e_in_clk;
  always #(SPI_PERIOD_NS / 2.0) spi_sclk = ~spi_sclk;

  // system frame pulse, one eg_clk cycle long and once a frame, first some time after release
  initial begin
    wait (rst_n === 1'b1);
    #(FIRST_FRAME_PULSE_US * 1000.0);
    forever begin
      @(negedge eg_clk);
      sys_fp = 1'b1;
      @(negedge eg_clk);
      sys_fp = 1'b0;
      repeat (FRAME_BYTES - 1) @(negedge eg_clk);
    end
  end

  kingfisher u_chip (
    .w_in_data   (w_in_data),
    .w_in_frame  (w_in_frame),
    .w_in_clk    (w_in_clk),
    .w_out_data  (w_out_data),
    .w_out_frame (w_out_frame),
    .w_out_clk   (w_out_clk),
    .e_in_data   (e_in_data),
    .e_in_frame  (e_in_frame),
    .e_in_clk    (e_in_clk),
    .e_out_data  (e_out_data),
    .e_out_frame (e_out_frame),
    .e_out_clk   (e_out_clk),
    .core_clk    (core_clk),
    .eg_clk      (eg_clk),
    .sys_fp      (sys_fp),
    .rst_n       (rst_n),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .irq_n       (irq_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );

  // observed outputs
  wire [7:0] level [OUTPUTS];
  int width [OUTPUTS];

  assign level[0] = {7'b0, w_out_frame};
  assign level[1] = {7'b0, e_out_frame};
  assign level[2] = {7'b0, w_out_clk};
  assign level[3] = {7'b0, e_out_clk};
  assign level[4] = {7'b0, spi_miso};
  assign level[5] = {7'b0, irq_n};
  assign level[6] = {7'b0, bist_done};
  assign level[7] = {7'b0, bist_fail};
  assign level[8] = w_out_data;
  assign level[9] = e_out_data;

  function automatic string output_name(int index);
    case (index)
      0: return "w_out_frame";
      1: return "e_out_frame";
      2: return "w_out_clk";
      3: return "e_out_clk";
      4: return "spi_miso";
      5: return "irq_n";
      6: return "bist_done";
      7: return "bist_fail";
      8: return "w_out_data";
      default: return "e_out_data";
    endcase
  endfunction

  function automatic string shown(int index);
    logic [7:0] value;
    value = level[index];
    if (width[index] == 1) begin
      return $sformatf("%b", value[0]);
    end
    return $sformatf("%b", value);
  endfunction

  // sampling
  // Every clock edge falls on a 10 fs grid, which the runner sees to, and every sample 7 fs off
  // it, so a sample sees settled values and never the delta cycles of an edge.
  localparam real SAMPLE_OFFSET_NS = 0.123457;
  localparam real SAMPLE_PERIOD_NS = 0.25;

  bit checking = 1'b0;
  bit in_reset = 1'b1;
  string reset_level [OUTPUTS];
  realtime release_time;
  realtime last_unknown [OUTPUTS];
  realtime first_late [OUTPUTS];
  int late_samples [OUTPUTS];
  int samples = 0;
  int changes [OUTPUTS];
  logic [7:0] previous [OUTPUTS];

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      width[i] = (i < 8) ? 1 : 8;
      last_unknown[i] = -1.0;
      first_late[i] = -1.0;
      late_samples[i] = 0;
      changes[i] = 0;
    end
  end

  initial begin
    #(SAMPLE_OFFSET_NS);
    forever begin
      for (int i = 0; i < OUTPUTS; i++) begin
        if ($isunknown(level[i])) begin
          last_unknown[i] = $realtime;
          if (checking) begin
            late_samples[i]++;
            if (first_late[i] < 0.0) begin
              first_late[i] = $realtime;
            end
          end
        end
        if (in_reset) begin
          reset_level[i] = shown(i);
        end else if (level[i] !== previous[i]) begin
          changes[i]++;
        end
        previous[i] = level[i];
      end
      if (checking) begin
        samples++;
      end
      #(SAMPLE_PERIOD_NS);
    end
  end

  // reset, settle, check
  // rst_n starts unknown, so its fall at time 0 is an edge to the asynchronous resets
  initial begin
    if (RESET_NS <= 0.0 || CHECK_US <= 0.0 || CORE_PERIOD_NS <= 0.0 || EGRESS_PERIOD_NS <= 0.0
        || WEST_LINE_PERIOD_NS <= 0.0 || EAST_LINE_PERIOD_NS <= 0.0 || SPI_PERIOD_NS <= 0.0) begin
      $fatal(1, "reset length, check time and clock periods must all be set");
    end
    rst_n = 1'b0;
    $display("XCHECK reset_ns %0.3f settle_cycles %0d check_us %0.3f", RESET_NS, SETTLE_CYCLES, CHECK_US);
    #(RESET_NS);
    rst_n = 1'b1;
    in_reset = 1'b0;
    release_time = $realtime;
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    checking = 1'b1;
    $display("XCHECK release_ns %0.3f bound_ns %0.3f", release_time, $realtime);
    #(CHECK_US * 1000.0);
    checking = 1'b0;
    for (int i = 0; i < OUTPUTS; i++) begin
      $display("XCHECK output %s in_reset %s final %s changes %0d last_unknown_ns %0.3f late_samples %0d %s %0.3f",
               output_name(i), reset_level[i], shown(i), changes[i], last_unknown[i], late_samples[i],
               "first_late_ns", first_late[i]);
    end
    $display("XCHECK samples %0d", samples);
    $display("XCHECK done");
    $finish;
  end

endmodule
