// Esker-EC clock gate testbench

`timescale 1ns/1ps

module esker_ec_gates_tb;

  // Gates, numbered by the wrapper instance around each cell
  localparam int Gates = 3;
  localparam int GateLane0 = 0;
  localparam int GateLane1 = 1;
  localparam int GateContext = 2;

  // Edges after the last event from which an idle unit's gate is closed
  localparam longint LaneCloseAfterBeat = 1;
  localparam longint LaneCloseAfterLoad = 4;
  localparam longint PortCloseAfterLoad = 3;
  localparam longint LaneCloseAfterSave = 2;
  localparam longint PortCloseAfterSave = 1;
  localparam longint LaneCloseAfterCommand = 3;
  localparam longint PortCloseAfterCommand = 2;
  localparam longint LaneCloseAfterReset = 3;
  localparam longint PortCloseAfterReset = 4;

  // Edges at which a gate must be open
  localparam longint OpenAfterResetFall = 3;
  localparam longint PortOpenAfterWord = 1;
  localparam longint OpenAfterImageWord = 2;
  localparam longint LaneOpenAfterBlock = 4;

  // Rules, each counted when it is checked
  localparam int RuleReset = 0;
  localparam int RuleWord = 1;
  localparam int RuleImage = 2;
  localparam int RuleSave = 3;
  localparam int RuleBlock = 4;
  localparam int RuleScan = 5;
  localparam int CloseBeat = 6;
  localparam int CloseLoad = 7;
  localparam int CloseSave = 8;
  localparam int CloseCommand = 9;
  localparam int CloseReset = 10;
  localparam int Rules = 11;

  // Case and limits
  localparam string CaseFolder = "tests/cases/small";
  localparam int ImageWords = 896;
  localparam int MaxBeats = 64;
  localparam int MaxLaneBeats = 64;
  localparam longint WaitLimit = 20000;
  localparam longint CycleLimit = 200000;

  // Context commands
  localparam logic [3:0] OpLoad = 4'd1;
  localparam logic [3:0] OpSave = 4'd2;

  // Ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [127:0] coef_data = '0;
  logic [31:0] coef_desc = '0;
  logic coef_valid = 1'b0;
  logic coef_ready;
  logic [1:0][31:0] lane_data;
  logic [1:0][3:0] lane_keep;
  logic [1:0] lane_last;
  logic [1:0] lane_valid;
  logic [1:0] lane_ready = 2'b00;
  logic [63:0] ctx_in_data = '0;
  logic ctx_in_valid = 1'b0;
  logic ctx_in_ready;
  logic [63:0] ctx_out_data;
  logic ctx_out_valid;
  logic ctx_out_ready = 1'b0;
  logic [15:0] ring_out_data;
  logic ring_out_first;
  logic ring_out_valid;
  logic scan_en = 1'b0;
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
    .lane0_data    (lane_data[0]),
    .lane0_keep    (lane_keep[0]),
    .lane0_last    (lane_last[0]),
    .lane0_valid   (lane_valid[0]),
    .lane0_ready   (lane_ready[0]),
    .lane1_data    (lane_data[1]),
    .lane1_keep    (lane_keep[1]),
    .lane1_last    (lane_last[1]),
    .lane1_valid   (lane_valid[1]),
    .lane1_ready   (lane_ready[1]),
    .ctx_in_data   (ctx_in_data),
    .ctx_in_valid  (ctx_in_valid),
    .ctx_in_ready  (ctx_in_ready),
    .ctx_out_data  (ctx_out_data),
    .ctx_out_valid (ctx_out_valid),
    .ctx_out_ready (ctx_out_ready),
    .ring_in_data  (16'd0),
    .ring_in_first (1'b0),
    .ring_in_valid (1'b0),
    .ring_out_data (ring_out_data),
    .ring_out_first(ring_out_first),
    .ring_out_valid(ring_out_valid),
    .scan_en       (scan_en),
    .scan_in       (12'd0),
    .scan_out      (scan_out)
  );

  // Case tables
  logic [31:0] counts [9];
  logic [159:0] beats [MaxBeats];
  logic [39:0] bytes0 [MaxLaneBeats];
  logic [39:0] bytes1 [MaxLaneBeats];
  logic [63:0] load0 [ImageWords];
  logic [63:0] load1 [ImageWords];
  logic [63:0] save0 [ImageWords];
  logic [63:0] save1 [ImageWords];
  int beat_count;
  int lane_beat_count [2];
  int lane_block_count [2];

  // Run state
  bit failed = 1'b0;
  bit checking = 1'b0;
  longint core_cycle = 0;
  bit scan_at_edge = 1'b0;
  bit core_reset_on = 1'b1;
  longint reset_fall_edge = 1;
  longint reset_rise_edge = -1;

  // Unit work as seen from the ports
  int lane_blocks [2] = '{0, 0};
  int lane_commands [2] = '{0, 0};
  int ctx_users = 0;
  longint loaded_edge [2] = '{-1, -1};
  bit input_stop = 1'b0;

  // Lane outputs
  bit lane_hold [2] = '{1'b0, 1'b0};
  int lane_stall [2] = '{0, 0};
  int out_index [2] = '{0, 0};
  int tiles_done [2] = '{0, 0};

  // Saves
  int save_lane = 0;
  int save_left = 0;
  int save_index = 0;
  int ctx_out_stall = 0;
  longint save_open_from = -1;
  longint save_open_to = -1;

  // Probes and the rules that each gate owes
  int gate_probes [Gates] = '{0, 0, 0};
  int gate_strays = 0;
  int gate_edges [Gates] = '{0, 0, 0};
  int gate_unasked [Gates] = '{0, 0, 0};
  int gate_edges_seen [Gates] = '{0, 0, 0};
  int gate_unasked_seen [Gates] = '{0, 0, 0};
  longint quiet_edge [Gates] = '{0, 0, 0};
  int quiet_rule [Gates] = '{CloseReset, CloseReset, CloseReset};
  longint need_edge [Gates][8];
  int need_rule [Gates][8];
  longint closed_checks [Gates] = '{0, 0, 0};
  longint open_checks [Gates] = '{0, 0, 0};
  longint rule_checks [Rules];

  // Clocks
  initial forever #0.5555 clk = !clk;

  initial begin
    #3.7;
    forever #5.0 ring_clk = !ring_clk;
  end

  // Count edges and keep the scan enable that each edge saw
  always @(posedge clk) begin
    core_cycle = core_cycle + 1;
    scan_at_edge = scan_en;
  end

  // Failure and watchdog

  task automatic fail(input string reason);
    if (!failed)
      $display("GATES FAIL %s (edge %0d, %0t)", reason, core_cycle, $time);
    failed = 1'b1;
    $finish;
  endtask

  always @(negedge clk)
    if (core_cycle > CycleLimit)
      fail($sformatf("watchdog: run passed %0d edges", CycleLimit));

  function automatic string gate_name(int gate);
    case (gate)
      GateLane0: return "lane 0";
      GateLane1: return "lane 1";
      default: return "context port";
    endcase
  endfunction

  function automatic string rule_name(int rule);
    case (rule)
      RuleReset: return "open through a core reset";
      RuleWord: return "open after a ctx_in word";
      RuleImage: return "open for an image word";
      RuleSave: return "open through a save";
      RuleBlock: return "open for a ready block";
      RuleScan: return "open while scan_en is 1";
      CloseBeat: return "closed after the last byte beat";
      CloseLoad: return "closed after a load";
      CloseSave: return "closed after a save";
      CloseCommand: return "closed after a reserved command";
      default: return "closed after a core reset";
    endcase
  endfunction

  // Probe registration

  // Number a probe by the clock gate wrapper around its cell
  function automatic int gate_attach(string path);
    string names [Gates];
    names[GateLane0] = "g_lane[0].u_gate.";
    names[GateLane1] = "g_lane[1].u_gate.";
    names[GateContext] = "u_ctx_gate.";
    for (int gate = 0; gate < Gates; gate++)
      for (int i = 0; i + names[gate].len() <= path.len(); i++)
        if (path.substr(i, i + names[gate].len() - 1) == names[gate]) begin
          gate_probes[gate]++;
          $display("gates: probe %s is the %s gate", path, gate_name(gate));
          return gate;
        end
    gate_strays++;
    $display("gates: probe %s belongs to no known gate", path);
    return -1;
  endfunction

  task automatic check_probes();
    for (int gate = 0; gate < Gates; gate++)
      if (gate_probes[gate] != 1)
        fail($sformatf("%0d probes found on the %s gate, expected 1", gate_probes[gate], gate_name(gate)));
    if (gate_strays != 0)
      fail($sformatf("%0d clock gate cells sit outside the known gates", gate_strays));
  endtask

  // Rule bookkeeping

  task automatic quiet_after(input int gate, input longint edge_number, input int rule);
    if (edge_number >= quiet_edge[gate]) begin
      quiet_edge[gate] = edge_number;
      quiet_rule[gate] = rule;
    end
  endtask

  task automatic need_open(input int gate, input longint edge_number, input int rule);
    need_edge[gate][int'(edge_number % 8)] = edge_number;
    need_rule[gate][int'(edge_number % 8)] = rule;
  endtask

  // Give the rule that needs a gate open at an edge, or -1
  function automatic int open_rule(int gate, longint edge_number);
    longint last_forced;
    if (scan_at_edge)
      return RuleScan;
    if (need_edge[gate][int'(edge_number % 8)] == edge_number)
      return need_rule[gate][int'(edge_number % 8)];
    last_forced = reset_rise_edge + (gate == GateContext ? PortCloseAfterReset : LaneCloseAfterReset) - 1;
    if (edge_number >= reset_fall_edge + OpenAfterResetFall
        && (reset_rise_edge < reset_fall_edge || edge_number <= last_forced))
      return RuleReset;
    if (gate == GateContext && save_open_from >= 0 && edge_number >= save_open_from && edge_number <= save_open_to)
      return RuleSave;
    return -1;
  endfunction

  function automatic bit unit_working(int gate);
    if (core_reset_on)
      return 1'b1;
    if (gate == GateContext)
      return ctx_users > 0;
    return lane_blocks[gate] > 0 || lane_commands[gate] > 0;
  endfunction

  // Judge the edge just past on each gated clock
  always @(negedge clk) begin : gate_checker
    for (int gate = 0; gate < Gates; gate++) begin
      bit opened;
      bit unasked;
      int rule;
      opened = gate_edges[gate] != gate_edges_seen[gate];
      unasked = gate_unasked[gate] != gate_unasked_seen[gate];
      gate_edges_seen[gate] = gate_edges[gate];
      gate_unasked_seen[gate] = gate_unasked[gate];
      if (checking) begin
        rule = open_rule(gate, core_cycle);
        if (unasked && !scan_at_edge)
          fail($sformatf("%s clock rose with its enable low and scan_en 0, at edge %0d", gate_name(gate),
                         core_cycle));
        if (rule >= 0) begin
          open_checks[gate]++;
          rule_checks[rule]++;
          if (!opened)
            fail($sformatf("%s clock stopped where it must be %s, at edge %0d", gate_name(gate), rule_name(rule),
                           core_cycle));
        end else if (!unit_working(gate) && core_cycle >= quiet_edge[gate]) begin
          closed_checks[gate]++;
          if (core_cycle == quiet_edge[gate])
            rule_checks[quiet_rule[gate]]++;
          if (opened)
            fail($sformatf("%s clock rose with its unit idle, at edge %0d (%s from edge %0d)", gate_name(gate),
                           core_cycle, rule_name(quiet_rule[gate]), quiet_edge[gate]));
        end
      end
    end
  end

  // Case loading

  task automatic load_case();
    for (int i = 0; i < 9; i++)
      counts[i] = '1;
    $readmemh({CaseFolder, "/counts.hex"}, counts);
    if (counts[8] === '1)
      fail($sformatf("%s/counts.hex is missing or short", CaseFolder));
    beat_count = int'(counts[0]);
    for (int lane = 0; lane < 2; lane++) begin
      lane_beat_count[lane] = int'(counts[3 + lane]);
      lane_block_count[lane] = int'(counts[7 + lane]);
      if (counts[1 + lane] != 32'd1)
        fail($sformatf("case %s must hold one tile on each lane", CaseFolder));
    end
    if (beat_count > MaxBeats || lane_beat_count[0] > MaxLaneBeats || lane_beat_count[1] > MaxLaneBeats)
      fail($sformatf("case %s is larger than the bench tables", CaseFolder));

    // Mark the tables so that a short file shows
    for (int i = 0; i < ImageWords; i++) begin
      load0[i] = '1;
      load1[i] = '1;
      save0[i] = '1;
      save1[i] = '1;
    end
    beats[beat_count - 1] = '1;
    bytes0[lane_beat_count[0] - 1] = '1;
    bytes1[lane_beat_count[1] - 1] = '1;
    $readmemh({CaseFolder, "/beats.hex"}, beats);
    $readmemh({CaseFolder, "/bytes0.hex"}, bytes0);
    $readmemh({CaseFolder, "/bytes1.hex"}, bytes1);
    $readmemh({CaseFolder, "/load0.hex"}, load0);
    $readmemh({CaseFolder, "/load1.hex"}, load1);
    $readmemh({CaseFolder, "/save0.hex"}, save0);
    $readmemh({CaseFolder, "/save1.hex"}, save1);
    if (beats[beat_count - 1] === '1 || bytes0[lane_beat_count[0] - 1] === '1 || bytes1[lane_beat_count[1] - 1] === '1
        || load0[ImageWords - 1] === '1 || load1[ImageWords - 1] === '1 || save0[ImageWords - 1] === '1
        || save1[ImageWords - 1] === '1)
      fail($sformatf("a file of case %s is missing or short", CaseFolder));
    $display("gates: case %s, %0d beats, %0d and %0d blocks, %0d and %0d byte beats", CaseFolder, beat_count,
             lane_block_count[0], lane_block_count[1], lane_beat_count[0], lane_beat_count[1]);
  endtask

  // Coefficient input

  // Send the case's beats, or stop at input_stop
  task automatic send_blocks();
    int block_lane;
    bit block_first;
    int remaining;
    longint taken;
    for (int beat = 0; beat < beat_count && !input_stop; beat++) begin
      coef_desc = beats[beat][159:128];
      coef_data = beats[beat][127:0];
      coef_valid = 1'b1;
      for (longint wait_cycles = 0; !coef_ready && !input_stop; wait_cycles++) begin
        if (wait_cycles > WaitLimit)
          fail($sformatf("coef_ready stayed low for %0d cycles at beat %0d", WaitLimit, beat));
        @(negedge clk);
      end
      if (input_stop)
        break;
      taken = core_cycle + 1;

      // Count a block from its first beat, and expect its lane to open when it is ready
      if (coef_desc[16]) begin
        block_lane = int'(coef_desc[0]);
        block_first = lane_blocks[block_lane] == 0 && loaded_edge[block_lane] >= 0;
        lane_blocks[block_lane]++;
        remaining = descriptor_beats(coef_desc);
      end
      remaining--;
      if (remaining == 0 && block_first)
        need_open(block_lane, taken + LaneOpenAfterBlock, RuleBlock);
      @(negedge clk);
      coef_valid = 1'b0;
    end
    coef_valid = 1'b0;
  endtask

  function automatic int descriptor_beats(logic [31:0] descriptor);
    int size;
    int width;
    int height;
    size = descriptor[5:1] > 5'd18 ? 0 : int'(descriptor[5:1]);
    case (size)
      0, 5, 13: width = 4;
      1, 6, 7, 15: width = 8;
      2, 8, 9, 14, 17: width = 16;
      default: width = 32;
    endcase
    case (size)
      0, 6, 14: height = 4;
      1, 5, 8, 16: height = 8;
      2, 7, 10, 13, 18: height = 16;
      default: height = 32;
    endcase
    return width * height / 8;
  endfunction

  // Lane outputs

  always @(negedge clk) begin : lane_monitor
    for (int lane = 0; lane < 2; lane++) begin
      logic ready;
      logic [39:0] expected;

      // Choose this cycle's ready
      ready = checking && !lane_hold[lane];
      if (lane_stall[lane] > 0) begin
        lane_stall[lane]--;
        ready = 1'b0;
      end else if ($urandom_range(99) < 20)
        lane_stall[lane] = $urandom_range(4);
      lane_ready[lane] = ready;

      // Check a beat taken at the coming edge
      if (checking && !core_reset_on && lane_valid[lane] && ready) begin
        if (out_index[lane] >= lane_beat_count[lane])
          fail($sformatf("lane %0d sends more than the %0d beats of its tile", lane, lane_beat_count[lane]));
        expected = lane == 0 ? bytes0[out_index[lane]] : bytes1[out_index[lane]];
        if (lane_keep[lane] != expected[35:32] || lane_last[lane] != expected[36]
            || lane_data[lane] != expected[31:0])
          fail($sformatf("lane %0d beat %0d: got %08h keep %b last %b, expected %08h keep %b last %b", lane,
                         out_index[lane], lane_data[lane], lane_keep[lane], lane_last[lane], expected[31:0],
                         expected[35:32], expected[36]));
        out_index[lane]++;
        if (lane_last[lane]) begin
          quiet_after(lane, core_cycle + 1 + LaneCloseAfterBeat, CloseBeat);
          lane_blocks[lane] -= lane_block_count[lane];
          loaded_edge[lane] = -1;
          tiles_done[lane]++;
          out_index[lane] = 0;
          $display("gates: lane %0d tile ends at edge %0d, bytes match", lane, core_cycle + 1);
        end
      end
    end
  end

  // Context port

  // Offer one word on ctx_in and give the edge that takes it
  task automatic ctx_put(input logic [63:0] word, output longint taken);
    ctx_in_data = word;
    ctx_in_valid = 1'b1;
    for (longint wait_cycles = 0; !ctx_in_ready; wait_cycles++) begin
      if (wait_cycles > WaitLimit)
        fail($sformatf("ctx_in_ready stayed low for %0d cycles", WaitLimit));
      @(negedge clk);
    end
    taken = core_cycle + 1;
    @(negedge clk);
    ctx_in_valid = 1'b0;
    need_open(GateContext, taken + PortOpenAfterWord, RuleWord);
  endtask

  task automatic ctx_load(input int lane, input int gap_percent);
    longint taken;
    lane_commands[lane]++;
    ctx_users++;
    ctx_put({59'd0, 1'(lane), OpLoad}, taken);
    for (int i = 0; i < ImageWords; i++) begin
      if ($urandom_range(99) < gap_percent)
        repeat ($urandom_range(3, 1)) @(negedge clk);
      ctx_put(lane == 0 ? load0[i] : load1[i], taken);
      need_open(GateContext, taken + OpenAfterImageWord, RuleImage);
      need_open(lane, taken + OpenAfterImageWord, RuleImage);
    end
    quiet_after(GateContext, taken + PortCloseAfterLoad, CloseLoad);
    quiet_after(lane, taken + LaneCloseAfterLoad, CloseLoad);
    loaded_edge[lane] = taken;
    ctx_users--;
    lane_commands[lane]--;
    $display("gates: lane %0d loaded at edge %0d", lane, taken);
  endtask

  task automatic ctx_save(input int lane);
    longint taken;
    lane_commands[lane]++;
    ctx_users++;
    save_lane = lane;
    save_index = 0;
    save_left = ImageWords;
    ctx_put({59'd0, 1'(lane), OpSave}, taken);
    save_open_from = taken + 1;
    save_open_to = 64'h7fff_ffff_ffff_ffff;
    for (longint wait_cycles = 0; save_left > 0; wait_cycles++) begin
      if (wait_cycles > WaitLimit)
        fail($sformatf("save of lane %0d stopped with %0d words to come", lane, save_left));
      @(negedge clk);
    end
    ctx_users--;
    lane_commands[lane]--;
    $display("gates: lane %0d saved up to edge %0d, words match", lane, save_open_to);
  endtask

  task automatic ctx_reserved(input logic [3:0] op, input int lane);
    longint taken;
    lane_commands[lane]++;
    ctx_users++;
    ctx_put({59'd0, 1'(lane), op}, taken);
    quiet_after(GateContext, taken + PortCloseAfterCommand, CloseCommand);
    quiet_after(lane, taken + LaneCloseAfterCommand, CloseCommand);
    ctx_users--;
    lane_commands[lane]--;
  endtask

  // Take and compare saved words, with random stalls
  always @(negedge clk) begin : save_monitor
    logic ready;
    logic [63:0] expected;
    ready = checking;
    if (ctx_out_stall > 0) begin
      ctx_out_stall--;
      ready = 1'b0;
    end else if ($urandom_range(99) < 20)
      ctx_out_stall = $urandom_range(4);
    ctx_out_ready = ready;
    if (checking && !core_reset_on && ctx_out_valid && ready) begin
      if (save_left == 0)
        fail($sformatf("ctx_out sends word %016h that no save asked for", ctx_out_data));
      expected = save_lane == 0 ? save0[save_index] : save1[save_index];
      if (ctx_out_data != expected)
        fail($sformatf("saved word %0d of lane %0d: got %016h, expected %016h", save_index, save_lane,
                       ctx_out_data, expected));
      save_index++;
      save_left--;
      if (save_left == 0) begin
        save_open_to = core_cycle + 1;
        quiet_after(GateContext, core_cycle + 1 + PortCloseAfterSave, CloseSave);
        quiet_after(save_lane, core_cycle + 1 + LaneCloseAfterSave, CloseSave);
      end
    end
  end

  // Resets

  task automatic core_reset(input int cycles);
    rst_n = 1'b0;
    core_reset_on = 1'b1;
    reset_fall_edge = core_cycle + 1;
    save_open_from = -1;
    repeat (cycles) @(negedge clk);
    release_reset();
  endtask

  // Release the core reset and forget the work that it cut
  task automatic release_reset();
    rst_n = 1'b1;
    reset_rise_edge = core_cycle + 1;
    for (int lane = 0; lane < 2; lane++) begin
      lane_blocks[lane] = 0;
      loaded_edge[lane] = -1;
      out_index[lane] = 0;
      quiet_after(lane, reset_rise_edge + LaneCloseAfterReset, CloseReset);
    end
    quiet_after(GateContext, reset_rise_edge + PortCloseAfterReset, CloseReset);
    core_reset_on = 1'b0;
  endtask

  // Sequences

  task automatic wait_tiles(input int target [2]);
    for (longint wait_cycles = 0; tiles_done[0] < target[0] || tiles_done[1] < target[1]; wait_cycles++) begin
      if (wait_cycles > WaitLimit)
        fail($sformatf("tiles did not end, %0d and %0d of %0d and %0d", tiles_done[0], tiles_done[1], target[0],
                       target[1]));
      @(negedge clk);
    end
  endtask

  // Load both lanes, code the case, and save both lanes
  task automatic tile_round(input string name, input bit blocks_first);
    int target [2];
    target[0] = tiles_done[0] + 1;
    target[1] = tiles_done[1] + 1;
    $display("gates: %s", name);
    if (blocks_first)
      fork
        send_blocks();
        begin
          repeat (200) @(negedge clk);
          ctx_load(0, 0);
          ctx_load(1, 20);
        end
      join
    else begin
      ctx_load(0, 0);
      repeat (10) @(negedge clk);
      ctx_load(1, 20);
      repeat (10) @(negedge clk);
      send_blocks();
    end
    wait_tiles(target);
    repeat (10) @(negedge clk);
    ctx_save(0);
    repeat (10) @(negedge clk);
    ctx_save(1);
    repeat (10) @(negedge clk);
  endtask

  task automatic reserved_commands();
    $display("gates: reserved commands");
    ctx_reserved(4'd0, 0);
    repeat (8) @(negedge clk);
    ctx_reserved(4'd3, 1);
    repeat (8) @(negedge clk);
    ctx_reserved(4'd15, 1);
    ctx_reserved(4'd9, 0);
    repeat (8) @(negedge clk);
  endtask

  task automatic scan_enable_pulse();
    $display("gates: scan_en high for 16 edges");
    scan_en = 1'b1;
    repeat (16) @(negedge clk);
    scan_en = 1'b0;
    repeat (8) @(negedge clk);
  endtask

  // Reset both lanes while they hold coded bytes at their outputs
  task automatic reset_in_traffic();
    $display("gates: core reset with both lanes busy");
    ctx_load(0, 0);
    ctx_load(1, 0);
    lane_hold[0] = 1'b1;
    lane_hold[1] = 1'b1;
    input_stop = 1'b0;
    fork
      send_blocks();
      begin
        repeat (300) @(negedge clk);
        if (lane_blocks[0] == 0 || lane_blocks[1] == 0 || !lane_valid[0] || !lane_valid[1])
          fail("both lanes should hold blocks and offer bytes before the reset");
        rst_n = 1'b0;
        core_reset_on = 1'b1;
        reset_fall_edge = core_cycle + 1;
        repeat (6) @(negedge clk);
        input_stop = 1'b1;
        repeat (10) @(negedge clk);
        release_reset();
      end
    join
    input_stop = 1'b0;
    lane_hold[0] = 1'b0;
    lane_hold[1] = 1'b0;
    repeat (16) @(negedge clk);
  endtask

  // Main sequence
  initial begin
    for (int gate = 0; gate < Gates; gate++)
      for (int slot = 0; slot < 8; slot++) begin
        need_edge[gate][slot] = -1;
        need_rule[gate][slot] = -1;
      end
    for (int rule = 0; rule < Rules; rule++)
      rule_checks[rule] = 0;
    load_case();

    // Reset both domains from power-up
    repeat (6) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    check_probes();
    checking = 1'b1;
    repeat (12) @(negedge clk);
    release_reset();
    repeat (16) @(negedge clk);

    tile_round("loads, then blocks", 1'b0);
    reserved_commands();
    scan_enable_pulse();
    $display("gates: core reset while idle");
    core_reset(12);
    repeat (16) @(negedge clk);
    tile_round("blocks, then loads", 1'b1);
    reset_in_traffic();
    tile_round("loads, then blocks, after the reset", 1'b0);

    // Report each gate and each rule
    for (int gate = 0; gate < Gates; gate++) begin
      $display("gates: %s closed at %0d idle edges, open at %0d needed edges, %0d edges in all", gate_name(gate),
               closed_checks[gate], open_checks[gate], gate_edges[gate]);
      if (closed_checks[gate] == 0 || open_checks[gate] == 0)
        fail($sformatf("%s gate was not checked both ways", gate_name(gate)));
    end
    for (int rule = 0; rule < Rules; rule++) begin
      $display("gates: %s, checked %0d times", rule_name(rule), rule_checks[rule]);
      if (rule_checks[rule] == 0)
        fail($sformatf("the rule %s was never checked", rule_name(rule)));
    end
    $display("gates: %0d edges", core_cycle);
    $display("GATES PASS");
    $finish;
  end

endmodule

// Clock gate probe

// Count the rising edges of one gated clock, and those that its enable did not ask for
module esker_ec_gate_probe (
  input wire CLK,
  input wire ENA,
  input wire GCLK
);

  int gate = -1;
  logic enable_seen = 1'b0;

  // Attach once the clock runs
  initial begin
    @(negedge CLK);
    gate = esker_ec_gates_tb.gate_attach($sformatf("%m"));
  end

  // Follow the enable while CLK is low, as the cell's latch does
  always @(CLK or ENA)
    if (!CLK)
      enable_seen = ENA;

  always @(posedge GCLK)
    if (gate >= 0) begin
      esker_ec_gates_tb.gate_edges[gate]++;
      if (enable_seen !== 1'b1)
        esker_ec_gates_tb.gate_unasked[gate]++;
    end

endmodule

bind ICGx1_ASAP7_75t_R esker_ec_gate_probe u_gate_probe (
  .CLK (CLK),
  .ENA (ENA),
  .GCLK(GCLK)
);
