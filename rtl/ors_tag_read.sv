// Tag status read port

module ors_tag_read #(
  parameter int ROWS    = 128,
  parameter int COLUMNS = 16
) (
  input  logic [ROWS*COLUMNS-1:0] bits,
  input  logic [ROWS/16-1:0]      row_high,
  input  logic [15:0]             row_low,
  input  logic [COLUMNS-1:0]      column_select,
  output logic                    value
);

  localparam int LEAF   = 3;
  localparam int FAN_IN = 4;
  localparam int LEAVES = (ROWS + LEAF - 1) / LEAF;
  localparam int FIRST  = (LEAVES + FAN_IN - 1) / FAN_IN;
  localparam int SECOND = (FIRST + FAN_IN - 1) / FAN_IN;
  localparam int TERMS  = COLUMNS * SECOND;
  localparam int PICKS  = (TERMS + LEAF - 1) / LEAF;
  localparam int GATHER = (PICKS + FAN_IN - 1) / FAN_IN;

  // Keep every level of the tree, so that synthesis builds it balanced
  // behind the selects, which arrive late in the cycle.
  (* keep *) logic [ROWS-1:0]                row_select;
  (* keep *) logic [COLUMNS-1:0][LEAVES-1:0] leaf_bits;
  (* keep *) logic [COLUMNS-1:0][FIRST-1:0]  first_bits;
  (* keep *) logic [COLUMNS-1:0][SECOND-1:0] second_bits;
  (* keep *) logic [PICKS-1:0]               pick_bits;
  (* keep *) logic [GATHER-1:0]              gather_bits;
  (* keep *) logic                           result;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      row_select[r] = row_high[r / 16] & row_low[r % 16];
    end
  end

  // reduce each column over the rows
  always_comb begin
    for (int i = 0; i < COLUMNS; i++) begin
      for (int j = 0; j < LEAVES; j++) begin
        leaf_bits[i][j] = 1'b0;
        for (int r = j * LEAF; r < (j + 1) * LEAF && r < ROWS; r++) begin
          leaf_bits[i][j] = leaf_bits[i][j] | (row_select[r] & bits[r*COLUMNS+i]);
        end
      end
      for (int j = 0; j < FIRST; j++) begin
        first_bits[i][j] = 1'b0;
        for (int k = j * FAN_IN; k < (j + 1) * FAN_IN && k < LEAVES; k++) begin
          first_bits[i][j] = first_bits[i][j] | leaf_bits[i][k];
        end
      end
      for (int j = 0; j < SECOND; j++) begin
        second_bits[i][j] = 1'b0;
        for (int k = j * FAN_IN; k < (j + 1) * FAN_IN && k < FIRST; k++) begin
          second_bits[i][j] = second_bits[i][j] | first_bits[i][k];
        end
      end
    end
  end

  // select the column among the last groups
  always_comb begin
    for (int j = 0; j < PICKS; j++) begin
      pick_bits[j] = 1'b0;
      for (int t = j * LEAF; t < (j + 1) * LEAF && t < TERMS; t++) begin
        pick_bits[j] = pick_bits[j] | (column_select[t / SECOND] & second_bits[t / SECOND][t % SECOND]);
      end
    end
    for (int j = 0; j < GATHER; j++) begin
      gather_bits[j] = 1'b0;
      for (int k = j * FAN_IN; k < (j + 1) * FAN_IN && k < PICKS; k++) begin
        gather_bits[j] = gather_bits[j] | pick_bits[k];
      end
    end
    result = |gather_bits;
  end

  assign value = result;

endmodule
