// One output component (I or Q of one subcarrier) of the tile.
// The Booth rows of all its products form one bit heap, kept column by
// column. Four Wallace levels reduce it ahead of M1, Dadda levels take it to
// two rows ahead of M2, and M3 adds the rows to the offset, rounds to nearest
// even at 6 fractional bits and saturates to 8 bits.
module xtc_tile_lane #(
  parameter int                  PRODUCTS = 12,
  parameter logic [PRODUCTS-1:0] SUBTRACT = '0
) (
  input  logic                  clk,
  input  logic [8*PRODUCTS-1:0] multiplicand,
  input  logic [9*PRODUCTS-1:0] negated,
  input  logic [8*PRODUCTS-1:0] multiplier,
  output logic [7:0]            y
);

  localparam int COLUMNS = 20;
  localparam int WALLACE_LEVELS = 4;
  localparam int HEIGHT = 0;
  localparam int FULL = 1;
  localparam int HALF = 2;
  localparam int BASE = 3;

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
      height[c] = PRODUCTS * rows_at(c);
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
  localparam int PRODUCT_BITS = base(0, COLUMNS);
  localparam int M1_BITS = base(WALLACE_LEVELS, COLUMNS);
  localparam int M2_BITS = base(LEVELS, COLUMNS);

  // Each Booth row is 512 too large, and the +31 turns the rounding into a
  // test on the low bits of the sum.
  localparam logic [COLUMNS-1:0] OFFSET = COLUMNS'(31 - PRODUCTS * 85 * 512);

  logic [40*PRODUCTS-1:0]  rows;
  logic [PRODUCT_BITS-1:0] products;
  logic [M1_BITS-1:0]      m1_q;
  logic [M2_BITS-1:0]      m2_q;

  // partial products
  for (genvar n = 0; n < PRODUCTS; n++) begin : product
    xtc_tile_booth #(
      .SUBTRACT (SUBTRACT[n])
    ) u_booth (
      .multiplicand (multiplicand[8*n +: 8]),
      .negated      (negated[9*n +: 9]),
      .multiplier   (multiplier[8*n +: 8]),
      .rows         (rows[40*n +: 40])
    );

    for (genvar k = 0; k < 4; k++) begin : row
      for (genvar i = 0; i < 10; i++) begin : bit_place
        localparam int COLUMN = 2 * k + i;
        localparam int SLOT = base(0, COLUMN) + n * rows_at(COLUMN) + k - first_row(COLUMN);
        assign products[SLOT] = rows[40*n + 10*k + i];
      end
    end
  end

  // compressor levels
  for (genvar l = 0; l < LEVELS; l++) begin : level
    logic [base(l, COLUMNS)-1:0]     heap;
    logic [base(l + 1, COLUMNS)-1:0] reduced;

    if (l == 0) begin : from_products
      assign heap = products;
    end else if (l == WALLACE_LEVELS) begin : from_m1
      assign heap = m1_q;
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
    m2_q <= level[LEVELS-1].reduced;
  end

  // two rows from the reduced heap
  logic [COLUMNS-1:0] row_a;
  logic [COLUMNS-1:0] row_b;

  for (genvar c = 0; c < COLUMNS; c++) begin : final_column
    localparam int SIZE = plan(LEVELS, c, HEIGHT);
    localparam int FROM = base(LEVELS, c);
    if (SIZE > 0) begin : upper
      assign row_a[c] = m2_q[FROM];
    end else begin : upper_empty
      assign row_a[c] = 1'b0;
    end
    if (SIZE > 1) begin : lower
      assign row_b[c] = m2_q[FROM + 1];
    end else begin : lower_empty
      assign row_b[c] = 1'b0;
    end
  end

  // add, round, saturate
  logic [COLUMNS-1:0] total;
  logic               round_up;
  logic [13:0]        rounded;
  logic               in_range;
  logic [7:0]         y_next;

  assign total = row_a + row_b + OFFSET;

  // The low six bits read 63 exactly when the remainder was one half, so a
  // tie moves up only where the quotient is odd.
  assign round_up = (&total[5:0]) & total[6];
  assign rounded = total[19:6] + 14'(round_up);
  assign in_range = (rounded[13:7] == {7{rounded[7]}});
  assign y_next = in_range ? rounded[7:0] : {rounded[13], {7{~rounded[13]}}};

  // M3
  always_ff @(posedge clk) begin
    y <= y_next;
  end

endmodule
