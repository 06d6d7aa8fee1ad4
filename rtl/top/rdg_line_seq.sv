// ----------------------------------------------------------------------------
// rdg_line_seq.sv: line queue, descriptor load and line control
// ----------------------------------------------------------------------------
module rdg_line_seq (
  input  logic             core_clk,
  input  logic             core_rst_n,

  input  logic             line_push,
  input  logic [26:0]      line_command,
  output logic             queue_full,
  output logic [2:0]       queue_count,
  input  logic             abort_request,
  output logic             line_active,
  output logic [3:0]       line_tag,

  output logic             load_read,
  output logic [8:0]       load_addr,
  input  logic [63:0]      bank_a_data,
  input  logic [63:0]      bank_b_data,

  output logic [3:0][63:0] desc_data,
  output logic [3:0]       desc_elem,
  output logic [3:0]       desc_valid,
  output logic [3:0]       line_start,
  output logic [11:0]      line_rows,
  output logic [3:0]       line_abort,
  output logic [3:0]       line_end,
  input  logic [3:0]       group_up,
  input  logic [3:0]       line_shot,

  output logic             run,
  output logic [3:0]       part_mask,
  output logic [5:0]       a0,
  output logic [10:0]      last_depth,
  output logic             forced_error,
  input  logic             last_issued,

  output logic             out_of_range_event,
  output logic [2:0]       refused,
  output logic             group_down_event,
  output logic             aborted_event
);

  // Acceptance rule limits, in samples
  localparam logic [12:0] SPAN_ROOM   = 13'd2123;
  localparam logic [12:0] AGE_LIMIT   = 13'd220;
  localparam logic [12:0] SHOT_SKEW   = 13'd6;
  localparam logic [31:0] RATE_UNIT   = 32'h0400_0000;

  // Pulses of one shot set lie at most this many cycles apart
  localparam logic [4:0]  SHOT_WINDOW = 5'd16;

  // Reads take 16 cycles; the extremes are final at count 19 and the rule's
  // four products and compares take thirteen more cycles
  localparam logic [5:0]  LOAD_EXTREMES = 6'd19;
  localparam logic [5:0]  LOAD_LAST     = 6'd32;

  typedef enum logic [2:0] {
    STATE_IDLE = 3'd0,
    STATE_LOAD = 3'd1,
    STATE_WAIT = 3'd2,
    STATE_RUN  = 3'd3,
    STATE_END  = 3'd4
  } state_t;

  state_t            state_q;
  logic [26:0]       queue_q [4];
  logic [1:0]        queue_write_q;
  logic [1:0]        queue_read_q;
  logic [2:0]        queue_count_q;

  logic [4:0]        slot_q;
  logic [5:0]        a0_q;
  logic [11:0]       rows_q;
  logic [3:0]        tag_q;
  logic [10:0]       last_depth_q;
  logic [5:0]        load_count_q;

  logic              read_valid_q1;
  logic              read_valid_q2;
  logic [3:0]        read_lane_q1;
  logic [3:0]        read_lane_q2;

  logic              pair_any_q;
  logic [11:0]       pair_min_q;
  logic [11:0]       pair_max_q;
  logic              spread_any_q;
  logic [11:0]       spread_min_q;
  logic [11:0]       spread_max_q;
  logic [19:0]       pair_rate_min_q;
  logic [19:0]       pair_rate_max_q;
  logic [19:0]       pair_accel_min_q;
  logic [19:0]       pair_accel_max_q;
  logic [19:0]       rate_min_q;
  logic [19:0]       rate_max_q;
  logic [19:0]       accel_min_q;
  logic [19:0]       accel_max_q;

  logic [10:0]       multiplier_a_q;
  logic [15:0]       multiplier_b_q;
  logic [26:0]       multiplier_rows [44];
  logic [26:0]       multiplier_sum_q;
  logic [26:0]       multiplier_carry_q;
  logic [26:0]       half_q;
  logic [42:0]       product_q;
  logic [30:0]       rate_high_q;
  logic [31:0]       rate_low_q;
  logic [30:0]       pace_q;
  logic              span_fail_q;
  logic [2:0]        refused_q;

  logic [3:0]        part_mask_q;
  logic [3:0]        shot_seen_q;
  logic [4:0]        shot_age_q;
  logic [3:0]        down_at_start_q;
  logic              abort_pending_q;
  logic              abort_after_start_q;
  logic              aborted_q;
  logic              group_down_q;

  logic [63:0]       desc_data_q [4];
  logic [3:0]        desc_elem_q;
  logic [3:0]        desc_valid_q;
  logic [3:0]        line_start_q;
  logic [11:0]       line_rows_q;
  logic [3:0]        line_abort_q;
  logic [3:0]        line_end_q;

  logic              pop;
  logic [26:0]       head;
  logic [5:0]        target;
  logic [1:0]        target_part;
  logic [3:0]        hit_a;
  logic [3:0]        hit_b;
  logic              active_a;
  logic              active_b;
  logic [11:0]       start_a;
  logic [11:0]       start_b;
  logic              a_below_b;
  logic [11:0]       spread;
  logic              line_live;
  logic              start_ready;
  logic              starting;
  logic              group_down_now;
  logic [3:0]        shot_new;
  logic              shot_expired;
  logic [19:0]       rate_a;
  logic [19:0]       rate_b;
  logic [19:0]       accel_a;
  logic [19:0]       accel_b;
  logic              rate_a_below_b;
  logic              accel_a_below_b;
  logic [10:0]       steps;
  logic [18:0]       accel_up;
  logic [19:0]       accel_down;
  logic [30:0]       pace;
  logic [31:0]       pace_margin;
  logic [12:0]       skewed_spread;
  logic [12:0]       span_room;
  logic [12:0]       age_room;
  logic              span_fail;
  logic              spread_fail;
  logic              rate_fail;
  logic              out_of_range;

  // --------------------------------------------------------------------------
  // Line queue
  // --------------------------------------------------------------------------

  assign pop  = (state_q == STATE_IDLE) & (queue_count_q != 3'd0);
  assign head = queue_q[queue_read_q];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      queue_write_q <= '0;
      queue_read_q  <= '0;
      queue_count_q <= '0;
    end else begin
      if (line_push) begin
        queue_write_q <= queue_write_q + 2'd1;
      end
      if (pop) begin
        queue_read_q <= queue_read_q + 2'd1;
      end
      queue_count_q <= queue_count_q + {2'd0, line_push} - {2'd0, pop};
    end
  end

  always_ff @(posedge core_clk) begin
    if (line_push) begin
      queue_q[queue_write_q] <= line_command;
    end
  end

  assign queue_full  = (queue_count_q == 3'd4);
  assign queue_count = queue_count_q;

  // Current line
  always_ff @(posedge core_clk) begin
    if (pop) begin
      slot_q       <= head[4:0];
      a0_q         <= head[10:5];
      rows_q       <= head[22:11];
      tag_q        <= head[26:23];
      last_depth_q <= 11'(head[22:11] - 12'd1);
    end
  end

  // --------------------------------------------------------------------------
  // Line control
  // --------------------------------------------------------------------------

  assign line_live      = (state_q == STATE_LOAD) | (state_q == STATE_WAIT) | (state_q == STATE_RUN);
  assign start_ready    = out_of_range | abort_pending_q | (&(~part_mask_q | ~group_up | shot_seen_q));
  assign starting       = (state_q == STATE_WAIT) & start_ready;
  assign group_down_now = |(part_mask_q & ~group_up);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state_q      <= STATE_IDLE;
      load_count_q <= '0;
    end else begin
      case (state_q)
        STATE_IDLE: begin
          load_count_q <= '0;
          if (pop) begin
            state_q <= STATE_LOAD;
          end
        end

        STATE_LOAD: begin
          load_count_q <= load_count_q + 6'd1;
          if (load_count_q == LOAD_LAST) begin
            state_q <= STATE_WAIT;
          end
        end

        STATE_WAIT: begin
          if (start_ready) begin
            state_q <= STATE_RUN;
          end
        end

        STATE_RUN: begin
          if (last_issued) begin
            state_q <= STATE_END;
          end
        end

        default: begin
          state_q <= STATE_IDLE;
        end
      endcase
    end
  end

  // Shot set
  // Shots count only once the descriptors are in. A set whose pulses do not
  // all arrive within SHOT_WINDOW cycles of its first is dropped, so that a
  // line never binds its partitions to different shots when the load ends
  // between their pulses.
  assign shot_new     = line_shot & part_mask_q;
  assign shot_expired = (shot_age_q == SHOT_WINDOW);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      shot_seen_q <= '0;
      shot_age_q  <= '0;
    end else if ((state_q == STATE_LOAD) | shot_expired) begin
      shot_seen_q <= (state_q == STATE_LOAD) ? 4'd0 : shot_new;
      shot_age_q  <= '0;
    end else begin
      shot_seen_q <= shot_seen_q | shot_new;
      if (shot_seen_q != 4'd0) begin
        shot_age_q <= shot_age_q + 5'd1;
      end
    end
  end

  // Abort and line error flags
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      abort_pending_q     <= 1'b0;
      abort_after_start_q <= 1'b0;
      aborted_q           <= 1'b0;
      group_down_q        <= 1'b0;
    end else begin
      if (pop) begin
        abort_pending_q <= 1'b0;
        aborted_q       <= 1'b0;
        group_down_q    <= 1'b0;
      end else begin
        if (abort_request & line_live) begin
          aborted_q <= 1'b1;
        end
        if (abort_request & ((state_q == STATE_LOAD) | (state_q == STATE_WAIT))) begin
          abort_pending_q <= 1'b1;
        end
        if ((starting | (state_q == STATE_RUN)) & group_down_now) begin
          group_down_q <= 1'b1;
        end
      end
      abort_after_start_q <= starting & (out_of_range | abort_pending_q | abort_request);
    end
  end

  assign out_of_range_event = starting & out_of_range;
  assign refused            = starting ? refused_q : 3'd0;
  assign group_down_event   = (starting | (state_q == STATE_RUN)) & group_down_now & ~group_down_q;
  assign aborted_event      = abort_request & line_live;

  // --------------------------------------------------------------------------
  // Partition commands
  // --------------------------------------------------------------------------

  // A partition whose group was down at the start is aborted in the next cycle.
  // Its own status may rise before line_start reaches it, and its shot base is
  // then still the one from before its word reset.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      line_start_q    <= '0;
      line_abort_q    <= '0;
      line_end_q      <= '0;
      down_at_start_q <= '0;
    end else begin
      line_start_q    <= starting ? part_mask_q : 4'd0;
      down_at_start_q <= starting ? (part_mask_q & ~group_up) : 4'd0;
      line_end_q      <= (state_q == STATE_END) ? part_mask_q : 4'd0;

      if (state_q != STATE_RUN) begin
        line_abort_q <= 4'd0;
      end else if (abort_after_start_q | abort_request) begin
        line_abort_q <= part_mask_q;
      end else begin
        line_abort_q <= down_at_start_q;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (starting) begin
      line_rows_q <= rows_q;
    end
  end

  assign line_start = line_start_q;
  assign line_rows  = line_rows_q;
  assign line_abort = line_abort_q;
  assign line_end   = line_end_q;

  // --------------------------------------------------------------------------
  // Descriptor load
  // --------------------------------------------------------------------------

  assign load_read = (state_q == STATE_LOAD) & (load_count_q[5:4] == 2'd0);
  assign load_addr = {slot_q, load_count_q[3:0]};

  // Bank read latency: macro, then the capture flops at its pins
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_valid_q1 <= 1'b0;
      read_valid_q2 <= 1'b0;
    end else begin
      read_valid_q1 <= load_read;
      read_valid_q2 <= read_valid_q1;
    end
  end

  always_ff @(posedge core_clk) begin
    read_lane_q1 <= load_count_q[3:0];
    read_lane_q2 <= read_lane_q1;
  end

  // Lane k goes to element a0+k, lane k+16 to the next partition's same element
  assign target      = a0_q + {2'd0, read_lane_q2};
  assign target_part = target[5:4];
  assign active_a    = bank_a_data[63];
  assign active_b    = bank_b_data[63];

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      hit_a[part] = (target_part == 2'(part));
      hit_b[part] = (target_part == 2'(part - 1));
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      desc_valid_q <= '0;
      part_mask_q  <= '0;
    end else begin
      desc_valid_q <= {4{read_valid_q2}} & (hit_a | hit_b);
      if (pop | (state_q == STATE_END)) begin
        part_mask_q <= '0;
      end else if (read_valid_q2) begin
        part_mask_q <= part_mask_q | (hit_a & {4{active_a}}) | (hit_b & {4{active_b}});
      end
    end
  end

  // Partition 0 only ever takes bank A and partition 3 only bank B
  always_ff @(posedge core_clk) begin
    desc_elem_q    <= target[3:0];
    desc_data_q[0] <= bank_a_data;
    desc_data_q[1] <= hit_a[1] ? bank_a_data : bank_b_data;
    desc_data_q[2] <= hit_a[2] ? bank_a_data : bank_b_data;
    desc_data_q[3] <= bank_b_data;
  end

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      desc_data[part] = desc_data_q[part];
    end
  end

  assign desc_elem  = desc_elem_q;
  assign desc_valid = desc_valid_q;

  // --------------------------------------------------------------------------
  // Acceptance rule
  // --------------------------------------------------------------------------

  assign start_a         = bank_a_data[19:8];
  assign start_b         = bank_b_data[19:8];
  assign rate_a          = bank_a_data[39:20];
  assign rate_b          = bank_b_data[39:20];
  assign accel_a         = bank_a_data[59:40];
  assign accel_b         = bank_b_data[59:40];
  assign a_below_b       = (start_a < start_b);
  assign rate_a_below_b  = (rate_a < rate_b);
  assign accel_a_below_b = ($signed(accel_a) < $signed(accel_b));

  // Pair of the cycle
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pair_any_q <= 1'b0;
    end else begin
      pair_any_q <= read_valid_q2 & (active_a | active_b);
    end
  end

  always_ff @(posedge core_clk) begin
    if (active_a & active_b) begin
      pair_min_q       <= a_below_b ? start_a : start_b;
      pair_max_q       <= a_below_b ? start_b : start_a;
      pair_rate_min_q  <= rate_a_below_b ? rate_a : rate_b;
      pair_rate_max_q  <= rate_a_below_b ? rate_b : rate_a;
      pair_accel_min_q <= accel_a_below_b ? accel_a : accel_b;
      pair_accel_max_q <= accel_a_below_b ? accel_b : accel_a;
    end else if (active_a) begin
      pair_min_q       <= start_a;
      pair_max_q       <= start_a;
      pair_rate_min_q  <= rate_a;
      pair_rate_max_q  <= rate_a;
      pair_accel_min_q <= accel_a;
      pair_accel_max_q <= accel_a;
    end else begin
      pair_min_q       <= start_b;
      pair_max_q       <= start_b;
      pair_rate_min_q  <= rate_b;
      pair_rate_max_q  <= rate_b;
      pair_accel_min_q <= accel_b;
      pair_accel_max_q <= accel_b;
    end
  end

  // Running extremes over the line
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      spread_any_q <= 1'b0;
      spread_min_q <= '1;
      spread_max_q <= '0;
      rate_min_q   <= '1;
      rate_max_q   <= '0;
      accel_min_q  <= 20'h7FFFF;
      accel_max_q  <= 20'h80000;
    end else if (pop) begin
      spread_any_q <= 1'b0;
      spread_min_q <= '1;
      spread_max_q <= '0;
      rate_min_q   <= '1;
      rate_max_q   <= '0;
      accel_min_q  <= 20'h7FFFF;
      accel_max_q  <= 20'h80000;
    end else if (pair_any_q) begin
      spread_any_q <= 1'b1;
      if (pair_min_q < spread_min_q) begin
        spread_min_q <= pair_min_q;
      end
      if (pair_max_q > spread_max_q) begin
        spread_max_q <= pair_max_q;
      end
      if (pair_rate_min_q < rate_min_q) begin
        rate_min_q <= pair_rate_min_q;
      end
      if (pair_rate_max_q > rate_max_q) begin
        rate_max_q <= pair_rate_max_q;
      end
      if ($signed(pair_accel_min_q) < $signed(accel_min_q)) begin
        accel_min_q <= pair_accel_min_q;
      end
      if ($signed(pair_accel_max_q) > $signed(accel_max_q)) begin
        accel_max_q <= pair_accel_max_q;
      end
    end
  end

  // Figures in the 2.26 rate format
  // The rate of the last row is never used, so the accel counts over rows - 2
  // steps. Every product is unsigned: the accel goes in as its positive or
  // negated negative part.
  assign spread      = spread_max_q - spread_min_q;
  assign steps       = (last_depth_q == 11'd0) ? 11'd0 : last_depth_q - 11'd1;
  assign accel_up    = accel_max_q[19] ? 19'd0 : accel_max_q[18:0];
  assign accel_down  = accel_min_q[19] ? 20'(-accel_min_q) : 20'd0;
  assign pace        = (rate_high_q > RATE_UNIT[30:0]) ? rate_high_q : RATE_UNIT[30:0];
  assign pace_margin = {1'b0, pace_q} - rate_low_q;

  // One 11 x 16 multiplier with registered inputs takes each 32-bit operand
  // in two halves, low half first. It takes two cycles, because the whole
  // multiply in one cycle missed setup once routed: its rows are reduced to a
  // sum and a carry word, which are registered before their add into half_q.
  // The product register adds the high half three cycles after its inputs.
  // The products are N x accel_up, N x accel_down, M x P, then M x (P - R_lo).
  always_ff @(posedge core_clk) begin
    case (load_count_q)
      LOAD_EXTREMES: begin
        multiplier_a_q <= steps;
        multiplier_b_q <= accel_up[15:0];
      end
      LOAD_EXTREMES + 6'd1: begin
        multiplier_b_q <= {13'd0, accel_up[18:16]};
      end
      LOAD_EXTREMES + 6'd2: begin
        multiplier_b_q <= accel_down[15:0];
      end
      LOAD_EXTREMES + 6'd3: begin
        multiplier_b_q <= {12'd0, accel_down[19:16]};
      end
      LOAD_EXTREMES + 6'd6: begin
        multiplier_a_q <= last_depth_q;
        multiplier_b_q <= pace[15:0];
      end
      LOAD_EXTREMES + 6'd7: begin
        multiplier_b_q <= {1'b0, pace[30:16]};
      end
      LOAD_EXTREMES + 6'd8: begin
        multiplier_b_q <= pace_margin[15:0];
      end
      default: begin
        multiplier_b_q <= pace_margin[31:16];
      end
    endcase
    multiplier_sum_q   <= multiplier_rows[42];
    multiplier_carry_q <= multiplier_rows[43];
    half_q             <= multiplier_sum_q + multiplier_carry_q;
  end

  // Carry-save rows
  // Each step adds the three oldest rows into a sum and a carry row, so the
  // 16 rows of the array end as rows 42 and 43 after 14 steps. Carries out of
  // bit 26 are dropped, since the product fits 27 bits.
  always_comb begin
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      multiplier_rows[bit_index] = (27'(multiplier_a_q) << bit_index) & {27{multiplier_b_q[bit_index]}};
    end
    for (int step = 0; step < 14; step++) begin
      multiplier_rows[16 + 2 * step] = multiplier_rows[3 * step] ^ multiplier_rows[3 * step + 1]
                                     ^ multiplier_rows[3 * step + 2];
      multiplier_rows[17 + 2 * step] = ((multiplier_rows[3 * step] & multiplier_rows[3 * step + 1])
                                     | (multiplier_rows[3 * step] & multiplier_rows[3 * step + 2])
                                     | (multiplier_rows[3 * step + 1] & multiplier_rows[3 * step + 2])) << 1;
    end
  end

  always_ff @(posedge core_clk) begin
    case (load_count_q)
      LOAD_EXTREMES + 6'd3, LOAD_EXTREMES + 6'd5, LOAD_EXTREMES + 6'd9, LOAD_EXTREMES + 6'd11: begin
        product_q <= {16'd0, half_q};
      end
      default: begin
        product_q <= product_q + {half_q, 16'd0};
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (load_count_q == LOAD_EXTREMES + 6'd5) begin
      rate_high_q <= {3'd0, rate_max_q, 8'd0} + product_q[30:0];
    end
    if (load_count_q == LOAD_EXTREMES + 6'd7) begin
      rate_low_q <= {4'd0, rate_min_q, 8'd0} - product_q[31:0];
    end
    pace_q <= pace;
  end

  // Limits, with the skew of the shot set counted into the spread
  assign skewed_spread = {1'b0, spread} + SHOT_SKEW;
  assign span_room     = SPAN_ROOM - skewed_spread;
  assign age_room      = AGE_LIMIT - skewed_spread;
  assign span_fail     = (skewed_spread > SPAN_ROOM) | (product_q > {5'd0, span_room[11:0], 26'd0});
  assign spread_fail   = (skewed_spread > AGE_LIMIT) | (product_q > {9'd0, age_room[7:0], 26'd0});
  assign rate_fail     = rate_low_q[31] | (rate_high_q[30:28] != 3'd0);

  always_ff @(posedge core_clk) begin
    if (load_count_q == LOAD_EXTREMES + 6'd11) begin
      span_fail_q <= span_fail;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      refused_q <= '0;
    end else if (load_count_q == LOAD_LAST) begin
      refused_q <= {3{spread_any_q}} & {rate_fail, spread_fail, span_fail_q};
    end
  end

  assign out_of_range = |refused_q;

  // --------------------------------------------------------------------------
  // Crossbar and status
  // --------------------------------------------------------------------------

  assign run          = (state_q == STATE_RUN);
  assign part_mask    = part_mask_q;
  assign a0           = a0_q;
  assign last_depth   = last_depth_q;
  assign forced_error = aborted_q & (part_mask_q == 4'd0);
  assign line_active  = (state_q != STATE_IDLE);
  assign line_tag     = line_active ? tag_q : 4'd0;

endmodule
