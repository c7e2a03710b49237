// Reciprocal of w

module vpc_recip (
  input  logic [6:1]  stage_clk,
  input  logic [31:0] w,
  input  logic        bad,
  output logic [31:0] recip
);

  localparam int SEGMENTS = 128;

  // Round 2^31 / (128 + index) to nearest, halves up
  function automatic logic [24:0] segment_start(int index);
    longint divisor;
    divisor = 64'(SEGMENTS + index);
    return 25'(((64'd1 << 32) + divisor) / (2 * divisor));
  endfunction

  // Build the slope and chord tables
  // The chord row is A[i+1] * 2^16 + B[i] + 0xffff. Adding B[i] * ~d to it gives
  // A[i] * 2^16 + 0xffff - B[i] * d, so the interpolation is a sum of positive rows.
  function automatic logic [SEGMENTS*17-1:0] slope_table();
    logic [SEGMENTS*17-1:0] entries;
    for (int index = 0; index < SEGMENTS; index++) begin
      entries[index*17 +: 17] = 17'(segment_start(index) - segment_start(index + 1));
    end
    return entries;
  endfunction

  function automatic logic [SEGMENTS*41-1:0] chord_table();
    logic [SEGMENTS*41-1:0] entries;
    logic [40:0]            next_start;
    logic [40:0]            slope;
    for (int index = 0; index < SEGMENTS; index++) begin
      next_start = 41'(segment_start(index + 1));
      slope      = 41'(segment_start(index) - segment_start(index + 1));
      entries[index*41 +: 41] = (next_start << 16) + slope + 41'hffff;
    end
    return entries;
  endfunction

  localparam logic [SEGMENTS*17-1:0] SLOPE = slope_table();
  localparam logic [SEGMENTS*41-1:0] CHORD = chord_table();

  localparam int MAX_ROWS = 24;
  localparam int WIDTH    = 50;

  typedef logic [WIDTH-1:0] row_t;
  typedef row_t [MAX_ROWS-1:0] rows_t;

  localparam int TREES = 3;

  // Give the row count of the chord, error and refine products
  function automatic int tree_rows(int tree);
    case (tree)
      0:       return 17;
      1:       return 24;
      default: return 12;
    endcase
  endfunction

  // Give the rows each product is reduced to
  function automatic int tree_target(int tree);
    return (tree == 0) ? 4 : 2;
  endfunction

  // Count the rows left after a number of levels of 3:2 counters
  function automatic int rows_after(int rows, int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  // Count the levels that bring the rows down to the target
  function automatic int levels_to(int rows, int target);
    int levels;
    levels = 0;
    while (rows_after(rows, levels) > target) begin
      levels++;
    end
    return levels;
  endfunction

  logic [6:0]  segment;
  logic [16:0] slope;
  logic [15:0] position;
  rows_t       tree_input [TREES];
  rows_t       tree_output [TREES];

  rows_t       chord_rows;

  logic [30:0]  s1_chord0;
  logic [25:5]  s1_chord1;
  logic [38:0]  s1_chord2;
  logic [33:11] s1_chord3;
  logic [22:0]  s1_fraction;
  logic [7:0]   s1_exponent;
  logic         s1_zero;

  logic [40:0] chord;
  logic [24:0] s2_estimate;
  logic [22:0] s2_fraction;
  logic [7:0]  s2_exponent;
  logic        s2_zero;

  logic [23:0] significand;
  rows_t       error_rows;
  logic [31:0] s3_error_sum;
  logic [31:8] s3_error_carry;
  logic [24:0] s3_estimate;
  logic [7:0]  s3_exponent;
  logic        s3_zero;

  logic [31:0] error;
  logic [9:0]  s4_correction;
  logic [24:0] s4_estimate;
  logic [7:0]  s4_exponent;
  logic        s4_zero;

  rows_t       refine_rows;
  logic [49:3] s5_refine_sum;
  logic [49:3] s5_refine_carry;
  logic [7:0]  s5_exponent;
  logic        s5_zero;

  logic [49:3] refine;
  logic [24:0] refined;
  logic [8:0]  exponent_low;
  logic [8:0]  exponent_high;
  logic [8:0]  result_exponent;
  logic [30:0] s6_recip;

  // Reduce the chord, error and refine rows with 3:2 counters
  for (genvar tree = 0; tree < TREES; tree++) begin : g_tree
    localparam int ROWS   = tree_rows(tree);
    localparam int LEVELS = levels_to(ROWS, tree_target(tree));
    for (genvar level = 0; level <= LEVELS; level++) begin : g_level
      row_t rows [rows_after(ROWS, level)];
      if (level == 0) begin : g_input
        for (genvar index = 0; index < ROWS; index++) begin : g_row
          assign rows[index] = tree_input[tree][index];
        end
      end else begin : g_counters
        localparam int ABOVE  = rows_after(ROWS, level - 1);
        localparam int GROUPS = ABOVE / 3;
        for (genvar group = 0; group < GROUPS; group++) begin : g_counter
          row_t first;
          row_t second;
          row_t third;
          assign first           = g_level[level-1].rows[3*group];
          assign second          = g_level[level-1].rows[3*group+1];
          assign third           = g_level[level-1].rows[3*group+2];
          assign rows[2*group]   = first ^ second ^ third;
          assign rows[2*group+1] = ((first & second) | (first & third) | (second & third)) << 1;
        end
        for (genvar index = 3 * GROUPS; index < ABOVE; index++) begin : g_pass
          assign rows[index-GROUPS] = g_level[level-1].rows[index];
        end
      end
    end
    for (genvar index = 0; index < tree_target(tree); index++) begin : g_output
      assign tree_output[tree][index] = g_level[LEVELS].rows[index];
    end
  end

  // Look up the segment and sum the chord rows
  assign segment  = w[22:16];
  assign slope    = SLOPE[segment*17 +: 17];
  assign position = w[15:0];

  always_comb begin
    chord_rows = '0;
    for (int index = 0; index < 16; index++) begin
      chord_rows[index] = position[index] ? '0 : row_t'(slope) << index;
    end
    chord_rows[16] = row_t'(CHORD[segment*41 +: 41]);
  end

  assign tree_input[0] = chord_rows;

  // Keep four rows, so the table lookup and the counters fit one cycle
  // Only the bits below are registered, and the others are added as constants.
  // Every chord entry has bit 39 set and bit 40 clear (the segment starts lie
  // between 2^23 and 2^24), and the slope rows with their carries end below bit
  // 34, so row 2 holds a constant 1 at bit 39 and the other bits are always 0.
  always_ff @(posedge stage_clk[1]) begin
    s1_chord0      <= tree_output[0][0][30:0];
    s1_chord1      <= tree_output[0][1][25:5];
    s1_chord2      <= tree_output[0][2][38:0];
    s1_chord3      <= tree_output[0][3][33:11];
    s1_fraction    <= w[22:0];
    s1_exponent    <= w[30:23];
    s1_zero        <= bad;
  end

  // Add the chord rows
  assign chord = 41'(s1_chord0) + {15'd0, s1_chord1, 5'd0} + {2'b01, s1_chord2} + {7'd0, s1_chord3, 11'd0};

  always_ff @(posedge stage_clk[2]) begin
    s2_estimate <= chord[40:16];
    s2_fraction <= s1_fraction;
    s2_exponent <= s1_exponent;
    s2_zero     <= s1_zero;
  end

  // Form the low 32 bits of the error product
  assign significand = {1'b1, s2_fraction};

  always_comb begin
    error_rows = '0;
    for (int index = 0; index < 24; index++) begin
      error_rows[index] = significand[index] ? row_t'(s2_estimate) << index : '0;
    end
  end

  assign tree_input[1] = error_rows;

  // Drop the carry row's low byte, which the seven counter levels leave zero
  always_ff @(posedge stage_clk[3]) begin
    s3_error_sum   <= tree_output[1][0][31:0];
    s3_error_carry <= tree_output[1][1][31:8];
    s3_estimate    <= s2_estimate;
    s3_exponent    <= s2_exponent;
    s3_zero        <= s2_zero;
  end

  // Take the Newton correction from the error
  // The product lies within 2^31 of 2^47 for every fraction, so its low 32 bits
  // give 2^47 minus the product exactly, and the correction fits 10 signed bits.
  assign error = 32'd0 - (s3_error_sum + {s3_error_carry, 8'd0});

  always_ff @(posedge stage_clk[4]) begin
    s4_correction <= error[31:22];
    s4_estimate   <= s3_estimate;
    s4_exponent   <= s3_exponent;
    s4_zero       <= s3_zero;
  end

  // Form the refined estimate
  // The correction is the Newton factor less 2^25, so the 25 x 26 product of
  // the estimate and the factor becomes the estimate shifted up 25 bits plus a
  // 25 x 10 signed product. The sign row is inverted with a 1 added.
  always_comb begin
    refine_rows = '0;
    for (int index = 0; index < 9; index++) begin
      refine_rows[index] = s4_correction[index] ? row_t'(s4_estimate) << index : '0;
    end
    refine_rows[9]  = s4_correction[9] ? ~(row_t'(s4_estimate) << 9) : '1;
    refine_rows[10] = row_t'(s4_estimate) << 25;
    refine_rows[11] = row_t'(1);
  end

  assign tree_input[2] = refine_rows;

  // Drop the three low bits, which are 0 in the carry row and so never reach the result
  always_ff @(posedge stage_clk[5]) begin
    s5_refine_sum   <= tree_output[2][0][49:3];
    s5_refine_carry <= tree_output[2][1][49:3];
    s5_exponent     <= s4_exponent;
    s5_zero         <= s4_zero;
  end

  // Add and pack the result
  assign refine  = s5_refine_sum + s5_refine_carry;
  assign refined = refine[49:25];

  assign exponent_low    = 9'd253 - {1'b0, s5_exponent};
  assign exponent_high   = 9'd254 - {1'b0, s5_exponent};
  assign result_exponent = refined[24] ? exponent_high : exponent_low;

  // Register the result below its sign bit, which is always 0
  always_ff @(posedge stage_clk[6]) begin
    if (s5_zero || result_exponent[8] || (result_exponent == 9'd0)) begin
      s6_recip <= 31'd0;
    end else begin
      s6_recip <= {result_exponent[7:0], refined[22:0]};
    end
  end

  assign recip = {1'b0, s6_recip};

endmodule
