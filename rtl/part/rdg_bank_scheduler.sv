// ----------------------------------------------------------------------------
// rdg_bank_scheduler.sv: oldest-depth read arbiter of one bank
// ----------------------------------------------------------------------------
module rdg_bank_scheduler (
  input  logic             run,
  input  logic [3:0]       eligible,
  input  logic [3:0][3:0]  age,
  input  logic [3:0][6:0]  read_row,
  output logic [3:0]       grant,
  output logic             read_en,
  output logic [8:0]       read_addr,
  output logic [1:0]       winner
);

  // --------------------------------------------------------------------------
  // Oldest depth first
  // --------------------------------------------------------------------------

  // Everything here works on registered inputs and drives the macro pins directly,
  // so the bank's own address latch is the first stage of the read pipeline
  logic [3:0] candidate;
  logic [3:0] older [4];

  assign candidate = eligible & {4{run}};

  // older[i][j] is set, for j > i, when slot j waits for a smaller depth than slot i
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        older[i][j] = (j > i) & (age[j] < age[i]);
      end
    end
  end

  // Slot i wins against j > i on an equal depth
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      grant[i] = candidate[i];
      for (int j = 0; j < 4; j++) begin
        if (j > i) begin
          grant[i] = grant[i] & (~candidate[j] | ~older[i][j]);
        end else if (j < i) begin
          grant[i] = grant[i] & (~candidate[j] | older[j][i]);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Macro pins
  // --------------------------------------------------------------------------

  assign winner    = {grant[3] | grant[2], grant[3] | grant[1]};
  assign read_en   = |candidate;
  assign read_addr = {winner, read_row[winner]};

endmodule
