// Channel epoch and dump control

module trk_channel_epoch (
  input  logic        clk,
  input  logic        datapath_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        epoch_strobe,
  input  logic [7:0]  epoch_number,
  input  logic        enable,
  input  logic        fetch_used,
  input  logic        fetch_ready,

  output logic        nco_start,
  output logic        nco_run,
  output logic        code_start,
  output logic        code_run,
  output logic        epoch_replica,
  output logic        dump_clk,

  input  logic        sample_valid,
  input  logic [31:0] carrier_phase,
  input  logic [31:0] code_phase,
  input  logic [13:0] chip_index,
  input  logic [7:0]  secondary_index,

  output logic [7:0]  dump_epoch,
  output logic [23:0] dump_sample_count,
  output logic [31:0] dump_carrier_phase,
  output logic [31:0] dump_code_phase,
  output logic [13:0] dump_chip_index,
  output logic [7:0]  dump_secondary_index
);

  logic        enable_delayed;
  logic        ready;
  logic        count_up;
  logic [23:0] sample_count;
  logic [23:0] sample_count_sum;

  // replicate the epoch strobe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch_replica <= 1'b0;
    end else begin
      epoch_replica <= epoch_strobe;
    end
  end

  // A start needs the beam pipeline clocked for one cycle before the epoch
  // and the first code chip queued, when the code comes from the SRAM.
  assign ready     = enable_delayed && (!fetch_used || fetch_ready);
  assign nco_start = epoch_strobe && enable && ready && !nco_run;

  // start and stop at the epoch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_delayed <= 1'b0;
      nco_run        <= 1'b0;
      code_run       <= 1'b0;
    end else begin
      enable_delayed <= enable;
      if (epoch_strobe) begin
        nco_run <= enable && (nco_run || ready);
      end
      code_run <= nco_run;
    end
  end

  assign code_start = nco_run && !code_run;

  // count the samples integrated
  assign count_up         = code_run && sample_valid;
  assign sample_count_sum = sample_count + 24'(count_up);

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= 24'd0;
    end else if (epoch_replica) begin
      sample_count <= 24'd0;
    end else begin
      sample_count <= sample_count_sum;
    end
  end

  // load the dumps on the edge after the replica
  trk_clock_gate u_dump_gate (
    .clk         (clk),
    .enable      (epoch_replica),
    .test_enable (scan_en),
    .gclk        (dump_clk)
  );

  always_ff @(posedge dump_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_epoch           <= 8'd0;
      dump_sample_count    <= 24'd0;
      dump_carrier_phase   <= 32'd0;
      dump_code_phase      <= 32'd0;
      dump_chip_index      <= 14'd0;
      dump_secondary_index <= 8'd0;
    end else begin
      dump_epoch           <= epoch_number;
      dump_sample_count    <= sample_count_sum;
      dump_carrier_phase   <= carrier_phase;
      dump_code_phase      <= code_phase;
      dump_chip_index      <= chip_index;
      dump_secondary_index <= secondary_index;
    end
  end

endmodule
