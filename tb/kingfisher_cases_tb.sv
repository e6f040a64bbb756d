module kingfisher_cases_tb;

  import kingfisher_tb_pkg::*;

  // chip pins
  logic [7:0] w_in_data;
  logic       w_in_frame;
  logic       w_in_clk;
  wire  [7:0] w_out_data;
  wire        w_out_frame;
  wire        w_out_clk;
  logic [7:0] e_in_data;
  logic       e_in_frame;
  logic       e_in_clk;
  wire  [7:0] e_out_data;
  wire        e_out_frame;
  wire        e_out_clk;
  logic       core_clk;
  logic       eg_clk;
  logic       sys_fp;
  logic       rst_n;
  logic       spi_sclk;
  logic       spi_cs_n;
  logic       spi_mosi;
  wire        spi_miso;
  wire        irq_n;
  logic       test_mode;
  logic       scan_en;
  wire        bist_done;
  wire        bist_fail;

  kingfisher dut (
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

  localparam logic [15:0] REG_MAP_COMMIT = 16'h0002;
  localparam logic [15:0] REG_CONCAT = 16'h0003;
  localparam logic [15:0] REG_MAP = 16'h0010;
  localparam logic [15:0] REG_LOP_STATUS = 16'h0030;
  localparam logic [15:0] REG_EVENT_LATCH = 16'h003A;
  localparam logic [15:0] REG_STORE_LATCH = 16'h003B;
  localparam logic [15:0] REG_INGRESS_POINTER = 16'h0050;
  localparam logic [15:0] REG_COUNTER = 16'h0100;

  // run control
  string test_name = "";
  int    failures = 0;
  int    printed = 0;
  int    failure_mark = 0;
  string first_failure = "";

  function automatic void fail(string message);
    failures++;
    if (failures == failure_mark + 1) begin
      first_failure = $sformatf("%s (at %0.2f us)", message, $realtime / 1000.0);
    end
    if (printed < 60) begin
      printed++;
      $display("BENCH FAIL: %s (at %0.2f us)", message, $realtime / 1000.0);
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.2f us] %s", $realtime / 1000.0, message);
  endfunction

  // clocks at the periods of design.json, the core clock slower in the capacity run
  real core_half = 3.5715;
  real load = 0.99;

  initial begin
    core_clk = 1'b0;
    forever #(core_half) core_clk = ~core_clk;
  end

  initial begin
    eg_clk = 1'b0;
    #2.9;
    forever #6.43 eg_clk = ~eg_clk;
  end

  initial begin
    w_in_clk = 1'b0;
    #1.7;
    forever #6.4299 w_in_clk = ~w_in_clk;
  end

  initial begin
    e_in_clk = 1'b0;
    #4.3;
    forever #6.4299 e_in_clk = ~e_in_clk;
  end

  // line sources
  localparam int ACT_NONE = 0;
  localparam int ACT_INC = 1;
  localparam int ACT_DEC = 2;
  localparam int ACT_NDF = 3;
  localparam int ACT_NEW = 4;

  bit         line_on [2];
  int         in_index [2];
  int         in_frames [2];
  int         cut_index [2];
  logic [7:0] in_byte [2];
  logic       in_pulse [2];

  int         pointer [24];
  int         spe [24];
  int         offset [24];
  int         last_j1 [24];
  int         action [24];
  int         frame_action [24];
  int         action_pointer [24];
  int         just [24];
  logic [7:0] h2_next [24];
  int         ndf_spe [24];
  int         sent_inc [24];
  int         sent_dec [24];
  int         new_sent [24];
  int         fresh_spe = 1000;
  logic [3:0] line_concat [2];

  event line_frame [2];

  assign w_in_data = in_byte[0];
  assign w_in_frame = in_pulse[0];
  assign e_in_data = in_byte[1];
  assign e_in_frame = in_pulse[1];

  function automatic int spe_mod(int value);
    return ((value % SPE_BYTES) + SPE_BYTES) % SPE_BYTES;
  endfunction

  // master of an ingress group member, -1 for a single path or a master
  function automatic int line_master(int path);
    int slot;
    slot = path % 12;
    if (slot >= 4 && line_concat[path / 12][slot % 4]) begin
      return path - slot + slot % 4;
    end
    return -1;
  endfunction

  function automatic logic [7:0] spe_byte_value(int path, int number, int spe_offset);
    return payload(path, 32'(number * 1024 + spe_offset));
  endfunction

  // fresh SPE numbers for a path whose payload restarts at row 0 under pointer P
  function automatic void restart_payload(int path);
    offset[path] = spe_mod(522 - pointer[path]);
    spe[path] = offset[path] == 0 ? fresh_spe : fresh_spe - 1;
    fresh_spe += 100;
    just[path] = 0;
  endfunction

  // every egress slot fed by the path judges its first J1 after its next NDF against this SPE's J1
  function automatic void await_j1(int path, int number);
    for (int slot = 0; slot < 24; slot++) begin
      if (source[slot] == path) begin
        await_spe[slot] = number;
        await_ndf[slot] = 1'b0;
        await_ais[slot] = 0;
        await_late[slot] = 0;
      end
    end
  endfunction

  function automatic logic [7:0] next_payload(int path);
    logic [7:0] value;
    value = spe_byte_value(path, spe[path], offset[path]);
    if (offset[path] == 0) begin
      last_j1[path] = spe[path];
    end
    offset[path]++;
    if (offset[path] == SPE_BYTES) begin
      offset[path] = 0;
      spe[path]++;
    end
    return value;
  endfunction

  // the action's pointer takes effect from row 3 of this frame, with fresh SPE numbers
  function automatic void realign(int path);
    pointer[path] = action_pointer[path];
    offset[path] = spe_mod(-pointer[path]);
    spe[path] = offset[path] == 0 ? fresh_spe : fresh_spe - 1;
    ndf_spe[path] = fresh_spe;
    await_j1(path, fresh_spe);
    fresh_spe += 100;
  endfunction

  function automatic logic [7:0] pointer_h1(int path);
    logic [3:0] flag;
    logic [9:0] value;
    int         master;
    bit         keep;

    // a member repeats its master's pointer action of this frame, whose H1 came first
    master = line_master(path);
    if (master >= 0) begin
      action[path] = frame_action[master];
      action_pointer[path] = action_pointer[master];
    end
    frame_action[path] = action[path];
    if (offset[path] != spe_mod(-pointer[path])) begin
      fail($sformatf("bench error: path %0d offset %0d does not follow pointer %0d", path, offset[path], pointer[path]));
    end
    flag = 4'b0110;
    value = 10'(pointer[path]);
    just[path] = 0;
    keep = 1'b0;
    case (action[path])
      ACT_INC: begin
        value = 10'(pointer[path]) ^ I_BITS;
        pointer[path] = spe_mod(pointer[path] + 1);
        just[path] = 1;
        sent_inc[path]++;
      end
      ACT_DEC: begin
        value = 10'(pointer[path]) ^ D_BITS;
        pointer[path] = spe_mod(pointer[path] - 1);
        just[path] = 2;
        sent_dec[path]++;
      end
      ACT_NDF: begin
        flag = 4'b1001;
        value = 10'(action_pointer[path]);
        realign(path);
      end

      // a new pointer sent plainly in three frames is taken at the third, whose row 3 starts the new alignment
      ACT_NEW: begin
        value = 10'(action_pointer[path]);
        new_sent[path]++;
        keep = new_sent[path] < 3;
        if (!keep) begin
          new_sent[path] = 0;
          realign(path);
        end
      end
      default: ;
    endcase
    if (!keep) begin
      action[path] = ACT_NONE;
    end
    if (master >= 0) begin
      h2_next[path] = 8'hFF;
      return 8'h93;
    end
    h2_next[path] = value[7:0];
    return {flag, 2'b00, value[9:8]};
  endfunction

  function automatic logic [7:0] line_byte(int port, int row, int column, int slot);
    int path;
    path = port * 12 + slot;
    if (column < 3) begin
      if (row == 0) begin
        return column == 0 ? 8'hF6 : column == 1 ? 8'h28 : 8'(slot + 1);
      end
      if (row != 3) begin
        return 8'h00;
      end
      if (column == 0) begin
        return pointer_h1(path);
      end
      if (column == 1) begin
        return h2_next[path];
      end
      return just[path] == 2 ? next_payload(path) : 8'h00;
    end
    if (row == 3 && column == 3 && just[path] == 1) begin
      return 8'h00;
    end
    return next_payload(path);
  endfunction

  // a cut ends the frame at cut_index and starts the next one there with the same pointers
  // an egress slot that decides less than 128 path bytes after position 0, where the writer realigns, sends the
  // first J1 stored after that position first, which for a pointer of 522 or more is the second SPE's
  function automatic void line_step(int port);
    int index;
    int path;
    if (!line_on[port]) begin
      in_byte[port] = 8'h00;
      in_pulse[port] = 1'b0;
      return;
    end
    index = in_index[port];
    if (index == cut_index[port]) begin
      cut_index[port] = -1;
      index = 0;
      for (int slot = 0; slot < 12; slot++) begin
        path = port * 12 + slot;
        await_j1(path, pointer[path] >= 522 ? fresh_spe + 1 : fresh_spe);
        restart_payload(path);
      end
    end
    in_byte[port] = line_byte(port, index / ROW_BYTES, (index % ROW_BYTES) / 12, index % 12);
    in_pulse[port] = index == 0;
    if (index == 0) begin
      in_frames[port]++;
      -> line_frame[port];
    end
    in_index[port] = (index + 1) % FRAME_BYTES;
  endfunction

  always @(negedge w_in_clk) begin
    line_step(0);
  end

  always @(negedge e_in_clk) begin
    line_step(1);
  end

  // sys_fp every 9720 eg_clk cycles, or placed at a west line byte
  int fp_count = 0;
  int fp_target = -1;
  bit fp_moved = 0;
  int fp_index [2];

  always @(negedge eg_clk) begin
    sys_fp <= 1'b0;
    if (fp_target >= 0 && in_index[0] == fp_target) begin
      sys_fp <= 1'b1;
      fp_index = in_index;
      fp_count = FRAME_BYTES;
      fp_target = -1;
      fp_moved = 1'b1;
      resync[0] = 1'b1;
      resync[1] = 1'b1;
    end else if (fp_count > 0) begin
      fp_count--;
      if (fp_count == 0) begin
        sys_fp <= 1'b1;
        fp_index = in_index;
        fp_count = FRAME_BYTES;
      end
    end
  end

  // egress slot state, slot s = lane x 12 + slot, fed by path source[s]
  localparam int KIND_UNKNOWN = 0;
  localparam int KIND_AIS = 1;
  localparam int KIND_VALID = 2;

  int         source [24];
  int         eg_index [2];
  int         eg_frames [2];
  bit         resync [2];
  event       lane_frame [2];

  int         kind [24];
  int         eg_pointer [24];
  int         eg_just [24];
  bit         continued [24];
  bit         after_ndf [24];
  bit         have_spe [24];
  int         current_spe [24];
  bit         allow [24];
  bit         armed [24];
  logic [7:0] h1_seen [24];
  logic [7:0] h2_seen [24];
  bit         members_checked = 1'b0;
  int         ndf_seen [24];
  int         ais_seen [24];
  int         last_ndf_pointer [24];
  int         bytes_ok [24];
  int         bytes_bad [24];
  int         bad_printed [24];
  int         good_run [24];
  int         await_spe [24];
  bit         await_ndf [24];
  int         await_ais [24];
  int         await_late [24];
  int         first_j1_good [24];

  int         pend_count [24];
  int         pend_offset [24][800];
  logic [7:0] pend_value [24][800];
  bit         pend_armed [24][800];

  function automatic void forget(int slot);
    kind[slot] = KIND_UNKNOWN;
    have_spe[slot] = 1'b0;
    continued[slot] = 1'b0;
    after_ndf[slot] = 1'b0;
    pend_count[slot] = 0;
    good_run[slot] = 0;
  endfunction

  function automatic void judge(int slot, bit check, int number, int spe_offset, logic [7:0] data);
    logic [7:0] expected;
    expected = spe_byte_value(source[slot], number, spe_offset);
    if (data == expected) begin
      good_run[slot]++;
      if (check) begin
        bytes_ok[slot]++;
      end
      return;
    end
    good_run[slot] = 0;
    if (!check) begin
      return;
    end
    bytes_bad[slot]++;
    if (bad_printed[slot] < 3) begin
      bad_printed[slot]++;
      fail($sformatf("egress slot %0d pointer %0d: SPE byte %0h, expected %0h (path %0d, SPE %0d, offset %0d)", slot,
                     eg_pointer[slot], data, expected, source[slot], number, spe_offset));
    end
  endfunction

  function automatic void window_start(int slot, logic [7:0] h1, logic [7:0] h2);
    logic [3:0] flag;
    int         value;
    flag = h1[7:4];
    value = int'({h1[1:0], h2});
    pend_count[slot] = 0;
    eg_just[slot] = 0;

    // path AIS
    if (h1 == 8'hFF && h2 == 8'hFF) begin
      if (armed[slot] && !allow[slot]) begin
        fail($sformatf("egress slot %0d sends path AIS on a steady path", slot));
      end
      ais_seen[slot]++;
      if (await_spe[slot] >= 0) begin
        await_ais[slot]++;
      end
      kind[slot] = KIND_AIS;
      have_spe[slot] = 1'b0;
      continued[slot] = 1'b0;
      return;
    end

    // new data
    if (flag == 4'b1001 && value <= 782) begin
      if (armed[slot] && !allow[slot]) begin
        fail($sformatf("egress slot %0d sends NDF with pointer %0d on a steady path (pointer was %0d)", slot, value,
                       eg_pointer[slot]));
      end
      ndf_seen[slot]++;
      last_ndf_pointer[slot] = value;
      if (await_spe[slot] >= 0) begin
        await_ndf[slot] = 1'b1;
      end
      kind[slot] = KIND_VALID;
      eg_pointer[slot] = value;
      have_spe[slot] = 1'b0;
      continued[slot] = 1'b0;
      after_ndf[slot] = 1'b1;
      return;
    end

    // normal pointer, increment or decrement
    if (flag == 4'b0110 && kind[slot] == KIND_VALID) begin
      if (value == eg_pointer[slot]) begin
        eg_just[slot] = 0;
      end else if (value == int'(10'(eg_pointer[slot]) ^ I_BITS)) begin
        eg_pointer[slot] = spe_mod(eg_pointer[slot] + 1);
        eg_just[slot] = 1;
      end else if (value == int'(10'(eg_pointer[slot]) ^ D_BITS)) begin
        eg_pointer[slot] = spe_mod(eg_pointer[slot] - 1);
        eg_just[slot] = 2;
      end else begin
        if (armed[slot]) begin
          fail($sformatf("egress slot %0d moves its pointer from %0d to %0d without NDF", slot, eg_pointer[slot], value));
        end
        forget(slot);
        return;
      end
      continued[slot] = have_spe[slot];
      return;
    end
    if (flag == 4'b0110 && value <= 782) begin
      if (armed[slot]) begin
        fail($sformatf("egress slot %0d sends pointer %0d without NDF after path AIS", slot, value));
      end
      kind[slot] = KIND_VALID;
      eg_pointer[slot] = value;
      have_spe[slot] = 1'b0;
      continued[slot] = 1'b0;
      return;
    end
    if (armed[slot]) begin
      fail($sformatf("egress slot %0d sends H1 %0h H2 %0h, neither a pointer nor path AIS", slot, h1, h2));
    end
    forget(slot);
  endfunction

  // payload byte at SPE position (H3 of a decrement frame is position -1)
  function automatic void payload_byte(int slot, int position, logic [7:0] data);
    int spe_offset;
    int number;
    if (kind[slot] == KIND_AIS) begin
      if (armed[slot] && data != 8'hFF) begin
        fail($sformatf("egress slot %0d SPE byte %0h in path AIS", slot, data));
      end
      return;
    end
    if (kind[slot] != KIND_VALID) begin
      return;
    end
    if (eg_just[slot] == 1 && position == 0) begin
      return;
    end

    // from its source's realign to its own NDF a slot sends, under its old pointer, the bytes stored at the old
    // positions, which from the realign on belong to no SPE that its pointer started, so none of them is judged
    if (await_spe[slot] >= 0 && !await_ndf[slot]) begin
      return;
    end
    spe_offset = spe_mod(position - eg_pointer[slot]);

    // J1: the SPE number follows on from the last J1, or after NDF it is the ingress SPE whose J1 was sent last
    if (spe_offset == 0) begin
      number = continued[slot] ? current_spe[slot] + 1 : last_j1[source[slot]];
      if (await_spe[slot] >= 0 && await_ndf[slot]) begin
        logic [7:0] expected;
        if (number > await_spe[slot] && number <= await_spe[slot] + await_late[slot]) begin
          await_spe[slot] = number;
        end
        expected = spe_byte_value(source[slot], await_spe[slot], 0);
        if (data != expected || number != await_spe[slot]) begin
          fail($sformatf("egress slot %0d: first J1 after its NDF (pointer %0d, %0d path AIS frames) is %0h, expected %0h, the J1 of SPE %0d, the first after the ingress NDF or realign (the bench dates this J1 to SPE %0d)",
                         slot, eg_pointer[slot], await_ais[slot], data, expected, await_spe[slot], number));
        end else begin
          first_j1_good[slot]++;
          note($sformatf("egress slot %0d: first J1 after its NDF (pointer %0d, %0d path AIS frames) is the J1 of SPE %0d",
                         slot, eg_pointer[slot], await_ais[slot], number));
        end
        await_spe[slot] = -1;
      end
      if (number < 0) begin
        forget(slot);
        return;
      end
      for (int i = 0; i < pend_count[slot]; i++) begin
        judge(slot, pend_armed[slot][i], number - 1, pend_offset[slot][i], pend_value[slot][i]);
      end
      pend_count[slot] = 0;
      after_ndf[slot] = 1'b0;
      current_spe[slot] = number;
      have_spe[slot] = 1'b1;
      continued[slot] = 1'b1;
      judge(slot, armed[slot], number, 0, data);
      return;
    end

    // bytes ahead of the first J1 after NDF belong to no SPE that a pointer started, so they are not judged
    if (continued[slot]) begin
      judge(slot, armed[slot], current_spe[slot], spe_offset, data);
    end else if (position < eg_pointer[slot] && !after_ndf[slot] && pend_count[slot] < 800) begin
      pend_offset[slot][pend_count[slot]] = spe_offset;
      pend_value[slot][pend_count[slot]] = data;
      pend_armed[slot][pend_count[slot]] = armed[slot];
      pend_count[slot]++;
    end
  endfunction

  // master slot of an egress group member, -1 for any other slot
  function automatic int slot_master(int slot);
    int master;
    int path;
    if (slot % 12 < 4) begin
      return -1;
    end
    master = slot - slot % 12 + slot % 4;
    path = source[master];
    return path % 12 < 4 && line_concat[path / 12][path % 12] ? master : -1;
  endfunction

  // a member sends the concatenation indication, or path AIS with its master, and moves as its master does
  function automatic void member_start(int slot, logic [7:0] h2);
    int         master;
    logic [7:0] h1;
    logic [7:0] expected;
    master = slot_master(slot);
    if (master < 0) begin
      window_start(slot, h1_seen[slot], h2);
      return;
    end
    h1 = h1_seen[slot];
    expected = h1_seen[master] == 8'hFF && h2_seen[master] == 8'hFF ? 8'hFF : 8'h93;
    if ((armed[slot] || members_checked) && (h1 != expected || h2 != 8'hFF)) begin
      fail($sformatf("egress slot %0d, member of slot %0d: H1 %0h H2 %0h, expected %0h ff", slot, master, h1, h2,
                     expected));
    end
    window_start(slot, h1_seen[master], h2_seen[master]);
  endfunction

  function automatic void egress_byte(int lane, int row, int column, int slot_index, logic [7:0] data);
    int slot;
    slot = lane * 12 + slot_index;
    if (column < 3) begin
      if (row != 3) begin
        return;
      end
      if (column == 0) begin
        h1_seen[slot] = data;
      end else if (column == 1) begin
        h2_seen[slot] = data;
        member_start(slot, data);
      end else if (kind[slot] == KIND_VALID && eg_just[slot] == 2) begin
        payload_byte(slot, -1, data);
      end else if (armed[slot] && kind[slot] != KIND_UNKNOWN && data != (kind[slot] == KIND_AIS ? 8'hFF : 8'h00)) begin
        fail($sformatf("egress slot %0d H3 %0h", slot, data));
      end
      return;
    end
    payload_byte(slot, row >= 3 ? (row - 3) * 87 + column - 3 : 522 + row * 87 + column - 3, data);
  endfunction

  function automatic void lane_break(int lane);
    for (int t = 0; t < 12; t++) begin
      forget(lane * 12 + t);
    end
  endfunction

  // lane rate: bytes of whole frames whose every SPE byte was judged right, per core cycle
  bit         measure_request [2];
  bit         measuring [2];
  int         measure_length;
  int         measured_frames [2];
  int         right_frames [2];
  int         mark_ok [2];
  int         mark_bad [2];
  longint     carried [2];
  longint     measure_cycles [2];

  always @(posedge core_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (measuring[lane]) begin
        measure_cycles[lane]++;
      end
    end
  end

  function automatic void measure_frame(int lane);
    int good;
    int bad;
    good = 0;
    bad = 0;
    for (int t = 0; t < 12; t++) begin
      good += bytes_ok[lane * 12 + t];
      bad += bytes_bad[lane * 12 + t];
    end
    if (measuring[lane]) begin
      if (eg_index[lane] == FRAME_BYTES && good - mark_ok[lane] == 12 * SPE_BYTES && bad == mark_bad[lane]) begin
        carried[lane] += FRAME_BYTES;
        right_frames[lane]++;
      end
      measured_frames[lane]++;
      if (measured_frames[lane] == measure_length) begin
        measuring[lane] = 1'b0;
      end
    end else if (measure_request[lane]) begin
      measure_request[lane] = 1'b0;
      measuring[lane] = 1'b1;
    end
    mark_ok[lane] = good;
    mark_bad[lane] = bad;
  endfunction

  // a moved sys_fp leaves the bytes up to the next frame start undefined
  function automatic void lane_sample(int lane, logic [7:0] data, logic frame);
    int index;
    if (frame) begin
      measure_frame(lane);
      if (eg_index[lane] >= 0 && eg_index[lane] != FRAME_BYTES) begin
        if (!resync[lane]) begin
          fail($sformatf("egress lane %0d frame of %0d bytes", lane, eg_index[lane]));
        end
        lane_break(lane);
      end
      resync[lane] = 1'b0;
      eg_index[lane] = 0;
      eg_frames[lane]++;
      -> lane_frame[lane];
    end
    if (eg_index[lane] < 0 || resync[lane]) begin
      return;
    end
    if (eg_index[lane] >= FRAME_BYTES) begin
      fail($sformatf("egress lane %0d sends no frame pulse after 9720 bytes", lane));
      eg_index[lane] = -1;
      lane_break(lane);
      return;
    end
    index = eg_index[lane];
    eg_index[lane]++;
    egress_byte(lane, index / ROW_BYTES, (index % ROW_BYTES) / 12, index % 12, data);
  endfunction

  always @(negedge eg_clk) begin
    lane_sample(0, w_out_data, w_out_frame);
    lane_sample(1, e_out_data, e_out_frame);
  end

  // SPI master, mode 0, one frame at a time from the main thread
  task automatic spi_frame(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data,
                           output logic [31:0] result);
    logic [63:0] bits;
    bits = {command, address, 8'h00, data};
    result = '0;
    spi_cs_n = 1'b0;
    for (int b = 0; b < 64; b++) begin
      spi_mosi = bits[63 - b];
      #49.0;
      if (b >= 32) begin
        result[63 - b] = spi_miso;
      end
      #1.0;
      spi_sclk = 1'b1;
      #50.0;
      spi_sclk = 1'b0;
    end
    #50.0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #250.0;
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    spi_frame(8'h02, address, data, ignored);
  endtask

  task automatic read_reg(input logic [15:0] address, output logic [31:0] data);
    spi_frame(8'h03, address, 32'h0, data);
  endtask

  // waits
  task automatic wait_lane_frames(input int lane, input int frames);
    repeat (frames) begin
      @(lane_frame[lane]);
    end
  endtask

  task automatic wait_line_row(input int port, input int row);
    @(line_frame[port]);
    #(real'(row * ROW_BYTES) * 12.8598);
  endtask

  // sys_fp placed at a west line byte, from which both lanes restart
  task automatic move_sys_fp(input int place);
    fp_moved = 1'b0;
    fp_target = place;
    while (!fp_moved) begin
      #(1000.0);
    end
  endtask

  // every slot of the mask valid with its last 200 SPE bytes right, within a number of frames
  task automatic settle(input string what, input logic [23:0] slots, input int frames);
    bit done;
    for (int f = 0; f <= frames; f++) begin
      done = 1'b1;
      for (int slot = 0; slot < 24; slot++) begin
        if (slots[slot] && (kind[slot] != KIND_VALID || good_run[slot] < 200)) begin
          done = 1'b0;
        end
      end
      if (done) begin
        note($sformatf("%s: every egress slot carries its path", what));
        return;
      end
      wait_lane_frames(0, 1);
    end
    for (int slot = 0; slot < 24; slot++) begin
      if (slots[slot] && (kind[slot] != KIND_VALID || good_run[slot] < 200)) begin
        fail($sformatf("%s: egress slot %0d does not carry path %0d after %0d frames (window kind %0d)", what, slot,
                       source[slot], frames, kind[slot]));
      end
    end
  endtask

  function automatic void set_armed(logic [23:0] slots, bit value);
    for (int slot = 0; slot < 24; slot++) begin
      if (slots[slot]) begin
        armed[slot] = value;
      end
    end
  endfunction

  function automatic void set_allow(logic [23:0] slots, bit value);
    for (int slot = 0; slot < 24; slot++) begin
      if (slots[slot]) begin
        allow[slot] = value;
      end
    end
  endfunction

  // map entries, then the commit, from which the bench judges each slot against its new path
  task automatic program_map(input int paths [24]);
    for (int slot = 0; slot < 24; slot++) begin
      write_reg(REG_MAP + 16'(slot), {26'd0, 1'b1, 1'(paths[slot] / 12), 4'(paths[slot] % 12)});
    end
    source = paths;
    lane_break(0);
    lane_break(1);
    write_reg(REG_MAP_COMMIT, 32'h1);
  endtask

  // reset, both lines with the given pointers, egress slots mapped by source
  task automatic bring_up(input int first_pulse);
    logic [31:0] value;
    rst_n = 1'b0;
    #1000.0;
    rst_n = 1'b1;
    #200.0;
    macro_checking = 1;
    for (int path = 0; path < 24; path++) begin
      if (line_master(path) >= 0) begin
        pointer[path] = pointer[line_master(path)];
      end
      restart_payload(path);
    end
    if ({line_concat[1], line_concat[0]} != 8'h00) begin
      write_reg(REG_CONCAT, {24'd0, line_concat[1], line_concat[0]});
    end
    fp_target = first_pulse;
    line_on[0] = 1'b1;
    line_on[1] = 1'b1;
    program_map(source);
    wait_lane_frames(0, 4);
    settle("bring-up", 24'hFFFFFF, 8);
    read_reg(REG_LOP_STATUS, value);
    if (value[23:0] != 24'h0) begin
      fail($sformatf("LOP_STATUS %h after bring-up", value));
    end
  endtask

  task automatic expect_ingress_pointer(input int path, input int expected);
    logic [31:0] value;
    read_reg(REG_INGRESS_POINTER + 16'(path), value);
    if (value[17:16] != 2'd0 || int'(value[9:0]) != expected) begin
      fail($sformatf("INGRESS_POINTER[%0d] reads %h, expected pointer %0d in state valid", path, value, expected));
    end
  endtask

  // NDF on a path in the frame after the next west frame start
  task automatic send_ndf(input int path, input int value);
    wait_line_row(path / 12, 1);
    action_pointer[path] = value;
    action[path] = ACT_NDF;
    while (action[path] != ACT_NONE) begin
      #(1000.0);
    end
  endtask

  // three equal new pointers without NDF on a path, from the frame after the next west frame start
  task automatic send_new(input int path, input int value);
    wait_line_row(path / 12, 1);
    action_pointer[path] = value;
    new_sent[path] = 0;
    action[path] = ACT_NEW;
    while (action[path] != ACT_NONE) begin
      #(1000.0);
    end
  endtask

  function automatic int decision_offset(int egress_pointer);
    return egress_pointer <= 128 ? 128 - egress_pointer : 911 - egress_pointer;
  endfunction

  // recentre after a realign: path 0 takes NDF to 750 while egress slot 0's H1 decision lies shortly after the
  // realign, at four phases, then path 12 and egress slot 12 on the east at the last of them
  task automatic run_recentre();
    int places [5] = '{128, 344, 656, 1112, 1112};
    int paths [5] = '{0, 0, 0, 0, 12};
    int trials [24];
    note("recentre: paths 0 and 12 at pointer 357 take NDF to 750, egress slot 0 decides at four phases after the realign and slot 12 at one");
    for (int path = 0; path < 24; path++) begin
      pointer[path] = (path * 131 + 50) % SPE_BYTES;
      trials[path] = 0;
    end
    pointer[0] = 357;
    pointer[12] = 357;
    bring_up(places[0]);
    set_armed(24'hFFFFFF, 1'b1);
    set_allow(24'hFFFFFF, 1'b0);

    // egress slot s carries path s
    for (int trial = 0; trial < 5; trial++) begin
      int path;
      int lane;
      int ndf_before;
      int decided;
      path = paths[trial];
      lane = path / 12;

      // egress frame placed against the west frame, every slot recentres after the restart
      if (trial > 0 && places[trial] != places[trial - 1]) begin
        set_allow(24'hFFFFFF, 1'b1);
        move_sys_fp(places[trial]);
        wait_lane_frames(0, 3);
        settle($sformatf("trial %0d, sys_fp at west byte %0d", trial, places[trial]), 24'hFFFFFF, 4);
        set_allow(24'hFFFFFF, 1'b0);
      end

      // the realign under test
      ndf_before = ndf_seen[path];
      allow[path] = 1'b1;
      send_ndf(path, 750);
      expect_ingress_pointer(path, 750);
      wait_lane_frames(lane, 3);
      if (ndf_seen[path] == ndf_before) begin
        fail($sformatf("trial %0d: egress slot %0d sent no NDF within 3 frames of the ingress NDF", trial, path));
      end else begin
        decided = decision_offset(last_ndf_pointer[path]) - (SPE_BYTES - 750);
        note($sformatf("trial %0d: slot %0d recentred with pointer %0d, its decision came %0d path-%0d bytes after the realign",
                       trial, path, last_ndf_pointer[path], decided, path));
        if (decided < 1 || decided > 95) begin
          fail($sformatf("trial %0d: the decision came %0d path-%0d bytes after the realign, outside the 1 to 95 this trial places it in",
                         trial, decided, path));
        end
      end
      if (await_spe[path] >= 0) begin
        fail($sformatf("trial %0d: egress slot %0d showed no J1 after its NDF", trial, path));
        await_spe[path] = -1;
      end
      allow[path] = 1'b0;
      wait_lane_frames(lane, 3);

      // back to 357, a realign whose recentre needs no wait
      allow[path] = 1'b1;
      send_ndf(path, 357);
      wait_lane_frames(lane, 3);
      if (await_spe[path] >= 0) begin
        fail($sformatf("trial %0d: egress slot %0d showed no J1 after its NDF back to 357", trial, path));
        await_spe[path] = -1;
      end
      allow[path] = 1'b0;
      wait_lane_frames(lane, 1);
      trials[path]++;
    end
    for (int path = 0; path < 24; path++) begin
      if (first_j1_good[path] != 2 * trials[path]) begin
        fail($sformatf("egress slot %0d: %0d of %0d first J1 checks passed", path, first_j1_good[path],
                       2 * trials[path]));
      end
    end
  endtask

  // a frame of one port cut at a row and column and the next started there with the same pointers; every slot of
  // that side recentres within three frames, sends the first J1 stored after the realign first, and then carries
  // its path for four frames
  task automatic reframe(input int port, input int row, input int column);
    int before_ok [24];
    int before_bad [24];
    int ndf_before [24];
    int ais_before [24];
    int place;
    int first;
    logic [31:0] value;
    place = row * ROW_BYTES + column * 12;
    first = 12 * port;
    for (int slot = 0; slot < 24; slot++) begin
      ndf_before[slot] = ndf_seen[slot];
    end
    wait_line_row(port, row - 1);
    cut_index[port] = place;
    for (int slot = 0; slot < 24; slot++) begin
      ais_before[slot] = ais_seen[slot];
    end
    set_armed(24'hFFF << first, 1'b0);
    set_allow(24'hFFF << first, 1'b1);
    note($sformatf("%s frame cut in row %0d, column %0d, the last sys_fp %0d line bytes after the cut's place",
                   port == 0 ? "west" : "east", row, column, (fp_index[port] - place + FRAME_BYTES) % FRAME_BYTES));
    wait_lane_frames(port, 3);
    for (int slot = first; slot < first + 12; slot++) begin
      if (ndf_seen[slot] == ndf_before[slot]) begin
        fail($sformatf("egress slot %0d did not recentre within 3 frames of the reframe", slot));
      end else begin
        note($sformatf("egress slot %0d recentred with pointer %0d after %0d path AIS frames (path pointer %0d)", slot,
                       last_ndf_pointer[slot], ais_seen[slot] - ais_before[slot], pointer[slot]));
      end
      if (await_spe[slot] >= 0) begin
        fail($sformatf("egress slot %0d showed no J1 after its NDF", slot));
        await_spe[slot] = -1;
      end
    end

    // then every byte under its pointer, for four frames
    for (int slot = 0; slot < 24; slot++) begin
      before_ok[slot] = bytes_ok[slot];
      before_bad[slot] = bytes_bad[slot];
    end
    set_allow(24'hFFF << first, 1'b0);
    set_armed(24'hFFF << first, 1'b1);
    wait_lane_frames(port, 4);
    for (int slot = 0; slot < 24; slot++) begin
      int good;
      int bad;
      good = bytes_ok[slot] - before_ok[slot];
      bad = bytes_bad[slot] - before_bad[slot];
      if (bad > 0 || good < 4 * 700) begin
        fail($sformatf("egress slot %0d: %0d SPE bytes right and %0d wrong in the four frames from the third after the %s cut",
                       slot, good, bad, port == 0 ? "west" : "east"));
      end
    end
    read_reg(REG_LOP_STATUS, value);
    if (value[23:0] != 24'h0) begin
      fail($sformatf("LOP_STATUS %h after the %s reframe", value, port == 0 ? "west" : "east"));
    end
  endtask

  // reframe: a framer cuts a frame and starts the next with the same pointers, first on the west in row 5, then on
  // the east in row 4 with STS-3 0 of the east an STS-3c group
  task automatic run_reframe();
    int justified [7] = '{1, 4, 9, 12, 14, 19, 22};
    logic [31:0] value;
    int ndf_steady [24];
    int ais_steady [24];
    note("reframe: steady frames with justifications, then a west frame cut in row 5 and an east frame cut in row 4 with unchanged pointers");
    for (int path = 0; path < 24; path++) begin
      pointer[path] = (path * 67 + 30) % SPE_BYTES;
    end
    line_concat[1] = 4'b0001;
    pointer[12] = 760;

    // sys_fp 344 bytes after the west cut's place, so the west recentres come about 24 path bytes after position 0;
    // the east line starts with the west, so sys_fp comes about 944 bytes after the east cut's place and the east
    // recentres come about 74 path bytes after position 0, before the group's J1 at pointer 759 is stored under the
    // new alignment
    bring_up(5 * ROW_BYTES + 40 * 12 + 344);

    // the group stays valid, so its member words are judged through the recentres as well
    members_checked = 1'b1;
    set_armed(24'hFFFFFF, 1'b1);
    set_allow(24'hFFFFFF, 1'b0);
    for (int slot = 0; slot < 24; slot++) begin
      ndf_steady[slot] = ndf_seen[slot];
      ais_steady[slot] = ais_seen[slot];
    end

    // steady frames: increments and decrements four frames apart, none may move an egress slot
    foreach (justified[i]) begin
      read_reg(REG_COUNTER + 16'(justified[i]), value);
      read_reg(REG_COUNTER + 16'(24 + justified[i]), value);
    end
    for (int frame = 0; frame < 12; frame++) begin
      wait_line_row(0, 1);
      foreach (justified[i]) begin
        if ((frame + i) % 4 == 0) begin
          action[justified[i]] = ((frame + i) / 4) % 2 == 0 ? ACT_INC : ACT_DEC;
        end
      end
    end
    wait_lane_frames(0, 2);
    foreach (justified[i]) begin
      int path;
      path = justified[i];
      read_reg(REG_COUNTER + 16'(path), value);
      if (int'(value) != sent_inc[path]) begin
        fail($sformatf("path %0d: %0d increments accepted of %0d sent", path, value, sent_inc[path]));
      end
      read_reg(REG_COUNTER + 16'(24 + path), value);
      if (int'(value) != sent_dec[path]) begin
        fail($sformatf("path %0d: %0d decrements accepted of %0d sent", path, value, sent_dec[path]));
      end
    end
    for (int slot = 0; slot < 24; slot++) begin
      if (ndf_seen[slot] != ndf_steady[slot] || ais_seen[slot] != ais_steady[slot]) begin
        fail($sformatf("egress slot %0d: %0d NDF and %0d path AIS frames in the steady frames", slot,
                       ndf_seen[slot] - ndf_steady[slot], ais_seen[slot] - ais_steady[slot]));
      end
    end
    note("steady frames: no egress slot left its pointer");

    reframe(0, 5, 40);
    reframe(1, 4, 80);
  endtask

  // one path on many slots at the rated clocks: the slots that path 19 (east slot 7, bank 1) feeds all recentre in
  // the egress frame after each realign of it, NDF and three equal new pointers in turn, at pointers that move the
  // recentre's word through the columns; every byte is judged and no lane may restart
  localparam int BROADCAST = 19;

  task automatic broadcast_events(input string what, input logic [23:0] fed, input int events);
    // each plain new pointer has no majority of inverted I or D bits against the pointer before it, which would make
    // it an increment or decrement
    int targets [8] = '{750, 42, 401, 241, 689, 97, 540, 340};
    int ndf_before [24];
    logic [31:0] value;
    for (int index = 0; index < events; index++) begin
      int  target;
      bit  plain;
      string kind_text;
      target = targets[index % 8];
      plain = index % 2 == 1;
      kind_text = plain ? "three equal new pointers" : "NDF";
      for (int slot = 0; slot < 24; slot++) begin
        ndf_before[slot] = ndf_seen[slot];
      end
      write_reg(REG_EVENT_LATCH, 32'h1F);
      set_allow(fed, 1'b1);
      if (plain) begin
        if ($countones((10'(pointer[BROADCAST]) ^ 10'(target)) & I_BITS) >= 3
            || $countones((10'(pointer[BROADCAST]) ^ 10'(target)) & D_BITS) >= 3) begin
          fail($sformatf("bench error: new pointer %0d is an adjustment pattern against %0d", target,
                         pointer[BROADCAST]));
        end
        send_new(BROADCAST, target);
      end else begin
        send_ndf(BROADCAST, target);
      end
      expect_ingress_pointer(BROADCAST, target);

      // a slot that decides more than 128 bytes after the new J1 was stored starts at the next SPE's J1
      for (int slot = 0; slot < 24; slot++) begin
        if (fed[slot]) begin
          await_late[slot] = 1;
        end
      end
      wait_lane_frames(0, 3);
      for (int slot = 0; slot < 24; slot++) begin
        if (fed[slot] && ndf_seen[slot] == ndf_before[slot]) begin
          fail($sformatf("%s, %s to %0d: egress slot %0d sent no NDF within 3 frames", what, kind_text, target, slot));
        end
        if (fed[slot] && await_spe[slot] >= 0) begin
          fail($sformatf("%s, %s to %0d: egress slot %0d showed no J1 after its NDF", what, kind_text, target, slot));
          await_spe[slot] = -1;
        end
      end
      read_reg(REG_EVENT_LATCH, value);
      if (value[3:2] != 2'b00) begin
        fail($sformatf("%s, %s to %0d: EVENT_LATCH %h, egress lane restart", what, kind_text, target, value[4:0]));
      end else begin
        note($sformatf("%s, %s to %0d: every fed slot recentred, no lane restart", what, kind_text, target));
      end
      set_allow(fed, 1'b0);
      wait_lane_frames(0, 1);
    end
  endtask

  // after a map switch the slots that then all recentre together must not restart a lane; the bench takes a
  // switched slot's path from its first frame with a pointer, so the frames of the switch itself go unjudged
  task automatic broadcast_after(input string what, input logic [23:0] fed);
    logic [31:0] value;
    wait_lane_frames(0, 3);
    read_reg(REG_EVENT_LATCH, value);
    if (value[3:2] != 2'b00) begin
      fail($sformatf("%s: EVENT_LATCH %h, egress lane restart in the frames after", what, value[4:0]));
    end
    settle(what, fed, 4);
  endtask

  task automatic run_broadcast();
    int lane_only [24];
    int everywhere [24];
    note($sformatf("broadcast: path %0d on every slot of lane 0, then on all 24 slots, core period %0.4f ns",
                   BROADCAST, 2.0 * core_half));
    for (int path = 0; path < 24; path++) begin
      pointer[path] = (path * 131 + 50) % SPE_BYTES;
    end
    for (int slot = 0; slot < 24; slot++) begin
      lane_only[slot] = slot < 12 ? BROADCAST : slot - 12;
      everywhere[slot] = BROADCAST;
    end

    // the 12 slots of lane 0 on the path, lane 1's slots on the west paths
    source = lane_only;
    bring_up(344);
    set_armed(24'hFFFFFF, 1'b1);
    set_allow(24'hFFFFFF, 1'b0);
    broadcast_events("lane 0 on one path", 24'h000FFF, 8);

    // a map switch puts every slot on the path, and lane 1's slots recentre together
    write_reg(REG_EVENT_LATCH, 32'h1F);
    set_armed(24'hFFFFFF, 1'b0);
    set_allow(24'hFFFFFF, 1'b1);
    program_map(everywhere);
    broadcast_after("map switch to one path on all 24 slots", 24'hFFFFFF);
    set_armed(24'hFFFFFF, 1'b1);
    set_allow(24'hFFFFFF, 1'b0);
    broadcast_events("all 24 slots on one path", 24'hFFFFFF, 8);

    // sys_fp moved: both lanes restart on purpose and every slot recentres together
    restart_lanes("sys_fp moved with all 24 slots on one path", 5000);
    broadcast_events("all 24 slots on one path after the restart", 24'hFFFFFF, 8);
  endtask

  // egress capacity: both lanes measured over whole frames with every slot judged at its pointer
  task automatic measure_lanes(input string what, input int frames);
    logic [31:0] value;
    int ndf_mark [24];
    int ais_mark [24];
    real rate [2];
    real limit;
    set_armed(24'hFFFFFF, 1'b1);
    set_allow(24'hFFFFFF, 1'b0);
    write_reg(REG_EVENT_LATCH, 32'h1F);
    write_reg(REG_STORE_LATCH, 32'hFFFFFF);
    for (int slot = 0; slot < 24; slot++) begin
      ndf_mark[slot] = ndf_seen[slot];
      ais_mark[slot] = ais_seen[slot];
    end
    measure_length = frames;
    for (int lane = 0; lane < 2; lane++) begin
      measured_frames[lane] = 0;
      right_frames[lane] = 0;
      carried[lane] = 0;
      measure_cycles[lane] = 0;
      measure_request[lane] = 1'b1;
    end

    // a lane that stops sending frame pulses ends the wait after a bounded time
    limit = $realtime + real'(frames + 3) * 125000.0;
    while ((measure_request[0] || measure_request[1] || measuring[0] || measuring[1]) && $realtime < limit) begin
      #(1000.0);
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (measured_frames[lane] != frames) begin
        fail($sformatf("%s: egress lane %0d sent %0d whole frames of the %0d to measure", what, lane,
                       measured_frames[lane], frames));
      end
      measure_request[lane] = 1'b0;
      measuring[lane] = 1'b0;
    end

    read_reg(REG_EVENT_LATCH, value);
    note($sformatf("%s: EVENT_LATCH %h after the measured frames", what, value[4:0]));
    if (value[3:2] != 2'b00) begin
      fail($sformatf("%s: EVENT_LATCH %h, egress lane restart in the measured frames", what, value[4:0]));
    end
    read_reg(REG_STORE_LATCH, value);
    note($sformatf("%s: STORE_LATCH %h after the measured frames", what, value[23:0]));
    if (value[23:0] != 24'h0) begin
      fail($sformatf("%s: STORE_LATCH %h, egress slots recentred in the measured frames", what, value[23:0]));
    end
    for (int slot = 0; slot < 24; slot++) begin
      if (ndf_seen[slot] != ndf_mark[slot] || ais_seen[slot] != ais_mark[slot]) begin
        fail($sformatf("%s: egress slot %0d sent %0d NDF and %0d path AIS frames after settling", what, slot,
                       ndf_seen[slot] - ndf_mark[slot], ais_seen[slot] - ais_mark[slot]));
      end
    end

    for (int lane = 0; lane < 2; lane++) begin
      rate[lane] = measure_cycles[lane] > 0 ? real'(carried[lane]) / real'(measure_cycles[lane]) : 0.0;
      note($sformatf("%s: egress lane %0d carried %0d of %0d frames right, %0d bytes in %0d core cycles, %0.5f bytes per cycle",
                     what, lane, right_frames[lane], measured_frames[lane], carried[lane], measure_cycles[lane], rate[lane]));
      if (right_frames[lane] != frames) begin
        fail($sformatf("%s: egress lane %0d carried %0d of %0d measured frames right", what, lane, right_frames[lane],
                       frames));
      end
    end
    // the bound of 0.99 is judged by scripts/egress_capacity.py over the loads that it runs
    $display("FIGURE egress_bytes_per_cycle %0.5f", rate[0] < rate[1] ? rate[0] : rate[1]);
    if (rate[0] < load - 0.001 || rate[1] < load - 0.001) begin
      fail($sformatf("%s: egress lanes carried %0.5f and %0.5f bytes per core cycle at a load of %0.5f", what, rate[0],
                     rate[1], load));
    end
  endtask

  // capacity run: each map is written right after reset, and in the measured frames its slots recentre after the
  // paths are acquired, after NDF on groups of its paths, after a map switch and after sys_fp is moved; any lane
  // restart but the one that a sys_fp placement causes, any wrong byte and any slot left unsettled fails the map
  localparam int MAPS = 8;

  int    phase = 0;
  int unsigned seed = 0;
  int unsigned draw_state;
  int    realign_steps = 4;
  int    first_frame;
  int    maps_run = 0;
  int    maps_failed = 0;
  string failed_step;

  function automatic string map_text(int paths [24]);
    string text;
    text = "";
    for (int slot = 0; slot < 24; slot++) begin
      text = {text, $sformatf(" %0d", paths[slot])};
    end
    return text;
  endfunction

  function automatic string group_text(int paths [$]);
    string text;
    text = "";
    foreach (paths[i]) begin
      if (i > 0) begin
        text = {text, " "};
      end
      text = {text, $sformatf("%0d", paths[i])};
    end
    return text;
  endfunction

  function automatic logic [23:0] fed_slots(int paths [$]);
    logic [23:0] fed;
    fed = '0;
    for (int slot = 0; slot < 24; slot++) begin
      foreach (paths[i]) begin
        if (source[slot] == paths[i]) begin
          fed[slot] = 1'b1;
        end
      end
    end
    return fed;
  endfunction

  // +seed=S, S above 0, draws a map's placements from S and the map's index (xorshift32): both sys_fp bytes, every
  // pointer, pointer events after acquisition, and each NDF's frame, paths and targets; 0 .. span-1
  function automatic int draw(int span);
    draw_state ^= draw_state << 13;
    draw_state ^= draw_state >> 17;
    draw_state ^= draw_state << 5;
    return int'(draw_state % int'(span));
  endfunction

  // only the bits that were read are cleared, so a restart after the read stays latched
  task automatic check_restart(input string what);
    logic [31:0] value;
    read_reg(REG_EVENT_LATCH, value);
    note($sformatf("%s: EVENT_LATCH %h", what, value[4:0]));
    if (value[3:2] != 2'b00) begin
      fail($sformatf("%s: EVENT_LATCH %h, egress lane restart", what, value[4:0]));
    end
    if (value[4:0] != 5'h0) begin
      write_reg(REG_EVENT_LATCH, {27'd0, value[4:0]});
    end
  endtask

  // the chip and the bench's line and lane state from reset, both lines off until the map is written
  task automatic capacity_bring_up(input string what, input int paths [24], input int first_pulse);
    logic [31:0] value;
    set_armed(24'hFFFFFF, 1'b0);
    line_on[0] = 1'b0;
    line_on[1] = 1'b0;
    fp_target = -1;
    fp_count = 0;
    macro_checking = 0;
    #1000.0;
    for (int port = 0; port < 2; port++) begin
      in_index[port] = 0;
      cut_index[port] = -1;
      eg_index[port] = -1;
      resync[port] = 1'b1;
    end
    for (int path = 0; path < 24; path++) begin
      action[path] = ACT_NONE;
      new_sent[path] = 0;
      await_spe[path] = -1;
      await_late[path] = 0;
      bad_printed[path] = 0;
      restart_payload(path);
    end
    rst_n = 1'b0;
    lane_break(0);
    lane_break(1);
    #1000.0;
    rst_n = 1'b1;
    #200.0;
    macro_checking = 1;
    set_armed(24'hFFFFFF, 1'b1);
    set_allow(24'hFFFFFF, 1'b1);
    program_map(paths);

    // the first sys_fp restarts both lanes, whose latch bits are cleared a frame later
    line_on[0] = 1'b1;
    line_on[1] = 1'b1;
    first_frame = in_frames[0] + 1;
    move_sys_fp(first_pulse);
    wait_lane_frames(0, 1);
    write_reg(REG_EVENT_LATCH, 32'h1F);

    // every path acquired, every slot recentred onto it
    wait_lane_frames(0, 3);
    settle(what, 24'hFFFFFF, 8);
    check_restart(what);
    read_reg(REG_LOP_STATUS, value);
    if (value[23:0] != 24'h0) begin
      fail($sformatf("%s: LOP_STATUS %h", what, value));
    end
    set_allow(24'hFFFFFF, 1'b0);

    // a seeded run gives each path one increment or decrement at a drawn frame of the next eight; none moves an
    // egress slot
    if (seed != 0) begin
      int event_frame [24];
      int event_kind [24];
      for (int path = 0; path < 24; path++) begin
        event_frame[path] = draw(8);
        event_kind[path] = draw(2) == 0 ? ACT_INC : ACT_DEC;
      end
      for (int frame = 0; frame < 8; frame++) begin
        wait_line_row(0, 1);
        for (int path = 0; path < 24; path++) begin
          if (event_frame[path] == frame) begin
            action[path] = event_kind[path];
          end
        end
      end
      wait_lane_frames(0, 2);
      settle($sformatf("%s, pointer events", what), 24'hFFFFFF, 4);
      check_restart($sformatf("%s, pointer events", what));
    end
  endtask

  // NDF on a group of paths in one frame, each path to a pointer 200 to 700 bytes from its own; a path writes 783
  // bytes a frame, so the byte of its store word at which its slots recentre moves by three a frame, and the NDF
  // of step k goes out in a west frame k (mod 4) frames after the lines started
  task automatic capacity_realign(input string name, input int paths [$], input int step);
    int ndf_before [24];
    int targets [$];
    string what;
    logic [23:0] fed;
    fed = fed_slots(paths);
    for (int slot = 0; slot < 24; slot++) begin
      ndf_before[slot] = ndf_seen[slot];
    end
    set_allow(fed, 1'b1);
    wait_line_row(0, 1);
    if (seed != 0) begin
      repeat (draw(4)) begin
        wait_line_row(0, 1);
      end
    end else begin
      while ((in_frames[0] - first_frame) % 4 != step % 4) begin
        wait_line_row(0, 1);
      end
    end
    foreach (paths[i]) begin
      targets.push_back((pointer[paths[i]] + 200 + (seed != 0 ? draw(500) : (97 * (i + step) + 53 * phase) % 500))
                        % SPE_BYTES);
      action_pointer[paths[i]] = targets[i];
      action[paths[i]] = ACT_NDF;
    end
    failed_step = $sformatf("NDF %0d, paths %s to %s", step + 1, group_text(paths), group_text(targets));
    what = $sformatf("%s, %s", name, failed_step);
    foreach (paths[i]) begin
      while (action[paths[i]] != ACT_NONE) begin
        #(1000.0);
      end
    end
    foreach (paths[i]) begin
      expect_ingress_pointer(paths[i], targets[i]);
    end

    // a slot that decides more than 128 bytes after the new J1 was stored starts at the next SPE's J1
    for (int slot = 0; slot < 24; slot++) begin
      if (fed[slot]) begin
        await_late[slot] = 1;
      end
    end
    wait_lane_frames(0, 3);
    for (int slot = 0; slot < 24; slot++) begin
      if (fed[slot] && ndf_seen[slot] == ndf_before[slot]) begin
        fail($sformatf("%s: egress slot %0d sent no NDF within 3 frames", what, slot));
      end
      if (fed[slot] && await_spe[slot] >= 0) begin
        fail($sformatf("%s: egress slot %0d showed no J1 after its NDF", what, slot));
        await_spe[slot] = -1;
      end
    end
    settle(what, 24'hFFFFFF, 4);
    check_restart(what);
    set_allow(fed, 1'b0);
  endtask

  // a map switch: the bench cannot judge a slot from the commit to the first H1 after its lane switches, which
  // is at the latest the H1 of the second lane frame that starts after the commit
  task automatic capacity_switch(input string what, input int paths [24]);
    set_armed(24'hFFFFFF, 1'b0);
    set_allow(24'hFFFFFF, 1'b1);
    program_map(paths);
    wait_lane_frames(0, 2);
    #(real'(4 * ROW_BYTES) * 12.86);
    set_armed(24'hFFFFFF, 1'b1);
    wait_lane_frames(0, 1);
    settle(what, 24'hFFFFFF, 4);
    check_restart(what);
    set_allow(24'hFFFFFF, 1'b0);
  endtask

  // sys_fp moved: both lanes restart on purpose, and their latch bits are cleared after the frame of the move
  task automatic restart_lanes(input string what, input int place);
    set_allow(24'hFFFFFF, 1'b1);
    move_sys_fp(place);
    wait_lane_frames(0, 1);
    write_reg(REG_EVENT_LATCH, 32'h1F);
    wait_lane_frames(0, 3);
    settle(what, 24'hFFFFFF, 4);
    check_restart(what);
    set_allow(24'hFFFFFF, 1'b0);
  endtask

  task automatic capacity_map(input string name, input int index, input int first [24], input int second [24],
                              input int groups [2][6], input int first_pulse, input int moved_pulse);
    int place;
    int moved;
    failure_mark = failures;
    first_failure = "";
    printed = 0;
    failed_step = "bring-up";
    place = (first_pulse + 997 * phase) % FRAME_BYTES;
    moved = (moved_pulse + 997 * phase) % FRAME_BYTES;
    if (seed != 0) begin
      draw_state = (seed * 32'd2654435761) ^ (32'(index + 1) * 32'd40503) ^ 32'h5A5A5A5A;
      if (draw_state == 0) begin
        draw_state = 32'h1;
      end
      place = draw(FRAME_BYTES);
      moved = draw(FRAME_BYTES);
    end
    note($sformatf("map %s: slots 0 to 23 carry%s, switched to%s; sys_fp at west byte %0d, moved to %0d", name,
                   map_text(first), map_text(second), place, moved));
    for (int path = 0; path < 24; path++) begin
      pointer[path] = seed != 0 ? draw(SPE_BYTES) : (path * 131 + 50 + 61 * maps_run + 29 * phase) % SPE_BYTES;
    end
    capacity_bring_up($sformatf("%s, bring-up", name), first, place);

    // a map ends at its first failing step, since a lane that restarts once mostly keeps restarting; the two
    // groups take NDF in turn, a group ends at its first negative entry, and the bound is a variable so that the
    // loop stays a loop
    for (int step = 0; step < realign_steps && failures == failure_mark; step++) begin
      int paths [$];
      for (int i = 0; i < 6 && groups[step % 2][i] >= 0; i++) begin
        paths.push_back(groups[step % 2][i]);
      end

      // a seeded run takes NDF on a drawn part of a group of several paths, one path at least
      if (seed != 0 && paths.size() > 1) begin
        int part [$];
        foreach (paths[i]) begin
          if (draw(2) == 0) begin
            part.push_back(paths[i]);
          end
        end
        if (part.size() == 0) begin
          part.push_back(paths[draw(paths.size())]);
        end
        paths = part;
      end
      capacity_realign(name, paths, step);
    end
    if (failures == failure_mark) begin
      failed_step = "map switch";
      capacity_switch($sformatf("%s, map switch", name), second);
    end
    if (failures == failure_mark) begin
      failed_step = "sys_fp moved";
      restart_lanes($sformatf("%s, sys_fp moved", name), moved);
    end
    if (failures == failure_mark) begin
      failed_step = "settled frames";
      measure_lanes(name, 2);
    end
    maps_run++;
    if (failures == failure_mark) begin
      $display("MAP %s: passed", name);
    end else begin
      maps_failed++;
      $display("MAP %s: failed at %s, %0d failures, the first: %s", name, failed_step,
               failures - failure_mark, first_failure);
    end
  endtask

  // one path on every slot, the four paths of one bank on every slot, runs of four slots on the paths of one
  // bank in four orders, and a shuffled map, each switched to another map of its kind; the groups of paths take
  // NDF together, the first of each crowded map being a whole run
  task automatic run_capacity();
    string names [MAPS] = '{"one path 19", "one path 0", "bank 1 on every slot", "crowded a", "crowded b",
                            "crowded c", "crowded d", "shuffled"};
    int maps [MAPS][24] = '{
      '{24{19}},
      '{24{0}},
      '{1, 7, 13, 19, 1, 7, 13, 19, 1, 7, 13, 19, 1, 7, 13, 19, 1, 7, 13, 19, 1, 7, 13, 19},
      '{0, 6, 12, 18, 1, 7, 13, 19, 2, 8, 14, 20, 3, 9, 15, 21, 4, 10, 16, 22, 5, 11, 17, 23},
      '{13, 19, 7, 1, 14, 2, 8, 20, 18, 12, 6, 0, 21, 3, 15, 9, 17, 23, 5, 11, 4, 10, 16, 22},
      '{23, 17, 11, 5, 22, 16, 10, 4, 21, 15, 9, 3, 20, 14, 8, 2, 19, 13, 7, 1, 18, 12, 6, 0},
      '{15, 21, 3, 9, 6, 12, 18, 0, 22, 4, 10, 16, 19, 1, 7, 13, 11, 17, 23, 5, 20, 2, 8, 14},
      '{21, 2, 17, 7, 5, 10, 11, 18, 0, 12, 23, 15, 9, 4, 6, 13, 20, 3, 8, 14, 22, 16, 1, 19}
    };
    int switched [MAPS][24] = '{
      '{24{6}},
      '{24{23}},
      '{4, 10, 16, 22, 4, 10, 16, 22, 4, 10, 16, 22, 4, 10, 16, 22, 4, 10, 16, 22, 4, 10, 16, 22},
      '{13, 19, 7, 1, 14, 2, 8, 20, 18, 12, 6, 0, 21, 3, 15, 9, 17, 23, 5, 11, 4, 10, 16, 22},
      '{23, 17, 11, 5, 22, 16, 10, 4, 21, 15, 9, 3, 20, 14, 8, 2, 19, 13, 7, 1, 18, 12, 6, 0},
      '{15, 21, 3, 9, 6, 12, 18, 0, 22, 4, 10, 16, 19, 1, 7, 13, 11, 17, 23, 5, 20, 2, 8, 14},
      '{0, 6, 12, 18, 1, 7, 13, 19, 2, 8, 14, 20, 3, 9, 15, 21, 4, 10, 16, 22, 5, 11, 17, 23},
      '{8, 15, 3, 22, 11, 0, 19, 6, 14, 1, 20, 9, 17, 4, 23, 12, 5, 18, 2, 13, 7, 21, 10, 16}
    };
    int groups [MAPS][2][6] = '{
      '{'{19, -1, -1, -1, -1, -1}, '{19, -1, -1, -1, -1, -1}},
      '{'{0, -1, -1, -1, -1, -1}, '{0, -1, -1, -1, -1, -1}},
      '{'{1, 7, 13, 19, -1, -1}, '{7, 19, -1, -1, -1, -1}},
      '{'{0, 6, 12, 18, -1, -1}, '{1, 8, 15, 22, 5, 12}},
      '{'{13, 19, 7, 1, -1, -1}, '{18, 14, 3, 4, 11, 7}},
      '{'{20, 14, 8, 2, -1, -1}, '{0, 1, 2, 3, 4, 5}},
      '{'{6, 12, 18, 0, -1, -1}, '{19, 20, 21, 22, 23, 18}},
      '{'{2, 8, 14, 20, -1, -1}, '{6, 7, 8, 9, 10, 11}}
    };
    int first_pulses [MAPS] = '{344, 2000, 656, 8200, 1112, 3700, 5555, 7000};
    int moved_pulses [MAPS] = '{5000, 7300, 4444, 1500, 6000, 9100, 200, 2345};
    int count;

    // +phase=N moves every sys_fp by 997 N line bytes, every pointer by 29 N and the NDF targets; +seed=S, S above
    // 0, draws them instead; +maps=N runs the first N maps only, and the bound stays a variable so that the loop is
    // not unrolled
    count = MAPS;
    if ($value$plusargs("phase=%d", phase)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("maps=%d", count)) begin
    end
    $display("MAPS %0d", count);
    note($sformatf("capacity: core period %0.4f ns, line period 12.8598 ns, eg_clk period 12.86 ns, phase %0d, seed %0d",
                   2.0 * core_half, phase, seed));
    for (int index = 0; index < count; index++) begin
      capacity_map(names[index], index, maps[index], switched[index], groups[index], first_pulses[index],
                   moved_pulses[index]);
    end
    note($sformatf("capacity: %0d of %0d maps failed", maps_failed, maps_run));
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end

    // the core period is the load times the line period, its half rounded up to the 1 ps step, so the lines
    // bring a little more than the load (0.99006 for 0.99)
    if (test_name == "capacity") begin
      if ($value$plusargs("load=%f", load)) begin
      end
      core_half = $ceil(load * 12859.8 / 2.0) / 1000.0;
      load = 2.0 * core_half / 12.8598;
    end
    rst_n = 1'b1;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b0;
    spi_mosi = 1'b0;
    sys_fp = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    for (int port = 0; port < 2; port++) begin
      line_on[port] = 1'b0;
      in_index[port] = 0;
      in_frames[port] = 0;
      cut_index[port] = -1;
      line_concat[port] = 4'h0;
      fp_index[port] = -1;
      in_byte[port] = 8'h00;
      in_pulse[port] = 1'b0;
      eg_index[port] = -1;
      eg_frames[port] = 0;
      resync[port] = 1'b1;
    end
    for (int path = 0; path < 24; path++) begin
      source[path] = path;
      pointer[path] = 0;
      spe[path] = 0;
      offset[path] = 0;
      last_j1[path] = -1;
      action[path] = ACT_NONE;
      frame_action[path] = ACT_NONE;
      action_pointer[path] = 0;
      just[path] = 0;
      h2_next[path] = 8'h00;
      ndf_spe[path] = -1;
      sent_inc[path] = 0;
      sent_dec[path] = 0;
      new_sent[path] = 0;
      forget(path);
      eg_pointer[path] = 0;
      eg_just[path] = 0;
      current_spe[path] = 0;
      allow[path] = 1'b1;
      armed[path] = 1'b0;
      h1_seen[path] = 8'h00;
      h2_seen[path] = 8'h00;
      ndf_seen[path] = 0;
      ais_seen[path] = 0;
      last_ndf_pointer[path] = -1;
      bytes_ok[path] = 0;
      bytes_bad[path] = 0;
      bad_printed[path] = 0;
      await_spe[path] = -1;
      await_late[path] = 0;
      await_ndf[path] = 1'b0;
      await_ais[path] = 0;
      first_j1_good[path] = 0;
    end
    #1.0;
    rst_n = 1'b0;
    spi_cs_n = 1'b1;
    fork
      begin
        #(test_name == "capacity" ? 80.0e6 : test_name == "broadcast" ? 40.0e6 : 12.0e6);
        fail($sformatf("watchdog: test %s still running", test_name));
        $display("BENCH FAIL: %0d failures in test %s", failures, test_name);
        $finish;
      end
    join_none
    case (test_name)
      "recentre": run_recentre();
      "reframe": run_reframe();
      "capacity": run_capacity();
      "broadcast": run_broadcast();
      default: fail($sformatf("unknown test '%s', use +test=recentre, +test=reframe, +test=broadcast or +test=capacity",
                              test_name));
    endcase
    begin
      longint total;
      total = 0;
      for (int slot = 0; slot < 24; slot++) begin
        total += bytes_ok[slot];
        if (bytes_bad[slot] > 0) begin
          fail($sformatf("egress slot %0d: %0d SPE bytes wrong under its pointer, %0d right", slot, bytes_bad[slot],
                         bytes_ok[slot]));
        end
      end
      note($sformatf("%0d egress SPE bytes checked right against their ingress offsets", total));
    end
    if (macro_errors > 0) begin
      fail($sformatf("the macro model reported %0d violations of its pin rules", macro_errors));
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures in test %s", failures, test_name);
    end
    $finish;
  end

endmodule
