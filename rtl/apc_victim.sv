// Victim way of a set: the first empty way, else the first failed way without
// pins, else the oldest filled way without pins, lowest way on a tie in age.
// The three candidates are found side by side and the pairwise age compares
// do not wait for eligibility, so the depth is one comparator plus two
// AND-OR levels.
module apc_victim
  import apc_pkg::*;
(
  input  logic [WAYS-1:0]               empty,
  input  logic [WAYS-1:0]               failed,
  input  logic [WAYS-1:0]               ready,
  input  logic [WAYS-1:0][AGE_BITS-1:0] age,
  output logic [WAYS-1:0]               victim,
  output logic                          found
);

  // First empty and first failed way
  logic [WAYS-1:0] first_empty;
  logic [WAYS-1:0] first_failed;

  always_comb begin
    for (int i = 0; i < WAYS; i++) begin
      first_empty[i] = empty[i];
      first_failed[i] = failed[i];
      for (int j = 0; j < i; j++) begin
        first_empty[i] = first_empty[i] && !empty[j];
        first_failed[i] = first_failed[i] && !failed[j];
      end
    end
  end

  // Pairwise age compares, older_or_same[i][j] for i < j
  logic [WAYS-1:0][WAYS-1:0] older_or_same;

  always_comb begin
    older_or_same = '0;
    for (int i = 0; i < WAYS; i++) begin
      for (int j = i + 1; j < WAYS; j++) begin
        older_or_same[i][j] = age[i] >= age[j];
      end
    end
  end

  // Oldest ready way
  logic [WAYS-1:0] oldest;

  always_comb begin
    for (int i = 0; i < WAYS; i++) begin
      oldest[i] = ready[i];
      for (int j = 0; j < WAYS; j++) begin
        if (j < i) begin
          oldest[i] = oldest[i] && (!ready[j] || !older_or_same[j][i]);
        end else if (j > i) begin
          oldest[i] = oldest[i] && (!ready[j] || older_or_same[i][j]);
        end
      end
    end
  end

  // Class priority
  logic any_empty;
  logic any_failed;

  assign any_empty = |empty;
  assign any_failed = |failed;
  assign found = any_empty || any_failed || |ready;

  always_comb begin
    if (any_empty) begin
      victim = first_empty;
    end else if (any_failed) begin
      victim = first_failed;
    end else begin
      victim = oldest;
    end
  end

endmodule
