// =============================================================================
// sram_tx_queue.sv : inject FIFO in macros with flop head prefetch
// =============================================================================

module sram_tx_queue #(
  parameter int WIDTH      = 305,
  parameter int DEPTH      = 64,
  parameter int HEAD_WIDTH = 5
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_enable,

  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_word,
  input  logic             head_pop
);

  localparam int ADDRESS_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH   = $clog2(DEPTH + 1);
  localparam int PREFETCH      = 3;

  logic [ADDRESS_WIDTH-1:0] write_pointer_q;
  logic [ADDRESS_WIDTH-1:0] read_pointer_q;
  logic [COUNT_WIDTH-1:0]   count_q;
  logic [COUNT_WIDTH-1:0]   count_next;
  logic                     not_empty_q;
  logic                     not_full_q;
  logic                     write_fire;
  logic                     read_start;
  logic                     in_flight_q;
  logic [1:0]               prefetch_count_q;
  logic [1:0]               prefetch_count_next;
  logic [1:0]               prefetch_write_q;
  logic [1:0]               prefetch_read_q;
  logic                     head_valid_q;
  logic                     head_fire;
  logic [WIDTH-1:0]         read_data;
  logic [PREFETCH-1:0]      prefetch_clock;
  logic [WIDTH-1:0]         prefetch [PREFETCH];

  // ---------------------------------------------------------------------------
  // Macro queue
  // ---------------------------------------------------------------------------
  // head_pop comes late from the injection grant, so it only moves the
  // prefetch read pointer and count. A read starts on the prefetch count
  // alone, which needs three entries for one flit per cycle.
  assign write_fire = write_valid & not_full_q;
  assign read_start = not_empty_q & ((3'(prefetch_count_q) + 3'(in_flight_q)) < 3'(PREFETCH));
  assign count_next = count_q + COUNT_WIDTH'(write_fire) - COUNT_WIDTH'(read_start);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      count_q         <= '0;
      not_empty_q     <= 1'b0;
      not_full_q      <= 1'b1;
      in_flight_q     <= 1'b0;
    end else begin
      if (write_fire) begin
        write_pointer_q <= write_pointer_q + 1'b1;
      end
      if (read_start) begin
        read_pointer_q <= read_pointer_q + 1'b1;
      end
      count_q     <= count_next;
      not_empty_q <= count_next != '0;
      not_full_q  <= count_next != COUNT_WIDTH'(DEPTH);
      in_flight_q <= read_start;
    end
  end

  sram_2p #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) u_memory (
    .clk           (clk),
    .write_enable  (write_fire),
    .write_address (write_pointer_q),
    .write_data    (write_data),
    .read_enable   (read_start),
    .read_address  (read_pointer_q),
    .read_data     (read_data)
  );

  // ---------------------------------------------------------------------------
  // Head prefetch
  // ---------------------------------------------------------------------------
  assign head_fire           = head_pop & head_valid_q;
  assign prefetch_count_next = prefetch_count_q + 2'(in_flight_q) - 2'(head_fire);

  always_ff @(posedge clk) begin
    if (rst) begin
      prefetch_count_q <= '0;
      prefetch_write_q <= '0;
      prefetch_read_q  <= '0;
      head_valid_q     <= 1'b0;
    end else begin
      if (in_flight_q) begin
        prefetch_write_q <= (prefetch_write_q == 2'(PREFETCH - 1)) ? '0 : prefetch_write_q + 1'b1;
      end
      if (head_fire) begin
        prefetch_read_q <= (prefetch_read_q == 2'(PREFETCH - 1)) ? '0 : prefetch_read_q + 1'b1;
      end
      prefetch_count_q <= prefetch_count_next;
      head_valid_q     <= prefetch_count_next != '0;
    end
  end

  for (genvar k = 0; k < PREFETCH; k++) begin : g_prefetch
    logic [WIDTH-1:0] data_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (in_flight_q && (prefetch_write_q == 2'(k))),
      .test_enable (test_enable),
      .gated_clk   (prefetch_clock[k])
    );

    always_ff @(posedge prefetch_clock[k]) begin
      data_q <= read_data;
    end

    assign prefetch[k] = data_q;
  end

  // ---------------------------------------------------------------------------
  // Head copy
  // ---------------------------------------------------------------------------
  // The low HEAD_WIDTH bits of the head (dst) also sit in their own register,
  // so they leave from a flop and not through the prefetch multiplexer. The
  // late pop only picks one of two values prepared ahead of it.
  logic [1:0]            following;
  logic [HEAD_WIDTH-1:0] stay_value;
  logic [HEAD_WIDTH-1:0] advance_value;
  logic [HEAD_WIDTH-1:0] head_q;
  logic [WIDTH-1:0]      head_entry;

  assign head_entry    = prefetch[prefetch_read_q];
  assign following     = (prefetch_read_q == 2'(PREFETCH - 1)) ? '0 : prefetch_read_q + 1'b1;
  assign stay_value    = (in_flight_q && (prefetch_write_q == prefetch_read_q))
                       ? read_data[HEAD_WIDTH-1:0]
                       : head_entry[HEAD_WIDTH-1:0];
  assign advance_value = (in_flight_q && (prefetch_write_q == following))
                       ? read_data[HEAD_WIDTH-1:0]
                       : prefetch[following][HEAD_WIDTH-1:0];

  always_ff @(posedge clk) begin
    head_q <= head_fire ? advance_value : stay_value;
  end

  assign write_ready = not_full_q;
  assign head_valid  = head_valid_q;
  assign head_word   = {head_entry[WIDTH-1:HEAD_WIDTH], head_q};

endmodule
