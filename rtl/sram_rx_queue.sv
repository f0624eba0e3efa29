// =============================================================================
// sram_rx_queue.sv : receive FIFO in macros with read prefetch
// =============================================================================

module sram_rx_queue #(
  parameter int WIDTH = 305,
  parameter int DEPTH = 128
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,

  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  localparam int ADDRESS_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH   = $clog2(DEPTH + 1);

  logic [ADDRESS_WIDTH-1:0] write_pointer_q;
  logic [ADDRESS_WIDTH-1:0] read_pointer_q;
  logic [COUNT_WIDTH-1:0]   count_q;
  logic [COUNT_WIDTH-1:0]   count_next;
  logic                     not_empty_q;
  logic                     read_valid_q;
  logic                     read_start;

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------
  // There is no full check. The class control frees receive entries only as
  // the tile takes flits, so the queue never holds more than DEPTH.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer_q <= '0;
    end else if (write_valid) begin
      write_pointer_q <= write_pointer_q + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Read prefetch
  // ---------------------------------------------------------------------------
  // The macro's own output register is the prefetch stage. A read starts
  // when that stage is empty or is taken in this cycle, and the macro holds
  // rdata_out while ren_in is low.
  assign read_start = not_empty_q & (~read_valid_q | read_ready);
  assign count_next = count_q + COUNT_WIDTH'(write_valid) - COUNT_WIDTH'(read_start);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer_q <= '0;
      count_q        <= '0;
      not_empty_q    <= 1'b0;
      read_valid_q   <= 1'b0;
    end else begin
      if (read_start) begin
        read_pointer_q <= read_pointer_q + 1'b1;
      end
      count_q      <= count_next;
      not_empty_q  <= count_next != '0;
      read_valid_q <= read_start | (read_valid_q & ~read_ready);
    end
  end

  // ---------------------------------------------------------------------------
  // Memory
  // ---------------------------------------------------------------------------
  sram_2p #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) u_memory (
    .clk           (clk),
    .write_enable  (write_valid),
    .write_address (write_pointer_q),
    .write_data    (write_data),
    .read_enable   (read_start),
    .read_address  (read_pointer_q),
    .read_data     (read_data)
  );

  assign read_valid = read_valid_q;

endmodule
