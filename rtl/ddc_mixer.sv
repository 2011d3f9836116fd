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

  // HALF SUMS
  // Each sample is split into a signed high byte and an unsigned low byte.
  // The first stage sums the two products of each byte that meet in one
  // output, so it registers four sums instead of eight products.
  logic signed [7:0] i_high;
  logic signed [8:0] i_low;
  logic signed [7:0] q_high;
  logic signed [8:0] q_low;

  assign i_high = sample_i[15:8];
  assign i_low = {1'b0, sample_i[7:0]};
  assign q_high = sample_q[15:8];
  assign q_low = {1'b0, sample_q[7:0]};

  logic signed [25:0] i_high_sum;
  logic signed [26:0] i_low_sum;
  logic signed [25:0] q_high_sum;
  logic signed [26:0] q_low_sum;

  always_ff @(posedge clk) begin
    i_high_sum <= cosine * i_high + sine * q_high;
    i_low_sum  <= cosine * i_low + sine * q_low;
    q_high_sum <= cosine * q_high - sine * i_high;
    q_low_sum  <= cosine * q_low - sine * i_low;
  end

  // SUMS
  localparam logic signed [34:0] HALF = 35'sd8192;

  logic signed [34:0] sum_i;
  logic signed [34:0] sum_q;

  assign sum_i = (35'(i_high_sum) <<< 8) + 35'(i_low_sum) + HALF;
  assign sum_q = (35'(q_high_sum) <<< 8) + 35'(q_low_sum) + HALF;

  always_ff @(posedge clk) begin
    mix_i <= sum_i[33:14];
    mix_q <= sum_q[33:14];
  end

endmodule
