// Coefficient input stage

module esker_input (
  input  logic              clk,
  input  logic              rst,
  input  logic [127:0]      coef_data,
  input  logic [31:0]       coef_desc,
  input  logic              coef_valid,
  output logic              coef_ready,
  output logic [1:0]        block_valid,
  output logic [1:0][25:0]  block_info,
  output logic [1:0]        block_buffer,
  input  logic [1:0]        block_pop,
  input  logic [1:0]        block_release,
  output logic [1:0]        level_wr_en,
  output logic [1:0][6:0]   level_wr_addr,
  output logic [1:0][63:0]  level_wr_data,
  output logic [1:0][1:0]   coef_wr_en,
  output logic [1:0][7:0]   coef_wr_addr,
  output logic [1:0][63:0]  coef_wr_data,
  output logic [1:0]        error_event
);

  localparam logic [1:0] FREE    = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] READY   = 2'd2;
  localparam logic [1:0] CODING  = 2'd3;

  // Clip a coefficient to a 4-bit level
  function automatic logic [3:0] clip_level(input logic [15:0] value);
    if (value[15]) begin
      if (&value[14:4] && value[3:0] != 4'd0) begin
        clip_level = 4'd0 - value[3:0];
      end else begin
        clip_level = 4'd15;
      end
    end else begin
      if (|value[14:4]) begin
        clip_level = 4'd15;
      end else begin
        clip_level = value[3:0];
      end
    end
  endfunction

  // Beat and skid registers
  logic         rst_local;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [16:0]  beat_desc;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic [16:0]  skid_desc;

  // Current block
  logic [6:0]   beat_index;
  logic         block_lane;
  logic         block_fill_buffer;
  logic [6:0]   block_last_beat;
  logic [10:0]  block_eob;
  logic [31:0]  level_low;

  // Lane queues
  logic [1:0][1:0][1:0]  buffer_state;
  logic [1:0][1:0][25:0] info;
  logic [1:0]            fill_pointer;
  logic [1:0]            pop_pointer;
  logic [1:0]            release_pointer;
  logic                  done_valid;
  logic                  done_lane;
  logic                  done_buffer;
  logic                  ready_valid;
  logic                  ready_lane;
  logic                  ready_buffer;
  logic [1:0]            fill_free;

  // Coefficient word queues
  logic [1:0][1:0]  head_enable;
  logic [1:0][7:0]  head_row;
  logic [1:0][63:0] head_word;
  logic [1:0]       tail_valid;
  logic [1:0]       tail_buffer;
  logic [1:0][7:0]  tail_row;
  logic [1:0][63:0] tail_word;

  // Level map write
  logic [1:0]  level_enable;
  logic [6:0]  level_row;
  logic [63:0] level_word;

  logic             take;
  logic             drop;
  logic             advance;
  logic             head_free;
  logic             skid_valid_next;
  logic             first_beat;
  logic             last_beat;
  logic             lane;
  logic             buffer;
  logic             room;
  logic             queue_room;
  logic             tx_reserved;
  logic             class_reserved;
  logic             tall_or_wide;
  logic [4:0]       tx_size;
  logic [1:0]       scan_class;
  logic [6:0]       size_last_beat;
  logic [7:0][3:0]  level;
  logic [7:0]       nonzero;
  logic [1:0]       word_nonzero;
  logic [2:0]       top_index;
  logic [10:0]      beat_eob;
  logic [10:0]      eob_now;
  logic [1:0]       push_low;
  logic [1:0]       push_high;

  // Delay the reset for all but the ready register
  // coef_ready follows the reset leaf a cycle ahead of the rest, so that no beat is taken at an
  // edge at which the stage is in reset.
  always_ff @(posedge clk) begin
    rst_local <= rst;
  end

  // Accept a beat while the skid register is empty
  assign take = coef_valid && coef_ready;
  assign head_free = !beat_valid || advance || drop;
  assign skid_valid_next = !head_free && (skid_valid || take);

  always_ff @(posedge clk) begin
    if (rst_local) begin
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      beat_valid <= !head_free || skid_valid || take;
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_ready <= 1'b0;
    end else begin
      coef_ready <= !skid_valid_next;
    end
  end

  // Refill the head from the skid first
  always_ff @(posedge clk) begin
    if (head_free) begin
      beat_data <= skid_valid ? skid_data : coef_data;
      beat_desc <= skid_valid ? skid_desc : coef_desc[16:0];
    end
    if (!skid_valid) begin
      skid_data <= coef_data;
      skid_desc <= coef_desc[16:0];
    end
  end

  // Decode the descriptor
  assign first_beat = beat_index == 7'd0;
  assign last_beat = !first_beat && beat_index == block_last_beat;
  assign tx_reserved = beat_desc[5:1] > 5'd18;
  assign tx_size = tx_reserved ? 5'd0 : beat_desc[5:1];

  always_comb begin
    case (tx_size)
      5'd0:    size_last_beat = 7'd1;
      5'd1:    size_last_beat = 7'd7;
      5'd2:    size_last_beat = 7'd31;
      5'd5:    size_last_beat = 7'd3;
      5'd6:    size_last_beat = 7'd3;
      5'd7:    size_last_beat = 7'd15;
      5'd8:    size_last_beat = 7'd15;
      5'd9:    size_last_beat = 7'd63;
      5'd10:   size_last_beat = 7'd63;
      5'd13:   size_last_beat = 7'd7;
      5'd14:   size_last_beat = 7'd7;
      5'd15:   size_last_beat = 7'd31;
      5'd16:   size_last_beat = 7'd31;
      5'd17:   size_last_beat = 7'd63;
      5'd18:   size_last_beat = 7'd63;
      default: size_last_beat = 7'd127;
    endcase
  end

  // Flag transforms with a side above 16
  always_comb begin
    case (tx_size)
      5'd3, 5'd4, 5'd9, 5'd10, 5'd11, 5'd12, 5'd15, 5'd16, 5'd17, 5'd18: tall_or_wide = 1'b1;
      default: tall_or_wide = 1'b0;
    endcase
  end

  assign class_reserved = beat_desc[7:6] == 2'd3 || (beat_desc[7:6] != 2'd0 && tall_or_wide);
  assign scan_class = class_reserved ? 2'd0 : beat_desc[7:6];

  // Form levels
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      level[i] = clip_level(beat_data[16*i +: 16]);
      nonzero[i] = |level[i];
    end
  end

  assign word_nonzero[0] = |nonzero[3:0];
  assign word_nonzero[1] = |nonzero[7:4];

  // Track the end of block
  always_comb begin
    top_index = 3'd0;
    for (int i = 0; i < 8; i++) begin
      if (nonzero[i]) begin
        top_index = 3'(i);
      end
    end
  end

  assign beat_eob = 11'({beat_index, top_index}) + 11'd1;

  always_comb begin
    if (|nonzero) begin
      eob_now = beat_eob;
    end else if (first_beat) begin
      eob_now = 11'd0;
    end else begin
      eob_now = block_eob;
    end
  end

  // Drop beats until one starts a block
  // After a core reset the sender may still be in the middle of a block, so a beat that should start a
  // block but lacks its first bit is taken and thrown away.
  assign drop = beat_valid && first_beat && !beat_desc[16];

  // Stall on a full lane or a full word queue
  assign lane = first_beat ? beat_desc[0] : block_lane;
  assign buffer = first_beat ? fill_pointer[lane] : block_fill_buffer;
  assign room = !first_beat || fill_free[lane];
  assign queue_room = !(tail_valid[lane] && word_nonzero[0] && word_nonzero[1]);
  assign advance = beat_valid && !drop && room && queue_room;

  // Step through the block
  always_ff @(posedge clk) begin
    if (rst_local) begin
      beat_index <= 7'd0;
    end else if (advance) begin
      beat_index <= last_beat ? 7'd0 : beat_index + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && first_beat) begin
      block_lane <= beat_desc[0];
      block_fill_buffer <= fill_pointer[beat_desc[0]];
      block_last_beat <= size_last_beat;
    end
    if (advance) begin
      block_eob <= eob_now;
    end
  end

  // Pack levels sixteen to a word
  always_ff @(posedge clk) begin
    if (advance && !beat_index[0]) begin
      level_low <= level;
    end
    level_word <= {level, level_low};
    level_row <= {buffer, beat_index[6:1]};
  end

  always_ff @(posedge clk) begin
    if (rst_local) begin
      level_enable <= 2'b00;
    end else begin
      level_enable[0] <= advance && beat_index[0] && !lane;
      level_enable[1] <= advance && beat_index[0] && lane;
    end
  end

  // Queue nonzero coefficient words
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      push_low[l] = advance && lane == 1'(l) && word_nonzero[0];
      push_high[l] = advance && lane == 1'(l) && word_nonzero[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      head_word[l] <= tail_valid[l] ? tail_word[l] : (word_nonzero[0] ? beat_data[63:0] : beat_data[127:64]);
      head_row[l] <= tail_valid[l] ? tail_row[l] : {beat_index, !word_nonzero[0]};
      tail_word[l] <= (tail_valid[l] && word_nonzero[0]) ? beat_data[63:0] : beat_data[127:64];
      tail_row[l] <= {beat_index, !(tail_valid[l] && word_nonzero[0])};
      tail_buffer[l] <= buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_local) begin
      head_enable <= '0;
      tail_valid <= 2'b00;
    end else begin
      for (int l = 0; l < 2; l++) begin
        if (tail_valid[l]) begin
          head_enable[l] <= tail_buffer[l] ? 2'b10 : 2'b01;
          tail_valid[l] <= push_low[l] || push_high[l];
        end else begin
          if (push_low[l] || push_high[l]) begin
            head_enable[l] <= buffer ? 2'b10 : 2'b01;
          end else begin
            head_enable[l] <= 2'b00;
          end
          tail_valid[l] <= push_low[l] && push_high[l];
        end
      end
    end
  end

  // Walk each buffer through fill, ready, coding and free
  // A block turns ready two cycles after its last beat, once its last queued word is in the SRAM.
  always_ff @(posedge clk) begin
    done_lane <= lane;
    done_buffer <= buffer;
    ready_lane <= done_lane;
    ready_buffer <= done_buffer;
  end

  always_ff @(posedge clk) begin
    if (rst_local) begin
      done_valid <= 1'b0;
      ready_valid <= 1'b0;
      fill_pointer <= 2'b00;
      pop_pointer <= 2'b00;
      release_pointer <= 2'b00;
    end else begin
      done_valid <= advance && last_beat;
      ready_valid <= done_valid;
      for (int l = 0; l < 2; l++) begin
        if (advance && first_beat && lane == 1'(l)) begin
          fill_pointer[l] <= !fill_pointer[l];
        end
        if (block_pop[l] && block_valid[l]) begin
          pop_pointer[l] <= !pop_pointer[l];
        end
        if (block_release[l]) begin
          release_pointer[l] <= !release_pointer[l];
        end
      end
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_lane
    for (genvar b = 0; b < 2; b++) begin : g_buffer

      always_ff @(posedge clk) begin
        if (rst_local) begin
          buffer_state[l][b] <= FREE;
        end else begin
          if (advance && first_beat && lane == 1'(l) && fill_pointer[l] == 1'(b)) begin
            buffer_state[l][b] <= FILLING;
          end
          if (ready_valid && ready_lane == 1'(l) && ready_buffer == 1'(b)) begin
            buffer_state[l][b] <= READY;
          end
          if (block_pop[l] && block_valid[l] && pop_pointer[l] == 1'(b)) begin
            buffer_state[l][b] <= CODING;
          end
          if (block_release[l] && release_pointer[l] == 1'(b)) begin
            buffer_state[l][b] <= FREE;
          end
        end
      end

      // Store block information
      always_ff @(posedge clk) begin
        if (advance && first_beat && lane == 1'(l) && buffer == 1'(b)) begin
          info[l][b][14:0] <= {beat_desc[15:8], scan_class, tx_size};
        end
        if (advance && last_beat && lane == 1'(l) && buffer == 1'(b)) begin
          info[l][b][25:15] <= eob_now;
        end
      end

    end

    assign fill_free[l] = (fill_pointer[l] ? buffer_state[l][1] : buffer_state[l][0]) == FREE;
    assign block_valid[l] = (pop_pointer[l] ? buffer_state[l][1] : buffer_state[l][0]) == READY;
    assign block_info[l] = pop_pointer[l] ? info[l][1] : info[l][0];
  end

  // Report reserved descriptor values
  always_ff @(posedge clk) begin
    if (rst_local) begin
      error_event <= 2'b00;
    end else begin
      error_event[0] <= advance && first_beat && tx_reserved;
      error_event[1] <= advance && first_beat && class_reserved;
    end
  end

  // Drive the lane outputs
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      level_wr_addr[l] = level_row;
      level_wr_data[l] = level_word;
    end
  end

  assign block_buffer = pop_pointer;
  assign level_wr_en = level_enable;
  assign coef_wr_en = head_enable;
  assign coef_wr_addr = head_row;
  assign coef_wr_data = head_word;

endmodule
