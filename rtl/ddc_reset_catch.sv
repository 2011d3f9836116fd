// Catcher flop that a low sample reset sets at once, without waiting for hclk.
module ddc_reset_catch (
  input  logic clk,
  input  logic set_n,
  input  logic clear,
  output logic caught
);

  // Asynchronous set; kept out of scan with the synchronizer stages
  always_ff @(posedge clk or negedge set_n) begin
    if (!set_n) begin
      caught <= 1'b1;
    end else if (clear) begin
      caught <= 1'b0;
    end
  end

endmodule
