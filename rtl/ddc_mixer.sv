// Complex down-conversion mixer: four 16x18 products, rounded to 20 bits, in two stages.
module ddc_mixer (
  input  logic               clk,
  input  logic signed [15:0] sample_i,
  input  logic signed [15:0] sample_q,
  input  logic signed [17:0] sine,
  input  logic signed [17:0] cosine,
  output logic signed [19:0] mix_i,
  output logic signed [19:0] mix_q
);

  // PRODUCTS
  logic signed [33:0] i_cosine;
  logic signed [33:0] q_sine;
  logic signed [33:0] q_cosine;
  logic signed [33:0] i_sine;

  always_ff @(posedge clk) begin
    i_cosine <= cosine * sample_i;
    q_sine   <= sine * sample_q;
    q_cosine <= cosine * sample_q;
    i_sine   <= sine * sample_i;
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
