// ----------------------------------------------------------------------------
// rdg_part.sv: one 16-element gather partition
// ----------------------------------------------------------------------------
module rdg_part #(
  parameter int ALIGN_DEPTH = rdg_pkg::ALIGN_DEPTH
) (
  input  logic         word_clk,
  input  logic         word_rst_n,
  input  logic [111:0] word_data,
  input  logic         word_valid,
  input  logic         word_sof,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out,
  input  logic [63:0]  desc_data,
  input  logic [3:0]   desc_elem,
  input  logic         desc_valid,
  input  logic         line_start,
  input  logic [11:0]  line_rows,
  input  logic         line_abort,
  input  logic         line_end,
  output logic         line_group_up,
  output logic         line_shot,
  output logic         line_busy,
  output logic         line_overrun,
  output logic         line_parity_error,
  output logic         line_lap_error,
  output logic [111:0] row_data,
  output logic [7:0]   row_err,
  output logic         row_beat,
  output logic [10:0]  row_depth,
  output logic         row_last,
  output logic         row_valid,
  input  logic         row_ready
);

  // Chains are stitched by the flow
  logic scan_in_unused;

  assign scan_in_unused = ^scan_in;
  assign scan_out       = '0;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic word_rst_sync_n;
  logic core_rst_pipe_n;

  rdg_reset_sync #(
    .STAGES (rdg_pkg::RESET_SYNC_STAGES)
  ) u_word_reset (
    .clk       (word_clk),
    .rst_n_in  (word_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (word_rst_sync_n)
  );

  rdg_reset_pipe u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_pipe_n)
  );

  // --------------------------------------------------------------------------
  // Word domain
  // --------------------------------------------------------------------------

  logic             job_valid;
  logic             job_half;
  logic [111:0]     job_even;
  logic [111:0]     job_odd;
  logic [11:0]      job_pair;
  logic             shot_valid;
  logic [11:0]      shot_base_word;
  logic             bank_write;
  logic [8:0]       bank_write_addr;
  logic [3:0][31:0] bank_write_data;
  logic             pair_done;
  logic [11:0]      pair_index;
  logic [11:0]      pointer_gray;
  logic             group_status;
  logic             shot_req;
  logic [11:0]      shot_base_hold;
  logic             shot_ack;

  rdg_word_capture u_word_capture (
    .clk        (word_clk),
    .rst_n      (word_rst_sync_n),
    .scan_en    (scan_en),
    .word_data  (word_data),
    .word_valid (word_valid),
    .word_sof   (word_sof),
    .job_valid  (job_valid),
    .job_half   (job_half),
    .job_even   (job_even),
    .job_odd    (job_odd),
    .job_pair   (job_pair),
    .shot_valid (shot_valid),
    .shot_base  (shot_base_word)
  );

  rdg_write_queue u_write_queue (
    .clk        (word_clk),
    .rst_n      (word_rst_sync_n),
    .scan_en    (scan_en),
    .job_valid  (job_valid),
    .job_half   (job_half),
    .job_even   (job_even),
    .job_odd    (job_odd),
    .job_pair   (job_pair),
    .bank_write (bank_write),
    .bank_addr  (bank_write_addr),
    .bank_data  (bank_write_data),
    .pair_done  (pair_done),
    .pair_index (pair_index)
  );

  rdg_word_pointer u_word_pointer (
    .clk            (word_clk),
    .rst_n          (word_rst_sync_n),
    .pair_done      (pair_done),
    .pair_index     (pair_index),
    .shot_valid     (shot_valid),
    .shot_base      (shot_base_word),
    .shot_ack       (shot_ack),
    .pointer_gray   (pointer_gray),
    .group_status   (group_status),
    .shot_req       (shot_req),
    .shot_base_hold (shot_base_hold)
  );

  // --------------------------------------------------------------------------
  // Core inputs
  // --------------------------------------------------------------------------

  logic [63:0] desc_data_q;
  logic [3:0]  desc_elem_q;
  logic        desc_valid_q;
  logic        line_start_q;
  logic [11:0] line_rows_q;
  logic        line_abort_q;
  logic        line_end_q;

  always_ff @(posedge core_clk or negedge core_rst_pipe_n) begin
    if (!core_rst_pipe_n) begin
      desc_valid_q <= 1'b0;
      line_start_q <= 1'b0;
      line_abort_q <= 1'b0;
      line_end_q   <= 1'b0;
    end else begin
      desc_valid_q <= desc_valid;
      line_start_q <= line_start;
      line_abort_q <= line_abort;
      line_end_q   <= line_end;
    end
  end

  always_ff @(posedge core_clk) begin
    desc_data_q <= desc_data;
    desc_elem_q <= desc_elem;
    line_rows_q <= line_rows;
  end

  // --------------------------------------------------------------------------
  // Receivers and line control
  // --------------------------------------------------------------------------

  logic        group_up;
  logic [11:0] write_pointer;
  logic [11:0] shot_base;
  logic        start;
  logic        busy;
  logic        run;
  logic        line_error;
  logic [7:0]  line_base;
  logic [11:0] pointer_offset;
  logic [10:0] last_depth;
  logic [15:0] overrun;
  logic [3:0]  bank_parity_fail;
  logic [3:0]  bank_lap_fail;
  logic        last_taken;
  logic [10:0] next_depth;
  logic        second_beat;
  logic        skid_valid;
  logic [4:0]  rows_left_low;
  logic [4:0]  rows_left_high;

  rdg_core_receiver u_core_receiver (
    .clk            (core_clk),
    .rst_n          (core_rst_pipe_n),
    .pointer_gray   (pointer_gray),
    .group_status   (group_status),
    .shot_req       (shot_req),
    .shot_base_hold (shot_base_hold),
    .shot_ack       (shot_ack),
    .write_pointer  (write_pointer),
    .group_up       (group_up),
    .shot_pulse     (line_shot),
    .shot_base      (shot_base)
  );

  assign line_group_up = group_up;

  rdg_line_control u_line_control (
    .clk               (core_clk),
    .rst_n             (core_rst_pipe_n),
    .line_start        (line_start_q),
    .line_rows         (line_rows_q),
    .line_abort        (line_abort_q),
    .group_up          (group_up),
    .write_pointer     (write_pointer),
    .shot_base         (shot_base),
    .overrun           (overrun),
    .last_taken        (last_taken),
    .parity_fail       (|bank_parity_fail),
    .lap_fail          (|bank_lap_fail),
    .start             (start),
    .busy              (busy),
    .run               (run),
    .line_error        (line_error),
    .line_base         (line_base),
    .pointer_offset    (pointer_offset),
    .last_depth        (last_depth),
    .overrun_event     (line_overrun),
    .parity_event      (line_parity_error),
    .lap_event         (line_lap_error)
  );

  assign line_busy = busy;

  // --------------------------------------------------------------------------
  // Address generators
  // --------------------------------------------------------------------------

  logic [15:0]       active;
  logic [15:0]       lap_inject;
  logic [15:0]       parity_inject;
  logic [15:0]       eligible;
  logic [15:0][3:0]  age;
  logic [15:0][6:0]  read_row;
  logic [15:0]       read_lap;
  logic [15:0]       read_half;
  logic [15:0]       read_second_half;
  logic [15:0]       read_double;
  logic [15:0]       reserved_any;
  logic [15:0]       grant;
  logic [15:0]       pop;

  for (genvar element = 0; element < 16; element++) begin : g_element
    logic       load;
    logic       row_offset;
    logic [4:0] rows_left;

    // Elements 0 to 7 leave a row one beat ahead of elements 8 to 15
    assign load       = desc_valid_q & (desc_elem_q == 4'(element));
    assign row_offset = (element < 8) & second_beat;
    assign rows_left  = (element < 8) ? rows_left_low : rows_left_high;

    rdg_address_gen #(
      .ALIGN_DEPTH (ALIGN_DEPTH)
    ) u_address_gen (
      .clk               (core_clk),
      .rst_n             (core_rst_pipe_n),
      .scan_en           (scan_en),
      .load              (load),
      .descriptor        (desc_data_q),
      .clear             (line_end_q),
      .start             (start),
      .run               (run),
      .line_base         (line_base),
      .pointer_offset    (pointer_offset),
      .row_offset        (row_offset),
      .rows_left         (rows_left),
      .grant             (grant[element]),
      .pop               (pop[element]),
      .active            (active[element]),
      .lap_inject        (lap_inject[element]),
      .parity_inject     (parity_inject[element]),
      .eligible          (eligible[element]),
      .age               (age[element]),
      .read_row          (read_row[element]),
      .read_lap          (read_lap[element]),
      .read_half         (read_half[element]),
      .read_second_half  (read_second_half[element]),
      .read_double       (read_double[element]),
      .overrun           (overrun[element]),
      .reserved_any      (reserved_any[element])
    );
  end

  // --------------------------------------------------------------------------
  // Banks, schedulers and read return
  // --------------------------------------------------------------------------

  // Bank b holds elements b, b+4, b+8 and b+12 in slots 0 to 3
  logic [15:0]       buffer_write;
  logic [15:0][14:0] buffer_data;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [3:0]       bank_grant;
    logic             read_en;
    logic [8:0]       read_addr;
    logic [1:0]       winner;
    logic [31:0]      read_data;
    logic [3:0]       slot_write;
    logic [3:0][14:0] slot_data;

    rdg_bank_scheduler u_scheduler (
      .run       (run),
      .eligible  ({eligible[bank+12], eligible[bank+8], eligible[bank+4], eligible[bank]}),
      .age       ({age[bank+12], age[bank+8], age[bank+4], age[bank]}),
      .read_row  ({read_row[bank+12], read_row[bank+8], read_row[bank+4], read_row[bank]}),
      .grant     (bank_grant),
      .read_en   (read_en),
      .read_addr (read_addr),
      .winner    (winner)
    );

    rdg_sram_2p u_bank (
      .write_clk  (word_clk),
      .write_en   (bank_write),
      .write_addr (bank_write_addr),
      .write_data (bank_write_data[bank]),
      .read_clk   (core_clk),
      .read_en    (read_en),
      .read_addr  (read_addr),
      .read_data  (read_data),
      .scan_mode  (scan_mode)
    );

    rdg_read_return u_read_return (
      .clk              (core_clk),
      .rst_n            (core_rst_pipe_n),
      .read_en          (read_en),
      .winner           (winner),
      .read_lap         ({read_lap[bank+12], read_lap[bank+8], read_lap[bank+4], read_lap[bank]}),
      .read_half        ({read_half[bank+12], read_half[bank+8], read_half[bank+4], read_half[bank]}),
      .read_second_half ({read_second_half[bank+12], read_second_half[bank+8],
                          read_second_half[bank+4], read_second_half[bank]}),
      .read_double      ({read_double[bank+12], read_double[bank+8], read_double[bank+4], read_double[bank]}),
      .read_data        (read_data),
      .lap_inject       ({lap_inject[bank+12], lap_inject[bank+8], lap_inject[bank+4], lap_inject[bank]}),
      .parity_inject    ({parity_inject[bank+12], parity_inject[bank+8],
                          parity_inject[bank+4], parity_inject[bank]}),
      .buffer_write     (slot_write),
      .buffer_data      (slot_data),
      .parity_fail      (bank_parity_fail[bank]),
      .lap_fail         (bank_lap_fail[bank])
    );

    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      assign grant[bank+4*slot]        = bank_grant[slot];
      assign buffer_write[bank+4*slot] = slot_write[slot];
      assign buffer_data[bank+4*slot]  = slot_data[slot];
    end
  end

  // --------------------------------------------------------------------------
  // Alignment buffers
  // --------------------------------------------------------------------------

  logic [15:0]       present;
  logic [15:0][14:0] head;

  for (genvar element = 0; element < 16; element++) begin : g_buffer
    rdg_align_buffer #(
      .ALIGN_DEPTH (ALIGN_DEPTH)
    ) u_align_buffer (
      .clk        (core_clk),
      .rst_n      (core_rst_pipe_n),
      .scan_en    (scan_en),
      .clear      (start),
      .write      (buffer_write[element]),
      .write_data (buffer_data[element]),
      .pop        (pop[element]),
      .present    (present[element]),
      .head       (head[element])
    );
  end

  // --------------------------------------------------------------------------
  // Row output
  // --------------------------------------------------------------------------


  rdg_row_output u_row_output (
    .clk            (core_clk),
    .rst_n          (core_rst_pipe_n),
    .scan_en        (scan_en),
    .start          (start),
    .busy           (busy),
    .line_error     (line_error),
    .last_depth     (last_depth),
    .active         (active),
    .present        (present),
    .head           (head),
    .row_ready      (row_ready),
    .pop            (pop),
    .last_taken     (last_taken),
    .next_depth     (next_depth),
    .second_beat    (second_beat),
    .rows_left_low  (rows_left_low),
    .rows_left_high (rows_left_high),
    .skid_valid     (skid_valid),
    .row_data       (row_data),
    .row_err        (row_err),
    .row_beat       (row_beat),
    .row_depth      (row_depth),
    .row_last       (row_last),
    .row_valid      (row_valid)
  );

  // --------------------------------------------------------------------------
  // Grant-to-row latency
  // --------------------------------------------------------------------------

  // A grant is uncontended when the row port is free, the row of its depth has
  // not begun and every other active element holds or has requested its sample.
  // Beat 1 of that row must then be on the port five cycles later. The check is
  // ended by busy rather than by the reset, which stays a pure asynchronous reset.
  logic [15:0] uncontended;
  logic        probe_start;
  logic        probe_hold;

  for (genvar element = 0; element < 16; element++) begin : g_probe
    logic [15:0] covered;

    assign covered              = reserved_any | grant | ~active | (16'd1 << element);
    assign uncontended[element] = grant[element] & ~reserved_any[element] & (&covered);
  end

  assign probe_start = (|uncontended) & run & ~second_beat & ~skid_valid & row_ready;
  assign probe_hold  = run & row_ready;

  // Written as a plain boolean so that every simulator of the flow parses it
  grant_to_row : assert property (
    @(posedge core_clk)
    ~($past(probe_start, 5) & $past(probe_hold, 4) & $past(probe_hold, 3) & $past(probe_hold, 2) & $past(probe_hold, 1))
    | ~busy
    | (row_valid & row_beat & (row_depth == $past(next_depth, 5)))
  );

endmodule
