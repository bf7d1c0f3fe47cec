// Esker-EC top-level testbench

`timescale 1ns/1ps

module esker_ec_tb;

  // Case table sizes
  localparam int MaxBeats = 131072;
  localparam int MaxBlocks = 65536;
  localparam int MaxLaneBeats = 65536;
  localparam int MaxTiles = 64;
  localparam int ImageWords = 896;
  localparam int MaxImageLines = ImageWords * MaxTiles;

  // Register map
  localparam logic [7:0] RegId = 8'h00;
  localparam logic [7:0] RegControl = 8'h01;
  localparam logic [7:0] RegStatus = 8'h02;
  localparam logic [7:0] RegSymbols0 = 8'h03;
  localparam logic [7:0] RegSymbols1 = 8'h04;
  localparam logic [7:0] RegTiles = 8'h05;
  localparam logic [7:0] RegErrors = 8'h06;
  localparam logic [7:0] RegScratch = 8'h07;
  localparam logic [31:0] IdValue = 32'h4543_0001;

  // Descriptor bits
  localparam logic [31:0] FirstBeat = 32'h0001_0000;

  // Ring packets
  localparam int KindRead = 0;
  localparam int KindWrite = 1;
  localparam int KindResponse = 2;
  localparam int KindReserved = 3;
  localparam int StatusDone = 0;
  localparam int StatusInReset = 1;
  localparam int StatusBusy = 2;
  localparam int StatusNoRegister = 3;
  localparam int RingHistory = 64;
  localparam int FlitAbsent = 0;
  localparam int FlitPresent = 1;
  localparam int FlitOptional = 2;

  // Image sources
  localparam int ImageLoad = 0;
  localparam int ImageSave = 1;
  localparam int ImagePattern = 2;

  // Context commands
  localparam logic [3:0] OpLoad = 4'd1;
  localparam logic [3:0] OpSave = 4'd2;

  // Ready patterns
  localparam int ReadyAlways = 0;
  localparam int ReadyRandom = 1;

  // Limits in core cycles
  localparam longint StallLimit = 40000;
  localparam longint ResetEntryCycles = 8;
  localparam longint ResetExitCycles = 8;
  localparam int HoldSpacing = 5;
  localparam int HoldCycles = 1000;
  localparam longint TurnHoldCycles = 2000;
  localparam string TurnCase = "random";
  localparam string CutCase = "carry";
  localparam int StallConfirmCycles = 500;
  localparam int StallKeepCycles = 3000;

  // Held commands and tile starts
  localparam string HeldCase = "held_save";
  localparam string StartCase = "tile_start";
  localparam longint CommandWaitCycles = 5000;
  localparam longint TileWaitCycles = 20000;
  localparam int RaceEdges = 10;
  localparam int QuietCycles = 300;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // Coefficient input
  logic [127:0] coef_data = '0;
  logic [31:0] coef_desc = '0;
  logic coef_valid = 1'b0;
  logic coef_ready;

  // Lane outputs
  logic [31:0] lane0_data;
  logic [3:0] lane0_keep;
  logic lane0_last;
  logic lane0_valid;
  logic [31:0] lane1_data;
  logic [3:0] lane1_keep;
  logic lane1_last;
  logic lane1_valid;
  logic [1:0] lane_ready = 2'b00;
  logic [1:0] lane_valid;
  logic [1:0][31:0] lane_data;
  logic [1:0][3:0] lane_keep;
  logic [1:0] lane_last;

  assign lane_valid = {lane1_valid, lane0_valid};
  assign lane_data = {lane1_data, lane0_data};
  assign lane_keep = {lane1_keep, lane0_keep};
  assign lane_last = {lane1_last, lane0_last};

  // Context port
  logic [63:0] ctx_in_data = '0;
  logic ctx_in_valid = 1'b0;
  logic ctx_in_ready;
  logic [63:0] ctx_out_data;
  logic ctx_out_valid;
  logic ctx_out_ready = 1'b0;

  // Register ring
  logic [15:0] ring_in_data = '0;
  logic ring_in_first = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_out_data;
  logic ring_out_first;
  logic ring_out_valid;

  // Scan, held off
  logic scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  esker_ec dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .coef_data     (coef_data),
    .coef_desc     (coef_desc),
    .coef_valid    (coef_valid),
    .coef_ready    (coef_ready),
    .lane0_data    (lane0_data),
    .lane0_keep    (lane0_keep),
    .lane0_last    (lane0_last),
    .lane0_valid   (lane0_valid),
    .lane0_ready   (lane_ready[0]),
    .lane1_data    (lane1_data),
    .lane1_keep    (lane1_keep),
    .lane1_last    (lane1_last),
    .lane1_valid   (lane1_valid),
    .lane1_ready   (lane_ready[1]),
    .ctx_in_data   (ctx_in_data),
    .ctx_in_valid  (ctx_in_valid),
    .ctx_in_ready  (ctx_in_ready),
    .ctx_out_data  (ctx_out_data),
    .ctx_out_valid (ctx_out_valid),
    .ctx_out_ready (ctx_out_ready),
    .ring_in_data  (ring_in_data),
    .ring_in_first (ring_in_first),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_first(ring_out_first),
    .ring_out_valid(ring_out_valid),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run state
  string test_name = "workload";
  string case_name = "";
  real period_ns = 1.111;
  bit failed = 1'b0;
  bit checking = 1'b0;
  longint core_cycle = 0;
  longint ring_cycle = 0;
  longint last_progress = 0;
  longint cycle_limit = 3000000;

  // Case tables
  logic [31:0] counts [9];
  logic [159:0] beats [MaxBeats];
  logic [39:0] bytes0 [MaxLaneBeats];
  logic [39:0] bytes1 [MaxLaneBeats];
  logic [63:0] load0 [MaxImageLines];
  logic [63:0] load1 [MaxImageLines];
  logic [63:0] save0 [MaxImageLines];
  logic [63:0] save1 [MaxImageLines];
  int beat_count;
  int tile_count [2];
  int lane_beat_count [2];
  int symbol_count [2];
  int block_count [2];

  // Blocks found in the beats
  int block_total;
  int block_first_beat [MaxBlocks];
  int block_beats [MaxBlocks];
  int block_lane [MaxBlocks];
  int beat_block [MaxBeats];
  int tile_blocks [2][MaxTiles];
  int tile_last_block [2][MaxTiles];
  int first_block_last_beat [2];
  logic [2:0] case_errors;

  // Input driver
  bit input_enable = 1'b0;
  int input_index = 0;
  int input_limit = 0;
  int input_gap_percent = 0;
  int input_gap_left = 0;
  bit input_taken = 1'b0;
  int input_stall = 0;
  int blocks_taken [2];
  longint first_block_cycle [2];
  realtime first_block_time [2];

  // Stray beats with the first bit clear, offered ahead of the next beat
  logic [159:0] stray_queue [$];
  bit stray_offered = 1'b0;
  int stray_percent = 0;
  int stray_block = -1;
  int strays_taken = 0;
  bit input_through_reset = 1'b0;

  // Lane checkers
  int stall_percent = 20;
  int stall_longest = 5;
  int out_index [2];
  int tiles_done [2];
  int ready_mode [2];
  bit lane_hold [2];
  bit lane_quiet [2];
  int lane_stall_left [2];
  bit lane_pending [2];
  logic [36:0] lane_pending_beat [2];
  longint lane_final_cycle [2];
  realtime lane_final_time [2];

  // Context port
  int ctx_out_mode = ReadyAlways;
  int ctx_out_stall_left = 0;
  bit ctx_out_pending = 1'b0;
  logic [63:0] ctx_out_pending_word;
  int save_left = 0;
  int save_index = 0;
  int save_source = ImageSave;
  int save_lane = 0;
  int save_tile = 0;
  bit save_active = 1'b0;
  longint save_start_cycle = 0;
  longint save_first_cycle = 0;
  int load_words = 0;
  int loads_done [2];
  int load_gap_percent = 0;
  bit ctx_abort = 1'b0;
  int ctx_users = 0;

  // Tile sequencing
  int tiles_loaded [2];
  int tiles_saved [2];
  bit save_held [2];
  bit case_running = 1'b0;

  // Register expectations since the last core reset
  longint expect_symbols [2];
  longint expect_tiles [2];
  logic [31:0] expect_errors = '0;

  // Core reset
  bit core_reset_on = 1'b0;
  longint core_reset_cycle = 0;

  // Ring history by entry cycle
  bit ring_checking = 1'b0;
  bit ring_short_reset = 1'b0;
  bit ring_dropping = 1'b1;
  bit ring_pin_last = 1'b0;
  int ring_position = -1;
  logic [15:0] ring_header = '0;
  longint ring_packet_start = 0;
  logic slot_first [RingHistory];
  logic [15:0] slot_data [RingHistory];
  logic [15:0] slot_header [RingHistory];
  int slot_position [RingHistory];
  longint slot_start [RingHistory];
  int slot_expect [RingHistory];
  int response_flits [RingHistory];
  longint response_start [RingHistory];
  int response_status [RingHistory];
  logic [31:0] response_data [RingHistory];

  // Core clock from the period plusarg
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    forever begin
      #(period_ns / 2.0);
      clk = !clk;
    end
  end

  // Ring clock, offset so that its edges drift across the core clock
  initial begin
    #3.7;
    forever begin
      #5.0;
      ring_clk = !ring_clk;
    end
  end

  always @(posedge clk)
    core_cycle = core_cycle + 1;

  // Failure and progress

  function automatic string state_text();
    return $sformatf("input beat %0d/%0d, lane 0 beat %0d/%0d tiles %0d, lane 1 beat %0d/%0d tiles %0d, loaded %0d/%0d, saved %0d/%0d",
                     input_index, beat_count, out_index[0], lane_beat_count[0], tiles_done[0],
                     out_index[1], lane_beat_count[1], tiles_done[1], tiles_loaded[0], tiles_loaded[1],
                     tiles_saved[0], tiles_saved[1]);
  endfunction

  task automatic fail(input string reason);
    if (!failed)
      $display("BENCH FAIL %s (core cycle %0d, ring cycle %0d, %0t)", reason, core_cycle, ring_cycle, $time);
    failed = 1'b1;
    $finish;
  endtask

  task automatic note_progress();
    last_progress = core_cycle;
  endtask

  // Watchdog
  always @(negedge clk) begin
    if (checking && core_cycle - last_progress > StallLimit)
      fail($sformatf("watchdog: nothing moved for %0d cycles; %s", StallLimit, state_text()));
    if (core_cycle > cycle_limit)
      fail($sformatf("watchdog: run passed %0d cycles; %s", cycle_limit, state_text()));
  end

  // Descriptor decoding

  function automatic int coded_size(logic [31:0] descriptor);
    int size;
    size = int'(descriptor[5:1]);
    if (size > 18)
      size = 0;
    return size;
  endfunction

  function automatic int size_width(int size);
    case (size)
      0, 5, 13: return 4;
      1, 6, 7, 15: return 8;
      2, 8, 9, 14, 17: return 16;
      3, 10, 11, 16: return 32;
      default: return 64;
    endcase
  endfunction

  function automatic int size_height(int size);
    case (size)
      0, 6, 14: return 4;
      1, 5, 8, 16: return 8;
      2, 7, 10, 13, 18: return 16;
      3, 9, 12, 15: return 32;
      default: return 64;
    endcase
  endfunction

  function automatic int descriptor_beats(logic [31:0] descriptor);
    int size;
    int width;
    int height;
    size = coded_size(descriptor);
    width = size_width(size) > 32 ? 32 : size_width(size);
    height = size_height(size) > 32 ? 32 : size_height(size);
    return width * height / 8;
  endfunction

  function automatic logic [1:0] descriptor_errors(logic [31:0] descriptor);
    logic [1:0] bits;
    int size;
    bits = 2'b00;
    size = coded_size(descriptor);
    if (descriptor[5:1] > 5'd18)
      bits[0] = 1'b1;
    if (descriptor[7:6] == 2'd3)
      bits[1] = 1'b1;
    if (descriptor[7:6] != 2'd0 && (size_width(size) > 16 || size_height(size) > 16))
      bits[1] = 1'b1;
    return bits;
  endfunction

  // Case loading

  task automatic check_length(input string file, input int lines, input bit last_written, input bit next_written);
    if (!last_written || next_written)
      fail($sformatf("%s of case %s does not hold the %0d lines that counts.hex implies", file, case_name, lines));
  endtask

  task automatic load_case();
    string folder;
    int lines;
    folder = {"tests/cases/", case_name};

    // Mark every table so that a missing or short file shows
    for (int i = 0; i < 9; i++)
      counts[i] = '1;
    for (int i = 0; i < MaxBeats; i++)
      beats[i] = '1;
    for (int i = 0; i < MaxLaneBeats; i++) begin
      bytes0[i] = '1;
      bytes1[i] = '1;
    end
    for (int i = 0; i < MaxImageLines; i++) begin
      load0[i] = '1;
      load1[i] = '1;
      save0[i] = '1;
      save1[i] = '1;
    end

    // Read the counts
    $readmemh({folder, "/counts.hex"}, counts);
    for (int i = 0; i < 9; i++)
      if (counts[i] === '1)
        fail($sformatf("%s/counts.hex is missing or short", folder));
    beat_count = int'(counts[0]);
    for (int lane = 0; lane < 2; lane++) begin
      tile_count[lane] = int'(counts[1 + lane]);
      lane_beat_count[lane] = int'(counts[3 + lane]);
      symbol_count[lane] = int'(counts[5 + lane]);
      block_count[lane] = int'(counts[7 + lane]);
      if (lane_beat_count[lane] >= MaxLaneBeats || tile_count[lane] >= MaxTiles)
        fail($sformatf("case %s is larger than the bench tables", case_name));
    end
    if (beat_count >= MaxBeats)
      fail($sformatf("case %s is larger than the bench tables", case_name));

    // Read the data files and check their lengths
    $readmemh({folder, "/beats.hex"}, beats);
    lines = beat_count > 0 ? beat_count : 1;
    check_length("beats.hex", lines, beats[lines - 1] !== '1, beats[lines] !== '1);
    $readmemh({folder, "/bytes0.hex"}, bytes0);
    lines = lane_beat_count[0] > 0 ? lane_beat_count[0] : 1;
    check_length("bytes0.hex", lines, bytes0[lines - 1] !== '1, bytes0[lines] !== '1);
    $readmemh({folder, "/bytes1.hex"}, bytes1);
    lines = lane_beat_count[1] > 0 ? lane_beat_count[1] : 1;
    check_length("bytes1.hex", lines, bytes1[lines - 1] !== '1, bytes1[lines] !== '1);
    $readmemh({folder, "/load0.hex"}, load0);
    $readmemh({folder, "/save0.hex"}, save0);
    lines = tile_count[0] > 0 ? tile_count[0] * ImageWords : 1;
    check_length("load0.hex", lines, load0[lines - 1] !== '1, load0[lines] !== '1);
    check_length("save0.hex", lines, save0[lines - 1] !== '1, save0[lines] !== '1);
    $readmemh({folder, "/load1.hex"}, load1);
    $readmemh({folder, "/save1.hex"}, save1);
    lines = tile_count[1] > 0 ? tile_count[1] * ImageWords : 1;
    check_length("load1.hex", lines, load1[lines - 1] !== '1, load1[lines] !== '1);
    check_length("save1.hex", lines, save1[lines - 1] !== '1, save1[lines] !== '1);

    build_blocks();
    cycle_limit = 400000;
    cycle_limit += 40 * longint'(beat_count);
    cycle_limit += 40 * longint'(symbol_count[0]);
    cycle_limit += 40 * longint'(symbol_count[1]);
    cycle_limit += 20000 * longint'(tile_count[0]);
    cycle_limit += 20000 * longint'(tile_count[1]);
    $display("case %s: %0d beats, lane 0 %0d blocks %0d tiles %0d symbols %0d byte beats, lane 1 %0d blocks %0d tiles %0d symbols %0d byte beats",
             case_name, beat_count, block_count[0], tile_count[0], symbol_count[0], lane_beat_count[0],
             block_count[1], tile_count[1], symbol_count[1], lane_beat_count[1]);
  endtask

  // Split the beats into blocks
  task automatic build_blocks();
    int beat;
    int tile [2];
    int lane_blocks [2];
    logic [31:0] descriptor;
    logic [31:0] last_descriptor [2];
    beat = 0;
    block_total = 0;
    case_errors = 3'b000;
    for (int lane = 0; lane < 2; lane++) begin
      tile[lane] = 0;
      lane_blocks[lane] = 0;
      first_block_last_beat[lane] = -1;
      last_descriptor[lane] = '0;
      for (int t = 0; t < MaxTiles; t++) begin
        tile_blocks[lane][t] = 0;
        tile_last_block[lane][t] = -1;
      end
    end
    while (beat < beat_count) begin
      int lane;
      int length;
      descriptor = beats[beat][159:128];
      length = descriptor_beats(descriptor);
      lane = int'(descriptor[0]);
      if (beat + length > beat_count)
        fail($sformatf("beats.hex ends inside the block that starts at beat %0d", beat));
      for (int k = 0; k < length; k++) begin
        if ((beats[beat + k][159:128] & ~FirstBeat) != (descriptor & ~FirstBeat))
          fail($sformatf("descriptor changes inside the block that starts at beat %0d", beat));
        if (beats[beat + k][144] != (k == 0))
          fail($sformatf("beat %0d of the block that starts at beat %0d has first bit %b", k, beat, beats[beat + k][144]));
        beat_block[beat + k] = block_total;
      end
      if (tile[lane] >= MaxTiles || block_total >= MaxBlocks)
        fail("case has more tiles or blocks than the bench tables hold");
      block_first_beat[block_total] = beat;
      block_beats[block_total] = length;
      block_lane[block_total] = lane;
      if (lane_blocks[lane] == 0)
        first_block_last_beat[lane] = beat + length - 1;
      tile_blocks[lane][tile[lane]]++;
      if (descriptor[15]) begin
        tile_last_block[lane][tile[lane]] = block_total;
        tile[lane]++;
      end
      case_errors[1:0] = case_errors[1:0] | descriptor_errors(descriptor);
      last_descriptor[lane] = descriptor;
      lane_blocks[lane]++;
      block_total++;
      beat += length;
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (lane_blocks[lane] != block_count[lane] || tile[lane] != tile_count[lane])
        fail($sformatf("beats.hex gives lane %0d %0d blocks in %0d tiles, counts.hex %0d in %0d",
                       lane, lane_blocks[lane], tile[lane], block_count[lane], tile_count[lane]));
      if (lane_blocks[lane] > 0 && !last_descriptor[lane][15])
        fail($sformatf("the last block of lane %0d does not end its tile", lane));
    end
  endtask

  // Images

  function automatic logic [63:0] pattern_word(int pattern, int index);
    logic [31:0] upper;
    logic [31:0] lower;
    upper = 32'(index) * 32'h9e37_79b9 + 32'(pattern + 1) * 32'h7f4a_7c15;
    lower = ~upper ^ {16'(index), 16'(pattern)};
    return {upper, lower};
  endfunction

  function automatic logic [63:0] image_word(int source, int lane, int tile, int index);
    int line;
    line = tile * ImageWords + index;
    case (source)
      ImageLoad: return lane == 0 ? load0[line] : load1[line];
      ImageSave: return lane == 0 ? save0[line] : save1[line];
      default: return pattern_word(tile, index);
    endcase
  endfunction

  // Counters sit in bits 5:0 of every word but the later words of the eob_pt CDFs
  function automatic bit counter_word(int index);
    if (index >= 66 && index <= 104)
      return index % 2 != 0;
    if (index >= 105 && index <= 116)
      return (index - 105) % 3 == 0;
    return 1'b1;
  endfunction

  // A load clears every counter, so a save of a loaded image returns it that way
  function automatic logic [63:0] saved_word(int source, int lane, int tile, int index);
    logic [63:0] word;
    word = image_word(source, lane, tile, index);
    if (source != ImageSave && counter_word(index))
      word[5:0] = 6'd0;
    return word;
  endfunction

  function automatic string source_text(int source, int lane, int tile);
    case (source)
      ImageLoad: return $sformatf("load image of lane %0d tile %0d", lane, tile);
      ImageSave: return $sformatf("saved image of lane %0d tile %0d", lane, tile);
      default: return $sformatf("pattern %0d", tile);
    endcase
  endfunction

  // Input driver

  task automatic note_beat_taken(input int index);
    int block;
    int lane;
    block = beat_block[index];
    lane = block_lane[block];
    note_progress();
    if (index == first_block_last_beat[lane]) begin
      first_block_cycle[lane] = core_cycle + 1;
      first_block_time[lane] = $realtime + period_ns / 2.0;
    end
    if (index == block_first_beat[block] + block_beats[block] - 1)
      blocks_taken[lane]++;
  endtask

  // Queue stray beats ahead of a block now and then
  task automatic add_strays();
    int block;
    logic [127:0] data;
    block = beat_block[input_index];
    if (stray_percent == 0 || input_index != block_first_beat[block] || block == stray_block)
      return;
    stray_block = block;
    if ($urandom_range(99) >= stray_percent)
      return;
    repeat ($urandom_range(3, 1)) begin
      data = {$urandom(), $urandom(), $urandom(), $urandom()};
      stray_queue.push_back({beats[input_index][159:128] & ~FirstBeat, data});
    end
  endtask

  always @(negedge clk) begin : input_driver
    // Step past a beat taken at the last edge
    if (input_taken) begin
      input_taken = 1'b0;
      coef_valid = 1'b0;
      if (stray_offered)
        void'(stray_queue.pop_front());
      else
        input_index++;
      if (input_gap_percent > 0 && $urandom_range(99) < input_gap_percent)
        input_gap_left = $urandom_range(4, 1);
    end

    // Offer the next beat, stray beats first
    if (!coef_valid) begin
      if (input_gap_left > 0)
        input_gap_left--;
      else if (input_enable) begin
        if (input_index < input_limit && input_index < beat_count)
          add_strays();
        if (stray_queue.size() > 0) begin
          coef_valid = 1'b1;
          stray_offered = 1'b1;
          coef_desc = stray_queue[0][159:128];
          coef_data = stray_queue[0][127:0];
        end else if (input_index < input_limit && input_index < beat_count) begin
          coef_valid = 1'b1;
          stray_offered = 1'b0;
          coef_desc = beats[input_index][159:128];
          coef_data = beats[input_index][127:0];
        end
      end
    end

    // Note a transfer at the coming edge
    if (coef_valid && coef_ready && checking && (!core_reset_on || input_through_reset)) begin
      input_taken = 1'b1;
      input_stall = 0;
      if (stray_offered) begin
        strays_taken++;
        note_progress();
      end else
        note_beat_taken(input_index);
    end else if (coef_valid)
      input_stall++;
    else
      input_stall = 0;
  end

  function automatic int head_lane();
    if (!coef_valid || input_index >= beat_count)
      return -1;
    return block_lane[beat_block[input_index]];
  endfunction

  // Lane output checkers

  task automatic take_lane_beat(input int lane, input logic [31:0] data, input logic [3:0] keep, input logic last);
    logic [39:0] expected;
    logic [31:0] mask;
    int tile;
    if (out_index[lane] >= lane_beat_count[lane])
      fail($sformatf("lane %0d sends beat %0d (data %08h keep %b last %b) but the case has %0d",
                     lane, out_index[lane], data, keep, last, lane_beat_count[lane]));
    expected = lane == 0 ? bytes0[out_index[lane]] : bytes1[out_index[lane]];
    for (int b = 0; b < 4; b++)
      mask[8 * b +: 8] = {8{expected[32 + b]}};
    tile = tiles_done[lane];
    if (keep != expected[35:32] || last != expected[36] || (data & mask) != (expected[31:0] & mask))
      fail($sformatf("lane %0d beat %0d (tile %0d): got data %08h keep %b last %b, expected data %08h keep %b last %b",
                     lane, out_index[lane], tile, data, keep, last, expected[31:0], expected[35:32], expected[36]));
    out_index[lane]++;
    note_progress();
    if (out_index[lane] == lane_beat_count[lane]) begin
      lane_final_cycle[lane] = core_cycle + 1;
      lane_final_time[lane] = $realtime + period_ns / 2.0;
    end
    if (last) begin
      tiles_done[lane]++;
      if (tiles_done[lane] > tiles_loaded[lane])
        fail($sformatf("lane %0d ends tile %0d, which was never loaded", lane, tile));
      $display("lane %0d tile %0d bytes match, %0d beats checked", lane, tile, out_index[lane]);
    end
  endtask

  always @(negedge clk) begin : lane_checker
    for (int lane = 0; lane < 2; lane++) begin
      logic ready;
      logic [36:0] beat;

      // Choose this cycle's ready
      ready = checking;
      if (lane_hold[lane])
        ready = 1'b0;
      else if (ready_mode[lane] == ReadyRandom) begin
        if (lane_stall_left[lane] > 0) begin
          lane_stall_left[lane]--;
          ready = 1'b0;
        end else if ($urandom_range(99) < stall_percent) begin
          lane_stall_left[lane] = $urandom_range(stall_longest);
          ready = 1'b0;
        end
      end
      lane_ready[lane] = ready;

      // Check the offered beat
      beat = {lane_last[lane], lane_keep[lane], lane_data[lane]};
      if (checking && !core_reset_on) begin
        if (lane_pending[lane] && !(lane_valid[lane] && beat == lane_pending_beat[lane]))
          fail($sformatf("lane %0d withdrew or changed beat %0d before it was taken", lane, out_index[lane]));
        if (lane_valid[lane] && lane_quiet[lane])
          fail($sformatf("lane %0d offers a beat while it must be quiet", lane));
        lane_pending[lane] = lane_valid[lane] && !ready;
        lane_pending_beat[lane] = beat;
        if (lane_valid[lane] && ready)
          take_lane_beat(lane, lane_data[lane], lane_keep[lane], lane_last[lane]);
      end
    end
  end

  // Saved word checker

  always @(negedge clk) begin : ctx_out_checker
    logic ready;
    logic [63:0] expected;

    // Choose this cycle's ready
    ready = checking;
    if (ctx_out_mode == ReadyRandom) begin
      if (ctx_out_stall_left > 0) begin
        ctx_out_stall_left--;
        ready = 1'b0;
      end else if ($urandom_range(99) < stall_percent) begin
        ctx_out_stall_left = $urandom_range(stall_longest);
        ready = 1'b0;
      end
    end
    ctx_out_ready = ready;

    if (checking && !core_reset_on) begin
      // Hold the port rule for offered words
      if (ctx_out_pending && !(ctx_out_valid && ctx_out_data == ctx_out_pending_word))
        fail($sformatf("ctx_out withdrew or changed saved word %0d before it was taken", save_index));
      ctx_out_pending = ctx_out_valid && !ready;
      ctx_out_pending_word = ctx_out_data;

      // Compare a taken word
      if (ctx_out_valid && ready) begin
        if (save_left == 0)
          fail($sformatf("ctx_out sends word %016h that no save asked for", ctx_out_data));
        expected = saved_word(save_source, save_lane, save_tile, save_index);
        if (ctx_out_data != expected)
          fail($sformatf("saved word %0d of lane %0d: got %016h, expected %016h from the %s",
                         save_index, save_lane, ctx_out_data, expected, source_text(save_source, save_lane, save_tile)));
        if (save_index == 0)
          save_first_cycle = core_cycle;
        save_index++;
        save_left--;
        note_progress();
      end

      // Keep ctx_in closed for the whole save
      if (save_active && core_cycle >= save_start_cycle && ctx_in_ready)
        fail($sformatf("ctx_in_ready is high during the save of lane %0d, %0d words still to come", save_lane, save_left));
      if (save_active && save_left == 0)
        save_active = 1'b0;
    end
  end

  // Ports stay closed while the core is in reset
  always @(negedge clk) begin : reset_port_check
    if (core_reset_on && core_cycle > core_reset_cycle + ResetEntryCycles) begin
      if (coef_ready)
        fail("coef_ready is high during a core reset");
      if (ctx_in_ready)
        fail("ctx_in_ready is high during a core reset");
      if (ctx_out_valid)
        fail("ctx_out_valid is high during a core reset");
      if (lane_valid != 2'b00)
        fail($sformatf("lane valid %b during a core reset", lane_valid));
    end
  end

  // Ring monitor

  function automatic int ring_slot(longint cycle);
    return int'(cycle[5:0]);
  endfunction

  // Record entering flits
  always @(posedge ring_clk) begin : ring_input_monitor
    int slot;
    ring_cycle = ring_cycle + 1;
    slot = ring_slot(ring_cycle);
    slot_first[slot] = ring_in_first;
    slot_data[slot] = ring_in_data;
    slot_expect[slot] = FlitAbsent;
    if (!ring_rst_n) begin
      // Flits already near the output may still leave, the rest are emptied
      if (ring_pin_last) begin
        for (int k = 1; k < 8; k++) begin
          int old;
          old = ring_slot(ring_cycle - longint'(k));
          if (slot_expect[old] == FlitPresent)
            slot_expect[old] = k >= 5 || ring_short_reset ? FlitOptional : FlitAbsent;
        end
      end
      ring_dropping = 1'b1;
      ring_position = -1;
    end else if (ring_in_valid) begin
      if (ring_in_first) begin
        ring_position = 0;
        ring_header = ring_in_data;
        ring_packet_start = ring_cycle;
        ring_dropping = 1'b0;
        response_flits[slot] = 0;
        response_start[slot] = ring_cycle;
        response_status[slot] = -1;
        response_data[slot] = '0;
      end else if (ring_position == 0 || ring_position == 1)
        ring_position++;
      else
        ring_position = -1;
      if (!ring_dropping && ring_position < 0)
        fail("bench sent a ring flit outside a packet");
      if (!ring_dropping) begin
        slot_expect[slot] = FlitPresent;
        slot_position[slot] = ring_position;
        slot_header[slot] = ring_header;
        slot_start[slot] = ring_packet_start;
      end
    end else
      ring_position = -1;
    ring_pin_last = ring_rst_n;
  end

  task automatic check_ring_flit(input int slot);
    logic [15:0] header;
    logic [15:0] expected;
    int kind;
    int hops;
    int position;
    int start;
    header = slot_header[slot];
    kind = int'(header[11:10]);
    hops = int'(header[15:12]);
    position = slot_position[slot];
    start = ring_slot(slot_start[slot]);
    if (ring_out_first != slot_first[slot])
      fail($sformatf("ring_out_first is %b for a flit that entered with first %b", ring_out_first, slot_first[slot]));
    if (kind <= KindWrite && hops == 1) begin
      // Response from this node
      if (position == 0) begin
        if (ring_out_data[15:12] != 4'd0 || ring_out_data[11:10] != 2'(KindResponse) || ring_out_data[7:0] != header[7:0])
          fail($sformatf("response header %04h to request %04h", ring_out_data, header));
        response_status[start] = int'(ring_out_data[9:8]);
      end else begin
        if (kind == KindWrite && ring_out_data != slot_data[slot])
          fail($sformatf("write response to %04h carries %04h in flit %0d, written %04h",
                         header, ring_out_data, position, slot_data[slot]));
        if (position == 1)
          response_data[start][31:16] = ring_out_data;
        else
          response_data[start][15:0] = ring_out_data;
      end
      response_flits[start]++;
    end else begin
      // Flit passing through
      expected = slot_data[slot];
      if (position == 0 && kind <= KindWrite && hops > 1)
        expected[15:12] = 4'(hops - 1);
      if (ring_out_data != expected)
        fail($sformatf("ring flit %0d of packet %04h leaves as %04h, expected %04h",
                       position, header, ring_out_data, expected));
    end
  endtask

  // Compare leaving flits
  always @(negedge ring_clk) begin : ring_output_monitor
    if (ring_checking) begin
      int slot;
      slot = ring_slot(ring_cycle - 7);
      if (slot_expect[slot] == FlitAbsent) begin
        if (ring_out_valid)
          fail($sformatf("ring_out sends flit %04h (first %b) where nothing should leave", ring_out_data, ring_out_first));
      end else if (ring_out_valid)
        check_ring_flit(slot);
      else if (slot_expect[slot] == FlitPresent)
        fail($sformatf("ring flit %0d of packet %04h did not leave eight ring cycles after it entered",
                       slot_position[slot], slot_header[slot]));
    end
  end

  // Ring access tasks

  function automatic logic [15:0] ring_head(int hops, int kind, int status, logic [7:0] address);
    return {4'(hops), 2'(kind), 2'(status), address};
  endfunction

  // Drive one flit from a falling ring edge to the next
  task automatic ring_flit(input logic valid, input logic first, input logic [15:0] data);
    ring_in_valid = valid;
    ring_in_first = first;
    ring_in_data = data;
    @(negedge ring_clk);
    note_progress();
  endtask

  task automatic ring_packet(input logic [15:0] header, input logic [31:0] data, output longint start);
    start = ring_cycle + 1;
    ring_flit(1'b1, 1'b1, header);
    ring_flit(1'b1, 1'b0, data[31:16]);
    ring_flit(1'b1, 1'b0, data[15:0]);
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
  endtask

  task automatic ring_response(input longint start, output int status, output logic [31:0] data);
    int slot;
    while (ring_cycle < start + 10)
      @(negedge ring_clk);
    slot = ring_slot(start);
    if (response_start[slot] != start || response_flits[slot] != 3)
      fail($sformatf("request that entered in ring cycle %0d got %0d response flits", start, response_flits[slot]));
    status = response_status[slot];
    data = response_data[slot];
  endtask

  // Access a register of this node, spaced so that it is never busy
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] value,
                            output int status, output logic [31:0] data);
    longint start;
    @(negedge ring_clk);
    ring_packet(ring_head(1, write ? KindWrite : KindRead, 0, address), write ? value : 32'h0, start);
    ring_response(start, status, data);
    while (ring_cycle < start + 16)
      @(negedge ring_clk);
  endtask

  task automatic reg_read_expect(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] expected,
                                 input string name);
    int status;
    logic [31:0] data;
    reg_access(1'b0, address, 32'h0, status, data);
    if (status != StatusDone)
      fail($sformatf("read of %s answers status %0d", name, status));
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s reads %08h, expected %08h under mask %08h", name, data, expected, mask));
  endtask

  task automatic reg_write_expect(input logic [7:0] address, input logic [31:0] value, input int expected_status,
                                  input string name);
    int status;
    logic [31:0] data;
    reg_access(1'b1, address, value, status, data);
    if (status != expected_status)
      fail($sformatf("write of %08h to %s answers status %0d, expected %0d", value, name, status, expected_status));
  endtask

  function automatic logic [7:0] symbols_register(int lane);
    return lane == 0 ? RegSymbols0 : RegSymbols1;
  endfunction

  task automatic reg_read_value(input logic [7:0] address, output logic [31:0] data, input string name);
    int status;
    reg_access(1'b0, address, 32'h0, status, data);
    if (status != StatusDone)
      fail($sformatf("read of %s answers status %0d", name, status));
  endtask

  // Context port tasks

  // Offer one word on ctx_in
  task automatic ctx_put(input logic [63:0] word, output bit aborted);
    aborted = 1'b0;
    ctx_in_data = word;
    ctx_in_valid = 1'b1;
    while (!(ctx_in_ready && checking && !core_reset_on)) begin
      @(negedge clk);
      if (ctx_abort) begin
        ctx_in_valid = 1'b0;
        aborted = 1'b1;
        return;
      end
    end
    note_progress();
    @(negedge clk);
    ctx_in_valid = 1'b0;
  endtask

  task automatic ctx_load(input int lane, input int source, input int tile, input int gap_percent);
    bit aborted;
    longint command_cycle;
    ctx_users++;
    @(negedge clk);
    load_words = 0;
    ctx_put({59'd0, 1'(lane), OpLoad}, aborted);
    command_cycle = core_cycle;
    for (int i = 0; i < ImageWords && !aborted; i++) begin
      if (gap_percent > 0 && $urandom_range(99) < gap_percent)
        repeat ($urandom_range(3, 1)) @(negedge clk);
      ctx_put(image_word(source, lane, tile, i), aborted);
      load_words = i + 1;
    end
    if (!aborted && gap_percent == 0 && core_cycle - command_cycle != longint'(ImageWords))
      fail($sformatf("load of lane %0d took %0d cycles for its image words, expected %0d",
                     lane, core_cycle - command_cycle, ImageWords));
    if (!aborted) begin
      loads_done[lane]++;
      $display("lane %0d loaded with the %s", lane, source_text(source, lane, tile));
    end
    ctx_users--;
  endtask

  // Save a lane, checking that its first word waits held_cycles
  task automatic ctx_save(input int lane, input int source, input int tile, input longint held_cycles);
    longint offered;
    ctx_users++;
    @(negedge clk);
    offered = core_cycle;
    ctx_in_data = {59'd0, 1'(lane), OpSave};
    ctx_in_valid = 1'b1;
    while (!(ctx_in_ready && checking && !core_reset_on)) begin
      @(negedge clk);
      if (ctx_abort) begin
        ctx_in_valid = 1'b0;
        ctx_users--;
        return;
      end
    end

    // Arm the checker for the words to come
    save_source = source;
    save_lane = lane;
    save_tile = tile;
    save_index = 0;
    save_left = ImageWords;
    save_active = 1'b1;
    save_start_cycle = core_cycle + 1;
    note_progress();
    @(negedge clk);
    ctx_in_valid = 1'b0;
    while (save_left > 0) begin
      @(negedge clk);
      if (ctx_abort) begin
        ctx_users--;
        return;
      end
    end
    if (save_first_cycle - offered < held_cycles)
      fail($sformatf("first saved word of lane %0d left after %0d cycles while the lane was coding",
                     lane, save_first_cycle - offered));
    $display("lane %0d saved, matches the %s", lane, source_text(source, lane, tile));
    ctx_users--;
  endtask

  task automatic ctx_command(input logic [63:0] word);
    bit aborted;
    ctx_users++;
    @(negedge clk);
    ctx_put(word, aborted);
    ctx_users--;
  endtask

  // Tile sequencing

  task automatic restart_case();
    input_enable = 1'b0;
    input_index = 0;
    input_limit = beat_count;
    input_gap_left = 0;
    input_stall = 0;
    stray_block = -1;
    for (int lane = 0; lane < 2; lane++) begin
      out_index[lane] = 0;
      tiles_done[lane] = 0;
      tiles_loaded[lane] = 0;
      tiles_saved[lane] = 0;
      blocks_taken[lane] = 0;
      loads_done[lane] = 0;
      first_block_cycle[lane] = -1;
      lane_final_cycle[lane] = -1;
      lane_pending[lane] = 1'b0;
      lane_hold[lane] = 1'b0;
      lane_quiet[lane] = 1'b0;
      save_held[lane] = 1'b0;
    end
  endtask

  // Save each finished tile and load the lane's next one
  task automatic run_tiles();
    while ((tiles_saved[0] < tile_count[0] || tiles_saved[1] < tile_count[1]) && !ctx_abort) begin
      bit acted;
      acted = 1'b0;
      for (int lane = 0; lane < 2; lane++) begin
        if (tiles_saved[lane] < tiles_loaded[lane] && tiles_done[lane] > tiles_saved[lane] && !save_held[lane] && !ctx_abort) begin
          ctx_save(lane, ImageSave, tiles_saved[lane], 0);
          tiles_saved[lane]++;
          acted = 1'b1;
        end
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (tiles_loaded[lane] == tiles_saved[lane] && tiles_loaded[lane] < tile_count[lane] && !ctx_abort) begin
          tiles_loaded[lane]++;
          ctx_load(lane, ImageLoad, tiles_loaded[lane] - 1, load_gap_percent);
          acted = 1'b1;
        end
      end
      if (!acted)
        @(negedge clk);
    end
  endtask

  // Finish the case from here
  task automatic finish_case();
    input_enable = 1'b1;
    run_tiles();
    if (ctx_abort)
      return;
    while (input_index < beat_count || out_index[0] < lane_beat_count[0] || out_index[1] < lane_beat_count[1])
      @(negedge clk);
    repeat (50) @(negedge clk);
    for (int lane = 0; lane < 2; lane++) begin
      expect_symbols[lane] += longint'(symbol_count[lane]);
      expect_tiles[lane] += longint'(tile_count[lane]);
    end
    expect_errors[1:0] = expect_errors[1:0] | case_errors[1:0];
    case_running = 1'b0;
    $display("case %s coded: %0d input beats, %0d and %0d byte beats, %0d and %0d images checked",
             case_name, beat_count, lane_beat_count[0], lane_beat_count[1], tiles_saved[0], tiles_saved[1]);
  endtask

  task automatic run_case(input bit preload);
    restart_case();
    case_running = 1'b1;
    if (preload) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (tile_count[lane] > 0) begin
          tiles_loaded[lane] = 1;
          ctx_load(lane, ImageLoad, 0, load_gap_percent);
        end
      end
    end
    finish_case();
  endtask

  task automatic configure(input int input_gaps, input int lane_mode, input int save_mode, input int load_gaps);
    input_gap_percent = input_gaps;
    stall_percent = 20;
    stall_longest = 5;
    ready_mode[0] = lane_mode;
    ready_mode[1] = lane_mode;
    ctx_out_mode = save_mode;
    load_gap_percent = load_gaps;
  endtask

  task automatic check_registers();
    reg_read_expect(RegSymbols0, '1, 32'(expect_symbols[0]), "SYMBOLS0");
    reg_read_expect(RegSymbols1, '1, 32'(expect_symbols[1]), "SYMBOLS1");
    reg_read_expect(RegTiles, '1, {16'(expect_tiles[1]), 16'(expect_tiles[0])}, "TILES");
    reg_read_expect(RegErrors, '1, expect_errors, "ERRORS");
    reg_read_expect(RegStatus, 32'h13, 32'h0, "STATUS");
    $display("registers: SYMBOLS0 %0d, SYMBOLS1 %0d, TILES %0d and %0d, ERRORS %03b, lanes and port idle",
             expect_symbols[0], expect_symbols[1], expect_tiles[0], expect_tiles[1], expect_errors[2:0]);
  endtask

  // Core reset control

  task automatic core_reset_begin();
    @(negedge clk);
    rst_n = 1'b0;
    core_reset_on = 1'b1;
    core_reset_cycle = core_cycle;
  endtask

  // Forget the core's state once the reset has surely acted
  // With keep_input the beat on the pins stays offered, as a sender that is not reset would hold it.
  task automatic core_reset_flush(input bit keep_input = 1'b0);
    while (core_cycle <= core_reset_cycle + ResetEntryCycles)
      @(negedge clk);
    ctx_abort = 1'b1;
    input_enable = 1'b0;
    if (!keep_input) begin
      coef_valid = 1'b0;
      input_taken = 1'b0;
      stray_offered = 1'b0;
      stray_queue.delete();
    end
    ctx_out_pending = 1'b0;
    save_left = 0;
    save_active = 1'b0;
    while (ctx_users > 0)
      @(negedge clk);
    ctx_abort = 1'b0;
    restart_case();
    for (int lane = 0; lane < 2; lane++) begin
      expect_symbols[lane] = 0;
      expect_tiles[lane] = 0;
    end
    expect_errors = '0;
  endtask

  task automatic core_reset_end(output longint release_cycle);
    @(negedge clk);
    rst_n = 1'b1;
    core_reset_on = 1'b0;
    release_cycle = core_cycle;
  endtask

  // Check readiness after a release
  task automatic check_ready_after_reset(input longint release_cycle, input bit want_coef, input bit want_ctx);
    bit seen_coef;
    bit seen_ctx;
    seen_coef = 1'b0;
    seen_ctx = 1'b0;
    while (core_cycle <= release_cycle + ResetExitCycles) begin
      seen_coef = seen_coef | coef_ready;
      seen_ctx = seen_ctx | ctx_in_ready;
      @(negedge clk);
    end
    if (want_coef && !seen_coef)
      fail($sformatf("coef_ready still low %0d cycles after rst_n rose", ResetExitCycles));
    if (want_ctx && !seen_ctx)
      fail($sformatf("ctx_in_ready still low %0d cycles after rst_n rose", ResetExitCycles));
  endtask

  // Lanes that suit a scenario

  function automatic int lane_with_open_tile();
    for (int lane = 1; lane >= 0; lane--)
      if (tile_count[lane] > 0 && tile_blocks[lane][0] >= 2)
        return lane;
    return -1;
  endfunction

  function automatic int first_beat_of_tile_end(int lane, int tile);
    return block_first_beat[tile_last_block[lane][tile]];
  endfunction

  // Wait until the input reaches its limit or stalls
  task automatic wait_input_settled(input int stall_cycles);
    while (input_index < input_limit && !(coef_valid && input_stall >= stall_cycles))
      @(negedge clk);
  endtask

  // Throughput

  task automatic report_rate(input bit as_figure);
    real total;
    realtime start_time;
    realtime end_time;
    total = 0.0;
    start_time = 0;
    end_time = 0;
    for (int lane = 0; lane < 2; lane++) begin
      longint cycles;
      real rate;
      if (symbol_count[lane] == 0)
        continue;
      cycles = lane_final_cycle[lane] - first_block_cycle[lane];
      if (first_block_cycle[lane] < 0 || cycles <= 0)
        fail($sformatf("no measuring window on lane %0d", lane));
      rate = real'(symbol_count[lane]) / real'(cycles);
      total += rate;
      $display("lane %0d: %0d symbols in %0d cycles, %0.4f symbols per cycle", lane, symbol_count[lane], cycles, rate);
      if (start_time == 0 || first_block_time[lane] < start_time)
        start_time = first_block_time[lane];
      if (lane_final_time[lane] > end_time)
        end_time = lane_final_time[lane];
    end
    if (as_figure) begin
      $display("FIGURE symbols_per_cycle %0.4f", total);
      $display("FIGURE workload_start_ns %0.1f", start_time);
      $display("FIGURE workload_end_ns %0.1f", end_time);
    end else
      $display("%s: %0.4f symbols per cycle over both lanes", test_name, total);
  endtask

  // Tests

  task automatic test_throughput(input bit as_figure);
    configure(0, ReadyAlways, ReadyAlways, 0);
    $display("%s: loads first, then blocks with no gaps, outputs always ready", test_name);
    run_case(1'b1);
    report_rate(as_figure);
    check_registers();
  endtask

  task automatic test_random();
    configure(30, ReadyRandom, ReadyRandom, 10);
    $display("random: pass 1, input gaps, short output and save stalls, gaps in loads");
    run_case(1'b0);
    check_registers();
    configure(60, ReadyRandom, ReadyRandom, 30);
    stall_percent = 45;
    stall_longest = 12;
    $display("random: pass 2, heavier gaps and stalls");
    run_case(1'b0);
    check_registers();
  endtask

  // Hold one lane's output until the stream stalls on a block for it
  task automatic hold_lane(input int held);
    int other;
    longint start;
    longint stall_cycle;
    int stall_beat;
    int other_beats;
    int other_blocks;
    logic [31:0] other_symbols;
    logic [31:0] other_steady;
    logic [31:0] held_symbols;
    logic [31:0] symbols_now;
    int other_loads;
    bit stalled;
    other = 1 - held;
    lane_hold[held] = 1'b1;
    start = core_cycle;
    other_beats = out_index[other];
    other_blocks = blocks_taken[other];
    stalled = 1'b0;
    reg_read_value(symbols_register(other), other_symbols, "SYMBOLS");
    $display("backpressure: lane %0d held from core cycle %0d, before its first beat", held, start);

    // Let the other lane code until the stream stalls on the held lane
    while (!stalled) begin
      @(negedge clk);
      note_progress();
      if (head_lane() == other && input_stall > 10000)
        fail($sformatf("lane %0d block waits %0d cycles while only lane %0d is held", other, input_stall, held));
      if (input_index >= beat_count && out_index[other] >= lane_beat_count[other])
        break;
      if (core_cycle - start > 40000)
        fail($sformatf("backpressure: with lane %0d held the stream neither stalled nor finished", held));

      // Confirm that the held lane has stopped coding
      if (head_lane() == held && input_stall >= 1000) begin
        reg_read_value(symbols_register(held), held_symbols, "SYMBOLS");
        repeat (StallConfirmCycles) @(negedge clk);
        reg_read_value(symbols_register(held), symbols_now, "SYMBOLS");
        if (symbols_now == held_symbols && head_lane() == held && input_stall >= 1000) begin
          stalled = 1'b1;
          stall_cycle = core_cycle - longint'(input_stall);
          stall_beat = input_index;
        end
      end
    end

    if (stalled) begin
      $display("backpressure: stream stalled at core cycle %0d (%0d cycles into the hold) on beat %0d, first of block %0d for lane %0d; SYMBOLS%0d steady at %0d",
               stall_cycle, stall_cycle - start, stall_beat, beat_block[stall_beat], held, held, held_symbols);
      $display("backpressure: before the stall lane %0d took %0d blocks and sent %0d beats", other,
               blocks_taken[other] - other_blocks, out_index[other] - other_beats);

      // Keep the stream stalled while the lane stays held
      repeat (StallKeepCycles) begin
        @(negedge clk);
        note_progress();
        if (coef_ready || !coef_valid || input_index != stall_beat)
          fail($sformatf("coef_ready rose %0d cycles after the stream stalled on a block for held lane %0d",
                         core_cycle - stall_cycle, held));
      end

      // Let the other lane finish the blocks it holds
      reg_read_value(symbols_register(other), symbols_now, "SYMBOLS");
      do begin
        other_steady = symbols_now;
        repeat (StallConfirmCycles) @(negedge clk);
        reg_read_value(symbols_register(other), symbols_now, "SYMBOLS");
        if (coef_ready || input_index != stall_beat)
          fail($sformatf("the stream moved on while lane %0d was held", held));
        if (core_cycle - stall_cycle > StallLimit)
          fail($sformatf("lane %0d still codes %0d cycles after the stream stalled", other, core_cycle - stall_cycle));
      end while (symbols_now != other_steady);
      if (blocks_taken[other] > other_blocks && other_steady == other_symbols)
        fail($sformatf("lane %0d took %0d blocks while lane %0d was held but coded no symbol",
                       other, blocks_taken[other] - other_blocks, held));
      $display("backpressure: coef_ready stayed low; lane %0d coded %0d symbols during the hold and stopped at SYMBOLS%0d %0d",
               other, other_steady - other_symbols, other, other_steady);

      // Release the held lane with the stream limited to the stalled block
      // The other lane gets no block now, so any symbol it codes was held back by the held lane.
      input_limit = block_first_beat[beat_block[stall_beat]] + block_beats[beat_block[stall_beat]];
      other_loads = loads_done[other];
      lane_hold[held] = 1'b0;
      while (input_index < input_limit)
        @(negedge clk);
      repeat (StallConfirmCycles) @(negedge clk);
      reg_read_value(symbols_register(other), symbols_now, "SYMBOLS");
      if (symbols_now != other_steady && loads_done[other] == other_loads)
        fail($sformatf("lane %0d coded %0d more symbols only once lane %0d was released",
                       other, symbols_now - other_steady, held));
      $display("backpressure: lane %0d released at core cycle %0d, stalled block taken, lane %0d still at %0d symbols",
               held, core_cycle, other, symbols_now);
      input_limit = beat_count;
    end else begin
      $display("backpressure: lane %0d finished its blocks and bytes during the hold, stream did not stall", other);
      lane_hold[held] = 1'b0;
    end
  endtask

  // Hold one lane's output at many points
  // Each hold starts at another offset in the coder's output buffer, so that some holds fill it
  // across the end of its address range.
  task automatic hold_lane_often(input int lane);
    int next;
    int holds;
    next = HoldSpacing;
    holds = 0;
    while (case_running && next < lane_beat_count[lane]) begin
      while (case_running && out_index[lane] < next)
        @(negedge clk);
      if (!case_running)
        break;

      // Hold long enough for the coder to fill its buffer
      lane_hold[lane] = 1'b1;
      repeat (HoldCycles) @(negedge clk);
      lane_hold[lane] = 1'b0;
      holds++;
      next = out_index[lane] + HoldSpacing;
    end
    $display("backpressure: lane %0d held %0d times for %0d cycles", lane, holds, HoldCycles);
  endtask

  task automatic test_backpressure();
    configure(0, ReadyAlways, ReadyRandom, 0);
    for (int held = 0; held < 2; held++) begin
      $display("backpressure: pass %0d, lane %0d held", held + 1, held);
      restart_case();
      case_running = 1'b1;
      fork
        finish_case();
        hold_lane(held);
      join
    end

    // Hold both lanes every few beats
    $display("backpressure: pass 3, both lanes held every %0d beats", HoldSpacing);
    restart_case();
    case_running = 1'b1;
    fork
      finish_case();
      hold_lane_often(0);
      hold_lane_often(1);
    join
    check_registers();
  endtask

  // Offer a save while the lane's tile waits for its last block
  task automatic save_coding_lane(input int lane);
    int limit;
    limit = first_beat_of_tile_end(lane, 0);
    input_limit = limit;
    input_enable = 1'b1;
    while (input_index < limit)
      @(negedge clk);
    repeat (100) @(negedge clk);
    reg_read_expect(RegStatus, 32'h1 << lane, 32'h1 << lane, "STATUS while coding");
    $display("context: save of lane %0d offered while it codes", lane);

    // Release the tile's last block only after the save has waited
    fork
      ctx_save(lane, ImageSave, 0, 1500);
      begin
        repeat (1500) @(negedge clk);
        input_limit = beat_count;
      end
    join
    tiles_saved[lane] = 1;
  endtask

  // Keep a finished tile waiting for its save while the next tile's first block sits in the lane
  task automatic tile_turn(input int lane);
    longint taken_cycle;
    longint end_cycle;
    logic [31:0] symbols_at_end;
    int reads;
    if (tile_count[lane] < 2)
      fail($sformatf("context: case %s gives lane %0d a single tile", case_name, lane));
    configure(0, ReadyAlways, ReadyAlways, 0);
    restart_case();
    case_running = 1'b1;
    save_held[lane] = 1'b1;
    $display("context: pass 3, case %s, lane %0d save and load held back after tile 0", case_name, lane);
    fork
      finish_case();
      begin
        // Take the next tile's first block before tile 0 ends
        while (blocks_taken[lane] <= tile_blocks[lane][0] && tiles_done[lane] == 0)
          @(negedge clk);
        if (tiles_done[lane] > 0)
          fail($sformatf("context: lane %0d ended tile 0 before the first block of tile 1 was taken", lane));
        taken_cycle = core_cycle;

        // Watch the lane from its last byte beat until the save
        while (tiles_done[lane] == 0)
          @(negedge clk);
        end_cycle = core_cycle;
        lane_quiet[lane] = 1'b1;
        $display("context: first block of lane %0d tile 1 taken %0d cycles before the last byte beat of tile 0",
                 lane, end_cycle - taken_cycle);
        reg_read_value(symbols_register(lane), symbols_at_end, "SYMBOLS");
        reads = 0;
        while (core_cycle < end_cycle + TurnHoldCycles) begin
          reg_read_expect(RegStatus, 32'h5 << lane, 32'h0, "STATUS while the next tile waits for its load");
          reads++;
        end
        reg_read_expect(symbols_register(lane), '1, symbols_at_end, "SYMBOLS while the next tile waits for its load");
        reg_read_expect(RegTiles, 32'hffff << (16 * lane), 32'(expect_tiles[lane] + 1) << (16 * lane),
                        "TILES while the next tile waits for its load");
        $display("context: lane %0d idle and unloaded for %0d cycles after tile 0 (%0d STATUS reads), SYMBOLS steady at %0d, no byte beat",
                 lane, core_cycle - end_cycle, reads, symbols_at_end);
        lane_quiet[lane] = 1'b0;
        save_held[lane] = 1'b0;
      end
    join
    check_registers();
  endtask

  // Context commands that wait

  // Offer a word on ctx_in and fail if it waits longer than limit cycles
  // Call it at a falling edge of clk, where ctx_in_ready shows the coming edge.
  task automatic ctx_offer(input logic [63:0] word, input longint limit, input string what);
    longint offered;
    offered = core_cycle;
    ctx_in_data = word;
    ctx_in_valid = 1'b1;
    while (!ctx_in_ready) begin
      if (core_cycle - offered >= limit)
        fail($sformatf("context: %s not taken in %0d cycles, ctx_in_ready low; %s", what, limit, state_text()));
      @(negedge clk);
    end
    note_progress();
    @(negedge clk);
    ctx_in_valid = 1'b0;
  endtask

  // Send the image words of a load whose command has been taken, however long the port holds them
  task automatic load_words_held(input int lane, input int source, input int tile, input longint limit,
                                 output longint cycles, output longint first_edge);
    longint start;
    start = core_cycle;
    for (int i = 0; i < ImageWords; i++) begin
      if (i == 0) begin
        ctx_offer(image_word(source, lane, tile, i), limit, $sformatf("first image word of the load of lane %0d", lane));
        first_edge = core_cycle;
      end else
        ctx_offer(image_word(source, lane, tile, i), CommandWaitCycles, $sformatf("image word %0d of the load of lane %0d", i, lane));
    end
    cycles = core_cycle - start;
  endtask

  task automatic load_now(input int lane, input int source, input int tile);
    longint cycles;
    longint first_edge;
    @(negedge clk);
    ctx_offer({59'd0, 1'(lane), OpLoad}, CommandWaitCycles, $sformatf("load of idle lane %0d", lane));
    load_words_held(lane, source, tile, CommandWaitCycles, cycles, first_edge);
  endtask

  task automatic wait_tiles(input int lane, input int count, input string what);
    longint start;
    start = core_cycle;
    while (tiles_done[lane] < count) begin
      if (core_cycle - start > TileWaitCycles)
        fail($sformatf("context: lane %0d has not ended %s in %0d cycles; %s", lane, what, TileWaitCycles, state_text()));
      @(negedge clk);
    end
  endtask

  // Check the words of a save whose command has been taken
  // With other_source at 0 or above the save may return either image. The words are
  // looked at a quarter period after the clock edge, before the checker compares them
  // at the falling edge, and the first word that tells the images apart picks one.
  task automatic save_words(input int lane, input int source, input int tile, input int other_source,
                            input int other_tile, input longint limit, output bit other_chosen);
    longint start;
    bit open;
    save_source = source;
    save_lane = lane;
    save_tile = tile;
    save_index = 0;
    save_left = ImageWords;
    open = other_source >= 0;
    other_chosen = 1'b0;
    start = core_cycle;
    while (save_left > 0) begin
      @(posedge clk);
      #(period_ns / 4.0);
      if (core_cycle - start > limit)
        fail($sformatf("context: save of lane %0d has sent %0d of its words after %0d cycles; %s",
                       lane, save_index, limit, state_text()));
      if (open && ctx_out_valid && save_left > 0) begin
        logic [63:0] first;
        logic [63:0] second;
        first = saved_word(source, lane, tile, save_index);
        second = saved_word(other_source, lane, other_tile, save_index);
        if (first != second) begin
          if (ctx_out_data == second) begin
            save_source = other_source;
            save_tile = other_tile;
            other_chosen = 1'b1;
          end else if (ctx_out_data != first)
            fail($sformatf("context: saved word %0d of lane %0d is %016h, neither %016h from the %s nor %016h from the %s",
                           save_index, lane, ctx_out_data, first, source_text(source, lane, tile),
                           second, source_text(other_source, lane, other_tile)));
          open = 1'b0;
        end
      end
    end
    @(negedge clk);
  endtask

  // Hold a save for a coding lane while the other lane saves tile B and loads tile C
  // Tile A needs a block that queues behind tile C's third block, so the save of the
  // other lane must be taken while the held one waits.
  task automatic held_save(input int held);
    int other;
    longint cycles;
    longint first_edge;
    bit unused;
    other = 1 - held;
    if (tile_count[held] != 1 || tile_count[other] != 2)
      fail($sformatf("context: case %s does not hold one tile on lane %0d and two on lane %0d", case_name, held, other));
    configure(0, ReadyAlways, ReadyAlways, 0);
    restart_case();
    case_running = 1'b1;
    $display("context: pass %0d, case %s, save of lane %0d held through tile A while lane %0d turns from tile B to tile C",
             4 + held, case_name, held, other);

    // Load both lanes and send every block
    for (int lane = 0; lane < 2; lane++) begin
      tiles_loaded[lane] = 1;
      ctx_load(lane, ImageLoad, 0, 0);
    end
    input_enable = 1'b1;

    // Save the held lane after its first byte beat
    while (out_index[held] == 0)
      @(negedge clk);
    if (tiles_done[other] > 0)
      fail($sformatf("context: lane %0d ended tile B before lane %0d sent a byte beat, so no save was held", other, held));
    ctx_offer({59'd0, 1'(held), OpSave}, CommandWaitCycles, $sformatf("save of coding lane %0d", held));
    $display("context: save of lane %0d taken after its first byte beat, tile A still coding", held);

    // Turn the other lane while the save waits
    wait_tiles(other, 1, "tile B");
    if (tiles_done[held] > 0)
      fail($sformatf("context: lane %0d ended tile A before lane %0d ended tile B", held, other));
    ctx_offer({59'd0, 1'(other), OpSave}, CommandWaitCycles,
              $sformatf("save of lane %0d after tile B, with the save of lane %0d held,", other, held));
    save_words(other, ImageSave, 0, -1, 0, CommandWaitCycles, unused);
    tiles_saved[other] = 1;
    $display("context: lane %0d saved after tile B, matches the %s", other, source_text(ImageSave, other, 0));
    tiles_loaded[other] = 2;
    ctx_offer({59'd0, 1'(other), OpLoad}, CommandWaitCycles,
              $sformatf("load of lane %0d for tile C, with the save of lane %0d held,", other, held));
    load_words_held(other, ImageLoad, 1, CommandWaitCycles, cycles, first_edge);
    $display("context: lane %0d loaded for tile C in %0d cycles while the save of lane %0d waited", other, cycles + 1, held);

    // Take the held save once tile A ends
    save_words(held, ImageSave, 0, -1, 0, TileWaitCycles, unused);
    tiles_saved[held] = 1;
    if (tiles_done[held] == 0)
      fail($sformatf("context: the held save of lane %0d ended before the last byte beat of tile A", held));
    $display("context: held save of lane %0d matches the %s", held, source_text(ImageSave, held, 0));

    // Save tile C
    wait_tiles(other, 2, "tile C");
    ctx_offer({59'd0, 1'(other), OpSave}, CommandWaitCycles, $sformatf("save of lane %0d after tile C", other));
    save_words(other, ImageSave, 1, -1, 0, CommandWaitCycles, unused);
    tiles_saved[other] = 2;
    $display("context: lane %0d saved after tile C, matches the %s", other, source_text(ImageSave, other, 1));

    while (input_index < beat_count || out_index[0] < lane_beat_count[0] || out_index[1] < lane_beat_count[1])
      @(negedge clk);
    repeat (50) @(negedge clk);
    for (int lane = 0; lane < 2; lane++) begin
      expect_symbols[lane] += longint'(symbol_count[lane]);
      expect_tiles[lane] += longint'(tile_count[lane]);
    end
    case_running = 1'b0;
    check_registers();
  endtask

  function automatic int tile_first_beat(int lane, int tile);
    int beat;
    int ends;
    beat = 0;
    ends = 0;
    while (ends < tile && beat < lane_beat_count[lane]) begin
      if ((lane == 0 ? bytes0[beat][36] : bytes1[beat][36]) == 1'b1)
        ends++;
      beat++;
    end
    return beat;
  endfunction

  function automatic bit beat_matches(int lane, int index, logic [36:0] beat);
    logic [39:0] expected;
    logic [31:0] mask;
    expected = lane == 0 ? bytes0[index] : bytes1[index];
    for (int b = 0; b < 4; b++)
      mask[8 * b +: 8] = {8{expected[32 + b]}};
    return beat[36:32] == expected[36:32] && (beat[31:0] & mask) == (expected[31:0] & mask);
  endfunction

  // Race a save or a second load against the start of a one-block tile
  // Edge 0 takes the block's last beat and the command word is taken at edge offset.
  // Tile 0 of the case codes the block from image A and tile 1 from image B.
  task automatic race_tile_start(input int lane, input bit second_load, input int offset, output bit command_first);
    int block;
    int last_beat;
    int image_b_beat;
    longint edge_zero;
    longint cycles;
    longint first_edge;
    bit tile_first;
    bit on_b;
    block = tile_last_block[lane][0];
    image_b_beat = tile_first_beat(lane, 1);

    $display("context: lane %0d %s at edge %0d after the last beat of its block", lane, second_load ? "load" : "save", offset);

    // Leave the lane idle and loaded with image A
    load_now(lane, ImageLoad, 0);
    repeat (20) @(negedge clk);
    out_index[lane] = 0;
    tiles_done[lane] = 0;
    tiles_loaded[lane] = 2;
    lane_hold[lane] = second_load;

    // Send the block and find edge 0
    input_index = block_first_beat[block];
    input_limit = block_first_beat[block] + block_beats[block];
    last_beat = input_limit - 1;
    do
      @(posedge clk);
    while (!(input_taken && input_index == last_beat));
    #(period_ns / 4.0);
    edge_zero = core_cycle;

    // Offer the command for exactly one edge
    @(negedge clk);
    while (core_cycle < edge_zero + longint'(offset) - 1)
      @(negedge clk);
    ctx_in_data = {59'd0, 1'(lane), second_load ? OpLoad : OpSave};
    ctx_in_valid = 1'b1;
    if (!ctx_in_ready)
      fail($sformatf("context: ctx_in_ready low at edge %0d after the last beat of the block for idle lane %0d", offset, lane));
    @(negedge clk);
    ctx_in_valid = 1'b0;
    note_progress();

    if (!second_load) begin
      // The save returns image A as loaded or as the tile leaves it
      fork
        save_words(lane, ImageLoad, 0, ImageSave, 0, TileWaitCycles, tile_first);
        begin
          wait_tiles(lane, 1, "the tile of its block");
          lane_hold[lane] = 1'b1;
        end
      join
      command_first = !tile_first;

      // A lane codes at most one symbol a cycle, so no tile of the block ends sooner
      if (tile_first && save_first_cycle + 1 - edge_zero < longint'(symbol_count[lane] / 2))
        fail($sformatf("context: lane %0d save at edge %0d returned the tile's final image, but its first word left at edge %0d, before a tile of %0d symbols can end",
                       lane, offset, save_first_cycle + 1 - edge_zero, symbol_count[lane] / 2));
      if (tile_first)
        $display("context: lane %0d save at edge %0d: tile first, first word at edge %0d, the save matches the %s",
                 lane, offset, save_first_cycle + 1 - edge_zero, source_text(ImageSave, lane, 0));
      else
        $display("context: lane %0d save at edge %0d: command first, first word at edge %0d, the save matches the %s with counters cleared, tile coded after",
                 lane, offset, save_first_cycle + 1 - edge_zero, source_text(ImageLoad, lane, 0));
    end else begin
      // The first byte beat shows the image that the tile used
      fork
        load_words_held(lane, ImageLoad, 1, TileWaitCycles, cycles, first_edge);
        begin
          logic [36:0] beat;
          longint start;
          start = core_cycle;
          while (!lane_valid[lane]) begin
            if (core_cycle - start > TileWaitCycles)
              fail($sformatf("context: lane %0d sends no byte beat in %0d cycles after a load at edge %0d; %s",
                             lane, TileWaitCycles, offset, state_text()));
            @(negedge clk);
          end
          beat = {lane_last[lane], lane_keep[lane], lane_data[lane]};
          on_b = beat_matches(lane, image_b_beat, beat);
          if (!on_b && !beat_matches(lane, 0, beat))
            fail($sformatf("context: first byte beat of lane %0d after a load at edge %0d is data %08h keep %b last %b, from neither image A nor image B",
                           lane, offset, beat[31:0], beat[35:32], beat[36]));
          if (on_b) begin
            out_index[lane] = image_b_beat;
            tiles_done[lane] = 1;
          end
          lane_hold[lane] = 1'b0;
          wait_tiles(lane, int'(on_b) + 1, "the tile of its block");
          lane_hold[lane] = 1'b1;
        end
      join

      // Image B stays in the banks as loaded, or as the tile leaves it
      ctx_offer({59'd0, 1'(lane), OpSave}, CommandWaitCycles, $sformatf("save of lane %0d after the load", lane));
      save_words(lane, on_b ? ImageSave : ImageLoad, 1, -1, 0, CommandWaitCycles, tile_first);
      command_first = on_b;
      if (on_b)
        $display("context: lane %0d load at edge %0d: command first, tile coded on image B, the save matches the %s",
                 lane, offset, source_text(ImageSave, lane, 1));
      else
        $display("context: lane %0d load at edge %0d: tile first on image A, image words taken from edge %0d in %0d cycles, the save matches the %s with counters cleared",
                 lane, offset, first_edge - edge_zero, cycles, source_text(ImageLoad, lane, 1));
    end

    // Hold the lane output so that a second tile from the one block shows
    repeat (QuietCycles) begin
      @(negedge clk);
      if (lane_valid[lane])
        fail($sformatf("context: lane %0d offers a byte beat after the one tile of its block ended, %s at edge %0d",
                       lane, second_load ? "load" : "save", offset));
    end
    expect_symbols[lane] += longint'(symbol_count[lane] / 2);
    expect_tiles[lane] += 1;
    reg_read_expect(RegTiles, 32'hffff << (16 * lane), 32'(expect_tiles[lane]) << (16 * lane),
                    $sformatf("TILES after one block for lane %0d", lane));
    reg_read_expect(symbols_register(lane), '1, 32'(expect_symbols[lane]), $sformatf("SYMBOLS after one block for lane %0d", lane));
    lane_hold[lane] = 1'b0;
  endtask

  task automatic tile_start_races();
    int orders [2][2];
    configure(0, ReadyAlways, ReadyAlways, 0);
    restart_case();
    case_running = 1'b1;
    input_limit = 0;
    input_enable = 1'b1;
    for (int lane = 0; lane < 2; lane++) begin
      if (tile_count[lane] != 2 || tile_blocks[lane][0] != 1 || tile_blocks[lane][1] != 1)
        fail($sformatf("context: case %s does not hold two one-block tiles on lane %0d", case_name, lane));
      // Race the second load first, so that the lane ends its last race unloaded
      for (int load = 1; load >= 0; load--) begin
        string command;
        command = "save";
        if (load)
          command = "second load";
        orders[lane][load] = 0;
        $display("context: pass %0d, case %s, lane %0d %s taken at edges 1 to %0d after the last beat of a 4x4 tile",
                 7 + 2 * lane - load, case_name, lane, command, RaceEdges);
        for (int offset = 1; offset <= RaceEdges; offset++) begin
          bit command_first;
          race_tile_start(lane, 1'(load), offset, command_first);
          orders[lane][load] += int'(command_first);
        end
      end
    end
    case_running = 1'b0;
    check_registers();
    for (int lane = 0; lane < 2; lane++)
      $display("context: lane %0d command first at %0d of %0d edges for the save and %0d for the load, tile first at the rest",
               lane, orders[lane][0], RaceEdges, orders[lane][1]);
  endtask

  task automatic test_context();
    int coding;
    int waiting;
    int limit;
    int waiting_blocks;
    coding = lane_with_open_tile();
    if (coding < 0)
      fail("context: the case has no lane whose first tile holds two blocks");
    waiting = 1 - coding;
    configure(0, ReadyAlways, ReadyRandom, 0);
    restart_case();
    case_running = 1'b1;

    // Save an idle lane, next command waiting
    $display("context: lane %0d idle loads and saves", coding);
    ctx_load(coding, ImagePattern, 1, 0);
    fork
      ctx_save(coding, ImagePattern, 1, 0);
      begin
        while (!(save_active && save_index >= 200))
          @(negedge clk);
        ctx_load(coding, ImagePattern, 2, 0);
      end
    join

    // Replace a load
    tiles_loaded[coding] = 1;
    ctx_load(coding, ImageLoad, 0, 0);
    ctx_save(coding, ImageLoad, 0, 0);

    // Drop reserved commands
    $display("context: reserved commands");
    ctx_command({59'd0, 1'b0, 4'd0});
    ctx_command({59'd0, 1'b1, 4'd3});
    ctx_command({59'd0, 1'(coding), 4'd15});
    ctx_save(coding, ImageLoad, 0, 0);
    reg_read_expect(RegStatus, 32'h1f, 32'(1 << (2 + coding)), "STATUS after loads");
    reg_read_expect(RegErrors, '1, 32'h4, "ERRORS after reserved commands");
    reg_write_expect(RegErrors, 32'h0000_0003, StatusDone, "ERRORS");
    reg_read_expect(RegErrors, '1, 32'h4, "ERRORS after clearing other bits");
    reg_write_expect(RegErrors, 32'h0000_0004, StatusDone, "ERRORS");
    reg_read_expect(RegErrors, '1, 32'h0, "ERRORS after clearing bit 2");

    // Park blocks for an unloaded lane
    limit = first_beat_of_tile_end(coding, 0);
    $display("context: blocks up to beat %0d, lane %0d not loaded", limit, waiting);
    lane_quiet[waiting] = 1'b1;
    input_limit = limit;
    input_enable = 1'b1;
    wait_input_settled(400);
    repeat (1000) @(negedge clk);
    waiting_blocks = blocks_taken[waiting];
    if (waiting_blocks == 0)
      fail($sformatf("context: no block for lane %0d arrived before its load", waiting));
    reg_read_expect(RegStatus, 32'h1 << coding | 32'h5 << waiting, 32'h1 << coding, "STATUS with an unloaded lane");
    lane_quiet[waiting] = 1'b0;
    tiles_loaded[waiting] = 1;
    ctx_load(waiting, ImageLoad, 0, 0);
    $display("context: lane %0d loaded with %0d blocks waiting", waiting, waiting_blocks);

    // Save a coding lane
    save_coding_lane(coding);
    finish_case();
    check_registers();

    // Save the other lane while it codes
    if (tile_blocks[waiting][0] < 2)
      fail($sformatf("context: the first tile of lane %0d holds a single block", waiting));
    $display("context: pass 2, both lanes loaded first, lane %0d saved while it codes", waiting);
    restart_case();
    case_running = 1'b1;
    for (int lane = 0; lane < 2; lane++) begin
      tiles_loaded[lane] = 1;
      ctx_load(lane, ImageLoad, 0, 0);
    end
    save_coding_lane(waiting);
    finish_case();
    check_registers();

    // Hold back a tile turn
    case_name = TurnCase;
    load_case();
    tile_turn(0);

    // Hold a save through the other lane's tile turn
    for (int held = 0; held < 2; held++) begin
      case_name = $sformatf("%s%0d", HeldCase, held);
      load_case();
      held_save(held);
    end

    // Race commands against a tile start
    case_name = StartCase;
    load_case();
    tile_start_races();
  endtask

  // Ring accesses

  task automatic test_ring();
    int status;
    logic [31:0] data;
    logic [31:0] patterns [4];
    logic [7:0] unmapped [4];
    logic [31:0] previous;
    longint first;
    longint second;
    longint third;
    int second_status;
    logic [31:0] second_data;
    configure(0, ReadyAlways, ReadyAlways, 0);
    restart_case();

    // Reset values
    $display("ring: reset values");
    reg_read_expect(RegId, '1, IdValue, "ID");
    reg_read_expect(RegControl, '1, 32'h3, "CONTROL");
    reg_read_expect(RegStatus, '1, 32'h0, "STATUS");
    reg_read_expect(RegSymbols0, '1, 32'h0, "SYMBOLS0");
    reg_read_expect(RegSymbols1, '1, 32'h0, "SYMBOLS1");
    reg_read_expect(RegTiles, '1, 32'h0, "TILES");
    reg_read_expect(RegErrors, '1, 32'h0, "ERRORS");
    reg_read_expect(RegScratch, '1, 32'h0, "SCRATCH");

    // Writable registers
    $display("ring: SCRATCH and CONTROL");
    patterns[0] = 32'ha5a5_5a5a;
    patterns[1] = 32'h5a5a_a5a5;
    patterns[2] = 32'hffff_ffff;
    patterns[3] = 32'h0000_0001;
    for (int i = 0; i < 4; i++) begin
      reg_write_expect(RegScratch, patterns[i], StatusDone, "SCRATCH");
      reg_read_expect(RegScratch, '1, patterns[i], "SCRATCH");
    end
    for (int value = 0; value < 4; value++) begin
      reg_write_expect(RegControl, 32'(value), StatusDone, "CONTROL");
      reg_read_expect(RegControl, '1, 32'(value), "CONTROL");
    end
    reg_write_expect(RegControl, 32'h3, StatusDone, "CONTROL");

    // Write read-only registers
    $display("ring: writes to read-only registers");
    reg_write_expect(RegId, 32'h1234_5678, StatusDone, "ID");
    reg_write_expect(RegStatus, 32'hffff_ffff, StatusDone, "STATUS");
    reg_write_expect(RegSymbols0, 32'h0000_0100, StatusDone, "SYMBOLS0");
    reg_write_expect(RegSymbols1, 32'h0000_0200, StatusDone, "SYMBOLS1");
    reg_write_expect(RegTiles, 32'h0003_0004, StatusDone, "TILES");
    reg_read_expect(RegId, '1, IdValue, "ID after a write");
    reg_read_expect(RegStatus, '1, 32'h0, "STATUS after a write");
    reg_read_expect(RegSymbols0, '1, 32'h0, "SYMBOLS0 after a write");
    reg_read_expect(RegSymbols1, '1, 32'h0, "SYMBOLS1 after a write");
    reg_read_expect(RegTiles, '1, 32'h0, "TILES after a write");

    // Unmapped addresses
    $display("ring: unmapped addresses");
    unmapped[0] = 8'h08;
    unmapped[1] = 8'h81;
    unmapped[2] = 8'h87;
    unmapped[3] = 8'hff;
    for (int i = 0; i < 4; i++) begin
      logic [7:0] address;
      address = unmapped[i];
      reg_access(1'b0, address, 32'h0, status, data);
      if (status != StatusNoRegister || data != 32'h0)
        fail($sformatf("read of unmapped address %02h answers status %0d data %08h", address, status, data));
      reg_access(1'b1, address, 32'hdead_0000 | 32'(address), status, data);
      if (status != StatusNoRegister)
        fail($sformatf("write to unmapped address %02h answers status %0d", address, status));
    end
    reg_read_expect(RegScratch, '1, 32'h0000_0001, "SCRATCH after unmapped writes");
    reg_read_expect(RegControl, '1, 32'h3, "CONTROL after unmapped writes");

    // Pass packets for other nodes
    $display("ring: packets passing the node");
    @(negedge ring_clk);
    for (int i = 0; i < 60; i++) begin
      logic [15:0] header;
      logic [31:0] value;
      longint start;
      int kind;
      kind = i % 4;
      value = $urandom();
      if (kind <= KindWrite)
        header = ring_head(i % 3 == 0 ? 0 : 2 + (i % 14), kind, 0, 8'($urandom()));
      else
        header = ring_head(int'($urandom_range(15)), kind, int'($urandom_range(3)), 8'($urandom()));
      ring_packet(header, value, start);
      if (i % 5 == 4)
        ring_flit(1'b0, 1'b0, 16'h0);
    end
    repeat (12) @(negedge ring_clk);

    // Send back-to-back requests
    $display("ring: back-to-back requests");
    @(negedge ring_clk);
    ring_packet(ring_head(1, KindRead, 0, RegId), 32'h0, first);
    ring_packet(ring_head(1, KindWrite, 0, RegScratch), 32'h7777_0000, second);
    ring_packet(ring_head(1, KindRead, 0, RegScratch), 32'h0, third);
    ring_response(first, status, data);
    if (status != StatusDone || data != IdValue)
      fail($sformatf("first of back-to-back requests answers status %0d data %08h", status, data));
    ring_response(second, status, data);
    if (status != StatusBusy)
      fail($sformatf("second of back-to-back requests answers status %0d, expected busy", status));
    ring_response(third, status, data);
    if (status != StatusBusy)
      fail($sformatf("third of back-to-back requests answers status %0d, expected busy", status));
    repeat (16) @(negedge ring_clk);
    reg_read_expect(RegScratch, '1, 32'h0000_0001, "SCRATCH after a busy write");

    // Mix requests for this node with passing packets in the next slots
    $display("ring: requests for this node packed between passing packets");
    for (int round = 0; round < 6; round++) begin
      logic [31:0] value;
      logic [31:0] next_value;
      logic [31:0] busy_data;
      longint downstream;
      longint passing;
      longint busy;
      bit busy_write;
      string busy_kind;
      value = 32'h5a00_0000 | 32'(round);
      next_value = 32'h6b00_0000 | 32'(round);
      busy_data = $urandom();
      busy_write = round % 2 == 1;
      busy_kind = "read";
      if (busy_write)
        busy_kind = "write";
      reg_write_expect(RegScratch, value, StatusDone, "SCRATCH");

      // Read here, pass a request and a response, then write here nine ring cycles after the read
      @(negedge ring_clk);
      ring_packet(ring_head(1, KindRead, 0, RegScratch), 32'h0, first);
      ring_packet(ring_head(2 + round, round % 2, 0, 8'($urandom())), $urandom(), downstream);
      ring_packet(ring_head(int'($urandom_range(15)), KindResponse, int'($urandom_range(3)), 8'($urandom())), $urandom(), passing);
      ring_packet(ring_head(1, KindWrite, 0, RegScratch), next_value, second);
      ring_response(first, status, data);
      if (status != StatusDone || data != value)
        fail($sformatf("read of SCRATCH ahead of passing packets answers status %0d data %08h, expected done with %08h",
                       status, data, value));
      ring_response(second, status, data);
      if (status != StatusDone)
        fail($sformatf("write nine ring cycles after a read answers status %0d", status));
      repeat (16) @(negedge ring_clk);
      reg_read_expect(RegScratch, '1, next_value, "SCRATCH after a write nine ring cycles after a read");

      // Send two requests here back to back, then packets for other nodes
      @(negedge ring_clk);
      ring_packet(ring_head(1, KindRead, 0, RegScratch), 32'h0, first);
      ring_packet(ring_head(1, busy_write ? KindWrite : KindRead, 0, RegScratch), busy_data, busy);
      ring_packet(ring_head(2 + 2 * round, KindWrite, 0, 8'($urandom())), $urandom(), downstream);
      ring_packet(ring_head(int'($urandom_range(15)), KindResponse, int'($urandom_range(3)), 8'($urandom())), $urandom(), passing);
      ring_response(first, status, data);
      if (status != StatusDone || data != next_value)
        fail($sformatf("first of two requests answers status %0d data %08h, expected done with %08h", status, data, next_value));
      ring_response(busy, status, data);
      if (status != StatusBusy || data != busy_data)
        fail($sformatf("%s right behind a read answers status %0d data %08h, expected busy with its own %08h",
                       busy_kind, status, data, busy_data));
      repeat (16) @(negedge ring_clk);
      reg_read_expect(RegScratch, '1, next_value, "SCRATCH after a busy request");
      $display("ring: round %0d, read done with %08h, write nine cycles later done, %s right behind a read busy, passing packets intact",
               round, value, busy_kind);
    end
    reg_write_expect(RegScratch, 32'h0000_0001, StatusDone, "SCRATCH");

    // Sweep the request spacing
    // A request inside the handshake may be done or busy, but never half done, and from nine ring cycles on it is done.
    $display("ring: requests at every spacing up to fifteen ring cycles");
    previous = 32'h0000_0001;
    for (int gap = 4; gap <= 15; gap++) begin
      @(negedge ring_clk);
      ring_packet(ring_head(1, KindRead, 0, RegControl), 32'h0, first);
      repeat (gap - 3) @(negedge ring_clk);
      ring_packet(ring_head(1, KindWrite, 0, RegScratch), 32'h100 + 32'(gap), second);
      ring_response(first, status, data);
      if (status != StatusDone || data != 32'h3)
        fail($sformatf("read of CONTROL answers status %0d data %08h", status, data));
      ring_response(second, second_status, second_data);
      if (second_status != StatusDone && second_status != StatusBusy)
        fail($sformatf("write %0d ring cycles after a read answers status %0d", gap, second_status));
      if (gap >= 9 && second_status != StatusDone)
        fail($sformatf("request %0d ring cycles after the previous one answers busy", gap));
      repeat (16) @(negedge ring_clk);
      reg_read_expect(RegScratch, '1, second_status == StatusDone ? 32'h100 + 32'(gap) : previous,
                      second_status == StatusDone ? "SCRATCH after a write answered done" : "SCRATCH after a write answered busy");
      if (second_status == StatusDone)
        previous = 32'h100 + 32'(gap);
      $display("ring: request %0d ring cycles after another answers %s", gap, second_status == StatusDone ? "done" : "busy");
    end
    reg_write_expect(RegScratch, 32'h0000_0001, StatusDone, "SCRATCH");

    // Counters after a case
    $display("ring: counters after case %s", case_name);
    run_case(1'b0);
    check_registers();

    // Clear ERRORS bits
    $display("ring: ERRORS write-one-to-clear");
    ctx_command({59'd0, 1'b0, 4'd7});
    reg_read_expect(RegErrors, '1, expect_errors | 32'h4, "ERRORS after a reserved command");
    reg_write_expect(RegErrors, 32'hffff_fffb, StatusDone, "ERRORS");
    reg_read_expect(RegErrors, 32'h4, 32'h4, "ERRORS after writing zero to bit 2");
    reg_write_expect(RegErrors, 32'h0000_0004, StatusDone, "ERRORS");
    reg_read_expect(RegErrors, '1, 32'h0, "ERRORS after clearing");
  endtask

  // Core reset

  // Reset the core in the middle of a block while the sender carries on with it
  task automatic cut_block_reset();
    int cut;
    int cut_first;
    int cut_end;
    int cut_at;
    int leftover;
    longint release_cycle;
    cut = 0;
    for (int b = 1; b < block_total; b++)
      if (block_beats[b] > block_beats[cut])
        cut = b;
    cut_first = block_first_beat[cut];
    cut_end = cut_first + block_beats[cut];
    cut_at = block_beats[cut] >= 128 ? 40 : block_beats[cut] / 2;
    if (cut_at < 1)
      fail($sformatf("core_reset: case %s has no block long enough to cut", case_name));

    // Send the start of the block
    restart_case();
    input_index = cut_first;
    input_limit = cut_end;
    input_through_reset = 1'b1;
    input_enable = 1'b1;
    while (input_index < cut_first + cut_at)
      @(negedge clk);
    core_reset_begin();
    while (core_cycle <= core_reset_cycle + ResetEntryCycles)
      @(negedge clk);
    input_through_reset = 1'b0;
    if (!coef_valid || coef_ready)
      fail("core_reset: the cut block's next beat is not waiting at the pins");
    $display("core_reset: reset %0d beats into block %0d (lane %0d, %0d beats), %0d beats taken before coef_ready fell",
             cut_at, cut, block_lane[cut], block_beats[cut], input_index - cut_first);

    // Turn the rest of the block into stray beats, the one at the pins first
    stray_queue.delete();
    for (int beat = input_index; beat < cut_end; beat++)
      stray_queue.push_back(beats[beat]);
    leftover = stray_queue.size();
    stray_offered = 1'b1;
    strays_taken = 0;
    core_reset_flush(1'b1);

    // Finish the cut block after the release, then send the case from its first block
    fork
      run_case(1'b0);
      begin
        repeat (20) @(negedge clk);
        core_reset_end(release_cycle);
        check_ready_after_reset(release_cycle, 1'b1, 1'b1);
      end
    join
    check_registers();
    if (strays_taken != leftover || stray_queue.size() != 0)
      fail($sformatf("core_reset: %0d of the cut block's %0d remaining beats taken", strays_taken, leftover));
    $display("core_reset: %0d remaining beats of the cut block dropped, case coded from the next first beat", leftover);
  endtask

  task automatic test_core_reset();
    int coding;
    int other;
    int status;
    logic [31:0] data;
    longint start;
    longint release_cycle;
    int done_count;
    int reset_count;
    configure(0, ReadyAlways, ReadyAlways, 0);
    restart_case();
    case_running = 1'b1;

    // Code one lane and load the other
    coding = lane_with_open_tile();
    if (coding < 0)
      fail("core_reset: the case has no lane whose first tile holds two blocks");
    other = 1 - coding;
    tiles_loaded[coding] = 1;
    ctx_load(coding, ImageLoad, 0, 0);
    input_limit = first_beat_of_tile_end(coding, 0);
    input_enable = 1'b1;
    while (blocks_taken[coding] == 0)
      @(negedge clk);
    $display("core_reset: lane %0d coding, lane %0d loading", coding, other);
    fork
      ctx_load(other, ImageLoad, 0, 0);
      begin
        while (load_words < 100)
          @(negedge clk);
        reg_read_expect(RegStatus, 32'h10 | 32'h1 << coding, 32'h10 | 32'h1 << coding, "STATUS before the reset");

        // Reset during an access
        @(negedge ring_clk);
        ring_packet(ring_head(1, KindRead, 0, RegId), 32'h0, start);
        core_reset_begin();
        $display("core_reset: reset with %0d load words sent and a read of ID in its handshake", load_words);
        core_reset_flush();
        ring_response(start, status, data);
        if (status != StatusDone && status != StatusInReset)
          fail($sformatf("read of ID across a core reset answers status %0d", status));
        if (status == StatusDone && data != IdValue)
          fail($sformatf("read of ID across a core reset answers done with %08h", data));
      end
    join

    // Use the ring during the reset
    @(negedge ring_clk);
    for (int i = 0; i < 6; i++)
      ring_packet(ring_head(2 + i, i % 2, 0, 8'(i)), $urandom(), start);
    reg_access(1'b0, RegId, 32'h0, status, data);
    if (status != StatusInReset)
      fail($sformatf("read of ID during a core reset answers status %0d", status));
    reg_access(1'b1, RegScratch, 32'h0bad_cafe, status, data);
    if (status != StatusInReset)
      fail($sformatf("write of SCRATCH during a core reset answers status %0d", status));

    // Offer a beat and a load command before the release
    fork
      run_case(1'b0);
      begin
        repeat (20) @(negedge clk);
        core_reset_end(release_cycle);
        check_ready_after_reset(release_cycle, 1'b1, 1'b1);
        $display("core_reset: released, first beat and load command taken");
      end
    join
    check_registers();
    reg_read_expect(RegScratch, '1, 32'h0, "SCRATCH after a write during reset");

    // Sweep the reset across an access
    $display("core_reset: reset during register accesses");
    done_count = 0;
    reset_count = 0;
    for (int step = 0; step < 16; step++) begin
      bit write;
      write = step % 2 == 0;
      fork
        begin
          @(negedge ring_clk);
          ring_packet(ring_head(1, write ? KindWrite : KindRead, 0, write ? RegControl : RegId), write ? 32'h2 : 32'h0, start);
          ring_response(start, status, data);
        end
        begin
          repeat (step * 7) @(negedge clk);
          core_reset_begin();
          core_reset_flush();
        end
      join
      if (status == StatusDone)
        done_count++;
      else if (status == StatusInReset)
        reset_count++;
      else
        fail($sformatf("access across a core reset answers status %0d", status));
      if (!write && status == StatusDone && data != IdValue)
        fail($sformatf("read of ID across a core reset answers done with %08h", data));
      while (ring_cycle < start + 30)
        @(negedge ring_clk);
      core_reset_end(release_cycle);
      repeat (40) @(negedge clk);
      reg_read_expect(RegControl, '1, 32'h3, "CONTROL after a reset during an access");
    end
    $display("core_reset: accesses cut by a reset: %0d done, %0d answered in reset", done_count, reset_count);

    // Sweep an access across the release
    $display("core_reset: register accesses around the release");
    done_count = 0;
    reset_count = 0;
    for (int step = 0; step < 25; step++) begin
      longint shift;
      longint planned;
      longint sent;
      shift = longint'(step * 5 - 30);
      core_reset_begin();
      core_reset_flush();
      repeat (40) @(negedge clk);
      planned = core_cycle + 40;
      sent = 0;
      fork
        begin
          while (core_cycle < planned)
            @(negedge clk);
          @(negedge ring_clk);
          sent = core_cycle;
          ring_packet(ring_head(1, KindWrite, 0, RegControl), 32'h1, start);
          ring_response(start, status, data);
        end
        begin
          while (core_cycle < planned + shift)
            @(negedge clk);
          core_reset_end(release_cycle);
        end
      join
      if (status != StatusDone && status != StatusInReset)
        fail($sformatf("write near the release answers status %0d", status));
      if (release_cycle + 12 <= sent && status != StatusDone)
        fail($sformatf("write sent %0d cycles after the release answers status %0d", sent - release_cycle, status));
      if (release_cycle >= sent + 80 && status != StatusInReset)
        fail($sformatf("write answered done although the core left reset %0d cycles after it", release_cycle - sent));
      repeat (40) @(negedge clk);
      reg_read_expect(RegControl, '1, status == StatusDone ? 32'h1 : 32'h3, "CONTROL after a write near the release");
      reg_write_expect(RegControl, 32'h3, StatusDone, "CONTROL");
      if (status == StatusDone)
        done_count++;
      else
        reset_count++;
    end
    $display("core_reset: writes around the release: %0d done, %0d answered in reset", done_count, reset_count);

    // Reset during a save
    $display("core_reset: reset during a save");
    restart_case();
    tiles_loaded[other] = 1;
    ctx_load(other, ImageLoad, 0, 0);
    fork
      ctx_save(other, ImageLoad, 0, 0);
      begin
        while (save_index < 300)
          @(negedge clk);
        core_reset_begin();
        core_reset_flush();
        repeat (30) @(negedge clk);
        core_reset_end(release_cycle);
      end
    join
    repeat (2000) @(negedge clk);
    case_name = CutCase;
    load_case();
    cut_block_reset();

    // Code a full case with stray beats between blocks
    stray_percent = 30;
    strays_taken = 0;
    $display("core_reset: full case after the resets, beats with the first bit clear ahead of %0d%% of blocks", stray_percent);
    run_case(1'b0);
    check_registers();
    if (strays_taken == 0 || stray_queue.size() != 0)
      fail($sformatf("core_reset: %0d stray beats taken, %0d left", strays_taken, stray_queue.size()));
    $display("core_reset: %0d stray beats dropped, every block coded", strays_taken);
    stray_percent = 0;
  endtask

  // Ring reset

  function automatic logic [15:0] passing_header(int i);
    int kind;
    kind = i % 4;
    if (kind <= KindWrite)
      return ring_head(i % 5 == 0 ? 0 : 2 + (i % 14), kind, 0, 8'($urandom()));
    return ring_head(int'($urandom_range(15)), kind, int'($urandom_range(3)), 8'($urandom()));
  endfunction

  // Stream packets across a ring reset
  // The pin falls before flit fall_at and rises before flit rise_at.
  task automatic ring_stream(input int packets, input int fall_at, input int rise_at);
    logic [15:0] header;
    logic [31:0] value;
    @(negedge ring_clk);
    for (int flit = 0; flit < packets * 3; flit++) begin
      if (flit == fall_at)
        ring_rst_n = 1'b0;
      if (flit == rise_at)
        ring_rst_n = 1'b1;
      if (flit % 3 == 0) begin
        header = passing_header(flit / 3);
        value = $urandom();
        ring_flit(1'b1, 1'b1, header);
      end else
        ring_flit(1'b1, 1'b0, flit % 3 == 1 ? value[31:16] : value[15:0]);
    end
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
  endtask

  // Write 1 to ERRORS bit 2 while a reserved context command sets it
  // Times are in ns from the ring edge that takes the write's first flit. A ring reset of
  // reset_edges rising edges falls at reset_ns when reset_edges is not 0.
  task automatic errors_race(input real command_ns, input real reset_ns, input int reset_edges, output bit bit_set);
    realtime anchor;
    longint start;
    logic [31:0] data;
    bit aborted;
    @(negedge ring_clk);
    anchor = $realtime + 5.0;
    fork
      ring_packet(ring_head(1, KindWrite, 0, RegErrors), 32'h0000_0004, start);
      if (reset_edges > 0) begin
        #(anchor + reset_ns - $realtime);
        ring_rst_n = 1'b0;
        repeat (reset_edges) @(posedge ring_clk);
        #2.5;
        ring_rst_n = 1'b1;
      end
      begin
        #(anchor + command_ns - $realtime);
        @(negedge clk);
        if (!ctx_in_ready)
          fail("context port busy before a reserved command");
        ctx_users++;
        ctx_put({59'd0, 1'b0, 4'd9}, aborted);
        ctx_users--;
      end
    join

    // Read the bit once the handshake is idle again
    repeat (12) @(negedge ring_clk);
    if (reset_edges == 0) begin
      int status;
      ring_response(start, status, data);
      if (status != StatusDone)
        fail($sformatf("write of ERRORS answers status %0d", status));
    end
    reg_read_value(RegErrors, data, "ERRORS");
    bit_set = data[2];
  endtask

  // Repeat a cut write only if the core end leaves reset too early
  task automatic ring_reset_repeat();
    int low;
    int high;
    bit bit_set;
    real boundary_ns;
    real reset_offsets [5];
    int command_cycles [3];
    int trials;
    int repeats;
    string outcome;
    reset_offsets[0] = 2.3;
    reset_offsets[1] = 4.7;
    reset_offsets[2] = 7.9;
    reset_offsets[3] = 11.3;
    reset_offsets[4] = 15.0;
    command_cycles[0] = 5;
    command_cycles[1] = 10;
    command_cycles[2] = 20;

    // Find when the write is performed, as the earliest reserved command that it no longer clears
    $display("ring_reset: timing the write of ERRORS against a reserved context command");
    low = 0;
    high = 100;
    errors_race(real'(low) * period_ns, 0.0, 0, bit_set);
    if (bit_set)
      fail("ERRORS bit 2 set by a reserved command survives a later write of 1");
    errors_race(real'(high) * period_ns, 0.0, 0, bit_set);
    if (!bit_set)
      fail($sformatf("ERRORS bit 2 set %0d core cycles after a write's first flit is cleared", high));
    while (high - low > 1) begin
      int middle;
      middle = (low + high) / 2;
      errors_race(real'(middle) * period_ns, 0.0, 0, bit_set);
      if (bit_set)
        high = middle;
      else
        low = middle;
    end
    boundary_ns = real'(high) * period_ns;
    $display("ring_reset: a reserved command taken %0.1f ns or more after the write's first flit sets its bit after the write", boundary_ns);

    // Cut the write with short ring resets
    ring_short_reset = 1'b1;
    trials = 0;
    repeats = 0;
    for (int edges = 2; edges >= 1; edges--) begin
      foreach (reset_offsets[r]) begin
        foreach (command_cycles[c]) begin
          real reset_ns;
          reset_ns = boundary_ns + reset_offsets[r];
          errors_race(reset_ns + real'(command_cycles[c]) * period_ns, reset_ns, edges, bit_set);
          if (bit_set)
            outcome = "write performed at most once";
          else
            outcome = "WRITE REPEATED";
          $display("ring_reset: reset over %0d ring edges at %0.1f ns after the first flit (write +%0.1f ns), reserved command %0d cycles later: ERRORS bit 2 reads %0d, %s",
                   edges, reset_ns, reset_offsets[r], command_cycles[c], bit_set, outcome);
          if (!bit_set)
            repeats++;
          trials++;
        end
      end
    end
    ring_short_reset = 1'b0;
    if (repeats > 0)
      fail($sformatf("%0d of %0d writes cut by a short ring reset were performed again after the reserved command", repeats, trials));
    reg_write_expect(RegErrors, 32'h0000_0004, StatusDone, "ERRORS");
    reg_read_expect(RegErrors, '1, expect_errors, "ERRORS after the ring reset trials");
    $display("ring_reset: %0d cut writes performed at most once", trials);
  endtask

  task automatic test_ring_reset();
    int status;
    logic [31:0] data;
    longint start;
    configure(0, ReadyAlways, ReadyAlways, 0);
    fork
      run_case(1'b0);
      begin
        reg_read_expect(RegId, '1, IdValue, "ID");
        reg_write_expect(RegScratch, 32'h1357_9bdf, StatusDone, "SCRATCH");
        while (!(loads_done[0] > 0 && loads_done[1] > 0 && blocks_taken[0] > 0 && blocks_taken[1] > 0))
          @(negedge clk);

        // Reset in mid-packet
        $display("ring_reset: reset in the middle of a packet stream");
        ring_stream(12, 7, 19);
        repeat (12) @(negedge ring_clk);
        reg_read_expect(RegScratch, '1, 32'h1357_9bdf, "SCRATCH after a ring reset");
        reg_read_expect(RegId, '1, IdValue, "ID after a ring reset");

        // Reset during an access
        $display("ring_reset: reset during an access, access in the first ring cycle after it");
        @(negedge ring_clk);
        ring_packet(ring_head(1, KindWrite, 0, RegScratch), 32'h2468_ace0, start);
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (5) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_packet(ring_head(1, KindRead, 0, RegScratch), 32'h0, start);
        ring_response(start, status, data);
        if (status != StatusDone)
          fail($sformatf("read in the first ring cycle after a ring reset answers status %0d", status));
        if (data != 32'h1357_9bdf && data != 32'h2468_ace0)
          fail($sformatf("SCRATCH reads %08h after a write lost to a ring reset", data));
        repeat (16) @(negedge ring_clk);

        // Reset while idle
        $display("ring_reset: packet for another node in the first ring cycle after a reset");
        ring_stream(6, 0, 3);
        repeat (12) @(negedge ring_clk);
        reg_write_expect(RegScratch, 32'h0f0f_f0f0, StatusDone, "SCRATCH");
        reg_read_expect(RegScratch, '1, 32'h0f0f_f0f0, "SCRATCH");
        reg_read_expect(RegControl, '1, 32'h3, "CONTROL after ring resets");
      end
    join
    ring_reset_repeat();
    check_registers();
  endtask

  // Lane enables

  // Start no tile while disabled after a load made with the output held
  task automatic test_held_start(input int lane);
    int block;
    logic [31:0] status;
    configure(0, ReadyAlways, ReadyAlways, 0);
    restart_case();
    case_running = 1'b1;

    // Code the tile with its output held
    lane_hold[lane] = 1'b1;
    for (int l = 0; l < 2; l++) begin
      tiles_loaded[l] = 1;
      ctx_load(l, ImageLoad, 0, 0);
    end
    input_enable = 1'b1;
    while (input_index < beat_count)
      @(negedge clk);
    repeat (300) @(negedge clk);

    // Let a few beats out at a time until the lane stops coding, so that the
    // tile ends with its last bytes still held whatever the buffer depth
    reg_read_value(RegStatus, status, "STATUS");
    for (int round = 0; status[lane]; round++) begin
      if (round == 200)
        fail($sformatf("held_start: lane %0d still coding after %0d releases", lane, round));
      lane_hold[lane] = 1'b0;
      repeat (8) @(negedge clk);
      lane_hold[lane] = 1'b1;
      repeat (300) @(negedge clk);
      reg_read_value(RegStatus, status, "STATUS");
    end
    if (out_index[lane] >= lane_beat_count[lane])
      fail($sformatf("held_start: lane %0d has no beat left held after its tile", lane));
    $display("held_start: lane %0d tile coded with its output held, %0d beats out", lane, out_index[lane]);

    // Save and load again while still held
    ctx_save(lane, ImageSave, 0, 0);
    ctx_load(lane, ImagePattern, 1, 0);
    repeat (100) @(negedge clk);
    lane_hold[lane] = 1'b0;
    while (out_index[0] < lane_beat_count[0] || out_index[1] < lane_beat_count[1])
      @(negedge clk);
    repeat (100) @(negedge clk);
    $display("held_start: lane %0d output released and drained", lane);

    // Disable the lane once its clock has stopped, then send it one block
    reg_write_expect(RegControl, 32'h3 & ~(32'h1 << lane), StatusDone, "CONTROL");
    block = 0;
    while (block_lane[block] != lane)
      block++;
    input_index = block_first_beat[block];
    input_limit = block_first_beat[block] + block_beats[block];
    while (input_index < input_limit)
      @(negedge clk);
    repeat (200) @(negedge clk);
    reg_read_value(RegStatus, status, "STATUS");
    $display("held_start: block %0d sent to lane %0d, STATUS %08h", block, lane, status);
    if (status[lane])
      fail($sformatf("lane %0d started a tile while disabled (STATUS %08h)", lane, status));

    // Save the lane as loaded
    ctx_save(lane, ImagePattern, 1, 0);
  endtask

  task automatic test_lanes_disabled();
    longint release_cycle;
    int disabled;
    int enabled;
    logic [31:0] symbols_before [2];
    logic [31:0] symbols_after [2];
    configure(0, ReadyAlways, ReadyAlways, 0);
    restart_case();

    // Disable both lanes, then reset the core
    $display("lanes_disabled: both lanes disabled, then a core reset");
    reg_write_expect(RegControl, 32'h0, StatusDone, "CONTROL");
    reg_read_expect(RegControl, '1, 32'h0, "CONTROL");
    core_reset_begin();
    core_reset_flush();
    repeat (30) @(negedge clk);
    core_reset_end(release_cycle);
    repeat (200) @(negedge clk);
    if (lane_valid != 2'b00 || ctx_out_valid)
      fail("outputs are not idle after the reset");
    reg_read_expect(RegControl, '1, 32'h3, "CONTROL after the reset");
    reg_read_expect(RegStatus, '1, 32'h0, "STATUS after the reset");

    // Disable a lane in the middle of its tile
    disabled = lane_with_open_tile();
    if (disabled < 0)
      fail("lanes_disabled: the case has no lane whose first tile holds two blocks");
    enabled = 1 - disabled;
    $display("lanes_disabled: lane %0d disabled in the middle of its tile", disabled);
    restart_case();
    case_running = 1'b1;
    input_limit = first_beat_of_tile_end(disabled, 0);
    fork
      finish_case();
      begin
        while (!(loads_done[disabled] > 0 && input_index >= input_limit))
          @(negedge clk);
        reg_read_expect(RegStatus, 32'h1 << disabled, 32'h1 << disabled, "STATUS before the disable");
        reg_write_expect(RegControl, 32'h3 & ~(32'h1 << disabled), StatusDone, "CONTROL");
        input_limit = beat_count;
      end
    join
    reg_read_expect(RegStatus, 32'h3, 32'h0, "STATUS after the tile");

    // Run a second pass disabled
    $display("lanes_disabled: second pass with lane %0d still disabled", disabled);
    reg_read_value(RegSymbols0, symbols_before[0], "SYMBOLS0");
    reg_read_value(RegSymbols1, symbols_before[1], "SYMBOLS1");
    restart_case();
    case_running = 1'b1;
    lane_quiet[disabled] = 1'b1;
    fork
      finish_case();
      begin
        while (!(loads_done[disabled] > 0 && blocks_taken[disabled] > 0))
          @(negedge clk);
        wait_input_settled(400);
        repeat (3000) @(negedge clk);
        reg_read_expect(RegStatus, 32'h1 << disabled, 32'h0, "STATUS of the disabled lane");
        reg_read_value(RegSymbols0, symbols_after[0], "SYMBOLS0");
        reg_read_value(RegSymbols1, symbols_after[1], "SYMBOLS1");
        if (symbols_after[disabled] != symbols_before[disabled])
          fail($sformatf("disabled lane %0d coded %0d symbols", disabled, symbols_after[disabled] - symbols_before[disabled]));
        if (blocks_taken[enabled] > 0 && symbols_after[enabled] == symbols_before[enabled])
          fail($sformatf("lane %0d coded nothing while lane %0d was disabled", enabled, disabled));
        $display("lanes_disabled: lane %0d coded %0d symbols while lane %0d waited", enabled,
                 symbols_after[enabled] - symbols_before[enabled], disabled);
        lane_quiet[disabled] = 1'b0;
        reg_write_expect(RegControl, 32'h3, StatusDone, "CONTROL");
      end
    join
    check_registers();
  endtask

  task automatic test_reserved();
    configure(0, ReadyAlways, ReadyAlways, 0);
    if (case_errors[1:0] != 2'b11)
      fail($sformatf("reserved: case %s lacks a reserved tx_size or scan_class", case_name));
    run_case(1'b0);
    check_registers();
    reg_write_expect(RegErrors, 32'h1, StatusDone, "ERRORS");
    reg_read_expect(RegErrors, '1, 32'h2, "ERRORS after clearing bit 0");
    reg_write_expect(RegErrors, 32'h2, StatusDone, "ERRORS");
    reg_read_expect(RegErrors, '1, 32'h0, "ERRORS after clearing bit 1");
  endtask

  task automatic test_case_plain();
    configure(0, ReadyAlways, ReadyAlways, 0);
    run_case(1'b0);
    check_registers();
  endtask

  // Main sequence

  // Set every piece of bench state, because gate-level runs start from random values
  task automatic clear_state();
    core_cycle = 0;
    ring_cycle = 0;
    last_progress = 0;
    failed = 1'b0;
    checking = 1'b0;
    ring_checking = 1'b0;
    ring_short_reset = 1'b0;
    coef_valid = 1'b0;
    coef_desc = '0;
    coef_data = '0;
    lane_ready = 2'b00;
    ctx_in_valid = 1'b0;
    ctx_in_data = '0;
    ctx_out_ready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    input_taken = 1'b0;
    input_gap_percent = 0;
    stray_queue.delete();
    stray_offered = 1'b0;
    stray_percent = 0;
    stray_block = -1;
    strays_taken = 0;
    input_through_reset = 1'b0;
    ctx_out_mode = ReadyAlways;
    ctx_out_stall_left = 0;
    ctx_out_pending = 1'b0;
    save_left = 0;
    save_index = 0;
    save_active = 1'b0;
    load_words = 0;
    load_gap_percent = 0;
    ctx_abort = 1'b0;
    ctx_users = 0;
    case_running = 1'b0;
    expect_errors = '0;
    core_reset_on = 1'b0;
    ring_dropping = 1'b1;
    ring_pin_last = 1'b0;
    ring_position = -1;
    for (int lane = 0; lane < 2; lane++) begin
      ready_mode[lane] = ReadyAlways;
      lane_stall_left[lane] = 0;
      expect_symbols[lane] = 0;
      expect_tiles[lane] = 0;
      first_block_time[lane] = 0;
      lane_final_time[lane] = 0;
    end
    for (int slot = 0; slot < RingHistory; slot++) begin
      slot_expect[slot] = FlitAbsent;
      slot_first[slot] = 1'b0;
      slot_data[slot] = '0;
      slot_header[slot] = '0;
      slot_position[slot] = -1;
      slot_start[slot] = -1;
      response_flits[slot] = 0;
      response_start[slot] = -1;
      response_status[slot] = -1;
      response_data[slot] = '0;
    end
  endtask

  task automatic reset_all();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    checking = 1'b0;
    ring_checking = 1'b0;
    repeat (6) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (int'(ResetExitCycles) + 4) @(negedge clk);
    checking = 1'b1;
    note_progress();
    repeat (2) @(negedge ring_clk);
    ring_checking = 1'b1;
  endtask

  function automatic string default_case(string test);
    case (test)
      "workload": return "workload";
      "random": return "random";
      "backpressure": return "carry";
      "onedim": return "onedim";
      "lane_order": return "lane_order";
      "reserved": return "reserved";
      "ring_reset": return "onedim";
      default: return "small";
    endcase
  endfunction

  initial begin
    int seed;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    clear_state();
    stall_percent = 20;
    stall_longest = 5;
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("case=%s", case_name))
      case_name = default_case(test_name);
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $display("test %s, case %s, clk period %0.3f ns", test_name, case_name, period_ns);
    load_case();
    restart_case();
    reset_all();

    case (test_name)
      "workload": test_throughput(1'b1);
      "lane_order": test_throughput(1'b0);
      "random": test_random();
      "backpressure": test_backpressure();
      "context": test_context();
      "ring": test_ring();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "lanes_disabled": begin
        test_lanes_disabled();
        for (int lane = 0; lane < 2; lane++) begin
          restart_case();
          reset_all();
          test_held_start(lane);
        end
      end
      "reserved": test_reserved();
      "onedim": test_case_plain();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (100) @(negedge clk);
    $display("FIGURE cycles %0d", core_cycle);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
