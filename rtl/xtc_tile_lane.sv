// One output component (I or Q of one subcarrier) of the tile.
// The Booth rows of all its products, their correction bits and the constant
// offset form one bit heap, kept column by column. Four Wallace levels reduce
// it ahead of M1 and Dadda levels take it to three rows ahead of M2. M3 does
// the last 3:2 level, adds the two rows, rounds to nearest even at 6
// fractional bits and saturates to 8 bits.
module xtc_tile_lane #(
  parameter int                  PRODUCTS = 12,
  parameter logic [PRODUCTS-1:0] SUBTRACT = '0
) (
  input  logic                   clk,
  input  logic [8*PRODUCTS-1:0]  multiplicand,
  input  logic [16*PRODUCTS-1:0] digits,
  output logic [7:0]             y
);

  localparam int COLUMNS = 20;
  localparam int WALLACE_LEVELS = 4;
  localparam int M3_LEVELS = 1;
  localparam int HEIGHT = 0;
  localparam int FULL = 1;
  localparam int HALF = 2;
  localparam int BASE = 3;

  // Each Booth row is 512 too large, and the +32 turns the rounding into a
  // truncation with a tie test on the low bits of the sum. The offset bits
  // in the upper four columns would pass the heap untouched into M1 and M2 as
  // constant flops, so they are added in the final adder instead.
  localparam logic [COLUMNS-1:0] OFFSET = COLUMNS'(32 - PRODUCTS * 85 * 512);
  localparam int HEAP_COLUMNS = 16;
  localparam logic [COLUMNS-1:0] LOW_OFFSET = COLUMNS'(OFFSET[HEAP_COLUMNS-1:0]);
  localparam logic [COLUMNS-1:0] HIGH_OFFSET = OFFSET - LOW_OFFSET;

  // Booth rows of one product that reach a column
  function automatic int rows_at(int column);
    int count;
    count = 0;
    for (int k = 0; k < 4; k++) begin
      if (column >= 2 * k && column <= 2 * k + 9) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  function automatic int first_row(int column);
    return (column > 9) ? (column - 8) / 2 : 0;
  endfunction

  // correction bits of one product in a column
  function automatic int corrections_at(int column);
    return (column % 2 == 0 && column <= 6) ? 1 : 0;
  endfunction

  function automatic int bits_at(int column);
    return rows_at(column) + corrections_at(column);
  endfunction

  // The whole reduction is planned once, as 16-bit fields of one packed
  // constant: height, full adders, half adders and first heap bit of each
  // column at each level. Carries out of the top column are dropped, because
  // the sum is kept modulo 2^20.
  localparam int MOST_LEVELS = 12;
  localparam int FIELDS = (MOST_LEVELS + 1) * (COLUMNS + 1) * 4;

  function automatic int field(int stage, int column, int item);
    return 16 * (((COLUMNS + 1) * stage + column) * 4 + item);
  endfunction

  function automatic logic [16*FIELDS-1:0] make_plan();
    logic [16*FIELDS-1:0] table_bits;
    int height [COLUMNS];
    int next [COLUMNS];
    int full [COLUMNS];
    int half [COLUMNS];
    int tallest;
    int goal;
    int carries;
    int excess;
    int total;

    for (int c = 0; c < COLUMNS; c++) begin
      height[c] = PRODUCTS * bits_at(c) + (LOW_OFFSET[c] ? 1 : 0);
    end

    for (int l = 0; l <= MOST_LEVELS; l++) begin
      tallest = 0;
      for (int c = 0; c < COLUMNS; c++) begin
        if (height[c] > tallest) begin
          tallest = height[c];
        end
      end

      // next Dadda height below the tallest column
      goal = 2;
      while (goal * 3 / 2 < tallest) begin
        goal = goal * 3 / 2;
      end

      carries = 0;
      total = 0;
      for (int c = 0; c < COLUMNS; c++) begin
        if (l < WALLACE_LEVELS) begin
          full[c] = height[c] / 3;
          half[c] = 0;
        end else begin
          excess = height[c] + carries - goal;
          full[c] = (excess > 0) ? excess / 2 : 0;
          half[c] = (excess > 0) ? excess % 2 : 0;
        end
        carries = full[c] + half[c];
        table_bits[field(l, c, HEIGHT) +: 16] = 16'(height[c]);
        table_bits[field(l, c, FULL) +: 16] = 16'(full[c]);
        table_bits[field(l, c, HALF) +: 16] = 16'(half[c]);
        table_bits[field(l, c, BASE) +: 16] = 16'(total);
        total = total + height[c];
      end
      table_bits[field(l, COLUMNS, HEIGHT) +: 16] = 16'd0;
      table_bits[field(l, COLUMNS, FULL) +: 16] = 16'd0;
      table_bits[field(l, COLUMNS, HALF) +: 16] = 16'd0;
      table_bits[field(l, COLUMNS, BASE) +: 16] = 16'(total);

      for (int c = 0; c < COLUMNS; c++) begin
        next[c] = height[c] - 2 * full[c] - half[c];
        if (c > 0) begin
          next[c] = next[c] + full[c-1] + half[c-1];
        end
      end
      height = next;
    end
    return table_bits;
  endfunction

  localparam logic [16*FIELDS-1:0] PLAN = make_plan();

  function automatic int plan(int stage, int column, int item);
    return int'(PLAN[field(stage, column, item) +: 16]);
  endfunction

  function automatic int base(int stage, int column);
    return plan(stage, column, BASE);
  endfunction

  function automatic int level_count();
    int count;
    int tallest;
    count = WALLACE_LEVELS;
    tallest = 3;
    while (tallest > 2) begin
      tallest = 0;
      for (int c = 0; c < COLUMNS; c++) begin
        if (plan(count, c, HEIGHT) > tallest) begin
          tallest = plan(count, c, HEIGHT);
        end
      end
      if (tallest > 2) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  // first carry slot of a column, behind its own outputs
  function automatic int carry_slot(int stage, int column);
    int slot;
    slot = 0;
    if (column < COLUMNS) begin
      slot = base(stage + 1, column) + plan(stage, column, HEIGHT)
           - 2 * plan(stage, column, FULL) - plan(stage, column, HALF);
    end
    return slot;
  endfunction

  localparam int LEVELS = level_count();
  localparam int M2_LEVEL = LEVELS - M3_LEVELS;
  localparam int HEAP_BITS = base(0, COLUMNS);
  localparam int M1_BITS = base(WALLACE_LEVELS, COLUMNS);
  localparam int M2_BITS = base(M2_LEVEL, COLUMNS);

  localparam logic [COLUMNS-1:0] LEAD = LOW_OFFSET;

  logic [40*PRODUCTS-1:0] rows;
  logic [4*PRODUCTS-1:0]  corrections;
  logic [HEAP_BITS-1:0]   heap_bits;
  logic [M1_BITS-1:0]     m1_q;
  logic [M2_BITS-1:0]     m2_q;

  // partial products
  for (genvar n = 0; n < PRODUCTS; n++) begin : product
    xtc_tile_booth #(
      .SUBTRACT (SUBTRACT[n])
    ) u_booth (
      .multiplicand (multiplicand[8*n +: 8]),
      .digits       (digits[16*n +: 16]),
      .rows         (rows[40*n +: 40]),
      .corrections  (corrections[4*n +: 4])
    );

    for (genvar k = 0; k < 4; k++) begin : row
      for (genvar i = 0; i < 10; i++) begin : bit_place
        localparam int COLUMN = 2 * k + i;
        localparam int SLOT = base(0, COLUMN) + LEAD[COLUMN] + PRODUCTS * corrections_at(COLUMN)
                            + n * rows_at(COLUMN) + k - first_row(COLUMN);
        assign heap_bits[SLOT] = rows[40*n + 10*k + i];
      end

      localparam int CORRECTION_SLOT = base(0, 2 * k) + LEAD[2*k] + n;
      assign heap_bits[CORRECTION_SLOT] = corrections[4*n + k];
    end
  end

  // Every column starts with its early bits, the offset and then the
  // correction bits, so the first-level adders combine them among themselves
  // while the rows are still being selected.
  for (genvar c = 0; c < HEAP_COLUMNS; c++) begin : offset_column
    if (LEAD[c]) begin : one
      assign heap_bits[base(0, c)] = 1'b1;
    end
  end

  // compressor levels
  for (genvar l = 0; l < LEVELS; l++) begin : level
    logic [base(l, COLUMNS)-1:0]     heap;
    logic [base(l + 1, COLUMNS)-1:0] reduced;

    if (l == 0) begin : from_products
      assign heap = heap_bits;
    end else if (l == WALLACE_LEVELS) begin : from_m1
      assign heap = m1_q;
    end else if (l == M2_LEVEL) begin : from_m2
      assign heap = m2_q;
    end else begin : from_level
      assign heap = level[l-1].reduced;
    end

    for (genvar c = 0; c < COLUMNS; c++) begin : column
      localparam int FROM = base(l, c);
      localparam int TO = base(l + 1, c);
      localparam int FULLS = plan(l, c, FULL);
      localparam int HALVES = plan(l, c, HALF);
      localparam int KEPT = plan(l, c, HEIGHT) - 3 * FULLS - 2 * HALVES;
      localparam int CARRY_TO = carry_slot(l, c + 1);

      for (genvar j = 0; j < FULLS; j++) begin : full_adder
        logic a;
        logic b;
        logic d;
        assign a = heap[FROM + 3*j];
        assign b = heap[FROM + 3*j + 1];
        assign d = heap[FROM + 3*j + 2];
        assign reduced[TO + j] = a ^ b ^ d;
        if (c < COLUMNS - 1) begin : carry
          assign reduced[CARRY_TO + j] = (a & b) | (a & d) | (b & d);
        end
      end

      for (genvar j = 0; j < HALVES; j++) begin : half_adder
        logic a;
        logic b;
        assign a = heap[FROM + 3*FULLS + 2*j];
        assign b = heap[FROM + 3*FULLS + 2*j + 1];
        assign reduced[TO + FULLS + j] = a ^ b;
        if (c < COLUMNS - 1) begin : carry
          assign reduced[CARRY_TO + FULLS + j] = a & b;
        end
      end

      for (genvar j = 0; j < KEPT; j++) begin : pass
        assign reduced[TO + FULLS + HALVES + j] = heap[FROM + 3*FULLS + 2*HALVES + j];
      end
    end
  end

  // M1 and M2
  always_ff @(posedge clk) begin
    m1_q <= level[WALLACE_LEVELS-1].reduced;
    m2_q <= level[M2_LEVEL-1].reduced;
  end

  // two rows from the reduced heap
  logic [COLUMNS-1:0] row_a;
  logic [COLUMNS-1:0] row_b;

  for (genvar c = 0; c < COLUMNS; c++) begin : final_column
    localparam int SIZE = plan(LEVELS, c, HEIGHT);
    localparam int FROM = base(LEVELS, c);
    if (SIZE > 0) begin : upper
      assign row_a[c] = level[LEVELS-1].reduced[FROM];
    end else begin : upper_empty
      assign row_a[c] = 1'b0;
    end
    if (SIZE > 1) begin : lower
      assign row_b[c] = level[LEVELS-1].reduced[FROM + 1];
    end else begin : lower_empty
      assign row_b[c] = 1'b0;
    end
  end

  // add, round, saturate
  localparam int TOP = 13;
  localparam int TOP_BITS = COLUMNS - TOP;
  localparam logic [TOP_BITS-1:0] TOP_OFFSET = HIGH_OFFSET[COLUMNS-1:TOP];

  // top row sums that leave the top of the total all zeros or all ones
  localparam logic [TOP_BITS-1:0] ZEROS_AT = TOP_BITS'(0) - TOP_OFFSET;
  localparam logic [TOP_BITS-1:0] ONES_AT = ~TOP_OFFSET;

  logic [COLUMNS-1:0] total;
  logic [TOP:0]       lower;
  logic [TOP_BITS-1:0] top_a;
  logic [TOP_BITS-1:0] top_b;
  logic               fits_plain;
  logic               fits_carry;
  logic               tie;
  logic [7:0]         rounded;
  logic               in_range;
  logic [7:0]         y_next;

  // Whether a + b equals value, without a carry chain: each bit's carry in
  // is implied by the bit below and must match.
  function automatic logic sums_to(logic [TOP_BITS-1:0] a, logic [TOP_BITS-1:0] b,
                                   logic [TOP_BITS-1:0] value);
    logic [TOP_BITS-1:0] carry_in;
    logic [TOP_BITS-2:0] carry_out;
    carry_in = a ^ b ^ value;
    carry_out = (a[TOP_BITS-2:0] & b[TOP_BITS-2:0])
              | ((a[TOP_BITS-2:0] | b[TOP_BITS-2:0]) & ~value[TOP_BITS-2:0]);
    return carry_in == {carry_out, 1'b0};
  endfunction

  assign total = row_a + row_b + HIGH_OFFSET;

  // The quotient fits in 8 bits when the top seven bits of the sum are all
  // equal. That is decided from the rows for both carries into bit 13, and
  // the carry picks one, so saturation waits on the middle of the adder and
  // not on its top.
  assign lower = {1'b0, row_a[TOP-1:0]} + {1'b0, row_b[TOP-1:0]};
  assign top_a = row_a[COLUMNS-1:TOP];
  assign top_b = row_b[COLUMNS-1:TOP];
  assign fits_plain = sums_to(top_a, top_b, ZEROS_AT) | sums_to(top_a, top_b, ONES_AT);
  assign fits_carry = sums_to(top_a, top_b, ONES_AT) | sums_to(top_a, top_b, ONES_AT - 1'b1);
  assign in_range = lower[TOP] ? fits_carry : fits_plain;

  // The sum already holds +32, so truncation rounds half up. A tie shows as
  // six zero low bits and lands on an odd quotient exactly when half up
  // differs from half even, so clearing the quotient's low bit fixes it
  // without a second carry chain.
  assign tie = (total[5:0] == 6'd0);
  assign rounded = {total[13:7], total[6] & ~tie};
  assign y_next = in_range ? rounded : {total[19], {7{~total[19]}}};

  // M3
  always_ff @(posedge clk) begin
    y <= y_next;
  end

endmodule
