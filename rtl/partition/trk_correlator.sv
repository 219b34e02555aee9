// Complex correlator

module trk_correlator (
  input  logic              clk,
  input  logic              dump_clk,
  input  logic              rst_n,
  input  logic              restart,
  input  logic              accumulate,
  input  logic              code,
  input  logic signed [7:0] wipe_i,
  input  logic signed [7:0] wipe_q,
  output logic [23:0]       dump_i,
  output logic [23:0]       dump_q
);

  logic [23:0] integrator_i;
  logic [23:0] integrator_q;
  logic [7:0]  term_i;
  logic [7:0]  term_q;
  logic        negate;
  logic [23:0] sum_i;
  logic [23:0] sum_q;

  // negate as inversion plus a carry in
  assign negate = accumulate && code;
  assign term_i = accumulate ? (wipe_i ^ {8{code}}) : 8'd0;
  assign term_q = accumulate ? (wipe_q ^ {8{code}}) : 8'd0;

  assign sum_i = integrator_i + {{16{term_i[7]}}, term_i} + 24'(negate);
  assign sum_q = integrator_q + {{16{term_q[7]}}, term_q} + 24'(negate);

  // integrate, restarting at the dump
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator_i <= 24'd0;
      integrator_q <= 24'd0;
    end else if (restart) begin
      integrator_i <= 24'd0;
      integrator_q <= 24'd0;
    end else begin
      integrator_i <= sum_i;
      integrator_q <= sum_q;
    end
  end

  // The dump takes the sum that includes the last slot of the epoch.
  always_ff @(posedge dump_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_i <= 24'd0;
      dump_q <= 24'd0;
    end else begin
      dump_i <= sum_i;
      dump_q <= sum_q;
    end
  end

endmodule
