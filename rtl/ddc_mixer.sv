// Complex down-conversion mixer: four 16x18 products, rounded to 20 bits.
module ddc_mixer (
  input  logic               clk,
  input  logic signed [15:0] sample_i,
  input  logic signed [15:0] sample_q,
  input  logic signed [17:0] sine,
  input  logic signed [17:0] cosine,
  output logic signed [19:0] mix_i,
  output logic signed [19:0] mix_q
);

  // HALF PRODUCTS
  // Each sample is split into a signed high byte and an unsigned low byte,
  // so a 16x18 product is two 8x18 products in the first stage.
  logic signed [7:0] i_high;
  logic signed [8:0] i_low;
  logic signed [7:0] q_high;
  logic signed [8:0] q_low;

  assign i_high = sample_i[15:8];
  assign i_low = {1'b0, sample_i[7:0]};
  assign q_high = sample_q[15:8];
  assign q_low = {1'b0, sample_q[7:0]};

  logic signed [26:0] i_cosine_high;
  logic signed [26:0] i_cosine_low;
  logic signed [26:0] q_sine_high;
  logic signed [26:0] q_sine_low;
  logic signed [26:0] q_cosine_high;
  logic signed [26:0] q_cosine_low;
  logic signed [26:0] i_sine_high;
  logic signed [26:0] i_sine_low;

  always_ff @(posedge clk) begin
    i_cosine_high <= cosine * i_high;
    i_cosine_low  <= cosine * i_low;
    q_sine_high   <= sine * q_high;
    q_sine_low    <= sine * q_low;
    q_cosine_high <= cosine * q_high;
    q_cosine_low  <= cosine * q_low;
    i_sine_high   <= sine * i_high;
    i_sine_low    <= sine * i_low;
  end

  // PRODUCTS
  // The rounding constant 2^13 rides on one product of each sum, and the
  // +1 of the Q subtraction on the other.
  localparam logic signed [34:0] HALF = 35'sd8192;

  logic signed [34:0] i_cosine;
  logic signed [34:0] q_sine;
  logic signed [34:0] q_cosine;
  logic signed [34:0] i_sine;

  always_ff @(posedge clk) begin
    i_cosine <= (35'(i_cosine_high) <<< 8) + 35'(i_cosine_low) + HALF;
    q_sine   <= (35'(q_sine_high) <<< 8) + 35'(q_sine_low);
    q_cosine <= (35'(q_cosine_high) <<< 8) + 35'(q_cosine_low) + HALF + 35'sd1;
    i_sine   <= (35'(i_sine_high) <<< 8) + 35'(i_sine_low);
  end

  // SUMS
  logic signed [34:0] sum_i;
  logic signed [34:0] sum_q;

  assign sum_i = i_cosine + q_sine;
  assign sum_q = q_cosine + ~i_sine;

  always_ff @(posedge clk) begin
    mix_i <= sum_i[33:14];
    mix_q <= sum_q[33:14];
  end

endmodule
