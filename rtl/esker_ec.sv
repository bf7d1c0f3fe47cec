// Esker-EC coefficient entropy encoder

module esker_ec #(
  parameter int OUTPUT_BYTES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [127:0] coef_data,
  input  logic [31:0]  coef_desc,
  input  logic         coef_valid,
  output logic         coef_ready,
  output logic [31:0]  lane0_data,
  output logic [3:0]   lane0_keep,
  output logic         lane0_last,
  output logic         lane0_valid,
  input  logic         lane0_ready,
  output logic [31:0]  lane1_data,
  output logic [3:0]   lane1_keep,
  output logic         lane1_last,
  output logic         lane1_valid,
  input  logic         lane1_ready,
  input  logic [63:0]  ctx_in_data,
  input  logic         ctx_in_valid,
  output logic         ctx_in_ready,
  output logic [63:0]  ctx_out_data,
  output logic         ctx_out_valid,
  input  logic         ctx_out_ready,
  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_first,
  input  logic         ring_in_valid,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_first,
  output logic         ring_out_valid,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  // Resets
  logic core_rst;
  logic ring_rst;
  logic ring_released;
  logic rst_handshake;

  logic       rst_input;
  logic       rst_ctx;
  logic       rst_regs;
  logic [1:0] rst_lane;

  // Input stage to lanes
  logic [1:0]        block_valid;
  logic [1:0][25:0]  block_info;
  logic [1:0]        block_buffer;
  logic [1:0]        block_pop;
  logic [1:0]        block_release;
  logic [1:0]        level_wr_en;
  logic [1:0][6:0]   level_wr_addr;
  logic [1:0][63:0]  level_wr_data;
  logic [1:0][1:0]   coef_wr_en;
  logic [1:0][7:0]   coef_wr_addr;
  logic [1:0][63:0]  coef_wr_data;
  logic [1:0]        input_error;

  // Context port to lanes
  logic              ctx_clk;
  logic              ctx_active;
  logic              ctx_busy;
  logic              ctx_error;
  logic [1:0]        tile_start;
  logic [1:0]        tile_done;
  logic [1:0]        tile_start_ok;
  logic [1:0]        bank_wr_en;
  logic [2:0]        bank_wr_bank;
  logic [6:0]        bank_wr_row;
  logic [63:0]       bank_wr_data;
  logic [1:0]        bank_rd_en;
  logic [2:0]        bank_rd_bank;
  logic [6:0]        bank_rd_row;
  logic [1:0][63:0]  bank_rd_data;
  logic [1:0]        lane_coding;
  logic [1:0]        lane_loaded;
  logic [1:0]        lane_enable;

  // Register handshake
  logic              reg_req;
  logic              reg_write;
  logic [7:0]        reg_addr;
  logic [31:0]       reg_wdata;
  logic              reg_ack;
  logic [1:0]        reg_status;
  logic [31:0]       reg_rdata;

  // Lane outputs
  logic [1:0]        lane_clk;
  logic [1:0]        symbol_event;
  logic [1:0]        lane_valid;
  logic [1:0][31:0]  lane_data;
  logic [1:0][3:0]   lane_keep;
  logic [1:0]        lane_last;
  logic [1:0]        lane_ready;

  esker_reset_sync u_core_reset (
    .clk  (clk),
    .rst_n(rst_n),
    .rst  (core_rst)
  );

  esker_reset_sync u_ring_reset (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .rst  (ring_rst)
  );

  // Release the core end of the handshake after the ring end
  // Synchronized from the pin, a short ring reset could let the core end out while the ring end still held
  // reg_req, and the access would be performed again. A ring register keeps the two in order.
  always_ff @(posedge ring_clk) begin
    ring_released <= !ring_rst;
  end

  esker_reset_sync u_handshake_reset (
    .clk  (clk),
    .rst_n(ring_released),
    .rst  (rst_handshake)
  );

  // Fan the core reset out, one register for each unit and lane
  // The five leaves are identical registers. Each sits in its own esker_reset_stage,
  // which synthesis keeps as a module so that it cannot merge them into one.
  esker_reset_stage u_input_reset (
    .clk    (clk),
    .rst_in (core_rst),
    .rst_out(rst_input)
  );

  esker_reset_stage u_ctx_reset (
    .clk    (clk),
    .rst_in (core_rst),
    .rst_out(rst_ctx)
  );

  esker_reset_stage u_regs_reset (
    .clk    (clk),
    .rst_in (core_rst),
    .rst_out(rst_regs)
  );

  esker_reset_stage u_lane0_reset (
    .clk    (clk),
    .rst_in (core_rst),
    .rst_out(rst_lane[0])
  );

  esker_reset_stage u_lane1_reset (
    .clk    (clk),
    .rst_in (core_rst),
    .rst_out(rst_lane[1])
  );

  esker_input u_input (
    .clk          (clk),
    .rst          (rst_input),
    .coef_data    (coef_data),
    .coef_desc    (coef_desc),
    .coef_valid   (coef_valid),
    .coef_ready   (coef_ready),
    .block_valid  (block_valid),
    .block_info   (block_info),
    .block_buffer (block_buffer),
    .block_pop    (block_pop),
    .block_release(block_release),
    .level_wr_en  (level_wr_en),
    .level_wr_addr(level_wr_addr),
    .level_wr_data(level_wr_data),
    .coef_wr_en   (coef_wr_en),
    .coef_wr_addr (coef_wr_addr),
    .coef_wr_data (coef_wr_data),
    .error_event  (input_error)
  );

  // Context port clock, forced on through its reset
  esker_clock_gate u_ctx_gate (
    .clk        (clk),
    .enable     (rst_ctx || ctx_active),
    .test_enable(scan_en),
    .gclk       (ctx_clk)
  );

  esker_ctx_port u_ctx (
    .clk          (clk),
    .gclk         (ctx_clk),
    .rst          (rst_ctx),
    .ctx_in_data  (ctx_in_data),
    .ctx_in_valid (ctx_in_valid),
    .ctx_in_ready (ctx_in_ready),
    .ctx_out_data (ctx_out_data),
    .ctx_out_valid(ctx_out_valid),
    .ctx_out_ready(ctx_out_ready),
    .lane_enable  (lane_enable),
    .tile_start   (tile_start),
    .tile_done    (tile_done),
    .tile_start_ok(tile_start_ok),
    .bank_wr_en   (bank_wr_en),
    .bank_wr_bank (bank_wr_bank),
    .bank_wr_row  (bank_wr_row),
    .bank_wr_data (bank_wr_data),
    .bank_rd_en   (bank_rd_en),
    .bank_rd_bank (bank_rd_bank),
    .bank_rd_row  (bank_rd_row),
    .bank_rd_data (bank_rd_data),
    .lane_coding  (lane_coding),
    .lane_loaded  (lane_loaded),
    .busy         (ctx_busy),
    .active       (ctx_active),
    .error_event  (ctx_error)
  );

  esker_ring_node u_ring (
    .ring_clk      (ring_clk),
    .rst           (ring_rst),
    .ring_in_data  (ring_in_data),
    .ring_in_first (ring_in_first),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_first(ring_out_first),
    .ring_out_valid(ring_out_valid),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_status    (reg_status),
    .reg_rdata     (reg_rdata)
  );

  esker_regs u_regs (
    .clk          (clk),
    .rst          (rst_regs),
    .rst_handshake(rst_handshake),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_status   (reg_status),
    .reg_rdata    (reg_rdata),
    .lane_enable  (lane_enable),
    .lane_coding  (lane_coding),
    .lane_loaded  (lane_loaded),
    .ctx_busy     (ctx_busy),
    .symbol_event (symbol_event),
    .tile_event   (tile_done),
    .error_event  ({ctx_error, input_error[1], input_error[0]})
  );

  // Lanes
  assign lane_ready = {lane1_ready, lane0_ready};

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane

    logic        gate_enable;
    logic        level_busy;
    logic        binarizer_busy;
    logic        cdf_busy;
    logic        coder_busy;

    logic        level_rd_en;
    logic [6:0]  level_rd_addr;
    logic [63:0] level_rd_data;
    logic        coef_rd_en;
    logic        coef_rd_buffer;
    logic [7:0]  coef_rd_addr;
    logic [63:0] coef_rd_data;
    logic        coef_rd_select;
    logic [1:0]  coef_enable;
    logic [1:0]  coef_write;
    logic [1:0][7:0]  coef_addr;
    logic [1:0][63:0] coef_rdata;

    logic        reverse_valid;
    logic [26:0] reverse_item;
    logic        reverse_credit;
    logic        forward_valid;
    logic [17:0] forward_item;
    logic        forward_credit;

    logic        sym_valid;
    logic [2:0]  sym_kind;
    logic [3:0]  sym_value;
    logic [5:0]  sym_ctx;
    logic [2:0]  sym_txctx;
    logic        sym_plane;
    logic [2:0]  sym_eob_size;
    logic        sym_tile_last;
    logic        sym_ready;

    logic        code_valid;
    logic        code_zero;
    logic [9:0]  code_width;
    logic [8:0]  code_low;
    logic        code_odd;
    logic [3:0]  code_span;
    logic        code_last;
    logic        code_closing;

    // Lane clock, forced on through its reset
    assign gate_enable = rst_lane[lane]
                      || level_busy
                      || binarizer_busy
                      || (block_valid[lane] && tile_start_ok[lane])
                      || cdf_busy
                      || coder_busy
                      || bank_wr_en[lane]
                      || bank_rd_en[lane];

    esker_clock_gate u_gate (
      .clk        (clk),
      .enable     (gate_enable),
      .test_enable(scan_en),
      .gclk       (lane_clk[lane])
    );

    // Share each coefficient buffer port between fill and read
    for (genvar k = 0; k < 2; k++) begin : g_port
      assign coef_write[k] = coef_wr_en[lane][k];
      assign coef_enable[k] = coef_wr_en[lane][k] || (coef_rd_en && coef_rd_buffer == 1'(k));
      assign coef_addr[k] = coef_wr_en[lane][k] ? coef_wr_addr[lane] : coef_rd_addr;
    end

    esker_sram_256x64 u_coef0 (
      .clk   (clk),
      .enable(coef_enable[0]),
      .write (coef_write[0]),
      .addr  (coef_addr[0]),
      .wdata (coef_wr_data[lane]),
      .rdata (coef_rdata[0])
    );

    esker_sram_256x64 u_coef1 (
      .clk   (clk),
      .enable(coef_enable[1]),
      .write (coef_write[1]),
      .addr  (coef_addr[1]),
      .wdata (coef_wr_data[lane]),
      .rdata (coef_rdata[1])
    );

    always_ff @(posedge clk) begin
      if (coef_rd_en) begin
        coef_rd_select <= coef_rd_buffer;
      end
    end

    assign coef_rd_data = coef_rd_select ? coef_rdata[1] : coef_rdata[0];

    esker_rf_128x64 u_levels (
      .clk    (clk),
      .rd_en  (level_rd_en),
      .rd_addr(level_rd_addr),
      .rd_data(level_rd_data),
      .wr_en  (level_wr_en[lane]),
      .wr_addr(level_wr_addr[lane]),
      .wr_data(level_wr_data[lane])
    );

    esker_level_pipe u_level_pipe (
      .clk           (lane_clk[lane]),
      .rst           (rst_lane[lane]),
      .block_valid   (block_valid[lane]),
      .block_info    (block_info[lane]),
      .block_buffer  (block_buffer[lane]),
      .block_pop     (block_pop[lane]),
      .block_release (block_release[lane]),
      .tile_start_ok (tile_start_ok[lane]),
      .tile_start    (tile_start[lane]),
      .level_rd_en   (level_rd_en),
      .level_rd_addr (level_rd_addr),
      .level_rd_data (level_rd_data),
      .coef_rd_en    (coef_rd_en),
      .coef_rd_buffer(coef_rd_buffer),
      .coef_rd_addr  (coef_rd_addr),
      .coef_rd_data  (coef_rd_data),
      .reverse_valid (reverse_valid),
      .reverse_item  (reverse_item),
      .reverse_credit(reverse_credit),
      .forward_valid (forward_valid),
      .forward_item  (forward_item),
      .forward_credit(forward_credit),
      .busy          (level_busy)
    );

    esker_binarizer u_binarizer (
      .clk           (lane_clk[lane]),
      .rst           (rst_lane[lane]),
      .reverse_valid (reverse_valid),
      .reverse_item  (reverse_item),
      .reverse_credit(reverse_credit),
      .forward_valid (forward_valid),
      .forward_item  (forward_item),
      .forward_credit(forward_credit),
      .sym_valid     (sym_valid),
      .sym_kind      (sym_kind),
      .sym_value     (sym_value),
      .sym_ctx       (sym_ctx),
      .sym_txctx     (sym_txctx),
      .sym_plane     (sym_plane),
      .sym_eob_size  (sym_eob_size),
      .sym_tile_last (sym_tile_last),
      .sym_ready     (sym_ready),
      .busy          (binarizer_busy)
    );

    esker_cdf_stage u_cdf (
      .clk          (lane_clk[lane]),
      .rst          (rst_lane[lane]),
      .sym_valid    (sym_valid),
      .sym_kind     (sym_kind),
      .sym_value    (sym_value),
      .sym_ctx      (sym_ctx),
      .sym_txctx    (sym_txctx),
      .sym_plane    (sym_plane),
      .sym_eob_size (sym_eob_size),
      .sym_tile_last(sym_tile_last),
      .sym_ready    (sym_ready),
      .bank_wr_en   (bank_wr_en[lane]),
      .bank_wr_bank (bank_wr_bank),
      .bank_wr_row  (bank_wr_row),
      .bank_wr_data (bank_wr_data),
      .bank_rd_en   (bank_rd_en[lane]),
      .bank_rd_bank (bank_rd_bank),
      .bank_rd_row  (bank_rd_row),
      .bank_rd_data (bank_rd_data[lane]),
      .code_valid   (code_valid),
      .code_zero    (code_zero),
      .code_width   (code_width),
      .code_low     (code_low),
      .code_odd     (code_odd),
      .code_span    (code_span),
      .code_last    (code_last),
      .code_closing (code_closing),
      .tile_done    (tile_done[lane]),
      .busy         (cdf_busy)
    );

    esker_range_coder #(
      .OUTPUT_BYTES(OUTPUT_BYTES)
    ) u_coder (
      .clk         (clk),
      .gclk        (lane_clk[lane]),
      .rst         (rst_lane[lane]),
      .code_valid  (code_valid),
      .code_zero   (code_zero),
      .code_width  (code_width),
      .code_low    (code_low),
      .code_odd    (code_odd),
      .code_span   (code_span),
      .code_last   (code_last),
      .code_closing(code_closing),
      .sym_ready   (sym_ready),
      .lane_valid  (lane_valid[lane]),
      .lane_data   (lane_data[lane]),
      .lane_keep   (lane_keep[lane]),
      .lane_last   (lane_last[lane]),
      .lane_ready  (lane_ready[lane]),
      .busy        (coder_busy)
    );

    assign symbol_event[lane] = sym_valid;

  end

  assign lane0_valid = lane_valid[0];
  assign lane0_data = lane_data[0];
  assign lane0_keep = lane_keep[0];
  assign lane0_last = lane_last[0];
  assign lane1_valid = lane_valid[1];
  assign lane1_data = lane_data[1];
  assign lane1_keep = lane_keep[1];
  assign lane1_last = lane_last[1];

  // Scan chains are stitched in the netlist
  assign scan_out = 12'd0;

endmodule
