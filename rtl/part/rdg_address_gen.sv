// ----------------------------------------------------------------------------
// rdg_address_gen.sv: delay recurrence and read request of one element
// ----------------------------------------------------------------------------
module rdg_address_gen #(
  parameter int ALIGN_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        load,
  input  logic [63:0] descriptor,
  input  logic        clear,
  input  logic        start,
  input  logic        run,
  input  logic [7:0]  line_base,
  input  logic [11:0] pointer_offset,
  input  logic        row_offset,
  input  logic [4:0]  rows_left,
  input  logic        grant,
  input  logic        pop,
  output logic        active,
  output logic        lap_inject,
  output logic        parity_inject,
  output logic        eligible,
  output logic [3:0]  age,
  output logic [6:0]  read_row,
  output logic        read_lap,
  output logic        read_half,
  output logic        read_second_half,
  output logic        read_double,
  output logic        overrun,
  output logic        reserved_any
);

  localparam int COUNT_BITS   = $clog2(ALIGN_DEPTH + 1);
  localparam int CREDIT_LIMIT = ALIGN_DEPTH - 2;

  // --------------------------------------------------------------------------
  // Descriptor fields
  // --------------------------------------------------------------------------

  logic        descriptor_gclk;
  logic [19:0] accel;
  logic        reserved_unused;

  assign reserved_unused = descriptor[60];

  rdg_clock_gate u_descriptor_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (descriptor_gclk)
  );

  always_ff @(posedge descriptor_gclk) begin
    accel         <= descriptor[59:40];
    lap_inject    <= descriptor[61];
    parity_inject <= descriptor[62];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (load) begin
      active <= descriptor[63];
    end else if (clear) begin
      active <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Delay recurrence
  // --------------------------------------------------------------------------

  // position holds P(d+1) while sample holds t(d), so the pair of depth d+1 is
  // known without an add when the read of depth d is chosen
  logic        recurrence_gclk;
  logic [38:0] position;
  logic [27:0] rate;
  logic [12:0] sample;
  logic        sample_valid;
  logic        done;
  logic        fill;
  logic        step;

  assign fill = run & active & ~sample_valid & ~done;
  assign step = grant | fill;

  rdg_clock_gate u_recurrence_gate (
    .clk     (clk),
    .enable  (load | step),
    .scan_en (scan_en),
    .gclk    (recurrence_gclk)
  );

  always_ff @(posedge recurrence_gclk) begin
    if (load) begin
      position <= {1'b0, descriptor[19:0], 18'd0};
      rate     <= {descriptor[39:20], 8'd0};
    end else begin
      position <= position + {11'd0, rate};
      rate     <= rate + {{8{accel[19]}}, accel};
    end
  end

  // sample follows every step. After a double read it holds t(d+1) and stays
  // invalid until the next fill.
  always_ff @(posedge recurrence_gclk) begin
    sample <= position[38:26];
  end

  // --------------------------------------------------------------------------
  // Credits and line state
  // --------------------------------------------------------------------------

  // reserved counts buffered and requested depths, so the depth of the next read
  // is the rows this element has left in the row port plus reserved. Ages and
  // the last-row test therefore need no depth counter of their own.
  logic [COUNT_BITS-1:0] reserved;
  logic [COUNT_BITS-1:0] reserved_add;
  logic                  at_last;
  logic                  at_second_last;

  assign reserved_add = grant ? (read_double ? COUNT_BITS'(2) : COUNT_BITS'(1)) : '0;
  assign reserved_any = reserved != '0;
  assign age          = 4'(reserved) + {3'd0, row_offset};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      done         <= 1'b0;
      reserved     <= '0;
    end else if (start) begin
      sample_valid <= 1'b0;
      done         <= 1'b0;
      reserved     <= '0;
    end else begin
      if (grant) begin
        sample_valid <= ~read_double;
        done         <= at_last | (read_double & at_second_last);
      end else if (fill) begin
        sample_valid <= 1'b1;
      end

      reserved <= reserved + reserved_add - COUNT_BITS'(pop);
    end
  end

  // --------------------------------------------------------------------------
  // Read request
  // --------------------------------------------------------------------------

  logic [11:0] sample_pair;
  logic [11:0] distance;
  logic        readable;
  logic        behind;
  logic        pending;
  logic        credit_free;
  logic [7:0]  bank_pair;

  // A pair 1 to 112 behind the write pointer is readable, 113 to 2047 is overrun
  assign sample_pair = sample[12:1];
  assign distance    = pointer_offset - sample_pair;
  assign readable    = (distance != 12'd0) & (distance <= 12'd112);
  assign behind      = ~distance[11] & (distance > 12'd112);
  assign pending     = run & active & sample_valid & ~done;
  assign credit_free = reserved <= COUNT_BITS'(CREDIT_LIMIT);
  assign bank_pair   = line_base + sample[8:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eligible <= 1'b0;
      overrun  <= 1'b0;
    end else begin
      eligible <= pending & readable & credit_free & ~grant;
      overrun  <= pending & behind;
    end
  end

  // The halves come straight from sample and position, which hold still while
  // the element is eligible
  assign read_half        = sample[0];
  assign read_second_half = position[26];

  always_ff @(posedge clk) begin
    read_row         <= bank_pair[6:0];
    read_lap         <= bank_pair[7];
    read_double      <= (sample_pair == position[38:27]) & (5'(reserved) != rows_left);
    at_last          <= 5'(reserved) == rows_left;
    at_second_last   <= 5'(reserved) + 5'd1 == rows_left;
  end

endmodule
