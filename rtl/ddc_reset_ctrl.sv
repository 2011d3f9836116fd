// Sample-domain reset, initialization sweep and the synchronized fabric reset.
module ddc_reset_ctrl (
  input  logic       clk,
  input  logic       sample_rst_n,
  input  logic       hresetn,
  output logic       rst,
  output logic       stream_rst_n,
  output logic       sweep_active,
  output logic [7:0] sweep_addr,
  output logic       sweep_done,
  output logic       hrst_sample
);

  logic sample_reset_n;
  logic fabric_reset_n;

  // SYNCHRONIZERS
  ddc_reset_sync u_sample_reset_sync (
    .clk       (clk),
    .rst_in_n  (sample_rst_n),
    .rst_out_n (sample_reset_n)
  );

  ddc_reset_sync u_fabric_reset_sync (
    .clk       (clk),
    .rst_in_n  (hresetn),
    .rst_out_n (fabric_reset_n)
  );

  // Asserts with hresetn, before any sample clock edge
  assign hrst_sample = !fabric_reset_n;

  // Stream valid clear, ahead of the fan-out flop
  assign stream_rst_n = sample_reset_n;

  // RESET FAN-OUT
  always_ff @(posedge clk) begin
    rst <= !sample_reset_n;
  end

  // INITIALIZATION SWEEP
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active <= 1'b0;
      sweep_addr <= 8'd0;
      sweep_done <= 1'b0;
    end else if (!sweep_done) begin
      sweep_active <= 1'b1;
      if (sweep_active) begin
        sweep_addr <= sweep_addr + 8'd1;
      end
      if (sweep_active && sweep_addr == 8'd255) begin
        sweep_active <= 1'b0;
        sweep_done <= 1'b1;
      end
    end
  end

endmodule
