module kingfisher (
  input  wire [7:0] w_in_data,
  input  wire       w_in_frame,
  input  wire       w_in_clk,
  output wire [7:0] w_out_data,
  output wire       w_out_frame,
  output wire       w_out_clk,
  input  wire [7:0] e_in_data,
  input  wire       e_in_frame,
  input  wire       e_in_clk,
  output wire [7:0] e_out_data,
  output wire       e_out_frame,
  output wire       e_out_clk,
  input  wire       core_clk,
  input  wire       eg_clk,
  input  wire       sys_fp,
  input  wire       rst_n,
  input  wire       spi_sclk,
  input  wire       spi_cs_n,
  input  wire       spi_mosi,
  output wire       spi_miso,
  output wire       irq_n,
  input  wire       test_mode,
  input  wire       scan_en,
  output wire       bist_done,
  output wire       bist_fail
);

  // core side of the pads
  wire [7:0] w_in_data_core;
  wire       w_in_frame_core;
  wire       w_in_clk_core;
  wire [7:0] e_in_data_core;
  wire       e_in_frame_core;
  wire       e_in_clk_core;
  wire       core_clk_core;
  wire       eg_clk_core;
  wire       sys_fp_core;
  wire       rst_n_core;
  wire       spi_sclk_core;
  wire       spi_cs_n_core;
  wire       spi_mosi_core;
  wire       test_mode_core;
  wire       scan_en_core;
  wire [7:0] w_out_data_core;
  wire       w_out_frame_core;
  wire       w_out_clk_core;
  wire [7:0] e_out_data_core;
  wire       e_out_frame_core;
  wire       e_out_clk_core;
  wire       spi_miso_core;
  wire       irq_n_core;
  wire       bist_done_core;
  wire       bist_fail_core;

  // input pads
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_w_in_data
    (* keep *) sg13g2_IOPadIn u_pad (
      .pad (w_in_data[bit_index]),
      .p2c (w_in_data_core[bit_index])
    );
  end

  (* keep *) sg13g2_IOPadIn u_pad_w_in_frame (
    .pad (w_in_frame),
    .p2c (w_in_frame_core)
  );

  (* keep *) sg13g2_IOPadIn u_pad_w_in_clk (
    .pad (w_in_clk),
    .p2c (w_in_clk_core)
  );

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_e_in_data
    (* keep *) sg13g2_IOPadIn u_pad (
      .pad (e_in_data[bit_index]),
      .p2c (e_in_data_core[bit_index])
    );
  end

  (* keep *) sg13g2_IOPadIn u_pad_e_in_frame (
    .pad (e_in_frame),
    .p2c (e_in_frame_core)
  );

  (* keep *) sg13g2_IOPadIn u_pad_e_in_clk (
    .pad (e_in_clk),
    .p2c (e_in_clk_core)
  );

  (* keep *) sg13g2_IOPadIn u_pad_core_clk (
    .pad (core_clk),
    .p2c (core_clk_core)
  );

  (* keep *) sg13g2_IOPadIn u_pad_eg_clk (
    .pad (eg_clk),
    .p2c (eg_clk_core)
  );

  (* keep *) sg13g2_IOPadIn u_pad_sys_fp (
    .pad (sys_fp),
    .p2c (sys_fp_core)
  );

  (* keep *) sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (rst_n_core)
  );

  (* keep *) sg13g2_IOPadIn u_pad_spi_sclk (
    .pad (spi_sclk),
    .p2c (spi_sclk_core)
  );

  (* keep *) sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (spi_cs_n_core)
  );

  (* keep *) sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (spi_mosi_core)
  );

  (* keep *) sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (test_mode_core)
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (scan_en_core)
  );

  // output pads
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_w_out_data
    (* keep *) sg13g2_IOPadOut16mA u_pad (
      .pad (w_out_data[bit_index]),
      .c2p (w_out_data_core[bit_index])
    );
  end

  (* keep *) sg13g2_IOPadOut16mA u_pad_w_out_frame (
    .pad (w_out_frame),
    .c2p (w_out_frame_core)
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_w_out_clk (
    .pad (w_out_clk),
    .c2p (w_out_clk_core)
  );

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_e_out_data
    (* keep *) sg13g2_IOPadOut16mA u_pad (
      .pad (e_out_data[bit_index]),
      .c2p (e_out_data_core[bit_index])
    );
  end

  (* keep *) sg13g2_IOPadOut16mA u_pad_e_out_frame (
    .pad (e_out_frame),
    .c2p (e_out_frame_core)
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_e_out_clk (
    .pad (e_out_clk),
    .c2p (e_out_clk_core)
  );

  (* keep *) sg13g2_IOPadOut16mA u_pad_spi_miso (
    .pad (spi_miso),
    .c2p (spi_miso_core)
  );

  (* keep *) sg13g2_IOPadOut4mA u_pad_irq_n (
    .pad (irq_n),
    .c2p (irq_n_core)
  );

  (* keep *) sg13g2_IOPadOut4mA u_pad_bist_done (
    .pad (bist_done),
    .c2p (bist_done_core)
  );

  (* keep *) sg13g2_IOPadOut4mA u_pad_bist_fail (
    .pad (bist_fail),
    .c2p (bist_fail_core)
  );

  // supply pads, one of each kind on every side
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();

  ppx_core u_core (
    .w_in_data  (w_in_data_core),
    .w_in_frame (w_in_frame_core),
    .w_in_clk   (w_in_clk_core),
    .e_in_data  (e_in_data_core),
    .e_in_frame (e_in_frame_core),
    .e_in_clk   (e_in_clk_core),
    .core_clk   (core_clk_core),
    .eg_clk     (eg_clk_core),
    .sys_fp     (sys_fp_core),
    .rst_n      (rst_n_core),
    .spi_sclk   (spi_sclk_core),
    .spi_cs_n   (spi_cs_n_core),
    .spi_mosi   (spi_mosi_core),
    .test_mode  (test_mode_core),
    .scan_en    (scan_en_core),
    .w_out_data (w_out_data_core),
    .w_out_frame (w_out_frame_core),
    .w_out_clk  (w_out_clk_core),
    .e_out_data (e_out_data_core),
    .e_out_frame (e_out_frame_core),
    .e_out_clk  (e_out_clk_core),
    .spi_miso   (spi_miso_core),
    .irq_n      (irq_n_core),
    .bist_done  (bist_done_core),
    .bist_fail  (bist_fail_core)
  );

endmodule
