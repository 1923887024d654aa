// Peak register file

module peak_regfile #(
  parameter int PEAKS = 12
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   insert,
  input  logic [63:0]            insert_data,
  input  logic                   clear_fill,
  input  logic                   swap,
  output logic                   match_bank,
  output logic [PEAKS-1:0]       match_valid,
  output logic [PEAKS-1:0][15:0] match_column,
  input  logic                   read_bank,
  input  logic [3:0]             read_rank,
  output logic [31:0]            read_peak
);

  logic                          fill_bank;
  logic [1:0][PEAKS-1:0]         valid;
  logic [1:0][PEAKS-1:0][31:0]   entry;

  logic [PEAKS-1:0]              old_valid;
  logic [PEAKS-1:0][31:0]        old_entry;
  logic [31:0]                   low_peak;
  logic [31:0]                   high_peak;
  logic                          low_present;
  logic                          high_present;
  logic                          low_first;
  logic [PEAKS-1:0]              ahead_low;
  logic [PEAKS-1:0]              ahead_high;
  logic [PEAKS-1:0]              ahead_first;
  logic [PEAKS-1:0]              ahead_second;
  logic [31:0]                   first_peak;
  logic [31:0]                   second_peak;
  logic                          second_present;
  logic [PEAKS-1:0][32:0]        kept_entry;
  logic [PEAKS-1:0][32:0]        shifted_one;
  logic [PEAKS-1:0][32:0]        shifted_two;
  logic [PEAKS-1:0][32:0]        new_entry;
  logic [PEAKS-1:0]              first_before;
  logic [PEAKS-1:0]              second_before;
  logic [PEAKS-1:0]              second_at;
  logic                          insert_any;

  assign match_bank = ~fill_bank;
  assign old_valid = valid[fill_bank];
  assign old_entry = entry[fill_bank];

  // Order the two peaks of the beat
  assign low_peak = insert_data[31:0];
  assign high_peak = insert_data[63:32];
  assign low_present = |low_peak[15:6];
  assign high_present = |high_peak[15:6];
  assign low_first = low_peak[15:6] >= high_peak[15:6];
  assign second_present = low_present & high_present;
  assign first_peak = (low_present & (low_first | ~high_present)) ? low_peak : high_peak;
  assign second_peak = low_first ? high_peak : low_peak;
  assign insert_any = insert & (low_present | high_present);

  // Compare both peaks with every held entry
  always_comb begin
    for (int i = 0; i < PEAKS; i++) begin
      ahead_low[i] = old_valid[i] & (old_entry[i][15:6] >= low_peak[15:6]);
      ahead_high[i] = old_valid[i] & (old_entry[i][15:6] >= high_peak[15:6]);
    end
  end

  assign ahead_first = (low_present & (low_first | ~high_present)) ? ahead_low : ahead_high;
  assign ahead_second = low_first ? ahead_high : ahead_low;

  // Line up each entry with its two predecessors
  always_comb begin
    for (int j = 0; j < PEAKS; j++) begin
      kept_entry[j] = {old_valid[j], old_entry[j]};
    end
  end

  assign shifted_one = {kept_entry[PEAKS-2:0], 33'd0};
  assign shifted_two = {kept_entry[PEAKS-3:0], 66'd0};
  assign first_before = {ahead_first[PEAKS-2:0], 1'b1};
  assign second_before = {ahead_second[PEAKS-2:0], 1'b0};
  assign second_at = ~second_before & {ahead_second[PEAKS-3:0], 2'b10};

  // Shift entries down behind each inserted peak
  always_comb begin
    for (int j = 0; j < PEAKS; j++) begin
      if (ahead_first[j]) begin
        new_entry[j] = kept_entry[j];
      end else if (first_before[j]) begin
        new_entry[j] = {1'b1, first_peak};
      end else if (!second_present || second_before[j]) begin
        new_entry[j] = shifted_one[j];
      end else if (second_at[j]) begin
        new_entry[j] = {1'b1, second_peak};
      end else begin
        new_entry[j] = shifted_two[j];
      end
    end
  end

  // Bank pointer and valid flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_bank <= 1'b0;
      valid <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (clear_fill && fill_bank == 1'(b)) begin
          valid[b] <= '0;
        end else if (swap && fill_bank != 1'(b)) begin
          valid[b] <= '0;
        end else if (insert_any && fill_bank == 1'(b)) begin
          for (int j = 0; j < PEAKS; j++) begin
            valid[b][j] <= new_entry[j][32];
          end
        end
      end
      if (swap) begin
        fill_bank <= ~fill_bank;
      end
    end
  end

  // Peak storage on gated clocks
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic                   bank_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (insert_any && fill_bank == 1'(b)),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    logic [PEAKS-1:0][31:0] stored;

    always_ff @(posedge bank_clk) begin
      for (int j = 0; j < PEAKS; j++) begin
        stored[j] <= new_entry[j][31:0];
      end
    end

    assign entry[b] = stored;
  end

  // Match bank view for the cost array
  always_comb begin
    for (int p = 0; p < PEAKS; p++) begin
      match_valid[p] = valid[match_bank][p];
      match_column[p] = entry[match_bank][p][31:16];
    end
  end

  // Read port for the label output
  always_comb begin
    read_peak = '0;
    for (int p = 0; p < PEAKS; p++) begin
      if (read_rank == p[3:0]) begin
        read_peak = entry[read_bank][p];
      end
    end
  end

endmodule
