// Context port

module esker_ctx_port (
  input  logic             clk,
  input  logic             gclk,
  input  logic             rst,
  input  logic [63:0]      ctx_in_data,
  input  logic             ctx_in_valid,
  output logic             ctx_in_ready,
  output logic [63:0]      ctx_out_data,
  output logic             ctx_out_valid,
  input  logic             ctx_out_ready,
  input  logic [1:0]       lane_enable,
  input  logic [1:0]       tile_start,
  input  logic [1:0]       tile_done,
  output logic [1:0]       tile_start_ok,
  output logic [1:0]       bank_wr_en,
  output logic [2:0]       bank_wr_bank,
  output logic [6:0]       bank_wr_row,
  output logic [63:0]      bank_wr_data,
  output logic [1:0]       bank_rd_en,
  output logic [2:0]       bank_rd_bank,
  output logic [6:0]       bank_rd_row,
  input  logic [1:0][63:0] bank_rd_data,
  output logic [1:0]       lane_coding,
  output logic [1:0]       lane_loaded,
  output logic             busy,
  output logic             active,
  output logic             error_event
);

  localparam logic [3:0] OP_LOAD = 4'd1;
  localparam logic [3:0] OP_SAVE = 4'd2;
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] LOAD = 2'd1;
  localparam logic [1:0] SAVE = 2'd2;
  localparam logic [9:0] IMAGE_WORDS = 10'd896;

  // Port registers and lane state
  logic        rst_local;
  logic        in_valid;
  logic [63:0] in_data;
  logic        in_command;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic [9:0]  words_due;
  logic [1:0]  coding;
  logic [1:0]  loaded;

  // Save waiting for its lane
  logic        park_valid;
  logic        park_lane;

  // Command state
  logic [1:0]  state;
  logic        command_lane;
  logic [2:0]  bank;
  logic [6:0]  row;
  logic [9:0]  word;
  logic        issue_done;

  // Bank write stage
  logic [1:0]  write_enable;
  logic        write_last;
  logic [2:0]  write_bank;
  logic [6:0]  write_row;
  logic [63:0] write_data;

  // Save queue
  logic             read_pending;
  logic [2:0]       outstanding;
  logic [2:0][63:0] out_queue;
  logic [1:0]       queue_write;
  logic [1:0]       queue_read;
  logic [1:0]       queue_count;

  logic       take;
  logic       pin_command;
  logic       command_ready;
  logic [1:0] coding_next;
  logic [3:0] in_op;
  logic       in_lane;
  logic       reserved;
  logic       drop;
  logic       execute_input;
  logic       execute_park;
  logic       execute;
  logic [3:0] start_op;
  logic       start_lane;
  logic       park_take;
  logic       park_next;
  logic       park_lane_next;
  logic       offer_other;
  logic       skid_fill;
  logic       skid_drain;
  logic       consume_data;
  logic       consume;
  logic       last_word;
  logic       issue;
  logic       transfer;
  logic       queue_pop;
  logic       save_end;
  logic       save_next;
  logic       counter_word;

  // Decode the word in the input register
  assign in_op = in_data[3:0];
  assign in_lane = in_data[4];
  assign reserved = in_op != OP_LOAD && in_op != OP_SAVE;
  assign drop = in_valid && in_command && reserved;

  // Start a load or save
  // A command never starts at the edge at which its lane starts a tile, because the lane starts on the
  // grant it sampled a cycle earlier, before the command lowered it. A waiting save goes after a
  // command in the input register, which cannot be for its lane.
  assign execute_input = in_valid && in_command && !reserved && state == IDLE && !coding[in_lane]
                      && !tile_start[in_lane] && !(park_valid && park_lane == in_lane);
  assign execute_park = park_valid && state == IDLE && !coding[park_lane] && !execute_input;
  assign execute = execute_input || execute_park;
  assign start_op = execute_park ? OP_SAVE : in_op;
  assign start_lane = execute_park ? park_lane : in_lane;

  // Move a save of a coding lane out of the input register
  // The port then takes a command for the other lane while the save waits.
  assign park_take = in_valid && in_command && in_op == OP_SAVE && coding[in_lane] && !park_valid;
  assign park_next = park_take || (park_valid && !execute_park);
  assign park_lane_next = park_take ? in_lane : park_lane;

  assign consume_data = in_valid && !in_command && state == LOAD;
  assign consume = drop || execute_input || consume_data || park_take;
  assign last_word = bank == 3'd6 && row == 7'd127;

  // Look ahead at a command word on the pins
  // Ready for the next cycle is set from the op and lane of a command word as it is taken, so that a
  // load streams with no gap and nothing is taken in the cycle after a save command.
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      if (tile_start[l]) begin
        coding_next[l] = 1'b1;
      end else if (tile_done[l]) begin
        coding_next[l] = 1'b0;
      end else begin
        coding_next[l] = coding[l];
      end
    end
  end

  assign take = ctx_in_valid && ctx_in_ready;
  assign pin_command = words_due == 10'd0;

  always_comb begin
    if (ctx_in_data[3:0] == OP_LOAD) begin
      command_ready = !coding_next[ctx_in_data[4]];
    end else begin
      command_ready = ctx_in_data[3:0] != OP_SAVE;
    end
  end

  // Count the save
  assign transfer = ctx_out_valid && ctx_out_ready;
  assign issue = state == SAVE && !issue_done && outstanding != 3'd4;
  assign save_end = state == SAVE && issue_done && outstanding == 3'd1 && transfer;
  assign save_next = (state == SAVE && !save_end) || (execute && start_op == OP_SAVE);

  // Delay the reset for all but the port handshake registers
  // ctx_in_ready follows the reset leaf a cycle ahead of the rest, so that no word is taken at an
  // edge at which the port is in reset. ctx_out_valid is also held low through the delayed reset,
  // because the save queue may still hold a word in the last cycle of a short reset.
  always_ff @(posedge clk) begin
    rst_local <= rst;
  end

  // Input register
  // Hold the first image word of a load that could not start
  // The ready look-ahead lets that word in at the edge at which the load was due to start.
  assign skid_fill = take && in_valid && in_command && !consume;
  assign skid_drain = execute_input && skid_valid;

  always_ff @(posedge clk) begin
    if (rst_local) begin
      in_valid <= 1'b0;
      skid_valid <= 1'b0;
      words_due <= 10'd0;
    end else begin
      in_valid <= (take && !skid_fill) || skid_drain || (in_valid && !consume);
      skid_valid <= skid_fill || (skid_valid && !skid_drain);
      if (take && pin_command && ctx_in_data[3:0] == OP_LOAD) begin
        words_due <= IMAGE_WORDS;
      end else if (take && !pin_command) begin
        words_due <= words_due - 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_in_ready <= 1'b0;
    end else begin
      if (take) begin
        ctx_in_ready <= !skid_fill && (pin_command ? command_ready : 1'b1);
      end else if (in_valid && !consume) begin
        ctx_in_ready <= 1'b0;
      end else begin
        ctx_in_ready <= !save_next && !(park_next && !offer_other);
      end
    end
  end

  // Open the port for the other lane while a save waits
  assign offer_other = ctx_in_valid && (!pin_command || ctx_in_data[4] != park_lane_next);

  always_ff @(posedge clk) begin
    if (skid_drain) begin
      in_data <= skid_data;
      in_command <= 1'b0;
    end else if (!in_valid || consume) begin
      in_data <= ctx_in_data;
      in_command <= pin_command;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_fill) begin
      skid_data <= ctx_in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_local) begin
      park_valid <= 1'b0;
    end else begin
      park_valid <= park_next;
    end
  end

  always_ff @(posedge clk) begin
    if (park_take) begin
      park_lane <= in_lane;
    end
  end

  // Lane coding state
  always_ff @(posedge clk) begin
    if (rst_local) begin
      coding <= 2'b00;
      loaded <= 2'b00;
      error_event <= 1'b0;
    end else begin
      coding <= coding_next;
      for (int l = 0; l < 2; l++) begin
        if (write_enable[l] && write_last) begin
          loaded[l] <= 1'b1;
        end else if (tile_done[l]) begin
          loaded[l] <= 1'b0;
        end
      end
      error_event <= drop;
    end
  end

  // Command sequencing
  always_ff @(posedge gclk) begin
    if (rst_local) begin
      state <= IDLE;
      issue_done <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (execute && start_op == OP_LOAD) begin
            state <= LOAD;
          end else if (execute && start_op == OP_SAVE) begin
            state <= SAVE;
          end
        end
        LOAD: begin
          if (consume_data && last_word) begin
            state <= IDLE;
          end
        end
        SAVE: begin
          if (save_end) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
      if (execute) begin
        issue_done <= 1'b0;
      end else if (issue && last_word) begin
        issue_done <= 1'b1;
      end
    end
  end

  // Step bank, row and image word together
  always_ff @(posedge gclk) begin
    if (rst_local || execute) begin
      bank <= 3'd0;
      row <= 7'd0;
      word <= 10'd0;
    end else if (consume_data || issue) begin
      word <= word + 10'd1;
      if (bank == 3'd6) begin
        bank <= 3'd0;
        row <= row + 7'd1;
      end else begin
        bank <= bank + 3'd1;
      end
    end
  end

  // Find the words that hold a counter
  // Only the later words of the eob_pt CDFs carry none: the even words from 66 to 104, and the second and
  // third words of each CDF from 105 to 116.
  always_comb begin
    if (word >= 10'd66 && word <= 10'd104) begin
      counter_word = word[0];
    end else begin
      case (word)
        10'd106, 10'd107, 10'd109, 10'd110, 10'd112, 10'd113, 10'd115, 10'd116: counter_word = 1'b0;
        default: counter_word = 1'b1;
      endcase
    end
  end

  always_ff @(posedge gclk) begin
    if (execute) begin
      command_lane <= start_lane;
    end
  end

  // Write one image word
  always_ff @(posedge gclk) begin
    if (rst_local) begin
      write_enable <= 2'b00;
    end else begin
      write_enable[0] <= consume_data && !command_lane;
      write_enable[1] <= consume_data && command_lane;
    end
  end

  always_ff @(posedge gclk) begin
    write_last <= last_word;
    write_bank <= bank;
    write_row <= row;
    write_data <= counter_word ? {in_data[63:6], 6'd0} : in_data;
  end

  // Queue saved words behind the bank read
  assign queue_pop = queue_count != 2'd0 && (!ctx_out_valid || ctx_out_ready);

  always_ff @(posedge gclk) begin
    if (rst_local) begin
      read_pending <= 1'b0;
      outstanding <= 3'd0;
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 2'd0;
    end else begin
      read_pending <= issue;
      outstanding <= outstanding + 3'(issue) - 3'(transfer);
      queue_count <= queue_count + 2'(read_pending) - 2'(queue_pop);
      if (read_pending) begin
        queue_write <= queue_write == 2'd2 ? 2'd0 : queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read == 2'd2 ? 2'd0 : queue_read + 2'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (read_pending) begin
      out_queue[queue_write] <= bank_rd_data[command_lane];
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (rst || rst_local) begin
      ctx_out_valid <= 1'b0;
    end else if (!ctx_out_valid || ctx_out_ready) begin
      ctx_out_valid <= queue_count != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!ctx_out_valid || ctx_out_ready) begin
      ctx_out_data <= out_queue[queue_read];
    end
  end

  // Let a lane start only when no command of its own waits or runs
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      tile_start_ok[l] = loaded[l]
                      && lane_enable[l]
                      && !coding[l]
                      && !(in_valid && in_command && in_lane == 1'(l))
                      && !(park_valid && park_lane == 1'(l))
                      && !(state != IDLE && command_lane == 1'(l))
                      && !write_enable[l];
      bank_rd_en[l] = issue && command_lane == 1'(l);
    end
  end

  assign bank_wr_en = write_enable;
  assign bank_wr_bank = write_bank;
  assign bank_wr_row = write_row;
  assign bank_wr_data = write_data;
  assign bank_rd_bank = bank;
  assign bank_rd_row = row;
  assign lane_coding = coding;
  assign lane_loaded = loaded;
  assign busy = state != IDLE || (in_valid && in_command) || park_valid;
  assign active = rst_local || in_valid || park_valid || state != IDLE || write_enable != 2'b00;

endmodule
