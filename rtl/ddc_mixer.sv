// Complex down-conversion mixer: four 16x18 products, rounded to 20 bits, in two stages.
module ddc_mixer (
  input  logic               clk,
  input  logic signed [15:0] sample_i,
  input  logic signed [15:0] sample_q,
  input  logic        [1:0][17:0] sine,
  input  logic        [1:0][17:0] cosine,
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

  // Copy 0 of the sine and cosine serves the I sample, copy 1 the Q sample
  logic signed [17:0] sine_i;
  logic signed [17:0] sine_q;
  logic signed [17:0] cosine_i;
  logic signed [17:0] cosine_q;

  assign sine_i = sine[0];
  assign sine_q = sine[1];
  assign cosine_i = cosine[0];
  assign cosine_q = cosine[1];

  always_ff @(posedge clk) begin
    i_cosine_high <= cosine_i * i_high;
    i_cosine_low  <= cosine_i * i_low;
    q_sine_high   <= sine_q * q_high;
    q_sine_low    <= sine_q * q_low;
    q_cosine_high <= cosine_q * q_high;
    q_cosine_low  <= cosine_q * q_low;
    i_sine_high   <= sine_i * i_high;
    i_sine_low    <= sine_i * i_low;
  end

  // SUMS
  // Each output adds four half products and the rounding constant 2^13 in
  // one carry-save tree; the Q subtraction is an inversion plus one.
  localparam logic signed [34:0] HALF = 35'sd8192;

  logic signed [34:0] sum_i;
  logic signed [34:0] sum_q;

  assign sum_i = (35'(i_cosine_high) <<< 8) + 35'(i_cosine_low)
               + (35'(q_sine_high) <<< 8) + 35'(q_sine_low) + HALF;
  assign sum_q = (35'(q_cosine_high) <<< 8) + 35'(q_cosine_low)
               + ~(35'(i_sine_high) <<< 8) + ~35'(i_sine_low) + HALF + 35'sd2;

  always_ff @(posedge clk) begin
    mix_i <= sum_i[33:14];
    mix_q <= sum_q[33:14];
  end

endmodule
