// Carry-save sum of two signed 13 x 16 products
//
// Each gain bit selects a copy of its sample, inverted where the bit's weight is negative (the
// top gain bit, and every bit of the second product when subtracting), and the missing +1 of
// each inversion goes into one correction row. The top bit of every row is inverted and a single
// constant takes back the offset, so no row needs sign extension. 3:2 adders then reduce the 27
// rows to a sum and a carry word whose total, modulo 2^30, is gain_a*sample_a +/- gain_b*sample_b.
module dpd_product_tree #(
  parameter bit SUBTRACT = 1'b0
) (
  input  logic [12:0] gain_a,
  input  logic [15:0] sample_a,
  input  logic [12:0] gain_b,
  input  logic [15:0] sample_b,
  output logic [29:0] sum,
  output logic [29:0] carry
);

  localparam int Rows = 27;
  localparam int Levels = 7;

  // Each row of the 26 carries +2^15 << bit, and this takes back their total modulo 2^30
  localparam logic [29:0] RowOffset = 30'(2 ** 16 - 2 ** 29);

  function automatic int rows_at(int level);
    int count;
    count = Rows;
    for (int step = 0; step < level; step++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  logic [Rows-1:0][29:0] partial_rows;
  logic [12:0]           correction_a;
  logic [12:0]           correction_b;
  logic [13:0]           correction;

  // One row per gain bit and product
  for (genvar position = 0; position < 13; position++) begin : g_row
    localparam bit NegativeA = position == 12;
    localparam bit NegativeB = (position == 12) != SUBTRACT;

    logic [15:0] copy_a;
    logic [15:0] copy_b;

    assign copy_a = (NegativeA ? ~sample_a : sample_a) & {16{gain_a[position]}};
    assign copy_b = (NegativeB ? ~sample_b : sample_b) & {16{gain_b[position]}};
    assign partial_rows[position] = 30'({~copy_a[15], copy_a[14:0]}) << position;
    assign partial_rows[13+position] = 30'({~copy_b[15], copy_b[14:0]}) << position;
  end

  // The +1 of every inverted copy, and the offset
  assign correction_a = {gain_a[12], 12'd0};
  assign correction_b = SUBTRACT ? {1'b0, gain_b[11:0]} : {gain_b[12], 12'd0};
  assign correction = 14'(correction_a) + 14'(correction_b);
  assign partial_rows[26] = RowOffset | 30'(correction);

  // 3:2 reduction, 27 rows to 2 in seven levels
  for (genvar level = 0; level <= Levels; level++) begin : g_level
    localparam int Count = rows_at(level);

    logic [Count-1:0][29:0] rows;

    if (level == 0) begin : g_inputs
      assign rows = partial_rows;
    end else begin : g_adders
      localparam int Above = rows_at(level - 1);
      localparam int Groups = Above / 3;

      for (genvar group = 0; group < Groups; group++) begin : g_group
        logic [29:0] first;
        logic [29:0] second;
        logic [29:0] third;

        assign first = g_level[level-1].rows[3*group];
        assign second = g_level[level-1].rows[3*group+1];
        assign third = g_level[level-1].rows[3*group+2];
        assign rows[2*group] = first ^ second ^ third;
        assign rows[2*group+1] = ((first & second) | (first & third) | (second & third)) << 1;
      end

      for (genvar rest = 0; rest < Above % 3; rest++) begin : g_pass
        assign rows[2*Groups+rest] = g_level[level-1].rows[3*Groups+rest];
      end
    end
  end

  assign sum = g_level[Levels].rows[0];
  assign carry = g_level[Levels].rows[1];

endmodule
