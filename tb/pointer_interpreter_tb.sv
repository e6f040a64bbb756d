module pointer_interpreter_tb;

  localparam logic [3:0] NDF_NORMAL = 4'b0110;
  localparam logic [3:0] NDF_ENABLED = 4'b1001;
  localparam logic [3:0] NDF_BAD = 4'b0000;
  localparam logic [9:0] I_BITS = 10'h2AA;
  localparam logic [9:0] D_BITS = 10'h155;

  // expected alarm state of a path
  localparam int NORM = 0;
  localparam int LOP = 1;
  localparam int AIS = 2;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             byte_valid = 1'b0;
  logic [7:0]       byte_data = '0;
  logic [3:0]       byte_slot = '0;
  logic             byte_h1 = 1'b0;
  logic             byte_h2 = 1'b0;
  logic [11:0]      path_valid;
  logic [11:0]      lop;
  logic [11:0]      ais;
  logic [11:0][9:0] pointer_value;
  logic [11:0]      increment;
  logic [11:0]      decrement;
  logic             load_valid;
  logic [3:0]       load_slot;
  logic [9:0]       load_offset;
  logic [11:0]      realign_request;
  logic             event_valid;
  logic [3:0]       event_slot;
  logic [1:0]       event_kind;

  pointer_interpreter dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .clear           (1'b0),
    .los             (1'b0),
    .concat          (4'b0000),
    .byte_valid      (byte_valid),
    .byte_data       (byte_data),
    .byte_slot       (byte_slot),
    .byte_h1         (byte_h1),
    .byte_h2         (byte_h2),
    .path_valid      (path_valid),
    .lop             (lop),
    .ais             (ais),
    .pointer_value   (pointer_value),
    .increment       (increment),
    .decrement       (decrement),
    .load_valid      (load_valid),
    .load_slot       (load_slot),
    .load_offset     (load_offset),
    .realign_request (realign_request),
    .event_valid     (event_valid),
    .event_slot      (event_slot),
    .event_kind      (event_kind)
  );

  always #5 clk = ~clk;

  int failures = 0;
  int case_failures = 0;
  string case_name;
  int slot;
  int frame;
  logic [1:0] size_bits = 2'b00;

  function automatic void fail(string message);
    failures++;
    case_failures++;
    $display("BENCH FAIL: %s, frame %0d: %s", case_name, frame, message);
  endfunction

  function automatic logic [15:0] word(input logic [3:0] ndf, input logic [9:0] value);
    return {ndf, size_bits, value};
  endfunction

  function automatic logic [15:0] normal(input logic [9:0] value);
    return word(NDF_NORMAL, value);
  endfunction

  function automatic string state_name(input int state);
    return state == NORM ? "NORM" : state == LOP ? "LOP" : "AIS";
  endfunction

  // inputs change half a cycle away from the sampling edge
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic start_case(input string name, input int path);
    case_name = name;
    case_failures = 0;
    slot = path;
    frame = 0;
    byte_valid = 1'b0;
    byte_h1 = 1'b0;
    byte_h2 = 1'b0;
    rst_n = 1'b0;
    next_cycle();
    next_cycle();
    rst_n = 1'b1;
    next_cycle();
  endtask

  task automatic end_case();
    if (case_failures == 0) begin
      $display("%s: %0d frames as expected", case_name, frame);
    end
  endtask

  // H1 and H2 of the slot, then idle cycles in which the realignment pulses are collected
  task automatic send(input logic [15:0] pointer, output int realigns, output int loads, output int offset);
    realigns = 0;
    loads = 0;
    offset = -1;
    byte_valid = 1'b1;
    byte_slot = 4'(slot);
    byte_h1 = 1'b1;
    byte_data = pointer[15:8];
    next_cycle();
    byte_h1 = 1'b0;
    byte_h2 = 1'b1;
    byte_data = pointer[7:0];
    next_cycle();
    byte_valid = 1'b0;
    byte_h2 = 1'b0;
    byte_data = '0;
    repeat (6) begin
      next_cycle();
      if (realign_request[slot]) begin
        realigns++;
      end
      if ((realign_request & ~(12'd1 << slot)) != '0) begin
        fail($sformatf("realign_request %b on another path", realign_request));
      end
      if (load_valid) begin
        loads++;
        offset = int'(load_offset);
        if (int'(load_slot) != slot) begin
          fail($sformatf("load_valid for slot %0d", load_slot));
        end
      end
    end
  endtask

  // one pointer word and the path's state after it; pointer is checked in NORM only
  task automatic frame_check(input logic [15:0] pointer, input int state, input int active, input bit realign,
                             input bit stepped_up = 1'b0, input bit stepped_down = 1'b0);
    int realigns;
    int loads;
    int offset;
    int seen;
    frame++;
    send(pointer, realigns, loads, offset);
    seen = lop[slot] ? LOP : ais[slot] ? AIS : NORM;
    if (lop[slot] + ais[slot] + path_valid[slot] != 1) begin
      fail($sformatf("word %h: lop %b ais %b path_valid %b, exactly one expected", pointer, lop[slot], ais[slot],
                     path_valid[slot]));
    end else if (seen != state) begin
      fail($sformatf("word %h: state %s, expected %s", pointer, state_name(seen), state_name(state)));
    end
    if (state == NORM && int'(pointer_value[slot]) != active) begin
      fail($sformatf("word %h: pointer_value %0d, expected %0d", pointer, pointer_value[slot], active));
    end
    if (realigns != int'(realign) || loads != int'(realign)) begin
      fail($sformatf("word %h: %0d realign_request and %0d load_valid pulses, expected %0d", pointer, realigns, loads,
                     realign));
    end else if (realign && offset != (active == 0 ? 0 : 783 - active)) begin
      fail($sformatf("word %h: load_offset %0d, expected %0d", pointer, offset, active == 0 ? 0 : 783 - active));
    end
    if (increment[slot] != stepped_up || decrement[slot] != stepped_down) begin
      fail($sformatf("word %h: increment %b decrement %b, expected %b %b", pointer, increment[slot],
                     decrement[slot], stepped_up, stepped_down));
    end
  endtask

  // three equal pointers from reset
  task automatic acquire(input int active);
    frame_check(normal(10'(active)), LOP, 0, 1'b0);
    frame_check(normal(10'(active)), LOP, 0, 1'b0);
    frame_check(normal(10'(active)), NORM, active, 1'b1);
  endtask

  // equal new pointers before the eighth invalid one do not count in LOP
  task automatic new_pointers_into_lop();
    start_case("new pointers counted before LOP", 3);
    acquire(100);
    repeat (6) frame_check(word(NDF_BAD, 10'd100), NORM, 100, 1'b0);
    frame_check(normal(10'd300), NORM, 100, 1'b0);
    frame_check(normal(10'd300), LOP, 0, 1'b0);
    frame_check(normal(10'd300), LOP, 0, 1'b0);
    frame_check(normal(10'd300), LOP, 0, 1'b0);
    frame_check(normal(10'd300), NORM, 300, 1'b1);
    frame_check(normal(10'd300), NORM, 300, 1'b0);
    end_case();
  endtask

  task automatic new_pointers_from_ais_into_lop();
    start_case("new pointers counted in AIS before LOP", 7);
    acquire(100);
    frame_check(16'hFFFF, NORM, 100, 1'b0);
    frame_check(16'hFFFF, NORM, 100, 1'b0);
    frame_check(16'hFFFF, AIS, 0, 1'b0);
    repeat (5) frame_check(word(NDF_BAD, 10'd100), AIS, 0, 1'b0);
    frame_check(normal(10'd300), AIS, 0, 1'b0);
    frame_check(normal(10'd300), AIS, 0, 1'b0);
    frame_check(normal(10'd500), LOP, 0, 1'b0);
    frame_check(normal(10'd500), LOP, 0, 1'b0);
    frame_check(normal(10'd500), LOP, 0, 1'b0);
    frame_check(normal(10'd500), NORM, 500, 1'b1);
    end_case();
  endtask

  // three equal patterns while a step is too soon are a new pointer: 684 with its I bits inverted is 6, and 99
  // with its D bits inverted is 310
  task automatic patterns_too_soon(input string name, input int path, input int active, input int step);
    logic [9:0] bits;
    int         moved;
    int         renewed;
    bits = step > 0 ? I_BITS : D_BITS;
    moved = active + step;
    renewed = int'(10'(moved) ^ bits);
    start_case(name, path);
    acquire(active);
    frame_check(normal(10'(active)), NORM, active, 1'b0);
    frame_check(normal(10'(active) ^ bits), NORM, moved, 1'b0, step > 0, step < 0);
    repeat (2) frame_check(normal(10'(renewed)), NORM, moved, 1'b0);
    frame_check(normal(10'(renewed)), NORM, renewed, 1'b1);
    frame_check(normal(10'(renewed)), NORM, renewed, 1'b0);
    end_case();
  endtask

  task automatic new_pointers_from_lop();
    start_case("three equal new pointers from LOP", 0);
    acquire(100);
    repeat (7) frame_check(word(NDF_BAD, 10'd100), NORM, 100, 1'b0);
    frame_check(word(NDF_BAD, 10'd100), LOP, 0, 1'b0);
    frame_check(normal(10'd300), LOP, 0, 1'b0);
    frame_check(normal(10'd300), LOP, 0, 1'b0);
    frame_check(normal(10'd300), NORM, 300, 1'b1);
    end_case();
  endtask

  // one pattern too soon, then the same word as an increment once spacing allows it
  task automatic single_pattern_too_soon();
    start_case("single adjustment pattern too soon", 11);
    acquire(683);
    frame_check(normal(10'd683 ^ I_BITS), NORM, 684, 1'b0, 1'b1);
    frame_check(normal(10'd684 ^ I_BITS), NORM, 684, 1'b0);
    frame_check(normal(10'd684), NORM, 684, 1'b0);
    frame_check(normal(10'd684), NORM, 684, 1'b0);
    frame_check(normal(10'd684), NORM, 684, 1'b0);
    frame_check(normal(10'd684 ^ I_BITS), NORM, 685, 1'b0, 1'b1);
    end_case();
  endtask

  // the fourth frame after an adjustment may carry the next one
  task automatic adjustments_at_spacing();
    start_case("adjustments at the least spacing", 4);
    acquire(200);
    frame_check(normal(10'd200 ^ I_BITS), NORM, 201, 1'b0, 1'b1);
    repeat (3) frame_check(normal(10'd201), NORM, 201, 1'b0);
    frame_check(normal(10'd201 ^ I_BITS), NORM, 202, 1'b0, 1'b1);
    repeat (3) frame_check(normal(10'd202), NORM, 202, 1'b0);
    frame_check(normal(10'd202 ^ D_BITS), NORM, 201, 1'b0, 1'b0, 1'b1);
    end_case();
  endtask

  // seven NDF enabled words with pointers counting up from first, each accepted
  task automatic accepted_ndf_run(input int first);
    for (int n = 0; n < 7; n++) begin
      frame_check(word(NDF_ENABLED, 10'(first + n)), NORM, first + n, 1'b1);
    end
  endtask

  // the NDF that leaves AIS is the first of the eight that give LOP
  task automatic ndf_count_from_ais();
    start_case("NDF count carried from AIS to NORM", 9);
    acquire(100);
    repeat (2) frame_check(16'hFFFF, NORM, 100, 1'b0);
    frame_check(16'hFFFF, AIS, 0, 1'b0);
    accepted_ndf_run(400);
    frame_check(word(NDF_ENABLED, 10'd407), LOP, 0, 1'b0);
    end_case();
  endtask

  // an NDF enabled word with P above 782 is invalid, so the run of NDF enabled starts again after it
  task automatic ndf_out_of_range_ends_run();
    start_case("NDF enabled above 782 ends a run of NDF", 6);
    acquire(100);
    accepted_ndf_run(400);
    frame_check(word(NDF_ENABLED, 10'd783), NORM, 406, 1'b0);
    accepted_ndf_run(500);
    frame_check(word(NDF_ENABLED, 10'd507), LOP, 0, 1'b0);
    end_case();
  endtask

  task automatic ndf_out_of_range_invalid();
    start_case("NDF enabled above 782 counts as invalid", 8);
    acquire(100);
    repeat (7) frame_check(word(NDF_BAD, 10'd100), NORM, 100, 1'b0);
    frame_check(word(NDF_ENABLED, 10'd1000), LOP, 0, 1'b0);
    end_case();
  endtask

  // every pointer class with SS other than 00 behaves as with 00
  task automatic size_bits_ignored();
    for (int size = 1; size < 4; size++) begin
      start_case($sformatf("SS bits %b ignored", 2'(size)), 2 + size);
      size_bits = 2'(size);
      acquire(200);
      frame_check(normal(10'd200), NORM, 200, 1'b0);
      frame_check(normal(10'd200 ^ I_BITS), NORM, 201, 1'b0, 1'b1);
      repeat (3) frame_check(normal(10'd201), NORM, 201, 1'b0);
      frame_check(normal(10'd201 ^ D_BITS), NORM, 200, 1'b0, 1'b0, 1'b1);
      frame_check(word(NDF_ENABLED, 10'd500), NORM, 500, 1'b1);
      frame_check(normal(10'd300), NORM, 500, 1'b0);
      frame_check(normal(10'd300), NORM, 500, 1'b0);
      frame_check(normal(10'd300), NORM, 300, 1'b1);
      repeat (7) frame_check(word(NDF_BAD, 10'd300), NORM, 300, 1'b0);
      frame_check(word(NDF_BAD, 10'd300), LOP, 0, 1'b0);
      size_bits = 2'b00;
      end_case();
    end
  endtask

  initial begin
    new_pointers_into_lop();
    new_pointers_from_ais_into_lop();
    patterns_too_soon("three equal adjustment patterns too soon", 10, 683, 1);
    patterns_too_soon("three equal decrement patterns too soon", 5, 100, -1);
    new_pointers_from_lop();
    single_pattern_too_soon();
    adjustments_at_spacing();
    ndf_count_from_ais();
    ndf_out_of_range_ends_run();
    ndf_out_of_range_invalid();
    size_bits_ignored();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
