// =============================================================================
// scan_shift_tb.sv : pattern shifted through every scan chain
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS  = 16;
  localparam int LONGEST = 4096;
  localparam int WINDOW  = 256;

  logic              clk;
  logic              pclk;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  int   length [CHAINS];
  bit   sent [CHAINS][LONGEST];
  logic seen [CHAINS][LONGEST];
  int   cycles;
  int   failures;

  // Both clocks come from the tester in phase during shift. Every other
  // input floats, since shift ignores D.
  ring_stop dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .pclk      (pclk),
    .presetn   (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  initial begin
    clk  = 1'b0;
    pclk = 1'b0;
    forever begin
      #5;
      clk  = ~clk;
      pclk = ~pclk;
    end
  end

  // Chain lengths
  initial begin
    string path;
    int    file;
    int    longest;
    if (!$value$plusargs("lengths=%s", path)) begin
      $display("SCAN SHIFT FAIL: no +lengths file");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN SHIFT FAIL: cannot open %s", path);
      $finish;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d", length[chain]) != 1) begin
        $display("SCAN SHIFT FAIL: %s holds fewer than %0d lengths", path, CHAINS);
        $finish;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    $fclose(file);
    cycles = longest + WINDOW;
  end

  // A bit applied before edge k leaves the chain after edge k + L, inverted
  // once for every scan flop.
  function automatic bit arrives_after(int chain, int delay, bit invert);
    for (int k = delay; k < cycles; k++) begin
      if (seen[chain][k] !== (sent[chain][k - delay] ^ invert)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  initial begin
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain][0] = $urandom;
      scan_in[chain] = sent[chain][0];
      seen[chain][0] = scan_out[chain];
    end
    for (int k = 1; k < cycles; k++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][k] = scan_out[chain];
        sent[chain][k] = $urandom;
        scan_in[chain] = sent[chain][k];
      end
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int  found;
      bit  inverted;
      bit  expect_inverted;
      found = -1;
      for (int delay = 1; delay <= cycles - WINDOW && found < 0; delay++) begin
        if (arrives_after(chain, delay, 1'b0)) begin
          found    = delay;
          inverted = 1'b0;
        end else if (arrives_after(chain, delay, 1'b1)) begin
          found    = delay;
          inverted = 1'b1;
        end
      end
      expect_inverted = length[chain] % 2;
      if (found < 0) begin
        $display("chain %2d  length %4d  pattern never arrives                FAIL", chain, length[chain]);
        failures++;
      end else if (found != length[chain] || inverted != expect_inverted) begin
        $display("chain %2d  length %4d  arrives after %4d cycles, %s  FAIL", chain, length[chain], found,
                 inverted ? "inverted" : "true    ");
        failures++;
      end else begin
        $display("chain %2d  length %4d  arrives after %4d cycles, %s  PASS", chain, length[chain], found,
                 inverted ? "inverted" : "true    ");
      end
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, cycles);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
