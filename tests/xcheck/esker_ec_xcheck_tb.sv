// Four-state reset testbench

`timescale 1ns/1ps

module esker_ec_xcheck_tb;

  // Cycle counts
  localparam int CoreResetCycles = 12;
  localparam int RingResetCycles = 4;
  localparam int CoreSettleCycles = 8;
  localparam int RingSettleCycles = 2;
  localparam int IdleCycles = 300;
  localparam int WaitLimit = 20000;
  localparam int ImageWords = 896;
  localparam int MaxBeats = 1024;

  // Output groups
  localparam int ControlCount = 9;
  localparam int CoreControlCount = 7;
  localparam int DataCount = 4;
  localparam int CoreDataCount = 3;
  localparam int GateCount = 3;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // Inputs, every one driven from time 0
  logic [127:0] coef_data = '0;
  logic [31:0]  coef_desc = '0;
  logic         coef_valid = 1'b0;
  logic         lane0_ready = 1'b1;
  logic         lane1_ready = 1'b1;
  logic [63:0]  ctx_in_data = '0;
  logic         ctx_in_valid = 1'b0;
  logic         ctx_out_ready = 1'b1;
  logic [15:0]  ring_in_data = '0;
  logic         ring_in_first = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic         scan_en = 1'b0;
  logic [11:0]  scan_in = '0;

  // Outputs
  logic         coef_ready;
  logic [31:0]  lane0_data;
  logic [3:0]   lane0_keep;
  logic         lane0_last;
  logic         lane0_valid;
  logic [31:0]  lane1_data;
  logic [3:0]   lane1_keep;
  logic         lane1_last;
  logic         lane1_valid;
  logic         ctx_in_ready;
  logic [63:0]  ctx_out_data;
  logic         ctx_out_valid;
  logic [15:0]  ring_out_data;
  logic         ring_out_first;
  logic         ring_out_valid;
  logic [11:0]  scan_out;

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
    .lane0_ready   (lane0_ready),
    .lane1_data    (lane1_data),
    .lane1_keep    (lane1_keep),
    .lane1_last    (lane1_last),
    .lane1_valid   (lane1_valid),
    .lane1_ready   (lane1_ready),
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

  // Clocks
  always #0.555 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  int core_cycle = 0;
  int ring_cycle = 0;

  always @(posedge clk) core_cycle++;
  always @(posedge ring_clk) ring_cycle++;

  // Watched signals
  logic [ControlCount-1:0] control;
  logic [DataCount-1:0] data_valid;
  logic [DataCount-1:0] data_unknown;
  logic [GateCount-1:0] gate_enable;

  assign control = {ring_out_first, ring_out_valid,
                    ctx_out_valid, ctx_in_ready, lane1_last, lane0_last,
                    lane1_valid, lane0_valid, coef_ready};
  assign data_valid = {ring_out_valid, ctx_out_valid, lane1_valid, lane0_valid};
  assign data_unknown = {^ring_out_data === 1'bx,
                         ^ctx_out_data === 1'bx,
                         ^{lane1_data, lane1_keep} === 1'bx,
                         ^{lane0_data, lane0_keep} === 1'bx};
  assign gate_enable = {dut.u_ctx_gate.enable,
                        dut.g_lane[1].u_gate.enable,
                        dut.g_lane[0].u_gate.enable};

  string control_name [ControlCount];
  string data_name [DataCount];
  string gate_name [GateCount];

  // Findings
  int last_unknown [ControlCount];
  int bad_count [ControlCount];
  int first_bad_cycle [ControlCount];
  realtime first_bad_time [ControlCount];
  int data_bad_count [DataCount];
  realtime data_first_bad [DataCount];
  int gate_bad_count [GateCount];
  realtime gate_first_bad [GateCount];

  bit core_checking = 1'b0;
  bit ring_checking = 1'b0;
  int failures = 0;

  initial begin
    control_name[0] = "coef_ready";
    control_name[1] = "lane0_valid";
    control_name[2] = "lane1_valid";
    control_name[3] = "lane0_last";
    control_name[4] = "lane1_last";
    control_name[5] = "ctx_in_ready";
    control_name[6] = "ctx_out_valid";
    control_name[7] = "ring_out_valid";
    control_name[8] = "ring_out_first";
    data_name[0] = "lane0_data and lane0_keep while lane0_valid";
    data_name[1] = "lane1_data and lane1_keep while lane1_valid";
    data_name[2] = "ctx_out_data while ctx_out_valid";
    data_name[3] = "ring_out_data while ring_out_valid";
    gate_name[0] = "lane 0 clock gate enable";
    gate_name[1] = "lane 1 clock gate enable";
    gate_name[2] = "context port clock gate enable";
    for (int i = 0; i < ControlCount; i++) begin
      last_unknown[i] = -1000000;
      bad_count[i] = 0;
    end
    for (int i = 0; i < DataCount; i++) data_bad_count[i] = 0;
    for (int i = 0; i < GateCount; i++) gate_bad_count[i] = 0;
  end

  // Record one control sample
  task automatic sample_control(input int index, input int cycle, input bit checking);
    if (control[index] !== 1'b0 && control[index] !== 1'b1) begin
      last_unknown[index] = cycle;
      if (checking) begin
        if (bad_count[index] == 0) begin
          first_bad_cycle[index] = cycle;
          first_bad_time[index] = $realtime;
        end
        bad_count[index]++;
      end
    end
  endtask

  // Record one data sample
  task automatic sample_data(input int index);
    if (data_valid[index] === 1'b1 && data_unknown[index]) begin
      if (data_bad_count[index] == 0) data_first_bad[index] = $realtime;
      data_bad_count[index]++;
    end
  endtask

  // Sample the core outputs mid-cycle
  always @(negedge clk) begin
    core_checking = core_cycle - CoreResetCycles >= CoreSettleCycles;
    for (int i = 0; i < CoreControlCount; i++)
      sample_control(i, core_cycle - CoreResetCycles, core_checking);
    if (core_checking) begin
      for (int i = 0; i < CoreDataCount; i++) sample_data(i);
      for (int i = 0; i < GateCount; i++) begin
        if (gate_enable[i] !== 1'b0 && gate_enable[i] !== 1'b1) begin
          if (gate_bad_count[i] == 0) gate_first_bad[i] = $realtime;
          gate_bad_count[i]++;
        end
      end
    end
  end

  // Sample the ring outputs mid-cycle
  always @(negedge ring_clk) begin
    ring_checking = ring_cycle - RingResetCycles >= RingSettleCycles;
    for (int i = CoreControlCount; i < ControlCount; i++)
      sample_control(i, ring_cycle - RingResetCycles, ring_checking);
    if (ring_checking) sample_data(CoreDataCount);
  end

  // Count transfers
  int lane_beats [2] = '{0, 0};
  int lane_last_beat [2] = '{0, 0};
  int saved_words = 0;

  always @(posedge clk) begin
    if (lane0_valid === 1'b1 && lane0_ready) begin
      lane_beats[0]++;
      if (lane0_last === 1'b1) lane_last_beat[0] = lane_beats[0];
    end
    if (lane1_valid === 1'b1 && lane1_ready) begin
      lane_beats[1]++;
      if (lane1_last === 1'b1) lane_last_beat[1] = lane_beats[1];
    end
    if (ctx_out_valid === 1'b1 && ctx_out_ready) saved_words++;
  end

  // Collect ring responses
  logic [15:0] ring_flits [3];
  int ring_flit_count = 0;

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      if (ring_out_first === 1'b1) ring_flit_count = 0;
      if (ring_flit_count < 3) ring_flits[ring_flit_count] = ring_out_data;
      ring_flit_count++;
    end
  end

  // Report one item
  task automatic item(input bit pass, input string text);
    if (pass) begin
      $display("PASS %s", text);
    end else begin
      $display("FAIL %s", text);
      failures++;
    end
  endtask

  // Case files
  string case_dir = "tests/cases/small";
  logic [31:0] counts [9];
  logic [159:0] beats [MaxBeats];
  logic [63:0] load0 [ImageWords];
  logic [63:0] load1 [ImageWords];

  function automatic bit readable(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // Send one context word
  task automatic send_context(input logic [63:0] word, output bit taken);
    int waited = 0;
    ctx_in_data = word;
    ctx_in_valid = 1'b1;
    @(posedge clk);
    while (ctx_in_ready !== 1'b1 && waited < WaitLimit) begin
      waited++;
      @(posedge clk);
    end
    taken = waited < WaitLimit;
    @(negedge clk);
    ctx_in_valid = 1'b0;
  endtask

  // Load one lane's tile image
  task automatic load_lane(input int lane, output bit done);
    bit taken;
    send_context({59'd0, 1'(lane), 4'd1}, taken);
    for (int i = 0; i < ImageWords && taken; i++)
      send_context(lane == 0 ? load0[i] : load1[i], taken);
    done = taken;
  endtask

  // Send one coefficient beat
  task automatic send_beat(input logic [159:0] beat, output bit taken);
    int waited = 0;
    coef_desc = beat[159:128];
    coef_data = beat[127:0];
    coef_valid = 1'b1;
    @(posedge clk);
    while (coef_ready !== 1'b1 && waited < WaitLimit) begin
      waited++;
      @(posedge clk);
    end
    taken = waited < WaitLimit;
    @(negedge clk);
    coef_valid = 1'b0;
  endtask

  // Send one ring flit
  task automatic send_flit(input logic first, input logic [15:0] flit);
    ring_in_valid = 1'b1;
    ring_in_first = first;
    ring_in_data = flit;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
  endtask

  // Print the findings and stop
  task automatic finish_run;
    string text;
    for (int i = 0; i < ControlCount; i++) begin
      if (bad_count[i] == 0) begin
        text = $sformatf("%s known from %s cycle %0d after reset release (checked from %0d)",
                         control_name[i], i < CoreControlCount ? "core" : "ring",
                         last_unknown[i] + 1, i < CoreControlCount ? CoreSettleCycles : RingSettleCycles);
        item(1'b1, text);
      end else begin
        text = $sformatf("%s unknown at %0.3f ns, %s cycle %0d after reset release, %0d samples in all",
                         control_name[i], first_bad_time[i], i < CoreControlCount ? "core" : "ring",
                         first_bad_cycle[i], bad_count[i]);
        item(1'b0, text);
      end
    end
    for (int i = 0; i < DataCount; i++) begin
      if (data_bad_count[i] == 0)
        item(1'b1, $sformatf("%s known", data_name[i]));
      else
        item(1'b0, $sformatf("%s unknown at %0.3f ns, %0d samples", data_name[i], data_first_bad[i],
                             data_bad_count[i]));
    end
    for (int i = 0; i < GateCount; i++) begin
      if (gate_bad_count[i] == 0)
        item(1'b1, $sformatf("%s known", gate_name[i]));
      else
        item(1'b0, $sformatf("%s unknown at %0.3f ns, %0d samples", gate_name[i], gate_first_bad[i],
                             gate_bad_count[i]));
    end
    if (failures == 0)
      $display("TESTBENCH PASS");
    else
      $display("TESTBENCH FAIL %0d items", failures);
    $finish(0);
  endtask

  // Stimulus
  initial begin
    bit ok;
    int waited;
    string path;

    // Read the case
    void'($value$plusargs("cases=%s", case_dir));
    foreach (counts[i]) counts[i] = 'x;
    path = {case_dir, "/counts.hex"};
    ok = readable(path);
    for (int i = 0; i < 3 && ok; i++) begin
      path = {case_dir, i == 0 ? "/beats.hex" : i == 1 ? "/load0.hex" : "/load1.hex"};
      ok = readable(path);
    end
    if (ok)
      item(1'b1, $sformatf("case files in %s", case_dir));
    else
      item(1'b0, $sformatf("missing %s", path));
    if (ok) begin
      $readmemh({case_dir, "/counts.hex"}, counts);
      ok = counts[0] > 0 && counts[0] <= MaxBeats;
      item(ok, $sformatf("case holds %0d beats, %0d and %0d lane beats expected", counts[0], counts[3], counts[4]));
    end
    if (!ok) begin
      $display("TESTBENCH FAIL %0d items", failures);
      $finish(0);
    end
    $readmemh({case_dir, "/beats.hex"}, beats, 0, counts[0] - 1);
    $readmemh({case_dir, "/load0.hex"}, load0);
    $readmemh({case_dir, "/load1.hex"}, load1);

    // Reset both domains
    $display("xcheck: resets asserted at time 0");
    fork
      begin
        repeat (CoreResetCycles) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        $display("xcheck: rst_n released at %0.3f ns", $realtime);
      end
      begin
        repeat (RingResetCycles) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        $display("xcheck: ring_rst_n released at %0.3f ns", $realtime);
      end
    join

    // Idle
    repeat (IdleCycles) @(negedge clk);
    $display("xcheck: %0d idle cycles done", IdleCycles);

    // Load both lanes
    for (int lane = 0; lane < 2; lane++) begin
      load_lane(lane, ok);
      item(ok, $sformatf("lane %0d image loaded", lane));
      if (!ok) finish_run();
    end

    // Send the blocks
    for (int i = 0; i < counts[0]; i++) begin
      send_beat(beats[i], ok);
      if (!ok) begin
        item(1'b0, $sformatf("beat %0d not taken", i));
        finish_run();
      end
    end
    $display("xcheck: %0d beats sent", counts[0]);

    // Wait for both tiles
    waited = 0;
    while ((lane_last_beat[0] == 0 || lane_last_beat[1] == 0) && waited < WaitLimit) begin
      waited++;
      @(negedge clk);
    end
    for (int lane = 0; lane < 2; lane++)
      item(lane_beats[lane] == counts[3 + lane] && lane_last_beat[lane] == counts[3 + lane],
           $sformatf("lane %0d sent %0d of %0d beats, last on beat %0d", lane, lane_beats[lane],
                     counts[3 + lane], lane_last_beat[lane]));

    // Save lane 0
    send_context({59'd0, 1'b0, 4'd2}, ok);
    waited = 0;
    while (saved_words < ImageWords && waited < WaitLimit) begin
      waited++;
      @(negedge clk);
    end
    item(saved_words == ImageWords, $sformatf("lane 0 saved %0d of %0d words", saved_words, ImageWords));

    // Read the ID register over the ring
    @(negedge ring_clk);
    send_flit(1'b1, 16'h1000);
    send_flit(1'b0, 16'h0000);
    send_flit(1'b0, 16'h0000);
    repeat (12) @(negedge ring_clk);
    item(ring_flit_count == 3 && ring_flits[0] === 16'h0800 && {ring_flits[1], ring_flits[2]} === 32'h4543_0001,
         $sformatf("ring read of ID answered %0d flits %04h %04h %04h", ring_flit_count,
                   ring_flits[0], ring_flits[1], ring_flits[2]));

    // Idle again
    repeat (IdleCycles) @(negedge clk);
    finish_run();
  end

endmodule
