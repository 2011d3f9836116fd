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

  // FIRST STAGE
  // The state counts as zero at the first sample of a run.
  logic [37:0] state_i1;
  logic [37:0] state_q1;
  logic [37:0] state_i2;
  logic [37:0] state_q2;
  logic [37:0] state_i3;
  logic [37:0] state_q3;

  assign state_i1 = first ? '0 : state[37:0];
  assign state_q1 = first ? '0 : state[75:38];
  assign state_i2 = first ? '0 : state[113:76];
  assign state_q2 = first ? '0 : state[151:114];
  assign state_i3 = first ? '0 : state[189:152];
  assign state_q3 = first ? '0 : state[227:190];

  logic        valid_1;
  logic [3:0]  slot_1;
  logic        first_1;
  logic        decimate_1;
  logic [37:0] i1_1;
  logic [37:0] q1_1;
  logic [37:0] i2_1;
  logic [37:0] q2_1;
  logic [37:0] i3_1;
  logic [37:0] q3_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= valid;
    end
    slot_1     <= slot;
    first_1    <= first;
    decimate_1 <= decimate;
    i1_1       <= state_i1 + {{18{mix_i[19]}}, mix_i};
    q1_1       <= state_q1 + {{18{mix_q[19]}}, mix_q};
    i2_1       <= state_i2;
    q2_1       <= state_q2;
    i3_1       <= state_i3;
    q3_1       <= state_q3;
  end

  // SECOND STAGE
  logic        valid_2;
  logic [3:0]  slot_2;
  logic        first_2;
  logic        decimate_2;
  logic [37:0] i1_2;
  logic [37:0] q1_2;
  logic [37:0] i2_2;
  logic [37:0] q2_2;
  logic [37:0] i3_2;
  logic [37:0] q3_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
    slot_2     <= slot_1;
    first_2    <= first_1;
    decimate_2 <= decimate_1;
    i1_2       <= i1_1;
    q1_2       <= q1_1;
    i2_2       <= i2_1 + i1_1;
    q2_2       <= q2_1 + q1_1;
    i3_2       <= i3_1;
    q3_2       <= q3_1;
  end

  // THIRD STAGE AND WRITE-BACK
  // The write registers drive the files directly; the sweep takes them over
  // to write zeros.
  logic [37:0] i3_next;
  logic [37:0] q3_next;

  assign i3_next = i3_2 + i2_2;
  assign q3_next = q3_2 + q2_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= 1'b0;
      write_addr   <= 6'd0;
      write_data   <= '0;
      cic_valid    <= 1'b0;
    end else if (sweep_active) begin
      write_enable <= 1'b1;
      write_addr   <= sweep_addr[5:0];
      write_data   <= '0;
      cic_valid    <= 1'b0;
    end else begin
      write_enable <= valid_2;
      write_addr   <= {2'd0, slot_2};
      write_data   <= {28'd0, q3_next, i3_next, q2_2, i2_2, q1_2, i1_2};
      cic_valid    <= valid_2 && decimate_2;
    end
    cic_first   <= first_2;
    cic_subband <= 5'(LANE * 16) + {1'b0, slot_2};
  end

  assign cic_i = write_data[189:152];
  assign cic_q = write_data[227:190];

endmodule
