// ----------------------------------------------------------------------------
// rdg_top.sv: raw-data gather engine top level
// ----------------------------------------------------------------------------
module rdg_top
  import rdg_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         g0_word_clk,
  input  logic         g0_word_rst_n,
  input  logic [111:0] g0_word_data,
  input  logic         g0_word_valid,
  input  logic         g0_word_sof,

  input  logic         g1_word_clk,
  input  logic         g1_word_rst_n,
  input  logic [111:0] g1_word_data,
  input  logic         g1_word_valid,
  input  logic         g1_word_sof,

  input  logic         g2_word_clk,
  input  logic         g2_word_rst_n,
  input  logic [111:0] g2_word_data,
  input  logic         g2_word_valid,
  input  logic         g2_word_sof,

  input  logic         g3_word_clk,
  input  logic         g3_word_rst_n,
  input  logic [111:0] g3_word_data,
  input  logic         g3_word_valid,
  input  logic         g3_word_sof,

  output logic [465:0] bf_data,
  output logic         bf_valid,
  input  logic         bf_ready,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [15:0]  ring_in_data,
  input  logic         ring_in_valid,
  input  logic         ring_in_first,
  output logic [15:0]  ring_out_data,
  output logic         ring_out_valid,
  output logic         ring_out_first,

  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [24:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [24:0]  scan_out
);

  // Resets
  logic              core_rst_sync_n;
  logic              core_rst_local_n;
  logic              ring_rst_sync_n;

  // Ring crossing
  logic              request;
  logic              request_write;
  logic [15:0]       request_addr;
  logic [63:0]       request_data;
  logic              acknowledge;
  logic              response_error;
  logic [63:0]       response_data;

  // Descriptor store
  logic              access_request;
  logic              access_write;
  logic              access_bank;
  logic [8:0]        access_addr;
  logic [63:0]       access_write_data;
  logic              access_grant;
  logic              load_read;
  logic [8:0]        load_addr;
  logic [63:0]       bank_a_data;
  logic [63:0]       bank_b_data;

  // Line control
  logic              line_push;
  logic [26:0]       line_command;
  logic              queue_full;
  logic [2:0]        queue_count;
  logic              abort_request;
  logic              line_active;
  logic [3:0]        line_tag;
  logic              run;
  logic [3:0]        part_mask;
  logic [5:0]        a0;
  logic [10:0]       last_depth;
  logic              forced_error;
  logic              last_issued;
  logic              out_of_range_event;
  logic [2:0]        refused;
  logic              group_down_event;
  logic              aborted_event;
  logic              overrun_event;
  logic              parity_event;
  logic              lap_event;
  logic [5:0]        error_events;

  // Partition ports
  logic [3:0][63:0]  desc_data;
  logic [3:0]        desc_elem;
  logic [3:0]        desc_valid;
  logic [3:0]        line_start;
  logic [11:0]       line_rows;
  logic [3:0]        line_abort;
  logic [3:0]        line_end;
  logic [3:0]        group_up;
  logic [3:0]        line_shot;
  logic [3:0]        line_overrun;
  logic [3:0]        line_parity_error;
  logic [3:0]        line_lap_error;
  logic [3:0][111:0] row_data;
  logic [3:0][7:0]   row_err;
  logic [3:0]        row_beat;
  logic [3:0]        row_valid;
  logic [3:0]        row_ready;

  // Partition status that the top has no use for
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]        line_busy;
  logic [3:0][10:0]  row_depth;
  logic [3:0]        row_last;
  /* verilator lint_on UNUSEDSIGNAL */

  // Output stream
  logic              issue;
  logic              credit;
  logic              beat_valid;
  logic [465:0]      beat;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // One core synchronizer feeds the partitions and the local pipeline alike,
  // so all five blocks leave reset on the same core edge.
  rdg_reset_sync #(
    .STAGES (RESET_SYNC_STAGES)
  ) u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_sync_n)
  );

  rdg_reset_pipe u_core_reset_pipe (
    .clk       (core_clk),
    .rst_n_in  (core_rst_sync_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_local_n)
  );

  rdg_reset_sync #(
    .STAGES (RESET_SYNC_STAGES)
  ) u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_rst_sync_n)
  );

  // --------------------------------------------------------------------------
  // Register ring
  // --------------------------------------------------------------------------

  rdg_ring_slave u_ring_slave (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_sync_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .request        (request),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_data   (request_data),
    .acknowledge    (acknowledge),
    .response_error (response_error),
    .response_data  (response_data)
  );

  // Error causes come from the partitions of the running line
  assign overrun_event = |(line_overrun & part_mask);
  assign parity_event  = |(line_parity_error & part_mask);
  assign lap_event     = |(line_lap_error & part_mask);
  assign error_events  = {aborted_event,
                         lap_event,
                         parity_event,
                         group_down_event,
                         overrun_event,
                         out_of_range_event};

  rdg_registers u_registers (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_local_n),
    .request         (request),
    .request_write   (request_write),
    .request_addr    (request_addr),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_error  (response_error),
    .response_data   (response_data),
    .desc_request    (access_request),
    .desc_write      (access_write),
    .desc_bank       (access_bank),
    .desc_addr       (access_addr),
    .desc_write_data (access_write_data),
    .desc_grant      (access_grant),
    .bank_a_data     (bank_a_data),
    .bank_b_data     (bank_b_data),
    .line_push       (line_push),
    .line_command    (line_command),
    .queue_full      (queue_full),
    .queue_count     (queue_count),
    .abort_request   (abort_request),
    .line_active     (line_active),
    .line_tag        (line_tag),
    .group_up        (group_up),
    .refused         (refused),
    .error_events    (error_events)
  );

  // --------------------------------------------------------------------------
  // Descriptor store and line sequencer
  // --------------------------------------------------------------------------

  rdg_desc_store u_desc_store (
    .core_clk          (core_clk),
    .scan_mode         (scan_mode),
    .load_read         (load_read),
    .load_addr         (load_addr),
    .access_request    (access_request),
    .access_write      (access_write),
    .access_bank       (access_bank),
    .access_addr       (access_addr),
    .access_write_data (access_write_data),
    .access_grant      (access_grant),
    .bank_a_data       (bank_a_data),
    .bank_b_data       (bank_b_data)
  );

  rdg_line_seq u_line_seq (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_local_n),
    .line_push          (line_push),
    .line_command       (line_command),
    .queue_full         (queue_full),
    .queue_count        (queue_count),
    .abort_request      (abort_request),
    .line_active        (line_active),
    .line_tag           (line_tag),
    .load_read          (load_read),
    .load_addr          (load_addr),
    .bank_a_data        (bank_a_data),
    .bank_b_data        (bank_b_data),
    .desc_data          (desc_data),
    .desc_elem          (desc_elem),
    .desc_valid         (desc_valid),
    .line_start         (line_start),
    .line_rows          (line_rows),
    .line_abort         (line_abort),
    .line_end           (line_end),
    .group_up           (group_up),
    .line_shot          (line_shot),
    .run                (run),
    .part_mask          (part_mask),
    .a0                 (a0),
    .last_depth         (last_depth),
    .forced_error       (forced_error),
    .last_issued        (last_issued),
    .out_of_range_event (out_of_range_event),
    .refused            (refused),
    .group_down_event   (group_down_event),
    .aborted_event      (aborted_event)
  );

  // --------------------------------------------------------------------------
  // Crossbar and output stream
  // --------------------------------------------------------------------------

  rdg_xbar u_xbar (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_local_n),
    .row_data         (row_data),
    .row_err          (row_err),
    .row_beat         (row_beat),
    .row_valid        (row_valid),
    .row_ready        (row_ready),
    .run              (run),
    .part_mask        (part_mask),
    .a0               (a0),
    .tag              (line_tag),
    .last_depth       (last_depth),
    .forced_error     (forced_error),
    .last_issued      (last_issued),
    .credit           (credit),
    .issue            (issue),
    .beat_valid       (beat_valid),
    .beat             (beat)
  );

  rdg_packetizer u_packetizer (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_local_n),
    .issue      (issue),
    .credit     (credit),
    .beat_valid (beat_valid),
    .beat       (beat),
    .bf_data    (bf_data),
    .bf_valid   (bf_valid),
    .bf_ready   (bf_ready)
  );

  // --------------------------------------------------------------------------
  // Partitions
  // --------------------------------------------------------------------------

  rdg_part u_part0 (
    .word_clk          (g0_word_clk),
    .word_rst_n        (g0_word_rst_n),
    .word_data         (g0_word_data),
    .word_valid        (g0_word_valid),
    .word_sof          (g0_word_sof),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_sync_n),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[4:0]),
    .scan_out          (scan_out[4:0]),
    .desc_data         (desc_data[0]),
    .desc_elem         (desc_elem),
    .desc_valid        (desc_valid[0]),
    .line_start        (line_start[0]),
    .line_rows         (line_rows),
    .line_abort        (line_abort[0]),
    .line_end          (line_end[0]),
    .line_group_up     (group_up[0]),
    .line_shot         (line_shot[0]),
    .line_busy         (line_busy[0]),
    .line_overrun      (line_overrun[0]),
    .line_parity_error (line_parity_error[0]),
    .line_lap_error    (line_lap_error[0]),
    .row_data          (row_data[0]),
    .row_err           (row_err[0]),
    .row_beat          (row_beat[0]),
    .row_depth         (row_depth[0]),
    .row_last          (row_last[0]),
    .row_valid         (row_valid[0]),
    .row_ready         (row_ready[0])
  );

  rdg_part u_part1 (
    .word_clk          (g1_word_clk),
    .word_rst_n        (g1_word_rst_n),
    .word_data         (g1_word_data),
    .word_valid        (g1_word_valid),
    .word_sof          (g1_word_sof),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_sync_n),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[9:5]),
    .scan_out          (scan_out[9:5]),
    .desc_data         (desc_data[1]),
    .desc_elem         (desc_elem),
    .desc_valid        (desc_valid[1]),
    .line_start        (line_start[1]),
    .line_rows         (line_rows),
    .line_abort        (line_abort[1]),
    .line_end          (line_end[1]),
    .line_group_up     (group_up[1]),
    .line_shot         (line_shot[1]),
    .line_busy         (line_busy[1]),
    .line_overrun      (line_overrun[1]),
    .line_parity_error (line_parity_error[1]),
    .line_lap_error    (line_lap_error[1]),
    .row_data          (row_data[1]),
    .row_err           (row_err[1]),
    .row_beat          (row_beat[1]),
    .row_depth         (row_depth[1]),
    .row_last          (row_last[1]),
    .row_valid         (row_valid[1]),
    .row_ready         (row_ready[1])
  );

  rdg_part u_part2 (
    .word_clk          (g2_word_clk),
    .word_rst_n        (g2_word_rst_n),
    .word_data         (g2_word_data),
    .word_valid        (g2_word_valid),
    .word_sof          (g2_word_sof),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_sync_n),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[14:10]),
    .scan_out          (scan_out[14:10]),
    .desc_data         (desc_data[2]),
    .desc_elem         (desc_elem),
    .desc_valid        (desc_valid[2]),
    .line_start        (line_start[2]),
    .line_rows         (line_rows),
    .line_abort        (line_abort[2]),
    .line_end          (line_end[2]),
    .line_group_up     (group_up[2]),
    .line_shot         (line_shot[2]),
    .line_busy         (line_busy[2]),
    .line_overrun      (line_overrun[2]),
    .line_parity_error (line_parity_error[2]),
    .line_lap_error    (line_lap_error[2]),
    .row_data          (row_data[2]),
    .row_err           (row_err[2]),
    .row_beat          (row_beat[2]),
    .row_depth         (row_depth[2]),
    .row_last          (row_last[2]),
    .row_valid         (row_valid[2]),
    .row_ready         (row_ready[2])
  );

  rdg_part u_part3 (
    .word_clk          (g3_word_clk),
    .word_rst_n        (g3_word_rst_n),
    .word_data         (g3_word_data),
    .word_valid        (g3_word_valid),
    .word_sof          (g3_word_sof),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_sync_n),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in[19:15]),
    .scan_out          (scan_out[19:15]),
    .desc_data         (desc_data[3]),
    .desc_elem         (desc_elem),
    .desc_valid        (desc_valid[3]),
    .line_start        (line_start[3]),
    .line_rows         (line_rows),
    .line_abort        (line_abort[3]),
    .line_end          (line_end[3]),
    .line_group_up     (group_up[3]),
    .line_shot         (line_shot[3]),
    .line_busy         (line_busy[3]),
    .line_overrun      (line_overrun[3]),
    .line_parity_error (line_parity_error[3]),
    .line_lap_error    (line_lap_error[3]),
    .row_data          (row_data[3]),
    .row_err           (row_err[3]),
    .row_beat          (row_beat[3]),
    .row_depth         (row_depth[3]),
    .row_last          (row_last[3]),
    .row_valid         (row_valid[3]),
    .row_ready         (row_ready[3])
  );

  // Top chains 20 to 24 are stitched by the flow
  assign scan_out[24:20] = '0;

endmodule
