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

  // PRODUCTS
  // Copy 0 of the sine and cosine serves the I sample, copy 1 the Q sample
  logic signed [17:0] sine_i;
  logic signed [17:0] sine_q;
  logic signed [17:0] cosine_i;
  logic signed [17:0] cosine_q;

  assign sine_i = sine[0];
  assign sine_q = sine[1];
  assign cosine_i = cosine[0];
  assign cosine_q = cosine[1];

  logic signed [33:0] i_cosine;
  logic signed [33:0] q_sine;
  logic signed [33:0] q_cosine;
  logic signed [33:0] i_sine;

  always_ff @(posedge clk) begin
    i_cosine <= cosine_i * sample_i;
    q_sine   <= sine_q * sample_q;
    q_cosine <= cosine_q * sample_q;
    i_sine   <= sine_i * sample_i;
  end

  // SUMS
  localparam logic signed [34:0] HALF = 35'sd8192;

  logic signed [34:0] sum_i;
  logic signed [34:0] sum_q;

  assign sum_i = 35'(i_cosine) + 35'(q_sine) + HALF;
  assign sum_q = 35'(q_cosine) - 35'(i_sine) + HALF;

  always_ff @(posedge clk) begin
    mix_i <= sum_i[33:14];
    mix_q <= sum_q[33:14];
  end

endmodule
