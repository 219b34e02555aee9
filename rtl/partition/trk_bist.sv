// Code memory BIST controller

module trk_bist #(
  parameter int N_CHANNELS = 6
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             start,
  input  logic                             channels_in_reset,
  input  logic [N_CHANNELS-1:0][31:0]      mem_dout_q,
  output logic                             running,
  output logic                             done,
  output logic                             refused,
  output logic [N_CHANNELS-1:0]            fail,
  output logic                             bist_en,
  output logic                             bist_men,
  output logic                             bist_wen,
  output logic                             bist_ren,
  output logic [7:0]                       bist_addr,
  output logic [31:0]                      bist_din
);

  typedef enum logic [1:0] {
    IDLE,
    ENTER,
    MARCH,
    LEAVE
  } state_t;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  state_t     state;
  logic [1:0] wait_count;
  logic [2:0] element;
  logic [7:0] word;
  logic       second_op;
  logic       data_bit;

  logic       descending;
  logic       single_op;
  logic       read_value;
  logic       access_read;
  logic       access_value;
  logic       last_word;
  logic       last_step;

  logic       check_sampled;
  logic       check_loaded;
  logic       expect_sampled;
  logic       expect_loaded;

  logic [N_CHANNELS-1:0] mismatch;

  // decode the March C- element
  // 0: (w0)  1: up(r0,w1)  2: up(r1,w0)  3: down(r0,w1)  4: down(r1,w0)  5: (r0)
  assign descending   = (element == 3'd3) || (element == 3'd4);
  assign single_op    = (element == 3'd0) || (element == LAST_ELEMENT);
  assign read_value   = (element == 3'd2) || (element == 3'd4);
  assign access_read  = (element == LAST_ELEMENT) || ((element != 3'd0) && !second_op);
  assign access_value = access_read ? read_value : ((element != 3'd0) && !read_value);
  assign last_word    = (word == 8'hFF);
  assign last_step    = last_word && (single_op || second_op);

  // sequence the test
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      wait_count <= 2'd0;
      element    <= 3'd0;
      word       <= 8'd0;
      second_op  <= 1'b0;
      bist_en    <= 1'b0;
      running    <= 1'b0;
      done       <= 1'b0;
      refused    <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start && channels_in_reset) begin
            state      <= ENTER;
            wait_count <= 2'd0;
            bist_en    <= 1'b1;
            running    <= 1'b1;
            done       <= 1'b0;
            refused    <= 1'b0;
          end else if (start) begin
            refused <= 1'b1;
          end
        end

        // Two idle edges pass before the first access, because the SRAM
        // wrapper blocks both edges around its A_BIST_EN change.
        ENTER: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd1) begin
            state     <= MARCH;
            element   <= 3'd0;
            word      <= 8'd0;
            second_op <= 1'b0;
          end
        end

        MARCH: begin
          if (!single_op && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            word      <= word + 8'd1;
            if (last_word) begin
              element <= element + 3'd1;
            end
          end
          if (last_step && element == LAST_ELEMENT) begin
            state      <= LEAVE;
            wait_count <= 2'd0;
          end
        end

        // Hold RUNNING until the last compare is in and the wrapper has
        // closed its window around the A_BIST_EN change.
        LEAVE: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd1) begin
            bist_en <= 1'b0;
          end
          if (wait_count == 2'd3) begin
            state   <= IDLE;
            running <= 1'b0;
            done    <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // register the SRAM access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men  <= 1'b0;
      bist_wen  <= 1'b0;
      bist_ren  <= 1'b0;
      bist_addr <= 8'd0;
      data_bit  <= 1'b0;
    end else begin
      bist_men  <= (state == MARCH);
      bist_wen  <= (state == MARCH) && !access_read;
      bist_ren  <= (state == MARCH) && access_read;
      bist_addr <= descending ? ~word : word;
      data_bit  <= access_value;
    end
  end

  assign bist_din = {32{data_bit}};

  // Delay the compare by two edges. The SRAM takes the access on the edge
  // after these registers load, and the channel's DOUT register holds the
  // data one edge later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_sampled  <= 1'b0;
      check_loaded   <= 1'b0;
      expect_sampled <= 1'b0;
      expect_loaded  <= 1'b0;
    end else begin
      check_sampled  <= bist_ren;
      check_loaded   <= check_sampled;
      expect_sampled <= data_bit;
      expect_loaded  <= expect_sampled;
    end
  end

  // compare and keep a fail bit per SRAM
  always_comb begin
    for (int c = 0; c < N_CHANNELS; c++) begin
      mismatch[c] = expect_loaded ? (mem_dout_q[c] != {32{1'b1}}) : (mem_dout_q[c] != 32'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (state == IDLE && start && channels_in_reset) begin
      fail <= '0;
    end else if (check_loaded) begin
      fail <= fail | mismatch;
    end
  end

endmodule
