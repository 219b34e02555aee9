// Code memory fetch

module trk_code_fetch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        active,
  input  logic        memory_mode,
  input  logic [12:0] mem_base,
  input  logic [13:0] code_length,
  input  logic [12:0] sec_base,
  input  logic [7:0]  sec_length,
  input  logic        pop,
  input  logic        host_busy,
  input  logic [31:0] mem_dout_q,
  output logic        fetch_request,
  output logic [7:0]  fetch_address,
  output logic        chip,
  output logic        ready
);

  localparam int DEPTH = 4;

  logic [13:0]      index;
  logic [12:0]      address;
  logic [13:0]      index_plus;
  logic [7:0]       sec_length_used;
  logic             sequence_end;
  logic [13:0]      index_next;

  logic             read_issued;
  logic             read_pending;
  logic             fetch_pending;
  logic [7:0]       pending_tag;
  logic             word_valid;
  logic [7:0]       word_tag;
  logic             hit;
  logic             push;
  logic             grant;

  logic [DEPTH-1:0] queue;
  logic [2:0]       count;
  logic [DEPTH-1:0] queue_next;
  logic [2:0]       count_next;

  // Walk the chips of the code (memory mode) or of the secondary code (LFSR
  // mode), in the order in which the channel uses them.
  assign index_plus      = index + 14'd1;
  assign sec_length_used = (sec_length == 8'd0) ? 8'd1 : sec_length;

  always_comb begin
    if (memory_mode) begin
      sequence_end = (code_length != 14'd0) && (index_plus == code_length);
      index_next   = sequence_end ? 14'd0 : index_plus;
      address      = mem_base + index[12:0];
    end else begin
      sequence_end = (index_plus[7:0] == sec_length_used);
      index_next   = sequence_end ? 14'd0 : {6'd0, index_plus[7:0]};
      address      = sec_base + {5'd0, index[7:0]};
    end
  end

  // The DOUT register holds the last word read, so it serves as the word
  // buffer. Its tag follows every read two edges later, as the data does.
  // Host reads while this clock is stopped go unseen, so a clear, which
  // comes with every write before a start, drops the tag.
  assign hit  = word_valid && (word_tag == address[12:5]);
  assign push = active && hit && (count != 3'(DEPTH));

  // The host access goes first, and the fetch waits a cycle.
  assign fetch_request = active && !hit && !fetch_pending;
  assign fetch_address = address[12:5];
  assign grant         = fetch_request && !host_busy;
  assign read_issued   = grant || host_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending  <= 1'b0;
      fetch_pending <= 1'b0;
      pending_tag   <= 8'd0;
      word_valid    <= 1'b0;
      word_tag      <= 8'd0;
    end else begin
      read_pending  <= read_issued;
      fetch_pending <= grant;
      pending_tag   <= fetch_address;
      if (clear) begin
        word_valid <= 1'b0;
      end else if (read_pending) begin
        word_valid <= fetch_pending;
        word_tag   <= pending_tag;
      end
    end
  end

  // step through the chips
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= 14'd0;
    end else if (clear) begin
      index <= 14'd0;
    end else if (push) begin
      index <= index_next;
    end
  end

  // queue the chips, oldest in bit 0
  always_comb begin
    queue_next = queue;
    count_next = count;
    if (pop && (count != 3'd0)) begin
      queue_next = {1'b0, queue[DEPTH-1:1]};
      count_next = count - 3'd1;
    end
    if (push) begin
      queue_next[count_next[1:0]] = mem_dout_q[address[4:0]];
      count_next                  = count_next + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue <= '0;
      count <= 3'd0;
    end else if (clear) begin
      queue <= '0;
      count <= 3'd0;
    end else begin
      queue <= queue_next;
      count <= count_next;
    end
  end

  assign chip  = queue[0];
  assign ready = !clear && (count != 3'd0);

endmodule
