// =============================================================================
// flop_fifo.sv : flop queue with clock-gated entries
// =============================================================================

module flop_fifo #(
  parameter int WIDTH      = 8,
  parameter int DEPTH      = 16,
  parameter int HEAD_WIDTH = 0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_enable,

  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,

  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH   = $clog2(DEPTH + 1);

  logic [POINTER_WIDTH-1:0] write_pointer_q;
  logic [POINTER_WIDTH-1:0] read_pointer_q;
  logic [COUNT_WIDTH-1:0]   count_q;
  logic [COUNT_WIDTH-1:0]   count_next;
  logic                     not_empty_q;
  logic                     not_full_q;
  logic                     write_fire;
  logic                     read_fire;
  logic [DEPTH-1:0]         entry_clock;
  logic [WIDTH-1:0]         entry [DEPTH];
  logic [WIDTH-1:0]         head_entry;

  // ---------------------------------------------------------------------------
  // Pointers and count
  // ---------------------------------------------------------------------------
  assign write_fire = write_valid & not_full_q;
  assign read_fire  = read_ready & not_empty_q;
  assign count_next = count_q + COUNT_WIDTH'(write_fire) - COUNT_WIDTH'(read_fire);

  // DEPTH need not be a power of two, so the pointers wrap explicitly
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      count_q         <= '0;
      not_empty_q     <= 1'b0;
      not_full_q      <= 1'b1;
    end else begin
      if (write_fire) begin
        write_pointer_q <= (write_pointer_q == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer_q + 1'b1;
      end
      if (read_fire) begin
        read_pointer_q <= (read_pointer_q == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer_q + 1'b1;
      end
      count_q     <= count_next;
      not_empty_q <= count_next != '0;
      not_full_q  <= count_next != COUNT_WIDTH'(DEPTH);
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic [WIDTH-1:0] data_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_fire && (write_pointer_q == POINTER_WIDTH'(k))),
      .test_enable (test_enable),
      .gated_clk   (entry_clock[k])
    );

    always_ff @(posedge entry_clock[k]) begin
      data_q <= write_data;
    end

    assign entry[k] = data_q;
  end

  assign head_entry = entry[read_pointer_q];

  // ---------------------------------------------------------------------------
  // Head copy
  // ---------------------------------------------------------------------------
  // The low HEAD_WIDTH bits of the head also sit in their own register, so
  // they leave from a flop and not through the read multiplexer. The pop only
  // picks one of two values prepared ahead of it, because it can arrive late.
  if (HEAD_WIDTH > 0) begin : g_head_copy
    logic [POINTER_WIDTH-1:0] following;
    logic [HEAD_WIDTH-1:0]    stay_value;
    logic [HEAD_WIDTH-1:0]    advance_value;
    logic [HEAD_WIDTH-1:0]    head_q;

    assign following     = (read_pointer_q == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer_q + 1'b1;
    assign stay_value    = (write_fire && (write_pointer_q == read_pointer_q))
                         ? write_data[HEAD_WIDTH-1:0]
                         : head_entry[HEAD_WIDTH-1:0];
    assign advance_value = (write_fire && (write_pointer_q == following))
                         ? write_data[HEAD_WIDTH-1:0]
                         : entry[following][HEAD_WIDTH-1:0];

    always_ff @(posedge clk) begin
      head_q <= read_fire ? advance_value : stay_value;
    end

    assign read_data = {head_entry[WIDTH-1:HEAD_WIDTH], head_q};
  end else begin : g_head
    assign read_data = head_entry;
  end

  assign write_ready = not_full_q;
  assign read_valid  = not_empty_q;

endmodule
