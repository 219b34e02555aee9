// Code generator

module trk_code_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        run,
  input  logic        chip_carry,
  input  logic        half_chip,

  input  logic        code_mode,
  input  logic        boc_enable,
  input  logic        sec_enable,
  input  logic        sec_source,
  input  logic [13:0] code_length,
  input  logic [13:0] lfsr1_taps,
  input  logic [13:0] lfsr1_output,
  input  logic [13:0] lfsr1_init,
  input  logic [13:0] lfsr1_length,
  input  logic [13:0] lfsr2_taps,
  input  logic [13:0] lfsr2_output,
  input  logic [13:0] lfsr2_init,
  input  logic [13:0] lfsr2_length,
  input  logic [12:0] mem_base,
  input  logic [31:0] sec_code,
  input  logic [7:0]  sec_length,
  input  logic [12:0] sec_base,

  input  logic        fetch_clear,
  input  logic        fetch_enable,
  input  logic        host_busy,
  input  logic [31:0] mem_dout_q,
  output logic        fetch_request,
  output logic [7:0]  fetch_address,
  output logic        fetch_used,
  output logic        fetch_ready,

  output logic        code,
  output logic [13:0] chip_index_next,
  output logic [7:0]  secondary_index_next
);

  logic [13:0] chip_index;
  logic [7:0]  secondary_index;
  logic [13:0] chip_index_plus;
  logic [7:0]  secondary_index_plus;
  logic [7:0]  sec_length_used;
  logic        advance;
  logic        code_end;
  logic        secondary_end;
  logic        lfsr_load;
  logic        lfsr_advance;
  logic        lfsr1_chip;
  logic        lfsr2_chip;
  logic        sec_from_memory;
  logic        fetched_chip;
  logic        primary;
  logic        secondary;
  logic        pop;

  // take the chip boundary of this slot
  assign advance = run && chip_carry;

  assign chip_index_plus      = chip_index + 14'd1;
  assign secondary_index_plus = secondary_index + 8'd1;
  assign sec_length_used      = (sec_length == 8'd0) ? 8'd1 : sec_length;
  assign code_end             = (code_length != 14'd0) && (chip_index_plus == code_length);
  assign secondary_end        = (secondary_index_plus == sec_length_used);

  // step the chip and secondary indexes
  always_comb begin
    chip_index_next      = chip_index;
    secondary_index_next = secondary_index;
    if (start) begin
      chip_index_next      = 14'd0;
      secondary_index_next = 8'd0;
    end else if (advance && code_end) begin
      chip_index_next      = 14'd0;
      secondary_index_next = secondary_end ? 8'd0 : secondary_index_plus;
    end else if (advance) begin
      chip_index_next      = chip_index_plus;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_index      <= 14'd0;
      secondary_index <= 8'd0;
    end else begin
      chip_index      <= chip_index_next;
      secondary_index <= secondary_index_next;
    end
  end

  // step the LFSR pair
  assign lfsr_load    = start || (advance && code_end);
  assign lfsr_advance = advance && !code_end;

  trk_lfsr u_lfsr1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .taps        (lfsr1_taps),
    .output_mask (lfsr1_output),
    .init        (lfsr1_init),
    .length      (lfsr1_length),
    .load        (lfsr_load),
    .advance     (lfsr_advance),
    .chip        (lfsr1_chip)
  );

  trk_lfsr u_lfsr2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .taps        (lfsr2_taps),
    .output_mask (lfsr2_output),
    .init        (lfsr2_init),
    .length      (lfsr2_length),
    .load        (lfsr_load),
    .advance     (lfsr_advance),
    .chip        (lfsr2_chip)
  );

  // The SRAM holds either the primary chips (memory mode) or, in LFSR mode,
  // the secondary chips, and one queue serves whichever is in use.
  assign sec_from_memory = !code_mode && sec_source;
  assign fetch_used      = code_mode || (sec_enable && sec_from_memory);
  assign pop             = advance && (code_mode || code_end);

  trk_code_fetch u_fetch (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (fetch_clear),
    .active        (fetch_enable && fetch_used),
    .memory_mode   (code_mode),
    .mem_base      (mem_base),
    .code_length   (code_length),
    .sec_base      (sec_base),
    .sec_length    (sec_length),
    .pop           (pop),
    .host_busy     (host_busy),
    .mem_dout_q    (mem_dout_q),
    .fetch_request (fetch_request),
    .fetch_address (fetch_address),
    .chip          (fetched_chip),
    .ready         (fetch_ready)
  );

  // combine primary, secondary and subcarrier as logical bits
  assign primary   = code_mode ? fetched_chip : (lfsr1_chip ^ lfsr2_chip);
  assign secondary = sec_from_memory ? fetched_chip : sec_code[secondary_index[4:0]];
  assign code      = primary ^ (sec_enable && secondary) ^ (boc_enable && half_chip);

endmodule
