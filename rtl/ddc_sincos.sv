// Sine and cosine of a 48-bit phase from the quarter-wave table with a first-order Taylor correction.
module ddc_sincos (
  input  logic               clk,
  input  logic        [47:0] theta,
  output logic signed [17:0] sine,
  output logic signed [17:0] cosine
);

  import ddc_tables_pkg::SIN_TABLE;
  import ddc_tables_pkg::COS_TABLE;

  // TABLE AND SLOPE
  logic [1:0]  quadrant;
  logic [7:0]  coarse;
  logic [25:0] fine;
  logic [25:0] fine_product;

  assign quadrant = theta[47:46];
  assign coarse = theta[45:38];
  assign fine = {16'd0, theta[37:28]};

  // fine times 51472, round(2 pi 2^13)
  assign fine_product = (fine << 15) + (fine << 14) + (fine << 11) + (fine << 8) + (fine << 4);

  logic [1:0]  quadrant_1;
  logic [16:0] table_sine_1;
  logic [16:0] table_cosine_1;
  logic [15:0] slope_1;

  always_ff @(posedge clk) begin
    quadrant_1     <= quadrant;
    table_sine_1   <= SIN_TABLE[coarse];
    table_cosine_1 <= COS_TABLE[coarse];
    slope_1        <= fine_product[25:10];
  end

  // CORRECTIONS
  logic [32:0] cosine_slope;
  logic [32:0] sine_slope;

  assign cosine_slope = table_cosine_1 * slope_1;
  assign sine_slope = table_sine_1 * slope_1;

  logic [1:0]  quadrant_2;
  logic [16:0] table_sine_2_n;             // inverted, loads from the inverted output of stage 1
  logic [16:0] table_cosine_2_n;           // inverted as well
  logic [9:0]  sine_correction_2;
  logic [9:0]  cosine_correction_2;

  always_ff @(posedge clk) begin
    quadrant_2          <= quadrant_1;
    table_sine_2_n      <= ~table_sine_1;
    table_cosine_2_n    <= ~table_cosine_1;
    sine_correction_2   <= cosine_slope[32:23];
    cosine_correction_2 <= sine_slope[32:23];
  end

  // QUADRANT
  // Both signs of each value come from their own adder, so the negation
  // costs no second carry chain.
  logic signed [17:0] sine_table;
  logic signed [17:0] cosine_table;
  logic signed [17:0] sine_correction;
  logic signed [17:0] cosine_correction;
  logic signed [17:0] sine_positive;
  logic signed [17:0] sine_negative;
  logic signed [17:0] cosine_positive;
  logic signed [17:0] cosine_negative;

  assign sine_table = {1'b0, ~table_sine_2_n};
  assign cosine_table = {1'b0, ~table_cosine_2_n};
  assign sine_correction = {8'd0, sine_correction_2};
  assign cosine_correction = {8'd0, cosine_correction_2};
  assign sine_positive = sine_table + sine_correction;
  assign sine_negative = -sine_table - sine_correction;
  assign cosine_positive = cosine_table - cosine_correction;
  assign cosine_negative = cosine_correction - cosine_table;

  logic signed [17:0] sine_next;
  logic signed [17:0] cosine_next;

  always_comb begin
    case (quadrant_2)
      2'd0: begin
        sine_next   = sine_positive;
        cosine_next = cosine_positive;
      end
      2'd1: begin
        sine_next   = cosine_positive;
        cosine_next = sine_negative;
      end
      2'd2: begin
        sine_next   = sine_negative;
        cosine_next = cosine_negative;
      end
      default: begin
        sine_next   = cosine_negative;
        cosine_next = sine_positive;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    sine   <= sine_next;
    cosine <= cosine_next;
  end

endmodule
