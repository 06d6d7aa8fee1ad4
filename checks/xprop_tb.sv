// ----------------------------------------------------------------------------
// xprop_tb.sv: unknown control outputs after reset, four-state
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module xprop_tb;

  localparam logic [15:0] NODE_READ  = 16'h5000;
  localparam logic [15:0] NODE_WRITE = 16'h5400;
  localparam logic [15:0] LINE_CMD   = 16'h0400;
  localparam logic [15:0] STATUS     = 16'h0401;
  localparam logic [15:0] ID         = 16'h0404;

  // Active, rate 1.0 sample per depth, start 0
  localparam logic [63:0] DESCRIPTOR = 64'h8000_0040_0000_0000;

  // Slot 0, a0 0 (groups 0 and 1), 4 rows, tag 3
  localparam logic [63:0] COMMAND    = 64'h0000_0000_0180_2000;
  localparam int          ROWS       = 4;

  logic              core_clk;
  logic              core_rst_n;
  logic              ring_clk;
  logic              ring_rst_n;
  logic [3:0]        word_clk;
  logic [3:0]        word_rst_n;
  logic [3:0][111:0] word_data;
  logic [3:0]        word_valid;
  logic [3:0]        word_sof;
  logic [465:0]      bf_data;
  logic              bf_valid;
  logic              bf_ready;
  logic [15:0]       ring_in_data;
  logic              ring_in_valid;
  logic              ring_in_first;
  logic [15:0]       ring_out_data;
  logic              ring_out_valid;
  logic              ring_out_first;
  logic [24:0]       scan_out;

  rdg_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .g0_word_clk    (word_clk[0]),
    .g0_word_rst_n  (word_rst_n[0]),
    .g0_word_data   (word_data[0]),
    .g0_word_valid  (word_valid[0]),
    .g0_word_sof    (word_sof[0]),
    .g1_word_clk    (word_clk[1]),
    .g1_word_rst_n  (word_rst_n[1]),
    .g1_word_data   (word_data[1]),
    .g1_word_valid  (word_valid[1]),
    .g1_word_sof    (word_sof[1]),
    .g2_word_clk    (word_clk[2]),
    .g2_word_rst_n  (word_rst_n[2]),
    .g2_word_data   (word_data[2]),
    .g2_word_valid  (word_valid[2]),
    .g2_word_sof    (word_sof[2]),
    .g3_word_clk    (word_clk[3]),
    .g3_word_rst_n  (word_rst_n[3]),
    .g3_word_data   (word_data[3]),
    .g3_word_valid  (word_valid[3]),
    .g3_word_sof    (word_sof[3]),
    .bf_data        (bf_data),
    .bf_valid       (bf_valid),
    .bf_ready       (bf_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  initial begin
    core_clk = 1'b0;
    forever #(8.333 / 2) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #20.0 ring_clk = ~ring_clk;
  end

  // The word clocks are asynchronous to the core and to each other
  for (genvar group = 0; group < 4; group++) begin : g_word_clock
    initial begin
      word_clk[group] = 1'b0;
      #(1.1 + 1.7 * group);
      forever #6.25 word_clk[group] = ~word_clk[group];
    end
  end

  // --------------------------------------------------------------------------
  // Unknown control signals
  // --------------------------------------------------------------------------
  localparam int WATCHED = 59;

  bit      watching;
  string   names   [WATCHED];
  int      samples [WATCHED];
  int      unknown [WATCHED];
  realtime first   [WATCHED];
  int      watched;

  task automatic sample(string name, logic value);
    int index;

    index = 0;
    while (index < watched && names[index] != name) begin
      index++;
    end
    if (index == watched) begin
      names[index]   = name;
      samples[index] = 0;
      unknown[index] = 0;
      watched++;
    end
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0) begin
        first[index] = $realtime;
      end
      unknown[index]++;
    end
  endtask

`define PARTITION_CONTROLS(N) \
    sample(`"u_part``N.row_valid`",         dut.u_part``N.row_valid); \
    sample(`"u_part``N.row_beat`",          dut.u_part``N.row_beat); \
    sample(`"u_part``N.row_last`",          dut.u_part``N.row_last); \
    sample(`"u_part``N.row_ready`",         dut.u_part``N.row_ready); \
    sample(`"u_part``N.desc_valid`",        dut.u_part``N.desc_valid); \
    sample(`"u_part``N.line_start`",        dut.u_part``N.line_start); \
    sample(`"u_part``N.line_abort`",        dut.u_part``N.line_abort); \
    sample(`"u_part``N.line_end`",          dut.u_part``N.line_end); \
    sample(`"u_part``N.line_group_up`",     dut.u_part``N.line_group_up); \
    sample(`"u_part``N.line_shot`",         dut.u_part``N.line_shot); \
    sample(`"u_part``N.line_busy`",         dut.u_part``N.line_busy); \
    sample(`"u_part``N.line_overrun`",      dut.u_part``N.line_overrun); \
    sample(`"u_part``N.line_parity_error`", dut.u_part``N.line_parity_error); \
    sample(`"u_part``N.line_lap_error`",    dut.u_part``N.line_lap_error);

  // Sampled mid-cycle, once every edge has settled
  always @(negedge core_clk) begin
    if (watching) begin
      sample("bf_valid", bf_valid);
      `PARTITION_CONTROLS(0)
      `PARTITION_CONTROLS(1)
      `PARTITION_CONTROLS(2)
      `PARTITION_CONTROLS(3)
    end
  end

  always @(negedge ring_clk) begin
    if (watching) begin
      sample("ring_out_valid", ring_out_valid);
      sample("ring_out_first", ring_out_first);
    end
  end

  // --------------------------------------------------------------------------
  // Word buses
  // --------------------------------------------------------------------------
  bit shooting;

  for (genvar group = 0; group < 4; group++) begin : g_word_bus
    initial begin
      int beat;

      word_data[group]  = '0;
      word_valid[group] = 1'b0;
      word_sof[group]   = 1'b0;
      wait (shooting);
      beat = 0;
      forever begin
        @(negedge word_clk[group]);
        word_valid[group] = 1'b1;
        word_sof[group]   = beat == 0;
        word_data[group]  = {8{14'(beat + 64 * group)}};
        beat++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register ring master
  // --------------------------------------------------------------------------
  logic [15:0] response [6];
  int          response_flits;

  task automatic send_flit(logic is_first, logic [15:0] flit);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_first = is_first;
    ring_in_data  = flit;
  endtask

  task automatic await_response(int flits);
    response_flits = 0;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    for (int cycle = 0; cycle < 40 && response_flits < flits; cycle++) begin
      @(posedge ring_clk);
      #1;
      if (ring_out_valid === 1'b1) begin
        response[response_flits] = ring_out_data;
        response_flits++;
      end
    end
  endtask

  task automatic write_register(logic [15:0] address, logic [63:0] data);
    send_flit(1'b1, NODE_WRITE);
    send_flit(1'b0, address);
    for (int part = 0; part < 4; part++) begin
      send_flit(1'b0, data[16*part +: 16]);
    end
    await_response(2);
  endtask

  task automatic read_register(logic [15:0] address);
    send_flit(1'b1, NODE_READ);
    send_flit(1'b0, address);
    await_response(6);
  endtask

  // --------------------------------------------------------------------------
  // Stream
  // --------------------------------------------------------------------------
  int beats;

  always @(posedge core_clk) begin
    if (bf_valid === 1'b1 && bf_ready === 1'b1) begin
      beats++;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  int responses;

  initial begin
    core_rst_n    = 1'b0;
    ring_rst_n    = 1'b0;
    word_rst_n    = '0;
    bf_ready      = 1'b1;
    ring_in_data  = '0;
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    beats         = 0;
    responses     = 0;

    // Every register starts unknown; the resets act from here
    #1 watching = 1'b1;
    #400;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    word_rst_n = '1;

    // Idle
    repeat (20) @(posedge ring_clk);

    read_register(ID);
    responses += response_flits == 6;

    for (int lane = 0; lane < 32; lane++) begin
      write_register(16'(lane), DESCRIPTOR);
      responses += response_flits == 2;
    end

    // One short line on groups 0 and 1. It binds to the first shot after its
    // descriptors are loaded.
    write_register(LINE_CMD, COMMAND);
    responses += response_flits == 2;
    repeat (10) @(posedge ring_clk);
    shooting = 1'b1;

    for (int cycle = 0; cycle < 4000 && beats < ROWS; cycle++) begin
      @(posedge core_clk);
    end
    repeat (200) @(posedge core_clk);

    read_register(STATUS);
    responses += response_flits == 6;

    for (int index = 0; index < watched; index++) begin
      $display("xprop: %s samples %0d unknown %0d first %0t", names[index], samples[index],
               unknown[index], unknown[index] ? first[index] : 0);
    end
    $display("xprop: ring responses %0d of 35", responses);
    $display("xprop: stream beats %0d of %0d", beats, ROWS);
    $display("xprop: done");
    $finish;
  end

endmodule
