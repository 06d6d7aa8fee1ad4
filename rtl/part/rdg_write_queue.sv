// ----------------------------------------------------------------------------
// rdg_write_queue.sv: pair write queue for the four banks
// ----------------------------------------------------------------------------
module rdg_write_queue (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             job_valid,
  input  logic             job_half,
  input  logic [111:0]     job_even,
  input  logic [111:0]     job_odd,
  input  logic [11:0]      job_pair,
  output logic             bank_write,
  output logic [8:0]       bank_addr,
  output logic [3:0][31:0] bank_data,
  output logic             pair_done,
  output logic [11:0]      pair_index
);

  // --------------------------------------------------------------------------
  // Job entries
  // --------------------------------------------------------------------------

  // Each job is one half of a pair and takes two write cycles, slot 2h then 2h+1
  // in every bank. Two entries absorb the two-cycle slip of one filler flush.
  logic         entry_half [2];
  logic [111:0] entry_even [2];
  logic [111:0] entry_odd  [2];
  logic [11:0]  entry_pair [2];
  logic [1:0]   count;
  logic         read_slot;
  logic         write_slot;
  logic         phase;

  logic         empty;
  logic         writing;
  logic         push;
  logic         pop;

  logic         head_half;
  logic [111:0] head_even;
  logic [111:0] head_odd;
  logic [11:0]  head_pair;

  // An empty queue writes the arriving job at once
  assign empty   = count == 2'd0;
  assign writing = ~empty | job_valid;
  assign pop     = ~empty & phase;

  // A job arriving at a full queue is lost. Its pair then never completes and
  // the pointer jumps, which the core side reports as a pointer fault.
  assign push    = job_valid & ((count != 2'd2) | pop);

  assign head_half = empty ? job_half : entry_half[read_slot];
  assign head_even = empty ? job_even : entry_even[read_slot];
  assign head_odd  = empty ? job_odd  : entry_odd[read_slot];
  assign head_pair = empty ? job_pair : entry_pair[read_slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count      <= '0;
      read_slot  <= 1'b0;
      write_slot <= 1'b0;
      phase      <= 1'b0;
    end else begin
      count <= count + {1'b0, push} - {1'b0, pop};

      if (push) begin
        write_slot <= ~write_slot;
      end

      if (pop) begin
        read_slot <= ~read_slot;
      end

      if (writing) begin
        phase <= ~phase;
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic         entry_gclk;
    logic         half;
    logic [111:0] even;
    logic [111:0] odd;
    logic [11:0]  pair;

    rdg_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (push & (write_slot == 1'(i))),
      .scan_en (scan_en),
      .gclk    (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      half <= job_half;
      even <= job_even;
      odd  <= job_odd;
      pair <= job_pair;
    end

    assign entry_half[i] = half;
    assign entry_even[i] = even;
    assign entry_odd[i]  = odd;
    assign entry_pair[i] = pair;
  end

  // --------------------------------------------------------------------------
  // Bank words
  // --------------------------------------------------------------------------

  // Slot 2h+phase of bank b holds element 8h + 4*phase + b
  logic lap;

  assign lap        = head_pair[7];
  assign bank_write = writing;
  assign bank_addr  = {head_half, phase, head_pair[6:0]};

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [13:0] even_sample;
    logic [13:0] odd_sample;

    assign even_sample     = phase ? head_even[14*(bank+4) +: 14] : head_even[14*bank +: 14];
    assign odd_sample      = phase ? head_odd[14*(bank+4) +: 14]  : head_odd[14*bank +: 14];
    assign bank_data[bank] = {lap, ^odd_sample, odd_sample, lap, ^even_sample, even_sample};
  end

  // --------------------------------------------------------------------------
  // Pair completion
  // --------------------------------------------------------------------------

  assign pair_done  = pop & head_half;
  assign pair_index = head_pair;

endmodule
