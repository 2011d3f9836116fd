// Third-order CIC integrators of the 16 subbands of a lane, with state in four register files.
module ddc_integrator #(
  parameter int LANE = 0
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               sweep_active,
  input  logic [7:0]         sweep_addr,
  input  logic               read_valid,
  input  logic [3:0]         read_slot,
  input  logic               valid,
  input  logic [3:0]         slot,
  input  logic               first,
  input  logic               zero_state,
  input  logic               decimate,
  input  logic signed [19:0] mix_i,
  input  logic signed [19:0] mix_q,
  output logic               cic_valid,
  output logic               cic_first,
  output logic [4:0]         cic_subband,
  output logic [37:0]        cic_i,
  output logic [37:0]        cic_q
);

  // STATE FILES
  // The six 38-bit words of a subband are striped over four 64-bit files at
  // the subband's address: {i3 Q, i3 I, i2 Q, i2 I, i1 Q, i1 I} from bit 0.
  logic [255:0] read_data;
  logic         write_enable;
  logic [5:0]   write_addr;
  logic [255:0] write_data;

  ddc_integrator_rf u_integrator0_ram (
    .clk          (clk),
    .read_enable  (read_valid),
    .read_addr    ({2'd0, read_slot}),
    .read_data    (read_data[63:0]),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data[63:0])
  );

  ddc_integrator_rf u_integrator1_ram (
    .clk          (clk),
    .read_enable  (read_valid),
    .read_addr    ({2'd0, read_slot}),
    .read_data    (read_data[127:64]),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data[127:64])
  );

  ddc_integrator_rf u_integrator2_ram (
    .clk          (clk),
    .read_enable  (read_valid),
    .read_addr    ({2'd0, read_slot}),
    .read_data    (read_data[191:128]),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data[191:128])
  );

  ddc_integrator_rf u_integrator3_ram (
    .clk          (clk),
    .read_enable  (read_valid),
    .read_addr    ({2'd0, read_slot}),
    .read_data    (read_data[255:192]),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data[255:192])
  );

  logic [227:0] state;

  always_ff @(posedge clk) begin
    state <= read_data[227:0];
  end

  // SUMS
  // The state counts as zero at the first sample of a run. The three stages
  // are summed side by side from the old state, i1 = s1 + x, i2 = s2 + s1 + x
  // and i3 = s3 + s2 + s1 + x, so no adder waits for another. The lane also
  // zeroes the state and the mixer's sample in the sweep, so the sums give
  // the zeros that the sweep writes.
  logic [37:0] state_i1;
  logic [37:0] state_q1;
  logic [37:0] state_i2;
  logic [37:0] state_q2;
  logic [37:0] state_i3;
  logic [37:0] state_q3;
  logic [37:0] input_i;
  logic [37:0] input_q;

  assign state_i1 = zero_state ? '0 : state[37:0];
  assign state_q1 = zero_state ? '0 : state[75:38];
  assign state_i2 = zero_state ? '0 : state[113:76];
  assign state_q2 = zero_state ? '0 : state[151:114];
  assign state_i3 = zero_state ? '0 : state[189:152];
  assign state_q3 = zero_state ? '0 : state[227:190];
  assign input_i = {{18{mix_i[19]}}, mix_i};
  assign input_q = {{18{mix_q[19]}}, mix_q};

  logic [37:0] i1_next;
  logic [37:0] q1_next;
  logic [37:0] i2_next;
  logic [37:0] q2_next;
  logic [37:0] i3_next;
  logic [37:0] q3_next;

  assign i1_next = state_i1 + input_i;
  assign q1_next = state_q1 + input_q;
  assign i2_next = state_i2 + state_i1 + input_i;
  assign q2_next = state_q2 + state_q1 + input_q;
  assign i3_next = state_i3 + state_i2 + state_i1 + input_i;
  assign q3_next = state_q3 + state_q2 + state_q1 + input_q;

  // WRITE-BACK
  // The write data is held inverted, because the flop's only output is
  // inverted; the files and the engine then take it without an inverter.
  logic [227:0] write_data_n;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= 1'b0;
      cic_valid    <= 1'b0;
    end else begin
      write_enable <= valid || sweep_active;
      cic_valid    <= valid && decimate && !sweep_active;
    end
    write_addr   <= sweep_active ? sweep_addr[5:0] : {2'd0, slot};
    write_data_n <= ~{q3_next, i3_next, q2_next, i2_next, q1_next, i1_next};
    cic_first    <= first;
  end

  assign write_data = {28'd0, ~write_data_n};
  assign cic_subband = 5'(LANE * 16) + {1'b0, write_addr[3:0]};
  assign cic_i = write_data[189:152];
  assign cic_q = write_data[227:190];

endmodule
